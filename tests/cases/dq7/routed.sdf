(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "tests/cases/dq7/trim_routed.py: sdram_dq[7] of seed 2 of commit d728fe4")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.data_pin\[7\].pad/I (578:644:711) (578:644:711))
        (INTERCONNECT u_trace.controller.lanes.dq_stage_TRELLIS_FF_Q_7/Q u_trace.controller.lanes.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/M (929:1000:1072) (929:1000:1072))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.read_buffer\[0\]_TRELLIS_FF_Q_8/M (602:656:710) (602:656:710))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.read_buffer\[1\]_TRELLIS_FF_Q_8/M (441:484:527) (441:484:527))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.read_buffer\[2\]_TRELLIS_FF_Q_7/M (441:484:527) (441:484:527))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.read_buffer\[3\]_TRELLIS_FF_Q_7/M (441:484:527) (441:484:527))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].pad/O u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/M (590:624:659) (590:624:659))
        (INTERCONNECT u_trace.controller.lanes.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/Q u_trace.controller.lanes.data_pin\[7\].pad/T (474:550:627) (474:550:627))
        (INTERCONNECT u_trace.controller.lanes.hiz_stage_TRELLIS_FF_Q/Q u_trace.controller.lanes.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/M (645:704:763) (645:704:763))
        (INTERCONNECT u_trace.controller.lanes.rst_stage_TRELLIS_FF_LSR_3_Q_LUT4_D/F u_trace.controller.lanes.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/LSR (629:673:717) (629:673:717))
        (INTERCONNECT u_trace.controller.lanes.rst_stage_TRELLIS_FF_LSR_3_Q_LUT4_D/F u_trace.controller.lanes.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/LSR (629:673:717) (629:673:717))
        (INTERCONNECT u_trace.controller.lanes.capture_now_TRELLIS_FF_Q_3/Q u_trace.controller.lanes.read_buffer\[0\]_TRELLIS_FF_Q_8/CE (711:777:844) (711:777:844))
        (INTERCONNECT u_trace.controller.lanes.capture_now_TRELLIS_FF_Q_2/Q u_trace.controller.lanes.read_buffer\[2\]_TRELLIS_FF_Q_7/CE (790:865:940) (790:865:940))
        (INTERCONNECT u_trace.controller.lanes.capture_now_TRELLIS_FF_Q_1/Q u_trace.controller.lanes.read_buffer\[1\]_TRELLIS_FF_Q_8/CE (646:702:758) (646:702:758))
        (INTERCONNECT u_trace.controller.lanes.capture_now_TRELLIS_FF_Q/Q u_trace.controller.lanes.read_buffer\[3\]_TRELLIS_FF_Q_7/CE (684:755:827) (684:755:827))
        (INTERCONNECT u_trace.controller.lanes.read_buffer\[3\]_TRELLIS_FF_Q_7/Q u_trace.controller.engine.push_buffer\[3\]_TRELLIS_FF_Q_7/M (614:675:736) (614:675:736))
        (INTERCONNECT u_trace.controller.lanes.read_buffer\[2\]_TRELLIS_FF_Q_7/Q u_trace.controller.engine.push_buffer\[2\]_TRELLIS_FF_Q_7/M (437:476:516) (437:476:516))
        (INTERCONNECT u_trace.controller.lanes.read_buffer\[1\]_TRELLIS_FF_Q_8/Q u_trace.controller.engine.push_buffer\[1\]_TRELLIS_FF_Q_7/M (644:706:768) (644:706:768))
        (INTERCONNECT u_trace.controller.lanes.read_buffer\[0\]_TRELLIS_FF_Q_8/Q u_trace.controller.engine.push_buffer\[0\]_TRELLIS_FF_Q_7/M (309:350:392) (309:350:392))
        (INTERCONNECT u_clocks.u_dq7_buffer/CLKO u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.read_buffer\[0\]_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.read_buffer\[1\]_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.read_buffer\[2\]_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_sdram/CLKO u_trace.controller.lanes.read_buffer\[3\]_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.read_buffer\[3\]_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.read_buffer\[2\]_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.read_buffer\[1\]_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.read_buffer\[0\]_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (posedge CE) (posedge CLK) (0:0:0) (113:114:116))
      (SETUPHOLD (negedge CE) (posedge CLK) (0:0:0) (113:114:116))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_trace.controller.lanes.data_pin\[7\].pad)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.data_pin\[7\].fabric.out_f_TRELLIS_FF_Q)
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
    (INSTANCE u_trace.controller.lanes.data_pin\[7\].fabric.in_f_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (196:213:231))
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_trace.controller.lanes.data_pin\[7\].fabric.hiz_f_TRELLIS_FF_Q)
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
