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
        (INTERCONNECT \$gbuf\$clk_tx/CLKO count_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT count_q/Q count_q/DI (300:350:400) (300:350:400))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_q)
    (DELAY
      (INCREMENT
        (IOPATH CLK Q (430:477:525) (430:477:525))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (267:285:303))
    )
    )
)
