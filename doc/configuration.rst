Stream configuration file
=========================

A configuration is a text file that the model, the register image generator and the testbench all read. Each line holds one statement. A ``#`` starts a comment that runs to the end of the line, and blank lines are ignored. Numbers are decimal or hexadecimal with ``0x``. Every refused configuration gives a message with the file name, the line and the rule that it breaks.

Statements
----------

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``start TIME_NS [ports MASK]``
     - timed start at ``S = TIME_NS`` for the ports in ``MASK`` (default 0xFF), required
   * - ``run CYCLES``
     - the testbench and the model cover ``CYCLES`` transmit cycles after the start cycle, required
   * - ``cycle_preset C``
     - the value of ``C`` at power-up in the testbench (default 0)
   * - ``port P``
     - the following ``seed`` and ``ifg_extra`` statements are for port ``P``
   * - ``seed Z1 Z2 Z3 Z4``
     - random generator seeds of the port (default 2 8 16 128)
   * - ``ifg_extra CYCLES``
     - extra gap of the port, 16 bits (default 0)
   * - ``stream P S``
     - opens stream ``S`` of port ``P``; the statements up to ``end`` belong to it
   * - ``interval CYCLES``
     - interval in 24.16 fixed point, written as a decimal number that is rounded to the nearest 2^-16 cycle with ties rounded up, or as a hexadecimal integer
   * - ``offset CYCLES``
     - start offset, 32 bits (default 0)
   * - ``length fixed L``, ``length stepped MIN MAX STEP``, ``length random MIN MAX``
     - length mode
   * - ``payload pattern WORD``, ``payload increment``, ``payload prbs31``
     - payload mode (default ``pattern 0``)
   * - ``headers ipv4|ipv6 vlan N udp|tcp|none``
     - the structure of the template; ``N`` is 0, 1 or 2
   * - ``template HEX...``
     - template bytes, each token one or more hexadecimal pairs; several lines append
   * - ``counter offset O width W step S count N``
     - counter with a step from -2^31 to 0xFFFFFFFF; ``count 0`` runs free
   * - ``random offset O width W [range R]``
     - ranged random, or whole-field random without ``range`` or with ``R = 2^W``
   * - ``list offset O width W values V...``
     - list of values, hexadecimal or decimal, continued on lines that begin with ``values`` and directly follow the ``list`` line or another ``values`` line
   * - ``rx P map TX_PORT STREAM SET``
     - receiver ``P`` counts stream ``STREAM`` of transmit port ``TX_PORT`` in counter set ``SET`` (tag map entry ``128 x TX_PORT + STREAM``)
   * - ``rx P window NS``
     - ``LATENCY_WINDOW`` of receiver ``P`` in ns, 32 bits (default 1,000,000,000)
   * - ``disable``
     - the stream is configured but not enabled
   * - ``end``
     - closes the stream
   * - ``tb ...``
     - testbench directive, ignored by the model and the image generator

The L4 offset is derived from the template: ``l3 + 4 * IHL`` for IPv4 and ``l3 + 40`` for IPv6. The generator checks the template against the ``headers`` statement: the EtherType of each VLAN tag (0x8100 or 0x88A8), the EtherType after the tags (0x0800 for IPv4, 0x86DD for IPv6), the IP version, IHL of 5 to 15, the protocol or next header (17 for UDP, 6 for TCP) and, for TCP, a data offset of at least 5 that fits the header. Checksum and length fields in the template are ignored.

Refusals
--------

The generator refuses, among others: a missing ``start`` or ``run``, a stream or port number out of range, a stream opened twice, a second ``headers``, ``interval``, ``offset``, ``length`` or ``payload`` statement in one stream, a template longer than 128 bytes or shorter than its headers, a length out of 64 to 1,522 (fixed, stepped or random) or below ``H + 16``, overlapping fields or fields out of offset order, a field beyond the header, over a length or checksum field or over the IPv4 version and IHL byte, a width out of 1 to 128, a counter count above its period, a ranged random range of 0, above ``2^W`` or above 2^64 without being the whole field, an empty list, a list value wider than its field, ``values`` that does not directly follow ``list`` or ``values``, more modifiers than eight, a modifier RAM that does not hold the port's descriptors, blocks and lists, seeds below their minimum, ``ifg_extra`` above 16 bits, ``offset`` above 32 bits, an interval outside 24.16 or one that rounds to zero, a start mask of zero, a start cycle below ``cycle_preset + K + 64``, an ``rx`` statement whose receiver, transmit port, stream or counter set is out of range, a tag mapped twice on one receiver, a window above 32 bits or given twice for one receiver, and an ``rx`` statement inside a stream.

