# veering-tgen

veering-tgen is the FPGA image of an eight-port gigabit Ethernet traffic generator for the verification teams of switch and router makers. It runs on one LFE5U-85F (ECP5-85F, speed grade 7, CABGA554) with eight RGMII PHYs. Each port sends up to 128 streams of IPv4 or IPv6 frames built from header templates, with counter, random and list fields at any bit offset and width, fixed, stepped or random lengths and a signature that carries the stream, a sequence number and the transmit time.

Every frame's launch cycle is fixed before the frame is built, so what the wire carries depends only on the configuration and the start time. A bit-exact C++ model predicts every frame and gap to the cycle, and the testbench checks the RTL against it. Starts are timed to one 8 ns cycle across all ports, and stamps are referred to the first octet after the SFD at the pins. Each port also receives: it checks the FCS, finds the signature at the end of the IP payload and counts frames, bytes, loss, late and duplicate frames and latency for up to 128 counter sets, selected by a tag map of the 1,024 transmit streams. A host programs the generator through a register bus behind a USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, frame timing, every bit-exact rule, time base, receive path, resets, clock crossings, budgets |
| `doc/interface.rst` | pins, host protocol, register map, refused writes, requests that meet |
| `doc/configuration.rst` | stream configuration file read by the model and the testbench, expected frames and counters |
| `doc/area_plan.rst` | the COMB budget of each unit and the structures that serve it |
| `doc/design_review.rst` | review findings with their failing cases, fixes and tests |
| `doc/pin_plan.rst` | pin and bank plan, generated from the constraints |
| `doc/io_timing.rst` | timing budgets of the external interfaces |

## Build and test

The tools are yosys 0.69 with `read_slang`, Verilator 5, Icarus Verilog 13, nextpnr-ecp5, ecppack, g++ and python3. No vendor tool is used.

```
make -j3 test   # lint, model and unit tests, top-level cases, synthesis and pack, planted faults
make release    # make test, long runs, place and route on four seeds with their hold and routed crossing checks, the release gate, placement picture, bitstream, unit timing and pin-plan check
.ci/run         # what CI runs: checks the tools, then make -j3 test
```

`make -j3 test` is the CI test command and aims at 20 minutes. Its three groups (simulations, synthesis and pack, planted faults) run side by side. `make release` is run outside CI from a clean checkout. It passes only when the committed seed and at least one of seeds 2 to 4 meet every clock, hold and the routed crossing check (`scripts/release_gate.py`). `make pnr` fails on a missed clock, and `make pnr EXPLORE=1` records one without failing. Build products go under `build/`, which may be a link to a cache folder and is created as a plain folder on a clean checkout. Nothing under `build/` is committed.

The planted-fault check applies each row of `scripts/faults/faults.tsv` to a scratch copy of the tree and runs the check named in the row, which must fail. `scripts/faults/draw.py` adds rows. Rows are drawn before any run, follow their line when it moves, and leave the table only when they no longer build or their logic is deleted.

## Status

Every figure names the commit and the run it comes from. Runs of the top-level cases and the unit testbenches are Verilator runs unless stated. The CI run is `.ci/run` on a clean clone of 16531d3, which passed in 22 minutes (`make -j3 test`) with an empty HOME. 16531d3 runs the checks, unit testbenches, cases and top-level benches side by side; the RTL and testbenches are those of ce94c86, whose CI run with them in series passed in 27 minutes beside a long simulation, and whose second run, alone on a slower machine, stopped at the old 30-minute limit with every finished part passing. The engine budget figure of 2b8f749 comes from that commit's CI run and was not printed in the later one.

