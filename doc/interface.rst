Interface
=========

This document gives what is seen at the pins and in the registers. The design behind it is in the specification.

Top-level ports
---------------

Sites come from the pin plan in ``constraints/tgen.lpf``, which the pin check compares against the Trellis database for the LFE5U-85F in the CABGA554 package.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Bank
     - I/O standard
     - Function
   * - ``clk_25m``
     - 1
     - in
     - 1
     - LVCMOS33
     - oscillator, URC_GPLL1T_IN
   * - ``ref_10m``, ``pps_in``
     - 1, 1
     - in
     - 1
     - LVCMOS33
     - station reference and pulse per second
   * - ``rst_btn_n``
     - 1
     - in
     - 1
     - LVCMOS33
     - reset button, low active
   * - ``led``
     - 16
     - out
     - 1
     - LVCMOS33
     - ``led[2p]`` port p transmit activity, ``led[2p+1]`` port p receive activity
   * - ``usb_clk``
     - 1
     - in
     - 0
     - LVCMOS33
     - bridge CLKOUT, 60 MHz, PCLKT0_0
   * - ``usb_data``
     - 8
     - inout
     - 0
     - LVCMOS33
     - bridge data
   * - ``usb_rxf_n``, ``usb_txe_n``
     - 1, 1
     - in
     - 0
     - LVCMOS33
     - receive data available, transmit space available
   * - ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_siwu_n``
     - 1 each
     - out
     - 0
     - LVCMOS33
     - read strobe, write strobe, output enable, send immediate
   * - ``rgmii_txc``, ``rgmii_tx_ctl``
     - 8, 8
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - transmit clock and control, one per port
   * - ``rgmii_txd``
     - 8 x 4
     - out
     - 7, 6, 2, 3
     - LVCMOS25
     - transmit data
   * - ``rgmii_rxc``
     - 8
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - receive clock on a PCLKT pin
   * - ``rgmii_rx_ctl``, ``rgmii_rxd``
     - 8, 8 x 4
     - in
     - 7, 6, 2, 3
     - LVCMOS25
     - receive control and data
   * - ``mdc``, ``mdio``
     - 2, 2
     - out, inout
     - 6, 3
     - LVCMOS25
     - management of the left (index 0) and right (index 1) PHYs
   * - ``phy_rst_n``
     - 8
     - out
     - 6, 3
     - LVCMOS25
     - PHY resets, ports 0 to 3 in bank 6, ports 4 to 7 in bank 3

Ports 0 and 1 are in bank 7, ports 2 and 3 in bank 6, ports 4 and 5 in bank 2 and ports 6 and 7 in bank 3, each port's twelve RGMII signals in one bank. TXD and TX_CTL carry bits [3:0] and TX_EN on the rising edge of TXC and bits [7:4] and TX_EN xor TX_ER on the falling edge. TXC leaves 2 ns after the data edges.

Host protocol
-------------

The bridge is a 245-style synchronous FIFO clocked by ``usb_clk``. Every command has a response, and the host sends the next command after the response has arrived.

Command
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - sync, 0xA5
   * - 1
     - tag, echoed in the response
   * - 2
     - operation: 0x01 write, 0x02 read, 0x0F bridge reset
   * - 3
     - word count minus 1 (0 to 15)
   * - 4 to 6
     - word address [23:16], [15:8], [7:0]
   * - 7 to 7+4N-1
     - write only: N data words, most significant byte first
   * - last
     - CRC-8 of bytes 1 to the byte before it