Register image
--------------

``tgen_model image CONFIG`` writes the register writes that load the configuration, one per line as ``ADDRESS DATA`` with six and eight lowercase hexadecimal digits (``%06x %08x``), port by port. The writes of ``START_TIME_LO``, ``START_TIME_HI`` and ``START`` always come last, even when they are zero. Other words that stay at their reset value are left out.

The modifier RAM of each port is laid out from address 0: first each stream's descriptors in stream order, then each modifier's block, then each list's entries. A stream without modifiers gets descriptor pointer 0, and a whole-field random modifier, which has no block, gets block pointer 0. ``ENGINE_L4`` holds the derived offset also when the L4 kind is none. A free-running counter gets no ``last`` words, and the image never writes current values or list indices. Each port's writes end with its receiver's ``LATENCY_WINDOW``, when it differs from 1 s, and its mapped tag map entries in tag order (``0x40000 + t``, with bit 7 set above the counter set).

Expected frames
---------------

``tgen_model frames CONFIG`` writes every frame whose launch cycle lies before the start cycle plus ``run``, one per line, port by port in launch order::

    PORT STREAM SEQ LAUNCH STAMP LENGTH HEXBYTES

``LAUNCH`` is the launch cycle in decimal, ``STAMP`` the 32-bit stamp as eight lowercase hexadecimal digits and ``HEXBYTES`` the whole frame in lowercase hexadecimal, FCS included. The other fields are decimal.

Expected counters
-----------------

``tgen_model receive CONFIG LOG`` reads a log of received frames and prints the counters that the receivers must show afterwards, starting from cleared counters. The log has one frame per line, in the order of arrival at each receiver::

    PORT CYCLE FLAGS HEXBYTES

``PORT`` is the receiver (0 to 7) and ``CYCLE`` the extended receive cycle of the frame in decimal. ``FLAGS`` is ``-`` or a comma-separated list of ``er`` (RX_ER seen), ``drop`` (dropped in the receive FIFO), ``lost`` (lost whole in the receive FIFO) and ``clear`` (its event reached the counter unit while ``RX_CLEAR`` ran). ``HEXBYTES`` is the frame after the SFD, FCS included, in lowercase hexadecimal, and ``-`` for an empty frame. Blank lines and ``#`` comments are ignored.

The model classifies each frame as the specification's section Receive path gives, with the configuration's tag maps and windows. The receive time is ``time(CYCLE)`` at the nominal rate, ``8 x CYCLE`` ns, as for the stamps of ``tgen_model frames``. Lost frames are counted in ``RX_DROPPED`` with the next frame of their receiver that is not lost, at most three of them for each such frame, so lost frames at the end of the log are not counted. The other flags and the bytes of a lost frame are not used. A ``clear`` flag changes only how a good frame is counted, and the model clears nothing.

The output has, for each receiver in turn, nine lines for its counters in the order of their addresses, and then one line for each counter set that has taken a frame, in set order::

    PORT NAME VALUE
    PORT set SET frames F bytes B lost L late T duplicates D latency_min N latency_max X latency_sum U next_seq E seq_window W

``NAME`` is the register name (``RX_FRAMES``, ``RX_FCS_ERRORS``, ``RX_RUNTS``, ``RX_OVERSIZE``, ``RX_ER_FRAMES``, ``RX_DROPPED``, ``RX_UNSIGNED``, ``RX_UNMAPPED``, ``RX_OUTSIDE_WINDOW``). Every value is decimal and wraps at its field's width, except that ``L`` is signed and ``W`` is written as eight lowercase hexadecimal digits. The lines of all eight receivers are printed even when a receiver took no frame, so two outputs compare line by line as text. A malformed log line is refused with the file name and line, and exit status 2.

Checking
--------

``tgen_model check CONFIG`` reads the configuration and prints nothing when it is accepted. Every command prints the refusal message and exits with status 2 when the configuration is refused.
