// Self-checking testbench of port_core against the reference model's events
`timescale 1ns/1ps
module tb_port_core;
  import pod_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // record FIFO model
  logic                   rx_valid, rx_pop, rx_control, rx_resync, rx_overflow;
  logic [RECORD_W-1:0]    rx_payload;
  logic [CYCLE_W-1:0]     rx_cycle;
  logic [STAMP_W-1:0]     rx_stamp;
  logic [3:0]             rx_kind;
  logic [23:0]            rx_info;

  logic                   flush_request = 1'b0;
  logic                   flush_done;
  logic                   host_flush = 1'b0;

  logic [RANGES*RANGE_BITS-1:0]    ranges = '0;
  logic [DATA_MASKS*MASK_BITS-1:0] masks = '0;
  logic [CONDITIONS*COND_BITS-1:0] conds = '0;
  logic [31:0]                     settle = 32'd4096;

  logic                   out_valid, out_end_of_cycle, out_trigger, out_write;
  logic [CYCLE_W-1:0]     out_cycle;
  logic [STAMP_W-1:0]     out_stamp;
  logic [CONDITIONS-1:0]  out_hit;
  logic [2:0]             out_kind, out_size;
  logic [ID_W-1:0]        out_id;
  logic [ADDR_W-1:0]      out_addr, out_txn_addr;
  logic [15:0]            out_latency;
  logic [1:0]             out_anomaly, out_burst, out_resp;
  logic [7:0]             out_len;
  logic [USER_W-1:0]      out_user;
  logic [DATA_W-1:0]      out_data;
  logic [STRB_W-1:0]      out_strb;
  logic                   out_last, out_completion, out_eligible, out_dropped;

  logic                   resynchronizing, settling, all_synced;
  logic [31:0]            records, overflows, untracked, anomalies, hits, outstanding;
  logic                   log_valid;
  logic                   log_ready = 1'b1;
  logic [LOG_W-1:0]       log_entry;

  port_core dut (
    .clk, .rst_n, .port_index(2'd1),
    .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind, .rx_info,
    .rx_resync, .rx_overflow,
    .flush_request, .flush_done, .host_flush,
    .ranges, .masks, .conds, .settle,
    .table_entry('0), .table_words('0), .table_write(1'b0), .table_hold(1'b0),
    .out_valid, .out_end_of_cycle, .out_cycle, .out_stamp, .out_trigger, .out_hit, .out_kind,
    .out_write, .out_id, .out_addr, .out_latency, .out_anomaly, .out_txn_addr, .out_len,
    .out_size, .out_burst, .out_user, .out_data, .out_strb, .out_last, .out_resp,
    .out_completion, .out_eligible, .out_dropped,
    .resynchronizing, .settling, .all_synced,
    .records, .overflows, .untracked, .anomalies, .hits, .outstanding,
    .log_valid, .log_entry, .log_ready
  );

  // FIFO entries: control flag, kind, info, cycle, payload
  logic [RECORD_W+CYCLE_W+28:0] fifo [64];
  logic [5:0]  fifo_read = '0;
  logic [5:0]  fifo_write = '0;
  logic [5:0]  fifo_used;
  logic        gap = 1'b0;
  int          gap_percent = 0;
  logic [15:0] core_time = '0;

  assign fifo_used   = fifo_write - fifo_read;
  assign rx_valid    = fifo_used != '0 && !gap;
  assign {rx_control, rx_kind, rx_info, rx_cycle, rx_payload} = fifo[fifo_read];
  assign rx_stamp    = core_time;
  assign rx_overflow = 1'b0;

  always @(posedge clk) begin
    core_time <= core_time + 1'b1;
    if (rx_valid && rx_pop) fifo_read <= fifo_read + 1'b1;
    gap <= gap_percent != 0 && ($urandom % 100) < gap_percent;
  end

  // quiet: nothing queued and no event for a while
  int quiet_cycles = 0;
  always @(posedge clk)
    if (fifo_used != '0 || out_valid) quiet_cycles <= 0;
    else quiet_cycles <= quiet_cycles + 1;

  task automatic wait_quiet();
    @(posedge clk);
    while (quiet_cycles < 24) @(posedge clk);
  endtask

  task automatic push(input logic [RECORD_W+CYCLE_W+28:0] value);
    while (fifo_used >= 6'd6) @(posedge clk);
    #1;
    fifo[fifo_write] = value;
    fifo_write = fifo_write + 1'b1;
  endtask

  // expectations
  localparam int MAX_EVENTS = 65536;
  logic [159:0] expected [MAX_EVENTS];
  logic [43:0]  expected_log [256];
  logic [191:0] expected_counts;
  int           event_count = 0;
  int           log_count = 0;
  int           events_seen = 0;
  int           logs_seen = 0;
  int           failures = 0;
  int           hit_events = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) $display("FAIL %s", message);
  endtask

  task automatic read_expect(input string path);
    int file, n;
    string text, word;
    logic [39:0] cycle, addr, txn;
    logic [7:0]  kind, hit, anomaly, id, dropped, completion, eligible;
    logic [15:0] latency;
    logic [31:0] c [6];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(text, file) != 0) begin
      n = $sscanf(text, "%s", word);
      if (word == "e") begin
        n = $sscanf(text, "e %h %h %h %h %h %h %h %h %h %h %h", cycle, kind, hit, anomaly, id,
                    dropped, completion, eligible, latency, addr, txn);
        expected[event_count] = {cycle, kind[2:0], hit, anomaly[1:0], id, dropped[0],
                                 completion[0], eligible[0], latency, addr, txn};
        event_count++;
      end else if (word == "l") begin
        n = $sscanf(text, "l %h %h", kind, cycle);
        expected_log[log_count] = {kind[3:0], cycle};
        log_count++;
      end else if (word == "n") begin
        n = $sscanf(text, "n %h %h %h %h %h %h", c[0], c[1], c[2], c[3], c[4], c[5]);
        expected_counts = {c[0], c[1], c[2], c[3], c[4], c[5]};
      end
    end
    $fclose(file);
  endtask

  // Beat expectations written from the specification's rules (beats.txt): kind, cycle,
  // ID, address, start address, dropped flag and whether the rule under test governs it.
  logic [132:0] beats [MAX_EVENTS];
  int           beat_count = 0;
  int           beats_seen = 0;
  int           beat_failures = 0;
  int           rule_beats = 0;
  int           rule_failures = 0;
  bit           check_beats = 1'b0;

  task automatic read_beats(input string path);
    int file, n;
    string text, word;
    logic [39:0] cycle, addr, txn;
    logic [7:0]  kind, id, dropped, rule;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, file) != 0) begin
      n = $sscanf(text, "%s", word);
      if (word == "b") begin
        n = $sscanf(text, "b %h %h %h %h %h %h %h", kind, cycle, id, addr, txn, dropped, rule);
        if (n != 7) fail($sformatf("%s: unparsed line %s", path, text));
        beats[beat_count] = {rule[0], kind[2:0], cycle, id, addr, txn, dropped[0]};
        if (rule[0]) rule_beats++;
        beat_count++;
      end else if (n > 0 && word != "//") begin
        fail($sformatf("%s: unparsed line %s", path, text));
      end
    end
    $fclose(file);
    if (beat_count == 0) fail($sformatf("%s: no beats", path));
  endtask

  always @(posedge clk)
    if (rst_n && check_beats && out_valid && (out_kind == EV_W || out_kind == EV_R)) begin
      logic [132:0] want;
      logic [131:0] got;
      got = {out_kind, out_cycle, out_id, out_addr, out_txn_addr, out_dropped};
      if (beats_seen >= beat_count) begin
        beat_failures++;
        fail($sformatf("beat %0d beyond the %0d expected: kind %0d cycle %h", beats_seen,
                       beat_count, out_kind, out_cycle));
      end else begin
        want = beats[beats_seen];
        if (want[131:0] != got) begin
          beat_failures++;
          if (want[132]) rule_failures++;
          fail($sformatf("beat %0d%s: kind %0d cycle %h id %h addr %h txn %h dropped %b, expected kind %0d cycle %h id %h addr %h txn %h dropped %b",
                         beats_seen, want[132] ? " (rule)" : "", out_kind, out_cycle, out_id,
                         out_addr, out_txn_addr, out_dropped, want[131:129], want[128:89],
                         want[88:81], want[80:41], want[40:1], want[0]));
        end
      end
      beats_seen++;
    end

  // events that differ from the model, counted apart from the beat rule checks
  int event_failures = 0;

  function automatic bit want_differs(input logic [159:0] got);
    return expected[events_seen] != got;
  endfunction

  // event checker
  always @(posedge clk)
    if (rst_n && out_valid && out_kind != EV_SYNC) begin
      logic [159:0] want, got;
      got = {out_cycle, out_kind, out_hit, out_anomaly, out_id, out_dropped, out_completion,
             out_eligible, out_latency, out_addr, out_txn_addr};
      if (events_seen >= event_count || want_differs(got))
        event_failures++;
      if (events_seen >= event_count)
        fail($sformatf("event %0d beyond the %0d expected: cycle %h kind %0d hit %h",
                       events_seen, event_count, out_cycle, out_kind, out_hit));
      else begin
        want = expected[events_seen];
        if (want[159:107] != got[159:107])
          fail($sformatf("event %0d: cycle %h kind %0d hit %h, expected cycle %h kind %0d hit %h",
                         events_seen, out_cycle, out_kind, out_hit, want[159:120],
                         want[119:117], want[116:109]));
        else if (want != got)
          fail($sformatf("event %0d at cycle %h kind %0d: anomaly %h id %h dropped %b completion %b eligible %b latency %h addr %h txn %h, expected %h %h %b %b %b %h %h %h",
                         events_seen, out_cycle, out_kind, out_anomaly, out_id, out_dropped,
                         out_completion, out_eligible, out_latency, out_addr, out_txn_addr,
                         want[108:107], want[106:99], want[98], want[97], want[96],
                         want[95:80], want[79:40], want[39:0]));
        if (out_hit != '0) hit_events++;
      end
      events_seen++;
    end

  // log checker
  always @(posedge clk)
    if (rst_n && log_valid && log_ready) begin
      if (log_entry[5:4] != 2'd1 || log_entry[127:58] != '0 || log_entry[17:6] != '0)
        fail($sformatf("log entry %h has stray fields", log_entry));
      if (logs_seen >= log_count)
        fail($sformatf("log entry %0d beyond the %0d expected: type %0d cycle %h",
                       logs_seen, log_count, log_entry[3:0], log_entry[57:18]));
      else if (expected_log[logs_seen] != {log_entry[3:0], log_entry[57:18]})
        fail($sformatf("log entry %0d: type %0d cycle %h, expected type %0d cycle %h",
                       logs_seen, log_entry[3:0], log_entry[57:18],
                       expected_log[logs_seen][43:40], expected_log[logs_seen][39:0]));
      logs_seen++;
    end

  // stimulus
  task automatic run_stimulus(input string path);
    int file, n;
    string text, word;
    logic [RANGES*RANGE_BITS-1:0]    new_ranges;
    logic [DATA_MASKS*MASK_BITS-1:0] new_masks;
    logic [CONDITIONS*COND_BITS-1:0] new_conds;
    logic [31:0]                     new_settle;
    logic [39:0]                     cycle;
    logic [RECORD_W-1:0]             payload;
    logic [3:0]                      kind;
    logic [23:0]                     info;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(text, file) != 0) begin
      n = $sscanf(text, "%s", word);
      if (word == "c") begin
        n = $sscanf(text, "c %h %h %h %h", new_ranges, new_masks, new_conds, new_settle);
        wait_quiet();
        ranges = new_ranges;
        masks  = new_masks;
        conds  = new_conds;
        settle = new_settle;
        repeat (4) @(posedge clk);
      end else if (word == "r") begin
        n = $sscanf(text, "r %h %h", cycle, payload);
        push({1'b0, 4'd0, 24'd0, cycle, payload});
      end else if (word == "k") begin
        n = $sscanf(text, "k %h %h", kind, info);
        push({1'b1, kind, info, 40'd0, 320'd0});
      end else if (word == "s") begin
        // The receiver starts forwarding at a rise of the resync level, and the level
        // is registered, so it can still be high for a cycle after a flush.
        while (rx_resync) @(posedge clk);
        while (!rx_resync) @(posedge clk);
      end else if (word == "f") begin
        wait_quiet();
        #1 flush_request = 1'b1;
        @(posedge clk);
        while (!flush_done) @(posedge clk);
        #1 flush_request = 1'b0;
      end else if (word == "h") begin
        wait_quiet();
        #1 host_flush = 1'b1;
        @(posedge clk);
        #1 host_flush = 1'b0;
      end
    end
    $fclose(file);
  endtask

  string folder;
  string beats_path;
  int    seed;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("FAIL no +case=folder");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    read_expect({folder, "/expect.txt"});
    if ($value$plusargs("beats=%s", beats_path)) begin
      read_beats(beats_path);
      check_beats = 1'b1;
    end

    // the wrong-expectation twin of a beats file: the first rule beat's dropped flag flips
    if ($test$plusargs("wrong_beats")) begin
      for (int i = 0; i < beat_count; i++)
        if (beats[i][132]) begin
          beats[i][0] = !beats[i][0];
          $display("tb_port_core expectation edited: beat %0d dropped %b", i, beats[i][0]);
          break;
        end
    end

    // one planted error in the expectations, which the testbench must report
    if ($test$plusargs("wrong_expectation")) begin
      for (int i = 0; i < event_count; i++)
        if (expected[i][116:109] != '0) begin
          expected[i][116:109] = expected[i][116:109] ^ 8'h80;
          break;
        end
    end

    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    run_stimulus({folder, "/stim.txt"});
    wait_quiet();
    repeat (20) @(posedge clk);

    if (events_seen != event_count)
      fail($sformatf("%0d events seen, %0d expected", events_seen, event_count));
    if (logs_seen != log_count)
      fail($sformatf("%0d log entries seen, %0d expected", logs_seen, log_count));
    $display("tb_port_core events: %0d seen, %0d expected, %0d differ from the model",
             events_seen, event_count, event_failures);
    if (check_beats) begin
      if (beats_seen != beat_count)
        fail($sformatf("%0d beats seen, %0d expected in the beats file", beats_seen, beat_count));
      $display("tb_port_core beats: %0d checked, %0d wrong, rule beats %0d, %0d of them wrong",
               beats_seen, beat_failures, rule_beats, rule_failures);
    end
    if ({records, overflows, untracked, anomalies, hits, outstanding} != expected_counts)
      fail($sformatf("counters %h %h %h %h %h %h, expected %h", records, overflows, untracked,
                     anomalies, hits, outstanding, expected_counts));

    if (failures == 0)
      $display("tb_port_core PASSED: %0d events, %0d with hits, %0d log entries, %0d hits",
               events_seen, hit_events, logs_seen, hits);
    else
      $display("tb_port_core FAILED: %0d failures over %0d events", failures, events_seen);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
