# veering-tgen

veering-tgen is the FPGA image of an eight-port gigabit Ethernet traffic generator for the verification teams of switch and router makers. It runs on one LFE5U-85F (ECP5-85F, speed grade 7, CABGA554) with eight RGMII PHYs. Each port sends up to 128 streams of IPv4 or IPv6 frames built from header templates, with counter, random and list fields at any bit offset and width, fixed, stepped or random lengths and a signature that carries the stream, a sequence number and the transmit time.

Every frame's launch cycle is fixed before the frame is built, so what the wire carries depends only on the configuration and the start time. A bit-exact C++ model predicts every frame and gap to the cycle, and the testbench checks the RTL against it. Starts are timed to one 8 ns cycle across all ports, and stamps are referred to the first octet after the SFD at the pins. A host programs the generator through a register bus behind a USB FIFO bridge.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units, frame timing, every bit-exact rule, time base, receive path, resets, clock crossings, budgets |
| `doc/interface.rst` | pins, host protocol, register map, refused writes, requests that meet |
| `doc/configuration.rst` | stream configuration file read by the model and the testbench |
| `doc/design_review.rst` | review findings with their failing cases, fixes and tests |
| `doc/pin_plan.rst` | pin and bank plan, generated from the constraints |
| `doc/io_timing.rst` | timing budgets of the external interfaces |

## Build and test

The tools are yosys 0.69 with `read_slang`, Verilator 5, Icarus Verilog 13, nextpnr-ecp5, ecppack, g++ and python3. No vendor tool is used.

```
make -j3 test   # lint, model and unit tests, top-level cases, synthesis and pack, planted faults
make release    # make test, place and route on four seeds with their hold checks, placement picture, bitstream, unit timing, crossing and pin-plan checks
.ci/run         # what CI runs: checks the tools, then make -j3 test
```

`make -j3 test` is the CI test command and aims at 20 minutes. Its three groups (simulations, synthesis and pack, planted faults) run side by side. `make release` is run outside CI from a clean checkout. Build products go under `build/`, which may be a link to a cache folder and is created as a plain folder on a clean checkout. Nothing under `build/` is committed.

The planted-fault check applies each row of `scripts/faults/faults.tsv` to a scratch copy of the tree and runs the check named in the row, which must fail. `scripts/faults/draw.py` adds rows. Rows are drawn before any run, follow their line when it moves, and leave the table only when they no longer build or their logic is deleted.

## Status

Every figure names the commit and the run it comes from. Runs of the top-level cases and the unit testbenches are Verilator runs unless stated.

