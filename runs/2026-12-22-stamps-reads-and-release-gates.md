# Stamps of launches epochs ahead, register reads and the release gates

Four defects were mended in this round: transmit stamps taken from a stale epoch entry, a `REF_STATUS` word that showed locked during a loss, a rate word torn across an epoch end, and a tag map that did not start at zero in simulation. The release flow was also made to fail on a missed clock and on a crossing that the routed delays do not bound. Every new case below was run on the tree before its mend and failed there.

## Stamps of launches epochs ahead

A port whose frames are due faster than its gaps allow releases them long before they launch. With `IFG_EXTRA` at 65,535 and a frame due every 100 cycles, frame 4 of port 0 launches at cycle 289,155, in epoch 2, while it is released and stamped in epoch 0. The slice's table holds no entry for epoch 2 then, and the converter took the entry that shares its index without comparing the tag.

The frame stage now judges the launch a core cycle before it takes a descriptor. It compares the epoch of `launch + 12` with the epoch of `C_core` on all 64 bits and with the table's tags, and takes the descriptor when that epoch has begun or when the table holds its entry. The entry of an epoch arrives about one epoch before it begins, so the frame is still committed long before its launch. A frame late beyond the table is stamped from the start of the current epoch. The transmit-path unit bench measured the longest wait at 65,451 core cycles.

`tb/run_cases.sh stamp_epochs_ahead stamp_epochs_ahead_wrap48` (ports 0 and 1 with `IFG_EXTRA` 65,535 and 49,771, `C` from 0 and from 2^48 - 400,000, `tb drain 640000`):

| Tree | Result | Frames checked, port 0 / port 1 | Sample line |
|---|---|---|---|
| before the mend (345314c's tests, 04b467a's RTL) | 51 errors in each case | 11 / 15 | `frame 4 stamp 00000000, expected 00234c78`; `frame 6 stamp fff351a8, expected 003351a8` |
| 9519e5d | both pass | 6 / 7 | |

Every wrong stamp was 2^22 ns (four epochs) early, or 0 where the index had never been written. Launches, lengths and gaps were right in both runs, and `LATE_FRAMES` read 0. With the mend fewer frames are released before `STOP`, because the engine holds one descriptor until the frame stage takes it, so 4 frames of each port leave after the stop instead of 9 and 12. `ENGINE_MAX_CYCLES` reads 0 on these ports, because every wait falls on cycles in which the frame stage holds the engine.

Out of context at 83 MHz (`scripts/ooc.sh frame_stage 83`, seeds 1 and 2):

| frame stage | COMB | FF | Fmax |
|---|---|---|---|
| 04b467a | 889 | 707 | 115.93 / 123.27 MHz |
| 9519e5d | 983 | 712 | 117.48 / 110.62 MHz |

The seed 2 limit is the existing path from `ring_used` through `fd_ready` to the converter's start, not the new compare.

The receive side converts cycles that lie less than 2^16 cycles before `C_core`, so in the epoch of `C_core` or the one before, and reads the entry at most 10 core cycles later. That was read from the RTL and not changed. One sequence can still convert a receive cycle with an entry four epochs old: rst_tx requested again and again, each within the 240 cycles of the resend, from about 53 cycles into an epoch until a frame arrives in the next. This was found by reading the RTL and has not been run.

## REF_STATUS during a loss and the rate word

`tb/unit/timebase/run.sh BUILD basic` now also runs `tb_time_base_reads`. Its loss case repeats 32 trials from a power-on reset, each with the loss moved one transmit cycle later, so that some read samples every cycle within 8 of the loss flag. On the tree before the mend:

```
REF_STATUS 0b in trial 12, read from 246 cycles after the last edge: locked with the loss or holdover
REF_STATUS 03 in trial 13, read from 245 cycles after the last edge: ...
```

The steering clears locked one or two cycles after `ref_lost` rises. The status word now masks locked with the loss and with `REF_CONTROL` bit 0 in the same cycle.

The rate case steers to a 10 MHz 150 ppm slow and reads `RATE` and `RATE_FRAC` across four epoch ends at which the integer ns changes. Before the mend it read `8.fffb6f45` and `7.00000000` from the two registers across an end, rates that no epoch had. A read of `RATE` now copies the whole word and `RATE_FRAC` returns the fraction of that copy, as `TX_FRAMES_LO` and `TX_FRAMES_HI` do. The bench takes 34 s with its build.

## Tag map after power-up

The receive counter unit instantiates its block RAMs directly, and the RAM model gave its words no start value. Verilator starts unset arrays at zero, so the top-level case `tag_map_power_up` (`tb tag_map_reads`, 1,472 entries over all eight ports) passes on both trees under Verilator. Under Icarus it failed before the mend with every entry unknown, and it takes about 6 minutes there, so CI runs a unit bench instead. `tb/unit/rx/run.sh BUILD tag_map` reads all 1,024 entries of one counter unit under Icarus in 0.3 s. It failed before the mend (`FAIL 1024 of 1024 tag map entries`, each reading `000000xx`) and passes now.

## Release gates

`scripts/pnr_status.py` exits non-zero on a missed clock unless given `--explore`, so `make pnr` and `make bit` stop on one. `make release` routes the committed seed in explore mode, routes seeds 2 to 4, runs the crossing check with the routed report of each seed, and then `scripts/release_gate.py`, which needs the committed seed and one of the others met in every clock, in hold and in the routed crossing check. The routed check now bounds every held word. The slowest arrival at the word's register must come before the fastest arrival of its toggle at the first synchronizer stage plus two destination periods, less the largest setup time in the report.

`make flow-test` runs the gate on 12 recorded seed sets, among them a committed seed that misses clk_tx at 110.85 MHz, and `make cdc-test` gains a routed design with one Gray bit late by 8.5 ns and one held-word bit late by 34 ns against its 33 ns bound. The committed `pnr_status.py` let the missed clock pass, and the committed crossing check let the late held word pass. Planted fault F13 in the gate is caught by `make flow-test`. F12, drawn first, is equivalent.

The bound has run only on small routed designs, not on the image, which has not been placed.

## Whole image

`make pack` at 9519e5d's RTL gives 75,035 COMB cells (89%), 65,622 FF, 200 DP16KD and 80 MULT18X18D, against 74,118 cells at 2b8f749. The 64-bit epoch compare of the frame stage, in eight slices, is most of the difference.

## Not run

No place and route of the image was run, and no `make release`. The top-level case for the tag map under Icarus was not added to CI.
