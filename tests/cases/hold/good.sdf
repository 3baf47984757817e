(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "hold_case")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT clk_25m\$tr_io/O u_pll/CLKI (900:950:1000) (900:950:1000))
        (INTERCONNECT u_pll/CLKOP \$gbuf\$clk_tx/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT u_pll/CLKOS2 \$gbuf\$clk_core/CLKI (150:150:150) (150:150:150))
        (INTERCONNECT usb_clk\$tr_io/O \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKI (1200:1300:1400) (1200:1300:1400))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO count_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_tx/CLKO count_q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO core_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core/CLKO ring.0.0/CLKB (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO host_sync/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$usb_clk\$TRELLIS_IO_IN/CLKO host_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT start\$tr_io/O count_q/M (800:900:1000) (800:900:1000))
        (INTERCONNECT count_q/Q count_q_1_DI_LUT4_Z/A (300:350:400) (300:350:400))
        (INTERCONNECT count_q_1_DI_LUT4_Z/F count_q_1/DI (110:120:130) (110:120:130))
        (INTERCONNECT count_q_1/Q core_q/M (500:600:700) (500:600:700))
        (INTERCONNECT core_q/Q ring.0.0/ADB5 (400:450:500) (400:450:500))
        (INTERCONNECT core_q/Q ring.0.0/ADB6 (420:470:520) (420:470:520))
        (INTERCONNECT ring.0.0/DOB0 host_sync/M (700:800:900) (700:800:900))
        (INTERCONNECT host_sync/Q host_q/M (363:430:498) (363:430:498))
        (INTERCONNECT \$PACKER_GND/F core_q/LSR (1900:2200:2500) (1900:2200:2500))
      )
    )
    )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE u_pll)
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_tx)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$usb_clk\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_25m\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE usb_clk\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE start\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_q_1_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (200:218:236) (200:218:236))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (267:285:303))
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) (267:285:303))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (posedge LSR) (posedge CLK) (0:0:0) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (0:0:0) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE ring.0.0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB0 (5795:5812:5830) (5795:5812:5830))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge ADB5) (posedge CLKB) (205:205:205) (101:101:101))
      (SETUPHOLD (negedge ADB5) (posedge CLKB) (205:205:205) (101:101:101))
      (HOLD (COND CEB (posedge ADB6)) (posedge CLKB) (101:101:101))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host_sync)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE host_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (233:268:303))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (233:268:303))
    )
    )
)
