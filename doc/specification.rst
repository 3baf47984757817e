Specification
=============

The generator is one LFE5U-85F-7BG554. Each of its eight gigabit ports has a slice that builds frames as 32-bit words on the 62.5 MHz core clock (clk_core), hands them to an RGMII transmit MAC on the shared 125 MHz transmit clock (clk_tx) and, in the receive path, checks the returning traffic on the PHY's own receive clock. A host programs every slice through one register bus behind a USB FIFO bridge. A time base counts transmit cycles and supplies every stamp.

Each frame's launch cycle is fixed before the frame is built. The MAC starts the frame in exactly that cycle, and the stamp in the signature is the time at which the first octet after the SFD reaches the pins. What the wire carries is therefore a function of the configuration and the start time alone, and the model in ``model/`` predicts it to the cycle.

Words on every internal path are big-endian: byte 0 of a frame is bits [31:24] of word 0. Bit offsets inside a template count from the most significant bit of byte 0, so template bit ``b`` is bit ``31 - (b mod 32)`` of word ``b / 32``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Module
     - Clock
     - Contents
   * - Host bridge and register bus
     - 1
     - ``host_bridge``, ``bus_fabric``
     - clk_host, clk_core
     - 245-style FIFO interface, command parser, CRC-8, toggle crossing, window decode
   * - Stream scheduler
     - 8
     - ``stream_scheduler``
     - clk_core
     - stream table, earliest-due heap, timed start, stop, drain tracking
   * - Template store and modifier engine
     - 8
     - ``modifier_engine``
     - clk_core
     - stream configuration RAM, template RAM, modifier RAM, random generator, length generator, launch rule, field shifter
   * - Frame stage
     - 8
     - ``frame_stage``
     - clk_core
     - length fields, payload, signature, stamp converter, IPv4 and L4 checksums, frame ring
   * - RGMII transmit MAC
     - 8
     - ``rgmii_tx_mac``
     - clk_tx
     - launch gate, preamble, FCS, ODDRX1F outputs, late and frame counters
   * - Time base
     - 1
     - ``time_base``
     - clk_tx, clk_core
     - cycle counter, epoch table, converter broadcast, reference loop, start trigger
   * - Receive MAC, signature checker and counters
     - 8
     - ``rx_mac``, ``rx_fifo``, ``rx_checker``, ``rx_counters``
     - rx_clk, clk_core
     - IDDRX1F inputs, FCS check, receive FIFO, header parse, tag map, counter sets
   * - PHY management, resets and LEDs
     - 1
     - ``phy_management``, ``clock_reset``
     - clk_core
     - two MDIO masters, PHY reset timing, reset controller, PLL, LED drivers

``port_slice`` holds one scheduler, engine, frame stage, transmit MAC and receive path and decodes the port window. ``tgen_top`` holds the pins, the PLL, the reset controller, the bridge, the bus fabric, the time base and the eight slices.

Frame timing
------------

The wire carries one byte per transmit cycle (8 ns). A frame of ``L`` bytes, FCS included, occupies ``L + 20`` cycles with its 7-byte preamble, SFD and the 12-byte minimum gap. At ``L = 64`` this is 84 cycles, or 1,488,095 frames/s, and 42 core cycles. Frame lengths run from 64 to 1,522 bytes, the IEEE 802.3 minimum and the maximum of a frame with one VLAN tag, so the shortest frame lasts 42 core cycles.

Every slice counts in transmit cycles of the time base's 64-bit cycle counter ``C``, which starts at power-up and never wraps in service (2^64 cycles are 4,677 years). Due times and the wire-free time are held at 64 bits, so no comparison in the scheduler can change sign. The MAC matches only the low 48 bits of ``C``.

Launch rule
~~~~~~~~~~~

Frames are numbered in the order in which the scheduler releases them. For frame ``n`` of a port with due time ``due_n`` and length ``L_n``::

    launch_n   = max(due_n, wire_free)
    wire_free  = launch_n + L_n + 20 + ifg_extra

``wire_free`` is 0 after a reset of the core or transmit domain and persists across starts. ``ifg_extra`` is the port's ``IFG_EXTRA`` register. The scheduler releases frames in order of ``(due, stream)``, so ties go to the lower stream number, and launches keep that order when the port is oversubscribed.

Pins and stamps
~~~~~~~~~~~~~~~

Cycle ``c`` is the transmit cycle in which the time base's counter register holds ``c``. The MAC drives the first preamble nibbles of a frame launched at ``c`` onto the TXD pins in cycle ``c + P`` with ``P = 4`` (``PIPE_DEPTH``), TX_CTL rises in that cycle, and the first octet after the SFD is at the pins in cycle ``c + 8 + P``. The transmit stamp is::

    stamp = floor(time(launch + 8 + P)) mod 2^32        (ns)

The stamp is converted with the table entry of the epoch of ``launch + 8 + P``. The frame stage compares that epoch with the epoch of ``C_core`` on all 64 bits, and with the tags of the table, in the core cycle before it takes a descriptor. It takes the descriptor when the epoch has begun or when the table holds its entry, and otherwise the descriptor waits in the engine. With a large ``IFG_EXTRA`` a launch can lie up to two epochs ahead of ``C_core`` when it is offered, and its entry arrives about one epoch before the launch, so no launch or gap changes. A wait lasts at most one epoch (65,536 core cycles), and ``ENGINE_MAX_CYCLES`` does not count it. A late frame whose launch epoch lies three or more epochs behind that of ``C_core``, or whose entry is not in the table, is stamped with ``floor(T_c) mod 2^32``, where ``c`` is the epoch of ``C_core`` when its descriptor is taken, and waits until the table holds the entry of ``c``. The entry of ``k - 3`` is not used even while it is still in the table, because the entry of ``k + 1`` can replace it before the conversion reads it.

Release and lead
~~~~~~~~~~~~~~~~

The scheduler releases the stream at the head of its heap once ``due <= C_core + LEAD`` with ``LEAD = 4,096`` cycles (32.8 us). ``C_core`` is the core domain's copy of ``C`` as a slice sees it after its input register, which lags ``C`` by nine cycles (the Gray register, two synchronizer flops, the decode register and the slice register). The release moment changes nothing on the wire. It only has to be early enough, and the margin is derived under Budgets.

A frame that is not committed to the ring by its launch cycle is sent as soon as it is committed, the wire is free and the minimum gap has passed, and ``LATE_FRAMES`` counts it. No legal configuration produces a late frame.

Engine budget
~~~~~~~~~~~~~

Each stream has an engine budget, the most core cycles that the engine may take from the start of one of its frames to the start of the next frame. The budget is 40 core cycles for a stream whose header is 48 bytes or shorter, which covers every stream that can send 64-byte frames. A longer header needs a longer frame, and a stream whose minimum length ``L_min`` is therefore above 64 bytes gets ``ceil(19 x (L_min + 20) / 40)`` core cycles, 5% under the time of its shortest frame (78 cycles for a 128-byte header at ``L_min = 144``). The same stream may be released back to back. ``ENGINE_MAX_CYCLES`` reports the largest interval between two frame starts during which the engine had the next release waiting, counting only cycles in which the frame stage was ready for the engine's output. Cycles in which the frame stage holds the engine back are left out, because at line rate the ring fills LEAD ahead and then paces the engine at the frame time.

``ENGINE_MAX_CYCLES`` leaves out every cycle in which the frame stage holds the engine's output back (``fd_valid`` without ``fd_ready`` or ``hw_valid`` without ``hw_ready``), whatever the engine is doing. The frame in progress no longer waits for the output stage, so the cycles that a hold costs fall on the hand-off, after the words that the hold delayed have been sent.

Modifier engine
~~~~~~~~~~~~~~~

The engine builds one frame at a time. It takes a release, forms the launch cycle and the length, walks the stream's modifiers with one 32-bit lane adder and merges each field into the header buffer, and then hands the frame to its output stage, which sends the descriptor and the header words while the next release is worked on. It holds at most two frames between release and write-back, one in progress and one in the output stage.

Units
^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - Descriptor store
     - the stream's descriptors, read on port B of the modifier RAM at the release, a word a cycle, into a distributed RAM of 16 words
   * - Field sequencer
     - walks the fields in descriptor order, reads each counter block and each list entry on port A into one of two slots, and passes over random fields
   * - Fetch-ahead unit
     - notes every random and list field as its descriptor arrives and reads its block words on port A in the cycles the sequencer leaves: ``R - 1`` of a ranged field, which becomes a job for the random unit, and the control and index words of a list, which become the entry pointer and next index in a queue for the sequencer
   * - Random unit
     - LFSR113 and the ranged product, one digit of the draw a cycle, results in a queue of 16 rows of two lanes
   * - Lane unit
     - one step a cycle for every field: the template word, the operand lane, the lane adder, the funnel, the template adder and the merge
   * - Header buffer and output
     - two halves of 32 words in word 3 of the configuration RAM's rows 0 to 63, marks of the words a frame wrote, and a two-word output queue

The sequencer and the lane unit each look up their own descriptors in the store, so the sequencer hands nothing to the lane unit but a slot. A slot holds one counter block or one list entry as pairs of words, even and odd words in two distributed RAMs, so that a 64-bit read writes one word into each. The slots alternate between the counters and lists of a frame in field order, and a slot is fetched again only after the lane unit has issued the last step of the field that used it before.

Memory ports
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - RAM
     - Port
     - Users, in order of priority
   * - template
     - A
     - lane unit, one template word a step
   * - template
     - B
     - host, output stage (words that no field wrote)
   * - modifier
     - A
     - field sequencer (counter blocks, list entries), fetch-ahead unit (ranges, list controls and indices)
   * - modifier
     - B
     - state write-back, host, descriptors
   * - configuration
     - read
     - host, stream word 0 of the waiting release, output stage (written words), stream words 1 and 2
   * - configuration
     - write
     - header merges, host (a host write waits while the lane unit holds back its steps)

The output stage and the host read the configuration and template RAMs through one 32-bit select, so the output stage reads no header word in a cycle in which the host holds either RAM. A host access holds them for one cycle, or for as long as a configuration write waits for the write port. It delays the output by as many cycles and leaves every frame as it was. Host reads of the modifier RAM use port B alone and do not hold the output stage. Template words pass through the mask of the stream words with every bit set.

The release counts the pairs that hold the stream's descriptors, ``(pointer[0] + count + 1) / 2``, and port B reads until the count runs out, so no last address is formed. The engine forms ``i * n`` as ``i`` or ``2i`` plus ``0``, ``i`` or ``2i``, which covers entries of three lanes (65 to 96 bits) as well.

Lane steps
^^^^^^^^^^

A field of ``w`` bits from offset ``o`` lies in template words ``kH = o / 32`` to ``kL = (o + w - 1) / 32``, and its least significant bit is bit ``s = 31 - ((o + w - 1) mod 32)`` of word ``kL``. Step ``t`` of a field reads template word ``kL - t`` and lane ``t`` of the operand, and a field takes ``W = kL - kH + 1`` steps, which is ``n = ceil(w / 32)`` or ``n + 1``. A 48-byte header has 12 words, so the fields of a frame take at most 12 + 7 = 19 steps, and one more for every restarting counter whose ``W`` is ``n``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - issue
     - template address, operand lane from the slot or the result queue, the counter's step or its sign, the field mask of word ``kL - t``
   * - add
     - value lane = operand + step + carry, then the funnel puts bits 63 - s to 32 - s of the value lanes ``t`` and ``t - 1`` in place for word ``kL - t``
   * - merge
     - a ranged field adds the template's own field bits ``F`` here with a second carry, and the field mask merges the result into the template word or into the word the field before wrote
   * - write-back
     - a counter lane, or a list's next index, on port B of the modifier RAM

Because values are added in lanes and aligned afterwards, and a ranged value ``F + r`` is added where ``F`` already stands in place, ``F`` is never shifted into lanes except when a counter restarts. A restarting counter leaves the template as it stands and runs the funnel the other way, from the template words to lanes, to write ``F`` back one lane behind its template words, so it takes ``n + 1`` steps. Value lanes are not cut to ``w`` bits, because the field mask drops the bits above the field at the merge, and only a counter's write-back is cut.

Fields come in ascending order and each is walked from its least significant word, so the only word of a frame written twice is the first word of a field, which the next field may end in. The lane unit keeps that word and its value and merges into it instead of the template word.

Counter state
^^^^^^^^^^^^^

