# Top-level testbench

The testbench runs the whole of `tgen_top` in Verilator and touches it only at its pins. It supplies the 25 MHz oscillator and the 60 MHz bridge clock (asynchronous to it), plays the host side of the USB FIFO bridge, captures all eight RGMII transmit ports, and drives all eight receive ports from a switch model with a PHY on each receiver. The behavioral primitives come from `sim/ecp5_prims.sv`.

A second, small top, `tb/top/tb_reset_bus.sv`, drives the register bus itself for the one check that a host at the pins cannot time (see Resets from the bus).

One internal signal is read: `dut.u_time_base.cycle_tx`, the transmit cycle counter `C`. It is the time reference of every launch and stamp check. A nibble pair sampled on a TXC rising edge belongs to the cycle whose number `cycle_tx` holds at that edge, which is the specification's definition of cycle `c`.

## Flow

`tb/run_cases.sh` builds the model, prepares every case, builds one simulator for each `cycle_preset` value and top that the cases use (almost always one of each), and runs the cases two at a time. A receive case is then checked by `tb/top/rx_compare.py` against the model. The script prints one line per case and a final line `N passed, M failed`, and exits non-zero on any failure, on a case that gave no result line or no receive check line, and on a case that could not be prepared or built.

`tb/prepare.py` turns a case into the files that the simulation reads:

- `load.txt`, the register image from `tgen_model image` grouped into writes of up to 16 consecutive words, without the three start writes.
- `readback.txt`, up to 64 of those writes, spread over the image, with the field mask of each register.
- `expect_PHASE_PORT.txt`, the frames of `tgen_model frames`. The case is also run with `run` longer by 16,384 cycles, so that the frames still leaving after the stop are known. The two runs must agree on every frame in the window.
- `probe.txt`, the longest run of nonzero template words, read while a reset ends.
- `reload.txt`, the port registers of the image, written again after a reset of the core or transmit domain.
- `switch.txt`, the routes, impairments, injected frames and PHY settings of the switch model, with each injected frame already built.
- `rx.txt`, the counter sets read at the end on each receiver, `host.txt`, the tag map writes, snapshots, clears and resets timed in the traffic, and `expect.txt`, the values that the case itself names.
- `case.cfg`, a copy of the case for the model, `streams.txt`, `ports.txt` and `plusargs.txt`.

The simulation reads ID and CONFIG until the design answers, loads the image, reads back the sample, writes `START_TIME_LO`, `START_TIME_HI` and `START`, and checks `START_STATUS` and `PORT_STATUS` once the start is delivered. It stops every port at the end of the window, waits for the released frames to drain, and reads `PORT_STATUS`, `TX_FRAMES`, `LATE_FRAMES` and `ENGINE_MAX_CYCLES` of every port. A load that finishes less than `K + 64` cycles (plus the time of the start write) before the start cycle fails the case rather than starting late.

## Receive path

The switch model takes every frame that leaves a transmit port, as its own decoder of the TXC, TX_CTL and TXD pins sees it, and counts the frames of each transmit port from 0. A route sends a transmit port's frames to one receiver after a delay, so two transmit ports with the same stream numbers can be merged into one receiver. The frames wait in a queue per receiver and leave as soon as the receiver's wire is free.

Each receiver has a PHY model on its own clock, from -100 ppm on port 0 to +100 ppm on port 7, at its own phase. Edges are placed from their count, so the offset is not rounded away. RXD and RX_CTL change a quarter period before each RXC edge, as a PHY with its internal RX delay delivers them. Each frame starts with the receiver's preamble (7 bytes unless the case shortens or lengthens it) and the SFD, carries RX_ER on the falling edge where the case asks for it, and is followed by the receiver's gap. The shortest a switch delivers, one preamble byte and an 8-byte gap, is used on several receivers, and a pause of the PHY sends a queue back to back at that gap.

A decoder of each receiver's pins, independent of the PHY model, takes RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge, skips the 0x55 bytes and finds the SFD, as the receive MAC does. It writes the line of every frame into `receive.log`, the log of `tgen_model receive`, and checks the frame against what the PHY model sent.

