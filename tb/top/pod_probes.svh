// Queue fills inside the pod, for the tests that must show a queue at its cap

  // These names exist only in the RTL, so the probes are compiled in with
  // +define+POD_PROBES and a netlist run leaves them out.

  // core time to simulation time, for the record stamps
  realtime core_time_at[65536];
  always @(posedge dut.clk_core) core_time_at[dut.core_time] = $realtime;

  // watched records: the expected breakpoints, by port and cycle
  int      watch_port[$];
  longint  watch_cycle[$];
  bit      watch_popped[$];
  int      watch_stamp[$];
  realtime watch_visible[$];
  int      watch_ahead[$];
  longint  watch_events[$];
  longint  watch_replays[$];
  realtime watch_end_time[$];
  realtime watch_out_time[$];

  task automatic watch(int port, longint cycle);
    watch_port.push_back(port);
    watch_cycle.push_back(cycle);
    watch_popped.push_back(0);
    watch_stamp.push_back(0);
    watch_visible.push_back(-1.0);
    watch_ahead.push_back(-1);
    watch_events.push_back(-1);
    watch_replays.push_back(-1);
    watch_end_time.push_back(-1.0);
    watch_out_time.push_back(-1.0);
  endtask

  function automatic int watched(int port, longint cycle);
    for (int i = 0; i < watch_port.size(); i++)
      if (watch_port[i] == port && watch_cycle[i] == cycle) return i;
    return -1;
  endfunction

  // sequencer queue depths at each breakpoint pulse
  int seq_depth_at_break[$];
  int seq_depth_max[4] = '{0, 0, 0, 0};

  always @(posedge dut.clk_core) begin
    int depth;
    for (int q = 0; q < 4; q++) begin
      case (q)
        0: depth = int'(dut.u_sequencer.g_queue[0].u_queue.write_ptr - dut.u_sequencer.g_queue[0].u_queue.read_ptr);
        1: depth = int'(dut.u_sequencer.g_queue[1].u_queue.write_ptr - dut.u_sequencer.g_queue[1].u_queue.read_ptr);
        2: depth = int'(dut.u_sequencer.g_queue[2].u_queue.write_ptr - dut.u_sequencer.g_queue[2].u_queue.read_ptr);
        default: depth = int'(dut.u_sequencer.g_queue[3].u_queue.write_ptr - dut.u_sequencer.g_queue[3].u_queue.read_ptr);
      endcase
      depth = depth & 31;
      if (reset_done && depth > seq_depth_max[q]) seq_depth_max[q] = depth;
      if (dut.break_pulse) seq_depth_at_break.push_back(depth);
    end
  end

  // per port: record FIFO, splitter, front of the context pipeline, loss
  int      fifo_max[4]        = '{0, 0, 0, 0};
  int      aw_pairs[4]        = '{0, 0, 0, 0};
  int      aw_pairs_queued[4] = '{0, 0, 0, 0};
  int      same_id_next[4]    = '{0, 0, 0, 0};
  int      same_id_second[4]  = '{0, 0, 0, 0};
  realtime loss_time[4][$];

  // +probe_trace=port with +probe_from and +probe_to (prototype cycles, hex) prints
  // every core cycle of one port's front end in that span
  int     trace_port = -1;
  longint trace_from = 0, trace_to = 0;
  initial begin
    void'($value$plusargs("probe_trace=%d", trace_port));
    void'($value$plusargs("probe_from=%h", trace_from));
    void'($value$plusargs("probe_to=%h", trace_to));
  end

  for (p = 0; p < 4; p++) begin : probe
    // visible records not yet popped, and the splitter busy, by core time
    bit [3:0] queued_at [65536];
    bit       held_at   [65536];
    longint   events_at [65536];
    longint   replays_at[65536];
    longint   events  = 0;
    longint   replays = 0;
    bit       last_aw = 0;
    bit [7:0] last_id;
    bit       recent_valid[2] = '{0, 0};
    bit       recent_read[2];
    bit [7:0] recent_id[2];
    bit       tracked;
    int       index;

    // entries held once a record is committed, as the write side counts them
    always @(posedge dut.g_port[p].u_link.fifo.sclk)
      if (reset_done && dut.g_port[p].u_link.fifo.commit
          && int'(dut.g_port[p].u_link.fifo.occupancy) + 1 > fifo_max[p])
        fifo_max[p] = int'(dut.g_port[p].u_link.fifo.occupancy) + 1;

    always @(posedge dut.clk_core) begin
      queued_at[dut.core_time]  = dut.g_port[p].u_link.fifo.records_queued;
      held_at[dut.core_time]    = dut.g_port[p].u_port.u_split.held;
      events_at[dut.core_time]  = events;
      replays_at[dut.core_time] = replays;

      if (dut.g_port[p].rx_lost) loss_time[p].push_back($realtime);

      if (trace_port == p && longint'(proto_cycle) >= trace_from && longint'(proto_cycle) <= trace_to)
        $display("%t probe %0d: manager %0d empty %b queued %0d valid %b pop %b control %b cycle %010h held %b flush %b c0 %b kind %0d end %b cycle %010h out %b end %b cycle %010h",
                 $realtime, p, dut.g_port[p].u_link.manager.state, dut.g_port[p].u_link.fifo_empty,
                 dut.g_port[p].u_link.fifo.records_queued, dut.g_port[p].rx_valid, dut.g_port[p].rx_pop,
                 dut.g_port[p].rx_control, dut.g_port[p].rx_cycle, dut.g_port[p].u_port.u_split.held,
                 dut.g_port[p].flush_request, dut.g_port[p].u_port.c0_valid, dut.g_port[p].u_port.c0_kind,
                 dut.g_port[p].u_port.c0_end, dut.g_port[p].u_port.c0_cycle, dut.g_port[p].out_valid,
                 dut.g_port[p].out_end_of_cycle, dut.g_port[p].out_cycle);

      // the record leaves the FIFO for the splitter
      if (dut.g_port[p].rx_pop && !dut.g_port[p].rx_control) begin
        index = watched(p, longint'(dut.g_port[p].rx_cycle));
        if (index >= 0) begin
          watch_popped[index]  = 1;
          watch_stamp[index]   = int'(dut.g_port[p].rx_stamp);
          // taken now, because the time ring wraps after 65,536 core cycles (874 us)
          watch_visible[index] = core_time_at[16'(dut.g_port[p].rx_stamp)];
        end
      end

      // events entering the pipeline
      if (dut.g_port[p].u_port.c0_valid) begin
        events++;
        if (dut.g_port[p].u_port.u_front.replaying) replays++;
        if (dut.g_port[p].u_port.c0_end) begin
          index = watched(p, longint'(dut.g_port[p].u_port.c0_cycle));
          if (index >= 0 && watch_popped[index] && watch_events[index] < 0) begin
            watch_end_time[index] = $realtime;
            watch_events[index]   = events - events_at[16'(watch_stamp[index])];
            watch_replays[index]  = replays - replays_at[16'(watch_stamp[index])];
            watch_ahead[index]    = int'(queued_at[16'(watch_stamp[index] + 1)]) - 1
                                    + int'(held_at[16'(watch_stamp[index] + 1)]);
          end
        end
      end

      // two AW of one ID in successive cycles, and whether records were queued behind
      if (dut.g_port[p].u_port.c0_valid && dut.g_port[p].u_port.c0_kind == 3'd2) begin
        if (last_aw && last_id == dut.g_port[p].u_port.c0_id) begin
          aw_pairs[p]++;
          if (dut.g_port[p].u_link.fifo.records_queued != 0) aw_pairs_queued[p]++;
        end
        last_aw = 1;
        last_id = dut.g_port[p].u_port.c0_id;
      end else begin
        last_aw = 0;
      end

      // B, R, AW and AR events of one ID and direction one or two core cycles apart,
      // where the context loop relies on forwarding
      tracked = dut.g_port[p].u_port.c0_valid && dut.g_port[p].u_port.c0_kind != 3'd3
                && dut.g_port[p].u_port.c0_kind <= 3'd4;
      if (tracked && recent_valid[0] && recent_read[0] == dut.g_port[p].u_port.c0_read
          && recent_id[0] == dut.g_port[p].u_port.c0_id)
        same_id_next[p]++;
      else if (tracked && recent_valid[1] && recent_read[1] == dut.g_port[p].u_port.c0_read
               && recent_id[1] == dut.g_port[p].u_port.c0_id)
        same_id_second[p]++;
      recent_valid[1] = recent_valid[0];
      recent_read[1]  = recent_read[0];
      recent_id[1]    = recent_id[0];
      recent_valid[0] = tracked;
      recent_read[0]  = dut.g_port[p].u_port.c0_read;
      recent_id[0]    = dut.g_port[p].u_port.c0_id;

      // the end-of-cycle event leaves the port core
      if (dut.g_port[p].out_valid && dut.g_port[p].out_end_of_cycle) begin
        index = watched(p, longint'(dut.g_port[p].out_cycle));
        if (index >= 0 && watch_out_time[index] < 0.0) watch_out_time[index] = $realtime;
      end
    end
  end
