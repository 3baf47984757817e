# Epoch tables through rst_tx and the holdover bit

Two defects were mended in this round. A receive cycle could be converted with a table entry that was not its epoch's when rst_tx was requested back to back, and `REF_STATUS` showed a loss of the 10 MHz without holdover for one cycle. Every new case below was run on the tree before the mend (the RTL of 89e5ea3) and failed there.

## Receive conversion under back-to-back rst_tx

The stamp converter that the receive checker shares sits in the frame stage, and the slice's core reset, which follows rst_tx as well as rst_core, cleared its table. Every end of rst_tx asked the time base for a resend of its three entries, oldest first, and a resend asked for while one was under way started again. With requests closer together than the resend takes, the entry of `k + 1` never crossed, and a receive cycle early in epoch `k + 1` was converted with whatever its slot held. The receive conversion checked neither the present bit nor the tag.

The table, its input register and the receive side of the converter are now reset by rst_core alone, like the rest of the receive path, and the time base resends only when rst_core ends. A receive conversion starts only once its slot holds the entry tagged with its epoch, judged from `C_core` itself. A stamp that falls back to the start of the current epoch waits for that entry in the same way, and a launch three or more epochs behind now takes that fallback, because the entry of `k + 1` can replace that of `k - 3` between the judgement and the read. Ahead and behind are told by the borrow of the 64-bit epoch compare, no longer by its sign.

`tb/run_cases.sh tb_rx_reset_tx_chain tb_rx_reset_tx_chain_wrap48` requests rst_tx 1,651 times, at most 103 cycles apart, from cycle 126,938 to 292,204 (and the same span above 2^48 - 400,000), while every receiver gets signed frames back to back across the later epoch end, with latencies of 1.5 to 50.5 us:

| Tree | tb_rx_reset_tx_chain | tb_rx_reset_tx_chain_wrap48 |
|---|---|---|
| before the mend | `RXCHECK FAIL 64 differences over 876 received frames` | `RXCHECK FAIL 64 differences over 884 received frames` |
| 302de9c (`.ci/run`) | pass, 876 frames, 8 counter sets | pass, 884 frames, 8 counter sets |

Before the mend every receiver counted one or two frames in `RX_OUTSIDE_WINDOW` (`ERROR port 0 RX_OUTSIDE_WINDOW reads 2, model 0`), and a print in a scratch copy of the converter showed each of them converted at `C_core` 262,248 to 262,332 from slot 2, which held `T = 0, R = 0` (never written since por, and zero only because Verilator starts it so).

The unit bench `tb/unit/txpath/tb_stamp_converter.sv` (Icarus, with its own model of the table) checks every receive time and stamp through these corners. Against the converter before the mend, built with `-DONE_RESET`, all 8 of its cases fail, for example:

```
FAIL case 1 cycle 10: time_ack for cycle 0000000000509860 of epoch 40 while its slot holds nothing (time_ns xxxxxxxx)
FAIL case 2 cycle 364: time_ack for cycle 000000000195ff9c of epoch 202 while its slot holds the entry of epoch 198 (time_ns efe8c6f1)
FAIL case 4 cycle 2024: stamp 04421906 for launch 000000001770ea60 (late, three or more epochs), expected 046ac646
```

Two of its cases failed on the first version of the mend too and led to the last two changes above: a launch 2^46 epochs behind was judged ahead by the sign of the difference, and a receive cycle asked for in the first cycle of its epoch was judged against the registered epoch, one cycle behind. All 8 pass at 302de9c in `.ci/run`, with about 8,100 receive times and 8,850 stamps in the random case. The 27 transmit-path unit runs pass, and the 28 mutants of `tb/unit/txpath/mutants.sh` are caught (run outside CI on the same RTL).

## REF_STATUS in the cycle of the loss

Bit 1 shows the loss flag as it stands, while bit 3 came from the steering's mode, which enters HOLD a cycle after the flag rises. Bit 3 is now shown while the loop has locked once, `REF_CONTROL` bit 0 is set and the mode is HOLD or still TRACK with the loss, so it follows bit 1 and a write of `REF_CONTROL` in the same cycle.

`tb/unit/timebase/run.sh BUILD basic` runs `tb_time_base_reads +case=holdover`: the loop locks, a locked window moves the average at an epoch end, and then 32 trials re-track and stop the 10 MHz with reads at every cycle around the loss.

| Tree | Result |
|---|---|
| before the mend | `REF_STATUS 02 in trial 12, read from 245 cycles after the last edge: lost without holdover, expected 0a` |
| 302de9c (`.ci/run`) | pass, 224 reads, 141 showing the loss, all 0x0A |

## Timing and area

The first version of the mend left the frame stage at 100.6 and 103.3 MHz out of context at 83 MHz. The path ran from the ring's write pointer through the room compare, `fd_ready` and the descriptor accept into the converter's start and from there into two clock enables. The frame stage now registers the ring's room (its write pointer last moves four cycles before IDLE, and a stale read pointer only understates the room), the converter loads its offset in every free cycle, and its receive side counts as busy from the first stage.

| frame stage, `scripts/ooc.sh frame_stage 83` | COMB | Fmax, seeds 1 / 2 / 3 |
|---|---|---|
| 89e5ea3 | 983 | 117.5 / 110.6 MHz (seeds 1 and 2) |
| first version of the mend | 1,022 | 100.6 / 103.3 MHz (seeds 1 and 2) |
| 302de9c | 1,019 | 128.6 / 132.1 / 115.1 MHz |

The time base with the new status bit, `scripts/ooc.sh time_base 167` on the first version of the mend (the time base has not changed since): clk_tx 190.3 / 195.2 MHz, clk_core 201.4 / 202.4 MHz on seeds 1 and 2.

`make pack` in the CI run of 302de9c gives 75,258 COMB cells (89%), 65,640 FF, 200 DP16KD and 80 MULT18X18D, against 75,035 cells at 857a68a. The entry checks of the eight converters and the frame stages' registered room make the difference.

## Not run or not mended

- While the 10 MHz is lost, writing `REF_CONTROL` to 0 and then to 1 leaves the loop in FREE at 8 ns, and `REF_STATUS` reads 0x02, although a locked window had moved the average before. The specification's section Loss and holdover gives holdover in that case. This was seen by a probe on both trees and is not mended.
- The check of the chain cases that every port is stopped with a complete table 2,048 cycles after the last request has not been seen to fail.
- Back-to-back rst_core requests can still keep a table incomplete, because each one clears it again. The receive path is reset with them, so no conversion uses a wrong entry, but a conversion waits until the resend after the last request has brought its entry.
- The image was not placed and routed in this round.
