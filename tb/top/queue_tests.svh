// Queue fills on the hit path and the stop times they give, with the faster burst of the cap test

  bit  queue_checks    = 0;
  int  want_ahead      = -1;
  int  want_replays    = -1;
  int  want_aw_pairs   = -1;
  bit  want_loss_first = 0;
  real stop_limit_ns   = 1500.0;

  // Burst: the records of the last burst_records cycles up to the first breakpoint
  // go out at burst_period_ns, on links sped up by burst_link_ppm. Both are beyond
  // the specification, which is the point: at 10 MHz a port drains a record faster
  // than a link can deliver one, so the record FIFO never reaches its cap.
  int  burst_records   = 0;
  real burst_period_ns = 40.0;
  real burst_link_ppm  = 2.0e6;

  // Budget steps ahead of the record stamp (Budgets, Stop latency): transmitter
  // (assumed) 250 ns, cable and gearing 60 ns, CRC and FIFO write 60 ns. A burst
  // shortens them, so its stop time is rebuilt from the stamp with these.
  localparam real AHEAD_OF_STAMP_NS = 370.0;
  localparam real CORE_NS = 13.333;

  task automatic queue_settings();
    queue_checks    = $test$plusargs("queue_checks");
    want_loss_first = $test$plusargs("want_loss_first");
    void'($value$plusargs("want_ahead=%d", want_ahead));
    void'($value$plusargs("want_replays=%d", want_replays));
    void'($value$plusargs("want_aw_pairs=%d", want_aw_pairs));
    void'($value$plusargs("stop_limit_ns=%f", stop_limit_ns));
    void'($value$plusargs("burst=%d", burst_records));
    void'($value$plusargs("burst_period_ns=%f", burst_period_ns));
    void'($value$plusargs("burst_link_ppm=%f", burst_link_ppm));
  endtask

  // The transmitter model sends a record a fixed skew after the prototype edge and
  // misses the next edge if the skew is longer than the period, so skews are cut
  // below the burst period while it lasts.
  function automatic real burst_skew(int port, bit burst);
    real limit = burst_period_ns - 10.0;
    return burst && port_skew(port) > limit ? limit : port_skew(port);
  endfunction

  task automatic set_link_burst(bit burst);
    real ppm = burst ? burst_link_ppm : 0.0;
    transmitter[0].tx.ppm = ppm + port_ppm(0);
    transmitter[1].tx.ppm = ppm + port_ppm(1);
    transmitter[2].tx.ppm = ppm + port_ppm(2);
    transmitter[3].tx.ppm = ppm + port_ppm(3);
    transmitter[0].tx.skew_ns = burst_skew(0, burst);
    transmitter[1].tx.skew_ns = burst_skew(1, burst);
    transmitter[2].tx.skew_ns = burst_skew(2, burst);
    transmitter[3].tx.skew_ns = burst_skew(3, burst);
  endtask

  task automatic wait_cycle(longint cycle);
    while (longint'(proto_cycle) < cycle) @(proto_cycle);
  endtask

  // The cycle in progress when the period changes keeps its first half, so each
  // change is made one cycle ahead of the edge it is meant for.
  task automatic run_burst(longint hit);
    longint from = hit - longint'(burst_records) + 1;
    wait_cycle(from - 40);
    set_link_burst(1);
    wait_cycle(from);
    proto.set_period(burst_period_ns);
    wait_cycle(hit);
    proto.set_period(300.0);
    wait_cycle(hit + 2);
    proto.set_period(period_ns);
    wait_cycle(hit + 40);
    set_link_burst(0);
    $display("burst: cycles %010h to %010h at %0.1f ns, links at %0.1f times their rate",
             from, hit, burst_period_ns, 1.0 + burst_link_ppm * 1.0e-6);
  endtask

  // a breakpoint on trigger inputs alone has no record to follow
  bit watch_trigger_only[$];

  task automatic queue_start();
    longint hit = -1;
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        if (hit < 0) hit = entry_cycle(expected_log[i]);
`ifdef POD_PROBES
        watch(entry_port(expected_log[i]), entry_cycle(expected_log[i]));
        watch_trigger_only.push_back(trigger_only(expected_log[i]));
`endif
      end
`ifndef POD_PROBES
    if (queue_checks) check(0, "queue probes compiled in (+define+POD_PROBES)");
`endif
    if (burst_records > 0) begin
      if (hit < 0) check(0, "a breakpoint to end the burst on");
      else fork run_burst(hit); join_none
    end
  endtask

`ifdef POD_PROBES
  task automatic queue_finish();
    realtime visible, stop_ns, from_visible, rebuilt;
    bit loss_seen;
    for (int k = 0; k < watch_port.size(); k++) begin
      if (watch_trigger_only[k]) continue;
      visible = watch_popped[k] ? watch_visible[k] : -1.0;
      stop_ns = proto.stop_time(k, watch_cycle[k]);
      from_visible = (k < proto.stop_times.size() && visible >= 0.0) ? proto.stop_times[k] - visible : -1.0;
      rebuilt = from_visible + AHEAD_OF_STAMP_NS;
      $display("queue: port %0d cycle %010h: %0d records ahead, %0d events (%0d replayed) up to its end of cycle, entered %0d core cycles after visible, summary out after %0d",
               watch_port[k], watch_cycle[k], watch_ahead[k], watch_events[k], watch_replays[k],
               watch_end_time[k] < 0.0 ? -1 : int'((watch_end_time[k] - visible) / CORE_NS),
               watch_out_time[k] < 0.0 ? -1 : int'((watch_out_time[k] - visible) / CORE_NS));
      $display("queue: port %0d cycle %010h: stop %0.1f ns after the cycle end, %0.1f ns after visible, %0.1f ns with %0.0f ns ahead of the stamp",
               watch_port[k], watch_cycle[k], stop_ns, from_visible, rebuilt, AHEAD_OF_STAMP_NS);
      if (4 * k + 3 < seq_depth_at_break.size())
        $display("queue: sequencer queues at breakpoint %0d: %0d %0d %0d %0d", k, seq_depth_at_break[4 * k],
                 seq_depth_at_break[4 * k + 1], seq_depth_at_break[4 * k + 2], seq_depth_at_break[4 * k + 3]);

      if (!queue_checks) continue;
      check(watch_popped[k], $sformatf("record of port %0d cycle %010h taken from the record FIFO",
                                       watch_port[k], watch_cycle[k]));
      check(watch_events[k] >= 0, $sformatf("record of port %0d cycle %010h processed up to its end of cycle",
                                            watch_port[k], watch_cycle[k]));
      if (k < proto.stop_times.size()) begin
        check(stop_ns >= 0.0 && stop_ns < stop_limit_ns,
              $sformatf("stop for port %0d cycle %010h %0.1f ns after the cycle end, limit %0.0f ns",
                        watch_port[k], watch_cycle[k], stop_ns, stop_limit_ns));
        if (burst_records > 0)
          check(rebuilt < stop_limit_ns,
                $sformatf("stop for cycle %010h rebuilt for the specified link %0.1f ns, limit %0.0f ns",
                          watch_cycle[k], rebuilt, stop_limit_ns));
      end
      if (want_loss_first && visible >= 0.0) begin
        loss_seen = 0;
        foreach (loss_time[watch_port[k]][j])
          loss_seen |= loss_time[watch_port[k]][j] > visible
                       && (loss_time[watch_port[k]][j] < watch_out_time[k] || watch_out_time[k] < 0.0);
        check(loss_seen, $sformatf("port %0d loss seen while its record of cycle %010h was still queued",
                                   watch_port[k], watch_cycle[k]));
      end
    end

    $display("queue: record FIFO peak %0d %0d %0d %0d, sequencer queue peak %0d %0d %0d %0d",
             fifo_max[0], fifo_max[1], fifo_max[2], fifo_max[3],
             seq_depth_max[0], seq_depth_max[1], seq_depth_max[2], seq_depth_max[3]);
    $display("queue: back-to-back AW of one ID %0d %0d %0d %0d, with records queued %0d %0d %0d %0d",
             aw_pairs[0], aw_pairs[1], aw_pairs[2], aw_pairs[3],
             aw_pairs_queued[0], aw_pairs_queued[1], aw_pairs_queued[2], aw_pairs_queued[3]);
    $display("queue: events of one ID and direction in successive core cycles %0d %0d %0d %0d, two cycles apart %0d %0d %0d %0d",
             same_id_next[0], same_id_next[1], same_id_next[2], same_id_next[3],
             same_id_second[0], same_id_second[1], same_id_second[2], same_id_second[3]);
    $display("queue: releases at the deadline %0d, late summaries %0d, dropped summaries %0d",
             dut.deadline_count, dut.late_count, dut.drop_count);

    if (!queue_checks || watch_port.size() == 0) return;
    if (want_ahead >= 0)
      check(watch_ahead[0] == want_ahead, $sformatf("records ahead of the first hit %0d, expected %0d",
                                                    watch_ahead[0], want_ahead));
    if (want_replays >= 0)
      check(watch_replays[0] >= want_replays, $sformatf("replayed beats ahead of the first hit's end of cycle %0d, expected %0d or more",
                                                        watch_replays[0], want_replays));
    if (want_aw_pairs >= 0)
      check(aw_pairs_queued[watch_port[0]] >= want_aw_pairs,
            $sformatf("back-to-back AW of one ID behind queued records on port %0d: %0d, expected %0d or more",
                      watch_port[0], aw_pairs_queued[watch_port[0]], want_aw_pairs));
    check(dut.drop_count == 0, $sformatf("no summary dropped at a full sequencer queue (%0d)", dut.drop_count));
  endtask
`else
  task automatic queue_finish();
  endtask
`endif