| Target | Required | Result | Commit and run |
|---|---|---|---|
| Top-level cases, every byte, launch, gap and stamp against the model | all pass | 26 passed, 0 failed | 63e0abb, `.ci/run` (11 min) |
| Line rate, 64-byte frames, one stream back to back on all eight ports | 1,488,095 frames/s per port, no late frame | 596 frames per port in a 50,000-cycle window, one every 84 cycles, `LATE_FRAMES` 0 (short run) | 63e0abb, `line_rate_64` case |
| Mixed sizes up to 1,522 bytes | every frame and gap as the model | passes (short run) | 63e0abb, `mixed_sizes` case |
| Full-length line-rate runs (one second of traffic) | all eight ports at line rate | not run | |
| Timed start | first frames of all ports in one transmit cycle | all eight in cycle 375,000 | 63e0abb, `line_rate_64` case |
| Transmit stamps | first octet after the SFD, same cycle | every stamp of every case checked at the pins | 63e0abb, `.ci/run` |
| Engine interval, worst 64-byte case | 40 core cycles or fewer (37 for headers up to 42 bytes) | 26 at the top level; 36 in the worst unit budget case | 63e0abb, `line_rate_64` and `tb/unit/engine/run.sh` |
| Epoch tables after a reset of either domain | complete before a new start | within 2,623 cycles of rst_core and of rst_tx | 63e0abb, `tb_reset_core` and `tb_reset_tx` cases |
| Unit testbenches | all pass | bridge 2, engine 109, scheduler, frame path 19 runs and the time base's basic and stamp runs pass | 63e0abb, `.ci/run` |
| Unit timing out of context | a third above each clock | every unit met; engine 87.5 / 89.6 MHz, scheduler 93.3 / 91.2 MHz at 83 MHz; time base clk_tx 182.0 MHz and MAC 188.5 MHz at 167 MHz | engine and scheduler: `runs/2026-12-21-area-cut-and-routing.md`; time base bbbd93b and MAC c8f12fa: `runs/2026-12-21-timing-driven-routes.md` |
| LUTs | estimate 50,300, and the image must fit 83,640 | 77,099 COMB cells (92%) | 63e0abb, `make pack` in `.ci/run` |
| EBRs | 192 planned with the receive path, estimate 146 | 168 (transmit only) | 63e0abb, `make pack` in `.ci/run` |
| Multipliers | estimate 80 | 80 (transmit only) | 63e0abb, `make pack` in `.ci/run` |
| Full-device place and route, every clock, hold included | met on the committed seed and one of three others | seed 1 routed at 92%: clk_tx 110.85 MHz against 125 MHz, not met; clk_core 63.24 MHz and usb_clk 97.80 MHz, met; hold met on every clock, worst slack 394 ps (63e0abb). For 37c08b7, seeds 1 to 4: clk_tx 106.58, 92.76, 109.10 and 119.57 MHz, clk_core 67.04, 65.45, 62.36 (fail) and 66.88 MHz, hold met on each | 63e0abb and 37c08b7, `make pnr hold picture bit` (88 and 63 min) and `make seeds`, `runs/2026-12-21-timing-driven-routes.md` |
| Pins | 143 of 259, every port with its site and I/O standard | 143, pin check clean | 63e0abb, `.ci/run` |
| Clock crossings | every crossing listed and synchronized, bus skew below one source period | 2,180 crossing sinks, all listed and synchronized; routed skew of the synchronized buses at most 0.893 ns | the crossing table of 52246ab on the synthesized netlists of 37c08b7 and 63e0abb, `scripts/cdc_check.py --netlist`, and `--routed` on the report of `make pnr` of 37c08b7 |
| Four-state run (Icarus) | no unknown control output after reset | `tb_short` passes, no unknown pin | 8e0984f, `TB_SIM=icarus tb/run_cases.sh tb_short` |
| Line coverage of the RTL | 90% | not run | |
| Netlist smoke test | passes | not run | |
| Bitstream | packs | packs, 1,897,690 bytes, with one warning that `DRIVE` is not applied on the 2.5 V banks | 37c08b7, `make bit` after `make pnr` |
| Model unit tests | all pass | 194 passed, 0 failed | 63e0abb, `.ci/run` |
| Random spread, five ranges at 10^8 and 10^9 draws | chi-square p inside 10^-4 to 1 - 10^-4 | p from 0.063 to 0.878 | 6cf8d08, `runs/random_spread.md` |
| Reference loop | loss within 1 ms, rate within 200 ppm, retake without a reset | lock, PPS and loss runs pass | 3f3aa98, `tb/unit/timebase/run.sh BUILD all` |
| Planted faults | every active fault caught | 4 of 4 active faults caught | 63e0abb, `.ci/run` |

## Known issues

