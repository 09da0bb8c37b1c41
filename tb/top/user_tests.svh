// Hits against the model, COND_USER writes and the user-table hold-off

  bit        hit_checks = 0;
  bit        user_burst = 0;
  bit        user_reset_test = 0;
  bit        user_reset_pass = 0;
  bit        holdoff_checks = 0;
  real       holdoff_delay_ns = 0.0;
  bit [31:0] user_stale = 32'hFFFF_7777;
  bit [31:0] user_after_reset = 32'h0;
  int        setting_holdoff[$];
  longint    holdoff_settings[$];
  int        holdoff_leader[$];

  // The hold-off rules of the interface. A walk holds a port off for walk_cycles, the
  // reset fill to cycle reset_held after the release of rst_core, and holdoff_gap is the
  // distance between the hold-off ends of lines that share a settings cycle. With
  // +user_per_port every port fills on its own, as the first release 2 design did.
  int        walk_cycles = 136;
  int        reset_held = 40;
  int        holdoff_gap = -1;
  bit        per_port_fill = 0;

  // With +measured_holdoffs the events that each holdoff line covers are read from
  // PORT_STATUS bit 6 once the line's hold-off is over, and the model runs again on
  // those lines, so the expected results do not depend on how long the host path
  // takes. +holdoff_twin runs a twin of tb/top/user_twins.py on them instead.
  bit        measured_holdoffs = 0;
  string     repo_path = "";
  string     python_command = "python3";
  string     model_out = "";
  string     holdoff_twin = "";
  bit        holdoffs_modelled = 0;
  bit        measuring = 0;

  // +user_walk_tie and +user_first_write, below
  bit        walk_tie_test = 0;
  bit        first_write_test = 0;
  int        first_write_setting = -1;

  // COND_USER writes waiting to go out back to back
  int        burst_addresses[$];
  bit [31:0] burst_values[$];

  function automatic int cond_user_port(int address);
    if (address[15:8] >= 1 && address[15:8] <= 4 && address[7:0] >= 8'hA8 && address[7:0] <= 8'hAF)
      return address[15:8] - 1;
    return -1;
  endfunction

  function automatic bit setting_live(int index);
    return index < setting_holdoff.size() && setting_holdoff[index] >= 0;
  endfunction

  // settings that the pauses do not write: live holdoff writes and the first write
  // after the core reset
  function automatic bit setting_taken(int index);
    return setting_live(index) || index == first_write_setting;
  endfunction

  function automatic int scenario_setting(int address);
    int found = -1;
    for (int i = 0; i < setting_cycle.size(); i++)
      if (setting_cycle[i] <= first_cycle && setting_address[i] == address) found = i;
    return found;
  endfunction

  task automatic user_settings();
    hit_checks = $test$plusargs("hit_checks");
    user_burst = $test$plusargs("user_burst");
    user_reset_test = $test$plusargs("user_reset_test");
    user_reset_pass = $test$plusargs("user_reset_pass");
    holdoff_checks = $test$plusargs("holdoff_checks");
    per_port_fill = $test$plusargs("user_per_port");
    void'($value$plusargs("holdoff_delay_ns=%f", holdoff_delay_ns));
    void'($value$plusargs("user_after_reset=%h", user_after_reset));
    void'($value$plusargs("walk_cycles=%d", walk_cycles));
    void'($value$plusargs("reset_held=%d", reset_held));
    if (!$value$plusargs("holdoff_gap=%d", holdoff_gap)) holdoff_gap = walk_cycles;
    measured_holdoffs = $test$plusargs("measured_holdoffs");
    walk_tie_test = $test$plusargs("user_walk_tie");
    first_write_test = $test$plusargs("user_first_write");
    void'($value$plusargs("repo=%s", repo_path));
    void'($value$plusargs("python=%s", python_command));
    void'($value$plusargs("model_out=%s", model_out));
    void'($value$plusargs("holdoff_twin=%s", holdoff_twin));
    if (measured_holdoffs && (repo_path == "" || model_out == ""))
      check(0, "+measured_holdoffs names the repository with +repo= and a folder with +model_out=");
`ifndef POD_PROBES
    if (hit_checks || user_burst || user_reset_test || holdoff_checks || measured_holdoffs || walk_tie_test
        || first_write_test || holdoff_port.size() > 0)
      check(0, "hit checks, COND_USER bursts, hold-off lines and checks and the reset test need the RTL build with POD_PROBES");
`endif
  endtask

  // A holdoff line takes the port's COND_USER writes of the latest settings cycle at
  // or before the line's cycle plus one. Those writes are made while the prototype
  // runs, not at the pause. Lines that take the same settings cycle send their writes
  // together, in the order of settings.txt, led by the first line of them.
  task automatic plan_holdoffs();
    longint taken;
    setting_holdoff.delete();
    for (int i = 0; i < setting_cycle.size(); i++) setting_holdoff.push_back(-1);
    for (int h = 0; h < holdoff_port.size(); h++) begin
      taken = -1;
      for (int i = 0; i < setting_cycle.size(); i++)
        if (cond_user_port(setting_address[i]) == holdoff_port[h] && setting_cycle[i] <= holdoff_cycle[h] + 1
            && setting_cycle[i] > taken)
          taken = setting_cycle[i];
      holdoff_settings.push_back(taken);
      holdoff_leader.push_back(h);
      for (int g = 0; g < h; g++)
        if (holdoff_settings[g] == taken && holdoff_leader[h] == h) holdoff_leader[h] = g;
      if (taken <= first_cycle) begin
        file_error($sformatf("holdoff line %0d: no COND_USER write of port %0d after the first cycle", h,
                             holdoff_port[h]));
        continue;
      end
      for (int i = 0; i < setting_cycle.size(); i++)
        if (setting_cycle[i] == taken && cond_user_port(setting_address[i]) == holdoff_port[h])
          setting_holdoff[i] = h;
    end
  endtask