The current value in a counter block holds the value that the counter's last frame used. A frame uses ``F`` when it is the stream's first frame since the start or when the counter wraps and the stored value equals ``last``, and the stored value plus the step otherwise, and it writes the value it used back. The sequencer compares each current lane with the last lane ``n`` words before it a cycle after the pair arrives, reading the earlier pairs from the slot, because the RAM output is too slow to compare on at 83 MHz. The lane unit may issue a counter's first step in the cycle after the slot is complete and takes the decision a stage later, in the lane adder. Only a counter of one template word, whose first step is also its last unless it restarts, waits a cycle for the decision. A list writes its next index with its first step. A frame's write-backs all pass before the frame is handed to the output stage, and so before its ``wb_done``.

Draws
^^^^^

The random length is put into the job register at the release, and the random fields follow in descriptor order, each as soon as its range is read and the register is free. The fetch-ahead unit keeps the random fields and the lists in two lists and reads for a draw first, because the lane unit waits longest for draws. A field read in two pairs takes both before the other list may read. The register lets the next range be read while the last job draws. The random unit takes a job in the last draw of the one before, so digits follow each other without a gap while jobs wait. A job of ``k`` digits taken in cycle ``T`` draws in cycles ``T + 1`` to ``T + k``, pre-shifting each draw in the cycle of its step, and its result is complete five cycles after the last digit. The digit times the range, 32 by 64 bits, is formed in one cycle on eight multipliers.

We keep one digit a cycle. One partial product of 32 by 32 bits a cycle on four multipliers would take two cycles for every digit of a range above ``2^32``, and the 22 draws of a 64-byte frame (five ranged fields of 49 bits, three of 17 bits and the length) would then need 37 multiplier cycles, more than the budget leaves after the release and before the last field.

Engine cycle budget
^^^^^^^^^^^^^^^^^^^

The engine interval is counted from the cycle of one release to the cycle of the next, cycle 0 being the release. The following latencies are fixed by the design.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - descriptor at place ``q`` (descriptor ``i`` is at place ``i + pointer[0]``) written into the store
     - ``q + 1``
   * - sequencer and lane unit can use that descriptor
     - ``q + 3``
   * - random length taken by the random unit
     - 1
   * - first field job taken
     - 4 at the earliest
   * - result of a job of ``k`` digits taken in cycle ``T``
     - ``T + k + 5``
   * - slot complete after its last read in cycle ``r``
     - ``r + 1``, first step ``r + 2`` (``r + 3`` for a counter of one template word)
   * - step issued in cycle ``t``: merge, write-back
     - ``t + 2``, ``t + 3``
   * - next release taken after the last step ``t``
     - ``t + 4``, or ``t + 5`` when that step writes back

Three chains bound a frame.

- Draws. With ``D`` digits in the fields, the last result is complete at about ``4 + D + 5``, and the fields whose results come last then take their steps. The most draws of a 64-byte frame are 21 for the fields and 1 for the length, which gives 36 cycles when the field of the last result has one step.
- Slots. A counter of ``n`` lanes reads ``n + 1`` pairs, a list entry one or two. With two slots, field ``f + 1`` is fetched while field ``f`` steps, so fields follow each other every ``max(S, (R + S) / 2)`` cycles for ``R`` reads and ``S`` steps. Eight counters of two lanes that restart at every frame (``R = S = 3``) start their steps at cycle 8 and end at cycle 31, which gives 36 cycles.
- Lists. The fetch-ahead unit reads one or two pairs for every list in the cycles the sequencer leaves, and the sequencer then reads only the entries. Eight lists with every control word and entry at an odd address give 37 cycles.

A frame that mixes the three is bounded by whichever chain its fields load most. We measured each chain in the unit testbench with layouts chosen against it, with the back-to-back releases of one stream. A disabled stream with one list ahead of the measured stream moves its descriptors, blocks and entries to odd addresses.

.. list-table::
   :header-rows: 1

   * - Case
     - Fields
     - Interval
   * - ``adv_random22``
     - five ranged fields of 49 bits, three of 17 bits, random length
     - 36
   * - ``adv_counters8``
     - eight counters of 33 bits, wrapping at every frame, blocks at odd and even addresses
     - 36
   * - ``adv_lists_odd``
     - eight lists of 40-bit entries, control words and entries at odd addresses
     - 37
   * - ``adv_mixed``
     - three lists at odd addresses, two ranged fields of 49 bits, two wrapping counters, random length
     - 36
   * - ``adv_mixed2``
     - two lists at odd addresses ahead of four ranged fields of 49 bits, one of 17 bits and a wrapping counter
     - 33
   * - ``adv128_counter``, ``adv128_list``, ``adv128_random``
     - eight counters, lists or ranged fields of up to four lanes on a 128-byte header at ``L_min = 144`` (budget 78)
     - 54, 53, 54

The worst 40-cycle case we found takes 37 cycles, three under the budget. The bound is not proven for every mixed layout, and a layout that loads the draws and the lists together at their worst is the one to add to the unit testbench next.

Engine resources
^^^^^^^^^^^^^^^^

Out of context (``scripts/ooc.sh modifier_engine 83``) the engine packs to 4,095 COMB cells and 3,048 flip-flops, with 17 EBRs and 8 multipliers, and routes at 85.7 and 87.7 MHz on seeds 1 and 2. The engine before these changes packs to 4,231 cells, and to 4,244 with the fix for three-lane list entries, so the changes save 149 cells. The engine stays 895 cells above the budget of 3,200.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT4 + 2 x CCU2C in synthesis
   * - host and output stage share the select between the configuration and template RAM outputs
     - -43
   * - job range cleared synchronously, descriptor reads counted in pairs instead of compared with the last address
     - -86
   * - engine interval without reset, loaded synchronously at the release
     - -15
   * - funnel step of 32 taken with the restart select
     - -1

The rest is structure that the cycle budget or the interface fixes. We estimated each part by tying it off and synthesizing the engine again, or by giving each LUT to the registers it feeds, so the figures are approximate.

.. list-table::
   :header-rows: 1

   * - Part
     - COMB cells, about
   * - random unit, of which 340 are the carry chains of the product and the accumulator, 190 the pre-shift funnel and 190 the generator with its seed load
     - 840
   * - distributed RAM, 75 blocks of 16 x 4 at about 6 cells each (descriptors 12, slots 32, result queue 16, field and list queues 14, one more)
     - 450
   * - lane funnel, 64 to 32 bits by 0 to 32 places
     - 250
   * - launch, one 64-bit adder for the compare, the launch and the new ``wire_free``
     - 200
   * - wrap compare, its second read port on the slots (16 blocks) with the two word compares
     - 215
   * - host selection of ``STREAM_DRAINED`` for the write check, 128 to 1
     - 120
   * - host read select, now shared with the output stage
     - 100
   * - field and width masks of the issue stage
     - 100
   * - ``ENGINE_MAX_CYCLES`` interval, compare and read
     - 90

The random unit keeps one digit a cycle for the budget, the slots keep their second read port for the wrap compare, and the lane funnel sits on the path from the template RAM that sets the clock. We tried three further cuts and left them out.

- A launch formed 16 bits a cycle on one adder saves about 20 cells, because the digit selects of the due time and ``wire_free`` cost nearly what the wide adder does, and the engine then routes about 2 MHz slower on average over four seeds.
- A wrap compare on the last two pairs held in registers, with each word compared against all four places its last lane may stand, frees the second read port but costs 114 cells more than it saves.
- A single output register in place of the two-word queue would make the frame stage wait a third cycle for every header word, which breaks line rate at 64 bytes.

Frame ring
~~~~~~~~~~

The frame stage writes each frame, without its FCS, into a ring of 1,024 words (two EBRs). The MAC reads the ring on clk_tx and appends the FCS. A frame is committed to the MAC only when all its words, checksums included, are written. The MAC reads up to four words ahead into a prefetch queue and releases each word when it takes it from the queue.

Bytes 0 to L-17 fill the first words of a frame, and the rest of the last of these words is zero. The signature follows as three whole words, and the MAC skips the zero bytes. A frame of ``L`` bytes therefore takes ``(L - 1) / 4`` words, 380 at 1,522 bytes. The frame stage admits a frame only while at most 644 words (1,024 - 380) of the ring are in use, so the longest frame always fits.

The frame stage writes one 16-bit half of a ring word per core cycle, the high half first, and adds each half to its checksums in the next cycle. A frame of ``L`` bytes takes ``2 x floor((L - 1) / 4)`` cycles of halves and six more for the two patches, the commit and the next accept. This is 36 core cycles at 64 bytes and 766 at 1,522 bytes, against 42 and 771 on the wire, so the stage keeps up at line rate with at least four cycles a frame to spare. It takes a header word with the word's low half, which is at most every second cycle.

Both checksums are 16-bit ones' complement sums on one carry chain, each with its carry added back in the next cycle. The IPv4 checksum is patched in the cycle after the last half, long after its header has settled. The L4 checksum is patched two cycles later, after its last carry has gone round once. A carry left at that point can only come from 0xFFFF plus that carry, which left the sum at zero, so it only sets bit 0.

The commit queue between the two clocks holds 16 descriptors (length and launch cycle) in distributed RAM, and its pointers cross in Gray code.

Streams
-------

Stream table
~~~~~~~~~~~~

Each stream has sixteen words in the port's stream region. Words 0 to 3 belong to the engine, words 4 to 11 to the scheduler, and words 12 to 15 are read-only state.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Fields
   * - 0
     - ``ENGINE_CTRL``
     - [6:0] header length minus 1 (H = 1..128), [10:7] modifier count (0..8), [22:11] descriptor pointer into the modifier RAM, [24:23] VLAN tags (0..2), [25] IPv6, [27:26] L4 kind (0 none, 1 UDP, 2 TCP), [29:28] payload mode (0 pattern, 1 increment, 2 PRBS-31)
   * - 1
     - ``ENGINE_L4``
     - [6:0] L4 header offset in bytes, which must be even
   * - 2
     - ``PATTERN``
     - payload pattern
   * - 3
     - reserved
     - reads 0, writes ignored
   * - 4
     - ``INTERVAL_INT``
     - [23:0] integer cycles of the interval
   * - 5
     - ``INTERVAL_FRAC``
     - [15:0] fraction of the interval in 2^-16 cycles
   * - 6
     - ``START_OFFSET``
     - cycles from the start cycle to the first due time
   * - 7
     - ``LENGTH``
     - [10:0] minimum length, [21:11] maximum length, [23:22] mode (0 fixed, 1 stepped, 2 random)
   * - 8
     - ``LENGTH_STEP``
     - [10:0] step of the stepped mode
   * - 9
     - ``BURST``
     - reserved for the burst count, reads 0, writes ignored
   * - 10, 11
     - reserved
     - reads 0, writes ignored
   * - 12
     - ``SEQ``
     - next sequence number (read-only)
   * - 13
     - ``CUR_LENGTH``
     - next stepped length (read-only)
   * - 14, 15
     - ``DUE_LO``, ``DUE_HI``
     - next due cycle (read-only), 0 while the stream is not in the heap

The L3 header starts at byte ``14 + 4 * vlan``. The fixed length uses the minimum field. The configuration tools refuse a stream whose minimum length is below 64, whose maximum is above 1,522 or below its minimum, whose minimum length is below ``H + 16`` (headers, signature and FCS), or whose interval is zero.

Scheduling
~~~~~~~~~~

The interval is a 24.16 fixed-point number of cycles. At a start with start cycle ``S``, every enabled stream gets ``due = S + START_OFFSET`` with a zero fraction, sequence number 0 and its first-frame flag set. At each release the stream's due time advances by its interval (80 bits, 64.16), its sequence number by one, and it goes back into the heap. The heap orders by the integer due time and then by the stream number.

The heap is a tournament tree over the 128 streams of the port. Stream ``s`` is leaf ``128 + s``, and each inner node ``n`` (1 to 127) holds the stream that wins its subtree. A stream that is not in the heap has the heap flag of its key word clear and loses to every stream that is in it. Node 1 holds the head. Keys are (due, stream) pairs, so a tie goes to the lower stream number. Two keys are compared on ``{due[32:0], stream}`` by the sign of their 40-bit wrapped difference. This is exact because the dues in the heap never lie 2^32 cycles apart. At a start they differ by less than the 32-bit start offset, and a release replaces the smallest due by at most 2^24 more, so the spread stays at most the larger of the two. With the due difference ``D`` below 2^32 in magnitude and the stream difference ``d`` below 2^7, ``128 D + d`` lies inside the signed 40-bit range and has the sign of ``D``, or of ``d`` when ``D`` is zero.

