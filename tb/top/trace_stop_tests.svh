// Trace stops and restarts by the host while the prototype is held

  // With +held_stop_us=T the host stops the trace T us after the prototype is held
  // after the last cycle, and also at the hold of a trace restart in the settings,
  // where it reads the ring before the restart is written. That ring is the one the
  // model ended at the restart (rings.txt, or +rings=PATH). +restart_stop_latch sets
  // the stop latch at that hold and releases it after the restart, and +partial_read=W
  // with +partial_words=N reads N words from word W instead of the whole ring.
  // +restart_lag_bound=C checks that the restarted ring shows as empty within C core
  // cycles of TRACE_STATUS bit 1 rising (RTL build only). The twins edit the expected
  // rings: +trace_remove=K removes record K of the last one, +trace_swap=K swaps its
  // records K and K + 1, and +ring_remove=K removes record K of the first.
  localparam bit [31:0] SET_STOP      = 32'h2;
  localparam bit [31:0] RESTART_TRACE = 32'h20;

  real     held_stop_us = -1.0;
  bit      restart_stop_latch = 0;
  string   rings_path = "";
  int      partial_read = -1;
  int      partial_words = 0;
  int      restart_lag_bound = -1;
  int      trace_remove = -1;
  int      trace_swap = -1;
  int      ring_remove = -1;

  longint  restart_cycle = -1;
  longint  restart_released = -1;
  bit [127:0] restart_ring[$];
  bit      held_stop_done = 0;
  realtime held_since = 0.0;

  always @(posedge proto.holding) held_since = $realtime;

  function automatic bit held_stop_taken();
    return held_stop_done;
  endfunction

  task automatic trace_stop_settings();
    void'($value$plusargs("held_stop_us=%f", held_stop_us));
    restart_stop_latch = $test$plusargs("restart_stop_latch");
    void'($value$plusargs("rings=%s", rings_path));
    void'($value$plusargs("partial_read=%d", partial_read));
    void'($value$plusargs("partial_words=%d", partial_words));
    void'($value$plusargs("restart_lag_bound=%d", restart_lag_bound));
    void'($value$plusargs("trace_remove=%d", trace_remove));
    void'($value$plusargs("trace_swap=%d", trace_swap));
    void'($value$plusargs("ring_remove=%d", ring_remove));
    if (held_stop_us >= 0.0) fork trace_stop_load(); join_none
  endtask

  task automatic trace_stop_load();
    bit [127:0] record;
    wait (loaded);
    for (int i = 0; i < setting_cycle.size() && restart_cycle < 0; i++)
      if (setting_address[i] == CONTROL && (setting_data[i] & RESTART_TRACE) != 0) restart_cycle = setting_cycle[i];
    if (rings_path == "") rings_path = {folder, "/rings.txt"};
    if (restart_cycle >= 0) load_rings(rings_path);
    if (ring_remove >= 0) begin
      check(ring_remove < restart_ring.size(), $sformatf("+ring_remove=%0d names a record", ring_remove));
      if (ring_remove < restart_ring.size()) begin
        $display("twin: record %06h (%s) removed from the first ring", ring_remove,
                 trace_fields(restart_ring[ring_remove]));
        restart_ring.delete(ring_remove);
      end
    end

    if (trace_remove >= 0) begin
      check(trace_remove < expected_trace.size(), $sformatf("+trace_remove=%0d names a record", trace_remove));
      if (trace_remove < expected_trace.size()) begin
        $display("twin: expected trace record %06h (%s) removed", trace_remove,
                 trace_fields(expected_trace[trace_remove]));
        expected_trace.delete(trace_remove);
      end
    end
    if (trace_swap >= 0) begin
      check(trace_swap + 1 < expected_trace.size(), $sformatf("+trace_swap=%0d names two records", trace_swap));
      if (trace_swap + 1 < expected_trace.size()) begin
        $display("twin: expected trace records %06h and %06h swapped", trace_swap, trace_swap + 1);
        record = expected_trace[trace_swap];
        expected_trace[trace_swap] = expected_trace[trace_swap + 1];
        expected_trace[trace_swap + 1] = record;
      end
    end
  endtask

  // rings.txt: a restart line with the released cycle and the record count, then the
  // ring's records; only the first ring is used
  task automatic load_rings(string path);
    string line, keyword;
    int fd, number = 0, ring;
    bit [39:0] released;
    bit [23:0] index, count;
    bit [127:0] record;
    bit ok = 1;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check(0, {"cannot open ", path, " for the ring ended by the trace restart"});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      // %h also takes x and z digits, so the line must read back exactly as written
      if ($sscanf(line, "%s %h %h %h", keyword, ring, released, count) == 4 && keyword == "restart"
          && line == $sformatf("restart %0h %h %h", ring, released, count)) begin
        if (ring == 0) restart_released = longint'(released);
      end else if ($sscanf(line, "%s %h %h %h", keyword, ring, index, record) == 4 && keyword == "ring"
                   && line == $sformatf("ring %0h %h %h", ring, index, record)) begin
        if (ring == 0 && int'(index) == restart_ring.size()) restart_ring.push_back(record);
        else if (ring == 0) ok = 0;
      end else begin
        check(0, $sformatf("%s:%0d: unparsed line", path, number));
        ok = 0;
      end
    end
    $fclose(fd);
    check(ok && restart_released >= 0 && restart_ring.size() > 0,
          $sformatf("%s holds the first ring (%0d records after cycle %010h)", path, restart_ring.size(),
                    restart_released));
  endtask

  task automatic trace_stop_before(longint cycle);
    if (held_stop_us < 0.0) return;
    if (cycle == restart_cycle) begin
      if (restart_stop_latch) stop_latch_at_hold();
      host_trace_stop(cycle - 1);
      check(restart_released == cycle - 1,
            $sformatf("model's ring ends at cycle %010h, the hold before the restart is after %010h",
                      restart_released, cycle - 1));
      if (partial_read >= 0) read_ring_part();
      else read_ring_whole();
      arm_restart_watch();
    end
    if (cycle == last_cycle + 1) begin
      host_trace_stop(last_cycle);
      held_stop_done = 1;
    end
  endtask

  task automatic trace_stop_after(longint cycle);
    if (held_stop_us < 0.0 || cycle != restart_cycle) return;
    restart_checks();
    if (restart_stop_latch) stop_latch_release();
  endtask

  // The host's stop needs no breakpoint, so it is taken out of the stop times and the
  // trigger outputs must show no pulse for it.
  task automatic stop_latch_at_hold();
    bit [31:0] value;
    realtime start = $realtime;
    int stops = proto.stop_times.size();
    reg_write(CONTROL, SET_STOP);
    while ((clk_stop !== 1'b1 || stop_ack !== 1'b1) && $realtime - start < 5000.0) #50;
    #100;
    check(clk_stop === 1'b1 && stop_ack === 1'b1 && proto.stop_times.size() == stops + 1,
          "the host's stop command raises clk_stop and the prototype acknowledges it");
    if (proto.stop_times.size() == stops + 1) proto.stop_times.delete(stops);
    reg_read(STATUS, value);
    check(read_ok && value[0] && value[4], $sformatf("STATUS %08h shows the stop latch and stop acknowledge", value));
  endtask

  task automatic stop_latch_release();
    bit [31:0] status, stored;
    release_stop();
    reg_read(TRACE_STATUS, status);
    reg_read(TRACE_STORED, stored);
    check(read_ok && status == 32'h3 && stored == 0,
          $sformatf("after the release of the stop latch TRACE_STATUS %08h, TRACE_STORED %0d, expected 00000003 and 0",
                    status, stored));
  endtask

  // the host stop, held_stop_us after the hold that follows cycle newest
  task automatic host_trace_stop(longint newest);
    bit [31:0] low;
    realtime took, waited;
    realtime at = held_since + 1000.0 * held_stop_us;
    if ($realtime < at) #(at - $realtime);
    waited = $realtime - held_since;
    reg_read(RELEASED_LOW, low);
    check(read_ok && low == newest[31:0],
          $sformatf("RELEASED_LOW %08h at the hold, expected %08h", low, newest[31:0]));
    reg_write(CONTROL, STOP_TRACE);
    $display("trace stopped by the host %0.1f ns after the prototype was held after cycle %010h", waited, newest);
    check(waited >= 10000.0 && waited <= 40000.0,
          $sformatf("host stop 10 to 40 us after the hold (%0.1f ns)", waited));
    poll(TRACE_STATUS, 32'h4, 32'h4, capture_limit_ns, took);
    check(took >= 0.0, $sformatf("TRACE_STATUS shows the trace stopped after the host stop at cycle %010h", newest));
  endtask

  function automatic bit [31:0] ring_word(int word);
    bit [127:0] record;
    if (word >= 4 * restart_ring.size()) return '0;
    record = restart_ring[word / 4];
    return record[32 * (word % 4) +: 32];
  endfunction

  task automatic compare_ring_words(int start, int count, string what);
    int differ = 0;
    for (int i = 0; i < count; i++) begin
      if (i < words.size() && words[i] == ring_word(start + i)) continue;
      differ++;
      if (differ > SHOWN) continue;
      if (i >= words.size())
        $display("  missing  ring 0 word %06h (record %06h): expected %08h", start + i, (start + i) / 4,
                 ring_word(start + i));
      else
        $display("  differs  ring 0 word %06h (record %06h): expected %08h, read %08h", start + i,
                 (start + i) / 4, ring_word(start + i), words[i]);
    end
    check(differ == 0, $sformatf("%s: %0d of %0d words differ", what, differ, count));
  endtask

  task automatic read_ring_whole();
    bit [31:0] stored;
    bit ok;
    int taken;
    reg_read(TRACE_STORED, stored);
    check(read_ok && longint'(stored) == longint'(restart_ring.size()),
          $sformatf("TRACE_STORED %0d before the restart, expected %0d", stored, restart_ring.size()));
    taken = int'(stored) > restart_ring.size() + 16 ? restart_ring.size() + 16 : int'(stored);
    if (taken < restart_ring.size()) taken = restart_ring.size();
    read_words(9, 0, 4 * taken, ok);
    check(ok, $sformatf("ring before the restart read, %0d records", taken));
    if (ok) compare_ring_words(0, 4 * taken, "ring before the restart");
  endtask

  task automatic read_ring_part();
    bit [31:0] stored;
    bit ok;
    reg_read(TRACE_STORED, stored);
    check(read_ok && longint'(stored) == longint'(restart_ring.size()),
          $sformatf("TRACE_STORED %0d before the restart, expected %0d", stored, restart_ring.size()));
    check(partial_words > 0 && partial_read + partial_words < 4 * restart_ring.size(),
          $sformatf("partial read of %0d words from word %0d lies inside the ring of %0d words", partial_words,
                    partial_read, 4 * restart_ring.size()));
    read_words(9, partial_read, partial_words, ok);
    check(ok, $sformatf("partial read of the ring, %0d words from word %0d", partial_words, partial_read));
    if (ok) compare_ring_words(partial_read, partial_words, "partial read of the ring before the restart");
  endtask

  // TRACE_STATUS and TRACE_STORED after the restart, the lag through the probe and the
  // values through the host
  int restart_lag = -1;
  bit restart_watched = 0;

  task automatic restart_checks();
    bit [31:0] status, stored;
    realtime start = $realtime;
    if (restart_lag_bound >= 0) begin
`ifdef POD_PROBES
      while (!restart_watched && $realtime - start < 200000.0) #100;
      if (restart_lag >= 0)
        check(restart_lag <= restart_lag_bound,
              $sformatf("restarted ring shown empty %0d core cycles after TRACE_STATUS bit 1 rose, bound %0d",
                        restart_lag, restart_lag_bound));
      else if (restart_lag == -3)
        check(0, "restarted ring not shown empty within 2,000 core cycles of TRACE_STATUS bit 1 rising");
      else
        check(0, "TRACE_STATUS bit 1 rose after the restart");
`else
      check(0, "the restart lag needs the probes of the RTL build");
`endif
    end
    reg_read(TRACE_STATUS, status);
    reg_read(TRACE_STORED, stored);
    check(read_ok && status == 32'h3 && stored == 0,
          $sformatf("after the restart TRACE_STATUS %08h, TRACE_STORED %0d, expected 00000003 and 0", status,
                    stored));
  endtask

`ifdef POD_PROBES
  // Both signals are sampled at the falling edge of clk_core, and the lag counts the
  // samples from the first with bit 1 high to the first with the empty ring. A lag of
  // -2 means that bit 1 never rose, -3 that the empty ring never showed.
  task automatic arm_restart_watch();
    if (restart_lag_bound >= 0) fork watch_restart(); join_none
  endtask

  task automatic watch_restart();
    int cycles = 0;
    restart_lag = -2;
    @(negedge dut.clk_core);
    while (!dut.trace_status[1] && cycles < 20000) begin
      @(negedge dut.clk_core);
      cycles++;
    end
    if (dut.trace_status[1]) begin
      $display("restart: TRACE_STATUS bit 1 rose at %0.1f ns", $realtime);
      cycles = 0;
      while (!(dut.trace_status == 32'h3 && dut.trace_stored == 0) && cycles < 2000) begin
        @(negedge dut.clk_core);
        cycles++;
      end
      restart_lag = dut.trace_status == 32'h3 && dut.trace_stored == 0 ? cycles : -3;
      $display("restart: empty ring shown %0d core cycles later (TRACE_STATUS %08h, TRACE_STORED %0d)",
               cycles, dut.trace_status, dut.trace_stored);
    end
    restart_watched = 1;
  endtask
`else
  task automatic arm_restart_watch();
  endtask
`endif
