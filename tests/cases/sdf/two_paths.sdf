(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT ram.mem/DOA0 far_lut/B (900:950:1000) (900:950:1000))
        (INTERCONNECT ram.mem/DOA0 near_lut/A (100:150:200) (100:150:200))
        (INTERCONNECT near_lut/F out_reg_0/DI (300:300:300) (300:300:300))
        (INTERCONNECT near_lut/F far_lut/C (100:100:100) (100:100:100))
        (INTERCONNECT far_lut/F out_reg_1/DI (400:450:500) (400:450:500))
        (INTERCONNECT other_reg/Q far_lut/C (5000:5000:5000) (5000:5000:5000))
        (INTERCONNECT out_reg_1/Q ram.mem/ADA0 (700:700:700) (700:700:700))
      )
    )
  )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE ram.mem)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKA DOA0 (4000:4050:4100) (4000:4050:4100))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge ADA0) (posedge CLKA) (120:125:130) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE near_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (180:180:180) (180:180:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE far_lut)
    (DELAY
      (ABSOLUTE
        (IOPATH B F (180:180:180) (170:175:180))
        (IOPATH C F (180:180:180) (180:180:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE out_reg_0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (210:220:230))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE out_reg_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (50:60:70) (210:220:230))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE other_reg)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (330:360:400) (330:360:400))
      )
    )
  )
)