The scheduler keeps its table in two EBRs, seen as 1,024 words of 36 bits with two ports, eight words a stream. Writes go by 9-bit lanes, so a host word is written without the rest of its word, and the tree's winners live in the free lane of the ``LENGTH`` words.

Host words that share a row are written by their own lanes. Bits of a written lane that no word shows keep whatever the host wrote. The exception is bits 24 to 26 of the interval word, which ``INTERVAL_INT`` shows and which a host write therefore clears.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - key
     - [32:0] due bits 32 to 0, [33] in the heap
   * - high
     - [31:0] due bits 63 to 32, [32] in the heap
   * - sequence
     - [31:0] ``SEQ``
   * - state
     - [10:0] ``CUR_LENGTH``, [11] first frame, [27:12] due fraction
   * - interval
     - [23:0] ``INTERVAL_INT``
   * - fraction
     - [15:0] ``INTERVAL_FRAC``, [28:18] ``LENGTH_STEP``
   * - offset
     - [31:0] ``START_OFFSET``
   * - length
     - [23:0] ``LENGTH``, and in word ``n`` [33:27] the winner of tree node ``n``

A release changes one leaf, so only the path from that leaf to node 1 is played again, one level a cycle in four stages. Port B reads the winner of the path node's sibling from the tree, port A reads that stream's key word, the key is registered, and the one comparator plays it against the path's winner so far. The winner of each level goes to its parent four cycles later, when port B is free. The 80-bit due advance (64.16) is one carry chain whose cells take the head's due, the start cycle and the step as three inputs. The same adder places each stream at a start, when the head's due operand is cleared, and advances the due at a release, when the start operand is cleared.

The release compare ``due <= C_core + LEAD`` and the check that a start comes more than ``LEAD`` ahead of ``C_core`` share one 64-bit carry chain. Each cell of the chain picks the head's due or the start cycle by the start strobe, so the pick costs no LUT. In the cycle of a start strobe the chain checks the start, and the registered release compare reads as not reached in the next cycle. A release can therefore come two core cycles late, which does not reach the wire.

The release loop, counted in core cycles from the edge at which the engine takes a release:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 1
     - key and high words of the released stream, due already advanced while it was offered
   * - 2 to 7
     - tree reads of the six inner siblings on port B
   * - 2 to 8
     - key reads of the seven siblings on port A
   * - 4 to 10
     - the seven picks, node 1 in cycle 10
   * - 8 to 14
     - the picks written to the tree, the sequence word in cycle 9 and the state word in cycle 15
   * - 16 to 20
     - fetch of the new head's key and high, sequence and state, interval and length, then fraction and step, and the offer at the end of cycle 20

A release therefore follows the previous one by 21 cycles while the next head is due, 7 under the required 28 and 19 ahead of the engine's 40. Register accesses take no cycle from the sequencer. A disabled head leaves the heap by the same path replay with its heap flag clear, which takes as long as a release.

A start is built in two passes. The walk visits every stream in order. An enabled stream reads its offset and length, writes its key and high words with ``due = S + START_OFFSET`` and its sequence and state words, in seven cycles. A disabled stream clears its heap flags in three. The tree is then built from node 127 down to node 1, each node playing its two children, four cycles a node from node 64 on, whose children are leaves, and five below, where the children's winners are first read from the tree. Counted from the edge that takes the start to the edge that offers the first release:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 5
     - start dispatch and the copy of ``STREAM_ENABLE``, four rows
   * - 128 x 7 + 3 = 899
     - walk with every stream enabled, and one cycle for each of the copy's three later rows
   * - 1
     - dispatch of the tree
   * - 64 x 4 + 63 x 5 = 571
     - tree
   * - 1 + 5
     - dispatch and fetch of the head, and the offer

This is 1,482 cycles on an idle port, the figure that the unit testbench measures. A path replay under way when the start arrives delays the dispatch by at most 12 cycles (a release taken in the same cycle as the start ends its replay in cycle 15 and dispatches the start in cycle 16, against cycle 1 on an idle port and four cycles of copy). Each write-back during the walk holds the walk one cycle, and at most eight frames are in flight. A build therefore ends within 1,482 + 12 + 8 = 1,502 core cycles of the start's arrival, whatever the host does. A start that arrives during the sweep of the drained bits after a ``STOP`` or a reset waits for its end, at most 128 cycles, and then needs no replay, so its bound is 1,482 + 128 + 8 = 1,618. Both are within the 2,048 cycles that ``K`` assumes.

Host accesses never delay the walk, the tree or a release. The host takes port A in any cycle in which the sequencer leaves it, with two exceptions. A length word waits while a path replay or a tree node is on the tree's lane, and a state word waits in the cycle in which a release writes its state, so the two ports never meet on a row with a write. The sequencer holds port A for at most nine cycles in a row (the key write, the seven key reads and the sequence write of a release), and a length word can wait from the key write to the end of the fetch's third cycle. A row access of the host therefore waits at most 18 cycles. It is answered 4 cycles later from the key stage's copy of port A, which keeps the block RAM's output delay off the answer's path. A ``STREAM_DRAINED`` word is read from a copy of the drained bits in two cycles. During the sweep after a reset it first waits for the sweep, at most eight cycles. The unit testbench starts 128 streams while its host reads random stream words back to back and checks the following.

- The build takes exactly as long as it does without reads, and within 1,502 cycles.
- Every configuration word reads its value.
- ``SEQ`` and ``CUR_LENGTH`` read either their value before the start or their start value.
- ``DUE_LO`` and ``DUE_HI`` read 0 or ``S + START_OFFSET``.

It repeats this as a restart of a running port with frames in flight, within the same bound. A third build from a stopped port mixes in host writes of configuration words, mostly to the stream that the walk reaches next. The testbench checks that no write is carried out on a stream that is not drained.

For the top-level case of reads during a start, every port starts in the cycle that the start names and its first frame follows the model, because the build of each port takes the same number of cycles with or without host reads, 1,482 to 1,502 of the 4,096 core cycles between the start's arrival and its start cycle.

``STREAM_ENABLE`` is sampled at a start. Clearing a stream's bit while the port runs removes the stream at its next pop if its bit is still clear then. Setting it while the port runs takes effect at the next start. ``STOP`` empties the heap at once, and frames already released are still sent. The port stops running when its heap is empty, whether through ``STOP``, through removal of its last stream or because no stream was enabled at the start.

A stream is drained when it is not in the heap and every frame released for it has passed the engine's modifier write-back. ``STREAM_DRAINED`` shows this per stream. The scheduler keeps the streams of the frames in flight in a queue of eight in release order, which is also the order of the write-backs. It arms no release while eight are in flight, so the queue never overflows. The queue covers the engine, which holds at most two frames between release and write-back, and up to seven frames of one stream. A stream that leaves the heap is drained at once if none of its frames is queued. Otherwise its queued frames are marked, and the write-back of the last one drains the stream.

The drained bits change one stream at a time, through the write-back, the walk's mark of each stream, the removal of a disabled head and the sweep after a ``STOP``. The bits are written a group of 16 streams at a time, in the cycle after the queue has decided the new bit. The group's other bits come from a copy in distributed RAM, so no bit needs a select of its own. A flag for each group records that all 16 bits are set, and the port's drained bit is the AND of the eight flags. A second copy answers the host. The copies are not reset. The sweep after a reset therefore writes whole groups of ones, one group a cycle for eight cycles, and lookups read every stream as drained until it ends. The sweep after a ``STOP`` visits the 128 streams one a cycle.

A host write to a stream looks up the stream's drained bit in the cycle before it goes. Since the copy is written a cycle after the mark, the bit can be two cycles old. This is safe because a stream joins the heap only by the walk's mark, and the walk holds port A for the two cycles after the mark of an enabled stream. A host write that meets a write-back or a removal in those two cycles may be refused, as if it had come two cycles earlier.

Length generator
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Length of frame ``i`` of the stream since the start
   * - fixed
     - ``L = min``
   * - stepped
     - ``L_0 = min``, ``L_i+1 = L_i + step`` if that is at most ``max``, else ``min``
   * - random
     - ``L = min + ((r * R) >> b)`` with ``R = max - min + 1``, ``b = bitlen(R - 1) + 16`` and ``r`` a draw of ``b`` bits

``bitlen(x)`` is the number of bits needed to write ``x`` (0 for 0).

Modifiers
---------

A stream has up to eight modifiers. Each rewrites one field of the template for every frame: ``w`` bits (1 to 128) from bit offset ``o``, with the field's most significant bit at ``o``. The field's bits in the template are ``F``, the start of a counter or the base of a ranged random field. Values are computed modulo 2^w.

Descriptors
~~~~~~~~~~~

The stream's descriptors are consecutive words of the modifier RAM from its descriptor pointer, in ascending order of offset. Fields may not overlap each other, must end inside the header (``o + w <= 8H``), and may not overlap a field that the frame stage writes (IPv4 total length and header checksum, IPv6 payload length, UDP length, UDP or TCP checksum) or the IPv4 version and IHL byte.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [9:0]
     - offset ``o``
   * - [16:10]
     - width minus 1
   * - [18:17]
     - kind (0 counter, 1 ranged random, 2 whole-field random, 3 list)
   * - [30:19]
     - block pointer
   * - [31]
     - counter runs free (no wrap)

A value of ``n = ceil(w / 32)`` lanes is held lane 0 first, lane 0 being the least significant 32 bits.

.. list-table::
   :header-rows: 1

   * - Kind
     - Block words from the block pointer
   * - counter
     - step (signed 32 bits), last value (``n`` lanes), current value (``n`` lanes, written by the engine)
   * - ranged random
     - ``R - 1`` low word, ``R - 1`` high word
   * - whole-field random
     - none
   * - list
     - [11:0] entry count minus 1 and [23:12] entry pointer, then the index of the entry that the next frame uses, i mod count (written by the engine). Entry ``i`` is ``n`` lanes at ``entry pointer + i * n``

Eight 32-bit counters take 8 + 8 x 3 = 32 words, so all 128 streams can have eight counters at once in the 4,096 words.

Counter
~~~~~~~

The step is sign-extended to ``w`` bits. The first frame after a start uses ``v_0 = F``. Afterwards::

    v_i+1 = F             if the counter wraps and v_i == last
            v_i + step    otherwise

The configuration tools write ``last = F + (count - 1) * step`` for a counter of ``count`` values. The value ``last`` is reached first after ``count - 1`` steps only when ``count`` is at most the counter's period ``2^(w - t)``, where ``2^t`` is the largest power of two dividing the step, so a larger count is refused. A step that is 0 modulo 2^w has ``t = w`` and a period of 1. A count of 0 sets the free-running bit. The current value in the block holds the value that the stream's last frame used, ``F`` after its first frame. The last value must be written modulo 2^w, as the configuration tools write it, because the engine compares whole words.

Random
~~~~~~

A ranged random field of ``R`` values (1 to 2^64, at most 2^w) takes::

    v = F + ((r * R) >> b),   b = bitlen(R - 1) + 16,   r a draw of b bits

Every result in ``[0, R)`` is hit by either ``floor(2^b / R)`` or ``ceil(2^b / R)`` values of ``r``, so the probability of any result differs from ``1/R`` by less than ``2^-b`` and relatively by less than ``R / 2^b <= 2^-15``. A range of exactly ``2^w`` values is a whole-field random field, whose value is a draw of ``w`` bits alone, without ``F``. A range above 2^64 that is not the whole field would need a 144 x 128 bit multiply per draw and is refused.

List
~~~~

``v_i = entry(i mod count)``. The first frame after a start uses entry 0.

Random generator
~~~~~~~~~~~~~~~~

