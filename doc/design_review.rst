Design review
=============

We reviewed the architecture against the requirements by working concrete cases through it, at limits, errors, resets and mode changes, and by recomputing its budgets. Every finding below has a failing case that can be shown. The fixes are in the specification, and each row names the test or run that covers it. Where that test does not exist yet, the row says so.

Unit testbenches are under ``tb/unit/``. Cases marked "testbench case" are ``tb_*.cfg`` cases with testbench directives, run by ``tb/run_cases.sh`` on the whole top level.

Findings on the architecture
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 1,522-byte frames at line rate, rst_tx asserts after 200 of the next frame's 381 words are written. The FIFO flushes and the core side resumes at word 201, so every later frame is misaligned with a bad FCS. A flush of the read side under rst_core puts a 500-byte fragment on the wire. After rst_tx every surviving launch cycle is in the past, so frames go late for good.
     - high
     - rst_core and rst_tx both stop every port and flush the pipeline and both sides of the ring before either side leaves reset. The frame on the wire completes under rst_core. Traffic resumes only with a new start.
     - ``tests/cases/tb_reset_core.cfg`` and ``tb_reset_tx.cfg``, and rst_core and rst_tx in mid-frame in ``tb/unit/txpath``.
   * - DR-2
     - 128 streams with eight 32-bit counters need about 113 bits per modifier, and 128 receive counter sets about 270 bits each. The engine then needs 17 EBRs instead of 12 and the receiver 3 instead of 2, which is 194 to 218 of 208.
     - high
     - Counter start and random base come from the template field and the receive FIFO moves to distributed RAM. The budget was redone after IF-1, which supersedes the plan's figure.
     - ``make synth`` at commit b19cd2e: 168 DP16KD, 21 per transmit slice (``runs/2026-12-21-first-place-and-route.md``).
   * - DR-3
     - The stamp was the time of the launch cycle, but the first octet after the SFD reaches the pins at least 9 cycles later, against a limit of one cycle.
     - high
     - The stamp is taken at ``launch + 8 + P``, and the receive stamp is referred to the same point at the RXD pins.
     - Every top-level case, where the capture models check each stamp against the cycle at the pins.
   * - DR-4
     - Ports 0 and 1 both send stream 3 to port 2. Indexed by stream number, both land in set 3 and their sequences interleave as loss and duplicates.
     - high
     - A host-written tag map per receiver from (transmit port, stream) to one of 128 counter sets, and a per-port count of unmapped tags.
     - ``tests/cases/tb_rx_impairments.cfg``, where ports 2 and 3 both send stream 0 to port 4 into sets 4 and 5, and an unmapped tag is injected; ``tb/unit/rx`` and the model's receive tests (merged ports, unmapped tags).
   * - DR-5
     - A 64-byte IPv4/UDP frame with one VLAN tag has 46 header bytes, so a 16-byte signature overlaps the UDP checksum and is overwritten by the patch. IPv6/UDP would need 82 bytes.
     - high
     - A 12-byte signature with the low 32 bits of the transmit time, extended at the receiver. Streams too short for headers, signature and FCS are refused.
     - ``tests/cases/shortest.cfg`` and ``tests/cases/refuse_length_headers.cfg``.
   * - DR-6
     - A counter on a 48-bit destination MAC from 02:00:FF:FF:FF:FF must carry into the upper 16 bits, and random IPv6 interface IDs need 64 bits, but widths stopped at 32.
     - high
     - Widths of 1 to 128 bits in 32-bit lanes with carry, list entries of the field's width, ranges up to 2^64 values and whole-field random. A larger range that is not the whole field would need a 144 x 128 bit multiply per frame, so it is refused.
     - ``mac_carry.cfg``, ``list_128.cfg``, ``random_wide.cfg``, ``refuse_range_wide.cfg`` and ``refuse_width_129.cfg`` in ``tests/cases/``.
   * - DR-7
     - A tagged 66-byte frame passes an access port, loses its tag and is padded to 64 bytes. Counting back from the FCS then reads pad bytes, and the stream shows total loss.
     - medium
     - The checker takes the signature from the end of the IP payload, found from the IP length after up to two VLAN tags.
     - ``tests/cases/tb_rx_impairments.cfg``, where the switch strips the VLAN tag of frames and pads them to 64 bytes and the set shows no loss; the checker and model tests with padding after the IP payload.
   * - DR-8
     - At ``C = 2^48 - 2,000`` a stream due at ``2^48 - 1,000`` is never released because ``C + LEAD`` wraps, and it stays silent for 26 days.
     - medium
     - Superseded by IF-3. ``C`` is 64 bits and never wraps in service. The MAC compares only the low 48 bits, which do wrap.
     - ``tests/cases/wrap48.cfg`` (low 48 bits wrap during the run).
   * - DR-9
     - rst_core across an epoch publication leaves the slices without a table for up to 2 ms, and a start written just after the reset is stamped near zero.
     - medium
     - Entries carry their epoch number, the time base sends the whole table again when rst_core ends, and a slice releases nothing until its table is complete.
     - rst_core during a table broadcast in ``tb/unit/timebase``, and ``tb_reset_core.cfg``.
   * - DR-10
     - Declaring PPS loss 1 ms after the pulse was due, plus the synchronizer, flags it 16 to 24 ns after the 1 ms limit.
     - medium
     - Loss is declared 0.5 ms after the due time.
     - Loss flags in ``tb/unit/timebase``.
   * - DR-11
     - A host that restarts in the middle of a burst write has its next command taken as the tail of the old one, because rst_host came only from power-up.
     - medium
     - Each command has a sync byte, a length and a CRC-8, and a command not complete 10 ms after its sync byte is dropped and counted.
     - ``tests/cases/tb_bridge.cfg`` (bad CRC) and ``tb_abandon.cfg`` (command abandoned in mid-burst), and ``tb/unit/bridge``.
   * - DR-12
     - A forward step on retaking the reference adds the step to the latency of every frame in flight across it.
     - medium
     - While any port runs, phase is only slewed within 200 ppm. A step is published only under the rule of SR-4.
     - Steering in ``tb/unit/timebase``.
   * - DR-13
     - After one start since power-up the start toggle is 1. rst_core clears the slice's last-seen flop, so the slice takes the old start cycle as new and sends 1.1 s of line-rate traffic stamped 10 s early.
     - high
     - Every toggle receiver loads its last-seen flop from the synchronized toggle when its reset ends, and a slice ignores a start cycle that is not later than its ``C_core + LEAD``.
     - ``tests/cases/tb_reset_core.cfg``, and a start ignored when too late in ``tb/unit/sched``.
   * - DR-14
     - The host disables stream 5 and rewrites its counter state 20 core cycles later. A frame released just before the disable writes back ``v + step`` over the rewind.
     - medium
     - A stream counts as running until its last released frame has passed write-back. Writes are refused until then, and ``STREAM_DRAINED`` shows when the host may write.
     - Disable while running, drained bits and refused writes in ``tb/unit/sched``.
   * - DR-15
     - A second start 50,000 cycles after the first waits for the epoch channel and arrives 583 us late, so ports start in different cycles.
     - medium
     - The start has its own request and acknowledge handshake, and a start written while one is armed or being delivered is refused.
     - ``tests/cases/tb_bridge.cfg`` (a second ``START`` while one is armed) and ``tb/unit/timebase``.
   * - DR-16
     - Unsigned 64-byte frames at line rate pass a 16-bit magic about 23 times a second, and each one puts a random sequence and latency into the counters.
     - medium
     - A frame counts as signed only when the magic matches, the upper tag bits are zero, the tag is mapped and the latency lies inside ``LATENCY_WINDOW``. The specification works out the remaining rate.
     - ``tests/cases/tb_rx_impairments.cfg`` (unsigned, foreign, unmapped and future-stamped frames injected, counted in ``RX_UNSIGNED``, ``RX_UNMAPPED`` and ``RX_OUTSIDE_WINDOW``); ``tb/unit/rx`` and the model's receive tests (bad magic, nonzero tag bits, the window).
   * - DR-17
     - Scanning 128 due times from one EBR takes at least 171 cycles against a frame time of 42.
     - low
     - A binary min-heap of (due, stream) with one pop and reinsert in at most 22 core cycles, and a release at most every 28 core cycles.
     - ``tests/cases/streams_128.cfg`` and ``line_rate_64.cfg`` on the top level, and heap order in ``tb/unit/sched``.