The receive cycle of a frame is the value of `C` at the RXC rising edge that samples the low nibble of the first octet after the SFD, plus `RX_CYCLE_OFFSET`. This follows the structure of the receive MAC: `cycle_gray` holds `gray(c - 1)` in transmit cycle `c`, two rx_clk flops take it, and the MAC records it a fixed number of edges after the pins, then subtracts its `RX_STAMP_OFFSET`. `RX_CYCLE_OFFSET` is a parameter of `tb/top/rgmii_switch.sv` and must equal minus `RX_STAMP_OFFSET`. It is 0 while the MAC's offset is 0. Where an RXC edge and a TXC edge fall in the same simulated picosecond, the testbench and the design both take `C` before the edge, because every flop updates after the edge's processes have sampled.

At the end of a receive case the testbench waits until the switch has delivered every frame and 4,096 cycles more, reads the nine per-port counters of every receiver and, through `RX_SNAPSHOT`, every counter set that a `rx P map` statement or a tag map write names. `rx_compare.py` runs `tgen_model receive case.cfg receive.log` and compares every value exactly, latency minimum, maximum and sum included. A set that the model does not list must read as empty. A word that cannot be read fails the case.

Tag map writes in traffic leave one freedom. A frame uses the entry that the counter unit reads for it, and the testbench knows only when the write was sent and when it was answered. The frames of that tag that end on the pins between 1,024 cycles before the write and its answer may go either way, in order, so `rx_compare.py` tries every split of them. For each split it gives the frames after the split a spare tag with the new entry, and runs the model on that log and configuration. The case passes if one split matches exactly, and the report names it.

A snapshot with `zero` set removes the counts from the set. The counts of every such snapshot are added to the final reading before the comparison, and the latency minimum and maximum are taken over all of them. Every snapshot taken in traffic must also be whole: its bytes lie between 64 and 1,522 times its frames, its latency sum between its frames times the minimum and the maximum, and its frames never fall between two snapshots that do not zero.

A clear empties the receiver's counters and sets, so `rx_compare.py` leaves out of the model's log the receiver's frames that ended more than 1,024 cycles before the clear was written. It marks `clear` the frames that ended after the write was answered and more than 1,024 cycles before a poll of `RX_STATUS` that still showed the clear running, and a frame between these bounds fails the case. The holds of the PHY around the clear keep every frame clear of both ends. Snapshots before a clear are no longer carried into the comparison.

The testbench writes `PHY_RESET` to 0 after the load of a receive case, because the PHYs, and with them every rst_rx, are held in reset until then.

## Checks

| Check | Reference |
|---|---|
| preamble of seven 0x55 bytes and the SFD | fixed |
| FCS | CRC-32 recomputed from the captured bytes |
| IPv4 header checksum, total length, IHL | recomputed from the captured bytes |
| IPv6 payload length, next header | captured bytes, structure from the case |
| UDP length, UDP or TCP checksum with the pseudo-header | recomputed from the captured bytes |
| VLAN TPIDs and EtherType | structure from the case |
| signature magic and transmit port | fixed |
| stamp | `8 * (c + 8)` ns, `c` the cycle of the first preamble nibble (nominal rate) |
| every byte, length, stream, sequence number and stamp | model |
| launch, `c - 4` | model, to the cycle |
| idle cycles between frames | at least `12 + IFG_EXTRA` |
| missing frames | every model frame launched before the end of the window |
| extra frames | none beyond the longer model run |
| TX_ER, unknown values on TX_CTL and TXD | never |
| `TX_FRAMES` | frames seen since the last rst_tx |
| `LATE_FRAMES` | zero |
| `ENGINE_MAX_CYCLES` | at most the largest bound of the port's started streams: 40 for a header of 48 bytes or less, `ceil(19 x (L_min + 20) / 40)` for a longer header, `L_min` the stream's shortest frame |
| every response | sync 0x5A, tag, count, CRC-8, status |
| host FIFO use | RD_N only with OE_N low, WR_N never with OE_N low |
| output pins after reset | no unknown value (meaningful under Icarus only) |
| receive pins | RXD and RX_CTL stable from 1.2 ns before to 1.2 ns after every RXC edge, never unknown |
| receive clock | rate from the first to the last RXC rising edge within 0.5 ppm of its setting, which lies within 100 ppm |
| receive frames | every byte, the preamble length, the SFD, RX_ER and the gap as the PHY model sent them, and no frame before the switch released it |
| switch directives | every action applied exactly once, every injected frame and false carrier sent, no frame left held |
| receive counters | the nine per-port counters of each receiver, from `tgen_model receive` of the log |
| counter sets | every field of every set that a map names, read through `RX_SNAPSHOT`, from the model |
| snapshots in traffic | whole copies, and zeroed counts carried into the comparison |
| case expectations | values named by `tb expect`, for the model and the reading alike |
| stream table during a start | unchanged words and answered reads, and the same first launch cycle on every port |
| rst_tx chain | every answer 0x00 or `IN_RESET` and within 240 cycles of the one before, and 2,048 cycles after the last every port stopped with its epoch table complete |