Each slice has one generator, a combined Tausworthe generator of four components (LFSR113, P. L'Ecuyer, 1999), in the style of the multiple-LFSR generator of the reference paper, Precise IPv4/IPv6 Packet Generator Based on NetCOPE Platform, section V.A. One step yields 32 bits::

    b  = ((z1 << 6) ^ z1) >> 13;  z1 = ((z1 & 0xFFFFFFFE) << 18) ^ b
    b  = ((z2 << 2) ^ z2) >> 27;  z2 = ((z2 & 0xFFFFFFF8) << 2) ^ b
    b  = ((z3 << 13) ^ z3) >> 21; z3 = ((z3 & 0xFFFFFFF0) << 7) ^ b
    b  = ((z4 << 3) ^ z4) >> 12;  z4 = ((z4 & 0xFFFFFF80) << 13) ^ b
    out = z1 ^ z2 ^ z3 ^ z4

All arithmetic is on 32-bit unsigned words. The state is loaded from ``SEED0`` to ``SEED3`` (z1 to z4) at every start, so a restart repeats the sequence. The seeds must be at least 2, 8, 16 and 128, and the period is about 2^113.

A draw of ``b`` bits takes ``k = ceil(b / 32)`` steps and is ``(out_0 | out_1 << 32 | ...) mod 2^b``. The generator steps only for draws. Draws are made in frame order and, inside a frame, the random length first and then the random modifiers in descriptor order. A 64-byte frame has at most 48 header bytes, of which the IPv4 version and IHL byte, total length and header checksum leave 43 for fields. Eight fields placed in these bytes need at most 21 steps (five ranged fields of 49 bits take three steps each and three of 17 bits take two), and the random length takes 1.

Frame contents
--------------

For a frame of length ``L`` and a stream with header length ``H``:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Contents
   * - 0 to H-1
     - template with the modifier values, then the length fields and checksums below
   * - H to L-17
     - payload
   * - L-16 to L-5
     - signature
   * - L-4 to L-1
     - FCS

Length fields
~~~~~~~~~~~~~

With the L3 header at ``l3 = 14 + 4 * vlan`` and the L4 header at ``l4`` (``ENGINE_L4``):

- IPv4 total length = ``L - 4 - l3``, and the header checksum over ``4 * IHL`` bytes is computed with its own field taken as zero.
- IPv6 payload length = ``L - 4 - l3 - 40``.
- UDP length = ``L - 4 - l4``.
- The UDP or TCP checksum covers the pseudo-header (IPv4: source, destination, zero, protocol, L4 length; IPv6: source, destination, 32-bit L4 length, three zero bytes, next header), the L4 header with its checksum field taken as zero, the payload and the signature. A computed UDP checksum of 0 is sent as 0xFFFF.

Protocol and next-header values, IHL and the TCP data offset are not computed. The pseudo-header takes the protocol or next header, and the IPv4 header checksum takes its length from IHL, as they stand in the header after the modifiers.

One subtractor forms these values from ``L`` in the first three halves of a frame. It gives the last word before the signature, ``(L - 17) / 4``, at half 0, the L3 length at half 1 and the L4 length at half 2, which starts the L4 sum. The UDP length replaces the L3 length in the same field register once the L3 length has been written. The L4 sum takes the IPv4 protocol byte alone from the low byte of its half, and the IPv6 next header from the high byte of its half by a byte swap. When ``L`` is odd the signature bytes sit one byte off their place on the wire, so their halves are added byte-swapped, which gives the same sum modulo 0xFFFF.

Payload
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Byte at frame offset ``j``
   * - pattern
     - byte ``j mod 4`` of ``PATTERN``, byte 0 being bits [31:24]
   * - increment
     - ``j mod 256``
   * - PRBS-31
     - taken from the port's PRBS-31 word sequence

The PRBS-31 generator (x^31 + x^28 + 1) keeps 31 bits ``s``. Each bit is ``s[30] ^ s[27]``, which is shifted in at ``s[0]`` and is the output. A word is 32 output bits, the first in bit 31. The state is all ones at every start, and the sequence runs on across the port's PRBS-31 frames in release order. Frames in the other payload modes take no words. One word is taken for each frame word ``k`` with ``[4k, 4k+4)`` overlapping ``[H, L-16)``, and only its payload bytes are used. The generator gives each word as two halves and steps 16 bits at a time. It has no reset, because the first frame of every start restarts it.

Signature
~~~~~~~~~

The signature is the last 12 bytes of the IP payload, which is also the last 12 bytes before the FCS:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0, 1
     - magic 0x5447
   * - 2, 3
     - tag: [9:7] transmit port, [6:0] stream, [15:10] zero
   * - 4 to 7
     - sequence number
   * - 8 to 11
     - transmit stamp, ns

Headers, signature and FCS need 58 bytes for IPv4/UDP and 62 bytes with one VLAN tag, so these streams can send 64-byte frames. A double-tagged IPv4/UDP stream needs at least 66 bytes and an IPv6/UDP stream 78 bytes.

FCS
~~~

The FCS is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF) over bytes 0 to L-5, sent least significant byte first. The MAC computes it on clk_tx as it reads the ring.

Time base
---------

``time(c)`` is the time in 2^-32 ns at cycle ``c``. Time runs in epochs of 2^17 cycles (1.05 ms). Inside epoch ``k = c >> 17``::

    time(c) = T_k + (c mod 2^17) * R_k

``R_k`` is the rate word, ns per cycle in 2^-32 ns (36 bits, 8 ns nominal). At power-up ``C`` takes the value of the top level's ``CYCLE_PRESET`` parameter (0 in the image) and ``time(c) = 8c ns`` at the nominal rate, so ``T_k = k * 2^52``. While the reference is not used, the rate stays nominal and stamps follow ``8c`` exactly.

The parameters of epoch ``k + 1`` are fixed and published at the start of epoch ``k``. Each slice keeps entries for four epochs, indexed by the low two bits of the epoch number, and converts a cycle with a 17 x 36 bit multiply. An entry is tagged with bits [5:2] of its epoch number and keeps only ``T_k[63:0]`` and ``R_k``, which is all a 32-bit stamp needs. In epoch ``k`` the table holds the entries of ``k - 3`` to ``k`` until the entry of ``k + 1`` arrives, and those of ``k - 2`` to ``k + 1`` after it, so the tag identifies an entry exactly for any cycle within 60 epochs of ``C_core``. The table is cleared by rst_core alone and takes its entries through rst_tx, because the receive path converts with it. Whenever the slices leave rst_core, the time base sends the entries of ``k - 1``, ``k`` and ``k + 1`` again. A slice releases no frame until it holds the entries for the current and the next epoch. This condition can drop for a few core cycles at an epoch boundary, until the entry of the new next epoch has arrived, which only delays a release.

A timed start is a time ``S`` (64-bit ns) and a port mask. The time base raises the start in the first cycle ``c`` with ``time(c + K) >= S``, ``K = 8,192``, and sends ``start_cycle = c + K`` to the selected slices. At the nominal rate this is the first cycle whose time is at least ``S``, ``ceil(S / 8)``, provided that ``S`` is written at least ``K + 64`` cycles ahead. A slice ignores a start cycle that is not later than its ``C_core + LEAD``. A start written while another is armed or being delivered is refused.

Registers that span more than one word are read from a snapshot: writing ``TIME_SNAPSHOT`` copies ``C`` and ``time(C)`` in one cycle, one or two transmit cycles after the write is carried out, and the words are read from the copy. The high half of the time keeps a carry for one cycle once every 8,192 cycles, and the copy waits for it. A read reaches the transmit side at least four transmit cycles after the write's answer, so it always returns the new copy. The rate word is copied by a read of ``RATE``, and ``RATE_FRAC`` returns the fraction of that copy.

Reference loop
~~~~~~~~~~~~~~

The 10 MHz and PPS inputs each pass two flops into clk_tx. An edge is stamped with the time of the second clock edge after it, less 12 ns, the mean delay of that stamp. With ``REF_CONTROL`` at 0 the rate word stays at 8 ns and nothing below applies.

- 10 MHz: each edge's offset from the 100 ns grid of ``time`` is unwrapped against the edge before, so a frequency error shows as a growing phase instead of slipping by 100 ns. The phase error ``e`` is the mean of this phase over a window of 8,192 edges (819 us).
- PPS: each pulse's offset from the whole second, taken in [-0.5, 0.5) s, replaces the accumulated phase. The offset is worked out bit-serially in 134 transmit cycles (1.1 us) after the pulse, and the 10 MHz edges of that time are not added to it. At 200 ppm the phase moves at most 0.21 ns in that time, far below the 100 ns lock threshold. The loop then steers to the second, and the 10 MHz carries the phase between pulses. Steering to PPS therefore needs bit 0 as well. With bit 1 alone the rate stays at 8 ns and a pulse can only cause a phase step.

After each window a PI loop computes the rate word bit-serially in 115 transmit cycles, and the word is taken at the next epoch end for the epoch after next, because the following epoch is already published. A window that ends less than 115 cycles before an epoch end is taken one epoch later. The proportional term removes one eighth of the phase error per epoch and the integral one 128th. The integral and the rate are both held within 200 ppm of 8 ns (6,871,947 in 2^-32 ns), and the integral moves only while ``|e|`` is below 1 us, so slewing a large error cannot wind it up. ``R`` is always positive, so time never steps back through the rate. ``REF_STATUS`` bit 0 (locked) is set while ``|e|`` of the last window is below 100 ns, and is clear whenever the loop does not track the 10 MHz.

Loss and holdover
~~~~~~~~~~~~~~~~~

The 10 MHz input is lost when no edge has been seen for 250 cycles (2 us). PPS is lost when no pulse has arrived 0.5 ms after it was due, which is 125,062,500 cycles after the previous pulse. Both losses are flagged in ``REF_STATUS`` within 1 ms of the missing edge. After por both inputs count as if an edge had arrived when ``C`` started, so without any input the 10 MHz is lost 250 cycles and PPS 125,062,500 cycles after por.

While the 10 MHz input is lost with ``REF_CONTROL`` bit 0 set, the loop is in holdover, whether the bit was set before the loss or written during it, and ``REF_STATUS`` bit 3 shows it once a locked window has moved the rate average at an epoch end, from the same cycle as bit 1. Until then the loop holds 8 ns, and a loss shows no holdover (0x02 with PPS present). ``R`` holds the locked average, which moves by one sixteenth of the difference to the new rate in every locked epoch. Stamps carry on from the oscillator at that rate. The 10 MHz is taken up again after one second (125,000,000 cycles) without loss. The loop restarts from the average, with the integral preset to the average less 8 ns so that the rate does not jump, and traffic is not disturbed. A lost PPS only suspends the pulse corrections, which resume with the next pulse.

Phase steps
~~~~~~~~~~~

While any port runs, phase is corrected only by the loop, so it is slewed at no more than 200 ppm (a 1 us error takes at least 5 ms to remove). A PPS pulse more than 1 us off the whole second is instead removed by a step, published as ``T_k+1 = T_k + 2^17 * R_k + s``. The step is forward, below one second and a multiple of 100 ns, so the 10 MHz phase is kept. It is published at the first epoch end after its pulse.

A step is published only while no port runs, no start is armed or being delivered, and at least 256 cycles have passed since the last start delivery, which covers the time until a started port shows as running. A start written while a published step has not yet begun is held back, with ``START_STATUS`` bit 2 set, until the stepped epoch has begun, and only then is its trigger evaluated. A port runs from the delivery of its start until its ``port_running`` flag falls.

Time base structure
~~~~~~~~~~~~~~~~~~~

The time base has a whole epoch of 2^17 transmit cycles for its table arithmetic, so only what has to change in every cycle is kept in parallel. Whatever changes once per epoch, once per wrap of a word or once per register access is worked out four bits a cycle.

In every transmit cycle:

- Only the low 17 bits of a counter that runs ``CYCLE_HOPS`` ahead of ``C`` count. ``C``'s own low bits are its delayed copy. The epoch numbers of ``C``, ``C + CYCLE_HOPS`` and ``C + K`` are loaded at their epoch ends from a register that holds the epoch after the current one and steps itself up again in the next table pass.
- The integer nanoseconds of ``time(C)`` and of ``time(C + K)`` are each a low word, to which the rate's integer ns and the fraction's carry are added, and the published step at the epoch end. The addend is registered a cycle ahead. The fraction of ``time(C)`` is the steering's, and ``time(C + K)`` keeps its own fraction a cycle ahead, so that its carry comes from a flop.
- The high word of each time is loaded, when its low word wraps, from a register that holds the high word plus one. That register then steps itself up in eight cycles. The next wrap cannot come sooner, because even a step advances the time by less than 2^30 ns.
- The start trigger compares the whole nanoseconds of ``time(C + K)`` with ``S`` in one 64-bit compare and decides a cycle later.
- The steering keeps the fraction of the time, the time modulo 100 ns and the whole 100 ns of the second, as before.

