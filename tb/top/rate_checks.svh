// Trace records at the SDRAM pins and the stored rate, with +rate_checks

  bit         rate_checks = 0;
  int         trace_rate = -1;
  real        rate_target = 20.0;
  real        raw_rate = 31.25;
  real        efficiency_target = 70.0;

  // Each WRITE stores one record: the word at the command edge and the three after
  // it, the first holding record bits 31 to 0.
  bit [127:0] written[$];
  realtime    written_time[$];
  bit [127:0] burst_words;
  int         burst_left = 0;

  always @(posedge sdram_clk) begin
    if (burst_left > 0) begin
      burst_words[32 * (4 - burst_left) +: 32] = sdram_dq;
      burst_left--;
      if (burst_left == 0) written.push_back(burst_words);
    end
    if (sdram_cke === 1'b1 && sdram_cs_n === 1'b0 && sdram_ras_n === 1'b1 && sdram_cas_n === 1'b0
        && sdram_we_n === 1'b0) begin
      burst_words[31:0] = sdram_dq;
      burst_left = 3;
      written_time.push_back($realtime);
    end
  end

  // the model's trace of the first capture, from the expected results
  bit [127:0] model_trace[$];
  longint     model_capture_end = -1;

  task automatic load_model_trace();
    int         fd;
    int         code;
    string      line;
    int         index;
    bit [127:0] record;
    fd = $fopen(expected_path, "r");
    if (fd == 0) begin
      check(0, $sformatf("expected results %s opened for the trace", expected_path));
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() > 6 && line.substr(0, 5) == "trace ") begin
        code = $sscanf(line, "trace %h %h", index, record);
        if (code == 2 && index == model_trace.size()) model_trace.push_back(record);
        else check(0, $sformatf("trace line %0d of the expected results parsed", model_trace.size()));
      end else if (line.len() > 8 && line.substr(0, 7) == "capture ") begin
        code = $sscanf(line, "capture %h", model_capture_end);
        if (code != 1) check(0, "capture line of the expected results parsed");
      end
    end
    $fclose(fd);
  endtask

  function automatic int record_port(bit [127:0] record);
    return int'(record[4:3]);
  endfunction

  function automatic longint record_cycle(bit [127:0] record);
    return longint'(record[44:5]);
  endfunction

  // The budget rate of one port, measured between its second and its last gap record.
  // A gap record is stored in the cycle whose refill brings the bucket back to the
  // resume level, so at both ends the bucket holds the same count and the records
  // stored in between are exactly what the port was allowed. A record missing from
  // the stream lowers the figure. The record at index skip is left out, which is how
  // the check is shown to fail.
  real    port_rate[4];
  longint port_span[4];
  longint gaps[$];

  task automatic budget_rate(int count, int skip, output real per_cycle);
    longint first_gap, last_gap;
    int     stored;
    bit [127:0] record;
    per_cycle = 0.0;
    for (int port = 0; port < 4; port++) begin
      gaps.delete();
      for (int i = 0; i < count; i++) begin
        record = written[i];
        if (i != skip && record_port(record) == port && record[2:0] == 3'd5) gaps.push_back(record_cycle(record));
      end
      port_rate[port] = 0.0;
      port_span[port] = 0;
      if (gaps.size() < 3) continue;
      first_gap = gaps[1];
      last_gap  = gaps[gaps.size() - 1];
      stored = 0;
      for (int i = 0; i < count; i++) begin
        record = written[i];
        if (i != skip && record_port(record) == port && record_cycle(record) >= first_gap
            && record_cycle(record) < last_gap)
          stored++;
      end
      port_span[port] = last_gap - first_gap;
      port_rate[port] = real'(stored) / real'(port_span[port]);
      per_cycle += port_rate[port];
    end
  endtask

  task automatic rate_start();
    realtime took;
    rate_checks = $test$plusargs("rate_checks");
    void'($value$plusargs("trace_rate=%d", trace_rate));
    budgets_beyond_model = trace_rate >= 0;
    if (!rate_checks) return;

    // The SDRAM initializes for 200 us after PLL0 locks. Until then the records wait
    // in the port FIFOs and would drain inside the window, so the traffic waits too.
    poll(16'h0033, 32'h1, 32'h1, 400000.0, took);
    check(took >= 0.0, "SDRAM initialized before the traffic starts");
    load_model_trace();
    $display("rate checks: %0d trace records in the model's first capture, capture end %010h",
             model_trace.size(), model_capture_end);

    // +trace_rate sets every port's budget, beyond the specification's sum when above 8,
    // to measure what the SDRAM can store
    if (trace_rate >= 0)
      for (int port = 0; port < 4; port++)
        reg_write(PORT_STATUS + 16'h100 * port + 16'h0B, 32'(trace_rate));
  endtask

  // window of the wall-clock figures, in prototype cycles after the first
  longint    window_from = 1000;
  longint    window_to   = 9000;
  realtime   window_start = -1.0;
  realtime   window_end = -1.0;
  longint    starved = 0;

  always @(posedge proto_clk) begin
    if (rate_checks && window_start < 0.0 && longint'(proto_cycle) == first_cycle + window_from)
      window_start = $realtime;
    if (rate_checks && window_end < 0.0 && longint'(proto_cycle) == first_cycle + window_to)
      window_end = $realtime;
  end

`ifdef POD_PROBES
  // SDRAM cycles in the window with no record waiting for the controller
  always @(posedge dut.clk_sdram)
    if (window_start >= 0.0 && window_end < 0.0 && !dut.u_trace.record_valid) starved++;
`endif

  task automatic rate_finish();
    bit [31:0] value;
    int        matched = 0;
    int        writes = 0;
    real       per_cycle, planted, wall, stored_rate, efficiency;
    real       megahertz = 1000.0 / period_ns;
    bit [127:0] record;
    int        removed = -1;
    if (!rate_checks) return;

    for (int port = 0; port < 4; port++) begin
      reg_read(PORT_STATUS + 16'h100 * port + 3, value);
      check(read_ok && value == 0, $sformatf("port %0d tracking overflows %0d", port, value));
    end
    check(sdram.errors == 0, $sformatf("SDRAM model timing errors %0d", sdram.errors));

    // wall clock: SDRAM writes inside the window
    check(window_start >= 0.0 && window_end > window_start, "rate window passed by the prototype");
    for (int i = 0; i < written_time.size(); i++)
      writes += written_time[i] >= window_start && written_time[i] < window_end;
    wall = real'(writes) * 1000.0 / (window_end - window_start);
    $display("SDRAM writes from cycle %0h to %0h: %0d in %0.1f us, %0.3f million records a second, %0.1f %% of %0.2f million",
             first_cycle + window_from, first_cycle + window_to, writes, (window_end - window_start) / 1000.0,
             wall, 100.0 * wall / raw_rate, raw_rate);

    if (trace_rate < 0) begin
      // every record of the first capture, in the model's order
      for (int i = 0; i < model_trace.size() && i < written.size(); i++) begin
        if (written[i] != model_trace[i]) begin
          $display("  record %0d written %032h, model %032h", i, written[i], model_trace[i]);
          break;
        end
        matched++;
      end
      check(model_trace.size() > 0 && matched == model_trace.size(),
            $sformatf("trace records at the SDRAM pins equal the model's (%0d of %0d)", matched,
                      model_trace.size()));
      check(written.size() == matched || record_cycle(written[matched]) > model_capture_end,
            "no record of the first capture after the model's last");
      for (int port = 0; port < 4; port++) begin
        reg_read(PORT_STATUS + 16'h100 * port + 16'h9C, value);
        check(read_ok && value == 0, $sformatf("port %0d trace FIFO overflows %0d", port, value));
      end

      budget_rate(matched, -1, per_cycle);
      stored_rate = per_cycle * megahertz;
      for (int port = 0; port < 4; port++)
        $display("port %0d stores %0.4f records a cycle over %0d cycles between its gap records", port,
                 port_rate[port], port_span[port]);
      $display("stored rate %0.3f million records a second (%0.4f records a cycle at %0.2f MHz), %0.1f %% of %0.2f million",
               stored_rate, per_cycle, megahertz, 100.0 * stored_rate / raw_rate, raw_rate);
      check(stored_rate >= rate_target, $sformatf("SDRAM stores at least %0.1f million records a second (%0.3f)",
                                                  rate_target, stored_rate));

      // the same figure with one stored record of port 0 taken out must fail
      planted = 0.0;
      for (int i = 0; i < matched && removed < 0; i++) begin
        record = written[i];
        if (record_port(record) == 0 && record_cycle(record) > first_cycle + 5000 && record[2:0] != 3'd5)
          removed = i;
      end
      budget_rate(matched, removed, planted);
      $display("with record %0d of port 0 removed: %0.3f million records a second", removed,
               planted * megahertz);
      check(planted * megahertz < rate_target, "the rate check fails on a stream with one record missing");
    end else begin
      efficiency = 100.0 * wall / raw_rate;
`ifdef POD_PROBES
      $display("SDRAM cycles in the window with no record waiting: %0d", starved);
      check(starved == 0, $sformatf("a record waited for the controller in every cycle of the window (%0d idle)",
                                    starved));
`else
      check(0, "the capacity run needs the probes to show the controller was never idle");
`endif
      check(wall >= rate_target, $sformatf("SDRAM stores at least %0.1f million records a second when busy (%0.3f)",
                                           rate_target, wall));
      check(efficiency >= efficiency_target, $sformatf("SDRAM efficiency at least %0.0f %% (%0.1f %%)",
                                                       efficiency_target, efficiency));

      // the same window with every third write left out must fail
      planted = real'(writes - writes / 3) * 1000.0 / (window_end - window_start);
      $display("with every third write left out: %0.3f million records a second, %0.1f %%", planted,
               100.0 * planted / raw_rate);
      check(100.0 * planted / raw_rate < efficiency_target,
            "the efficiency check fails on a window with every third write missing");
    end
  endtask