Findings while fixing the interfaces
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - IF-1
     - The plan's EBR budget leaves out the engine's per-stream configuration (words 0 to 3 of 128 streams, one EBR). Its scheduler holds 128 x 144 bits in one EBR, but a heap pop compares two 72-bit keys (64-bit due and stream) at each level, and one EBR reads at most 36 bits per port, so a level takes four reads and seven levels exceed the 21-cycle pop.
     - high
     - The TX FIFO and the double buffer are merged into one 1,024-word frame ring that the MAC reads directly, with the FCS computed in the MAC. This keeps 21 EBRs per transmit slice. The arithmetic is below.
     - ``make synth`` at commit b19cd2e: 168 DP16KD, 21 per transmit slice (``runs/2026-12-21-first-place-and-route.md``).
   * - IF-2
     - With the FIFO merged, two 2 KB frame-buffer halves fail the sequence of 1,522, 58 and 1,522 bytes. The third frame can only be written once the first has been read out of its half, less than 100 cycles before its launch, while writing 380 words takes 760 cycles.
     - high
     - The 1,024-word ring holds all three frames at once.
     - ``tests/cases/mixed_sizes.cfg`` and the 1,522 / 58 / 1,522 sequence in ``tb/unit/txpath``.
   * - IF-3
     - Cycle times compared as signed 48-bit differences change sign once they lie 2^47 cycles apart (13 days), and the port hangs. SR-1 gives two cases.
     - high
     - Due times and ``wire_free`` are 64 bits, so no comparison in service can change sign.
     - ``tests/cases/idle_13_days.cfg`` starts two ports at ``C = 1.5 x 10^14``, past 2^47. A launch compare planted as a signed 48-bit difference fails it, and the ``shortest`` case still passes with that fault. A busy port whose due time falls 2^47 behind ``C`` takes 14.5 days and is covered by the 64-bit width alone, not by a run.