The epoch table is kept in three rings, one entry each, for ``k - 1``, ``k`` and ``k + 1``. A ring holds 45 digits of four bits, the rate first, then the base and the index. During a pass every ring turns by one digit per cycle and is back in place after 45 cycles. Every digit of a pass comes out of one 4-bit adder, whose operands are registered a digit ahead.

- A table pass follows each epoch end. It writes the entry of the new next epoch over the oldest ring, from the newest: the new rate, the base plus 2^17 cycles at the old rate plus the step, and the index plus one. The span digits are the old rate's digits thirteen digits later, shifted by one bit. The same pass steps the next epoch number and forms the step plus the rate's integer ns, which the two times add at their epoch ends.
- A send pass shifts one ring into the entry word, which the handshake carries to the core side as it is. A table pass sends its new entry along when the last entry has been taken.
- A resend owes all three entries and sends the oldest first. A resend asked for while one is under way owes all three again.

Only the low 18 bits of ``C`` cross to clk_core, in Gray code through two flops per bit. The core side decodes them, and whenever bit 17 falls it loads ``C_core[63:18]`` from its own successor, which then steps itself up in twelve core cycles. Both sides leave por within a few cycles of each other, far less than the 2^18 cycles between wraps.

Register reads take each source through a register whose synchronous reset holds it at zero unless its offset is hit, so the read word is only an OR of those registers. The snapshot copies ``C``, both time words and the fraction in the cycle after the write is carried out.

The steering keeps rates within 200 ppm as their 25-bit offset from 8 ns, whose sign gives the integer ns of the rate word, 7 or 8. The loop's integral, its published rate and the count of stable cycles have no por reset. Their synchronous clears stand in for it, because por holds the loop in FREE for several cycles of the running clock. The proportional term is saturated as its bits are shifted into the loop. While the unwrap waits to start again, the phase of the last edge is held at the grid's offset of 12 ns, so the change of the next edge is its offset from the grid, and a change taken against the last edge after a restart was asked for is dropped.

por reaches the time base on one net in each domain. The time base retimes its release through two flops of clk_tx and two of clk_core, the same scheme as a slice's local resets. Assertion stays asynchronous. ``C`` therefore starts counting two transmit cycles after por is released.

Time base cycle budget
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Work
     - When
     - Transmit cycles
   * - Table pass, with the next epoch number and the step sum
     - after each epoch end, at most one send pass later
     - 46
   * - Send pass of one entry
     - after a table pass or for a resend, once the last entry has crossed
     - 46
   * - Publication of the entry of ``k + 1`` at the core side
     - from the start of the epoch
     - 53, or up to 259 while a resend is under way
   * - Resend of three entries
     - after the slices leave rst_core
     - three send passes and their crossings, within 240
   * - High word of a time plus one
     - after each wrap of its low word
     - 8
   * - ``C_core[63:18]`` plus one
     - after each wrap of the Gray code
     - 12 core cycles
   * - 10 MHz edge, unwrapped phase and window sum
     - each edge
     - 6
   * - PPS offset, step and error
     - each pulse
     - 134
   * - PI loop candidates
     - after each window
     - 115

Every value that a table pass produces is first used 2^17 - K cycles later, at the next epoch end of ``C + K``, so a start written at least ``K + 64`` cycles ahead stays exact. The entry of ``k + 1`` reaches the core side 53 transmit cycles after the epoch begins, so the condition that a slice holds the current and the next entry drops for about 27 core cycles at each epoch boundary. While a resend is under way, the new entry waits behind the entries that are still owed.

Receive path
------------

Each port has a receive MAC on its own rx_clk, a receive FIFO into clk_core, a signature checker and a counter unit. The MAC delimits the frames, checks their FCS and stamps them with the receive cycle. The checker parses each frame, finds its signature and converts the receive cycle to a latency, and it hands one event per frame to the counter unit, which keeps the tag map, the per-port counters and the counter sets.

Receive MAC
~~~~~~~~~~~

The MAC of port ``p`` (``rx_mac``) runs on rx_clk[p]. It samples RXD and RX_CTL with IDDRX1F, taking bits [3:0] and RX_DV on the rising edge and bits [7:4] and RX_DV xor RX_ER on the falling edge. Each of these inputs passes a DELAYG in SCLK_CENTERED mode before its IDDRX1F, because the clock-network delay would otherwise move the sampling point past the end of the hold window. The DELAYG is given ``DEL_VALUE = "DELAY0"`` next to its mode, because nextpnr reads any other value as a tap count that overrides the mode, and synthesis writes the default of 0 when the parameter is left out. The IDDRX1F presents both nibbles from the rising edge after the one that sampled the low nibble, and the MAC's input register takes them at the edge after that.

The MAC takes one byte in every rx cycle and needs no cycles of its own between frames, but RX_DV must stay low for at least two cycles between frames, because the status word is written two cycles after RX_DV falls. Every standard gap is far longer, and a simulation assertion fails on a gap of one cycle. The CRC-32 runs over every byte after the SFD, FCS included, and the FCS is good when the register ends on the residue 0xDEBB20E3.

- After RX_DV rises the MAC skips bytes of 0x55, any number of them, because a shortened preamble is normal. The first other byte must be the SFD, 0xD5.
- A frame whose first byte other than 0x55 is not 0xD5, or in which RX_DV falls before such a byte, has no SFD. The MAC ignores the rest of it and writes a status word alone, with ``L = 0`` and bit 27 set.
- The frame is every byte from the one after the SFD up to the fall of RX_DV, FCS included, and ``L`` is their number.
- RX_ER anywhere while RX_DV is high marks the frame, in the preamble and after a byte that is no SFD too. RX_ER while RX_DV is low (false carrier, carrier extension) is ignored.
- The FCS is bad when the CRC-32 of bytes 0 to L-5 differs from bytes L-4 to L-1 taken least significant byte first, and in every frame shorter than 4 bytes.

Frame classes
~~~~~~~~~~~~~

Every frame is counted in exactly one of six per-port counters, apart from the frames that the FIFO's reset and saturation rules below leave uncounted. The tests are made in this order, and the first that holds decides:

.. list-table::
   :header-rows: 1

   * - Order
     - Test
     - Counter
   * - 1
     - RX_ER was seen
     - ``RX_ER_FRAMES``
   * - 2
     - ``L > 1,522``
     - ``RX_OVERSIZE``
   * - 3
     - ``0 < L < 64``
     - ``RX_RUNTS``
   * - 4
     - FCS bad, or ``L = 0`` (no SFD)
     - ``RX_FCS_ERRORS``
   * - 5
     - the MAC could not write the frame whole into the FIFO, or its event reached the counter unit while ``RX_CLEAR`` ran
     - ``RX_DROPPED``
   * - 6
     - none of the above
     - ``RX_FRAMES``

The limits are the IEEE 802.3 minimum frame of 64 bytes and the maximum of 1,522 bytes with one VLAN tag. A generated frame to which the network adds a tag must therefore be at most 1,518 bytes long to be counted as good.

A frame counted in ``RX_FRAMES`` is then counted in at most one of ``RX_UNSIGNED``, ``RX_UNMAPPED`` and ``RX_OUTSIDE_WINDOW``, or it is accepted into its counter set. A frame lost whole in the FIFO is counted in ``RX_DROPPED`` alone, with the status word of the next frame.

Receive FIFO
~~~~~~~~~~~~

The FIFO holds 64 entries of 33 bits in one EBR, and its 7-bit Gray pointers cross through two flops in each direction. Bit 32 of an entry marks the status word. Data words are big-endian, with the first byte after the SFD in bits [31:24], and hold every byte of the frame, FCS included. The last data word is padded with zero bytes. After the last data word the MAC writes one status word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - receive cycle, low 16 bits
   * - [26:16]
     - ``L``, saturating at 2,047
   * - [27]
     - FCS bad or no SFD
   * - [28]
     - RX_ER seen
   * - [30:29]
     - frames lost whole since the previous status word, saturating at 3
   * - [31]
     - frame dropped, data words missing

- The MAC writes a data word only while at least two entries are free. When a data word finds fewer, no further data of that frame is written, and its status word has bit 31 set.
- The status word needs one free entry. A frame whose status word finds none is lost whole, and it is counted in bits [30:29] of the next status word. Frames lost beyond three between two status words are not counted.
- Data after the first 1,526 bytes of a frame are not written, because an oversize frame is classified by its ``L`` alone.

The FIFO is reset while rst_rx[p] or rst_core is asserted, on both sides. The reset asserts asynchronously and is released through two flops of each side's clock. While either side is in reset the write side reports full, so the MAC drops a frame in progress by the rules above. The read side presents nothing while it is in reset, and the checker drops a frame that it has partly read, which is then not counted. Frames that arrive while rst_rx[p] is asserted are not counted either.

The checker reads the FIFO in clk_core through ``rxf_valid``, ``rxf_ready``, ``rxf_data[31:0]`` and ``rxf_status`` (bit 32).

A data word is written one rx cycle after its fourth byte arrives, or one cycle after RX_DV falls for the last, partial word, and the status word two cycles after RX_DV falls. The space flags are registered from the write pointer and the synchronized read pointer, so they miss the write of the cycle before. The MAC writes in two consecutive cycles only a data word followed by its status word, which the rule of two free entries covers. The read side has one output register and delivers at most one word per core cycle. After a reset the write side shows no free entry until the read side has left its reset and one clk_core flop and two rx_clk flops more have passed, more than four rx cycles, so a frame that loses words to a reset always meets a refused data word or a refused status word and is marked dropped or lost whole. Simulation assertions fail on a write into a full FIFO, on each of the two space rules and on two writes in a row of any other kind.

A 64-byte frame from a switch with the gap shortened to 8 bytes and the preamble to one byte plus the SFD takes 74 byte times, 591.9 ns with rx_clk 100 ppm fast, and writes 17 entries. This is 28.7 million words a second against the read side's 62.5 million, and 37 core cycles per frame for the checker. The FIFO holds three such frames whole.

Receive cycle
~~~~~~~~~~~~~

The slice registers the Gray code of the low 16 bits of ``C`` in clk_tx as ``cycle_gray``, which holds ``gray(c - 1)`` in transmit cycle ``c``. The register has no reset, so rst_tx never makes it jump. The MAC takes it through two rx_clk flops. The receive cycle is the synchronized value, decoded, at the rx_clk edge in which the MAC takes the first octet after the SFD from its IDDRX1F outputs, less ``RX_STAMP_OFFSET``. The offset is a constant of the MAC, chosen so that the receive cycle is the transmit cycle in which that octet's first nibble was at the RXD pins, within one cycle.

``RX_STAMP_OFFSET`` is 0. The edges below are rising edges of rx_clk, and ``c1`` is ``C`` in the transmit cycle that contains E1, so ``cycle_gray`` holds ``gray(c1 - 1)`` at E1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - E0
     - The IDDRX1F samples bits [3:0] of the first octet after the SFD, and RX_DV, at the pins.
   * - E1
     - The IDDRX1F presents the octet. The first synchronizer flop samples ``cycle_gray``, which is ``gray(c1 - 1)``.
   * - E2
     - The MAC's input register takes the octet, and the second synchronizer flop takes ``gray(c1 - 1)``.
   * - E3
     - The MAC holds the second flop's value for the frame's status word.

The receive cycle is ``(c1 - 1) mod 2^16``. A testbench predicts it as the decoded value of ``cycle_gray`` seen at the rx_clk edge after the one that samples the first nibble, and in simulation an rx_clk edge at the same instant as a clk_tx edge sees ``C`` from before that clk_tx edge, because both sides are flops. With ``c0`` the transmit cycle that contains E0, ``c1 - c0`` is the number of clk_tx edges between E0 and E1, which is 1 except when E0 lies within 0.8 ps of a clk_tx edge with rx_clk 100 ppm off. The receive cycle is therefore ``c0`` in all but about one frame in 10,000 and never more than one cycle from it. In hardware the first flop may resolve to either neighbouring Gray value, which keeps the receive cycle within one cycle of the pins, as the transmit stamp is.

The checker extends the 16-bit receive cycle ``rx16`` against ``C_core``::

    ext = C_core - ((C_core[15:0] - rx16) mod 2^16)

This is exact while frames reach the checker within 2^16 cycles (524 us) of the pins.

