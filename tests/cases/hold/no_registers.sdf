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
        (INTERCONNECT start\$tr_io/O invert_LUT4_Z/A (800:900:1000) (800:900:1000))
        (INTERCONNECT invert_LUT4_Z/F done\$tr_io/I (900:1000:1100) (900:1000:1100))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE invert_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (200:218:236) (200:218:236))
      )
    )
    )
)