## Directives

A `tb` line in a case is ignored by the model. The cases that use them are `tests/cases/tb_*.cfg`.

| Directive | Action |
|---|---|
| `tb stall PERCENT` | after that share of the byte transfers, RXF_N or TXE_N is held high for 1 to 16 cycles, as when the bridge's own FIFO runs empty or full |
| `tb bridge_errors` | three bytes outside a command, a write with a bad CRC (answered 0x10, not executed), an unknown operation (0x11), then the error counters |
| `tb abandon` | 27 bytes of a 16-word write, then silence for 10.2 ms; no response may come, the words must be unchanged and `BRIDGE_TIMEOUTS` must read 1 |
| `tb host_reset` | a 16-word write and a bridge reset sent back to back while TXE_N is held; either both responses or the reset's alone, then a write and a read of the same words |
| `tb second_start` | `START` written again while the first is armed, refused with status 0x03 |
| `tb reference` | a clean 10 MHz and one PPS pulse (the reference is not steered to) |
| `tb reset core CYCLES restart NS` | rst_core requested `CYCLES` after the start cycle, then a new start at `NS` compared with a fresh model run |
| `tb reset tx CYCLES restart NS` | the same for rst_tx |
| `tb drain CYCLES` | after `STOP`, wait `CYCLES` transmit cycles for the released frames to leave before the quiet period, and take the longer model run that long past the window (for ports whose `IFG_EXTRA` spaces the released frames wider than 16,384 cycles) |
| `tb tag_map_reads` | before the load, read the whole tag map of port 0 and four bursts of 16 entries of every other port, each of which must read 0 |

The receive directives count transmit frames from 0 in the order they leave the pins, and cycles from the start cycle.

| Directive | Action |
|---|---|
| `tb route TX RX [delay CYCLES]` | frames of transmit port `TX` go to receiver `RX`, each no earlier than `CYCLES` after it left |
| `tb phy RX preamble N gap G` | preamble bytes before the SFD (0 to 15, 7 by default) and the idle bytes after each frame (12 by default) |
| `tb pause RX FROM TO` | the PHY starts no frame between the two cycles, then sends its queue at the shortest gap |
| `tb drop TX FRAME` | the frame is lost in the switch |
| `tb fcs TX FRAME` | bit 7 of the last FCS byte is flipped |
| `tb rx_er TX FRAME BYTE` | RX_ER is raised on that byte of the frame |
| `tb truncate TX FRAME BYTES` | only the first `BYTES` bytes are sent |
| `tb strip_vlan TX FRAME` | the first VLAN tag is removed, the frame padded to 64 bytes with zeros and its FCS recomputed |
| `tb reorder TX FRAME AFTER` | the frame is held and sent after frame `AFTER` |
| `tb duplicate TX FRAME AFTER` | a copy of the frame is sent after frame `AFTER` (the same frame for an adjacent copy) |
| `tb inject RX CYCLE KIND [TX STREAM SEQ]` | a frame built by `prepare.py`: `unsigned` (IPv4 without a signature), `foreign` (ARP), `bad_ihl`, `runt` (63 bytes), `oversize` (1,523 bytes), `no_sfd`, `unmapped` or `future` (signed, with a stamp 1 ms ahead) |
| `tb signed RX FROM TO TX STREAM LATENCY [every CYCLES]` | signed 64-byte frames of tag (`TX`, `STREAM`) reach receiver `RX` from `FROM` up to `TO`, back to back or every `CYCLES`. Each is stamped `LATENCY` ns before the nominal time (8 ns a cycle) at which its first octet after the SFD is due at the pins. The sequence numbers of a receiver and tag count on from 0 |
| `tb false_carrier RX CYCLE` | one byte with RX_ER and without RX_DV |
| `tb map CYCLE P TX STREAM SET\|none` | the host writes the tag map entry of receiver `P` in traffic |
| `tb snapshot CYCLE P SET [zero]` | the host copies a counter set in traffic |
| `tb reset rx P CYCLE` | the host requests rst_rx of receiver `P`, and its PHY holds its frames from 400 cycles before to 1,600 cycles after |
| `tb clear P CYCLE` | the host writes `RX_CLEAR` with both bits and polls `RX_STATUS` until the clear ends, while the PHY of receiver `P` holds its frames from 1,200 cycles before to 300 cycles after the write and from 1,200 to 4,000 cycles after it |
| `tb reset host CYCLE` | the `tb host_reset` sequence in traffic: a burst write and a bridge reset back to back, then a write and a read |
| `tb reset tx_chain FROM TO` | the host writes `RESET_REQUEST` = 0x2 from `FROM` until `TO`, each write as soon as the answer before arrives, so that every rst_tx ends while the epoch table resend of the one before is under way. The receivers do not hold their frames |
| `tb expect P NAME VALUE\|nonzero`, `tb expect P set S FIELD VALUE\|nonzero` | a value of the case, checked in the model's count and in the reading |
| `tb start_reads` | the stream tables of ports 0, 3 and 7 are read without pause from the `START` write to the start cycle |
| `tb bus_top` | the case runs in the second top (see Resets from the bus) |