The CRC-8 has polynomial 0x07, initial value 0, no reflection and no final XOR, so the CRC of the ASCII string ``123456789`` is 0xF4. A multi-word command accesses consecutive addresses, and the address wraps from 0xFFFFFF to 0. Only a write carries data words, so a read, a bridge reset and an unknown operation are all 8-byte commands.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Byte
     - Contents
   * - 0
     - sync, 0x5A
   * - 1
     - tag of the command
   * - 2
     - status
   * - 3
     - word count minus 1 of the command
   * - 4 to 4+4N-1
     - read only, and absent when the status is 0x10 or 0x11: N data words, most significant byte first, zero for a word that failed
   * - last
     - CRC-8 of bytes 1 to the byte before it

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0x00
     - every word succeeded
   * - 0x01
     - a word was at an unmapped address
   * - 0x02
     - a word's target was in reset
   * - 0x03
     - a word was refused
   * - 0x10
     - CRC error, nothing was executed
   * - 0x11
     - unknown operation, nothing was executed

The status is that of the first word that failed. Every word of a command is attempted. A byte other than 0xA5 while the bridge waits for a command is counted in ``BRIDGE_SYNC_ERRORS`` and skipped. A command that is not complete 10 ms (600,000 ``usb_clk`` cycles) after its sync byte is dropped without a response and counted in ``BRIDGE_TIMEOUTS``. A command with a bad CRC gets a response with status 0x10 and is counted in ``BRIDGE_CRC_ERRORS``. The bridge reset command is answered and then resets the clk_host domain. After the last byte of every response ``usb_siwu_n`` is pulled low for one ``usb_clk`` cycle.

Register map
------------

Addresses are 24-bit word addresses of 32-bit registers. ``addr[23:20]`` selects the window: 0 is global and 1 to 8 are ports 0 to 7. An address that no register decodes returns ``UNMAPPED`` and reads 0. Unused bits of a register read 0 and are ignored on a write. A read of a write-only register returns 0 with status OK.

Global control (0x000000)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000000
     - ``ID``
     - R
     - 0x54470100
     - product and version
   * - 0x000001
     - ``CONFIG``
     - R
     - 0x00800008
     - [7:0] ports, [31:16] streams per port
   * - 0x000002
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x000004
     - ``RESET_REQUEST``
     - W
     - 0
     - [0] rst_core, [1] rst_tx, [15:8] rst_rx of each port; a written 1 asserts the reset once the write has been carried out, which can be before its response has been sent, and holds it for 16 cycles of its domain, and its release then takes 3 more cycles; the bridge and the global registers are reset by por alone, so the response is never lost
   * - 0x000005
     - ``RESET_STATUS``
     - R
     - 0x0000FF00
     - [0] core, [1] tx, [15:8] rx domains in reset
   * - 0x000008
     - ``BRIDGE_CRC_ERRORS``
     - R
     - 0
     - commands dropped for a bad CRC
   * - 0x000009
     - ``BRIDGE_TIMEOUTS``
     - R
     - 0
     - commands dropped after 10 ms
   * - 0x00000A
     - ``BRIDGE_SYNC_ERRORS``
     - R
     - 0
     - bytes skipped while waiting for a sync byte
   * - 0x000010
     - ``LED_CONTROL``
     - RW
     - 0
     - [15:0] force the LED on, [31:16] force the LED off, which wins over force on

Time base (0x000100)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000100
     - ``TIME_SNAPSHOT``
     - W
     - 
     - any write copies ``C`` and ``time(C)`` into the snapshot
   * - 0x000101, 0x000102
     - ``SNAP_CYCLE_LO``, ``SNAP_CYCLE_HI``
     - R
     - 0
     - snapshot of ``C``
   * - 0x000103, 0x000104
     - ``SNAP_TIME_LO``, ``SNAP_TIME_HI``
     - R
     - 0
     - snapshot of the time, integer ns
   * - 0x000105
     - ``SNAP_TIME_FRAC``
     - R
     - 0
     - snapshot of the time, 2^-32 ns
   * - 0x000108, 0x000109
     - ``START_TIME_LO``, ``START_TIME_HI``
     - RW
     - 0
     - start time ``S`` in ns; an armed start is compared with ``START_TIME`` as it stands, so a write moves it, and both words are written only while no start is armed
   * - 0x00010A
     - ``START``
     - W
     - 
     - [7:0] port mask; arms the start, refused while a start is armed or being delivered
   * - 0x00010B
     - ``START_STATUS``
     - R
     - 0
     - [0] armed, [1] delivering, [2] armed while a published time step has not begun
   * - 0x00010C
     - ``STOP``
     - W
     - 
     - [7:0] ports that stop at once; an armed start for them is cancelled, and a ``STOP`` that cancels every port of an armed start disarms it
   * - 0x000110
     - ``RATE``
     - R
     - 0x00000008
     - [3:0] integer ns of the current rate word; a read copies the whole word
   * - 0x000111
     - ``RATE_FRAC``
     - R
     - 0
     - [31:0] fraction of the word copied by the last read of ``RATE``, so ``RATE`` is read first, in the same command or before it
   * - 0x000114
     - ``REF_CONTROL``
     - RW
     - 0
     - [0] steer to the 10 MHz, [1] steer to PPS
   * - 0x000115
     - ``REF_STATUS``
     - R
     - 0
     - [0] locked, [1] 10 MHz lost, [2] PPS lost, [3] holdover