| Target | Required | Result | Commit and run |
|---|---|---|---|
| Top-level cases, every byte, launch, gap and stamp against the model | all pass | 41 passed, 0 failed | 16531d3, `.ci/run` |
| Receive counters at the top level, every per-port counter and counter set compared exactly with the model's receive accounting | all pass | every receive case passes; line rate on all eight receivers at -100 to +100 ppm (2,072 frames), impairments, the review sequences, tag map writes with snapshots and a clear, resets of each domain with receive traffic, rst_tx requested 1,651 times back to back across an epoch end with signed frames arriving throughout (876 and 884 frames, `C` from 0 and across the 48-bit wrap) | 16531d3, `tb_rx_*` cases in `.ci/run` |
| Line rate, 64-byte frames, one stream back to back on all eight ports | 1,488,095 frames/s per port, no late frame | 596 frames per port in a 50,000-cycle window, one every 84 cycles, `LATE_FRAMES` 0 (short run) | 16531d3, `line_rate_64` case |
| Mixed sizes up to 1,522 bytes | every frame and gap as the model | passes (short run) | 16531d3, `mixed_sizes` case |
| Full-length line-rate runs (one second of traffic) | all eight ports at line rate | not run; the long receive case `tb_long_rx_line_rate` (95,400 frames) ran before the receive path was in the image and failed then only on its receive readings | `make cases-long` |
| Timed start | first frames of all ports in one transmit cycle | all eight in cycle 375,000, also with the stream table read without pause during the heap build | 16531d3, `line_rate_64` and `tb_start_reads` cases |
| Transmit stamps | first octet after the SFD, same cycle | every stamp of every case checked at the pins, launches up to two epochs ahead of their release included (`IFG_EXTRA` 65,535 and 49,771, `C` from 0 and across the 48-bit wrap) | 16531d3, `.ci/run` |
| Engine interval, worst 64-byte case | 40 core cycles or fewer | 15 at the top level (16531d3); 37 in the worst unit budget case (2b8f749) | `line_rate_64` and `tb/unit/engine/run.sh` in `.ci/run` |
| Heap build under host reads | within 2,048 core cycles, which K assumes | 1,482 core cycles with and without back-to-back reads, bound 1,502 | 16531d3, `tb/unit/sched/run.sh` |
| Epoch tables after a reset of either domain | complete before a new start, and every receive conversion with its own epoch's entry | every reset case passes, and every latency is exact under rst_tx requested back to back | 16531d3, `tb_reset_core`, `tb_reset_tx` and `tb_rx_reset_tx_chain` cases |
| First access after each reset | served, at every bus target | passes, with the register bus driven from the testbench | 16531d3, `tb_reset_bus` case |
| Unit testbenches | all pass | bridge 2, engine 189, scheduler, frame path 27 runs and the stamp converter's table use (8 cases, about 17,000 conversions, Icarus), time base basic, stamp and register-read runs (`REF_STATUS` at every cycle around a loss, before and after the average has moved, the rate word across four epoch ends, `REF_CONTROL` written during a loss on a locked loop and on one that never locked), receive MAC and FIFO, checker, counter unit and the tag map after power-up under Icarus | 16531d3, `.ci/run` |
| Reference loop at the top level | loss within 1 ms, stamps follow the reference, no step back in holdover, retake without a reset | the CI run at +10 ppm passes with loss, holdover, `REF_CONTROL` written 0 and 3 during the loss (the held rate back, the phase moved 29.6 ns in 7.026 ms against 70.3 allowed) and the return; the long run at +50 ppm passes with the rewrite and the one-second retake (11,415 s, 189,358 frames): holdover ended 1,000.021 ms after the 10 MHz came back, the loop locked again 0.810 ms later, and the stamps stayed within 203.7 ns of the reference from the retake on, where the bound allows the rewrite's 157.4 ns of phase | ce94c86, CI run and `tb/top/run_top.sh timebase_long` (`runs/2026-12-23-holdover-on-rewrite.md`) |
| PHY management at the top level | MDIO frames, PHY resets, LEDs | passes | 16531d3, `tb/top/run_top.sh phy` in `.ci/run` |
| Unit timing out of context | a third above each clock | engine 85.7 / 87.7 MHz on seeds 1 and 2 and 82.4 MHz on seed 3 (fail); scheduler 92.8 / 95.7, checker 170.9 / 170.5, counter unit 108.3 / 107.7 MHz at 83 MHz; time base clk_tx 189.3 / 190.4 MHz and receive MAC 205.9 MHz at 167 MHz (`runs/2026-12-22-area-redesign-and-receive-path.md`); frame stage 128.6 / 132.1 / 115.1 MHz on seeds 1 to 3 at 83 MHz (302de9c, `runs/2026-12-23-epoch-tables-through-rst-tx.md`); time base clk_tx 178.5 / 174.0 MHz and clk_core 198.9 / 227.4 MHz on seeds 1 and 2 at 167 MHz (ce94c86) | `runs/2026-12-23-holdover-on-rewrite.md` |
| Whole image in 85% of the device | 71,000 COMB cells | 75,390 COMB cells (90%), 65,640 FF (78%), not met | 16531d3, `make pack` in `.ci/run` |
| LUTs | estimate 50,300 | 75,390 COMB cells | 16531d3, `make pack` in `.ci/run` |
| EBRs | estimate 146 | 200 of 208 | 16531d3, `make pack` in `.ci/run` |
| Multipliers | estimate 80 | 80 | 16531d3, `make pack` in `.ci/run` |
| Full-device place and route, every clock, hold included | met on the committed seed and one of three others | not placed: the static placer's strict legalisation of the image with every unit ran for 115 and 75 minutes on seeds 1 and 2 without finishing, and the heap placer found no legal location for a flop | `runs/2026-12-22-area-redesign-and-receive-path.md` |
| Pins | 143 of 259, every port with its site and I/O standard | 143, pin check clean; the bridge's 13 pins and the 40 receive inputs packed in their I/O cells | 16531d3, `.ci/run` and `make pack` |
| Clock crossings | every crossing listed and synchronized, Gray bus skew below one source period and every held word within two destination cycles of its toggle, in the routed delays | 2,193 crossing sinks, all listed and synchronized; the routed bounds are not measured for this image, which was not placed | the crossing table of 1c5b4df on the netlist of 66975c2, `scripts/cdc_check.py --netlist`; the check's 17 cases, 5 of them routed, pass in 16531d3's `.ci/run` |
| Release gate | the committed seed and one of seeds 2 to 4 meet every clock, hold and the routed crossing check | `make release` fails until the image is placed and meets them; the gate passes and fails as recorded on 12 seed sets | 16531d3, `make flow-test` in `.ci/run` |
| Four-state run (Icarus) | no unknown control output after reset | `tb_short` passes, no unknown pin | 1c5b4df, `TB_SIM=icarus tb/run_cases.sh tb_short` |
| Line coverage of the RTL | 90% | not run | |
| Netlist smoke test | passes | not run | |
| Bitstream | packs | not packed for this image, which did not place | |
| Model unit tests | all pass | 232 passed, and 100 checks of the receive accounting | 16531d3, `.ci/run` |
| Random spread, five ranges at 10^8 and 10^9 draws | chi-square p inside 10^-4 to 1 - 10^-4 | p from 0.063 to 0.878 | 6cf8d08, `runs/random_spread.md` |
| Reference loop, unit | loss within 1 ms, rate within 200 ppm, retake without a reset | lock, PPS and loss runs pass | ce94c86, `tb/unit/timebase/run.sh BUILD all` (its lock and PPS selections outside CI) |
| Planted faults | every active fault caught | 8 of 8 active faults caught, one of them in the release gate | 16531d3, `.ci/run` |