- The full-device image does not meet clk_tx. The route of 37c08b7 (`make pnr`, seed 1) reaches 106.58 MHz against 125 MHz. Its limit is the commit queue's valid flag of port 5, a Gray compare that ran into the MAC's pop and the enables of its 59 head registers across 26 rows. With that flag registered (63e0abb) seed 1 reaches 110.85 MHz, limited by the power-on reset of clk_tx, which reaches the time base's registers through one net and a LUT on the far side of the die, and clk_core meets at 63.24 MHz. On seeds 2 to 4 the limit is the MAC's load decision, whose LUTs synthesis shares with the prefetch queue that sits towards the ring RAM (92.76 to 119.57 MHz). A register between the ring and the prefetch queue and a load flag registered a cycle ahead are not built. clk_core met on three of the four timing-driven routes, at 37c08b7 with 7% of margin, and missed at fa8393c (60.48 MHz). Its limits are all host register paths: the slice's bus decode, which runs in the same cycle as each unit's own and crossed the whole of port 3 at fa8393c, and the host access to the scheduler's table and enable bits. Registering the unit selects in each slice is not built. Each timing-driven route so far has moved the limit to a new path (`runs/2026-12-21-timing-driven-routes.md`).
- Hold is checked by `scripts/hold_check.py` on the SDF that nextpnr writes, not by nextpnr. The SDF gives the global clock nets zero delay, so clock skew is zero in the check. It has no arc through a distributed RAM from its write clock to its read output, takes launch and capture edges as coincident (clk_tx and clk_core as aligned PLL outputs) and applies conditional checks as if their condition held. The Trellis timing database gives slice register DI, M and CE a setup of 0 and a hold of 0.13 to 0.27 ns, and LSR the reverse. The check uses the values as written and takes the largest value of each hold triple.
- Router2 does not converge on this image. On six runs at 88% and 91% it lowered the overuse for about ten iterations and then let it rise, so `make pnr` uses router1, which took 44 to 102 minutes on the timing-driven routes.
- Trellis does not apply `DRIVE=8` to the RGMII outputs on the 2.5 V banks, so they leave with the default drive strength.
- The image is far above the requirement's LUT estimate: 77,099 COMB cells (92%) at 63e0abb against an estimate of 50,300 for the whole image with its receive path. Per copy the engine is 4,764 cells against 2,400 and the scheduler 2,467 against 1,000, and the time base is 2,718 against 800. Four attempts on the engine (two passes in place, an unfinished lane-serial rewrite and a pass on its RAM ports and write-back) and three on the scheduler and the time base missed the estimates. The engine is limited by its frame time: its worst budget case takes 36 of 37 cycles, so its lanes and its multiplier cannot be shared further. The scheduler is limited by its 71-bit node path and adders, and the time base by its register muxes, per-cycle time accumulators and Gray code.
- The quadrant floorplan does not place: the static placer's legaliser does not finish with regions, and the heap placer finds no legal location for some cells at 88% to 97%. `make pnr` runs without it.
- The receive path (receive MAC with IDDRX1F and DELAYG inputs, signature checker, tag map, counter sets with the sequence bitmap and the snapshot) is specified but not built. Its registers return `UNMAPPED`, and the review findings DR-4, DR-7, DR-16 and SR-3 have no test. With it the image needs 192 EBRs and about 9,000 more LUTs, which do not fit until the transmit slices shrink.
- The release runs are not done: the full-length line-rate runs in Verilator, line coverage, the netlist smoke test and `make release` from a clean checkout. Seeds 2 to 4 were routed for 37c08b7, and their summary was run by hand because the recipe then lost nextpnr's exit code. `make pnr hold picture bit` has run in one process from clean clones of four commits, not from `make release`.
- The I/O timing budgets still use the figures of a small routed probe. The routed image's report has not been read for them.
- The bridge's I/O timing budget fails on its assumed figures with fabric registers. The fix, registers in the I/O cells with a DELAYG on the inputs, is not built (UB-2 in the review table).
- Stamps are checked at the nominal rate only at the top level. Steered rates are covered by the time base's unit testbench and by steered tables in the frame path's unit testbench, not by a top-level case.
- The scheduler's heap build takes 1,160 core cycles without register traffic. A host that reads the stream table without pause during a build slows it, and no bound is derived for that case. The unit testbench checks the status and answer time of those reads, not their values.
- The scheduler counts at most seven frames in flight per stream, which relies on the engine holding at most two. Only the scheduler's unit testbench model checks this.
- A PPS pulse closer than about 135 transmit cycles to the previous one restarts the time base's bit-serial pulse arithmetic, so a glitching PPS input could keep it from finishing, and the 10 MHz phase of the 1.1 us after a pulse is dropped (at most 0.21 ns at 200 ppm).
- Unsigned traffic is falsely accepted at a small rate, worked out in the specification. It is a limit of a 12-byte signature and is not fixed.
- A busy port whose due time falls 2^47 cycles behind `C` would take 14.5 days to reach. It is covered by the 64-bit width and not by a run.
- The testbench reaches the first register access after a reset only as soon as the host can send it, and a second START is written while the first is armed, not while it is being delivered, which cannot be timed from the pins.
- Some unit testbenches keep their planted-fault lists in their own scripts (`tb/unit/txpath/mutants.sh`), and the faults planted while the engine, scheduler and time base were reduced were run from scratch copies that are not in the repository. Only `scripts/faults/faults.tsv` runs in CI.
