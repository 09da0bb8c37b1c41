// Admission with the links in step, ports that send an offset count, PORT_STATUS checks

  bit     links_in_step = 0;
  longint scenario_offset[4] = '{0, 0, 0, 0};
  longint status_after[$];
  int     status_expect[4] = '{-1, -1, -1, -1};

  function automatic longint tx_count_offset(int port);
    case (port)
      0: return -transmitter[0].tx.cycle_offset;
      1: return -transmitter[1].tx.cycle_offset;
      2: return -transmitter[2].tx.cycle_offset;
      default: return -transmitter[3].tx.cycle_offset;
    endcase
  endfunction

  // With +links_in_step every transmitter takes port 0's clock offset and drift, and
  // all four are powered down and up together, which also puts their word boundaries
  // on one bit. The skews come from the +skewN_ns options and must be equal.
  initial begin
    links_in_step = $test$plusargs("links_in_step");
    if (links_in_step) begin
      #1;
      transmitter[1].tx.ppm = transmitter[0].tx.ppm;
      transmitter[2].tx.ppm = transmitter[0].tx.ppm;
      transmitter[3].tx.ppm = transmitter[0].tx.ppm;
      transmitter[1].tx.drift_period_ns = transmitter[0].tx.drift_period_ns;
      transmitter[2].tx.drift_period_ns = transmitter[0].tx.drift_period_ns;
      transmitter[3].tx.drift_period_ns = transmitter[0].tx.drift_period_ns;
      #10;
      transmitter[0].tx.power_down();
      transmitter[1].tx.power_down();
      transmitter[2].tx.power_down();
      transmitter[3].tx.power_down();
      #100;
      transmitter[0].tx.power_up(0, 1, transmitter[0].tx.cycle_offset);
      transmitter[1].tx.power_up(0, 1, transmitter[1].tx.cycle_offset);
      transmitter[2].tx.power_up(0, 1, transmitter[2].tx.cycle_offset);
      transmitter[3].tx.power_up(0, 1, transmitter[3].tx.cycle_offset);
      $display("links in step from %0.1f ns", $realtime);
    end
  end

  // counts.txt of the scenario: one "port offset" line for each port that sends the
  // prototype's count plus an offset
  task automatic load_counts();
    string path = {folder, "/counts.txt"};
    string line;
    int fd, number = 0, port;
    longint offset;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      // %d also takes x and z digits, so the line must read back exactly as written
      if ($sscanf(line, "%d %d", port, offset) != 2 || port < 0 || port > 3
          || line != $sformatf("%0d %0d", port, offset)) begin
        check(0, $sformatf("%s:%0d: unparsed line", path, number));
        continue;
      end
      scenario_offset[port] = offset;
    end
    $fclose(fd);
  endtask

  // The runner holds the prototype at every resume point in the expected log, but a
  // resume entry carries the port's own count, so it is moved back to the global count.
  // The queues are static because Icarus crashes on the size of an automatic queue.
  longint moved_resume_cycle[$];
  int     moved_resume_port[$];

  task offset_resume_points();
    for (int i = 0; i < resume_cycle.size(); i++) begin
      if (resume_cycle[i] - scenario_offset[resume_port[i]] <= first_cycle) continue;
      moved_resume_cycle.push_back(resume_cycle[i] - scenario_offset[resume_port[i]]);
      moved_resume_port.push_back(resume_port[i]);
      if (scenario_offset[resume_port[i]] != 0) add_pause(moved_resume_cycle[moved_resume_cycle.size() - 1]);
    end
    resume_cycle = moved_resume_cycle;
    resume_port = moved_resume_port;
  endtask

  initial begin
    bit offsets_used;
    int expect_value;
    string text;
    longint after;
    wait (loaded);
    offsets_used = 0;
    load_counts();
    for (int port = 0; port < 4; port++) offsets_used |= scenario_offset[port] != 0 || tx_count_offset(port) != 0;
    if (offsets_used) begin
      for (int port = 0; port < 4; port++)
        check(tx_count_offset(port) == scenario_offset[port],
              $sformatf("port %0d transmitter sends the count plus %0d, counts.txt gives %0d", port,
                        tx_count_offset(port), scenario_offset[port]));
      // the model's admission order holds only when every port's record of a cycle
      // reaches the sequencer in the same core cycle
      check(links_in_step && skew_ns[1] == skew_ns[0] && skew_ns[2] == skew_ns[0] && skew_ns[3] == skew_ns[0],
            "a scenario with count offsets runs with +links_in_step and equal skews");
      offset_resume_points();
    end

    if ($value$plusargs("status_after=%d", after)) status_after.push_back(after);
    if ($value$plusargs("status_again_after=%d", after)) status_after.push_back(after);
    for (int port = 0; port < 4; port++)
      if ($value$plusargs($sformatf("status_expect%0d=%%h", port), expect_value)) begin
        status_expect[port] = expect_value;
        $display("port %0d PORT_STATUS expected to read %08h", port, status_expect[port]);
      end
    // Each check counts as failed until it has run, so a run that ends before the
    // hold fails.
    foreach (status_after[i]) begin
      add_pause(first_cycle + status_after[i]);
      failed++;
      $display("note: PORT_STATUS check at the hold after cycle %010h counts as failed until it runs",
               first_cycle + status_after[i] - 1);
    end
    foreach (status_after[i]) admission_status_check(first_cycle + status_after[i]);
  end

  // PORT_STATUS that the expected log gives for a port at a global cycle. A live port
  // reads locked and synchronized, in its settle window until its hit-enable entry, and
  // admitted or held out after its note. Of a port that has lost its link or been
  // flushed only the two admission bits are known, and they must be clear.
  task automatic model_status(input int port, input longint cycle, output bit [31:0] status_want,
                              output bit [31:0] status_mask);
    status_want = 32'h0;
    status_mask = 32'h6;
    foreach (expected_log[i]) begin
      if (entry_port(expected_log[i]) != port) continue;
      if (entry_cycle(expected_log[i]) - scenario_offset[port] > cycle) continue;
      case (entry_type(expected_log[i]))
        2, 7, 8: begin
          status_want = 32'h0;
          status_mask = 32'h6;
        end
        3: begin
          status_want = 32'h31;
          status_mask = 32'hFFFF_FFFF;
        end
        4: status_want[4] = 1'b0;
        5: status_want[2] = 1'b1;
        6: status_want[2:1] = 2'b01;
        default: ;
      endcase
    end
  endtask

  function automatic string or_none(input string notes);
    if (notes == "") return " none";
    return notes;
  endfunction

  // Read while the prototype is held after the given cycle, ahead of the runner's own
  // host commands.
  task automatic admission_status_check(longint target);
    bit [31:0] value;
    bit [127:0] entry;
    longint count;
    bit [31:0] status_want, status_mask;
    string got_notes, want_notes;
    wait (proto.holding && longint'(proto_cycle) == target);
    failed--;
    for (int port = 0; port < 4; port++) begin
      port_status(port, value);
      model_status(port, target - 1, status_want, status_mask);
      if (status_expect[port] >= 0) begin
        status_want = status_expect[port];
        status_mask = 32'hFFFF_FFFF;
      end
      check(read_ok && (value & status_mask) == status_want,
            $sformatf("port %0d PORT_STATUS %08h after %0d records, expected %08h under mask %08h", port,
                      value, target - first_cycle, status_want, status_mask));
    end

    // admission and hold-out entries so far, port by port, against the model's
    reg_read(LOG_COUNT, value);
    count = longint'(value);
    read_log(count);
    for (int port = 0; port < 4; port++) begin
      got_notes = "";
      want_notes = "";
      foreach (pod_log[i]) begin
        entry = pod_log[i];
        if (entry_port(entry) == port && (entry_type(entry) == 5 || entry_type(entry) == 6))
          got_notes = {got_notes, $sformatf(" %s %010h", entry_type(entry) == 5 ? "held-out" : "admitted", entry_cycle(entry))};
      end
      foreach (expected_log[i]) begin
        entry = expected_log[i];
        if (entry_port(entry) == port && (entry_type(entry) == 5 || entry_type(entry) == 6)
            && entry_cycle(entry) - scenario_offset[port] < target)
          want_notes = {want_notes, $sformatf(" %s %010h", entry_type(entry) == 5 ? "held-out" : "admitted", entry_cycle(entry))};
      end
      $display("port %0d admission entries after %0d records:%s", port, target - first_cycle,
               or_none(got_notes));
      check(got_notes == want_notes,
            $sformatf("port %0d admission entries after %0d records as the model's (expected%s)", port,
                      target - first_cycle, or_none(want_notes)));
    end
  endtask