Each action moves its own counters: `drop` the set's `lost`, `fcs` and a `truncate` above 64 bytes `RX_FCS_ERRORS`, `rx_er` `RX_ER_FRAMES`, a `truncate` below 64 bytes `RX_RUNTS`, `reorder` `late`, `duplicate` `duplicates`, a `delay` beyond `LATENCY_WINDOW` `RX_OUTSIDE_WINDOW`, and `strip_vlan` nothing, because the signature sits at the end of the IP payload and not of the frame. The injected kinds move `RX_UNSIGNED`, `RX_RUNTS`, `RX_OVERSIZE`, `RX_FCS_ERRORS` (`no_sfd`), `RX_UNMAPPED` and `RX_OUTSIDE_WINDOW`, and a false carrier moves nothing. A `signed` frame of a mapped tag updates its set, and counts in `RX_OUTSIDE_WINDOW` only when its latency exceeds `LATENCY_WINDOW`. The model takes the latency from the receive log, so it stays exact when a frame waits behind another. `tests/cases/tb_rx_impairments.cfg` names each of these values with `tb expect`.

Around a reset the frames before it must be an exact prefix of the model's, including every frame launched before the request. Under rst_core the frame on the wire must finish. Under rst_tx it may be cut, and the cut part must match its expected frame. No frame may start from 64 cycles after the reset's response until the new start. From the response of the reset write on, the probe words are read in bursts. A word may read zero only while its target is in reset (status 0x02), and from the first word that is served every word must hold its value. The port registers are written again before the new start, because the specification keeps only RAM contents across these resets.

A `tb reset tx_chain` must start inside the window. The frames before its first request are checked as before a reset, and the window's frames after it are not required. No frame may start from 64 cycles after the first answer to the end of the case, nothing is restarted, and `TX_FRAMES` must read 0 at the end.

## Resets from the bus

A host at the pins cannot place an access in the first cycle after a reset ends, so `tb/top/tb_reset_bus.sv` forces the bridge's side of the register bus (`bus_req`, `bus_write`, `bus_addr`, `bus_wdata`) and reads the answer, the reset outputs of the reset controller and the fabric's `slice_ready`. The bridge stays idle with RXF_N high. The case `tests/cases/tb_reset_bus.cfg` selects it with `tb bus_top`.

It writes a word into the port registers, stream table, template RAM and modifier RAM of every slice, values that both resets keep. For rst_core it then walks the time base and all 32 slice targets, and for rst_tx the 32 slice targets, one reset for each target. Each time it requests the reset through `RESET_REQUEST`, places a read while the target is in reset, which must answer `IN_RESET`, and places a read in the first core cycle in which the fabric sees the target out of reset, which must be served with the value written before. For each rst_rx it reads `RX_FRAMES` during the reset and `LATENCY_WINDOW` right after it, both core registers that must stay served.

