// Histories and trace read back at each capture end around a whole-prototype restart

  // The scenario's reset lines name the cycles every transmitter drops, from the first
  // one that no port sends to the last one it swallows while it reloads. The model
  // counts on through them, so each expected cycle from restart_back on is moved to
  // the restarted count before it is compared.
  longint restart_gone = -1;
  longint restart_back = -1;
  longint restart_count = 'h1BA7;
  bit     restart_trace_gone = 0;
  bit     restart_release_gone = 0;
  bit     restart_forget = 0;
  string  restart_twin = "";
  int     restart_captures = 0;
  longint restart_breaks[$];
  bit [127:0] restart_log_want[$];

  localparam bit [31:0] TRACE_RESTART = 32'h20;

  function automatic longint restarted(longint cycle);
    return restart_back >= 0 && cycle >= restart_back ? cycle - restart_back + restart_count : cycle;
  endfunction

  task automatic tx_power_down(int port);
    case (port)
      0: transmitter[0].tx.power_down();
      1: transmitter[1].tx.power_down();
      2: transmitter[2].tx.power_down();
      default: transmitter[3].tx.power_down();
    endcase
  endtask

  task automatic tx_power_up(int port, int reload, longint offset);
    case (port)
      0: transmitter[0].tx.power_up(reload, 1, offset);
      1: transmitter[1].tx.power_up(reload, 1, offset);
      2: transmitter[2].tx.power_up(reload, 1, offset);
      default: transmitter[3].tx.power_up(reload, 1, offset);
    endcase
  endtask

  task automatic restart_capture_start();
    int resets = 0;
    bit same = 1;
    for (int i = 0; i < event_kind.size(); i++) begin
      if (event_kind[i] != 1) continue;
      if (resets == 0) begin
        restart_gone = event_first[i];
        restart_back = event_last[i] + 1;
      end
      same &= event_first[i] == restart_gone && event_last[i] + 1 == restart_back;
      resets++;
    end
    check(resets == 4 && same, $sformatf("scenario resets all four FPGAs over the same cycles (%0d reset lines)", resets));
    void'($value$plusargs("restart_count=%h", restart_count));
    void'($value$plusargs("restart_twin=%s", restart_twin));
    restart_trace_gone = $test$plusargs("restart_trace_gone");
    restart_forget = $test$plusargs("restart_forget");
    for (int i = 0; i < expected_log.size(); i++) begin
      restart_log_want.push_back(expected_log[i]);
      if (entry_type(expected_log[i]) == 1) restart_breaks.push_back(entry_cycle(expected_log[i]));
    end
    check(restart_breaks.size() == 2 && restart_breaks[1] > restart_back,
          $sformatf("scenario has two breakpoints, the second after the restart (%0d)", restart_breaks.size()));
    restart_release_gone = !restart_forget && restart_breaks.size() > 0 && restart_breaks[0] < restart_gone;

    // Each port was seen out of synchronization when it went, so the resume point only
    // waits for all four to come back. The usual wait, port by port, would look for a
    // port already synchronized to leave synchronization again.
    for (int i = resume_cycle.size() - 1; i >= 0; i--)
      if (resume_cycle[i] == restart_back) begin
        resume_cycle.delete(i);
        resume_port.delete(i);
      end
    add_pause(restart_back);
    if (restart_release_gone || restart_forget)
      check(stop_hold_cycle == restart_gone,
            $sformatf("+stop_hold holds the prototype at %010h, where every FPGA resets", restart_gone));
    else
      add_pause(restart_gone);
    $display("every FPGA resets after cycle %010h, cycle %010h is sent as %010h; breakpoints at %010h and %010h",
             restart_gone - 1, restart_back, restart_count, restarted(restart_breaks[0]), restarted(restart_breaks[1]));
    if (restart_trace_gone) $display("the trace restarts while every port is gone");
  endtask

  // Every transmitter stops with the prototype held after restart_gone - 1. The cycles
  // up to restart_back - 1 are swallowed while they reload.
  task automatic restart_all_gone();
    bit [31:0] value;
    longint released;
    realtime took;
    for (int port = 0; port < 4; port++) tx_power_down(port);
    if (restart_forget) restart_forget_end();
    poll(STATUS, 32'h0000_F000, 32'h0, 20000.0, took);
    check(took >= 0.0, "every port leaves the live set once its FPGA resets");
    for (int port = 0; port < 4; port++) begin
      poll(PORT_STATUS + 16'h100 * port, 32'h21, 32'h00, 20000.0, took);
      check(took >= 0.0, $sformatf("port %0d loses lock and synchronization", port));
    end
    read_released(released);
    check(released == restart_gone - 1,
          $sformatf("RELEASED %010h once every port has gone, expected %010h", released, restart_gone - 1));
    reg_read(STATUS, value);
    $display("every port gone at %0.3f ns (STATUS %08h)", $realtime, value);
  endtask

  task automatic restart_all_back();
    for (int port = 0; port < 4; port++)
      tx_power_up(port, int'(restart_back - restart_gone), restart_back - restart_count);
  endtask

  task automatic restart_ring_empty(string what);
    bit [31:0] status, stored;
    realtime start = $realtime;
    do begin
      reg_read(TRACE_STATUS, status);
      reg_read(TRACE_STORED, stored);
    end while (!(status == 32'h3 && stored == 0) && $realtime - start < 10000.0);
    check(read_ok && status == 32'h3 && stored == 0,
          $sformatf("after %s TRACE_STATUS %08h, TRACE_STORED %0d, expected 00000003 and 0", what, status, stored));
  endtask

  task automatic restart_capture_pause(longint cycle);
    bit [31:0] value;
    if (cycle == restart_back) begin
      for (int port = 0; port < 4; port++) begin
        wait_synchronized(port);
        port_status(port, value);
        check(value[5:0] == 6'h21, $sformatf("port %0d relocked and synchronized every ID (PORT_STATUS %08h)",
                                             port, value));
      end
      $display("all four ports back at %0.3f ns, prototype held at cycle %010h", $realtime, cycle);
    end
    if (cycle != restart_gone || restart_release_gone) return;
    wait_released(cycle - 1);
    restart_all_gone();
    if (restart_trace_gone) begin
      reg_write(CONTROL, TRACE_RESTART);
      restart_ring_empty("the trace restart");
    end
    restart_all_back();
  endtask

  // The capture waits for c + P when the last port goes, and must end then at the last
  // released cycle. Ended by the stopped prototype instead, it would freeze no sooner
  // than 1,024 core cycles (13.7 us) after the last record frame, which left after the
  // prototype was held, so the bound is taken from the hold.
  task automatic restart_forget_end();
    bit [31:0] value, low, high;
    realtime since;
    realtime start = $realtime;
    $display("every transmitter stopped %0.1f ns after the prototype was held", start - held_since);
    do reg_read(CAPTURE_STATUS, value);
    while (value[1:0] != 2'b10 && $realtime - start < 40000.0);
    since = $realtime - held_since;
    $display("capture seen frozen %0.1f ns after the prototype was held", since);
    check(value[1:0] == 2'b10 && since < 13000.0,
          $sformatf("CAPTURE_STATUS %08h %0.1f ns after the hold, frozen within 13 us", value, since));
    reg_read(CAPTURE_END_LOW, low);
    reg_read(CAPTURE_END_HIGH, high);
    check(longint'({high[7:0], low}) == restart_gone - 1,
          $sformatf("CAPTURE_END %010h once every port has gone, expected %010h", {high[7:0], low},
                    restart_gone - 1));
  endtask

  // the model's cycles of the expected results moved to the restarted count
  task automatic restart_expectations(string prefix);
    bit [127:0] record;
    bit [143:0] entry;
    if (prefix != "") begin
      clear_expected();
      load_expected({folder, "/", prefix, "_expected.txt"});
      load_history({folder, "/", prefix, "_history.txt"});
      check(file_errors == 0, $sformatf("%s expectations read (%0d errors)", prefix, file_errors));
    end
    expected_capture = restarted(expected_capture);
    foreach (expected_trace[i]) begin
      record = expected_trace[i];
      record[44:5] = 40'(restarted(longint'(record[44:5])));
      if (record[2:0] == 3'd5) record[124:85] = 40'(restarted(longint'(record[124:85])));
      expected_trace[i] = record;
    end
    foreach (expected_history[i]) begin
      entry = expected_history[i];
      entry[43:4] = 40'(restarted(longint'(entry[43:4])));
      expected_history[i] = entry;
    end
    restart_twin_edit();
  endtask

  // Twins: loss_early expects the first loss record one place early, old_kept the four
  // loss records at the head of a ring that must hold none, history_loss port 0's loss
  // entry after the entries of the first capture, and end_late the first capture end
  // one cycle later.
  task automatic restart_twin_edit();
    bit [127:0] record;
    bit [143:0] entry;
    int at = -1;
    if (restart_twin == "loss_early" && restart_captures == 0) begin
      for (int i = 0; i < expected_trace.size() && at < 0; i++) begin
        record = expected_trace[i];
        if (record[2:0] == 3'd7) at = i;
      end
      check(at > 0, "+restart_twin=loss_early finds a loss record");
      if (at > 0) begin
        $display("twin: expected trace records %06h and %06h swapped", at - 1, at);
        record = expected_trace[at];
        expected_trace[at] = expected_trace[at - 1];
        expected_trace[at - 1] = record;
      end
    end
    if (restart_twin == "end_late" && restart_captures == 0) expected_capture++;
    if (restart_twin == "old_kept" && restart_captures == 0)
      for (int port = 3; port >= 0; port--) begin
        record = '0;
        record[2:0]   = 3'd7;
        record[4:3]   = 2'(port);
        record[44:5]  = 40'(restart_gone - 1);
        record[92:53] = 40'(restart_gone - 1);
        record[96:93] = 4'd8;
        expected_trace.push_front(record);
      end
    if (restart_twin == "history_loss" && restart_captures == 1) begin
      entry = '0;
      entry[2:0]   = 3'd7;
      entry[43:4]  = 40'(restart_gone - 1);
      entry[92:53] = 40'(restart_gone - 1);
      entry[96:93] = 4'd8;
      expected_history.insert(history_first[0] + history_count[0], entry);
      history_count[0]++;
      for (int port = 1; port < 4; port++) history_first[port]++;
      $display("twin: port 0 history expects its loss entry at %03h", history_count[0] - 1);
    end
  endtask

  // Called for each stop instead of the plain readout: the capture is read and
  // compared, then the host releases the stop latch. For a first capture that ended
  // before the restart the release waits until every port has gone.
  task automatic restart_capture_stop();
    longint released;
    realtime start = $realtime;
    longint hold;
    while (stop_ack !== 1'b1 && $realtime - start < 5000.0) #50;
    // A capture line of the scenario names the end of the first capture alone.
    if (restart_captures > 0) events_capture = -1;
    if (events_capture >= 0) stopped_after = longint'(proto_cycle) - 1;
    $display("capture %0d read back at %0.1f ns", restart_captures, $realtime);
    if (restart_captures == 0) restart_expectations(restart_trace_gone ? "trace_restart" : "");
    else restart_expectations("release");
    readout_done = 0;
    capture_readout();

    if (restart_captures == 0) begin
      read_released(released);
      check(released == restarted(stop_hold_cycle - 1),
            $sformatf("RELEASED %010h at the release, expected %010h", released, restarted(stop_hold_cycle - 1)));
    end

    if (restart_captures == 0 && restart_release_gone) begin
      hold = proto.hold_at;
      proto.hold_at = restart_gone;
      restart_all_gone();
      reg_write(CONTROL, RELEASE_STOP);
      start = $realtime;
      while (clk_stop === 1'b1 && $realtime - start < 20000.0) #100;
      check(clk_stop !== 1'b1, "stop latch released by the host while every port is gone");
      restart_ring_empty("the release of the stop latch");
      restart_all_back();
      proto.hold_at = hold;
    end else begin
      release_stop();
    end
    restart_captures++;
  endtask

  task automatic restart_capture_finish();
    bit [31:0] value;
    bit [127:0] entry;
    int losses[4];
    int k = 0;
    bit same;
    realtime latency;
    wait_released_exactly(restarted(last_cycle));
    check(restart_captures == 2, $sformatf("%0d captures read back, expected 2", restart_captures));

    // breakpoints in order and one loss a port, in the restarted count
    want.delete();
    got.delete();
    foreach (restart_log_want[i])
      if (entry_type(restart_log_want[i]) == 1) begin
        entry = restart_log_want[i];
        entry[57:18] = 40'(restarted(entry_cycle(entry)));
        want.push_back(entry);
      end
    reg_read(LOG_COUNT, value);
    read_log(longint'(value));
    for (int port = 0; port < 4; port++) losses[port] = 0;
    foreach (pod_log[i]) begin
      if (entry_type(pod_log[i]) == 1) got.push_back(pod_log[i]);
      if (entry_type(pod_log[i]) == 2 && entry_cycle(pod_log[i]) == restart_gone - 1) losses[entry_port(pod_log[i])]++;
    end
    same = want.size() == got.size();
    foreach (want[i]) if (i < got.size()) same &= want[i] == got[i];
    check(same, $sformatf("breakpoints in the log (%0d read, %0d expected)", got.size(), want.size()));
    if (!same) begin
      foreach (want[i]) $display("  expected %s", describe(want[i]));
      foreach (got[i]) $display("  got      %s", describe(got[i]));
    end
    for (int port = 0; port < 4; port++)
      check(losses[port] == 1, $sformatf("port %0d logs %0d losses at %010h, expected 1", port, losses[port],
                                         restart_gone - 1));

    foreach (restart_breaks[i]) begin
      latency = proto.stop_time(k, restart_breaks[i]);
      $display("breakpoint at cycle %010h (%010h): stop %0.1f ns after the cycle end", restart_breaks[i],
               restarted(restart_breaks[i]), latency);
      check(proto.stop_in_time(k, restart_breaks[i]),
            $sformatf("stop %0d for cycle %010h within 1.5 us (%0.1f ns)", k, restarted(restart_breaks[i]), latency));
      k++;
    end
    check(proto.stop_times.size() == 2, $sformatf("%0d stops, expected 2", proto.stop_times.size()));
  endtask
