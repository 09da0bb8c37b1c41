(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "tests/cases/dq7/trim_routed.py: sdram_dq[7] of the routed image of commit 1bc8caf, seed 2 (CI pack step)")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/Q u_trace.controller.data_pin\[7\].pad/I (2023:2214:2406) (2023:2214:2406))
        (INTERCONNECT u_trace.controller.dq_stage_TRELLIS_FF_Q_22/Q u_trace.controller.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/M (1142:1234:1326) (1142:1234:1326))
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.read_buffer\[0\]_TRELLIS_FF_Q_6/M (1138:1229:1320) (1138:1229:1320))
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.read_buffer\[1\]_TRELLIS_FF_Q_6/M (1138:1230:1322) (1138:1230:1322))
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.read_buffer\[2\]_TRELLIS_FF_Q_6/M (968:1045:1122) (968:1045:1122))
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.read_buffer\[3\]_TRELLIS_FF_Q_6/M (968:1045:1122) (968:1045:1122))
        (INTERCONNECT u_trace.controller.data_pin\[7\].pad/O u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/M (590:624:659) (590:624:659))
        (INTERCONNECT u_trace.controller.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/Q u_trace.controller.data_pin\[7\].pad/T (608:684:760) (608:684:760))
        (INTERCONNECT u_trace.controller.hiz_stage_TRELLIS_FF_Q/Q u_trace.controller.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/M (1697:1810:1923) (1697:1810:1923))
        (INTERCONNECT rst_sdram_n_LUT4_D_Z_TRELLIS_FF_LSR_1_Q_LUT4_D/F u_trace.controller.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/LSR (1200:1293:1386) (1200:1293:1386))
        (INTERCONNECT rst_sdram_n_LUT4_D_Z_TRELLIS_FF_LSR_1_Q_LUT4_D/F u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/LSR (1030:1118:1207) (1030:1118:1207))
        (INTERCONNECT rst_sdram_n_LUT4_D_Z_TRELLIS_FF_LSR_1_Q_LUT4_D/F u_trace.controller.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/LSR (1260:1354:1448) (1260:1354:1448))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_trace.controller.data_pin\[7\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge LSR) (posedge CLK) (187:237:287) (0:0:0))
      (SETUPHOLD (negedge LSR) (posedge CLK) (187:237:287) (0:0:0))
    )
    )
)