rst_core and rst_tx in traffic stay with the pin-level cases `tb_reset_core` and `tb_reset_tx`, and with receive traffic in `tb_rx_reset_core` and `tb_rx_reset_tx`, where every receiver with a route holds its frames from 1,500 cycles before the reset request to 4,000 cycles after it, so that the counters and sets must come through the reset whole. Each rst_rx and rst_host in traffic are in `tb_rx_reset`. rst_tx requested back to back over two epoch ends, with receive traffic that does not pause, is in `tb_rx_reset_tx_chain` (`C` from 0) and `tb_rx_reset_tx_chain_wrap48` (`C` from 2^48 - 400,000). The chain runs from 4,134 cycles before one epoch end to 30,060 cycles after the next, and every receiver gets signed frames of its mapped tag every 5,000 cycles and back to back from 3,000 cycles before to 3,000 cycles after the later end, which is the first epoch whose entry could not reach the slices during the chain. rst_host has no bus target.

## Running

```
tb/run_cases.sh                      # every case but refuse_* and tb_long_*
tb/run_cases.sh tb_long_rx_line_rate # a long run, named on its own
tb/run_cases.sh line_rate_64 tb_bridge
TB_SIM=icarus tb/run_cases.sh tb_short
tb/selftest.py
```

`TB_BUILD` sets the build folder (`build/tb` by default), `TB_JOBS` the number of cases run at once (2), `TB_TIMEOUT` the wall-clock limit of one case in seconds (1,200), and `TB_RTL` the design files. Logs are kept as `TB_BUILD/CASE.log`.

`tb/selftest.py` first runs its cases clean, then runs them again with one fault planted each time and expects the named check to fail with a message that the clean run does not give. Faults on the wire are planted with `+plant=PORT,FRAME,BYTE`, which flips bit 0 of a captured byte before any check sees it. Faults in the host traffic are planted with `+plant_response=RESPONSE,BYTE`, which flips bit 0 of a received byte, and `+plant_read=ADDRESS`, which flips bit 0 of the first word read from an address. The rest are edits of a scratch copy of the prepared files (an expected byte, launch, stamp or length, frame counts, the gap, the engine bound, a readback value, a probe value, the time limit, a missing file, a switch action or injection that never comes).

The receive PHYs are planted with `+plant_phy=KIND,PORT`: `skew` moves RXD 0.9 ns towards the RXC edge, `ppm` runs the clock 150 ppm off its setting, `preamble` adds a preamble byte, `gap` takes a byte from the gap, `byte` flips a bit of the first frame on the wire, `sfd` spoils the SFD of the first frame, `er` leaves RX_ER out, and `carrier` sends a false carrier without RX_ER. The second top is planted with `+plant_bus=early` (the first access one cycle before the slices leave reset), `after` (the access meant for the reset placed after it) and `value`. `rx_compare.py` is tried on the log of a clean `tb_rx_impairments` run with readings made from the model's own count, which must pass, and then with a counter, a set field, an expectation, a log line or an unreadable word changed.

## Limits

- A pin-level host cannot place an access in the first cycle after a reset ends. The reset is released 16 cycles of its domain after the response of the reset write, and a command sent when that response arrives reaches the bus later than that, so no probe word has yet met the reset. The probe shows that the first access a host can make is served. The second top places that access, and the one in reset, from the bus.
- The second `START` is written while the first is armed. A write that lands during the delivery handshake cannot be timed from the pins, and one that lands after it would be accepted.
- Stamps are checked against the nominal rate only. No case steers the time base to the reference.
- Verilator is two-state, so the unknown-value checks can only fail under Icarus (`TB_SIM=icarus`), which is practical for `tb_short` alone.
- The receive FIFO's drops (`drop` and `lost` in the log) depend on the checker's pace inside the design, which the pins do not show. No case fills the FIFO, and `RX_DROPPED` is only checked to stay 0.
- rst_rx is requested while the receiver's PHY holds its frames, so a frame cut by rst_rx or by rst_core is not exercised at the receive pins, and frames reach a clearing receiver only well inside the clear.
- The bound of 1,024 cycles from the end of a frame on the pins to its tag lookup is an assumption of the testbench, not a figure of the specification.
- The receive cycle is checked against the receive MAC only through the counters, and the offset is a copy of the MAC's constant rather than read from it.
- The frames of `tb signed` are built by `prepare.py`, so in the rst_tx chain cases the transmit stamps come from the bench and only the receive conversion is the design's. The chain's pace is that of the host model, about 100 cycles a write, and a chain slower than 240 cycles a write fails rather than passing without restarting the resend.
- The receive cases write the tag map, `LATENCY_WINDOW` and `PHY_RESET` through the image and the host, so until the receive path is in the design their loads and every receive reading fail.