Time conversion
~~~~~~~~~~~~~~~

The checker asks the slice's stamp converter, which holds the epoch table, for the time of the extended receive cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``time_req``
     - 1
     - checker to converter
     - held until ``time_ack``
   * - ``time_cycle``
     - 19
     - checker to converter
     - bits [18:0] of ``ext``, held with ``time_req``
   * - ``time_ack``
     - 1
     - converter to checker
     - one-cycle strobe
   * - ``time_ns``
     - 32
     - converter to checker
     - ``floor(time(ext)) mod 2^32`` ns, valid with ``time_ack``

The extended receive cycle lies less than 2^16 cycles before ``C_core`` when the frame is classified, so in the epoch of ``C_core`` or the one before, and its entry is read at most 10 core cycles later, while the table still holds both. The epoch number's low two bits in ``time_cycle`` therefore select the entry. The conversion starts only once the entry is present with the tag of that epoch, which is the latest epoch up to ``C_core`` with those low bits. In operation it always is, and after rst_core the wait lasts until the resend has brought the entry. The latency of a frame is ``(time_ns - stamp) mod 2^32`` ns.

Signature checker
~~~~~~~~~~~~~~~~~

The checker runs in clk_core and takes one frame from the FIFO at a time. It must take one 64-byte frame every 41 core cycles on average, which is the shortest frame's time at the standard gap with rx_clk 100 ppm fast, and one every 37 core cycles at the shortest gap of 8 bytes with a one-byte preamble. It takes one every 17 cycles back to back, so both hold. Shorter frames at a higher rate can fill the FIFO, and those that do not fit are counted by the drop rules.

A good frame is signed when its headers parse and its signature passes, and unsigned otherwise:

- The EtherType at byte 12 and, after one tag, the one at byte 16 is a VLAN tag when it is 0x8100 or 0x88A8, so up to two tags are skipped. The L3 header starts at ``l3 = 14 + 4 * tags``.
- EtherType 0x0800 is IPv4. The version must be 4 and IHL at least 5. The IP payload ends at ``end = l3 + total length``, and the IP header at ``l3 + 4 * IHL``.
- EtherType 0x86DD is IPv6. The version must be 6. The IP payload ends at ``end = l3 + 40 + payload length``, and the IP header at ``l3 + 40``.
- Any other EtherType, including a third VLAN tag, leaves the frame unsigned.
- The signature is bytes ``end - 12`` to ``end - 1``, so padding added in the network does not hide it. It must end at or before ``L - 4`` and begin at or after the end of the IP header.
- The signature passes when the magic is 0x5447 and tag bits [15:10] are zero. Its fields are big-endian, as the transmit side writes them.

The checker tests neither the IP and L4 checksums nor the protocol. The FCS covers the frame.

The checker (``rx_checker``) takes one FIFO entry per cycle into a word register and parses the frame while its words pass. The L3 header starts 2 bytes into a word after zero, one or two tags, so every header field lies at a fixed half of a fixed word. The signature need not be word-aligned: with ``r = end mod 4`` the checker forms from each word and the word before it the four bytes that start ``r`` bytes into the earlier word, and shifts them into a 96-bit register until the word that holds the first byte after the payload. The class is decided when the status word arrives, in the order of the table of frame classes. A frame also counts as dropped (class 6) when the number of its data words since the previous status word or flush is not ``ceil(L / 4)``, which guards against a FIFO reset that clears data words before their status word is written. Class 7 is never sent, because every lost count reaches the counter unit with the status word that carries it.

The receive cycle is extended in the cycle in which the frame is classified, and a signed frame then raises ``time_req`` with ``time_cycle = ext[18:0]``. The checker stores ``(time_ns - stamp) mod 2^32`` as the latency in the cycle of ``time_ack`` and raises ``event_valid`` in the next cycle. Every other class raises ``event_valid`` in the cycle after it is classified. While ``rx_flush`` is high the checker takes nothing from the FIFO, drops a partly read frame and starts its parse again, but a status word that already waits in its word register is classified as usual.

The next frame's words pass while an event waits, and only its status word waits for the event stage. With a conversion of ``k`` cycles (at most 10 on the shared converter, which starts a conversion at most every third cycle and serves a waiting transmit stamp first, so a receive request can wait 2 cycles for the conversion in flight and 3 for a stamp before its own 5) and ``w`` cycles of ``event_ready`` low, a signed frame keeps the stage for ``k + 2 + w`` cycles, so the FIFO is never held behind frames of 64 bytes or more while ``k + w <= 15``. The counter unit takes up to 24 cycles for an event, so ``w`` can exceed 5 behind a signed frame and the FIFO is then held for a few cycles, which its 64 entries absorb: on average an event leaves every 24 cycles at most, against one frame every 37. Back to back the checker takes a 64-byte frame every 17 core cycles.

Checker to counters
~~~~~~~~~~~~~~~~~~~

The checker sends one event per status word to the counter unit. The event is held while ``event_valid`` is high and ``event_ready`` is low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``event_valid``, ``event_ready``
     - 1, 1
     - handshake
   * - ``event_class``
     - 3
     - 0 good and signed, 1 good and unsigned, 2 RX_ER, 3 oversize, 4 runt, 5 FCS error, 6 dropped, 7 lost frames alone (no frame of its own)
   * - ``event_lost``
     - 2
     - frames lost whole before this one (status bits [30:29]), added to ``RX_DROPPED``
   * - ``event_tag``
     - 10
     - tag bits [9:0], class 0 only
   * - ``event_seq``
     - 32
     - sequence number, class 0 only
   * - ``event_latency``
     - 32
     - latency in ns, class 0 only
   * - ``event_length``
     - 11
     - ``L``, classes 0 and 1

Classes 2 to 6 add one to their counter of the table above, and every class adds ``event_lost`` to ``RX_DROPPED``. While ``RX_CLEAR`` runs, classes 0 and 1 add one to ``RX_DROPPED`` and nothing else. Otherwise class 1 adds one to ``RX_FRAMES`` and ``RX_UNSIGNED``, and class 0 adds one to ``RX_FRAMES`` and looks up the tag:

- An unmapped tag adds one to ``RX_UNMAPPED``.
- A latency above ``LATENCY_WINDOW`` (1 s at reset) adds one to ``RX_OUTSIDE_WINDOW``. A stamp from the future gives a latency near 2^32 and fails the same test.
- Otherwise the frame is accepted and updates its counter set.

False accepts
~~~~~~~~~~~~~

Frames from other sources can still pass every test. Take unsigned 64-byte frames at line rate, 1,488,095 frames/s, whose bytes at the signature position are random. Each passes the magic with probability 2^-16, the zero tag bits with 2^-6, the tag map with ``m / 1,024`` for ``m`` mapped tags, and the 1 s window with 10^9 / 2^32 = 0.233. The rate of false accepts is therefore::

    1,488,095 x 2^-22 x 0.233 x m / 1,024 = 8.1 x 10^-5 x m   per second

With every tag mapped (``m = 1,024``) this is 0.083 per second, one every 12 s. With eight mapped tags it is one every 26 minutes. Each false accept adds one frame with a random sequence and latency to a counter set. A narrower window lowers the rate in proportion (a 1 ms window by a factor of 1,000).

Tag map and counter sets
~~~~~~~~~~~~~~~~~~~~~~~~

The tag map has 1,024 entries, one for each (transmit port, stream), indexed by tag bits [9:0]. An entry holds a mapped bit and one of 128 counter sets, so streams from several transmit ports can be counted on one receiver. Every accepted frame updates its set as a whole, duplicates included:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Update for an accepted frame
   * - frames
     - 40
     - plus 1
   * - bytes
     - 48
     - plus ``L``, FCS included
   * - lost
     - 32, signed
     - sequence gaps, less the gaps filled later
   * - late
     - 32
     - frames below the highest sequence seen that were not duplicates
   * - duplicates
     - 24
     - frames whose sequence was already seen inside the window
   * - latency minimum, maximum
     - 32, 32
     - in ns, 0xFFFFFFFF and 0 in a cleared set
   * - latency sum
     - 56
     - plus the latency in ns
   * - next sequence ``E``
     - 32
     - one above the highest sequence seen, 0 when the set is cleared
   * - sequence window ``W``
     - 32
     - bit ``i`` is set when sequence ``E - 1 - i`` has been seen, 0 when the set is cleared

The counters wrap at their widths, and the host must read a set more often than its shortest wrap time. At 64-byte line rate the frames count wraps after 8.5 days, and at 1,522 bytes the bytes count after 26 days. The latency sum wraps after ``2^56 / (frame rate x mean latency)``, which is 13 hours at line rate with a mean latency of 1 ms.

Sequence accounting
~~~~~~~~~~~~~~~~~~~

Sequence numbers start at 0 with every start, so a set is cleared before a start. A frame with sequence ``s`` updates the set as follows, all differences modulo 2^32:

- ``d = s - E`` below 2^31 (ahead or next): ``lost`` grows by ``d``, the window shifts up by ``d + 1`` with bit 0 set for ``s`` (a shift of 32 or more leaves bit 0 alone), and ``E = s + 1``.
- ``k = E - 1 - s`` below 32 (behind, inside the window): if bit ``k`` is set the frame is a duplicate. Otherwise bit ``k`` is set, ``late`` grows by 1 and ``lost`` falls by 1.
- otherwise (behind the window): ``late`` grows by 1 and ``lost`` is unchanged, because the checker cannot tell a late frame from a duplicate there.

In the cases of the review, a receiver that sees 0, 1, 2, 4, 5, 3 ends with no loss and one late frame, and one that sees 0, 1, 3, 4, 5, 3 ends with one loss and one duplicate.

Per-port counters
~~~~~~~~~~~~~~~~~

Each receiver has nine 32-bit counters, which wrap. Their addresses are in the interface document. Six of them take the frame classes above, and ``RX_UNSIGNED``, ``RX_UNMAPPED`` and ``RX_OUTSIDE_WINDOW`` divide the good frames. The counters and the counter sets are kept across rst_rx and rst_core, and are cleared by ``RX_CLEAR`` and by por.

Host access
~~~~~~~~~~~

Every receive register answers within 32 core cycles, as every bus target does.

- A counter set is read through a snapshot to avoid tearing. Writing ``RX_SNAPSHOT`` with a set number copies the whole set into the port's snapshot registers between two updates of that set, so every frame is either wholly in the copy or not at all. The write is answered when the copy is complete. It can also zero the set's counts in the same step, which keeps ``E`` and the window, so that no frame is lost between two reads.
- A write to the tag map while traffic arrives gives each frame the old or the new entry as a whole. A frame whose event reaches the counter unit after the write's answer uses the new entry. ``LATENCY_WINDOW`` is taken in the same way.
- While a clear of the sets runs (``RX_CLEAR`` bit 0), good frames are counted in ``RX_DROPPED`` and in nothing else, so that no set takes a frame while it is being cleared. ``RX_CLEAR`` bit 1 alone clears the per-port counters between two counter updates, diverts no frame and does not raise ``RX_STATUS``.
- The counter unit and the tag map are reset by por alone, so rst_core and rst_rx never cut a set update, a snapshot or a clear in two.
- A snapshot that zeroes a set leaves its latency minimum at 0xFFFFFFFF and its maximum at 0, as in a cleared set, and keeps ``E`` and the window.
- ``lost``, ``late`` and ``duplicates`` describe one sequence, so they are meaningful only for a set that one mapped tag feeds. Frames, bytes and latency are meaningful for any mapping.

Counter unit
~~~~~~~~~~~~

The counter unit of a receiver (``rx_counters``) runs in clk_core. It takes one event per frame from the checker, owns the tag map, ``LATENCY_WINDOW``, the nine per-port counters and the 128 counter sets, and answers every receive register of the port window.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk_core``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - por only, asynchronous assertion, released in clk_core
   * - ``bus_req``, ``bus_write``, ``bus_addr``, ``bus_wdata``
     - 1, 1, 20, 32
     - in
     - the slice's register bus, address and data held until ``bus_ack``
   * - ``bus_ack``, ``bus_status``, ``bus_rdata``
     - 1, 2, 32
     - out
     - answer strobe, status and read data
   * - ``event_valid``, ``event_ready``
     - 1, 1
     - in, out
     - event handshake
   * - ``event_class``, ``event_lost``, ``event_tag``
     - 3, 2, 10
     - in
     - as in the section Checker to counters
   * - ``event_seq``, ``event_latency``, ``event_length``
     - 32, 32, 11
     - in
     - as in the section Checker to counters
   * - ``clear_running``
     - 1
     - out
     - ``RX_STATUS`` bit 0

