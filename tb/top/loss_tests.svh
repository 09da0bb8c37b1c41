// What a link loss costs the other ports: trace FIFO fills, the drain and the hold times

  // Bounds in core cycles from the cycle in which rx_lost is high (Budgets, Link loss);
  // a negative bound is not checked.
  bit  loss_checks    = 0;
  int  live_bound     = -1;
  int  record_bound   = -1;
  int  head_bound     = -1;
  int  hold_bound     = -1;
  int  fifo_bound     = -1;
  bit  past_end_check = 0;

  // +order_checks checks the ring read back for cycle and port order around every loss
  // record, and +order_swap=N exchanges ring records N and N + 1 for that check alone.
  bit  order_checks   = 0;
  int  order_swap     = -1;

  task automatic loss_settings();
    loss_checks    = $test$plusargs("loss_checks");
    past_end_check = $test$plusargs("past_end_check");
    order_checks   = $test$plusargs("order_checks");
    void'($value$plusargs("order_swap=%d", order_swap));
    void'($value$plusargs("live_bound=%d", live_bound));
    void'($value$plusargs("record_bound=%d", record_bound));
    void'($value$plusargs("head_bound=%d", head_bound));
    void'($value$plusargs("hold_bound=%d", hold_bound));
    void'($value$plusargs("fifo_bound=%d", fifo_bound));
  endtask

  // Every record of the ring must sort after the one before it by cycle, then port, with
  // a port's loss record after its other records of the same cycle. The model's order is
  // not used here, so a wrong expectation cannot hide a record out of place.
  function automatic bit [42:0] order_key(input bit [127:0] record);
    order_key = {record[44:5], record[4:3], record[2:0] == 3'd7};
  endfunction

  // ring position i as the order check reads it, with +order_swap applied
  function automatic int order_position(input int i);
    if (order_swap >= 0 && order_swap + 1 < ring_records.size()) begin
      if (i == order_swap) return order_swap + 1;
      if (i == order_swap + 1) return order_swap;
    end
    return i;
  endfunction

  task automatic order_finish();
    bit [127:0] record;
    bit [127:0] previous;
    int expected_losses = 0;
    int losses = 0;
    int misplaced = 0;
    if (!order_checks) return;
    foreach (expected_trace[i]) begin
      record = expected_trace[i];
      expected_losses += record[2:0] == 3'd7;
    end

    for (int i = 0; i < ring_records.size(); i++) begin
      record = ring_records[order_position(i)];
      losses += record[2:0] == 3'd7;
      if (i > 0 && order_key(previous) > order_key(record)) begin
        misplaced++;
        if (misplaced <= SHOWN)
          $display("  order    trace record %06h (%s) follows %06h (%s)", i, trace_fields(record), i - 1,
                   trace_fields(previous));
      end
      previous = record;
    end
    $display("order: %0d records read, %0d loss records, %0d out of order", ring_records.size(), losses,
             misplaced);
    check(expected_losses > 0 && losses == expected_losses,
          $sformatf("trace order: %0d loss records in the ring, the model has %0d", losses, expected_losses));
    check(misplaced == 0, $sformatf("trace order: %0d of %0d records out of cycle and port order", misplaced,
                                    ring_records.size()));
  endtask

  // ports with a link event in the scenario
  function automatic bit port_lost_in_scenario(int port);
    for (int i = 0; i < event_kind.size(); i++)
      if (event_port[i] == port) return 1;
    return 0;
  endfunction

`ifdef POD_PROBES
  localparam int TRACE_FIFO_PLACES = 515;

  // losses of one port closer than this many core cycles form one hold
  localparam int HOLD_GAP = 200;

  int      trace_fill_peak[4] = '{0, 0, 0, 0};
  realtime lost_at[4][$];
  realtime live_low_at[4][$];
  realtime record_at[4][$];
  realtime head_at[4][$];
  realtime free_at[4][$];
  bit      live_at_loss[4][$];
  int      late_at_first_loss = -1;

  // per prototype cycle: the time the last port without a link event delivered it,
  // and the time the sequencer released it
  realtime delivered_at[longint];
  int      delivered_by[longint];
  realtime released_at[longint];
  longint  released_seen = -1;
  longint  first_released = -1;
  int      steady_ports;

  initial begin
    steady_ports = 0;
    wait (loaded);
    for (int port = 0; port < 4; port++) steady_ports += !port_lost_in_scenario(port);
  end

  for (p = 0; p < 4; p++) begin : loss_probe
    bit     live_before = 0;
    bit     head_before = 0;
    bit     blocked_before = 0;
    bit     blocked;
    int     fill;
    longint cycle;

    always @(posedge dut.clk_core) begin
      fill = int'(dut.g_port[p].u_trace_port.filter.ram_count) + int'(dut.g_port[p].u_trace_port.filter.ram_valid)
             + int'(dut.g_port[p].u_trace_port.filter.head_valid) + int'(dut.u_trace.merge.held_valid[p]);
      if (reset_done && fill > trace_fill_peak[p]) trace_fill_peak[p] = fill;

      if (reset_done && dut.g_port[p].rx_lost) begin
        lost_at[p].push_back($realtime);
        live_at_loss[p].push_back(dut.port_live[p]);
        if (late_at_first_loss < 0) late_at_first_loss = int'(dut.late_count);
      end
      if (reset_done && live_before && !dut.port_live[p]) live_low_at[p].push_back($realtime);
      live_before = dut.port_live[p];

      if (reset_done && dut.g_port[p].u_trace_port.filter.write
          && dut.g_port[p].u_trace_port.filter.q_record[0][2:0] == 3'd7)
        record_at[p].push_back($realtime);
      if (dut.u_trace.merge.held_valid[p] && dut.u_trace.merge.held_record[128*p +: 3] == 3'd7 && !head_before)
        head_at[p].push_back($realtime);
      head_before = dut.u_trace.merge.held_valid[p] && dut.u_trace.merge.held_record[128*p +: 3] == 3'd7;

      // the merge waits on this port while its loss is open and its head register is empty
      blocked = dut.g_port[p].u_trace_port.filter.loss_open && !dut.u_trace.merge.held_valid[p];
      if (reset_done && blocked_before && !blocked) free_at[p].push_back($realtime);
      blocked_before = blocked;

      if (dut.g_port[p].out_valid && dut.g_port[p].out_end_of_cycle && !port_lost_in_scenario(p)) begin
        cycle = longint'(dut.g_port[p].out_cycle);
        if (!delivered_by.exists(cycle)) delivered_by[cycle] = 0;
        delivered_by[cycle]++;
        if (delivered_by[cycle] == steady_ports) delivered_at[cycle] = $realtime;
      end
    end
  end

  // Before reset_done the pod's flops may hold start values, so a release seen then
  // could name any cycle, and the fill below would run to the first real one.
  always @(posedge dut.clk_core)
    if (reset_done && dut.released_any) begin
      if (released_seen < 0) begin
        released_seen  = longint'(dut.released_cycle) - 1;
        first_released = longint'(dut.released_cycle);
      end
      while (released_seen < longint'(dut.released_cycle)) begin
        released_seen++;
        released_at[released_seen] = $realtime;
      end
    end

  function automatic int core_cycles(realtime span);
    return int'($ceil(span / CORE_NS - 0.01));
  endfunction

  // first time in a list at or after a loss, or -1
  function automatic realtime first_after(realtime times[$], realtime from);
    foreach (times[i])
      if (times[i] >= from - 0.01) return times[i];
    return -1.0;
  endfunction

  function automatic int since(realtime at, realtime from);
    return at < 0.0 ? -1 : core_cycles(at - from);
  endfunction

  // The longest wait, counted from `from`, between the ports without a link event
  // delivering a cycle and its release, over the cycles they delivered up to `to`.
  function automatic int release_wait(realtime from, realtime to, realtime baseline, output longint worst_cycle);
    int worst = 0;
    int wait_cycles;
    worst_cycle = -1;
    foreach (delivered_at[cycle])
      if (delivered_at[cycle] >= baseline && delivered_at[cycle] <= to && first_released >= 0
          && cycle >= first_released) begin
        if (!released_at.exists(cycle)) wait_cycles = 1 << 30;
        else wait_cycles = core_cycles(released_at[cycle] - (delivered_at[cycle] > from ? delivered_at[cycle] : from));
        if (wait_cycles > worst) begin
          worst = wait_cycles;
          worst_cycle = cycle;
        end
      end
    return worst;
  endfunction

  realtime loss_start[$];
  realtime loss_end[$];
  bit      grouped[$];

  task automatic loss_finish();
    realtime lost, live_low, written, at_head, merge_free, finished, group_start, group_end, first_loss;
    int normal, held, merge_held, losses_in_group;
    bit grew;
    longint normal_cycle, held_cycle;

    order_finish();
    for (int port = 0; port < 4; port++)
      $display("loss: port %0d trace FIFO peak %0d of %0d places, %0d losses, %0d loss records written",
               port, trace_fill_peak[port], TRACE_FIFO_PLACES, lost_at[port].size(), record_at[port].size());

    // each loss, as offsets from its rx_lost
    first_loss = -1.0;
    for (int port = 0; port < 4; port++)
      foreach (lost_at[port][k]) begin
        lost     = lost_at[port][k];
        // a port already out of the live set at its loss holds up no release
        live_low = live_at_loss[port][k] ? first_after(live_low_at[port], lost) : lost;
        written  = first_after(record_at[port], lost);
        at_head  = first_after(head_at[port], lost);
        // the last time the merge stopped waiting on the port before its loss record
        // reached the head, or the loss itself if it never waited
        merge_free = at_head < 0.0 ? -1.0 : lost;
        foreach (free_at[port][i])
          if (at_head >= 0.0 && free_at[port][i] > merge_free && free_at[port][i] <= at_head)
            merge_free = free_at[port][i];
        finished = live_low > merge_free ? live_low : merge_free;
        $display("loss: port %0d loss %0d, rx_lost at %0.1f ns: port_live low after %0d, loss record written after %0d, merge free of the port after %0d, record at the FIFO head after %0d core cycles",
                 port, k, lost, since(live_low, lost), since(written, lost), since(merge_free, lost), since(at_head, lost));
        if (first_loss < 0.0 || lost < first_loss) first_loss = lost;
        loss_start.push_back(lost);
        loss_end.push_back(merge_free < 0.0 ? $realtime : finished);
        if (!loss_checks) continue;
        if (live_bound >= 0)
          check(since(live_low, lost) <= live_bound,
                $sformatf("port %0d loss %0d: port_live low %0d core cycles after rx_lost, bound %0d", port, k,
                          since(live_low, lost), live_bound));
        if (record_bound >= 0)
          check(written >= 0.0 && since(written, lost) <= record_bound,
                $sformatf("port %0d loss %0d: loss record written %0d core cycles after rx_lost, bound %0d", port, k,
                          since(written, lost), record_bound));
        if (head_bound >= 0)
          check(merge_free >= 0.0 && since(merge_free, lost) <= head_bound,
                $sformatf("port %0d loss %0d: merge waits on the port until %0d core cycles after rx_lost, bound %0d",
                          port, k, since(merge_free, lost), head_bound));
      end

    // Losses whose holds come within HOLD_GAP of each other are one hold. The ports
    // without a link event must have every cycle released within the hold bound of the
    // group's first rx_lost, on top of the release latency they see before any loss.
    normal = release_wait(0.0, first_loss < 0.0 ? $realtime : first_loss - 2000.0, 0.0, normal_cycle);
    $display("loss: release latency before the first loss at most %0d core cycles (cycle %010h)", normal,
             normal_cycle);
    grouped.delete();
    foreach (loss_start[i]) grouped.push_back(0);
    forever begin
      group_start = -1.0;
      foreach (loss_start[i])
        if (!grouped[i] && (group_start < 0.0 || loss_start[i] < group_start)) group_start = loss_start[i];
      if (group_start < 0.0) break;
      group_end = group_start;
      losses_in_group = 0;
      grew = 1;
      while (grew) begin
        grew = 0;
        foreach (loss_start[i])
          if (!grouped[i] && loss_start[i] <= group_end + HOLD_GAP * CORE_NS) begin
            grouped[i] = 1;
            grew = 1;
            losses_in_group++;
            if (loss_end[i] > group_end) group_end = loss_end[i];
          end
      end
      held = release_wait(group_start, group_end, group_start - 2000.0, held_cycle);
      merge_held = core_cycles(group_end - group_start);
      $display("loss: hold from %0.1f ns, %0d losses: other ports' cycles released within %0d core cycles of it (cycle %010h), merge free after %0d",
               group_start, losses_in_group, held, held_cycle, merge_held);
      if (!loss_checks || hold_bound < 0) continue;
      check(held <= hold_bound + normal,
            $sformatf("hold of %0d losses: other ports' cycles released %0d core cycles after rx_lost, bound %0d + %0d",
                      losses_in_group, held, hold_bound, normal));
      check(merge_held <= hold_bound,
            $sformatf("hold of %0d losses: merge waits %0d core cycles, bound %0d", losses_in_group, merge_held,
                      hold_bound));
    end

    $display("loss: LATE_COUNT %0d at the first loss, %0d at the end", late_at_first_loss, dut.late_count);
    if (!loss_checks) return;
    check(late_at_first_loss >= 0 && int'(dut.late_count) == late_at_first_loss,
          $sformatf("LATE_COUNT unchanged across the losses (%0d at the first loss, %0d at the end)",
                    late_at_first_loss, dut.late_count));
    check(steady_ports > 0, "a port without a link event to compare with");
    for (int port = 0; port < 4; port++) begin
      if (port_lost_in_scenario(port)) check(lost_at[port].size() > 0, $sformatf("port %0d loss seen", port));
      else if (fifo_bound >= 0)
        check(trace_fill_peak[port] <= fifo_bound && trace_fill_peak[port] < TRACE_FIFO_PLACES,
              $sformatf("port %0d trace FIFO peak %0d, bound %0d of %0d places", port, trace_fill_peak[port],
                        fifo_bound, TRACE_FIFO_PLACES));
    end

    if (past_end_check) begin
      int past_end = 0;
      foreach (ring_records[i])
        if (longint'(ring_records[i][44:5]) > expected_capture) begin
          past_end++;
          if (past_end <= 4) $display("  past the capture end: %s", trace_fields(ring_records[i]));
        end
      check(ring_records.size() > 0 && past_end == 0,
            $sformatf("no stored record past the capture end %010h (%0d of %0d)", expected_capture, past_end,
                      ring_records.size()));
    end
  endtask
`else
  task automatic loss_finish();
    order_finish();
    if (loss_checks) check(0, "loss probes compiled in (+define+POD_PROBES)");
  endtask
`endif
