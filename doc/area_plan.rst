Area plan
=========

The first build of the transmit path packed to 77,099 COMB cells (92% of 83,640) at commit 63e0abb, before the receive path. At that fill router2 diverged, router1 took up to 100 minutes and clk_tx missed 125 MHz. The whole image, receive path included, must now pack into at most 71,000 COMB cells (85%) in ``make pack``. We get there by changing the structure of the units that came out at about twice their estimates, not by removing function. Every function of the requirements stays: 128 streams per port, templates of 128 bytes, eight modifiers per stream of 1 to 128 bits of every kind, every length and payload mode, the timed start and the reference loop.

Two changes of the plan make room for serial structures. The shortest frame is 64 bytes, the IEEE 802.3 minimum, so the engine's interval is 40 core cycles for every stream whose header is 48 bytes or shorter. The time base has a whole epoch of 2^17 transmit cycles for its loop arithmetic.

Budgets
-------

COMB counts a CCU2C as two cells and a distributed RAM as nextpnr packs it. The first column is the packed share of each unit at 63e0abb (out of context for the engine, the scheduler and the time base).

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - At 63e0abb
     - Budget
     - Image
   * - Modifier engine
     - 8
     - 4,764
     - 3,200
     - 25,600
   * - Stream scheduler
     - 8
     - 2,467
     - 1,500
     - 12,000
   * - Frame stage, ring, transmit MAC, time converter
     - 8
     - about 1,400
     - 1,400
     - 11,200
   * - Slice input registers and decode
     - 8
     - about 250
     - 250
     - 2,000
   * - Receive MAC and FIFO
     - 8
     - not built
     - 350
     - 2,800
   * - Signature checker
     - 8
     - not built
     - 500
     - 4,000
   * - Tag map, counter sets, receive registers
     - 8
     - not built
     - 450
     - 3,600
   * - Time base
     - 1
     - 2,718
     - 1,500
     - 1,500
   * - Bridge, bus fabric, global registers, PHY management, resets
     - 1
     - about 3,400
     - 3,400
     - 3,400
   * - Total
     -
     -
     -
     - 66,100

The total leaves 4,900 cells (7%) for the packer's own cells and for what the budgets miss. The receive path gets 1,300 cells per port against the requirement's estimate of 1,100, because its FIFO and counter memories are fixed and its checker parses two header families.

Structures
----------

Modifier engine
~~~~~~~~~~~~~~~

- The datapath works on one 32-bit lane per cycle and is shared by the eight modifiers of a stream. A field of ``w`` bits takes ``ceil(w / 32)`` lanes, plus one where it crosses a word boundary. A 48-byte header holds at most 384 modified bits, so a frame needs at most 12 + 8 = 20 lane steps.
- The lane steps of a frame overlap the template fetch of the next (12 words for a 48-byte header), and the read-modify-write of a state follows its lane by a fixed number of cycles, so a repeated stream forwards its state from the write-back register. With a pipeline of about ten cycles this fits 40 cycles with a few to spare.
- The random unit keeps the combined Tausworthe generator of the model, drawn in frame order, and multiplies the random word by the range on fewer multipliers, one partial product per cycle, because a ranged field has a whole frame interval for its product.
- The descriptor fetch reads one descriptor word per cycle from the modifier RAM instead of a wide register set.

Stream scheduler
~~~~~~~~~~~~~~~~

- A release may follow the last after 28 core cycles. The due advance of 64.16 bits is done four or eight bits a cycle on one adder during the frame interval, ahead of the reinsertion that needs it.
- The heap compares its keys on one comparator per sift step, and the sift steps share one node path through the table RAM.
- Host reads are answered between walk steps with a fixed share, so a heap build under host reads keeps a bound below 2,048 core cycles, which ``K`` assumes.

Time base
~~~~~~~~~

- The per-pulse and per-window arithmetic, the PI loop and the rate and phase registers use one shared serial adder, because the loop runs once an epoch.
- The time of a cycle is formed from the epoch entry, ``T_k + (c mod 2^17) x R_k``, where it is needed, and not kept in per-cycle accumulators.
- The register read and write muxes are serial through one shift register.
- The transmit-domain and core-domain resets are retimed by two flops inside the unit, as in the slices.

Slice
~~~~~

- One time converter per slice serves the transmit stamp and the receive latency. A conversion takes five cycles and each side needs one per frame, so the two share it with priority to the transmit stamp.
- The slice decodes the port window once and registers one select per unit, so each unit's own decode sees a registered select and the low address bits.

The structure of each unit as built, with its cycle budget, is in the specification.

Outcome
-------

As built, the image packs to 74,118 COMB cells (88%) at commit 2b8f749, above the limit of 71,000. The scheduler (1,465), the receive MAC and FIFO (217) and the signature checker (330) are within their budgets. The engine (4,095), the time base (1,985), the counter unit (986) and the frame stage with its converter (889) are not. The lane-serial engine gained less than planned, because its random unit must still draw one 32-bit digit a cycle to fit the 22 draws of a 64-byte frame in 40 cycles, and the receive FIFO moved into an EBR instead of distributed RAM. ``runs/2026-12-22-area-redesign-and-receive-path.md`` gives every figure with its command.