The slice routes offsets 0x00040 to 0x00068 of region 0 and the whole of region 4 to the unit. The unit answers ``UNMAPPED`` for the holes in that range and for tags above 1,023, and ``REFUSED`` for writes to read-only registers. Reads of ``RX_CLEAR`` and ``RX_SNAPSHOT`` return 0. Only por resets the unit, so rst_core and rst_rx keep the counts.

Storage
^^^^^^^

The tag map and the sets fill three DP16KD of 1,024 x 18 bits exactly. A set has 360 bits, that is 20 half-words: eight pair rows in RAM 0 and RAM 1 and four T rows in RAM 2.

- Pair row ``r`` of set ``s`` is word ``8s + r`` of RAM 0 and of RAM 1. It holds a 32-bit main word (bits [15:0] in RAM 0, bits [31:16] in RAM 1) and four top bits (RAM 0 bits [17:16] below RAM 1 bits [17:16]).
- T row ``q`` of set ``s`` is word ``4s + q`` of RAM 2. It holds a 16-bit main word in bits [15:0] and two top bits in bits [17:16].
- Words 512 to 1,023 of RAM 2 hold the tag map, two entries to a word: entry ``2h`` in bits [7:0] and entry ``2h + 1`` in bits [16:9] of word ``512 + h``, written through the byte enables of port B. Bits 17 and 8 are spare.

Every field that takes an operand from the event (bytes, latency sum, minimum, maximum, lost, ``E``, ``W``) and the frames count have a pair main word of their own, so the 32-bit adder sees each of them whole. The late and duplicate counts and the upper bits of bytes sit in T rows, and the upper bits of frames, latency sum and duplicates sit in top bits, where a carry passes from row to row.

.. list-table::
   :header-rows: 1

   * - Row
     - Main word
     - Top bits
   * - pair 0
     - frames [31:0]
     - frames [35:32]
   * - pair 1
     - bytes [31:0]
     - frames [39:36]
   * - pair 2
     - latency sum [31:0]
     - latency sum [35:32]
   * - pair 3
     - lost
     - latency sum [39:36]
   * - pair 4
     - latency minimum
     - latency sum [43:40]
   * - pair 5
     - latency maximum
     - latency sum [47:44]
   * - pair 6
     - ``E``
     - latency sum [51:48]
   * - pair 7
     - window ``W``
     - latency sum [55:52]
   * - T 0
     - late [15:0]
     - duplicates [19:18]
   * - T 1
     - late [31:16]
     - duplicates [21:20]
   * - T 2
     - bytes [47:32]
     - duplicates [23:22]
   * - T 3
     - duplicates [15:0]
     - duplicates [17:16]

A cleared set holds zero everywhere except the minimum, which holds all ones, so a clear writes constants and needs no read.

Ports
^^^^^

Port A of RAM 0 and RAM 1 only reads and port B only writes, so the engine reads one pair row and writes another in the same cycle. Port A of RAM 2 reads and writes the T rows, and port B of RAM 2 carries the tag map for the host and for the event lookup. The output register of every port A is on, so read data reach the adders two cycles after the address.

Update
^^^^^^

The engine has one 32-bit adder for the pair main words with a 4-bit adder for their top bits beside it, and one 16-bit adder with a 2-bit adder for the T rows. Its operands are the latched latency, sequence and length and a difference register ``D``, and the A side takes the RAM word, its complement, or the window register. A pair row is read in step ``i``, added in step ``i + 2`` and written in step ``i + 3``. An accepted frame takes the following steps.

.. list-table::
   :header-rows: 1

   * - Steps
     - Reads
     - Work
   * - 0 to 3
     - pair 6, 7, 4, 5
     - ``D = s - E``, ``W`` into the shift register, minimum and maximum compared with the latency
   * - 4 to 10
     - pair 0 to 6
     - each row updated and written three cycles after its read
   * - 4, 5, 6, 10
     - T 3, 0, 1, 2
     - duplicates, late frames, then the upper bytes once the bytes carry is known
   * - 11 to 18
     - pair 7
     - ``W`` written once its shift has ended

The sequence accounting follows the section Sequence accounting with ``d = s - E`` computed once.

- ``d`` below 2^31: lost grows by ``d``, ``E`` becomes ``E + d + 1``, and the window becomes ``(W << (d + 1)) | 1``. A shift of 16 or more is taken when the window is loaded, so at most 15 single shifts follow, one per cycle, and a shift of 32 or more loads zero before the 1 is added.
- ``k = E - 1 - s`` below 32, that is ``d`` from -32 to -1: bit ``k`` of the window read in step 1 decides between a duplicate and a late frame. The shift register builds ``2^k`` in the same way, and the window row is rewritten as ``W | 2^k``, which leaves a duplicate unchanged. For a late frame ``D`` is set to all ones, so lost falls by one.
- otherwise the frame is late and lost is unchanged.

Minimum and maximum are replaced by the latency when it is at most the minimum or at least the maximum, so a cleared set takes the first latency in both. The W row issues in the cycle of the last shift, so it is written in step 14 to 21, and an update occupies the engine for at most 23 cycles. ``ahead`` and ``k < 32`` are registered together with ``d``, since ``d`` later takes all ones. The debug bench measures a largest gap of 20 cycles between frames of one set back to back, and of 24 cycles when every frame shifts the window by the most, well inside the 40 cycles of the rate rule.

Per-port counters
^^^^^^^^^^^^^^^^^

The nine counters form a ring of eighteen 16-bit half-words that turns one place per cycle through a 16-bit adder. An event adds its increments during one turn of eighteen cycles that starts at a low half: 1 to the counter of its class, 1 to ``RX_FRAMES`` and 1 to the counter of its outcome for a good frame, and ``event_lost`` (plus 1 for a dropped frame) to ``RX_DROPPED``. The carry out of a low half enters its high half in the next cycle. A read takes the low half and then the high half as they pass the head, and is answered at most twenty cycles after the request.

Snapshots
^^^^^^^^^

``RX_SNAPSHOT`` starts a copy job. It reads the eight pair rows and the four T rows of the set, one row of each per cycle, shifts the pair main words into a ring of eight words and the T main words into a ring of four half-words, and shifts the top bits into two registers. The write is answered when the last row is in, ten cycles after the job starts. With bit 31 set, the same job writes every row back behind its read: zero into every count, all ones into the minimum, and ``E`` and the window unchanged.

- The engine starts a copy as soon as it is idle, before any waiting update.
- During an update a copy may start in the cycle in which the update issues its W row, and no earlier than step 13, so that its T rows are written. The copy then reads every row after the update has written it, its first addition follows that of the W row, and it holds the frame. The answer comes at most 30 cycles after the request (the debug bench measures 30, with frames whose windows shift by 15 and 31).
- A snapshot that arrives in the cycle in which an update starts waits for that update. When the host writes ``RX_SNAPSHOT`` again as soon as each answer arrives, one frame passes between two snapshots, so frames are held back and the receive FIFO may overflow into ``RX_DROPPED``. The debug bench measures 100 frames in 2,587 cycles under back-to-back zeroing snapshots.
- Frames are counted either before the copy or after the zeroing, never in between, because the copy and the zeroing are one job and an update starts only after it.
- A ``SET_*`` read turns the ring that holds its word until the word is at the head, at most seven cycles, or turns the top bit register by two nibbles for ``SET_LATENCY_SUM_HI``. The contents only turn, so the words never change between two snapshots.

Clear
^^^^^

``RX_CLEAR`` bit 0 starts the clear job after any update in progress or decided. It writes one pair row per cycle and a T row beside each of pair rows 0 to 3, 1,024 cycles for 128 sets, and ``RX_STATUS`` bit 0 reads 1 from the write until the last row is written. Bit 1 clears the per-port counters once no counter turn is in progress, at most eighteen cycles later, and the write is answered then. por starts the clear job and clears the per-port counters. ``RX_CLEAR`` and ``RX_SNAPSHOT`` are refused while a clear runs, and a clear does not touch the tag map.

Host writes meeting events
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - tag map written while frames for that tag arrive
     - An event reads its entry once, through port B, and the host writes through port B as well, so a frame uses the old or the new entry as a whole. The write is made in the cycle before its answer, so every event accepted after the answer uses the new entry.
   * - ``LATENCY_WINDOW`` written while frames arrive
     - each frame is compared once, when its event is decided, with the value of that cycle
   * - ``RX_SNAPSHOT`` while the set is updated
     - the copy reads each row after the update has written it, so it holds the frame
   * - ``RX_SNAPSHOT`` with zeroing while frames for the set arrive
     - the frame in the engine is in the copy, and the frames after it count from zero
   * - ``RX_CLEAR`` while frames arrive
     - an update already decided finishes before the clear starts, and every good frame decided while ``RX_STATUS`` bit 0 reads 1 is counted in ``RX_DROPPED`` and in no set
   * - ``RX_CLEAR`` bit 1 while frames arrive
     - waits for the counter turn in progress, so each frame's counts are all kept or all cleared

Review cases
^^^^^^^^^^^^

Sequence numbers start at 0. A set that sees 0, 1, 2, 4, 5, 3 ends with no loss, one late frame and no duplicate, and one that sees 0, 1, 3, 4, 5, 3 ends with one loss and one duplicate. A set that starts at 1 counts sequence 0 as lost, so 1, 2, 4, 5, 3 ends with one loss and one late frame.

Resources
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Item
     - Out of context
   * - COMB cells
     - 986
   * - flops
     - 1,142
   * - DP16KD
     - 3
   * - clk_core
     - 107.7 MHz against 83 MHz (worse of two seeds)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - clk_tx
     - 125 MHz
     - PLL CLKOP, 25 MHz x 20 / 4, VCO 500 MHz
     - MACs, ring read side, time base
   * - clk_txc
     - 125 MHz, +90 degrees
     - PLL CLKOS, 2 ns later
     - TXC ODDRX1F only
   * - clk_core
     - 62.5 MHz
     - PLL CLKOS2, VCO / 8
     - register bus, slices
   * - rx_clk[0..7]
     - 125 MHz +-100 ppm
     - PHY RXC on a PCLKT pin
     - receive MAC of that port
   * - clk_host
     - 60 MHz
     - bridge CLKOUT on PCLKT0_0
     - bridge interface

clk_core is derived from the same VCO as clk_tx and its rising edges coincide with every second rising edge of clk_tx, but every path between the two goes through a crossing listed below, so no timing relation is assumed.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Source
     - Effect
   * - por
     - all
     - power-up, PLL lock, reset button
     - everything, the time base and ``C`` included, except the stream table, template and modifier RAMs, the seeds, ``IFG_EXTRA`` and the tag map, which take their values only at configuration; ``LATENCY_WINDOW`` returns to 1 s
   * - rst_core
     - clk_core
     - ``RESET_REQUEST`` bit 0, por
     - every port stops, pipelines and the ring flush, RAM contents are kept, the frame on the wire is completed and the rest discarded, the receive FIFOs flush and the checkers drop a partly read frame
   * - rst_tx
     - clk_tx
     - ``RESET_REQUEST`` bit 1, por
     - MACs drop TX_EN at once, the ring flushes, every port stops, the time base, ``C`` and the receive path keep running
   * - rst_rx[p]
     - rx_clk[p]
     - ``RESET_REQUEST`` bit 8+p, ``PHY_RESET`` bit p while it is set, por
     - the receive MAC drops its frame, the port's receive FIFO flushes on both sides, counters are kept
   * - rst_host
     - clk_host
     - bridge reset command, por
     - the bridge returns to idle and drops a half-received command

Resets assert asynchronously and release synchronously. A reset of the core or transmit domain stops every port, and traffic resumes only with a new start, which returns every stream to its configured start state. Both sides of the ring and the commit queue finish their flush before either side leaves reset, so no frame is split across a reset. A register access to a target in reset returns ``IN_RESET``, and so does an access whose target enters reset while the access is outstanding. The first access after a reset ends is served normally. The global registers, PHY management, the bus fabric and the core side of the bridge are reset by por alone, so they stay reachable during rst_core.

rst_tx cancels an armed start, and a start that reaches the slices while rst_core is asserted is dropped.

