# Holdover when REF_CONTROL is set during a loss

With the 10 MHz lost after a locked window had moved the rate average, `REF_CONTROL` written to 0 and back to 1 left the loop free at 8 ns. `REF_STATUS` read 0x02 until the 10 MHz returned, and the loop then tracked at once from 8 ns instead of taking the reference up again after one second from the average. The steering's FREE state left only for TRACK, and only while the 10 MHz was present, and FREE clears the rate offset. The average and the record of a past lock were kept through FREE, so only the mode was wrong.

FREE now enters HOLD when bit 0 is set during a loss, as TRACK does on a loss, and the holdover bit takes the loss flag and `REF_CONTROL` directly (`ever_locked`, bit 0 set, and HOLD or the loss). HOLD publishes the average and takes the 10 MHz up after one second without loss, as before. A loop that has never locked holds 8 ns in HOLD, because its average is still zero, and shows 0x02. Such a loop now also waits for one second of 10 MHz after a write during a loss before it tracks, where it tracked from the first edge before.

## Cases

Every new case ran on the RTL of 9823d47 (before the mend) and on ce94c86.

`tb/unit/timebase/run.sh BUILD basic` runs two new cases of `tb_time_base_reads`. `rewrite` locks to a 10 MHz 20 ppm slow, stops it, reads the held rate word after three epoch ends, writes 0, checks 8 ns and 0x02 three epoch ends later, writes 1 and reads `REF_STATUS` eight times back to back from 2 transmit cycles after the write's answer, then checks the held word and 0x0A three epoch ends later. `unlocked` sets bit 0 during a loss on a loop that never locked, with no 10 MHz since por and after a 10 MHz that ran with `REF_CONTROL` at 0.

```
ERROR at 7343074000: REF_STATUS 02 in the loss, read 0 placed 2 cycles after the answer to REF_CONTROL = 1, expected 0a
ERROR at 10488274000: rate word 8.00000000 three epoch ends after REF_CONTROL = 1 in the loss, expected 7.ffffef94
ERROR at 10488450000: REF_STATUS 02 three epoch ends after REF_CONTROL = 1 in the loss, expected 0a
```

The top-level time base bench (`tb/top/run_top.sh timebase`, +10 ppm, in CI) has a new rewrite stage after holdover, with ports 0 and 6 running: `REF_CONTROL` 0 for 3.2 ms, then 3, four reads at once and 3.2 ms of polls, the rate word against the one read in holdover, and a snapshot on each side for the phase the time drifted at 8 ns. The bench also takes `CYCLE_PRESET`, and `timebase_preset` runs it with `C` from 2^48 - 400,000 (outside CI, in `make cases-long`).

| Run | before the mend | ce94c86 |
|---|---|---|
| `rewrite` (unit) | fail, 10 errors: all eight reads 0x02, the rate word 8 ns, the last read 0x02 | pass |
| `unlocked` (unit) | pass | pass |
| `timebase` (top) | `RESULT FAIL 23 errors`: 0x2 at the four reads and the polls after the write of 3, rate 0.0000 ppm against -10.4736 ppm held, 0x0 and 0x1 instead of 0x8 after the 10 MHz returned | pass, 7,998 frames |
| `timebase_preset` (top) | not run | pass, 7,998 frames |

The unlocked case passes on both trees, since it guards the part of the rule that held before. Its checks and those of the rewrite case were seen to fail on scratch copies of the time base with the rate word forced to 8 ns, bit 3 cleared or set on every loss, the rate's low bit flipped and `locked` shown with any 10 MHz. The top bench's new checks were seen to fail with bit 3 set on every loss (7 errors), with `+plant_read=110,4,8` (the 8 ns check) and with `+plant_phase_ns=150` (828 stamps outside the moved bound).

Stamps against the reference in the top runs at ce94c86, worst and mean in ns:

| Stage | timebase | timebase_preset |
|---|---|---|
| locked traffic | 61.6 / 23.60 | 48.9 / 15.05 |
| holdover | 4.1 / -2.07 | 4.7 / -2.95 |
| rewrite (phase moved 29.6 and 29.9 ns in 7.026 ms, 70.3 allowed) | 27.5 / 12.69 | 27.0 / 11.99 |
| return | 26.5 / 24.81 | 26.1 / 24.67 |

## Long run with the retake

`tb/top/run_top.sh timebase_long` (+50 ppm, ports 0 and 6, 1 s simulated) at ce94c86 first stopped at its limit of 7,200 s of wall-clock time without a result line, beside other runs on the same machine. `run_top.sh` now gives this bench 14,400 s, and the run alone passed in 11,415 s (106.5 us simulated per second, one thread; a build with two Verilator threads ran the CI bench at 38.4 us/s against 111.2 us/s with one, both beside this run, so the bench stays single-threaded):

```
phase moved 157.4 ns in 7.026 ms of the rewrite, 351.3 ns allowed for the drift
stamps up to the rewrite: 1142 frames, worst 157.5 ns, mean 75.36 ns off the reference
stamps up to the return: 824 frames, worst 157.7 ns, mean 157.04 ns off the reference
holdover ended 1000.021 ms after the 10 MHz came back, rate -49.9675 ppm
locked again 0.810 ms after the retake
rate -50.0518 ppm 50 ms after the retake, the reference needs -49.9975 ppm
stamps up to retake: 169962 frames, worst 203.7 ns, mean 173.45 ns off the reference
189358 frames checked
RESULT PASS
```

The PPS stays away after the loss, so the loop takes out the rewrite's phase only to the 100 ns grid of the 10 MHz, and the stamps after the retake lie up to 203.7 ns off the reference (mean 173.45 ns), inside the bound that allows the phase of the rewrite (from 100 ns before the reference to 100 ns beyond the reference moved by 157.4 ns). That bound passed here but has not been seen to fail: a planted run takes as long as this one.

## Timing and area

`scripts/ooc.sh time_base 167` at ce94c86 gives clk_tx 178.5 / 174.0 MHz and clk_core 198.9 / 227.4 MHz on seeds 1 and 2 (190.3 / 195.2 and 201.4 / 202.4 MHz on the time base of 302de9c). Neither critical path passes the new logic: seed 1's runs from the time base's retimed transmit release to the reset of a table ring, seed 2's from the pulse step's decision to the rate read's enable. `make pack` at ce94c86 gives 75,390 COMB cells, 65,640 FF, 200 DP16KD and 80 MULT18X18D, against 75,258 COMB cells at 302de9c.

## Not run

- With the preset, `C` crosses bit 48 during the lock, before traffic starts, so no frame is checked across that crossing.
- The image was not placed and routed in this round.
