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

  // user table write port, driven as the fill engine beside the register bank drives it
  logic [3:0]                                 table_entry = '0;
  logic [USER_W/4-1:0][CONDITIONS-1:0]        table_words = '0;
  logic                                       table_write = 1'b0;
  logic                                       table_hold;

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

  logic                   resynchronizing, settling, all_synced, user_holding;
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
    .table_entry, .table_words, .table_write, .table_hold,
    .out_valid, .out_end_of_cycle, .out_cycle, .out_stamp, .out_trigger, .out_hit, .out_kind,
    .out_write, .out_id, .out_addr, .out_latency, .out_anomaly, .out_txn_addr, .out_len,
    .out_size, .out_burst, .out_user, .out_data, .out_strb, .out_last, .out_resp,
    .out_completion, .out_eligible, .out_dropped,
    .resynchronizing, .settling, .all_synced, .user_holding,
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

  // Fill engine. The bench stands in for the engine beside the register bank, with
  // its timing seen from the port: a walk holds the port off for 136 cycles (counts 0
  // to 135) and sends the words of entry k in count 9 + 8k, and the reset walk sends
  // the all-pass word to every entry in counts 1 to 32 and holds to count 38. A walk
  // restarts from entry 0 as a COND_USER write to the walking port would make it.
  localparam int WALK_CYCLES = 136;
  localparam int RESET_CYCLES = 39;

  logic [31:0] user_copy [CONDITIONS];
  logic        clearing = 1'b1;
  logic        walking = 1'b0;
  int          walk_count = 0;
  int          walks = 0;
  int          restarts = 0;

  // requests from the stimulus
  logic        walk_request = 1'b0;
  logic        walk_armed = 1'b0;
  int          walk_first = 0;
  int          walk_last = 0;
  int          armed_walks = 0;

  initial
    for (int c = 0; c < CONDITIONS; c++) user_copy[c] = '0;

  // events as they reach C4, numbered as in expect.txt
  logic c4_event;
  int   c4_index = 0;

  assign c4_event = dut.u_pipe.c4_valid && dut.u_pipe.c4_kind != EV_SYNC;

  always @(posedge clk)
    if (rst_n && c4_event) c4_index <= c4_index + 1;

  // The port registers the hold once, so an event held off at C5 is the one at C4 in
  // the cycle the engine starts.
  logic start_now;

  assign start_now  = !clearing && !walking
                      && (walk_request || (walk_armed && c4_event && c4_index == walk_first));
  assign table_hold = clearing || walking || start_now;

  // planted errors
  bit       wrong_table = 1'b0;
  int       hold_shift = 0;
  bit       wrong_chosen = 1'b0;
  int       wrong_nibble, wrong_entry, wrong_condition;

  // The port's tables hold reject bits, the complement of the accept bits that the
  // user test defines, so the all-zero word of the reset walk passes every field.
  function automatic logic [USER_W/4*CONDITIONS-1:0] reject_words(input int entry);
    logic [3:0]                      value, mask;
    logic [USER_W/4*CONDITIONS-1:0] words;
    for (int n = 0; n < USER_W / 4; n++)
      for (int c = 0; c < CONDITIONS; c++) begin
        value = user_copy[c][4 * n +: 4];
        mask  = user_copy[c][16 + 4 * n +: 4];
        words[CONDITIONS * n + c] = ((4'(entry) ^ value) & mask) != 4'd0;
        if (wrong_chosen && n == wrong_nibble && entry == wrong_entry && c == wrong_condition)
          words[CONDITIONS * n + c] = !words[CONDITIONS * n + c];
      end
    return words;
  endfunction

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing    <= 1'b1;
      walking     <= 1'b0;
      walk_count  <= 0;
      table_write <= 1'b0;
    end else begin
      int  count;
      bit  passed;
      table_write <= 1'b0;

      if (clearing) begin
        if (walk_count < 32) begin
          table_write <= 1'b1;
          table_entry <= 4'(walk_count);
          table_words <= '0;
        end
        walk_count <= walk_count + 1;
        if (walk_count == RESET_CYCLES - 1) begin
          clearing   <= 1'b0;
          walk_count <= 0;
        end

      end else if (walking || start_now) begin
        count = start_now ? 0 : walk_count;
        if (start_now) walks <= walks + 1;
        if (count >= 8 && count <= 128 && count % 8 == 0) begin
          table_write <= 1'b1;
          table_entry <= 4'(count / 8 - 1);
          table_words <= reject_words(count / 8 - 1);
        end

        // a walk of a holdoff line lasts until its last event has passed C4
        passed = c4_index + int'(c4_event) > walk_last;
        if (count == WALK_CYCLES - 1 && walk_armed && !passed) begin
          walk_count <= 0;
          restarts   <= restarts + 1;
        end else if (count == WALK_CYCLES - 1) begin
          walking    <= 1'b0;
          walk_count <= 0;
        end else begin
          walking    <= 1'b1;
          walk_count <= count + 1;
        end
      end
    end

  // Hold-off check at C5: every event of a holdoff line is held off, and no event is
  // held off outside the lines. Events after the last one of a line that the model
  // does not count (records with no handshake) may fall either way.
  int   window_first [16];
  int   window_last [16];
  int   window_next [16];
  int   windows = 0;
  int   held_events = 0;
  logic c5_event = 1'b0;
  int   c5_index = 0;

  always @(posedge clk) begin
    c5_event <= rst_n && c4_event;
    c5_index <= c4_index;
  end

  always @(posedge clk)
    if (rst_n && c5_event) begin
      bit covered, near;
      covered = 1'b0;
      near   = 1'b0;
      for (int w = 0; w < windows; w++) begin
        if (c5_index >= window_first[w] && c5_index <= window_last[w]) covered = 1'b1;
        if (c5_index >= window_first[w] && c5_index < window_next[w]) near = 1'b1;
      end
      if (covered && !user_holding)
        fail($sformatf("event %0d at the match stage not held off by its holdoff line", c5_index));
      if (!near && user_holding)
        fail($sformatf("event %0d at the match stage held off outside every holdoff line", c5_index));
      if (user_holding) held_events++;
    end

  task automatic choose_wrong_word();
    for (int c = 0; c < CONDITIONS && !wrong_chosen; c++) begin
      bit hit;
      hit = 1'b0;
      for (int i = 0; i < event_count; i++)
        if (expected[i][109 + c]) hit = 1'b1;
      if (hit && user_copy[c][31:16] != '0) begin
        wrong_condition = c;
        wrong_nibble = 0;
        while (user_copy[c][16 + 4 * wrong_nibble +: 4] == '0) wrong_nibble++;
        for (int n = USER_W / 4 - 1; n >= 0; n--)
          if (user_copy[c][16 + 4 * n +: 4] == 4'hf) wrong_nibble = n;
        wrong_entry  = user_copy[c][4 * wrong_nibble +: 4];
        wrong_chosen = 1'b1;
        $display("tb_port_core table word edited: table %0d entry %0d condition %0d",
                 wrong_nibble, wrong_entry, wrong_condition);
      end
    end
  endtask

  task automatic load_user(input logic [CONDITIONS*32-1:0] words);
    while (clearing || walking || walk_armed) @(posedge clk);
    for (int c = 0; c < CONDITIONS; c++) user_copy[c] = words[32 * c +: 32];
    if (wrong_table && !wrong_chosen) choose_wrong_word();
  endtask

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
    logic [31:0]                     user0, user1, user2, user3, user4, user5, user6, user7;
    int                              first, last, following, started;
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
      end else if (word == "u") begin
        n = $sscanf(text, "u %h %h %h %h %h %h %h %h", user0, user1, user2, user3, user4,
                    user5, user6, user7);
        if (n != 8) fail($sformatf("unparsed line %s", text));
        wait_quiet();
        load_user({user7, user6, user5, user4, user3, user2, user1, user0});
        started = walks;
        #1 walk_request = 1'b1;
        while (walks == started) @(posedge clk);
        #1 walk_request = 1'b0;
        while (walking) @(posedge clk);
      end else if (word == "uh") begin
        n = $sscanf(text, "uh %h %h %h %h %h %h %h %h %d %d %d", user0, user1, user2, user3,
                    user4, user5, user6, user7, first, last, following);
        if (n != 11) fail($sformatf("unparsed line %s", text));
        load_user({user7, user6, user5, user4, user3, user2, user1, user0});
        if (windows == 16) fail("more than 16 holdoff lines");
        else begin
          window_first[windows] = first;
          window_last[windows]  = last;
          window_next[windows]  = following;
          windows++;
        end
        armed_walks = walks;
        walk_first  = first + hold_shift;
        walk_last   = last;
        #1 walk_armed = 1'b1;
      end else if (word == "w") begin
        while (walks == armed_walks || walking) @(posedge clk);
        #1 walk_armed = 1'b0;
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

    // planted errors of the table writes: one word wrong, or each hold-off started
    // an event late or early (+wrong_hold=1 or -1)
    wrong_table = $test$plusargs("wrong_table");
    if (!$value$plusargs("wrong_hold=%d", hold_shift)) hold_shift = 0;

    // traffic starts once the reset walk has filled the tables
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    while (clearing) @(posedge clk);
    run_stimulus({folder, "/stim.txt"});
    wait_quiet();
    while (walking) @(posedge clk);
    repeat (20) @(posedge clk);
    if (walk_armed && walks == armed_walks)
      fail($sformatf("holdoff walk from event %0d never started", walk_first));
    if (wrong_table && !wrong_chosen)
      fail("+wrong_table: no condition with a user mask and an expected hit");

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
    $display("tb_port_core user tables: %0d walks, %0d restarts, %0d holdoff lines, %0d events held off",
             walks, restarts, windows, held_events);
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