A toggle sender (bridge request, time base register request) is reset only by por. After rst_host the bridge accepts no command until the response of any request still outstanding has arrived and been discarded. A toggle receiver loads its last-seen flop from the synchronized toggle when its reset ends, so a one-sided reset never creates or replays a transfer.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - clk_host
     - clk_core
     - register request
     - toggle, request word held until the response
   * - clk_core
     - clk_host
     - register response
     - toggle, response word held
   * - clk_core
     - clk_tx
     - ring words
     - dual-clock EBR, commit queue with Gray pointers
   * - clk_tx
     - clk_core
     - ring and queue read pointers
     - Gray code, two flops
   * - clk_tx
     - clk_core
     - cycle counter ``C``
     - low 18 bits in Gray code, two flops, the bits above carried on by the core side at each wrap
   * - clk_tx
     - clk_core
     - epoch table entries, start
     - toggle, data held until acknowledged
   * - clk_core
     - clk_tx
     - time base register requests
     - toggle, request held
   * - pins
     - clk_tx
     - 10 MHz, PPS
     - two flops
   * - clk_core, clk_tx
     - each other
     - reset requests and flush handshake
     - reset synchronizers, toggles
   * - clk_tx
     - rx_clk[p]
     - low 16 bits of ``C`` (receive path)
     - Gray code, two flops
   * - rx_clk[p]
     - clk_core
     - received words and status (receive path)
     - dual-clock FIFO in one EBR, Gray pointers through two flops each way

Every Gray bus has its bit-to-bit skew bounded below one source period in the routed delays.

Internal interfaces
-------------------

All handshakes are valid and ready in the clock named, with data held while valid is high and ready is low.

Register bus
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``bus_req``
     - 1
     - master to target
     - one-cycle request strobe
   * - ``bus_write``, ``bus_addr``, ``bus_wdata``
     - 1, 24, 32
     - master to target
     - held from the strobe until the response
   * - ``bus_ack``
     - 1
     - target to master
     - one-cycle response strobe
   * - ``bus_status``, ``bus_rdata``
     - 2, 32
     - target to master
     - valid with ``bus_ack``

One request is outstanding at a time. Every target answers within 32 core cycles. A slice takes the request into an input register, decodes its window into a registered select for each unit, and sends its answer through an output register, and the fabric returns the answer through one more register stage, so a slice's answer comes at most 36 cycles after the request. The fabric waits 38 cycles for a slice before it answers ``UNMAPPED``, an answer in the last of them still wins, and an answer after the time-out is dropped. A target in reset answers ``IN_RESET`` from a part that is not in reset. Inside a slice the address is 20 bits. The scheduler is the slowest target. Its host accesses take cycles that the sequencer leaves free on the table's port A. A row access waits at most 18 cycles, for a length word during a release, and is answered 4 cycles later. A ``STREAM_DRAINED`` word takes two cycles to read, after at most eight cycles of the sweep after a reset. The acknowledge comes in cycle 22 at the latest, and the unit testbench measures 22.

Release (scheduler to engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rel_valid``, ``rel_ready``, ``rel_stream[6:0]``, ``rel_due[63:0]``, ``rel_seq[31:0]``, ``rel_first`` (first frame of the stream since the start), ``rel_run_first`` (first frame of the port since the start), ``rel_len_mode[1:0]``, ``rel_len[10:0]`` (fixed or stepped length of this frame, or the random minimum), ``rel_len_max[10:0]``.

Write-back (engine to scheduler)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``wb_done`` (one-cycle strobe) and ``wb_stream[6:0]`` when the frame stage has taken the frame's last header word, which follows the write-back of its modifier states.

Frame (engine to frame stage)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor ``fd_*`` followed by ``ceil(H / 4)`` header words ``hw_*``. The descriptor must hold while ``fd_valid`` is high until ``fd_ready``, because the frame stage judges ``fd_launch`` in the cycle before it takes it. Bytes of the last word beyond ``H`` are undefined. The frame stage reads the high half of a word while ``hw_valid`` is high and takes the word with its low half, so ``hw_data`` and ``hw_last`` must hold until ``hw_ready``, as the engine's output queue does.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``fd_valid``, ``fd_ready``
     - 1, 1
     - descriptor handshake
   * - ``fd_stream``, ``fd_seq``
     - 7, 32
     - stream and sequence number
   * - ``fd_launch``
     - 64
     - launch cycle
   * - ``fd_length``
     - 11
     - ``L``, FCS included
   * - ``fd_hdr_len``
     - 8
     - ``H`` in bytes
   * - ``fd_vlan``, ``fd_ipv6``, ``fd_l4``, ``fd_l4_offset``
     - 2, 1, 2, 7
     - header structure from ``ENGINE_CTRL`` and ``ENGINE_L4``
   * - ``fd_payload``, ``fd_pattern``
     - 2, 32
     - payload mode and pattern
   * - ``fd_run_first``
     - 1
     - first frame of the port since the start (the PRBS-31 state is reset)
   * - ``hw_valid``, ``hw_ready``, ``hw_data``, ``hw_last``
     - 1, 1, 32, 1
     - header words

Time base to slices
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - ``cycle_tx``
     - 64
     - clk_tx
     - ``C``
   * - ``cycle_core``
     - 64
     - clk_core
     - ``C_core``
   * - ``epoch_wr``
     - 1
     - clk_core
     - one-cycle strobe of a table entry
   * - ``epoch_index``, ``epoch_base``, ``epoch_rate``
     - 47, 96, 36
     - clk_core
     - ``k``, ``T_k``, ``R_k``
   * - ``start_valid``, ``start_cycle``
     - 1, 64
     - clk_core
     - one-cycle strobe to the selected slices
   * - ``stop``
     - 1
     - clk_core
     - one-cycle strobe to the selected slices
   * - ``port_running``
     - 8
     - clk_core
     - from the slices, ``PORT_STATUS`` bit 0 of each port, for the step rule

Host bridge timing
------------------

Every bridge pin is registered in its I/O cell. RXF#, TXE# and the data pass a DELAYG in SCLK_ZEROHOLD mode into input registers, and RD#, WR#, OE# and the data leave from output registers that reset to 1 (the data to 0). A byte moves only at a ``usb_clk`` edge at which the strobe register (RD# or WR#) was low and the status flag captured at that same edge (RXF# or TXE#) was low. The bridge sees that flag one cycle after the edge, so it drives RD# and WR# low only every other cycle. A read strobe whose flag was high moves no byte, so no byte is read past the end of a command, and a write whose flag was high is repeated with the same byte, so no response byte is lost or doubled. A command and its response therefore take about two cycles per byte while the host keeps up, with one more cycle of turnaround at each change of direction on ``usb_data``. The response to a bridge reset is sent whole before rst_host asserts.

.. list-table::
   :header-rows: 1

   * - Command
     - Command bytes
     - Response bytes
   * - write of ``N`` words
     - 8 + 4N
     - 5
   * - read of ``N`` words
     - 8
     - 5 + 4N

The bridge checks the CRC after the last byte and only then executes the words, one at a time. A word takes at most 42 core cycles and 5 ``usb_clk`` cycles (755 ns): the request crossing, the fabric's register stage each way, the slice's input and output registers, the target's answer within 32 core cycles and the response crossing. A 16-word write is therefore answered at most 13 us after its last byte, and typical registers, which answer in two cycles, take about a third of that.

The 10 ms time-out runs from the sync byte whether or not the host is stalled. A ``RESET_REQUEST`` write asserts its reset once the write has been carried out, which can be before its response has been sent. The bridge and the global registers are reset by por alone, so the response is never lost.

Budgets
-------

Resources
~~~~~~~~~

The device has 83,640 LUTs, 208 EBRs and 156 multipliers (MULT18X18D). The estimate columns are the requirement's per copy. The budget columns are what the specified contents need.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - LUT estimate
     - LUT budget
     - EBR estimate
     - EBR budget
     - MULT estimate
     - MULT budget
   * - Host bridge and register bus
     - 1
     - 1,200
     - 1,200
     - 2
     - 0
     - 0
     - 0
   * - RGMII transmit MAC
     - 8
     - 800
     - 900
     - 1
     - 0
     - 0
     - 0
   * - Stream scheduler
     - 8
     - 1,000
     - 1,000
     - 1
     - 2
     - 0
     - 0
   * - Template store and modifier engine
     - 8
     - 2,400
     - 2,400
     - 12
     - 17
     - 10
     - 8
   * - Frame stage
     - 8
     - 700
     - 600
     - 2
     - 2
     - 0
     - 2
   * - Time base
     - 1
     - 800
     - 800
     - 0
     - 0
     - 0
     - 0
   * - Receive MAC, checker and counters
     - 8
     - 1,100
     - 1,100
     - 2
     - 4
     - 0
     - 0
   * - PHY management, resets and LEDs
     - 1
     - 300
     - 300
     - 0
     - 0
     - 0
     - 0
   * - Total
     -
     - 50,300
     - 50,300
     - 146
     - 200
     - 80
     - 80

- The LUT budget keeps the requirement's estimate, 60% of the device. The units as built exceed it, and the area plan sets the COMB budgets that the image must meet within 85% of the device. The README gives the measured sizes with the runs behind them. The CRC moves from the frame stage to the MAC, about 100 LUTs per port.
- The engine needs 17 EBRs, for the template RAM (128 streams of 128 bytes, 4,096 words of 32 bits, 8 EBRs), the modifier RAM (4,096 words, 8 EBRs) and the configuration RAM (1 EBR), which holds words 0 to 2 of the 128 streams, the header buffer and the host's copies of the port registers. The scheduler needs 2, the frame ring 2 and the receiver 4, three for the tag map and the counter sets and one for the receive FIFO. The bridge buffer is in distributed RAM. This is 200 EBRs (96%) against the estimate of 146 (70%). The contents are fixed by the requirements, so we keep them and record the difference.
- The scheduler's two EBRs hold 1,024 words of 36 bits. Each stream takes eight words for its 107 bits of configuration, its 124 bits of state (64-bit due time and fraction, sequence number, stepped length, first-frame flag) and two heap flags, and the tree's 127 winners take the free lane of the length words. About 50 bits a stream are left, but none is a whole lane set of 32 bits, so a 32-bit burst count no longer fits beside the words without a third EBR or a new arrangement.
- Each 17 x 36 bit time conversion takes two multipliers. One converter per slice serves the transmit stamp and the receive latency, and the engine uses eight for ranged random values. The time base adds the rate every cycle and has no converter. This is 80 of 156 (51%), the requirement's estimate.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Engine interval
     - 40 core cycles, ``ceil(19 x (L_min + 20) / 40)`` above 48 header bytes
     - A 64-byte frame lasts 42 core cycles. We take 5% less, 39.9 rounded up to 40, so that a stall of a few cycles is recovered. The header limit is the frame length less the signature and FCS (64 - 16 = 48 bytes). A stream with a longer header keeps the same 5% under the frame time of its minimum length, ``(L_min + 20) / 2`` core cycles.
   * - ``LEAD``
     - 4,096 cycles
     - A release can wait behind a 1,522-byte frame in the frame stage (766 core cycles), then take the engine's budget, at most 78 core cycles for a 128-byte header, and write its own frame in 766 cycles, patches included. With the commit crossing and the lag of ``C_core`` this stays below 3,300 transmit cycles, a margin of 1.24. ``LEAD`` plus 12 is far below an epoch, so a frame launched at its due time never waits for its entry.
   * - ``K``
     - 8,192 cycles
     - The start reaches the slices within 64 cycles of the trigger, the heap is built within 2,048 core cycles (4,096 transmit cycles), and the first frame then commits within 1,800 cycles. This is 5,960 cycles, a margin of 2,232. Because ``K`` exceeds ``LEAD`` plus the delivery time, a start that arrives in time is never ignored.
   * - ``P``
     - 4 cycles
     - The MAC compares ``C`` with ``launch - 1`` in the cycle before the launch and registers the result, so the frame starts from a flag. The four registers from the launch cycle to the pins are then the sequencer, two byte registers and the ODDRX1F. The first octet after the SFD follows 8 cycles later.
   * - Frame ring
     - 1,024 words
     - A 1,522-byte frame followed by a 64-byte and another 1,522-byte frame needs 380 + 15 + 380 = 775 words without the FCS. With two halves the third frame could only be written once the first had been read out, less than 100 cycles before its launch, while writing it takes 760 cycles. The ring holds all three at once.