## Known issues

- The image does not fit in 85% of the device. `make pack` gives 75,390 COMB cells (90%) at ce94c86 against the limit of 71,000, of which about 750 are the frame stages' epoch compare for stamps of launches epochs ahead (`runs/2026-12-22-stamps-reads-and-release-gates.md`) and about 220 the entry checks of the receive conversion (`runs/2026-12-23-epoch-tables-through-rst-tx.md`); the unit figures below are from 2b8f749. Three structural passes were made on the largest units, with the figures in `runs/2026-12-22-area-redesign-and-receive-path.md`. The engine went from 4,764 cells to 4,322 with its state moved into block RAM, to 4,231 as a lane-serial design and to 4,095 with a shared host and output path, against a budget of 3,200. Its random unit must draw a 32-bit digit every cycle to fit the 22 draws of a 64-byte frame in 40 cycles (about 840 cells on 8 multipliers), and its 75 distributed RAMs take about 450. The scheduler met its budget (1,465), the time base is at 1,985 against 1,500 (its loop steering takes about 960), the counter unit at 986 against 450 (about 450 of control before any counter) and the frame stage at 889 with its converter.
- The image with every unit was not placed. The static placer's strict legalisation of about 94,000 cells ran for 115 and 75 minutes on seeds 1 and 2 at 89% COMB and 78% FF without finishing, at 91% for over an hour, and at 95% for 34 minutes before it was stopped. The heap placer stopped on a flop of the scheduler with no legal location after 10,001 attempts, and a heap run without that limit had not finished when the work was handed over. The transmit-only image of 63e0abb placed in under 35 minutes at 92% COMB with 55,715 flops, so the 10,000 more flops of the receive path and their control sets are the likely cause. A variant with the counter unit of every port stubbed (66,279 COMB cells, 55,684 flops) legalised within minutes, and routed completely with clk_core at 70.18 MHz (met), usb_clk at 78.33 MHz (met), clk_tx at 92.71 MHz and the receive clocks at 73.80 to 104.88 MHz (not met). The receive clocks are limited by the MAC's one-cycle ripple decode of its Gray copy of `C`, and clk_tx by the MAC's flush logic into the commit queue's read pointer (`runs/2026-12-22-area-redesign-and-receive-path.md`). Neither fix is built. Fewer flops (the counter unit's per-port counters and snapshot copy in distributed RAM, about 600 a port) are the next fix and are not built. No clock, hold or bus-skew figure exists for this image, and the fixes for the limits of the last route (the time base's own retimed reset, the MAC's registered load decision, the registered unit selects, the bridge's I/O cell registers) are built but not timed in place.
- The engine misses 83 MHz out of context on seed 3 (82.4 MHz). Its path runs from the template RAM through the lane funnel.
- Open review findings (`doc/design_review.rst`): the hardware accepts `LENGTH` writes that the tools refuse (RR-2), a restart of a running port gives no valid loss, late and duplicate counts (RR-4), the engine budget formula allows up to 733 cycles for a long header (RR-11), the seed load on a restart with frames in the engine is not checked (RR-19), and frames lost whole at the end of traffic are never counted (RR-20).
- The frame stage writes a 16-bit half per cycle, which lowers the LEAD margin from 2.2 to 1.24 and leaves 5 core cycles per 1,522-byte frame against the wire.
- The scheduler's table layout leaves no 32-bit lane for the burst count that the burst mode release needs, so that release needs a new arrangement or another EBR.
- The receive path holds frames back while the host writes `RX_SNAPSHOT` back to back, and the FIFO then drops frames into `RX_DROPPED`. Frames in the FIFO when rst_core or rst_rx asserts are counted nowhere. FIFO overflow is not exercised at the top level.
- The receive FIFO, the tag map and the counter sets take 4 EBRs per port, so the image uses 200 of 208.
- Hold is checked by `scripts/hold_check.py` on the SDF that nextpnr writes, not by nextpnr. The SDF gives the global clock nets zero delay, so clock skew is zero in the check. It has no arc through a distributed RAM from its write clock to its read output, takes launch and capture edges as coincident (clk_tx and clk_core as aligned PLL outputs) and applies conditional checks as if their condition held. No hold figure exists for this image.
- Router2 does not converge on this design at 88% to 91%, so `make pnr` uses router1.
- Trellis does not apply `DRIVE=8` to the RGMII outputs on the 2.5 V banks.
- The quadrant floorplan does not place: the static placer's legaliser does not finish with regions, and the heap placer finds no legal location for some cells.
- `make release` fails, as it must, while the image is not placed: its gate needs the committed seed and one of seeds 2 to 4 routed with every clock, hold and the routed crossing check met. The held-word bound of the crossing check has run only on the check's small routed designs. It reads arrival times from nextpnr's detailed report and expects the names that nextpnr gives packed carry and RAM cells, so another name fails the check rather than passing it.
- rst_core requested again and again within the 240 cycles of the table resend keeps the slices' tables incomplete, because each request clears them. The receive path is reset with them, and a receive conversion waits for its entry, so no latency is wrong, but a frame received between such requests waits until the resend after the last one.
- The tag map case at the top level (`tag_map_power_up`) also passes on a block RAM model without a start value under Verilator, which starts unset arrays at zero. Only the four-state unit bench (`tb/unit/rx/run.sh BUILD tag_map`, Icarus) fails on such a model.
- The release runs are not done: the full-length line-rate runs in Verilator, line coverage, the netlist smoke test, seeds 2 to 4 and `make release` from a clean checkout. `make cases-long` has not run on the image with the receive path.
- The I/O timing budgets use the figures of a small routed probe. The bridge's and the receive inputs' I/O cell figures are assumed, because nextpnr gives the IOLOGIC, DELAYG and IDDRX1F no delay.
- The time base's upper bits of `C_core` rely on both clock domains leaving por within 2^18 cycles of each other. A PPS pulse closer than about 135 transmit cycles to the previous one restarts the time base's bit-serial pulse arithmetic.
- The top-level time base bench checks some expected values that the specification does not give (a stamp bound of 100 ns against the reference, the rate tolerances and the lock time), and several of its long-run checks were not seen to fail, among them the stamp bound from the retake on, which allows the phase of the rewrite, because the long run takes over three hours (11,415 s on ce94c86).
- `make -j3 test` took 22 minutes in the CI run of 16531d3, against the aim of 20, on a machine where one top-level bench runs at about 111 us of simulated time per second; `.ci/run` stops it at 90 minutes.
- Unsigned traffic is falsely accepted at a small rate, worked out in the specification. It is a limit of a 12-byte signature and is not fixed.
- The bus-driven reset case drives the register bus from the testbench, because the host cannot time an access to the first cycle after a reset from the pins.
- `tb/selftest.py` reports two of its planted faults (an injected frame and a false carrier that never come) as missed, with the testbench of 89e5ea3 and with the one of 302de9c, both run on 89e5ea3's RTL. Under `+stop_on_error` the run stops at an earlier error (`the switch still holds frames`) than the message the self-test looks for, so the fault is caught but not by the named check. The self-test does not run in CI.
- The check of the rst_tx chain cases that every port is stopped with a complete epoch table 2,048 cycles after the last request has not been seen to fail.
- Some unit testbenches keep their planted-fault lists in their own scripts (`tb/unit/txpath/mutants.sh`, `tb/unit/rx/mutants.sh`, `model/tests/receive_faults.py`), which do not run in CI. Only `scripts/faults/faults.tsv` runs in CI.
