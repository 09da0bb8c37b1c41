// Directed tests on top of a scenario's traffic, selected with +directed=NAME

  int      stop_falls = 0;
  realtime lock_time = -1.0;
  longint  first_break_cycle = -1;
  int      first_break_port = -1;
  bit      directed_done = 0;
  int      silent_lead = 3;
  longint  restart_relock_at = -1;
  longint  restart_offset;

  always @(negedge clk_stop) stop_falls++;

  // a directed test that runs the whole scenario but checks only what it names
  function automatic bit directed_checks_only();
    return directed == "restart_hold" || directed == "restart_live" || directed == "restart_all"
           || directed == "restart_capture";
  endfunction

  function automatic bit directed_keeps_stop();
    return directed == "relock_stopped" || directed == "core_reset_stopped";
  endfunction

  function automatic void find_first_break();
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        first_break_cycle = entry_cycle(expected_log[i]);
        first_break_port  = entry_port(expected_log[i]);
        return;
      end
  endfunction

  task automatic tx_withhold(int port);
    case (port)
      0: transmitter[0].tx.withhold = 1;
      1: transmitter[1].tx.withhold = 1;
      2: transmitter[2].tx.withhold = 1;
      default: transmitter[3].tx.withhold = 1;
    endcase
  endtask

  task automatic tx_kill_lanes(int port);
    case (port)
      0: transmitter[0].tx.lanes_dead = 1;
      1: transmitter[1].tx.lanes_dead = 1;
      2: transmitter[2].tx.lanes_dead = 1;
      default: transmitter[3].tx.lanes_dead = 1;
    endcase
  endtask

  task automatic tx_cable(int port, bit connected);
    case (port)
      0: transmitter[0].tx.connected = connected;
      1: transmitter[1].tx.connected = connected;
      2: transmitter[2].tx.connected = connected;
      default: transmitter[3].tx.connected = connected;
    endcase
  endtask

  task automatic tx_reload_count(int port);
    case (port)
      0: transmitter[0].tx.cycle_offset = 0;
      1: transmitter[1].tx.cycle_offset = 0;
      2: transmitter[2].tx.cycle_offset = 0;
      default: transmitter[3].tx.cycle_offset = 0;
    endcase
  endtask

  realtime restart_down_ns = 5000.0;

  task automatic tx_restart_count(int port, longint offset);
    case (port)
      0: transmitter[0].tx.fpga_reset(restart_down_ns, 2, 1, offset);
      1: transmitter[1].tx.fpga_reset(restart_down_ns, 2, 1, offset);
      2: transmitter[2].tx.fpga_reset(restart_down_ns, 2, 1, offset);
      default: transmitter[3].tx.fpga_reset(restart_down_ns, 2, 1, offset);
    endcase
  endtask

  // Cuts the link while the prototype is held or stopped and measures the time from
  // the clock's return to lock.
  task automatic pull_and_relock(int port, realtime duration);
    realtime took;
    realtime start = $realtime;
    tx_cable(port, 0);
    poll(PORT_STATUS + 16'h100 * port, 32'h1, 32'h0, duration, took);
    check(took >= 0.0, $sformatf("port %0d loses lock while its cable is out", port));
    if ($realtime - start < duration) #(duration - ($realtime - start));
    tx_cable(port, 1);
    poll(PORT_STATUS + 16'h100 * port, 32'h1, 32'h1, 200000.0, lock_time);
    $display("port %0d locked %0.1f ns after its clock returned", port, lock_time);
    check(lock_time >= 0.0 && lock_time < 100000.0,
          $sformatf("port %0d relocks within 100 us of its clock's return", port));
  endtask

  // the first breakpoint, as the model gives it, and its stop time
  task automatic check_first_break();
    bit [31:0] count;
    bit [127:0] first_want, first_got;
    bit found_want = 0, found_got = 0;
    realtime latency;
    reg_read(LOG_COUNT, count);
    read_log(longint'(count));
    for (int i = 0; i < expected_log.size() && !found_want; i++)
      if (entry_type(expected_log[i]) == 1) begin
        first_want = expected_log[i];
        found_want = 1;
      end
    for (int i = 0; i < pod_log.size() && !found_got; i++)
      if (entry_type(pod_log[i]) == 1) begin
        first_got = pod_log[i];
        found_got = 1;
      end
    check(found_want && found_got && first_want == first_got, "first breakpoint matches the model");
    if (found_want) $display("  expected %s", describe(first_want));
    if (found_got)  $display("  got      %s", describe(first_got));
    latency = proto.stop_time(0, first_break_cycle);
    $display("breakpoint at cycle %010h: stop %0.1f ns after the cycle end", first_break_cycle, latency);
    check(proto.stop_in_time(0, first_break_cycle),
          $sformatf("stop for cycle %010h within 1.5 us (%0.1f ns)", first_break_cycle, latency));
  endtask

  function automatic bit log_has(int kind, int port);
    for (int i = 0; i < pod_log.size(); i++)
      if (entry_type(pod_log[i]) == kind && entry_port(pod_log[i]) == port) return 1;
    return 0;
  endfunction

  task automatic directed_start();
    find_first_break();
    if (directed == "") return;
    $display("directed test %s on port %0d, first breakpoint at %010h on port %0d", directed,
             directed_port, first_break_cycle, first_break_port);
    check(first_break_cycle > first_cycle + 20, "scenario has a breakpoint for the directed test");
    check(directed_port != first_break_port || directed == "relock_stopped"
          || directed == "relock_slow" || directed == "usb_reset" || directed == "core_reset"
          || directed == "core_reset_stopped" || directed == "restart_all" || directed == "restart_capture",
          "directed port differs from the breakpoint's port");

    // The port stops sending records, or its lanes die, a few cycles before the
    // breakpoint of another port.
    if (directed == "silent" || directed == "dead_lanes") begin
      void'($value$plusargs("silent_lead=%d", silent_lead));
      fork
        begin
          while (longint'(proto_cycle) < first_break_cycle - silent_lead) @(posedge proto_clk);
          if (directed == "silent") tx_withhold(directed_port);
          else tx_kill_lanes(directed_port);
        end
      join_none
    end

    if (directed == "restart_hold") restart_hold_start();
    if (directed == "restart_all") restart_all_start();
    if (directed == "restart_capture") restart_capture_start();

    // The port's FPGA restarts its cycle count 60 cycles before the breakpoint. Its
    // link is down for 50 cycles, and at 10 MHz the count frames of all 512 ID pairs
    // take 4,096 cycles, so the runner holds the prototype 20 cycles before the
    // breakpoint until the port has relocked and synchronized. The port then sends 18
    // records with the restarted count before the breakpoint.
    if (directed == "restart_count" || directed == "restart_live") begin
      restart_offset = first_break_cycle - 100000;
      void'($value$plusargs("restart_offset=%d", restart_offset));
      void'($value$plusargs("restart_down_ns=%f", restart_down_ns));
      restart_relock_at = first_break_cycle - 20;
      add_pause(restart_relock_at);
      fork
        begin
          while (longint'(proto_cycle) < first_break_cycle - 60) @(posedge proto_clk);
          tx_restart_count(directed_port, restart_offset);
        end
      join_none
    end
  endtask

  // restart_live lets the prototype run on as soon as the port has relocked, so the
  // port resynchronizes with its restarted count while the other ports deliver.
  task automatic restart_count_pause(longint cycle);
    realtime took;
    if (cycle != restart_relock_at) return;
    poll(PORT_STATUS + 16'h100 * directed_port, 32'h1, 32'h1, 200000.0, took);
    check(took >= 0.0, $sformatf("port %0d relocks after its FPGA reset", directed_port));
    if (directed == "restart_live") begin
      $display("port %0d relocked at %0.3f ns, prototype held at cycle %010h", directed_port,
               $realtime, cycle);
      return;
    end
    wait_resynchronized(directed_port);
    $display("port %0d relocked and synchronized at %0.3f ns, prototype held at cycle %010h",
             directed_port, $realtime, cycle);
  endtask

  // While the restarted port resynchronizes it is not live, so it must neither hold up
  // nor force a release: every breakpoint of the other ports is taken in order and in
  // time, and no cycle is released by a deadline or out of order.
  task automatic restart_live_finish();
    bit [31:0] count, late, deadline;
    int k = 0;
    realtime latency;
    wait_released(last_cycle);
    reg_read(LOG_COUNT, count);
    read_log(longint'(count));
    compare_log_order(4);
    for (int i = 0; i < expected_log.size(); i++) begin
      if (entry_type(expected_log[i]) != 1) continue;
      latency = proto.stop_time(k, entry_cycle(expected_log[i]));
      $display("breakpoint at cycle %010h: stop %0.1f ns after the cycle end", entry_cycle(expected_log[i]), latency);
      check(proto.stop_in_time(k, entry_cycle(expected_log[i])),
            $sformatf("stop %0d for cycle %010h within 1.5 us (%0.1f ns)", k, entry_cycle(expected_log[i]), latency));
      k++;
    end
    reg_read(LATE_COUNT, late);
    reg_read(DEADLINE_COUNT, deadline);
    check(late == 0 && deadline == 0,
          $sformatf("no late summary and no deadline release while port %0d resynchronizes (LATE_COUNT %0d, DEADLINE_COUNT %0d)",
                    directed_port, late, deadline));
  endtask

  // The port's FPGA restarts with its cycle count from zero early in the run, is held
  // out once its link has locked and resynchronized, and later reloads the global
  // count. That jump is a link loss, and after the second lock the port is admitted.
  // The runner holds the prototype after each lock until the port has synchronized
  // every ID, because at 10 MHz the count frames of all 512 ID pairs take 4,096
  // cycles to arrive between records.
  longint second_break_cycle = -1;
  longint restart_resync[2];
  int     held_out_entries = 1;

  task automatic restart_hold_start();
    int found = 0;
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        if (found == 1) second_break_cycle = entry_cycle(expected_log[i]);
        found++;
      end
    check(second_break_cycle > first_break_cycle + 400, "scenario has two breakpoints 400 cycles apart");
    void'($value$plusargs("held_out_entries=%d", held_out_entries));
    restart_resync[0] = first_break_cycle - 150;
    restart_resync[1] = second_break_cycle - 200;
    add_pause(restart_resync[0]);
    add_pause(first_break_cycle - 50);
    add_pause(restart_resync[1]);
    fork
      begin
        wait_cycle(first_cycle + 100);
        tx_restart_count(directed_port, longint'(proto_cycle));
        wait_cycle(first_break_cycle + 150);
        tx_reload_count(directed_port);
      end
    join_none
  endtask

  task automatic restart_hold_pause(longint cycle);
    bit [31:0] value;
    if (cycle == restart_resync[0] || cycle == restart_resync[1]) wait_synchronized(directed_port);
    if (cycle == first_break_cycle - 50) begin
      port_status(directed_port, value);
      check(value[0] && value[2] && !value[1],
            $sformatf("port %0d locked and held out before the first breakpoint (PORT_STATUS %08h)",
                      directed_port, value));
      reg_read(STATUS, value);
      check(value[16 + directed_port], $sformatf("STATUS shows port %0d held out (%08h)", directed_port, value));
    end
  endtask

  task automatic restart_hold_finish();
    bit [31:0] value;
    bit [127:0] entry;
    int k = 0, held = 0, loss_at = -1, admitted_at = -1, held_at = -1;
    realtime latency;
    wait_released(last_cycle);
    reg_read(LOG_COUNT, value);
    read_log(longint'(value));
    compare_log_order(4);
    for (int i = 0; i < expected_log.size(); i++) begin
      if (entry_type(expected_log[i]) != 1) continue;
      latency = proto.stop_time(k, entry_cycle(expected_log[i]));
      $display("breakpoint at cycle %010h: stop %0.1f ns after the cycle end", entry_cycle(expected_log[i]), latency);
      check(latency >= 0.0 && latency < 960.0,
            $sformatf("stop %0d for cycle %010h not held to a deadline (%0.1f ns, a deadline release takes over 960 ns)",
                      k, entry_cycle(expected_log[i]), latency));
      k++;
    end
    for (int i = 0; i < pod_log.size(); i++) begin
      entry = pod_log[i];
      if (entry_port(entry) != directed_port) continue;
      $display("  port %0d: %s", directed_port, describe(entry));
      if (entry_type(entry) == 5) begin
        held++;
        if (held_at < 0) held_at = i;
      end
      if (entry_type(entry) == 2 && held_at >= 0 && entry[115] && loss_at < 0) loss_at = i;
      if (entry_type(entry) == 6 && loss_at >= 0 && admitted_at < 0) admitted_at = i;
    end
    check(held == held_out_entries, $sformatf("port %0d held out %0d times in the log, expected %0d",
                                              directed_port, held, held_out_entries));
    check(held_at >= 0 && entry_cycle(pod_log[held_at]) < first_cycle - 64,
          "the held-out entry carries the restarted count");
    check(loss_at >= 0, "the count reload is logged as a loss on the cycle number");
    check(admitted_at >= 0 && entry_cycle(pod_log[admitted_at]) > first_break_cycle
          && entry_cycle(pod_log[admitted_at]) < second_break_cycle,
          "the port is admitted after the reload with the global count");
    port_status(directed_port, value);
    check(value[0] && value[1] && !value[2],
          $sformatf("port %0d locked and admitted at the end (PORT_STATUS %08h)", directed_port, value));
  endtask

  task automatic usb_reset_in_traffic();
    bit [31:0] value;
    bit ok;
    #3000;
    host.lock();
    host.usb.clock_enabled = 0;
    #2000;
    host.send_byte(8'h02);
    host.send_field(32'h0, 2);
    #3000;
    host.usb.clock_enabled = 1;
    host.receive_byte(value[7:0], ok);
    check(ok && value[7:0] == 8'h82, "command queued in a USB reset answered after it");
    host.receive_field(value, 4, ok);
    check(ok && value == 32'h4250_4F44, $sformatf("ID read after the USB reset: %08h", value));
    host.unlock();
  endtask

  task automatic directed_pause(longint cycle);
    bit [31:0] value;
    bit ok;
    realtime took;
    if (directed == "" || directed_done || cycle <= first_cycle + 1) return;

    if (directed == "restart_hold") restart_hold_pause(cycle);
    if (directed == "restart_all") restart_all_pause(cycle);
    if (directed == "restart_capture") restart_capture_pause(cycle);
    if (directed == "restart_count" || directed == "restart_live") restart_count_pause(cycle);

    // The USB clock stops while traffic flows; a read sent meanwhile waits in the
    // FT232H and must be answered once the USB side is out of reset.
    if (directed == "usb_reset") begin
      directed_done = 1;
      fork usb_reset_in_traffic(); join_none
    end

    if (directed == "relock_slow") begin
      directed_done = 1;
      proto.set_period(100000.0);
      proto.hold_at = -1;
      proto.resume();
      #150000;
      pull_and_relock(directed_port, 20000.0);
      compare_all = 0;
    end

    if (directed == "core_reset") begin
      directed_done = 1;
      proto.hold_at = -1;
      proto.resume();
      #5000;
      ref_running = 0;
      #5000;
      host.lock();
      host.send_byte(8'h02);
      host.send_field(32'h0, 2);
      #15000;
      ref_running = 1;
      host.receive_byte(value[7:0], ok);
      check(ok && value[7:0] == 8'h82, "command sent during a core reset answered after it");
      host.receive_field(value, 4, ok);
      check(ok && value == 32'h4250_4F44, $sformatf("ID read after the core reset: %08h", value));
      host.unlock();
      poll(STATUS, 32'h0010_0F00, 32'h0010_0F00, 200000.0, took);
      check(took >= 0.0, "PLL0 and all four links locked again after the core reset");
      reg_read(LOG_COUNT, value);
      $display("LOG_COUNT after the core reset: %0d", value);
      compare_all = 0;
    end

    // the directed part ends once the first breakpoint is well past
    if ((directed == "silent" || directed == "dead_lanes" || directed == "restart_count")
        && cycle > first_break_cycle + 20) begin
      directed_done = 1;
      compare_all = 0;
    end
  endtask

  task automatic directed_finish();
    bit [31:0] value;
    realtime took;
    int falls;

    if (directed == "restart_hold") restart_hold_finish();

    if (directed == "restart_live") restart_live_finish();

    if (directed == "restart_all") restart_all_finish();

    if (directed == "restart_capture") restart_capture_finish();

    if (directed == "silent" || directed == "dead_lanes" || directed == "restart_count") begin
      check_first_break();
      if (directed == "dead_lanes")
        check(log_has(2, directed_port), $sformatf("link loss logged for port %0d", directed_port));
      if (directed == "restart_count") begin
        for (int i = 0; i < pod_log.size(); i++)
          if (entry_port(pod_log[i]) == directed_port && entry_type(pod_log[i]) != 1)
            $display("  port %0d: %s", directed_port, describe(pod_log[i]));
        check(log_has(5, directed_port), $sformatf("port %0d logged as held out", directed_port));
        port_status(directed_port, value);
        check(value[2], $sformatf("port %0d held out in PORT_STATUS", directed_port));
      end
    end

    // R3: reconnect while the prototype is stopped
    if (directed == "relock_stopped") begin
      falls = stop_falls;
      reg_read(STATUS, value);
      check(read_ok && value[0] && value[4], $sformatf("STATUS shows the stop latch and stop acknowledge (%08h)", value));
      pull_and_relock(directed_port, 20000.0);
      check(stop_falls == falls && clk_stop === 1'b1, "prototype stays stopped through the relock");
      check_first_break();
      release_stop();
    end

    // R11: the stop latch holds through a PLL0 unlock and the core reset it causes
    if (directed == "core_reset_stopped") begin
      falls = stop_falls;
      ref_running = 0;
      #20000;
      ref_running = 1;
      poll(STATUS, 32'h0010_0000, 32'h0010_0000, 200000.0, took);
      check(took >= 0.0, "PLL0 locked again after the reference clock returned");
      reg_read(STATUS, value);
      check(value[0], "STATUS shows the stop latch set after the core reset");
      check(stop_falls == falls && clk_stop === 1'b1, "clk_stop held through the PLL0 unlock and core reset");
      reg_read(LOG_COUNT, value);
      check(value == 0, $sformatf("core reset took place (LOG_COUNT %0d)", value));
      latency_of_first_break();
      release_stop();
    end

    if (directed == "relock_slow") begin
      reg_read(LOG_COUNT, value);
      read_log(longint'(value));
      check(log_has(2, directed_port), $sformatf("link loss logged for port %0d", directed_port));
    end
  endtask

  task automatic latency_of_first_break();
    realtime latency = proto.stop_time(0, first_break_cycle);
    $display("breakpoint at cycle %010h: stop %0.1f ns after the cycle end", first_break_cycle, latency);
    check(proto.stop_in_time(0, first_break_cycle),
          $sformatf("stop for cycle %010h within 1.5 us (%0.1f ns)", first_break_cycle, latency));
  endtask