PHY management (0x000200)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000200
     - ``MDIO_COMMAND``
     - W
     - 
     - [15:0] write data, [20:16] register, [25:21] PHY address, [26] read, [27] bus (0 left, 1 right); refused while busy
   * - 0x000201
     - ``MDIO_STATUS``
     - R
     - 0
     - [15:0] read data, [16] busy
   * - 0x000202
     - ``PHY_RESET``
     - RW
     - 0x000000FF
     - [7:0] hold the PHY of each port in reset

Port windows (0x100000 + 0x100000 x p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``addr[19:16]`` selects the region: 0 port registers, 1 stream table, 2 template RAM, 3 modifier RAM, 4 receive tag map. The offsets below are inside a port window.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00000
     - ``PORT_STATUS``
     - R
     - 0x00000004
     - [0] running, [1] epoch table complete, [2] every stream drained
   * - 0x00010 to 0x00013
     - ``STREAM_ENABLE``
     - RW
     - 0
     - one bit per stream, stream 32i+j in bit j of word i
   * - 0x00014 to 0x00017
     - ``STREAM_DRAINED``
     - R
     - all ones
     - one bit per stream
   * - 0x00018
     - ``STOP``
     - W
     - 
     - any write stops this port at once; it cancels no armed start, which runs when it arrives
   * - 0x00020 to 0x00023
     - ``SEED0`` to ``SEED3``
     - RW
     - 2, 8, 16, 128
     - random generator seeds z1 to z4, loaded at each start
   * - 0x00024
     - ``IFG_EXTRA``
     - RW
     - 0
     - [15:0] cycles added to every gap
   * - 0x00025
     - ``ENGINE_MAX_CYCLES``
     - R
     - 0
     - [15:0] largest engine interval between frames with a release waiting, saturating at 0xFFFF and cleared by the release of the first frame of a start
   * - 0x00030, 0x00031
     - ``TX_FRAMES_LO``, ``TX_FRAMES_HI``
     - R
     - 0
     - frames started since rst_tx; a read of ``TX_FRAMES_LO`` copies both words at once and ``TX_FRAMES_HI`` returns the high word of that copy, so the low word is read first
   * - 0x00032
     - ``LATE_FRAMES``
     - R
     - 0
     - frames sent after their launch cycle since rst_tx, copied afresh at each read
   * - 0x10000 + 16s + i
     - stream table
     - RW
     - 0
     - word ``i`` of stream ``s``, as in the specification
   * - 0x20000 + 32s + k
     - template RAM
     - RW
     - 0
     - word ``k`` (bytes 4k to 4k+3) of the template of stream ``s``
   * - 0x30000 + a
     - modifier RAM
     - RW
     - 0
     - word ``a`` (0 to 4,095)

The port registers fare as follows across the resets of the core and transmit domains. The RAMs, seeds and extra gap are configuration and take their reset values only when the device is configured, while the scheduler's registers are cleared, so the host writes ``STREAM_ENABLE`` again before the next start. por resets everything except the stream table, template and modifier RAMs, the seeds, ``IFG_EXTRA`` and the tag map, which take their values only at configuration, and ``LATENCY_WINDOW`` returns to 1 s.

.. list-table::
   :header-rows: 1

   * - Registers
     - rst_core
     - rst_tx
   * - stream table words 0 to 8, template RAM, modifier RAM
     - kept
     - kept
   * - ``SEED0`` to ``SEED3``, ``IFG_EXTRA``
     - kept
     - kept
   * - ``SEQ``, ``CUR_LENGTH``
     - kept until the next start
     - kept until the next start
   * - ``STREAM_ENABLE``, ``PORT_STATUS``, ``STREAM_DRAINED``, ``ENGINE_MAX_CYCLES``, ``DUE_LO``, ``DUE_HI``
     - reset value
     - reset value
   * - ``TX_FRAMES_LO``, ``TX_FRAMES_HI``, ``LATE_FRAMES``
     - kept
     - cleared

Receive registers
~~~~~~~~~~~~~~~~~

These registers belong to the receive path. Offsets are inside a port window, and the counters are those of the port's own receiver.

Every frame is counted in exactly one of ``RX_ER_FRAMES``, ``RX_OVERSIZE``, ``RX_RUNTS``, ``RX_FCS_ERRORS``, ``RX_DROPPED`` and ``RX_FRAMES``, tested in this order as the specification's section Frame classes gives. A frame in ``RX_FRAMES`` is then counted in at most one of ``RX_UNSIGNED``, ``RX_UNMAPPED`` and ``RX_OUTSIDE_WINDOW``, or accepted into the counter set that the tag map names.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00040
     - ``LATENCY_WINDOW``
     - RW
     - 0x3B9ACA00
     - largest accepted latency in ns (1 s at reset)
   * - 0x00041
     - ``RX_CLEAR``
     - W
     -
     - [0] clear every counter set to its empty state, [1] clear the per-port counters
   * - 0x00042
     - ``RX_STATUS``
     - R
     - 1
     - [0] clear running (about 1,030 core cycles, also after por)
   * - 0x00043
     - ``RX_SNAPSHOT``
     - W
     -
     - [6:0] counter set to copy, [31] zero its counts after the copy
   * - 0x00048, 0x00049
     - ``SET_FRAMES_LO``, ``SET_FRAMES_HI``
     - R
     - undefined
     - frames, [39:0] over the two words
   * - 0x0004A, 0x0004B
     - ``SET_BYTES_LO``, ``SET_BYTES_HI``
     - R
     - undefined
     - bytes, [47:0] over the two words
   * - 0x0004C
     - ``SET_LOST``
     - R
     - undefined
     - lost frames, two's complement
   * - 0x0004D
     - ``SET_LATE``
     - R
     - undefined
     - late frames
   * - 0x0004E
     - ``SET_DUPLICATES``
     - R
     - undefined
     - [23:0] duplicate frames
   * - 0x0004F, 0x00050
     - ``SET_LATENCY_MIN``, ``SET_LATENCY_MAX``
     - R
     - undefined
     - ns
   * - 0x00051, 0x00052
     - ``SET_LATENCY_SUM_LO``, ``SET_LATENCY_SUM_HI``
     - R
     - undefined
     - ns, [55:0] over the two words
   * - 0x00053
     - ``SET_NEXT_SEQ``
     - R
     - undefined
     - ``E``, one above the highest sequence seen
   * - 0x00054
     - ``SET_SEQ_WINDOW``
     - R
     - undefined
     - bit ``i`` set when sequence ``E - 1 - i`` has been seen
   * - 0x00060
     - ``RX_FRAMES``
     - R
     - 0
     - good frames, of 64 to 1,522 bytes without RX_ER and with a good FCS, written whole into the receive FIFO and not taken during a clear
   * - 0x00061
     - ``RX_FCS_ERRORS``
     - R
     - 0
     - frames with a bad FCS, and frames without an SFD
   * - 0x00062
     - ``RX_RUNTS``
     - R
     - 0
     - frames of 1 to 63 bytes
   * - 0x00063
     - ``RX_OVERSIZE``
     - R
     - 0
     - frames longer than 1,522 bytes
   * - 0x00064
     - ``RX_ER_FRAMES``
     - R
     - 0
     - frames with RX_ER asserted while RX_DV was high
   * - 0x00065
     - ``RX_DROPPED``
     - R
     - 0
     - frames that the receive FIFO could not take whole, and good frames taken while a clear was running
   * - 0x00066
     - ``RX_UNSIGNED``
     - R
     - 0
     - good frames without a valid signature
   * - 0x00067
     - ``RX_UNMAPPED``
     - R
     - 0
     - signed frames whose tag is not mapped
   * - 0x00068
     - ``RX_OUTSIDE_WINDOW``
     - R
     - 0
     - mapped frames whose latency exceeds ``LATENCY_WINDOW``
   * - 0x40000 + t
     - tag map
     - RW
     - 0
     - entry for tag ``t`` = 128 x transmit port + stream: [6:0] counter set, [7] mapped

The ``SET_*`` words read the last copy made by ``RX_SNAPSHOT`` and are undefined until the first ``RX_SNAPSHOT`` after por. The counter sets, the per-port counters and the tag map keep their contents across rst_rx and rst_core. The per-port counters and the counter sets are cleared by ``RX_CLEAR`` and by por, and the tag map holds 0 after configuration.

Writes that are refused
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Refused when
   * - stream table words 0 to 11 and template RAM of stream ``s``
     - stream ``s`` is not drained
   * - modifier RAM, ``SEED0`` to ``SEED3``, ``IFG_EXTRA``
     - any stream of the port is not drained
   * - stream table words 12 to 15, every read-only register
     - always
   * - ``START``
     - a start is armed or being delivered
   * - ``RX_CLEAR``, ``RX_SNAPSHOT``
     - a clear is running

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write against modifier write-back on one stream
     - cannot occur: the modifier RAM is refused until every stream of the port has drained, which is after its last write-back
   * - a write to a stream that is being disabled
     - refused until ``STREAM_DRAINED`` shows the stream; the first write after that bit is seen is accepted
   * - start against stop against a pending start
     - the global ``STOP`` cancels an armed start for the ports it names, and a port's own ``STOP`` stops the port at once but cancels no armed start, which runs when it arrives; a start already delivered to a port is stopped by a later ``STOP``; a start written while one is armed or being delivered is refused. A global ``STOP`` written while a start is being delivered is answered only after the start has arrived, so the stop reaches the slices after it
   * - a start delivered to a running port
     - the port restarts: the heap is rebuilt and every stream returns to its start state, and frames already released are sent first because ``wire_free`` carries over
   * - any access to a target in reset
     - ``IN_RESET``, no side effect
   * - the first access after a reset ends
     - served normally
   * - ``TIME_SNAPSHOT`` against a read of the snapshot
     - the bus has one request outstanding, so the read returns the copy made by the last completed write
   * - a counter set read while the checker updates it
     - ``RX_SNAPSHOT`` copies the set between two of the checker's updates of that set, so every frame is in the copy wholly or not at all. A snapshot that zeroes the counts loses no frame: each frame is counted either before the copy or after the zeroing. The ``SET_*`` words return the last copy and never change while they are read
   * - the tag map written while traffic for that tag arrives
     - each frame uses the old or the new entry as a whole, so its counts go wholly to one set. A frame whose event reaches the counter unit after the write's answer uses the new entry, and an earlier frame may use either
   * - ``LATENCY_WINDOW`` written while traffic arrives
     - each frame is tested against the old or the new value. A frame whose event reaches the counter unit after the write's answer is tested against the new value
   * - a good frame whose event reaches the counter unit while ``RX_CLEAR`` runs
     - the frame is counted in ``RX_DROPPED`` alone, and no counter set takes it
