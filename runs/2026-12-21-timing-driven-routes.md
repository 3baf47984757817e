# Timing-driven routes and hold

The earlier complete route reloaded a saved placement, in which nextpnr dropped the clock constraints, so it was not timing-driven. We made `make pnr` keep a run that misses a clock (nextpnr exits with 1 then), added a hold check on the routed SDF, and ran `make pnr hold picture bit` from clean clones of four commits, each in one nextpnr process with the static placer, seed 1 and router1. Each commit carries the fixes that the report of the run before it pointed to.

## Runs

COMB counts a CCU2C as two cells. Fmax is nextpnr's figure after routing, against 125 MHz for clk_tx, 62.5 MHz for clk_core and 60 MHz for usb_clk. Hold is the worst slack of `scripts/hold_check.py` over all same-domain and related-clock endpoints. The skew is the largest bit-to-bit spread of a synchronized bus from `scripts/cdc_check.py --routed`, against one 8 ns source period.

| Commit | Change | COMB | FF | clk_tx | clk_core | usb_clk | Hold | Bus skew | Router1 | Whole run |
|---|---|---|---|---|---|---|---|---|---|---|
| c8b7130 | as landed before | 76,205 (91%) | 55,355 | 89.02 MHz | 62.80 MHz | 94.32 MHz | met, 295 ps | 1.267 ns | 6,074 s | 136 min |
| bbbd93b | ring prefetch, registered decode of `C` | 77,047 (92%) | 55,915 | 110.79 MHz | 63.60 MHz | 101.43 MHz | met, 295 ps | 0.787 ns | 6,134 s | 133 min |
| fa8393c | also the next ring pointer in a register (c8f12fa) | 77,063 (92%) | 56,003 | 112.51 MHz | 60.48 MHz, fail | 92.95 MHz | met, 394 ps | 1.137 ns | 4,901 s | 103 min |
| 37c08b7 | as fa8393c, and the ring RAMs' output registers | 77,046 (92%) | 55,747 | 106.58 MHz | 67.04 MHz | 94.14 MHz | met, 363 ps | 0.893 ns | 2,634 s | 63 min |
| 63e0abb | also the commit queue's registered valid flag | 77,099 (92%) | 55,715 | 110.85 MHz | 63.24 MHz | 97.80 MHz | met, 394 ps | not run | 4,082 s | 88 min |

Every run routed completely, and `ecppack --compress` packed each into a bitstream (1,900,004 bytes for c8b7130, 1,897,690 bytes for 37c08b7), which is not committed. The picture `2026-12-21-placement.png` is the placement of 37c08b7, one pixel block per tile in the colour of the unit that owns most of its cells: ports 0 to 7 in red, green, blue, orange, purple, cyan, magenta and olive, the engine in the full colour, the scheduler lighter and the transmit path lightest, the shared units in black. Ports 0, 2 and 3 lie down the left side, ports 4 and 5 on the right, port 1 in the upper middle, port 6 along the bottom and port 7 in the centre, below the shared units. The receive clocks carry only reset and status synchronizers until the receive MAC is built, and met 125 MHz with room in every run (215 to 316 MHz).

## c8b7130

```
clk_tx   89.02 MHz: g_port[1] MAC flush and sequencer flags -> data -> load -> queue_clear mux
         -> 11-bit ring pointer increment -> u_ring.words.0.0.ADB13
         11.23 ns, 2.94 ns logic, 8.30 ns routing (2.29 ns on one net)
clk_core 62.80 MHz: u_time_base gray_core -> Gray decode as a chain of 13 LUTs -> g_port[3] cycle_core
         register at (50,72), 15.92 ns, 3.16 ns logic, 12.76 ns routing, 5.20 ns on the last net
```

- With the real constraints the router brought clk_core from 61.23 MHz (the route of 3f3aa98 at the default target) to 62.80 MHz, so the unregistered decode of `C` just fits. Synthesis still maps the five-level suffix XOR to a chain.
- The MAC's ring address was the next value of the read pointer, so the load decision, the flush and the increment all ran into the block RAM's address in one cycle.

The fixes in bbbd93b: the time base registers the decoded `C` before it fans out to the slices, and the MAC reads the ring up to four words ahead into a prefetch queue, with the address from a register and a register after the RAM. The core copy of `C` then lags `C` by seven or eight transmit cycles at the time base (the unit testbench bound is now eight), and the ring releases each word when the MAC takes it from the queue.