`ifdef POD_PROBES

  // core cycles, and the port setting writes as the ports' settings registers take them
  longint core_cycle_count = 0;
  always @(posedge dut.clk_core) core_cycle_count++;

  longint user_write_cycle[$];
  realtime user_write_time[$];
  int     user_write_address[$];

  always @(negedge dut.clk_core)
    if (dut.set_write && cond_user_port(int'(dut.set_address)) >= 0) begin
      user_write_cycle.push_back(core_cycle_count);
      user_write_time.push_back($realtime);
      user_write_address.push_back(int'(dut.set_address));
    end

  // PORT_STATUS bit 6 of every port as the register bank takes it, and rst_core, in
  // every core cycle (index = core_cycle_count)
  bit [3:0] status_holding[$];
  bit       core_in_reset[$];

  always @(negedge dut.clk_core) begin
    while (status_holding.size() < core_cycle_count) begin
      status_holding.push_back(status_holding.size() > 0 ? status_holding[$] : 4'h0);
      core_in_reset.push_back(1'b1);
    end
    status_holding.push_back({dut.g_port[3].u_readout.port_status[6], dut.g_port[2].u_readout.port_status[6],
                              dut.g_port[1].u_readout.port_status[6], dut.g_port[0].u_readout.port_status[6]});
    core_in_reset.push_back(!dut.rst_core_n);
  end

  // The hold-off of every port in every core cycle as the interface gives it, worked
  // from the COND_USER writes on the settings bus (cycle 1, so cycle 3 is the bus cycle
  // plus 2) and from rst_core. Cycles of a core reset and its release cycle are marked
  // as reset, because the status register is then in reset itself.
  bit [3:0] expected_holding[$];
  bit       status_unchecked[$];

  task automatic work_holdoffs();
    int      next_write = 0;
    bit      pending[4] = '{0, 0, 0, 0};
    int      left[4] = '{0, 0, 0, 0};
    int      walking = -1;
    int      step = 0;
    int      ended = -1;
    longint  ended_at = -1;
    int      reset_left = 0;
    int      port;
    bit [3:0] held;
    expected_holding.delete();
    status_unchecked.delete();
    for (longint cycle = 0; cycle < core_in_reset.size(); cycle++) begin
      held = 4'h0;
      if (core_in_reset[cycle]) begin
        pending = '{0, 0, 0, 0};
        left = '{0, 0, 0, 0};
        walking = -1;
        ended = -1;
        reset_left = reset_held + 1;
        held = 4'hF;
      end else if (reset_left > 0) begin
        reset_left--;
        held = 4'hF;
      end
      while (next_write < user_write_cycle.size() && user_write_cycle[next_write] + 2 <= cycle) begin
        port = cond_user_port(user_write_address[next_write]);
        if (user_write_cycle[next_write] + 2 == cycle && held == 4'h0) begin
          if (per_port_fill) left[port] = walk_cycles;
          else if (port == walking) step = 0;
          else if (walking < 0 && port == ended && ended_at == cycle - 1) begin
            // cycle 3 right after the port's own hold-off: the walk restarts
            walking = port;
            step = 0;
          end else pending[port] = 1;
        end
        next_write++;
      end
      if (held == 4'h0) begin
        if (per_port_fill)
          for (int p = 0; p < 4; p++) begin
            held[p] = left[p] > 0;
            if (left[p] > 0) left[p]--;
          end
        else begin
          if (walking < 0)
            for (int p = 3; p >= 0; p--) if (pending[p]) walking = p;
          if (walking >= 0) pending[walking] = 0;
          for (int p = 0; p < 4; p++) held[p] = pending[p] || p == walking;
          if (walking >= 0) begin
            step++;
            if (step == walk_cycles) begin
              ended = walking;
              ended_at = cycle;
              walking = -1;
              step = 0;
            end
          end
        end
      end
      expected_holding.push_back(held);
      status_unchecked.push_back(core_in_reset[cycle] || (cycle > 0 && core_in_reset[cycle - 1]));
    end
  endtask

  // the held-off span of a port that contains a cycle, from expected_holding
  function automatic longint holdoff_end(int port, longint cycle, bit measured);
    longint last = cycle;
    if (cycle < 0 || cycle >= expected_holding.size()) return -1;
    if (!(measured ? status_holding[cycle][port] : expected_holding[cycle][port])) return -1;
    while (last + 1 < expected_holding.size()
           && (measured ? status_holding[last + 1][port] : expected_holding[last + 1][port]))
      last++;
    return last;
  endfunction

  // PORT_STATUS bit 6 of every port in every core cycle against the interface's hold-off
  task automatic holdoff_status_check();
    int     wrong[4] = '{0, 0, 0, 0};
    longint first[4] = '{-1, -1, -1, -1};
    int     spans[4] = '{0, 0, 0, 0};
    if (!holdoff_checks) return;
    work_holdoffs();
    for (longint cycle = 0; cycle < expected_holding.size(); cycle++) begin
      if (status_unchecked[cycle]) continue;
      for (int p = 0; p < 4; p++) begin
        if (expected_holding[cycle][p] && (cycle == 0 || !expected_holding[cycle - 1][p])) spans[p]++;
        if (status_holding[cycle][p] != expected_holding[cycle][p]) begin
          if (wrong[p] == 0) first[p] = cycle;
          wrong[p]++;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (wrong[p] > 0)
        $display("  port %0d PORT_STATUS bit 6 first differs in core cycle %0d: %0d, expected %0d", p, first[p],
                 status_holding[first[p]][p], expected_holding[first[p]][p]);
      check(wrong[p] == 0, $sformatf("port %0d PORT_STATUS bit 6 equal to the hold-off in every core cycle (%0d spans, %0d cycles differ)",
                                     p, spans[p], wrong[p]));
    end
  endtask

  // Events entering the context pipeline of a port that a holdoff line names, with
  // their record and their place in it. The match stage is C5, five cycles later.
  localparam int MATCH_STAGE = 5;

  int     event_port_of[$];
  longint event_cycle_at[$];
  longint event_record[$];
  int     event_index[$];

  // hits as the port cores give them
  longint pod_hit_cycle[$];
  int     pod_hit_port[$];
  int     pod_hit_condition[$];
  int     pod_hit_read[$];
  int     pod_hit_id[$];
  longint pod_hit_addr[$];
  int     pod_hit_latency[$];

  for (p = 0; p < 4; p++) begin : user_probe
    longint record = -1;
    int     index = 0;
    bit     watched = 0;

    initial begin
      wait (loaded);
      for (int h = 0; h < holdoff_port.size(); h++) watched |= holdoff_port[h] == p;
    end

    always @(negedge dut.clk_core) begin
      if (watched && dut.g_port[p].u_port.c0_valid && dut.g_port[p].u_port.c0_kind <= 3'd4) begin
        if (longint'(dut.g_port[p].u_port.c0_cycle) != record) index = 0;
        record = longint'(dut.g_port[p].u_port.c0_cycle);
        event_port_of.push_back(p);
        event_cycle_at.push_back(core_cycle_count);
        event_record.push_back(record);
        event_index.push_back(index);
        index++;
      end

      if (hit_checks && dut.g_port[p].out_valid && dut.g_port[p].out_hit != '0)
        for (int c = 0; c < 8; c++)
          if (dut.g_port[p].out_hit[c]) begin
            pod_hit_cycle.push_back(longint'(dut.g_port[p].out_cycle));
            pod_hit_port.push_back(p);
            pod_hit_condition.push_back(c);
            pod_hit_read.push_back(int'(!dut.g_port[p].out_write));
            pod_hit_id.push_back(int'(dut.g_port[p].out_id));
            pod_hit_addr.push_back(longint'(dut.g_port[p].out_txn_addr));
            pod_hit_latency.push_back(int'(dut.g_port[p].out_latency));
          end
    end
  end

  function automatic string describe_hit(longint cycle, int port, int condition, int read, int id,
                                         longint addr, int latency);
    string direction = "write";
    if (read != 0) direction = "read";
    return $sformatf("hit port %0d condition %0d %s id %02h cycle %010h addr %010h latency %0d", port,
                     condition, direction, id, cycle, addr, latency);
  endfunction

  // Hits of every port and condition as a set: a hit that the pod gives and the
  // model does not is extra, and one the model gives and the pod does not is missing.
  bit hit_used[$];

  task automatic compare_hits();
    bit found;
    int missing = 0;
    int extra = 0;
    if (!hit_checks) return;
    hit_used.delete();
    for (int j = 0; j < pod_hit_cycle.size(); j++) hit_used.push_back(0);
    for (int i = 0; i < hit_cycle.size(); i++) begin
      found = 0;
      for (int j = 0; j < pod_hit_cycle.size() && !found; j++)
        if (!hit_used[j] && pod_hit_cycle[j] == hit_cycle[i] && pod_hit_port[j] == hit_port[i]
            && pod_hit_condition[j] == hit_condition[i] && pod_hit_read[j] == hit_read[i]
            && pod_hit_id[j] == hit_id[i] && pod_hit_addr[j] == hit_addr[i]
            && pod_hit_latency[j] == hit_latency[i]) begin
          hit_used[j] = 1;
          found = 1;
        end
      if (!found) begin
        missing++;
        if (missing <= 20)
          $display("  missing  %s", describe_hit(hit_cycle[i], hit_port[i], hit_condition[i], hit_read[i],
                                                 hit_id[i], hit_addr[i], hit_latency[i]));
      end
    end
    for (int j = 0; j < pod_hit_cycle.size(); j++)
      if (!hit_used[j]) begin
        extra++;
        if (extra <= 20)
          $display("  extra    %s", describe_hit(pod_hit_cycle[j], pod_hit_port[j], pod_hit_condition[j],
                                                 pod_hit_read[j], pod_hit_id[j], pod_hit_addr[j],
                                                 pod_hit_latency[j]));
      end
    $display("hits: %0d expected, %0d from the port cores", hit_cycle.size(), pod_hit_cycle.size());
    check(missing == 0 && extra == 0, $sformatf("every hit against the model: %0d missing, %0d extra",
                                                missing, extra));
  endtask

  // COND_USER writes sent without waiting for each answer, so that each reaches the
  // engine while the walk of the one before still runs
  task automatic user_write_burst();
    bit ok;
    int first_write = user_write_cycle.size();
    longint gap = 0;
    if (burst_addresses.size() == 0) return;
    host.lock();
    foreach (burst_addresses[k]) begin
      host.commands++;
      host.send_byte(8'h01);
      host.send_field(32'(burst_addresses[k]), 2);
      host.send_field(burst_values[k], 4);
    end
    foreach (burst_addresses[k]) begin
      host.expect_opcode(8'h81, $sformatf("write %04h in a burst", burst_addresses[k]), ok);
      if (!ok) host_failed();
    end
    host.unlock();
    #200;
    for (int w = first_write + 1; w < user_write_cycle.size(); w++)
      if (user_write_cycle[w] - user_write_cycle[w - 1] > gap) gap = user_write_cycle[w] - user_write_cycle[w - 1];
    $display("%0d COND_USER writes back to back, at most %0d core cycles apart at the ports", burst_addresses.size(), gap);
    check(user_write_cycle.size() - first_write == burst_addresses.size(),
          $sformatf("%0d COND_USER writes reach the ports, %0d sent", user_write_cycle.size() - first_write,
                    burst_addresses.size()));
    check(gap < walk_cycles, $sformatf("each COND_USER write of the burst reaches the settings bus within one walk of the one before (%0d core cycles)", gap));
    burst_addresses.delete();
    burst_values.delete();
  endtask

  // The holdoff line's writes, sent a set time after port p's transmitter starts the
  // record frame of the line's cycle, so that they reach the port while it works
  // through that record.
  int     holdoff_first_write[int];
  longint holdoff_sent_cycle[int];

  task automatic live_user_writes(int h);
    bit ok;
    int sent = 0;
    case (holdoff_port[h])
      0: transmitter[0].tx.wait_frame(holdoff_cycle[h], 0);
      1: transmitter[1].tx.wait_frame(holdoff_cycle[h], 0);
      2: transmitter[2].tx.wait_frame(holdoff_cycle[h], 0);
      default: transmitter[3].tx.wait_frame(holdoff_cycle[h], 0);
    endcase
    if (holdoff_delay_ns > 0.0) #(holdoff_delay_ns);
    host.lock();
    holdoff_first_write[h] = user_write_cycle.size();
    holdoff_sent_cycle[h] = core_cycle_count;
    for (int i = 0; i < setting_cycle.size(); i++)
      if (setting_holdoff[i] >= 0 && holdoff_leader[setting_holdoff[i]] == h) begin
        host.commands++;
        host.send_byte(8'h01);
        host.send_field(32'(setting_address[i]), 2);
        host.send_field(setting_data[i], 4);
        sent++;
      end
    for (int k = 0; k < sent; k++) begin
      host.expect_opcode(8'h81, $sformatf("COND_USER write of holdoff line %0d", h), ok);
      if (!ok) host_failed();
    end
    host.unlock();
  endtask

  // The hold-off of a line: from cycle 3 of the first write of its port (the bus cycle
  // plus 2) to the end of the held-off span that the interface gives from there. The
  // events covered are those whose match stage falls in it. The events that the port's
  // own walk alone would cover are printed too, for the twins.
  function automatic int events_in(int port, longint start, longint finish, output longint record,
                                   output int first_event);
    int covered = 0;
    record = -1;
    first_event = -1;
    for (int e = 0; e < event_port_of.size(); e++) begin
      if (event_port_of[e] != port) continue;
      if (event_cycle_at[e] + MATCH_STAGE < start || event_cycle_at[e] + MATCH_STAGE > finish) continue;
      if (covered == 0) begin
        record = event_record[e];
        first_event = event_index[e];
      end
      covered++;
    end
    return covered;
  endfunction

  function automatic int in_record(int port, longint start, longint finish, longint record);
    int covered = 0;
    for (int e = 0; e < event_port_of.size(); e++)
      covered += event_port_of[e] == port && event_record[e] == record
                 && event_cycle_at[e] + MATCH_STAGE >= start && event_cycle_at[e] + MATCH_STAGE <= finish;
    return covered;
  endfunction

  task automatic holdoff_report();
    longint start[$], finish[$], measured[$];
    longint record, alone_record;
    int writes, first_event, covered, alone, alone_first;
    if (holdoff_port.size() == 0) return;
    work_holdoffs();
    for (int h = 0; h < holdoff_port.size(); h++) begin
      start.push_back(-1);
      writes = 0;
      if (holdoff_first_write.exists(holdoff_leader[h]))
        for (int w = holdoff_first_write[holdoff_leader[h]]; w < user_write_cycle.size(); w++) begin
          if (cond_user_port(user_write_address[w]) != holdoff_port[h]) continue;
          if (start[h] < 0) start[h] = user_write_cycle[w] + 2;
          writes++;
          if (writes == holdoff_writes(h)) break;
        end
      finish.push_back(holdoff_end(holdoff_port[h], start[h], 0));
      measured.push_back(holdoff_end(holdoff_port[h], start[h], 1));
      covered = start[h] < 0 ? 0 : events_in(holdoff_port[h], start[h], finish[h], record, first_event);
      alone = start[h] < 0 ? 0 : events_in(holdoff_port[h], start[h], start[h] + walk_cycles - 1, alone_record,
                                           alone_first);
      $display("hold-off of port %0d: %0d write(s), core cycles %0d to %0d (PORT_STATUS bit 6 to %0d), measured line: holdoff %0h %010h %0h %0h",
               holdoff_port[h], writes, start[h], finish[h], measured[h], holdoff_port[h], record, first_event, covered);
      $display("  its own walk alone would cover: holdoff %0h %010h %0h %0h", holdoff_port[h], alone_record,
               alone_first, alone);
      for (int e = 0; e < event_port_of.size(); e++)
        if (event_port_of[e] == holdoff_port[h] && event_record[e] == holdoff_cycle[h]
            && event_index[e] == holdoff_event[h])
          $display("  event %0h of cycle %010h reaches C5 in core cycle %0d, %0d after the hold-off starts",
                   holdoff_event[h], holdoff_cycle[h], event_cycle_at[e] + MATCH_STAGE,
                   event_cycle_at[e] + MATCH_STAGE - start[h]);
      check(writes > 0 && finish[h] >= start[h],
            $sformatf("holdoff line %0d: its COND_USER writes reach port %0d", h, holdoff_port[h]));
      if (!measured_holdoffs) begin
        check(record == holdoff_cycle[h] && first_event == holdoff_event[h] && covered == holdoff_count[h],
              $sformatf("hold-off covers the events of the holdoff line: %0h %010h %0h %0h measured, %0h %010h %0h %0h given",
                        holdoff_port[h], record, first_event, covered, holdoff_port[h], holdoff_cycle[h],
                        holdoff_event[h], holdoff_count[h]));
        continue;
      end

      // The model took this line from PORT_STATUS bit 6. The span must be the one that
      // the interface gives for the writes on the settings bus, and it must still fall
      // in the record that the scenario aims the writes at.
      if (h >= measured_start.size()) begin
        check(0, $sformatf("holdoff line %0d measured from PORT_STATUS bit 6", h));
        continue;
      end
      covered = events_in(holdoff_port[h], measured_start[h], measured_finish[h], record, first_event);
      $display("  PORT_STATUS bit 6 holds core cycles %0d to %0d: holdoff %0h %010h %0h %0h (the scenario's line is holdoff %0h %010h %0h %0h)",
               measured_start[h], measured_finish[h], holdoff_port[h], record, first_event, covered,
               holdoff_port[h], holdoff_cycle[h], holdoff_event[h], holdoff_count[h]);
      check(measured_start[h] == start[h] && measured_finish[h] == finish[h],
            $sformatf("hold-off of port %0d in PORT_STATUS bit 6 (%0d to %0d) as the interface gives it from the settings bus (%0d to %0d)",
                      holdoff_port[h], measured_start[h], measured_finish[h], start[h], finish[h]));
      check(in_record(holdoff_port[h], measured_start[h], measured_finish[h], holdoff_cycle[h]) > 0,
            $sformatf("hold-off of port %0d covers events of record %010h, as the scenario aims it", holdoff_port[h],
                      holdoff_cycle[h]));
    end

    // lines sent together: each hold-off ends holdoff_gap cycles after the one before
    for (int h = 0; h < holdoff_port.size(); h++)
      for (int g = 0; g < h; g++)
        if (holdoff_leader[g] == holdoff_leader[h] && measured[g] >= 0 && measured[h] >= 0) begin
          $display("hold-off of port %0d ends %0d core cycles after port %0d's (PORT_STATUS bit 6)",
                   holdoff_port[h], measured[h] - measured[g], holdoff_port[g]);
          if (h == g + 1)
            check(measured[h] - measured[g] == holdoff_gap,
                  $sformatf("hold-off of port %0d ends %0d core cycles after port %0d's, expected %0d",
                            holdoff_port[h], measured[h] - measured[g], holdoff_port[g], holdoff_gap));
        end
  endtask

  function automatic int holdoff_writes(int h);
    int count = 0;
    for (int i = 0; i < setting_cycle.size(); i++) count += setting_holdoff[i] == h;
    return count;
  endfunction

  // Each line's hold-off as PORT_STATUS bit 6 shows it: from the first held cycle after
  // the host sent the line's writes to the end of that span, waited for in the run.
  longint measured_start[$];
  longint measured_finish[$];

  task automatic measure_holdoffs();
    longint cycle, limit;
    int     port;
    for (int h = 0; h < holdoff_port.size(); h++) begin
      wait (holdoff_sent_cycle.exists(holdoff_leader[h]));
      port = holdoff_port[h];
      cycle = holdoff_sent_cycle[holdoff_leader[h]];
      limit = cycle + 2000;
      measured_start.push_back(-1);
      measured_finish.push_back(-1);
      while (cycle < limit) begin
        while (status_holding.size() <= cycle + 1) @(negedge dut.clk_core);
        if (measured_start[h] < 0 && status_holding[cycle][port]) measured_start[h] = cycle;
        if (measured_start[h] >= 0 && !status_holding[cycle + 1][port]) begin
          measured_finish[h] = cycle;
          break;
        end
        cycle++;
      end
      check(measured_finish[h] >= 0,
            $sformatf("holdoff line %0d: PORT_STATUS bit 6 of port %0d rises and falls within 2,000 core cycles of the writes (from %0d to %0d)",
                      h, port, measured_start[h], measured_finish[h]));
    end
    holdoff_model();
  endtask

  // The scenario's events with the measured holdoff lines, the events that each port's
  // own walk alone would cover given as comments for the twins, and the model run on
  // them. Its results replace the expected results loaded at the start.
  task automatic holdoff_model();
    string  events_path = {model_out, "/events.txt"};
    string  line, command;
    longint record;
    int     first_event, covered, status, errors_before;
    int     source, target;
    void'($system({"mkdir -p ", model_out}));
    source = $fopen({folder, "/events.txt"}, "r");
    target = $fopen(events_path, "w");
    if (source == 0 || target == 0) begin
      check(0, $sformatf("measured events %s written from %s/events.txt", events_path, folder));
      holdoffs_modelled = 1;
      return;
    end
    while ($fgets(line, source) > 0)
      if (line.len() < 8 || line.substr(0, 7) != "holdoff ") $fwrite(target, "%s", line);
    $fclose(source);
    for (int h = 0; h < holdoff_port.size(); h++) begin
      covered = events_in(holdoff_port[h], measured_start[h], measured_finish[h], record, first_event);
      $fdisplay(target, "holdoff %0h %010h %0h %0h", holdoff_port[h], record, first_event, covered);
      covered = events_in(holdoff_port[h], measured_start[h], measured_start[h] + walk_cycles - 1, record,
                          first_event);
      $fdisplay(target, "// own walk: holdoff %0h %010h %0h %0h", holdoff_port[h], record, first_event, covered);
    end
    $fclose(target);

    if (holdoff_twin == "")
      command = {python_command, " ", repo_path, "/model/run_model.py ", folder, " --events ", events_path,
                 " --out ", model_out};
    else
      command = {python_command, " ", repo_path, "/tb/top/user_twins.py ", holdoff_twin, " --events ", events_path,
                 " --out ", model_out};
    $display("model on the measured hold-off: %s", command);
    $fflush();
    status = $system(command);
    check(status == 0, $sformatf("model run on the measured hold-off (exit %0d)", status));
    if (status == 0) begin
      errors_before = file_errors;
      clear_expected();
      load_expected({model_out, "/expected.txt"});
      load_history({model_out, "/history.txt"});
      check(file_errors == errors_before, $sformatf("expected results of the measured hold-off read from %s", model_out));
    end
    holdoffs_modelled = 1;
  endtask

  task automatic wait_holdoff_model();
    if (measured_holdoffs && holdoff_port.size() > 0) wait (holdoffs_modelled);
  endtask

  // Core reset in the middle of a fill, before the scenario starts. Port 0's tables
  // are first filled with a stale value that rejects the scenario's user fields, then
  // one more write starts a fill and the reference clock is stopped as that write
  // reaches the port, so PLL0's lock and the core reset fall inside the fill. A
  // register read queued during the reset is the first access after it.
  realtime reset_fell_at = -1.0;
  always @(negedge dut.rst_core_n) if (user_reset_test && reset_done) reset_fell_at = $realtime;

  // With +user_reset_pass, port 0's match stage is given user 0x1234 on a tracked
  // transaction in every cycle from the release of rst_core, which no link can do this
  // early, so the user test output shows the first match stage after the reset that
  // passes. The stale tables reject 0x1234 in every condition.
  localparam int PASS_WATCH = 56;
  bit [7:0] pass_after_reset[PASS_WATCH + 2];
  bit [3:0] holding_after_reset[PASS_WATCH + 2];

  task automatic watch_reset_release();
    @(posedge dut.rst_core_n);
    @(negedge dut.clk_core);
    force dut.g_port[0].u_port.u_pipe.c5_user = 16'h1234;
    force dut.g_port[0].u_port.u_pipe.c5_anomaly = 2'b00;
    for (int cycle = 0; cycle < PASS_WATCH + 2; cycle++) begin
      pass_after_reset[cycle] = dut.g_port[0].u_port.u_pipe.user_pass;
      holding_after_reset[cycle] = {dut.g_port[3].u_readout.port_status[6], dut.g_port[2].u_readout.port_status[6],
                                    dut.g_port[1].u_readout.port_status[6], dut.g_port[0].u_readout.port_status[6]};
      @(negedge dut.clk_core);
    end
    release dut.g_port[0].u_port.u_pipe.c5_user;
    release dut.g_port[0].u_port.u_pipe.c5_anomaly;
  endtask

  // user_pass in cycle t is the test of the match stage in cycle t - 2
  task automatic reset_pass_report();
    int first_pass = -1;
    int first_free = -1;
    int wrong_pass = 0;
    int wrong_status = 0;
    for (int stage = 2; stage < PASS_WATCH; stage++) begin
      if (first_pass < 0 && pass_after_reset[stage + 2] == 8'hFF) first_pass = stage;
      if (pass_after_reset[stage + 2] != (stage > reset_held ? 8'hFF : 8'h00)) wrong_pass++;
    end
    for (int cycle = 1; cycle < PASS_WATCH; cycle++) begin
      if (first_free < 0 && holding_after_reset[cycle] == 4'h0) first_free = cycle;
      if (holding_after_reset[cycle] != (cycle > reset_held ? 4'h0 : 4'hF)) wrong_status++;
    end
    $display("after the core reset: user 1234 first passes every condition of port 0 at match stage %0d, PORT_STATUS bit 6 of every port first 0 in cycle %0d",
             first_pass, first_free);
    check(wrong_pass == 0 && first_pass == reset_held + 1,
          $sformatf("user test of port 0 after the core reset: first match stage passing user 1234 is %0d, expected %0d (%0d stages differ)",
                    first_pass, reset_held + 1, wrong_pass));
    check(wrong_status == 0,
          $sformatf("PORT_STATUS bit 6 of every port 1 in cycles 1 to %0d after the core reset and 0 after: first 0 in cycle %0d (%0d cycles differ)",
                    reset_held, first_free, wrong_status));
  endtask

  task automatic user_reset_mid_fill();
    int first_write;
    bit [7:0] opcode;
    bit [31:0] value;
    bit ok;
    realtime took, write_time;
    real into_fill;

    for (int c = 0; c < 8; c++) begin
      burst_addresses.push_back(16'h01A8 + c);
      burst_values.push_back(user_stale);
    end
    user_write_burst();
    poll(PORT_STATUS, 32'h40, 32'h0, 20000.0, took);
    check(took >= 0.0, "port 0 user-table hold-off over after eight stale COND_USER writes");

    first_write = user_write_cycle.size();
    host.lock();
    host.send_byte(8'h01);
    host.send_field(32'h01A8, 2);
    host.send_field(user_stale, 4);
    for (int t = 0; t < 500 && user_write_cycle.size() == first_write; t++) #10;
    check(user_write_cycle.size() > first_write, "the COND_USER write before the core reset reaches the settings bus");
    write_time = user_write_cycle.size() > first_write ? user_write_time[first_write] : $realtime;
    ref_running = 0;
    if (user_reset_pass)
      fork
        watch_reset_release();
      join_none
    wait (reset_fell_at >= 0.0);
    into_fill = (reset_fell_at - write_time) / 13.333;
    $display("core reset %0.1f core cycles after the COND_USER write reached the settings bus", into_fill);
    check(into_fill > 2.0 && into_fill <= real'(walk_cycles + 1),
          $sformatf("core reset falls inside the walk, cycles 3 to %0d after the bank (%0.1f after the bus)",
                    walk_cycles + 2, into_fill));

    // first access: a read of COND_USER[0], queued while the core is in reset
    #2000;
    host.usb.from_pod.delete();
    host.send_byte(8'h02);
    host.send_field(32'h01A8, 2);
    #15000;
    ref_running = 1;
    host.receive_byte(opcode, ok);
    if (ok && opcode == 8'h81) begin
      $display("note: the write before the reset was answered after it");
      host.receive_byte(opcode, ok);
    end
    check(ok && opcode == 8'h82, $sformatf("read queued during the core reset answered (opcode %02h)", opcode));
    host.receive_field(value, 4, ok);
    host.unlock();
    check(ok && value == user_after_reset,
          $sformatf("COND_USER[0] read in the first access after the core reset: %08h, expected %08h", value,
                    user_after_reset));

    poll(STATUS, 32'h0030_0F00, 32'h0030_0F00, 200000.0, took);
    check(took >= 0.0, "PLLs and all four links locked again after the core reset");
    port_status(0, value);
    check(read_ok && !value[6], $sformatf("port 0 out of its hold-off after the core reset (PORT_STATUS %08h)", value));
    if (user_reset_pass) reset_pass_report();
  endtask

  task automatic send_write(int address, bit [31:0] data);
    host.commands++;
    host.send_byte(8'h01);
    host.send_field(32'(address), 2);
    host.send_field(data, 4);
  endtask

  // spans of PORT_STATUS bit 6 of a port within core cycles first to last
  function automatic string held_spans(int port, longint first, longint last, output int count,
                                       output longint start0, output longint end0, output longint start1,
                                       output longint end1);
    string text = "";
    longint begin_at = -1;
    count = 0;
    start0 = -1;
    end0 = -1;
    start1 = -1;
    end1 = -1;
    for (longint cycle = first; cycle <= last && cycle < status_holding.size(); cycle++) begin
      if (status_holding[cycle][port] && begin_at < 0) begin_at = cycle;
      if (begin_at >= 0 && (!status_holding[cycle][port] || cycle == last)) begin
        if (count == 0) begin start0 = begin_at; end0 = status_holding[cycle][port] ? cycle : cycle - 1; end
        if (count == 1) begin start1 = begin_at; end1 = status_holding[cycle][port] ? cycle : cycle - 1; end
        text = {text, $sformatf(" %0d to %0d", begin_at - first, (status_holding[cycle][port] ? cycle : cycle - 1) - first)};
        count++;
        begin_at = -1;
      end
    end
    return text;
  endfunction

  // Walk ties, before the prototype starts. Write A puts a stale value in port 1's
  // COND_USER[0] with the engine idle, a write of port 0's COND_USER[0] follows it so
  // that port 0 is pending when port 1's walk ends, and write B gives port 1's register
  // its scenario value again, aimed at a set distance after A on the settings bus.
  // Distance 136 puts B in the last cycle of A's walk, so its cycle 3 is the first
  // cycle after A's hold-off: the walk restarts ahead of port 0. At 135 B restarts a
  // running walk, and at 137 the walk has ended, port 0 walks first and port 1 is free
  // for one cycle. Each distance is tried until it lands, the tie last, so the tables
  // end on B's value only if the tie restarted the walk.
  int tie_distances[3] = '{137, 135, 136};

  task automatic user_walk_tie();
    int      port1_setting = scenario_setting(16'h02A8);
    int      port0_setting = scenario_setting(16'h01A8);
    int      first, distance, count0, count1;
    longint  a_cycle, o_cycle, end1, end0;
    longint  s0, e0, s1, e1, t0, f0, t1, f1;
    realtime sent, target, latency, aim;
    realtime took;
    string   spans0, spans1;
    bit      ok, landed;

    check(port1_setting >= 0 && port0_setting >= 0, "the scenario sets COND_USER[0] of ports 0 and 1 before its first cycle");
    if (port1_setting < 0 || port0_setting < 0) return;
    aim = 0.0;
    foreach (tie_distances[d]) begin
      landed = 0;
      for (int attempt = 0; attempt < 24 && !landed; attempt++) begin
        for (int p = 0; p < 2; p++) begin
          poll(PORT_STATUS + 16'h100 * p, 32'h40, 32'h0, 20000.0, took);
          check(took >= 0.0, $sformatf("port %0d out of its hold-off before walk tie attempt %0d", p, attempt));
        end

        // A's phase against the USB clock moves from one attempt to the next
        #($urandom_range(0, 40));
        host.lock();
        check(host.usb.to_pod.size() == 0, "no command waiting when write A goes out");
        first = user_write_cycle.size();
        sent = $realtime;
        send_write(16'h02A8, user_stale);
        send_write(16'h01A8, setting_data[port0_setting]);
        for (int t = 0; t < 2000 && user_write_cycle.size() < first + 2; t++) #5;
        if (user_write_cycle.size() < first + 2) begin
          check(0, "walk tie writes A and port 0's reach the settings bus");
          host.unlock();
          return;
        end
        a_cycle = user_write_cycle[first];
        o_cycle = user_write_cycle[first + 1];
        latency = user_write_time[first] - sent;

        // B alone in the FIFO, sent so that it would take A's latency
        target = user_write_time[first] + tie_distances[d] * CORE_NS - latency + aim;
        if (target > $realtime) #(target - $realtime);
        send_write(16'h02A8, setting_data[port1_setting]);
        for (int t = 0; t < 4000 && user_write_cycle.size() < first + 3; t++) #5;
        for (int k = 0; k < 3; k++) begin
          host.expect_opcode(8'h81, "walk tie write", ok);
          if (!ok) host_failed();
        end
        host.unlock();
        if (user_write_cycle.size() < first + 3) begin
          check(0, "walk tie write B reaches the settings bus");
          return;
        end
        distance = int'(user_write_cycle[first + 2] - a_cycle);
        landed = distance == tie_distances[d];
        if (!landed) begin
          aim += (tie_distances[d] - distance) * CORE_NS;
          $display("walk tie: B %0d core cycles after A on the settings bus, aimed at %0d", distance, tie_distances[d]);
          continue;
        end

        // both hold-offs over, then their spans from A's bus cycle
        for (int p = 0; p < 2; p++) begin
          poll(PORT_STATUS + 16'h100 * p, 32'h40, 32'h0, 20000.0, took);
          check(took >= 0.0, $sformatf("port %0d out of its hold-off after the walk tie", p));
        end
        spans1 = held_spans(1, a_cycle, a_cycle + 600, count1, s1, e1, t1, f1);
        spans0 = held_spans(0, a_cycle, a_cycle + 600, count0, s0, e0, t0, f0);
        $display("walk tie: B %0d core cycles after A on the settings bus, port 0's write %0d after A; PORT_STATUS bit 6 from A's bus cycle, port 1:%s, port 0:%s",
                 distance, o_cycle - a_cycle, spans1, spans0);
        if (distance <= walk_cycles) begin
          end1 = a_cycle + distance + walk_cycles + 1;
          end0 = end1 + walk_cycles;
          check(count1 == 1 && s1 == a_cycle + 2 && e1 == end1,
                $sformatf("B %0d cycles after A restarts port 1's walk: held from A + 2 to A + %0d without a gap (%s)",
                          distance, end1 - a_cycle, spans1));
        end else begin
          end0 = a_cycle + walk_cycles + 1 + walk_cycles;
          end1 = end0 + walk_cycles;
          check(count1 == 2 && s1 == a_cycle + 2 && e1 == a_cycle + walk_cycles + 1 && t1 == e1 + 2 && f1 == end1,
                $sformatf("B %0d cycles after A starts a new walk after port 0's: port 1 free for exactly one cycle, A + %0d, and held to A + %0d (%s)",
                          distance, walk_cycles + 2, end1 - a_cycle, spans1));
        end
        check(count0 == 1 && s0 == o_cycle + 2 && e0 == end0,
              $sformatf("port 0, pending at the end of port 1's walk, held from its write's cycle 3 to A + %0d (%s)",
                        end0 - a_cycle, spans0));
      end
      check(landed, $sformatf("walk tie: write B lands %0d core cycles after A on the settings bus within 24 attempts",
                              tie_distances[d]));
      if (!landed) return;
    end
  endtask

  // First command after a core reset. The reference clock stops, so PLL0's lock and
  // rst_core fall, and a write of port 0's COND_USER[0] is queued while the core is in
  // reset, so it is the first command the pod takes after it. The scenario's own write
  // of that register is left out of the settings, and the tables hold the value only if
  // the write outlived the reset fill.
  realtime first_write_release = -1.0;
  longint  first_write_release_cycle = -1;
  always @(posedge dut.rst_core_n)
    if (first_write_test && reset_done) begin
      first_write_release = $realtime;
      first_write_release_cycle = core_cycle_count;
    end

  task automatic user_first_write();
    int        first;
    bit        ok;
    realtime   took;
    bit [31:0] value;
    longint    after;

    first_write_setting = scenario_setting(16'h01A8);
    check(first_write_setting >= 0, "the scenario sets port 0's COND_USER[0] before its first cycle");
    if (first_write_setting < 0) return;
    #2000;
    host.lock();
    check(host.usb.to_pod.size() == 0 && host.usb.from_pod.size() == 0, "no command in flight before the core reset");
    ref_running = 0;
    for (int t = 0; t < 2000 && dut.rst_core_n; t++) #10;
    check(!dut.rst_core_n, "rst_core falls once the reference clock stops");
    #2000;
    first = user_write_cycle.size();
    send_write(16'h01A8, setting_data[first_write_setting]);
    #15000;
    ref_running = 1;
    host.expect_opcode(8'h81, "COND_USER write queued during the core reset", ok);
    if (!ok) host_failed();
    host.unlock();
    check(user_write_cycle.size() == first + 1 && first_write_release_cycle >= 0,
          "the COND_USER write queued during the core reset reaches the settings bus once after it");
    if (user_write_cycle.size() != first + 1 || first_write_release_cycle < 0) return;
    after = user_write_cycle[first] - first_write_release_cycle;
    $display("first command after the core reset: COND_USER[0] of port 0 = %08h on the settings bus %0d core cycles after rst_core released (reset fill to cycle %0d)",
             setting_data[first_write_setting], after, reset_held);
    check(after > reset_held + 1, $sformatf("the first write after the core reset reaches the engine after the reset fill (%0d cycles)", after));

    poll(STATUS, 32'h0030_0F00, 32'h0030_0F00, 200000.0, took);
    check(took >= 0.0, "PLLs and all four links locked again after the core reset");
    poll(PORT_STATUS, 32'h40, 32'h0, 20000.0, took);
    check(took >= 0.0, "port 0 out of the hold-off of the first write after the core reset");
    reg_read(16'h01A8, value);
    check(read_ok && value == setting_data[first_write_setting],
          $sformatf("COND_USER[0] of port 0 reads back %08h, written %08h", value, setting_data[first_write_setting]));
  endtask

`else

  task automatic compare_hits();
  endtask

  task automatic user_write_burst();
    foreach (burst_addresses[k]) reg_write(burst_addresses[k], burst_values[k]);
    burst_addresses.delete();
    burst_values.delete();
  endtask

  task automatic live_user_writes(int h);
  endtask

  task automatic holdoff_report();
  endtask

  task automatic holdoff_status_check();
  endtask

  task automatic user_reset_mid_fill();
  endtask

  task automatic wait_holdoff_model();
  endtask

  task automatic measure_holdoffs();
  endtask

  task automatic user_walk_tie();
  endtask

  task automatic user_first_write();
  endtask

`endif

  // after the writes of a pause: wait out each port's hold-off, then start the writes
  // that a holdoff line places
  task automatic user_pause(longint cycle);
    bit touched[4] = '{0, 0, 0, 0};
    realtime took;
    for (int i = 0; i < setting_cycle.size(); i++)
      if ((setting_cycle[i] == cycle || (cycle == first_cycle && setting_cycle[i] < first_cycle))
          && !setting_taken(i) && cond_user_port(setting_address[i]) >= 0)
        touched[cond_user_port(setting_address[i])] = 1;
    for (int port = 0; port < 4; port++)
      if (touched[port]) begin
        poll(PORT_STATUS + 16'h100 * port, 32'h40, 32'h0, 20000.0, took);
        check(took >= 0.0, $sformatf("port %0d user-table hold-off over after its COND_USER writes", port));
      end
    for (int h = 0; h < holdoff_port.size(); h++)
      if (holdoff_settings[h] == cycle && holdoff_leader[h] == h) begin
        fork
          automatic int line = h;
          live_user_writes(line);
        join_none
        if (measured_holdoffs && !measuring) begin
          measuring = 1;
          fork
            measure_holdoffs();
          join_none
        end
      end
  endtask
