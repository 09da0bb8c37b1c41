// Capture, history, trace, latency and histogram readout, compared with the model

  localparam int CAPTURE_STATUS   = 16'h0030;
  localparam int CAPTURE_END_LOW  = 16'h0031;
  localparam int CAPTURE_END_HIGH = 16'h0032;
  localparam int TRACE_STATUS     = 16'h0033;
  localparam int TRACE_STORED     = 16'h0034;

  // set by the rate checks when +trace_rate raises every budget beyond the scenario's,
  // which the model's trace, drop and overflow figures do not follow
  bit budgets_beyond_model = 1'b0;

  localparam int HISTORY_STATUS    = 8'h90;
  localparam int HISTORY_OVERFLOWS = 8'h91;
  localparam int WRITE_LATENCY     = 8'h92;
  localparam int WRITE_SUM_LOW     = 8'h94;
  localparam int WRITE_COUNT       = 8'h98;
  localparam int HISTOGRAM_MISSES  = 8'h9A;
  localparam int TRACE_DROPPED     = 8'h9B;
  localparam int TRACE_OVERFLOWS   = 8'h9C;

  localparam bit [31:0] STOP_TRACE = 32'h10;

  // A block read carries at most 65,536 words; shorter reads keep the host queue small.
  localparam int READ_CHUNK = 4096;

  // Differences printed per compare; the count covers them all.
  localparam int SHOWN = 6;

  bit      readout_done = 0;
  bit      readout_wanted = 1;
  longint  stopped_after = -1;
  int      stop_hold = -1;
  longint  stop_hold_cycle = -1;
  realtime capture_limit_ns = 200000.0;
  real     start_delay_ns = 0.0;

  // +readout_stalls=N sets the USB stall rate for the readouts alone
  int      readout_stalls = -1;
  int      traffic_stalls[2];

  // the records read back from the ring
  bit [127:0] ring_records[$];

  // a few lines for the run record
  int      trace_digest_records = 0;
  longint  trace_digest = 0;

  function automatic int port_register(int port, int offset);
    return PORT_STATUS + 16'h100 * port + offset;
  endfunction

  task automatic readout_settings();
    readout_wanted = !$test$plusargs("no_readout");
    void'($value$plusargs("stop_hold=%d", stop_hold));
    void'($value$plusargs("capture_limit_ns=%f", capture_limit_ns));
    void'($value$plusargs("start_delay_ns=%f", start_delay_ns));
    void'($value$plusargs("readout_stalls=%d", readout_stalls));
    trace_edges_settings();
  endtask

  task automatic readout_begin();
    traffic_stalls[0] = host.usb.rx_stall_percent;
    traffic_stalls[1] = host.usb.tx_stall_percent;
    if (readout_stalls < 0) return;
    host.usb.rx_stall_percent = readout_stalls;
    host.usb.tx_stall_percent = readout_stalls;
  endtask

  task automatic readout_end();
    host.usb.rx_stall_percent = traffic_stalls[0];
    host.usb.tx_stall_percent = traffic_stalls[1];
  endtask

  // Only runs that follow the scenario as the model does read the capture back.
  function automatic bit readout_applies();
    return readout_wanted && (directed == "" || directed == "usb_reset");
  endfunction

  // With +stop_hold=N the prototype is held after cycle c + N of the first breakpoint,
  // so the last cycle it runs does not depend on the stop time.
  task automatic plan_stop_hold();
    if (stop_hold < 0) return;
    for (int i = 0; i < expected_log.size(); i++)
      if (entry_type(expected_log[i]) == 1) begin
        stop_hold_cycle = entry_cycle(expected_log[i]) + stop_hold + 1;
        add_pause(stop_hold_cycle);
        return;
      end
    check(0, "a breakpoint for +stop_hold");
  endtask

  // The first stop is read back before the host releases it, because a release starts
  // a new capture. The last cycle the prototype ran is taken once it has stopped.
  task automatic stop_seen();
    realtime start = $realtime;
    if (directed == "restart_capture") begin
      restart_capture_stop();
      return;
    end
    if (!readout_done && readout_applies()) begin
      while (stop_ack !== 1'b1 && $realtime - start < 5000.0) #50;
      stopped_after = longint'(proto_cycle) - 1;
      capture_readout();
    end
    release_stop();
  endtask

  // At the hold the runner waits for the stop, or the prototype would run on.
  task automatic stop_hold_pause(longint cycle);
    realtime start = $realtime;
    if (cycle != stop_hold_cycle) return;
    while (clk_stop !== 1'b1 && $realtime - start < 20000.0) #100;
    check(clk_stop === 1'b1, $sformatf("stop raised while the prototype is held at cycle %010h", cycle));
  endtask

  // words of the last read_words
  bit [31:0] words[$];

  task automatic read_words(int space, int start, int count, output bit ok);
    int done = 0;
    int size;
    words.delete();
    ok = 1;
    while (done < count && ok) begin
      size = count - done > READ_CHUNK ? READ_CHUNK : count - done;
      host.block_read(8'(space), 32'(start + done), size, ok);
      if (!ok) host_failed();
      for (int i = 0; i < host.block_words.size(); i++) words.push_back(host.block_words[i]);
      done += size;
    end
  endtask

  function automatic string trace_fields(bit [127:0] record);
    return $sformatf("kind %0d port %0d cycle %010h id %02h", record[2:0], record[4:3], record[44:5],
                     record[52:45]);
  endfunction

  // capture end, trace and histories, read once the capture has frozen
  task automatic capture_readout();
    bit [31:0] value, low, high;
    realtime took;
    longint end_cycle;
    readout_done = 1;
    wait_holdoff_model();
    readout_begin();
    $display("readout of the capture at %0.1f ns", $realtime);

    if (expected_capture >= 0) begin
      poll(CAPTURE_STATUS, 32'h3, 32'h2, capture_limit_ns, took);
      check(took >= 0.0, $sformatf("CAPTURE_STATUS shows the capture frozen within %0.0f ns", capture_limit_ns));
      reg_read(CAPTURE_END_LOW, low);
      reg_read(CAPTURE_END_HIGH, high);
      end_cycle = longint'({high[7:0], low});
      check(read_ok && end_cycle == expected_capture,
            $sformatf("CAPTURE_END %010h, expected %010h", end_cycle, expected_capture));
    end else if (!held_stop_taken()) begin
      // No breakpoint: the merge gets time to empty before the host stops the trace.
      #5000;
      reg_write(CONTROL, STOP_TRACE);
    end
    if (events_capture >= 0)
      check(stopped_after == events_capture,
            $sformatf("prototype ran up to cycle %010h before the stop, the scenario's capture line says %010h",
                      stopped_after, events_capture));

    poll(TRACE_STATUS, 32'h4, 32'h4, capture_limit_ns, took);
    check(took >= 0.0, "TRACE_STATUS shows the trace stopped");
    reg_read(TRACE_STATUS, value);
    check(read_ok && value[0] && !value[3] && value[4] == (expected_capture >= 0),
          $sformatf("TRACE_STATUS %08h: initialized, not wrapped, %s", value,
                    expected_capture >= 0 ? "stopped at the capture end" : "stopped by the host"));

    if (budgets_beyond_model)
      $display("not compared: the trace ring, TRACE_STORED, TRACE_DROPPED and TRACE_OVERFLOWS, because +trace_rate set budgets the model's expected results do not have");
    else
      compare_trace();
    for (int port = 0; port < 4; port++) compare_history(port);
    for (int port = 0; port < 4; port++) compare_trace_counts(port);
    readout_end();
  endtask

  task automatic compare_trace();
    bit [31:0] stored;
    bit [127:0] record;
    bit ok;
    int records, differ = 0;
    reg_read(TRACE_STORED, stored);
    check(read_ok && longint'(stored) == longint'(expected_trace.size()),
          $sformatf("TRACE_STORED %0d, expected %0d", stored, expected_trace.size()));
    // a count far off is read only as far as the model's records and a few more
    records = int'(stored) > expected_trace.size() + 16 ? expected_trace.size() + 16 : int'(stored);
    read_words(9, 0, 4 * records, ok);
    if (!ok) begin
      check(0, $sformatf("trace ring read, %0d records", records));
      return;
    end
    trace_digest = 0;
    for (int r = 0; r < records || r < expected_trace.size(); r++) begin
      record = r < records ? {words[4 * r + 3], words[4 * r + 2], words[4 * r + 1], words[4 * r]} : '0;
      if (r < records) begin
        trace_digest = {trace_digest[62:0], trace_digest[63]} ^ longint'(record[63:0]) ^ longint'(record[127:64]);
        ring_records.push_back(record);
      end
      if (r < records && r < expected_trace.size() && record == expected_trace[r]) continue;
      differ++;
      if (differ > SHOWN) continue;
      if (r >= expected_trace.size())
        $display("  extra    trace record %06h: %032h (%s)", r, record, trace_fields(record));
      else if (r >= records)
        $display("  missing  trace record %06h: %032h (%s)", r, expected_trace[r], trace_fields(expected_trace[r]));
      else
        $display("  differs  trace record %06h: expected %032h (%s), read %032h (%s)", r, expected_trace[r],
                 trace_fields(expected_trace[r]), record, trace_fields(record));
    end
    trace_digest_records = records;
    check(differ == 0, $sformatf("trace records: %0d of %0d differ", differ, expected_trace.size()));
    $display("trace: %0d records read, digest %016h", records, trace_digest);
    trace_edge_reads(int'(stored));
  endtask

  // The ring holds positions 0 to the write position minus 1 until it wraps, and then
  // every position with the oldest at the write position.
  task automatic compare_history(int port);
    bit [31:0] status;
    bit [159:0] entry, model_entry;
    bit ok;
    int entries, oldest, position, differ = 0;
    int expected = history_count[port];
    int first = history_first[port];
    realtime took;
    // a port whose link was lost inside the capture freezes once its loss entry is in
    if (expected_capture >= 0) begin
      poll(port_register(port, HISTORY_STATUS), 32'h0002_0000, 32'h0002_0000, 10000.0, took);
      check(took >= 0.0, $sformatf("port %0d HISTORY_STATUS shows the ring frozen within 10 us", port));
    end
    reg_read(port_register(port, HISTORY_STATUS), status);
    entries = status[16] ? 2048 : int'(status[10:0]);
    oldest  = status[16] ? int'(status[10:0]) : 0;
    check(entries == expected, $sformatf("port %0d history holds %0d entries, expected %0d", port,
                                         entries, expected));
    read_words(1 + port, 0, status[16] ? 10240 : 5 * entries, ok);
    if (!ok) begin
      check(0, $sformatf("port %0d history read", port));
      return;
    end
    for (int i = 0; i < entries || i < expected; i++) begin
      position = (oldest + i) % 2048;
      entry = i < entries ? {words[5 * position + 4], words[5 * position + 3], words[5 * position + 2],
                             words[5 * position + 1], words[5 * position]} : '0;
      model_entry = i < expected ? 160'(expected_history[first + i]) : '0;
      if (i < entries && i < expected && entry == model_entry) continue;
      differ++;
      if (differ > SHOWN) continue;
      if (i >= expected)
        $display("  extra    port %0d history entry %03h: %040h", port, i, entry);
      else if (i >= entries)
        $display("  missing  port %0d history entry %03h: %036h", port, i, model_entry[143:0]);
      else
        $display("  differs  port %0d history entry %03h: expected %040h, read %040h", port, i, model_entry, entry);
    end
    check(differ == 0, $sformatf("port %0d history: %0d of %0d entries differ", port, differ, expected));
  endtask

  // TRACE_DROPPED counts drops up to the capture end once the end is known, so it is
  // exact when the prototype ran no cycle past the end, or when the end lies at least
  // a release deadline (960 ns) after the breakpoint. Otherwise it can only be larger.
  function automatic bit drops_exact();
    longint lead = longint'($ceil(960.0 / period_ns));
    if (expected_capture < 0 || stopped_after <= expected_capture) return 1;
    return expected_capture - first_break_cycle >= lead;
  endfunction

  task automatic compare_trace_counts(int port);
    bit [31:0] dropped, overflows, lost;
    reg_read(port_register(port, TRACE_DROPPED), dropped);
    if (budgets_beyond_model) begin
      reg_read(port_register(port, TRACE_OVERFLOWS), overflows);
      $display("port %0d TRACE_DROPPED %0d, TRACE_OVERFLOWS %0d (not compared)", port, dropped, overflows);
    end else if (drops_exact())
      check(read_ok && longint'(dropped) == expected_dropped[port],
            $sformatf("port %0d TRACE_DROPPED %0d, expected %0d", port, dropped, expected_dropped[port]));
    else begin
      check(read_ok && longint'(dropped) >= expected_dropped[port],
            $sformatf("port %0d TRACE_DROPPED %0d, at least %0d", port, dropped, expected_dropped[port]));
      if (longint'(dropped) != expected_dropped[port])
        $display("note: port %0d TRACE_DROPPED %0d, model %0d up to the capture end (drops after it are counted until the end is known)",
                 port, dropped, expected_dropped[port]);
    end
    if (!budgets_beyond_model) begin
      reg_read(port_register(port, TRACE_OVERFLOWS), overflows);
      check(read_ok && overflows == 0, $sformatf("port %0d TRACE_OVERFLOWS %0d", port, overflows));
    end
    reg_read(port_register(port, HISTORY_OVERFLOWS), lost);
    check(read_ok && lost == 0, $sformatf("port %0d HISTORY_OVERFLOWS %0d", port, lost));
  endtask

  // latency statistics and histograms, which never freeze, after the last cycle
  task automatic latency_readout();
    bit [31:0] extremes, low, high, count, misses;
    bit ok;
    longint sum;
    int differ;
    string name;
    readout_begin();
    for (int port = 0; port < 4; port++) begin
      for (int d = 0; d < 2; d++) begin
        name = d ? "read" : "write";
        reg_read(port_register(port, WRITE_LATENCY + d), extremes);
        reg_read(port_register(port, WRITE_SUM_LOW + 2 * d), low);
        reg_read(port_register(port, WRITE_SUM_LOW + 2 * d + 1), high);
        reg_read(port_register(port, WRITE_COUNT + d), count);
        sum = longint'({high[15:0], low});
        check(read_ok && longint'(count) == latency_count[port][d]
              && longint'(extremes[15:0]) == latency_minimum[port][d]
              && longint'(extremes[31:16]) == latency_maximum[port][d] && sum == latency_sum[port][d],
              $sformatf("port %0d %s latency: count %0d minimum %0d maximum %0d sum %0d, expected %0d %0d %0d %0d",
                        port, name, count, extremes[15:0], extremes[31:16], sum, latency_count[port][d],
                        latency_minimum[port][d], latency_maximum[port][d], latency_sum[port][d]));
      end
      reg_read(port_register(port, HISTOGRAM_MISSES), misses);
      check(read_ok && misses == 0, $sformatf("port %0d HISTOGRAM_MISSES %0d", port, misses));

      read_words(5 + port, 0, 1024, ok);
      if (!ok) begin
        check(0, $sformatf("port %0d histogram read", port));
        continue;
      end
      differ = 0;
      for (int d = 0; d < 2; d++)
        for (int b = 0; b < 512; b++) begin
          if (longint'(words[512 * d + b]) == expected_bins[port][d][b]) continue;
          differ++;
          if (differ <= SHOWN)
            $display("  differs  port %0d %s histogram bin %03h: expected %0d, read %0d", port,
                     d ? "read" : "write", b, expected_bins[port][d][b], words[512 * d + b]);
        end
      check(differ == 0, $sformatf("port %0d histograms: %0d of 1024 bins differ", port, differ));
    end
    readout_end();
  endtask

  // Icarus 13 stops with a segmentation fault before time 0 when it elaborates the
  // tasks below, so the four-state run, which never sets +trace_edges, gets empty ones.
`ifdef __ICARUS__
  task automatic trace_edges_settings();
  endtask

  task automatic trace_edges_start();
  endtask

  task automatic trace_edge_reads(int stored);
  endtask
`else
  // Trace ring reads at its edges (+trace_edges): a read while the capture runs, words
  // past the stored count, and records out of order, each of which sends a new start
  // word. With +edge_fill=V the zeros are expected as V instead, which must fail.
  bit        trace_edges = 0;
  bit [31:0] edge_fill = '0;
  int        edge_running_cycle = 100;

  task automatic trace_edges_settings();
    trace_edges = $test$plusargs("trace_edges");
    void'($value$plusargs("edge_fill=%h", edge_fill));
    void'($value$plusargs("edge_running_cycle=%d", edge_running_cycle));
  endtask

  task automatic trace_edges_start();
    if (trace_edges) fork running_trace_read(); join_none
  endtask

  task automatic running_trace_read();
    bit [31:0] status, seen[$];
    bit ok;
    int differ = 0;
    while (longint'(proto_cycle) < first_cycle + edge_running_cycle) @(posedge proto_clk);
    reg_read(TRACE_STATUS, status);
    check(read_ok && status[1] && !status[2],
          $sformatf("TRACE_STATUS %08h shows the capture running at cycle %010h", status, proto_cycle));
    host.block_read(8'd9, 32'd0, 8, ok);
    seen = host.block_words;
    if (!ok) host_failed();
    foreach (seen[i]) if (seen[i] != edge_fill) differ++;
    check(ok && seen.size() == 8 && differ == 0,
          $sformatf("trace read while the capture runs: %0d of 8 words differ from %08h", differ, edge_fill));
  endtask

  task automatic trace_edge_reads(int stored);
    bit ok;
    int differ = 0;
    int order[$];
    bit [127:0] record;
    if (!trace_edges) return;
    read_words(9, 4 * stored, 8, ok);
    foreach (words[i]) if (words[i] != edge_fill) differ++;
    check(ok && words.size() == 8 && differ == 0,
          $sformatf("trace ring past the stored count: %0d of 8 words differ from %08h", differ, edge_fill));

    // last record, then backwards, then a jump forward
    if (stored < 8) begin
      check(0, $sformatf("trace_edges needs 8 stored records, %0d stored", stored));
      return;
    end
    order = '{stored - 1, stored / 2, 3, 2, stored / 2 + 1, stored - 2};
    differ = 0;
    foreach (order[i]) begin
      read_words(9, 4 * order[i], 4, ok);
      record = ok ? {words[3], words[2], words[1], words[0]} : '0;
      if (order[i] < expected_trace.size() && record == expected_trace[order[i]]) continue;
      differ++;
      $display("  differs  trace record %06h read out of order: %032h", order[i], record);
    end
    check(differ == 0, $sformatf("trace records read out of order: %0d of %0d differ", differ, order.size()));
  endtask
`endif