The transmit slice budget of IF-1 is:

- template RAM 8, modifier RAM 8 and engine configuration 1 (engine, 17)
- scheduler 2 (heap and stream state)
- frame ring 2

This makes 21 EBRs per transmit slice, and the receiver adds 3 for the tag map and counter sets. Eight slices of 24 use 192 of the 208 EBRs. The bridge buffer is in distributed RAM. Burst mode fits in the scheduler's spare words, so it adds no EBR. The requirement's estimate is 146 EBRs (70%), and the fixed contents need 46 more. We keep the contents, which the requirement fixes, and record the difference.

Second review
-------------

A second review of the fixed interfaces found the following. "Fixed in the specification" means the rule is written and the RTL has to follow it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - SR-1
     - An idle port restarted at 13.9 days compares the new due time against a ``wire_free`` more than 2^47 cycles old and picks the stale one. A busy oversubscribed port whose due times fall 2^47 cycles behind ``wire_free`` inverts the order the same way.
     - high
     - Fixed in the specification by IF-3.
     - As IF-3.
   * - SR-2
     - Resetting the sending end of a toggle handshake changes the toggle, and the receiver sees a transfer that was never sent.
     - high
     - Fixed in the specification. Sender toggles and held words are reset only by por, and after rst_host the bridge waits for any outstanding response and discards it before it accepts a command.
     - ``tests/cases/tb_abandon.cfg`` (bridge reset sent behind a write whose response is held back).
   * - SR-3
     - Receive counters that keep only the highest sequence cannot tell a late frame from a duplicate. A receives 1, 2, 4, 5, 3 and B receives 1, 3, 4, 5, 3, and both show one loss and one out-of-order frame.
     - medium
     - Fixed. Each counter set keeps a bitmap of the 32 sequence numbers below the highest seen. A frame that fills a gap reduces the loss, and a frame seen twice counts as a duplicate. From a cleared set the sequences 0, 1, 2, 4, 5, 3 end with no loss and one late frame, and 0, 1, 3, 4, 5, 3 with one loss and one duplicate.
     - ``tests/cases/tb_rx_review.cfg`` (both sequences on the wire through the switch model's reorder and duplicate actions), the model's receive tests (both sequences, with and without the leading 0) and ``tb/unit/rx``.
   * - SR-4
     - A time step published while every port is stopped takes effect at the next epoch. A start armed in between runs across the step, and its frames see it as latency.
     - medium
     - Fixed in the specification. A step is published only while no port runs and no start is armed or being delivered, and a start is held back until the stepped epoch has begun.
     - Steering in ``tb/unit/timebase``.
   * - SR-5
     - A counter wider than 32 bits read in two accesses tears when the low word wraps between them.
     - medium
     - Fixed for the time (``TIME_SNAPSHOT``), for the counter sets (``RX_SNAPSHOT``, which copies a whole set between two of its updates) and for ``TX_FRAMES``, where a read of ``TX_FRAMES_LO`` copies both words and ``TX_FRAMES_HI`` returns the high word of that copy.
     - Snapshot in ``tb/unit/timebase``. ``TX_FRAMES`` read low word first in ``tb/unit/txpath``, with counts below 2^32, so a carry into the high word is not exercised. Counter set snapshots under traffic in ``tb/unit/rx`` and ``tests/cases/tb_rx_map_writes.cfg``; a carry between the words of a set is exercised only in the counter unit's own debug bench, not in a committed test.

Findings while building the units
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - UB-1
     - rst_tx clears the slices' epoch tables along with their core side, but the time base sends the table again only when rst_core ends. After rst_tx alone, a slice gets one new entry per epoch, so a start written right after rst_tx waits up to two epochs (2.1 ms) for a complete table, and its first frames go late.
     - medium
     - Fixed. rst_tx no longer clears the tables, which take their entries through it because the receive path converts with them, and the time base sends the table again whenever rst_core ends.
     - ``tests/cases/tb_reset_tx.cfg`` and ``tb_reset_core.cfg``, which fail when the tables are not complete within 16,384 cycles of the reset, and ``tb_rx_reset_tx_chain.cfg``, which requests rst_tx back to back across an epoch end.
   * - UB-2
     - With the bridge's pins in fabric registers, the assumed bridge output delay and setup together with the routed fabric-register path leave a negative input hold and a negative output setup margin (I/O timing, section USB FIFO bridge).
     - high
     - Input and output registers in the I/O cells, the inputs behind a DELAYG in SCLK_ZEROHOLD mode, and one more ``usb_clk`` cycle of response to RXF# and TXE#: RD# and WR# are driven low every other cycle, so each byte is confirmed by the sampled flag before the next. The packer places all 13 registers in the I/O cells, and the bridge unit testbench and the top-level bridge cases pass.
     - ``tb/unit/bridge`` (134 checks) and the top-level cases ``tb_bridge`` and ``tb_abandon``; the pack log places the 13 registers in SIOLOGIC. The margins rest on the assumed figures of the I/O budget.
   * - UB-3
     - A register read of a stream's scheduler words during a heap build waits for the whole walk of about 1,000 core cycles, because each walk step sets a new heap mark before the bus sees the last one settle. The fabric gives up after its time-out and answers ``UNMAPPED``.
     - medium
     - Fixed. The walk yields to a waiting access, and the access is answered within 29 cycles.
     - ``tb/unit/sched``, which reads due registers during builds and between releases and fails on the old scheduler.
   * - UB-4
     - The first full-device placement missed clk_core by 40%. The core copy of ``C``, the epoch entries, the start word and the register bus reach all eight slices from the centre and meet adders and decoders in the same cycle, and rst_slice_n drives 15,287 flop resets on one net across the device.
     - high
     - Every slice takes these broadcasts into its own registers before any logic, which delays them by the same core cycle in every slice, and retimes the release of its resets through two flops of its own. The fabric sees the slices ready through the same two stages. The MACs get ``C + 3`` from a second counter in the time base and pass it through three registers in each slice, so only wires lie between the flops on the way. Each slice's bus answer leaves through a register of its own. Synthesis is told to keep the eight copies, which then no longer share their decoders and adders.
     - All top-level cases, which compare every launch and stamp. The timing gain is read from the routed image.
   * - UB-5
     - While the 10 MHz is lost after a locked window has moved the average, ``REF_CONTROL`` written 0 and then 1 left the loop free at 8 ns with ``REF_STATUS`` 0x02 until the 10 MHz returned, and the loop then tracked at once from 8 ns. The free state left only for tracking, and only with the 10 MHz present.
     - medium
     - Fixed. Bit 0 set during a loss enters holdover at the average, as a loss while tracking does, and holdover shows as soon as the write takes effect. The 10 MHz is then taken up again after one second without loss.
     - ``tb/unit/timebase`` (``tb_time_base_reads`` cases ``rewrite`` and ``unlocked``) and the rewrite stage of ``tb/top/tb_timebase_top.sv``, both of which fail on the old loop.

Review of the area redesign and the receive path
------------------------------------------------

The redesign for area, the 64-byte minimum and the receive path went through the same review as the plan. The review worked concrete cases through the specification alone and recomputed its budgets. It found the engine budgets, the release loop, the heap build bound, ``K``, the ring sizes, the sequence window examples, the receive cycle, the FIFO drop rules and the false-accept rate sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - RR-1
     - No case of the requirements needs a frame below 64 bytes, the IEEE 802.3 minimum. IPv4/UDP needs 58 bytes and tagged IPv4/UDP 62 with the signature, and the engine interval follows as 0.95 x 42 = 39.9, rounded to 40. The generator then never sends a runt, so a loopback cannot exercise ``RX_RUNTS`` or the class order below 64 bytes.
     - low
     - No change to the minimum. Short frames, frames without an SFD and RX_ER come from a testbench driver on the receive pins.
     - ``tb/unit/rx`` (MAC bench: frames of 0, 1, 63 and 64 bytes, no SFD, RX_ER), the model's refusal of 63 bytes (``tests/cases/refuse_length_63.cfg``).
   * - RR-2
     - Only the configuration tools refuse a minimum length below 64 or below ``H + 16``, or a maximum below the minimum. A host that writes ``LENGTH`` min = max = 40 with a 42-byte header gets a signature over the header and 30 core cycles a frame against the engine's 40, so frames go late with contents no model defines.
     - medium
     - Open. The hardware refusal of such ``LENGTH`` and ``ENGINE_CTRL`` writes is not built, and the README lists it.
     - No test.
   * - RR-3
     - A launch can lie beyond the epochs that the table holds. With ``IFG_EXTRA`` = 65,535 and 64-byte frames every 1,000 cycles, each frame occupies 65,619 cycles, and the frame four places behind the one on the wire launches 262,476 cycles ahead of ``C``, past epoch ``k + 1``. Its stamp is converted with the stale entry of epoch ``k - 2`` and comes out 4.19 ms early. Any ``IFG_EXTRA`` above about 6,800 can do this near an epoch end.
     - medium
     - Fixed. The frame stage takes a descriptor only when the epoch of ``launch + 12`` has begun or the table holds its entry, so a frame epochs ahead waits up to one epoch in the engine and no launch or gap changes.
     - ``stamp_epochs_ahead`` and ``stamp_epochs_ahead_wrap48`` (``IFG_EXTRA`` 65,535 and 49,771, ``C`` from 0 and from 2^48 - 400,000), and eight transmit-path unit runs with launches ahead and late.
   * - RR-4
     - On a restart of a running port, frames released earlier reach the receiver just before the new run's sequence 0, so clearing a set before the start cannot separate them, and no register shows when the ring is empty after ``STOP``. A set then counts every frame of the new run as late.
     - medium
     - Open. Valid loss, late and duplicate counts need ``STOP``, a wait for the ring and the loop to empty, a clear, and then the start. A transmit-idle status bit is not built, and the README lists the restart as giving no valid sequence counts.
     - No test.
   * - RR-5
     - The specification still said that the bridge moves a byte every cycle and did not describe the I/O cell registers, so the loop between a strobe and the sampled flag was not stated, and a read could run past a command or a response byte could be lost.
     - medium
     - Fixed in the specification as built: a byte moves only at an edge where the strobe register was low and the flag captured at that same edge was low, RD# and WR# are low every other cycle, a refused write is repeated, and the reset's response is sent whole first.
     - ``tb/unit/bridge``, whose FIFO model raises RXF# and TXE# at random (134 checks), and the top-level bridge cases.
   * - RR-6
     - The slices retime their core reset by two flops, so an access passed by the fabric in the cycle after rst_core is released can reach a slice whose registers are still in reset.
     - medium
     - The fabric sees each slice ready through the same two stages and answers ``IN_RESET`` until then, so the first access that reaches a slice finds it out of reset.
     - The bus-driven reset case of the top-level testbench (``tests/cases/tb_reset_bus.cfg``).
   * - RR-7
     - If rst_tx did not flush the engine, a modifier write accepted in the first cycle after rst_tx, when every stream shows drained, would be overwritten by a late write-back.
     - medium
     - No change needed. The slice's core logic, engine and scheduler included, is reset by rst_slice, which is low while rst_core or rst_tx is, so rst_tx flushes the engine and its write-backs.
     - ``tests/cases/tb_reset_tx.cfg``.
   * - RR-8
     - The counter storage was a placeholder, and the clear time of 1,280 cycles implied a layout in which some sets take 41 cycles an update, above the 37 core cycles per frame at the shortest gap. No interlock was given between a zeroing snapshot and an update of the same set.
     - medium
     - Fixed as built: 36-bit rows over two EBRs with the tag map in the third, at most 23 cycles an update, a clear of 1,024 cycles, and one sequencer for updates, snapshots and clears, so a snapshot never meets an update of its set.
     - ``tb/unit/rx`` (checker and counters against the model, snapshots and clears under traffic, one frame every 41 cycles).
   * - RR-9
     - ``RX_CLEAR`` bit 1 alone would divert about 30 good frames to ``RX_DROPPED`` if it ran the full clear time, and each set would show a false loss of 30.
     - medium
     - Fixed in the specification as built: bit 1 alone clears the per-port counters between two updates, diverts no frame and does not raise ``RX_STATUS``.
     - ``tb/unit/rx`` (clears under traffic).
   * - RR-10
     - A reset in the middle of a set update would leave ``E`` one short and add a false loss.
     - low
     - No change needed. The counter unit and the tag map are reset by por alone.
     - ``tb/unit/rx`` (por only for the counter unit), ``tests/cases/tb_reset_core.cfg``.
   * - RR-11
     - The budget formula allows 733 cycles for a 49-byte header with ``L_min`` = 1,522, so the LEAD margin computed with the engine's 78 cycles is 1.36 and not 2.2, and ``ENGINE_MAX_CYCLES`` checked against the formula would pass a slow engine.
     - low
     - Open. LEAD still holds with the formula's worst case. Basing the budget on the header (at most 78) is not done.
     - No test.
   * - RR-12
     - The checker's rate was stated as one frame every 41 core cycles, but the shortest gap of 8 bytes needs one every 37.
     - low
     - Fixed in the specification: both are stated, and the checker takes one 64-byte frame every 17 cycles back to back.
     - ``tb/unit/rx`` (MAC bench at the 8-byte gap, checker at one frame every 41 cycles).
   * - RR-13
     - The receive FIFO was described both as one EBR and as distributed RAM.
     - low
     - Fixed in the specification: one EBR.
     - ``make pack`` (200 DP16KD).
   * - RR-14
     - The resource table still counted two converters per slice, 112 multipliers.
     - low
     - Fixed in the specification: one shared converter per slice and eight multipliers in the engine, 80 in all.
     - ``make pack`` (80 MULT18X18D).
   * - RR-15
     - A serial range multiply would need at least three multipliers for eight 57-bit ranged fields in 40 cycles.
     - low
     - No change needed. The engine keeps eight multipliers, and its worst ranged case takes 37 of 40 cycles.
     - ``tb/unit/engine`` (``header48_random``, ``random_eight``).
   * - RR-16
     - The slice's registered select used the time-out's spare cycle, so a slice answer in the last legal cycle met the time-out.
     - low
     - Fixed. The fabric waits 38 cycles for a slice, an answer in the time-out cycle wins, and a late answer is dropped.
     - No test of an answer at exactly the limit.
   * - RR-17
     - A snapshot that zeroes a set could leave the latency minimum at 0, so every later minimum reads 0.
     - low
     - Fixed in the specification as built: zeroing leaves the minimum at 0xFFFFFFFF and the maximum at 0.
     - ``tb/unit/rx`` (zeroing snapshots).
   * - RR-18
     - Two tags mapped to one set share ``E`` and the window, so their sequences interleave as duplicates and late frames.
     - low
     - Fixed in the specification: loss, late and duplicate counts are meaningful only for a set that one tag feeds.
     - The merged-port receive case of the top-level testbench checks frames, bytes and latency.
   * - RR-19
     - If the seeds load when a restart arrives, a frame released before it can draw the first outputs, and the new run's random fields shift against the model.
     - low
     - Open. Whether the engine loads the seeds at the first release of the start was not checked for a restart with frames in the engine.
     - No test.
   * - RR-20
     - A frame lost whole at the end of traffic is counted only with the next status word, which may never come.
     - low
     - Open. The MAC does not write a status word alone for a pending lost count, and class 7 is never sent.
     - No test.
   * - RR-21
     - If rst_tx reset ``cycle_gray``, a frame arriving during rst_tx would get a wrong receive cycle, and the jump at release could be sampled as a mixed code.
     - low
     - No change needed. ``cycle_gray`` has no reset and follows ``C``, which only por resets.
     - ``tb/unit/rx`` (MAC bench checks every receive cycle exactly).
   * - RR-22
     - A ``LENGTH`` read during the tree phase of a build could wait for the whole phase, and a write to a scheduler word of an enabled stream during the walk has no stated outcome.
     - low
     - The host takes the table port only in cycles the sequencer leaves free and waits at most 18 cycles. The outcome of writes during a build is not stated in the specification.
     - ``tb/unit/sched`` (reads of random stream words in every free cycle of a build, answers within 21 cycles).
   * - RR-23
     - The conversion bound of 8 cycles did not follow from a converter that starts a conversion every third cycle and serves a waiting stamp first. It is 10.
     - low
     - Fixed in the specification: at most 10 cycles, and the counter unit's wait then holds the FIFO a few cycles, which its 64 entries absorb.
     - ``tb/unit/txpath`` (receive conversions every 5 to 60 cycles against the stamps), ``tb/unit/rx``.
