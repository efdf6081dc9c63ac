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
        (INTERCONNECT clock_a/CLKO launch_a/CLK (0:0:0) (0:0:0))
        (INTERCONNECT clock_a/CLKO launch_b/CLK (0:0:0) (0:0:0))
        (INTERCONNECT launch_a/Q gate/A (900:950:1000) (900:950:1000))
        (INTERCONNECT launch_b/Q gate/B (1400:1450:1500) (1400:1450:1500))
        (INTERCONNECT gate/F sum\$CCU2_COMB0/A (250:275:300) (250:275:300))
        (INTERCONNECT gate/F far_data/DI (1800:1900:2000) (1800:1900:2000))
        (INTERCONNECT gate/F far_enable/CE (1700:1800:1900) (1700:1800:1900))
        (INTERCONNECT gate/F other_domain/DI (400:450:500) (400:450:500))
        (INTERCONNECT sum\$CCU2_COMB0/FCO sum\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT sum\$CCU2_COMB1/F carry_end/DI (350:375:400) (350:375:400))
        (INTERCONNECT reset_b/Q other_domain/LSR (700:750:800) (700:750:800))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_a)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE launch_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE reset_b)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE gate)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sum\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (144:249:355) (144:249:355))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sum\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI F (179:253:328) (179:253:328))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE carry_end)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE far_data)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE far_enable)
    (TIMINGCHECK
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (0:0:0))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE other_domain)
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (213:222:232))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
  )
)