## bbbd93b

```
clk_tx   110.79 MHz: g_port[5].u_slice.u_tx.u_ring.words.0.0.DOB9 (60,22), clock to output 5.05 ns
         -> u_ring.read_data register at (105,19), 3.98 ns routing, 9.03 ns
clk_core 63.60 MHz: g_port[4] bus_addr register -> port decode -> scheduler ram_raddr
         -> table_ram.0.1.ADB8 (64,22), 15.72 ns, 3.56 ns logic, 12.16 ns routing
```

- The register after the ring RAM went to the MAC end, 45 columns from the RAM, and an EBR without its output register takes 5.05 ns from the clock to its data. The fix is the RAM's own output register (`REGMODE_B` OUTREG), with 0.84 ns from the clock to its data. Synthesis does not infer it, so `tx_ring` instantiates the two DP16KD and the simulations use `sim/dp16kd.sv`.
- clk_core now has 0.28 ns of slack. Its limit is the host read of the scheduler's table: the registered bus address is decoded and muxed into the table RAM's read address in the same cycle, and the RAM sits 24 columns from the scheduler logic.
- The MAC's load decision still ran through the 11-bit pointer increment into the pointer register. c8f12fa holds the next pointer value in a register of its own, which raised the MAC out of context from 181.3 to 188.5 MHz.

## fa8393c

This run was started before the report of bbbd93b was read, so it still has the ring RAM without its output register.

```
clk_tx   112.51 MHz: g_port[6] MAC sequencer flags -> start and pop -> enables of the MAC's head registers, 8.89 ns
clk_core 60.48 MHz: g_port[3] bus_addr register (58,48) -> scheduler enable RAM decode -> engine
         configuration write enable -> transmit path read_late at (4,89), 16.53 ns, 13.79 ns routing
```

- clk_core missed by 2.0 MHz on a tree that differs from bbbd93b only in the MAC. The path runs from port 3's registered bus address through LUTs named after the scheduler's enable RAM, the engine's configuration write enable and the transmit path's `read_late`, across the whole slice, which the placer spread from column 4 to column 64. The slice's bus decode runs in the same cycle as each unit's own, so registering the unit selects would cut it.

## 37c08b7

```
clk_tx   106.58 MHz: g_port[5].u_slice.u_tx.u_queue.read_gray -> valid (Gray compare) -> queue_pop
         at (99,50) and back -> enables of the MAC's head registers at (114,26)
         9.38 ns, 1.92 ns logic, 7.47 ns routing (2.59 and 2.58 ns on two nets)
clk_core 67.04 MHz: g_port[3] bus_addr register -> scheduler enable RAM read and write addresses
         -> enable_ram -> enable_bit register, 14.92 ns, 3.37 ns logic, 11.55 ns routing
```

- With the output registers the ring is off the critical paths. Router1 finished in 44 minutes, less than half the time of the runs before.
- The commit queue's valid flag was the combinational compare of the read pointer with the synchronized write pointer, and it ran into the pop and the 59 enables of the MAC's head registers. The pop logic sat 26 rows from the MAC. The fix in 63e0abb registers the flag from the stage before the last, so commits reach the MAC as soon as before. The flag is stale for the cycle after a pop or a clear, and the MAC never pops then (it pops at most once in four cycles, and not while a flush is requested). An assertion in the queue fails a pop in that cycle, and it fired on a MAC changed to pop every cycle.
- clk_core has 7% of margin. Its limit is now the host access to the scheduler's enable bits.

## 63e0abb

```
clk_tx   110.85 MHz: u_clock_reset.u_por_tx stage register (61,7) -> 4.11 ns -> LUT at (113,30)
         -> 3.89 ns -> reset of u_time_base.cycle_tx_ahead at (48,35), 9.02 ns, 8.00 ns routing
```

- The commit queue is off the critical paths. The limit is now the power-on reset of clk_tx, which leaves its synchronizer as one net and reaches the time base through a LUT placed on the far side of the die. The time base's clk_tx registers need a retimed copy of the reset, as each slice already has.
- clk_core met at 63.24 MHz.

## Seeds of 37c08b7

`make seeds` placed and routed 37c08b7 with seeds 2, 3 and 4 side by side, each in its own nextpnr process. Its summary step stopped, because the recipe ran under `-e` and the subshell of each seed exited on nextpnr's exit code before writing it down. The recipe now keeps the code, and `scripts/pnr_status.py` (with code 1, which matches the ERROR lines of each log) and `scripts/hold_check.py` were run on each seed by hand:

