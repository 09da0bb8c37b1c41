// Event times along the stop path, for comparing the RTL and netlist runs

  // With +timing_probes every record commit at a receiver, the edge clock start-up of
  // every link and every rise of clk_stop are printed with their times, so the logs of
  // the two builds can be compared with diff. Only names that survive synthesis are
  // used: yosys keeps the name of a flop's output only as an undriven alias after
  // abc9, so most register names in the netlist read as constants.
  bit timing_probes = 0;
  initial timing_probes = $test$plusargs("timing_probes");

  // An escaped name ends at white space, so every argument below is followed by one.
  `define PROBE_PORT(P, SCLK, COMMIT) \
    always @(posedge SCLK ) \
      if (timing_probes && COMMIT ) \
        $display("probe %0.3f commit %0d", $realtime, P);

`ifdef POD_NETLIST
  `PROBE_PORT(0, dut.\g_port[0].u_link.fifo.sclk , dut.\g_port[0].u_link.fifo.commit )
  `PROBE_PORT(1, dut.\g_port[1].u_link.fifo.sclk , dut.\g_port[1].u_link.fifo.commit )
  `PROBE_PORT(2, dut.\g_port[2].u_link.fifo.sclk , dut.\g_port[2].u_link.fifo.commit )
  `PROBE_PORT(3, dut.\g_port[3].u_link.fifo.sclk , dut.\g_port[3].u_link.fifo.commit )
`else
  `PROBE_PORT(0, dut.g_port[0].u_link.fifo.sclk, dut.g_port[0].u_link.fifo.commit)
  `PROBE_PORT(1, dut.g_port[1].u_link.fifo.sclk, dut.g_port[1].u_link.fifo.commit)
  `PROBE_PORT(2, dut.g_port[2].u_link.fifo.sclk, dut.g_port[2].u_link.fifo.commit)
  `PROBE_PORT(3, dut.g_port[3].u_link.fifo.sclk, dut.g_port[3].u_link.fifo.commit)
`endif

  `undef PROBE_PORT

  // Edge clock start-up at the primitives, whose instance names survive synthesis:
  // stop and divider reset from the manager, and the first divided edge after the
  // edge clock restarts, which fixes the sclk phase.
  `define PROBE_START(P, SYNC, DIVIDER) \
    bit restarted_``P = 0; \
    always @(SYNC .STOP ) \
      if (timing_probes) $display("probe %0.3f eclk_stop %0d %b", $realtime, P, SYNC .STOP ); \
    always @(DIVIDER .RST ) \
      if (timing_probes) $display("probe %0.3f divider_reset %0d %b", $realtime, P, DIVIDER .RST ); \
    always @(negedge SYNC .stop_q ) restarted_``P = 1; \
    always @(posedge DIVIDER .CDIVX ) \
      if (restarted_``P) begin \
        restarted_``P = 0; \
        if (timing_probes) $display("probe %0.3f first sclk %0d", $realtime, P); \
      end

`ifdef POD_NETLIST
  `PROBE_START(0, dut.\g_port[0].u_link.io.edge_sync , dut.\g_port[0].u_link.io.divider )
  `PROBE_START(1, dut.\g_port[1].u_link.io.edge_sync , dut.\g_port[1].u_link.io.divider )
  `PROBE_START(2, dut.\g_port[2].u_link.io.edge_sync , dut.\g_port[2].u_link.io.divider )
  `PROBE_START(3, dut.\g_port[3].u_link.io.edge_sync , dut.\g_port[3].u_link.io.divider )
`else
  `PROBE_START(0, dut.g_port[0].u_link.io.edge_sync, dut.g_port[0].u_link.io.divider)
  `PROBE_START(1, dut.g_port[1].u_link.io.edge_sync, dut.g_port[1].u_link.io.divider)
  `PROBE_START(2, dut.g_port[2].u_link.io.edge_sync, dut.g_port[2].u_link.io.divider)
  `PROBE_START(3, dut.g_port[3].u_link.io.edge_sync, dut.g_port[3].u_link.io.divider)
`endif

  `undef PROBE_START

  // clocks, resets and the stop pin
  bit core_seen = 0;

  always @(posedge dut.clk_core) begin
    if (timing_probes && !core_seen) $display("probe %0.3f clk_core first edge", $realtime);
    core_seen = 1;
  end

  always @(dut.por_n)       if (timing_probes) $display("probe %0.3f por_n %b", $realtime, dut.por_n);
  always @(dut.pll0_locked) if (timing_probes) $display("probe %0.3f pll0_locked %b", $realtime, dut.pll0_locked);
  always @(posedge clk_stop) if (timing_probes) $display("probe %0.3f clk_stop", $realtime);

  // Clock monitor beat counters and their reset synchronizers. The reset is low from
  // time 0 and no sclk edge comes before it rises, so in the RTL run both keep their
  // random start values. +zero_beat starts them at zero, as configuration does.
`ifndef POD_NETLIST
  `define BEAT(P) dut.g_port[P].u_link.beat
  `define BEAT_RESET(P) dut.g_port[P].u_link.beat_rst_n
  `define BEAT_STAGES(P) dut.g_port[P].u_link.beat_reset.stage

  initial begin
    if ($test$plusargs("zero_beat")) begin
      `BEAT(0) = '0;
      `BEAT(1) = '0;
      `BEAT(2) = '0;
      `BEAT(3) = '0;
      `BEAT_STAGES(0) = '0;
      `BEAT_STAGES(1) = '0;
      `BEAT_STAGES(2) = '0;
      `BEAT_STAGES(3) = '0;
    end
    #1;
    if (timing_probes)
      $display("probe %0.3f beat %0d %0d %0d %0d reset stages %b %b %b %b", $realtime, `BEAT(0), `BEAT(1),
               `BEAT(2), `BEAT(3), `BEAT_STAGES(0), `BEAT_STAGES(1), `BEAT_STAGES(2), `BEAT_STAGES(3));
  end

  // the counters once every beat reset has been released
  bit beat_shown = 0;

  always @(posedge dut.clk_core)
    if (timing_probes && !beat_shown && `BEAT_RESET(0) && `BEAT_RESET(1) && `BEAT_RESET(2) && `BEAT_RESET(3)
        && dut.por_n) begin
      beat_shown = 1;
      $display("probe %0.3f beat %0d %0d %0d %0d", $realtime, `BEAT(0), `BEAT(1), `BEAT(2), `BEAT(3));
    end

  `undef BEAT
  `undef BEAT_RESET
  `undef BEAT_STAGES
`endif