## Time base and PHY management benches

Two further tops, `tb/top/tb_timebase_top.sv` and `tb/top/tb_phy_top.sv`, run the whole of `tgen_top` in Verilator for the reference loop and for PHY management. They read `C` as the main testbench does and touch nothing else inside the design. Each has its own host model of the bridge, without stalls.

`tb/top/run_top.sh NAME BUILD` builds the model, takes the register image of `tests/cases/top_timebase.cfg` without its start writes, builds the bench into `BUILD` and runs it. It prints `PASS NAME` or `FAIL NAME` with the reason and exits non-zero on a failure, on a failed build and on a run without a result line. `TOP_SOURCE` names the tree whose `rtl/`, `sim/` and `model/` are used (this checkout by default), `TOP_TIMEOUT` the wall-clock limit in seconds (7,200, and 14,400 for `timebase_long`). Arguments after the build folder are passed to the simulation.

| Name | Bench | Oscillator | Simulated | Use |
|---|---|---|---|---|
| `timebase` | time base, short | +10 ppm | 69 ms | CI |
| `timebase_preset` | the same with `CYCLE_PRESET` = 2^48 - 400,000, so `C` crosses bit 48 during the lock | +10 ppm | 69 ms | outside CI |
| `timebase_long` | time base with the retake | +50 ppm | about 1.2 s | outside CI |
| `phy` | MDIO, PHY resets, LEDs | nominal | 62 ms | CI |

`top_timebase.cfg` is also an ordinary case of `tb/run_cases.sh`, where it runs at the nominal rate.

### Time base

The oscillator's edges are placed from their count at the set offset, so the offset is not rounded away. Reference time is simulated time less 1 ms, the time of the first PPS pulse, plus whole seconds. The 10 MHz rises on every 100 ns of it.

The bench writes `REF_CONTROL = 3` before the first pulse. No port runs, so the pulse steps the time onto the second, and a snapshot 3 ms in must show time within 1 us of the reference plus whole seconds. That number of seconds is then used for every stamp. Once `REF_STATUS` has read locked at 16 polls 1 ms apart, the bench loads the image, starts ports 0 and 6 1 ms after a fresh snapshot, and runs the traffic locked for 30 ms (100 ms in the long run). It then removes the 10 MHz and the PPS and holds over for 6 ms. With both still away it writes `REF_CONTROL` = 0, waits 3.2 ms, writes 3 again and reads `REF_STATUS` four times at once and for 3.2 ms more. Snapshots before the write of 0 and after the held rate is back give the phase that the time drifted at 8 ns. The bench then brings the 10 MHz back on the reference's grid. The PPS stays away. The long run waits for the retake one second later and runs 10 ms locked again.

