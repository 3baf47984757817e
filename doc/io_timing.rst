I/O timing
==========

Every external interface of the generator is either source-synchronous (RGMII), system-synchronous to a clock from the other device (the USB FIFO bridge), slow enough to be timed in whole core cycles (MDIO), or asynchronous and synchronized on entry (10 MHz, PPS, reset button). The budgets below give the period, the launch and capture edges, each delay term with its value and source, and the margin that is left.

Figures come from four kinds of source, marked in the tables:

- **D**, derived from the design (PLL settings, register counts in the RTL).
- **T**, reported by nextpnr-ecp5 for the speed 7 device.
- **S**, a published standard, cited by title and section.
- **A**, assumed. No tool in the flow gives these figures, and each must be checked against the data sheet of the part or a board measurement.

Tool figures
------------

The T figures come from a small routed probe that places port 0 and the bridge on their sites in ``constraints/tgen.lpf`` with the PLL settings of ``clock_reset``. The probe is not part of the tree. Once the whole image is routed, the same figures are read from its nextpnr report (``--report`` with ``--detailed-timing-report``) and replace these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Replaced by
   * - T1, register clock to output (TRELLIS_FF)
     - 0.46
     - cell delay in the routed report
   * - T2, input pad to fabric register, routing
     - 1.04 to 2.47
     - ``<async> -> usb_clk`` path and net delays of ``usb_data``, ``usb_rxf_n``, ``usb_txe_n``
   * - T3, fabric register to output pad, routing
     - 1.78 to 1.86
     - ``usb_clk -> <async>`` path and net delays of ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``, ``usb_data``
   * - T4, register setup at a fabric flop
     - 0.00
     - setup figure of the capturing flop

nextpnr ends every I/O path at the IOLOGIC or the pad buffer. It gives the pad buffers, the ODDRX1F and IDDRX1F pad delays and the global clock network no delay of their own (0.25 ns from a clock pin to its global buffer and 0 ns across the network), so those terms are assumed below and cannot be replaced by its report.