| Seed | clk_tx | clk_core | usb_clk | Hold | Router1 |
|---|---|---|---|---|---|
| 1 (`make pnr`) | 106.58 MHz | 67.04 MHz | 94.14 MHz | met, 363 ps | 2,634 s |
| 2 | 92.76 MHz | 65.45 MHz | 92.34 MHz | met, 295 ps | 5,265 s |
| 3 | 109.10 MHz | 62.36 MHz, fail | 97.48 MHz | met, 363 ps | 3,336 s |
| 4 | 119.57 MHz | 66.88 MHz | 94.62 MHz | met, 295 ps | 3,632 s |

```
seed 2, clk_tx 92.76 MHz: g_port[1] MAC sequencer flags (18,6) -> final_byte and load -> LUT at (55,8)
        -> lane register reset at (6,2), 10.78 ns, 2.27 ns logic, 8.51 ns routing
seed 4, clk_tx 119.57 MHz: g_port[4] MAC sequencer flags -> final_byte and load -> ring address enable, 8.36 ns
seed 3, clk_core 62.36 MHz: g_port[4] bus_addr register -> transmit path bus decode -> scheduler enable RAM address
```

- The MAC's load decision is the clk_tx limit on three of the four seeds. Synthesis shares its LUTs between the sequencer and the prefetch queue, whose distributed RAM is written from the ring and sits towards the ring RAM, so on seed 2 a shared LUT was placed 48 columns from the MAC. A register between the ring and the prefetch queue would keep the queue by the MAC, and a load flag registered a cycle ahead would take the decision off these paths. Neither is built.
- clk_core spans 62.36 to 67.04 MHz over the seeds, limited each time by a host register path in a slice.

## Hold

nextpnr 0.11 reports setup only. `scripts/hold_check.py` reads the SDF that `make pnr` now writes and takes, for every hold check, the smallest arrival from a clock pin of its domain (smallest clock-to-output, interconnect and cell delays over rise and fall) against the largest value of the hold triple. The SDF gives every global clock net zero delay, so clock skew is zero in this model, and clk_tx and clk_core are timed as related clocks with aligned edges at the PLL. Paths between unrelated clocks go through synchronizers and are listed but not judged. On the route of c8b7130 the check reads 133,541 cells in 25 s:

| Launch and capture | Endpoints | Worst slack | Worst endpoint |
|---|---|---|---|
| clk_core | 135,915 | 295 ps | write address of an engine distributed RAM (hold 308 ps) |
| clk_tx | 17,750 | 394 ps | `u_time_base.u_start.held` |
| usb_clk | 1,142 | 394 ps | reset synchronizer of the host domain |
| clk_tx to clk_core | 949 | 438 ps | epoch table handshake |
| clk_core to clk_tx | 114 | 438 ps | snapshot request synchronizer of port 7 |

On the route of 37c08b7 the worst slack is 363 ps in both clk_tx (address of a ring RAM) and clk_core (address of an engine template RAM), over 19,790 and 136,011 endpoints, 394 ps in usb_clk and 438 ps between clk_tx and clk_core.

`scripts/hold_check_test.sh` runs the check on hand-written SDF cases under `tests/cases/hold/` and fails unless the case with a raised hold requirement fails, naming its endpoint and slack, and the good case passes.

## Out of context

`scripts/ooc.sh UNIT FREQ OUT 1 rtl/*.sv` at 167 MHz:

| Unit | Tree | COMB | Fmax |
|---|---|---|---|
| rgmii_tx_mac | bbbd93b | 440 | 181.26 MHz |
| rgmii_tx_mac | c8f12fa | 440 | 188.54 MHz |
| time_base | bbbd93b | 2,714 | clk_tx 182.02 MHz, clk_core 133.37 MHz |

## Not checked

- Seeds 2 to 4 were routed for 37c08b7 only, and their summary was run by hand, not by `make seeds`.
- The crossing check with `--routed` was not run on the route of 63e0abb.
- The hold check trusts the delays that nextpnr writes. It sees no arc through a distributed RAM from its write clock to its read output, takes launch and capture edges as coincident, and applies conditional checks as if their condition always held.
- The I/O timing budgets still use the probe's figures, not the routed image's.
