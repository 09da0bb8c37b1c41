// Whole-prototype restart: every transmitter's FPGA resets together with a new count

  longint restart_all_at = -1;
  longint restart_all_second = -1;
  longint restart_all_released = -1;
  int     restart_all_late_rise = 0;
  bit [31:0] restart_all_late[2];
  bit [31:0] restart_all_deadline[2];

  task automatic restart_all_start();
    int found = 0;
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        if (found == 1) restart_all_second = entry_cycle(expected_log[i]);
        found++;
      end
    void'($value$plusargs("late_rise=%d", restart_all_late_rise));
    if (!$value$plusargs("restart_at=%h", restart_all_at)) begin
      check(0, "restart_all names its hold cycle with +restart_at=");
      return;
    end
    $display("whole prototype restarts at the hold after %010h, second breakpoint at %010h (%010h restarted)",
             restart_all_at - 1, restart_all_second, restart_all_second - restart_all_at);
    check(found == 2 && restart_all_at > first_break_cycle + 20 && restart_all_second > restart_all_at + 100,
          "scenario has two breakpoints with the restart between them");
    check(last_cycle - restart_all_at < restart_all_at - 1,
          "every restarted count stays below the last cycle released before the restart");
    add_pause(restart_all_at);
  endtask

  // Every record from the hold on carries the global cycle minus restart_all_at, and
  // the two cycles after the hold are dropped while the transmitters reload. The
  // scenario's traffic goes on with the writes that a reset would abandon, so
  // +restart_at must put the first record sent where no port owes W beats.
  task automatic restart_all_pause(longint cycle);
    realtime took;
    if (cycle != restart_all_at) return;

    // counters before the restart
    wait_released(cycle - 1);
    read_released(restart_all_released);
    check(restart_all_released == cycle - 1,
          $sformatf("RELEASED %010h before the restart, expected %010h", restart_all_released, cycle - 1));
    reg_read(LATE_COUNT, restart_all_late[0]);
    reg_read(DEADLINE_COUNT, restart_all_deadline[0]);
    $display("before the restart: RELEASED %010h, LATE_COUNT %0d, DEADLINE_COUNT %0d", restart_all_released,
             restart_all_late[0], restart_all_deadline[0]);

    // all four FPGAs at once
    fork
      tx_restart_count(0, cycle);
      tx_restart_count(1, cycle);
      tx_restart_count(2, cycle);
      tx_restart_count(3, cycle);
    join

    // Every port is seen out of synchronization before any is waited for, since the
    // first to come back could otherwise hide a port that has not yet flushed.
    for (int port = 0; port < 4; port++) begin
      poll(PORT_STATUS + 16'h100 * port, 32'h20, 32'h00, 20000.0, took);
      check(took >= 0.0, $sformatf("port %0d leaves synchronization after its FPGA reset", port));
    end
    for (int port = 0; port < 4; port++) begin
      poll(PORT_STATUS + 16'h100 * port, 32'h21, 32'h21, sync_limit_ns, took);
      check(took >= 0.0, $sformatf("port %0d relocks and synchronizes every ID", port));
    end
    $display("all four ports relocked and synchronized at %0.3f ns, prototype held at cycle %010h",
             $realtime, cycle);

    read_released(restart_all_released);
    check(restart_all_released == cycle - 1,
          $sformatf("RELEASED %010h while held after the restart, expected %010h", restart_all_released, cycle - 1));
  endtask

  // A released cycle kept from before the restart is above every restarted one, so
  // this waits for equality where wait_released would accept it.
  task automatic wait_released_exactly(longint cycle);
    longint released;
    realtime start = $realtime;
    read_released(released);
    while (released != cycle && $realtime - start < 100000.0) begin
      #1000;
      read_released(released);
    end
    check(released == cycle, $sformatf("RELEASED %010h at the end, expected %010h", released, cycle));
  endtask

  task automatic restart_all_finish();
    bit [31:0] value;
    bit [127:0] want_first, want_second;
    int breaks = 0, port, losses[4], admitted[4];
    realtime latency;
    if (restart_all_at < 0) return;

    wait_released_exactly(last_cycle - restart_all_at);
    reg_read(LATE_COUNT, restart_all_late[1]);
    reg_read(DEADLINE_COUNT, restart_all_deadline[1]);
    check(restart_all_late[1] - restart_all_late[0] == restart_all_late_rise,
          $sformatf("LATE_COUNT rose by %0d across the restart, expected %0d",
                    restart_all_late[1] - restart_all_late[0], restart_all_late_rise));
    check(restart_all_deadline[1] == restart_all_deadline[0],
          $sformatf("DEADLINE_COUNT %0d at the end, %0d before the restart", restart_all_deadline[1],
                    restart_all_deadline[0]));

    // breakpoints, the second at its restarted count
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        if (breaks == 0) want_first = expected_log[i];
        else want_second = expected_log[i];
        breaks++;
      end
    want_second[57:18] = 40'(restart_all_second - restart_all_at);
    reg_read(LOG_COUNT, value);
    read_log(longint'(value));
    breaks = 0;
    for (int i = 0; i < 4; i++) begin
      losses[i] = 0;
      admitted[i] = 0;
    end
    for (int i = 0; i < pod_log.size(); i++) begin
      if (entry_type(pod_log[i]) == 1) begin
        $display("  got      %s", describe(pod_log[i]));
        if (breaks == 0)
          check(pod_log[i] == want_first, $sformatf("first breakpoint, expected %s", describe(want_first)));
        if (breaks == 1)
          check(pod_log[i] == want_second, $sformatf("second breakpoint, expected %s", describe(want_second)));
        breaks++;
      end
      port = entry_port(pod_log[i]);
      if (entry_type(pod_log[i]) == 2 && entry_cycle(pod_log[i]) == restart_all_at - 1) losses[port]++;
      if (entry_type(pod_log[i]) == 6 && losses[port] > 0 && entry_cycle(pod_log[i]) <= last_cycle - restart_all_at)
        admitted[port]++;
    end
    check(breaks == 2, $sformatf("%0d breakpoints in the log, expected 2", breaks));

    latency = proto.stop_time(0, first_break_cycle);
    check(proto.stop_in_time(0, first_break_cycle),
          $sformatf("stop for cycle %010h within 1.5 us (%0.1f ns)", first_break_cycle, latency));
    latency = proto.stop_time(1, restart_all_second);
    $display("second breakpoint at cycle %010h: stop %0.1f ns after the cycle end", restart_all_second, latency);
    check(proto.stop_in_time(1, restart_all_second),
          $sformatf("stop for cycle %010h within 1.5 us (%0.1f ns)", restart_all_second, latency));
    check(proto.stop_times.size() == 2, $sformatf("%0d stops, expected 2", proto.stop_times.size()));

    // every port lost at the hold and admitted again with its restarted count
    for (int i = 0; i < 4; i++) begin
      port_status(i, value);
      check(losses[i] == 1 && admitted[i] >= 1 && value[1:0] == 2'b11 && !value[2],
            $sformatf("port %0d: loss at %010h, admitted with a restarted count, PORT_STATUS %08h",
                      i, restart_all_at - 1, value));
    end
  endtask