Assumed figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Used in
   * - A1, phase error between PLL outputs CLKOP and CLKOS, static offset and jitter
     - ±0.20
     - RGMII transmit
   * - A2, skew between clk_tx and clk_txc at the IOLOGIC of one bank
     - ±0.20
     - RGMII transmit
   * - A3, output delay mismatch between pins of one port (same standard, drive and slew)
     - ±0.10
     - RGMII transmit
   * - A4, duty-cycle distortion of a DDR output, per half period
     - ±0.15
     - RGMII transmit
   * - A5, board skew between an RGMII clock and its data
     - ±0.10
     - RGMII transmit and receive
   * - A6, global clock insertion from a PCLKT pin to a register
     - 2.50 to 4.00
     - bridge
   * - A7, LVCMOS33 input buffer
     - 0.80 to 1.20
     - bridge
   * - A8, LVCMOS33 output buffer at 8 mA, fast slew
     - 1.50 to 2.50
     - bridge
   * - A9, bridge output (data, RXF#, TXE#) after CLKOUT
     - 1.00 to 7.15
     - bridge
   * - A10, bridge setup and hold of RD#, WR#, OE# and data before CLKOUT
     - 8.00 and 0.00
     - bridge
   * - A11, board flight of CLKOUT to the FPGA and back to the bridge
     - 0.60 to 1.20
     - bridge
   * - A12, board skew between a bridge output and CLKOUT at the FPGA
     - ±0.20
     - bridge
   * - A13, window at the pins of an IDDRX1F whose data passes a DELAYG in SCLK_CENTERED mode
     - 0.60 setup, 0.60 hold
     - RGMII receive
   * - A14, window at the pin of an IOLOGIC input register behind a DELAYG in SCLK_ZEROHOLD mode
     - 2.50 setup, 0.00 hold
     - bridge
   * - A15, IOLOGIC output register, clock to pad including the buffer
     - 2.00 to 3.00
     - bridge

RGMII transmit
--------------

The VCO runs at 25 MHz x 5 (CLKFB_DIV) x 4 (CLKOP_DIV) = 500 MHz, so one VCO cycle is 2 ns. CLKOP and CLKOS both divide by 4 to 125 MHz, and CLKOS has one more coarse phase step (CPHASE 4 against 3), which puts clk_txc exactly one VCO cycle, 2 ns or 90 degrees, behind clk_tx. TXD and TX_CTL change on both edges of clk_tx from their ODDRX1F, and TXC is an ODDRX1F on clk_txc driving 1 then 0, so each TXC edge falls in the middle of a 4 ns data half period. The PHYs add no transmit delay.

Launch is each edge of clk_tx at the ODDRX1F. Capture is the TXC edge 2 ns later at the PHY. The fabric paths into the ODDRX1F inputs are ordinary clk_tx paths that nextpnr checks.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - TXC edge one VCO cycle after the data edge, in a 4 ns half period
     - 2.00
     - 2.00
     - D
   * - PLL phase error (A1)
     - -0.20
     - -0.20
     - A
   * - Clock network skew (A2)
     - -0.20
     - -0.20
     - A
   * - Duty-cycle distortion (A4)
     - -0.15
     - -0.15
     - A
   * - Output mismatch (A3)
     - -0.10
     - -0.10
     - A
   * - **At the FPGA pins**
     - **1.35**
     - **1.35**
     -
   * - Required at the transmitter, TsetupT and TholdT
     - 1.20
     - 1.20
     - S
   * - **Margin at the FPGA pins**
     - **0.15**
     - **0.15**
     -
   * - Board skew (A5)
     - -0.10
     - -0.10
     - A
   * - Required at the PHY, TsetupR and TholdR
     - 1.00
     - 1.00
     - S
   * - **Margin at the PHY pins**
     - **0.25**
     - **0.25**
     -

The S figures are those of the Reduced Gigabit Media Independent Interface (RGMII) specification, version 2.0, section Timing Specifics, for the version with internal delay. The margins are small and symmetric because the 2 ns phase centres the clock. If a board measurement shows the eye off centre, CLKOS_FPHASE moves TXC in steps of one eighth of a VCO cycle (0.25 ns) without any other change.

RGMII receive
-------------

Each PHY is strapped for its internal receive delay, so RXC arrives centred on RXD and RX_CTL. RXC enters on a PCLKT pin of the port's own bank and clocks the port's IDDRX1F inputs through the global network. The clock is 125 MHz from the PHY (8 ns, 4 ns per half period) and is never compared with clk_tx in the timing analysis.

Launch is each RXC edge at the PHY. Capture is the same RXC edge at the IDDRX1F.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Window guaranteed by the PHY, TsetupT and TholdT
     - 1.20
     - 1.20
     - S
   * - Board skew (A5)
     - -0.10
     - -0.10
     - A
   * - **At the FPGA pins**
     - **1.10**
     - **1.10**
     -
   * - Required by the IDDRX1F behind a DELAYG in SCLK_CENTERED mode (A13)
     - 0.60
     - 0.60
     - A
   * - **Margin**
     - **0.50**
     - **0.50**
     -

Note that the capture only closes with the DELAYG on every RXD and RX_CTL input. Without it, the clock insertion delay (A6) moves the sampling point 2.5 to 4.0 ns after the RXC edge at the pin, which is past the end of the 1.10 ns hold window, so the IDDRX1F would sample during or after the next data transition. The receive MAC therefore places a DELAYG in SCLK_CENTERED mode, with ``DEL_VALUE = "DELAY0"`` so that nextpnr keeps the mode's 39 taps, in front of each IDDRX1F data input, and the packer places all 40 of them in the I/O cells of their pins. nextpnr gives the DELAYG and IDDRX1F no delay of their own, and the image has not been routed, so this budget rests on the assumed figures.

USB FIFO bridge
---------------

The bridge drives CLKOUT at 60 MHz (16.67 ns) into PCLKT0_0. Its data, RXF# and TXE# change after each rising edge of CLKOUT, and it samples RD#, WR#, OE# and data from the FPGA at the next rising edge. Both directions are therefore timed from one rising edge of CLKOUT at the bridge to the next. The bridge figures (A9, A10) are typical of 245-style bridges and must be replaced by those of the chosen part.

``host_bridge`` registers every bridge pin in its I/O cell. RXF#, TXE# and the data pass a DELAYG in SCLK_ZEROHOLD mode into IFS1P3BX and IFS1P3DX registers, and RD#, WR#, OE# and the data leave from OFS1P3BX and OFS1P3DX registers, so the IOLOGIC columns below apply. The packer places all 13 of them in the SIOLOGIC of their pins. Because the sampled RXF# and TXE# reach the parser one cycle after the edge at which the bridge acted on RD# and WR#, the bridge drives RD# and WR# low only every other cycle, and each transfer is confirmed or refused by the sampled flag before the next one is offered. This halves the bridge's rate to one byte per two CLKOUT cycles (30 MB/s), far above what the register traffic needs. The data pins' output enable stays a fabric register, which is timed with a whole cycle of turnaround in each direction.

Input path (bridge to FPGA)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Fabric register, setup (ns)
     - Fabric register, hold (ns)
     - IOLOGIC register, setup (ns)
     - IOLOGIC register, hold (ns)
     - Source
   * - Period of CLKOUT
     - 16.67
     -
     - 16.67
     -
     - D
   * - Bridge output (A9)
     - -7.15
     - 1.00
     - -7.15
     - 1.00
     - A
   * - Board skew to CLKOUT (A12)
     - -0.20
     - -0.20
     - -0.20
     - -0.20
     - A
   * - Input buffer (A7)
     - -1.20
     - 0.80
     -
     -
     - A
   * - Pad to register (T2)
     - -2.47
     - 1.04
     -
     -
     - T
   * - Register setup (T4)
     - 0.00
     -
     -
     -
     - T
   * - Clock insertion at the capture register (A6)
     - 2.50
     - -4.00
     -
     -
     - A
   * - Window at the pin with zero-hold delay (A14)
     -
     -
     - -2.50
     - 0.00
     - A
   * - **Margin**
     - **8.15**
     - **-1.36**
     - **6.82**
     - **0.80**
     -

Output path (FPGA to bridge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - Fabric register, setup (ns)
     - Fabric register, hold (ns)
     - IOLOGIC register, setup (ns)
     - IOLOGIC register, hold (ns)
     - Source
   * - Period of CLKOUT
     - 16.67
     -
     - 16.67
     -
     - D
   * - CLKOUT flight and return (A11)
     - -1.20
     - 0.60
     - -1.20
     - 0.60
     - A
   * - Clock insertion at the launch register (A6)
     - -4.00
     - 2.50
     - -4.00
     - 2.50
     - A
   * - Register clock to output (T1)
     - -0.46
     - 0.46
     -
     -
     - T
   * - Register to pad (T3)
     - -1.86
     - 1.78
     -
     -
     - T
   * - Output buffer (A8)
     - -2.50
     - 1.50
     -
     -
     - A
   * - IOLOGIC register to pad (A15)
     -
     -
     - -3.00
     - 2.00
     - A
   * - Bridge setup and hold (A10)
     - -8.00
     - 0.00
     - -8.00
     - 0.00
     - A
   * - **Margin**
     - **-1.35**
     - **6.84**
     - **0.47**
     - **5.10**
     -

With fabric registers, the input hold and the output setup both fail on the assumed figures. The input hold stays positive only while the clock insertion (A6) is below 2.64 ns, and the output setup only while it is below 2.65 ns. Both directions are therefore registered in IOLOGIC, with the inputs behind a DELAYG in SCLK_ZEROHOLD mode. The output setup margin of 0.47 ns is then the smallest of the bridge, so A6, A8, A9 and A10 are the first bridge figures to confirm. If they do not hold, the outputs can be launched from a PLL copy of CLKOUT shifted earlier, because the design uses only one of the four PLLs.

MDIO
----

Each MDIO master runs in clk_core (16 ns). MDC rises when the phase counter reaches 13 and falls when it reaches 24, so it is high for 11 and low for 14 core cycles of a 25-cycle, 400 ns period. MDIO is driven one core cycle after MDC falls and the PHY samples it when MDC rises. For a read, the synchronized MDIO input is taken in the cycle in which MDC next rises, and the two synchronizer flops make it the pin value of two cycles earlier.

.. list-table::
   :header-rows: 1

   * - Term
     - Value (ns)
     - Required (ns)
     - Margin (ns)
     - Source
   * - MDC period
     - 400
     - 400 minimum
     - 0
     - D, S
   * - MDC high and low
     - 176 and 224
     - 160 minimum
     - 16
     - D, S
   * - MDIO setup before MDC rises, station driving
     - 208
     - 10
     - 198
     - D, S
   * - MDIO hold after MDC rises, station driving
     - 192
     - 10
     - 182
     - D, S
   * - PHY output sampled after the MDC rising edge that launched it
     - 368
     - 300 maximum
     - 68
     - D, S
   * - PHY output held until the sample, before the next MDC rise
     - 32
     - 0
     - 32
     - D, S

The S figures are from IEEE 802.3, clause 22.2.2.13 (MDC) and clause 22.3.4 (MDIO timing relationship to MDC). Pad, board and synchronizer terms are each below 5 ns, far inside every margin, so they are not listed.

Asynchronous inputs
-------------------

The 10 MHz reference and PPS each pass two flops of ``sync_bit`` into clk_tx. An edge is dated one cycle late at most, so an event is referred to the pins within one 8 ns cycle. A level must last longer than one clk_tx cycle plus the flop's capture window to be seen, which the 50 ns phases of the 10 MHz input meet. We assume a PPS pulse of at least 1 us (A), which is shorter than any common PPS source.

The reset button is low active. It asserts por asynchronously in every domain and its release passes the three flops of ``reset_sync`` in each domain. The button is not debounced, because a bounce only asserts por again.

Outputs without a timing relation
---------------------------------

The LEDs, the PHY resets and SIWU# are driven from clk_core or usb_clk registers and have no timing requirement at the far end. A LED change that is a few nanoseconds late cannot be seen, and the PHY reset is held for milliseconds.

What was not run
----------------

- The whole image has not been routed since the receive path went in, so no T figure is from the final placement.
- The receive path's IDDRX1F and DELAYG inputs are built and packed in their I/O cells, but nextpnr gives them no delay and the image has not been routed, so their budget rests on assumed figures.
- nextpnr gives the IOLOGIC registers and the DELAYG no delay of their own, so the bridge's IOLOGIC columns rest on the assumed figures A14 and A15 alone.