| Check | Expected |
|---|---|
| time after the first pulse | within 1 us of the reference plus whole seconds |
| lock | `REF_STATUS` reads 1 at 16 polls in a row within 300 ms, with no other bit set meanwhile |
| rate while locked, in holdover and 50 ms after the retake | `RATE` and `RATE_FRAC` within 1 ppm (0.2 ppm in the long run) of 8 ns at the reference |
| rate in holdover | unchanged from the third epoch of holdover on |
| `REF_CONTROL` rewritten in the loss | `REF_STATUS` 0x2 and the rate word exactly 8 ns with 0 written, 0x0A at each of four reads right after 3 is written and for 3.2 ms, then exactly the rate word held before |
| every stamp | within 100 ns of the reference at the pins, the data edge of the first octet after the SFD. While the rate is 8 ns in the loss, the bound widens on the oscillator's side by its offset times the time since the write of 0. After the rewrite the reference is moved by the measured phase, and from the retake on the stamps may lie anywhere between the moved reference and the reference itself, because without the PPS the loop takes the phase only to the 100 ns grid |
| stamps of a port | strictly increasing, and each step within 200 ppm (and 1 ns) of 8 ns per cycle |
| frames | preamble and SFD, FCS, EtherType, IPv4 total length, signature magic, port and a loaded stream |
| sequence numbers | from 0 and consecutive per stream, through the loss, the holdover and the retake |
| launches | exactly the stream's interval apart |
| `REF_STATUS` | 1 while locked, 10 MHz lost within 1 ms of its last edge, 0xA in holdover, 0x8 from 50 us after the 10 MHz returns |
| retake (long run) | 0xC just before one second of 10 MHz, holdover ends 0.999 to 1.002 s after the return with the holdover rate unchanged, locked within 5 ms after it, 0x5 for 50 ms |
| `PORT_STATUS` | running after the start, in holdover, after the return and after the retake, stopped after `STOP` |
| `TX_FRAMES`, `LATE_FRAMES` | the frames seen, and zero |

### PHY management

Every receive port gets a 125 MHz RXC. Each management bus has a model of four clause 22 PHYs, at addresses 0 to 3 on the left and 4 to 7 on the right, which answers reads 290 ns or 5 ns after the MDC rising edge, the two ends of the 0 to 300 ns that clause 22 allows. The pins have pull-ups. To show that nothing drives a line that the station must release, the model drives it low for a moment. A released line then reads low, while a station that still drives a one makes it read one in Verilator, or unknown in a four-state simulator.

| Check | Expected |
|---|---|
| MDC | high and low at least 160 ns, period at least 400 ns |
| MDIO while the station drives | stable from 10 ns before to 10 ns after each MDC rising edge, polled every 0.5 ns |
| frame | at least 32 preamble ones, start 01, operation 10 or 01, write turnaround 10 |
| read turnaround | the line released in the first bit, low in the second |
| read data | every bit as the PHY drives it, and `MDIO_STATUS` returns the register |
| write | data, PHY and register as commanded, read back through a read |
| absent PHY | reads 0xFFFF |
| after every frame | the line released |
| `MDIO_STATUS` busy | set right after a command, clear only once the frame has left the pins |
| command while busy | answered 0x03, no frame |
| frames | one per command on its own bus, none on the other |
| `phy_rst_n` | all low from power-up, each bit the inverse of its `PHY_RESET` bit by the write's answer, unchanged at any other time, kept across rst_core and rst_tx, all low within 100 ns of the reset button and after it |
| LEDs | dark at power-up, `led[2p]` lit within 1 us of TX_CTL and `led[2p+1]` of RX_CTL, the others dark, force on and off with off winning, dark 20 to 60 ms after the last activity, dark after the reset button |

### Planted faults

The checks were seen to fail on faults planted in a scratch copy of the RTL or in the bench's reference (`+plant_offset_ns`, `+plant_rate_ppm`, `+plant_phase_ns` (the measured phase of the rewrite moved), `+plant_stamp`, `+plant_stamp_step`, `+plant_sequence`, `+plant_fcs`, `+plant_interval`, `+plant_count`, `+plant_byte=FRAME,BYTE`, `+plant_read=ADDRESS,INDEX,MASK`), with `+first_error` ending the run at the first error. The checks that only the long run reaches, and a few others, have not been seen to fail yet (see the limits below).

### Limits

- The retake after one second runs only in `timebase_long`, over three hours of wall-clock time, so its checks have no planted-fault run. That includes the bound from the retake on, which allows the phase of the rewrite.
- With the preset, `C` crosses bit 48 during the lock, before the traffic starts, so no frame is checked across that crossing.
- The PPS loss is flagged only after a second, so it is checked in the long run alone, through `REF_STATUS` reading 0xC before the retake and 0x5 after it.
- An event control on the resolved MDIO line did not fire reliably in an optimised Verilator build, so the PHY model polls the line every 0.5 ns while MDC runs.
- Verilator resolves two strong drivers of a line as their OR, which is what lets a station that still drives a one be seen. A station that still drives a zero while the PHY sends a one is not seen during the read data, only in the turnaround and after the frame.
- The receive PHYs deliver RXC at the nominal rate and one burst of RX_CTL on port 3, without frames.
