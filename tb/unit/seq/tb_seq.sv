// Hit collection, sequencer, triggers, stop latch and breakpoint log together.
// Four port streams are played from a record table, and a cycle-ordered model of the steps
// predicts each breakpoint and its log entry. Directed cases cover the deadline, late ports,
// admission, triggers, the stop latch and the log port.
module tb_seq;

  import pod_pkg::*;
  import seq_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // the stop latch clock can be held to stand for a PLL0 unlock
  logic latch_clock_on = 1'b1;
  logic latch_clk;
  assign latch_clk = clk & latch_clock_on;

  int now = 0;
  always @(posedge clk)
    now <= now + 1;

  //--------------------------------------------------------------------------
  // design under test

  logic rst_n;
  logic por_n;

  logic [PORTS-1:0]       ev_valid;
  logic [PORTS-1:0]       ev_end;
  logic [PORTS-1:0]       ev_trigger;
  logic [PORTS-1:0]       ev_write;
  logic [CYCLE_W-1:0]     ev_cycle   [PORTS];
  logic [STAMP_W-1:0]     ev_stamp   [PORTS];
  logic [7:0]             ev_hit     [PORTS];
  logic [2:0]             ev_kind    [PORTS];
  logic [7:0]             ev_id      [PORTS];
  logic [ADDR_W-1:0]      ev_addr    [PORTS];
  logic [15:0]            ev_latency [PORTS];

  logic [PORTS-1:0]       sum_valid;
  logic [PORTS*SUM_W-1:0] sum_data;
  logic [PORTS*8-1:0]     log_select;
  logic [PORTS-1:0]       port_live;
  logic [PORTS-1:0]       port_admitted;
  logic [PORTS-1:0]       port_held_out;

  logic                   arm;
  logic                   disarm;
  logic [1:0]             last_step;
  logic [STEPS*STEP_BITS-1:0] steps;
  logic                   armed;
  logic [1:0]             active_step;
  logic [CYCLE_W-1:0]     released_cycle;
  logic                   break_pulse;
  logic [CYCLE_W-1:0]     break_cycle;
  logic [31:0]            late_count;
  logic [31:0]            deadline_count;
  logic [31:0]            drop_count;

  logic [TRIGGERS-1:0]    trig_pin;
  logic [PORTS*CYCLE_W-1:0] rx_newest_cycle;
  logic                   trig_valid;
  logic [TRIGGERS-1:0]    trig_bits;
  logic [CYCLE_W-1:0]     trig_cycle;

  logic [TRIGGERS-1:0]    out_select;
  logic [7:0]             out_width;
  logic [TRIGGERS-1:0]    trig_out;

  logic                   set_host;
  logic                   release_host;
  logic                   stopped;
  logic                   clk_stop;

  localparam int LOG_INPUTS = 1 + PORTS;
  logic [LOG_INPUTS-1:0]       log_valid;
  logic [LOG_INPUTS*LOG_W-1:0] log_entry;
  logic [LOG_INPUTS-1:0]       log_ready;
  logic                        sequencer_log_valid;
  logic [LOG_W-1:0]            sequencer_log_entry;
  logic [PORTS-1:0]            port_log_valid;
  logic [PORTS*LOG_W-1:0]      port_log_entry;

  assign log_valid = {port_log_valid, sequencer_log_valid};
  assign log_entry = {port_log_entry, sequencer_log_entry};
  logic [9:0]                  read_address;
  logic [31:0]                 read_data;
  logic [31:0]                 log_count;
  logic [31:0]                 break_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hit_collect u_collect (
      .clk              (clk),
      .rst_n            (rst_n),
      .out_valid        (ev_valid[p]),
      .out_end_of_cycle (ev_end[p]),
      .out_cycle        (ev_cycle[p]),
      .out_stamp        (ev_stamp[p]),
      .out_trigger      (ev_trigger[p]),
      .out_hit          (ev_hit[p]),
      .out_kind         (ev_kind[p]),
      .out_write        (ev_write[p]),
      .out_id           (ev_id[p]),
      .out_addr         (ev_addr[p]),
      .out_latency      (ev_latency[p]),
      .select           (log_select[p*8 +: 8]),
      .sum_valid        (sum_valid[p]),
      .sum_data         (sum_data[p*SUM_W +: SUM_W])
    );
  end

  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_time      (16'(now)),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .port_live      (port_live),
    .port_synced    ('1),
    .trig_valid     (trig_valid),
    .trig_bits      (trig_bits),
    .trig_cycle     (trig_cycle),
    .arm            (arm),
    .disarm         (disarm),
    .last_step      (last_step),
    .steps          (steps),
    .log_select     (log_select),
    .port_admitted  (port_admitted),
    .port_held_out  (port_held_out),
    .armed          (armed),
    .active_step    (active_step),
    .released_cycle (released_cycle),
    .break_pulse    (break_pulse),
    .break_cycle    (break_cycle),
    .log_valid      (sequencer_log_valid),
    .log_entry      (sequencer_log_entry),
    .log_ready      (log_ready[0]),
    .late_count     (late_count),
    .deadline_count (deadline_count),
    .drop_count     (drop_count)
  );

  trigger_in u_trigger_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .trig_pin        (trig_pin),
    .rx_newest_cycle (rx_newest_cycle),
    .live            (port_admitted),
    .trig_valid      (trig_valid),
    .trig_bits       (trig_bits),
    .trig_cycle      (trig_cycle)
  );

  trigger_out u_trigger_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .fire     (break_pulse),
    .select   (out_select),
    .width    (out_width),
    .trig_out (trig_out)
  );

  stop_latch u_stop_latch (
    .clk          (latch_clk),
    .por_n        (por_n),
    .set_break    (break_pulse),
    .set_host     (set_host),
    .release_host (release_host),
    .stopped      (stopped),
    .clk_stop     (clk_stop)
  );

  bkpt_log #(.INPUTS(LOG_INPUTS)) u_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .log_valid    (log_valid),
    .log_entry    (log_entry),
    .log_ready    (log_ready),
    .read_address (read_address),
    .read_data    (read_data),
    .log_count    (log_count),
    .break_count  (break_count)
  );

  //--------------------------------------------------------------------------
  // checks

  int errors = 0;
  int checks = 0;
  bit wrong_expectation = 1'b0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // the pad register must follow the latch in every cycle
  int pad_mismatches = 0;
  always @(negedge clk)
    if (clk_stop !== stopped)
      pad_mismatches++;

  // generator shared by both simulators
  logic [31:0] rand_state = 32'h1234_5678;

  function automatic logic [31:0] rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 17;
    rand_state ^= rand_state << 5;
    return rand_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  //--------------------------------------------------------------------------
  // record table and stream drivers

  localparam int MAXREC = 600;

  int             rec_n       [PORTS];
  int             rec_at      [PORTS][MAXREC];
  logic [39:0]    rec_cycle   [PORTS][MAXREC];
  int             rec_events  [PORTS][MAXREC];
  logic [7:0]     rec_hit     [PORTS][MAXREC][5];
  logic           rec_trigger [PORTS][MAXREC];
  int             rec_lag     [PORTS][MAXREC];
  logic           rec_sync    [PORTS][MAXREC];
  logic           rec_counted [PORTS][MAXREC];
  int             cursor      [PORTS];
  int             skew        [PORTS];
  int             origin;
  int             part        [PORTS];
  logic           in_sync     [PORTS];

  function automatic logic [ADDR_W-1:0] event_addr(input int p, input logic [39:0] c, input int k);
    return {2'(p), 6'd0, c[23:0], 8'(k)};
  endfunction

  function automatic logic [7:0] event_id(input logic [39:0] c, input int k);
    return c[7:0] + 8'(k);
  endfunction

  function automatic logic [15:0] event_latency(input logic [39:0] c, input int k);
    return {6'd0, c[7:0], 2'd0} + 16'(k);
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      ev_valid[p] <= 1'b0;
      if (cursor[p] < rec_n[p] && now >= rec_at[p][cursor[p]]) begin
        int r;
        int k;
        r = cursor[p];
        k = part[p];
        ev_valid[p]   <= 1'b1;
        ev_cycle[p]   <= rec_cycle[p][r];
        ev_stamp[p]   <= 16'(rec_at[p][r] - rec_lag[p][r]);
        ev_write[p]   <= k % 2 == 0;
        ev_id[p]      <= event_id(rec_cycle[p][r], k);
        ev_addr[p]    <= event_addr(p, rec_cycle[p][r], k);
        ev_latency[p] <= event_latency(rec_cycle[p][r], k);
        if (rec_sync[p][r] && !in_sync[p]) begin
          // idle frame contents must not close a cycle or add hits
          ev_kind[p]    <= EV_SYNC;
          ev_end[p]     <= 1'b1;
          ev_hit[p]     <= 8'hFF;
          ev_trigger[p] <= 1'b1;
          in_sync[p]    <= 1'b1;
        end else begin
          ev_kind[p]    <= EV_B;
          ev_end[p]     <= k == rec_events[p][r] - 1;
          ev_hit[p]     <= rec_hit[p][r][k];
          ev_trigger[p] <= k == rec_events[p][r] - 1 ? rec_trigger[p][r] : 1'b0;
          in_sync[p]    <= 1'b0;
          if (k == rec_events[p][r] - 1) begin
            cursor[p] <= r + 1;
            part[p]   <= 0;
          end else begin
            part[p] <= k + 1;
          end
        end
      end
    end
  end

  task automatic clear_records();
    for (int p = 0; p < PORTS; p++) begin
      rec_n[p]  = 0;
      cursor[p] = 0;
      part[p]   = 0;
      in_sync[p] = 1'b0;
    end
  endtask

  task automatic add_record(input int p, input int at, input logic [39:0] c, input int events,
                            input int lag);
    int r;
    r = rec_n[p];
    rec_at[p][r]      = origin + at;
    rec_cycle[p][r]   = c;
    rec_events[p][r]  = events;
    rec_trigger[p][r] = 1'b0;
    rec_lag[p][r]     = lag;
    rec_sync[p][r]    = 1'b0;
    rec_counted[p][r] = 1'b1;
    for (int k = 0; k < 5; k++)
      rec_hit[p][r][k] = 8'h00;
    rec_n[p] = r + 1;
  endtask

  // one record a port for cycles first .. first + count - 1, starting at core time start
  task automatic add_traffic(input logic [39:0] first, input int count, input int start,
                             input int period);
    for (int n = 0; n < count; n++)
      for (int p = 0; p < PORTS; p++)
        add_record(p, start + n * period + skew[p], first + 40'(n), rand_range(1, 5), 30);
  endtask

  function automatic int find_record(input int p, input logic [39:0] c);
    for (int r = 0; r < rec_n[p]; r++)
      if (rec_cycle[p][r] == c)
        return r;
    return -1;
  endfunction

  task automatic set_hit(input int p, input logic [39:0] c, input int k, input int cond);
    int r;
    r = find_record(p, c);
    if (r < 0)
      $fatal(1, "no record of port %0d cycle %0d", p, c);
    if (k >= rec_events[p][r])
      rec_events[p][r] = k + 1;
    rec_hit[p][r][k][cond] = 1'b1;
  endtask

  //--------------------------------------------------------------------------
  // settings

  task automatic clear_steps();
    steps     = '0;
    last_step = 2'd0;
  endtask

  task automatic set_step(input int k, input logic [SOURCES-1:0] sources, input int count,
                          input int window);
    steps[k*STEP_BITS +: STEP_BITS] = {24'(window), 16'(count), sources};
  endtask

  function automatic logic [SOURCES-1:0] source(input int p, input int cond);
    logic [SOURCES-1:0] bits;
    bits = '0;
    bits[8*p + cond] = 1'b1;
    return bits;
  endfunction

  //--------------------------------------------------------------------------
  // model: cycles in increasing order, every port's record of a cycle at once

  int                 model_triggers;
  logic [39:0]        model_trigger_cycle [8];
  logic [SOURCES-1:0] model_trigger_bits  [8];

  task automatic model_run(output bit found, output logic [39:0] at,
                           output logic [LOG_W-1:0] entry);
    logic [39:0] lowest;
    logic [39:0] highest;
    logic [39:0] previous;
    int          step;
    int          total;
    bit          any;

    found    = 1'b0;
    at       = '0;
    entry    = '0;
    any      = 1'b0;
    lowest   = '0;
    highest  = '0;
    for (int p = 0; p < PORTS; p++)
      for (int r = 0; r < rec_n[p]; r++) begin
        if (!any || rec_cycle[p][r] < lowest)
          lowest = rec_cycle[p][r];
        if (!any || rec_cycle[p][r] > highest)
          highest = rec_cycle[p][r];
        any = 1'b1;
      end

    step     = 0;
    total    = 0;
    previous = '0;
    for (logic [39:0] c = lowest; any && c <= highest && !found; c++) begin : cycles
      logic [SOURCES-1:0] vector;
      logic [SOURCES-1:0] sources;
      logic [15:0]        count;
      logic [23:0]        window;
      bit                 present;

      vector  = '0;
      present = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        int r;
        r = find_record(p, c);
        if (r >= 0) begin
          present = 1'b1;
          if (rec_counted[p][r]) begin
            for (int k = 0; k < rec_events[p][r]; k++)
              vector[8*p +: 8] |= rec_hit[p][r][k];
            if (rec_trigger[p][r])
              vector[35] = 1'b1;
          end
        end
      end
      for (int t = 0; t < model_triggers; t++)
        if (model_trigger_cycle[t] == c)
          vector |= model_trigger_bits[t];

      if (present) begin
      window = steps[step*STEP_BITS + SOURCES + 16 +: 24];
      if (step != 0 && window != 0 && c > previous + 40'(window)) begin
        step  = 0;
        total = 0;
      end
      sources = steps[step*STEP_BITS +: SOURCES];
      count   = steps[step*STEP_BITS + SOURCES +: 16];
      for (int b = 0; b < SOURCES; b++)
        if (vector[b] && sources[b])
          total++;
      if (total >= (count == 0 ? 1 : int'(count))) begin
        if (step >= int'(last_step)) begin
          logic [SOURCES-1:0] last;
          int bit_index;
          found     = 1'b1;
          at        = c;
          last      = steps[int'(last_step)*STEP_BITS +: SOURCES];
          bit_index = -1;
          for (int b = SOURCES - 1; b >= 0; b--)
            if (vector[b] && last[b])
              bit_index = b;
          entry[L_TYPE +: 4]     = LOG_BREAK;
          entry[L_CYCLE +: 40]   = c;
          if (bit_index < 32) begin
            int p;
            int cond;
            int r;
            p    = bit_index / 8;
            cond = bit_index % 8;
            r    = find_record(p, c);
            entry[L_PORT +: 2] = 2'(p);
            entry[L_COND +: 3] = 3'(cond);
            for (int k = rec_events[p][r] - 1; k >= 0; k--)
              if (rec_hit[p][r][k][cond]) begin
                entry[L_DIR]            = k % 2 != 0;
                entry[L_ID +: 8]        = event_id(c, k);
                entry[L_ADDR +: 40]     = event_addr(p, c, k);
                entry[L_LATENCY +: 16]  = event_latency(c, k);
              end
          end else begin
            entry[L_REASON +: 4] = vector[35:32] & last[35:32];
          end
        end else begin
          previous = c;
          step     = step + 1;
          total    = 0;
        end
      end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // harness tasks

  int break_seen;
  logic [39:0] break_seen_cycle;
  int break_seen_at;

  always @(posedge clk)
    if (break_pulse) begin
      break_seen       <= break_seen + 1;
      break_seen_cycle <= break_cycle;
      break_seen_at    <= now;
    end

  task automatic reset_all(input bit power_on);
    @(negedge clk);
    rst_n        = 1'b0;
    if (power_on)
      por_n = 1'b0;
    arm          = 1'b0;
    disarm       = 1'b0;
    set_host     = 1'b0;
    release_host = 1'b0;
    trig_pin     = '0;
    out_select   = 3'b101;
    out_width    = 8'd3;
    port_live    = '0;
    rx_newest_cycle = '0;
    port_log_valid = '0;
    port_log_entry = '0;
    read_address = '0;
    clear_records();
    clear_steps();
    model_triggers = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    break_seen = 0;
    origin     = now;
    repeat (3) @(negedge clk);
  endtask

  task automatic pulse_arm();
    @(negedge clk);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
  endtask

  task automatic run_until_drained(input int margin);
    int last_at;
    last_at = 0;
    for (int p = 0; p < PORTS; p++)
      if (rec_n[p] > 0 && rec_at[p][rec_n[p] - 1] > last_at)
        last_at = rec_at[p][rec_n[p] - 1];
    while (now < last_at + margin)
      @(negedge clk);
  endtask

  task automatic read_entry(input int index, output logic [LOG_W-1:0] entry);
    for (int w = 0; w < 4; w++) begin
      @(negedge clk);
      read_address = 10'(index * 4 + w);
      @(negedge clk);
      @(negedge clk);
      entry[32*w +: 32] = read_data;
    end
  endtask

  // newest entry of a type, searched back from the newest
  task automatic find_entry(input logic [3:0] kind, input int port, output bit found,
                            output logic [LOG_W-1:0] entry);
    found = 1'b0;
    for (int i = int'(log_count) - 1; i >= 0 && i >= int'(log_count) - 256 && !found; i--) begin
      read_entry(i % 256, entry);
      if (entry[3:0] == kind && (port < 0 || int'(entry[5:4]) == port))
        found = 1'b1;
    end
  endtask

  task automatic count_entries(input logic [3:0] kind, input int port, output int total);
    logic [LOG_W-1:0] entry;
    total = 0;
    for (int i = 0; i < int'(log_count) && i < 256; i++) begin
      read_entry(i, entry);
      if (entry[3:0] == kind && (port < 0 || int'(entry[5:4]) == port))
        total++;
    end
  endtask

  int model_breaks = 0;

  task automatic expect_model_break(input string name);
    bit               found;
    logic [39:0]      at;
    logic [LOG_W-1:0] expected;
    logic [LOG_W-1:0] entry;
    bit               logged;

    model_run(found, at, expected);
    if (wrong_expectation)
      at = at + 1'b1;
    if (!found) begin
      check(break_seen == 0, $sformatf("%s: no breakpoint expected, saw one at cycle %0d",
                                       name, break_seen_cycle));
      return;
    end
    model_breaks++;
    check(break_seen == 1, $sformatf("%s: one breakpoint expected, saw %0d", name, break_seen));
    check(break_seen_cycle == at, $sformatf("%s: breakpoint cycle %0d, expected %0d",
                                            name, break_seen_cycle, at));
    find_entry(LOG_BREAK, -1, logged, entry);
    check(logged, $sformatf("%s: no breakpoint entry in the log", name));
    check(entry === expected, $sformatf("%s: log entry %h, expected %h", name, entry, expected));
  endtask

  //--------------------------------------------------------------------------
  // directed cases

  task automatic case_single();
    logic [LOG_W-1:0] entry;
    bit found;
    int high_cycles [TRIGGERS];

    reset_all(1'b1);
    check(!$isunknown({clk_stop, stopped, trig_out, break_pulse, armed, active_step,
                       sequencer_log_valid, log_ready, log_count, break_count, port_admitted,
                       port_held_out, sum_valid, trig_valid}),
          "reset: no unknown control output");
    port_live = 4'hF;
    skew = '{0, 7, 3, 12};
    add_traffic(40'd1000, 60, 20, 8);
    set_hit(2, 40'd1030, 1, 3);
    set_hit(2, 40'd1030, 3, 3);
    set_hit(2, 40'd1030, 2, 1);
    set_hit(1, 40'd1031, 0, 3);
    set_step(0, source(2, 3) | source(1, 3), 1, 0);
    pulse_arm();
    for (int t = 0; t < TRIGGERS; t++)
      high_cycles[t] = 0;
    while (now < rec_at[3][59] + 60) begin
      @(negedge clk);
      for (int t = 0; t < TRIGGERS; t++)
        high_cycles[t] += trig_out[t];
    end
    expect_model_break("single");
    check(stopped && clk_stop, "single: stop latch set");
    check(!armed, "single: disarmed after the breakpoint");
    check(high_cycles[0] == 3 && high_cycles[1] == 0 && high_cycles[2] == 3,
          $sformatf("single: trigger outputs high for %0d %0d %0d cycles",
                    high_cycles[0], high_cycles[1], high_cycles[2]));
    check(break_count == 1, "single: BREAK_COUNT");
    check(log_count == 5, $sformatf("single: LOG_COUNT %0d, four admissions and a breakpoint",
                                     log_count));
    find_entry(LOG_ADMITTED, 3, found, entry);
    check(found && entry[L_CYCLE +: 40] == 40'd1000, "single: port 3 admitted at its first cycle");
    check(deadline_count == 0 && late_count == 0 && drop_count == 0,
          $sformatf("single: counters %0d %0d %0d", deadline_count, late_count, drop_count));
    check(released_cycle == 40'd1059, $sformatf("single: released cycle %0d", released_cycle));
  endtask

  // port 0 hits a cycle before port 1 but reaches the sequencer later
  task automatic case_order(input bit reversed);
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{25, 0, 0, 0};
    add_traffic(40'd500, 40, 20, 8);
    set_hit(0, 40'd520, 0, 0);
    set_hit(1, 40'd521, 0, 0);
    if (!reversed) begin
      set_step(0, source(0, 0), 1, 0);
      set_step(1, source(1, 0), 1, 0);
    end else begin
      set_step(0, source(1, 0), 1, 0);
      set_step(1, source(0, 0), 1, 0);
    end
    last_step = 2'd1;
    pulse_arm();
    run_until_drained(60);
    expect_model_break(reversed ? "order reversed" : "order");
    check(reversed ? break_seen == 0 : break_seen_cycle == 40'd521, "order: hand-computed result");
  endtask

  // counts, a repeated condition in one cycle, and a window that expires
  task automatic case_count_window();
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{3, 0, 5, 1};
    add_traffic(40'd10, 50, 20, 8);
    set_step(0, source(1, 2), 3, 0);
    set_step(1, source(0, 5), 1, 4);
    last_step = 2'd1;
    set_hit(1, 40'd20, 0, 2);
    set_hit(1, 40'd22, 0, 2);
    set_hit(1, 40'd22, 1, 2);
    set_hit(1, 40'd25, 0, 2);
    set_hit(0, 40'd30, 0, 5);
    set_hit(1, 40'd31, 0, 2);
    set_hit(1, 40'd32, 0, 2);
    set_hit(1, 40'd33, 0, 2);
    set_hit(0, 40'd37, 0, 5);
    pulse_arm();
    run_until_drained(60);
    expect_model_break("count and window");
    check(break_seen_cycle == 40'd37, "count and window: hand-computed cycle 37");
  endtask

  // a port that stops delivering without losing its link, then catches up
  task automatic case_silent_port();
    int stamp_at;
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 2, 4, 6};
    add_traffic(40'd200, 30, 20, 8);
    for (int n = 30; n < 60; n++)
      for (int p = 0; p < 3; p++)
        add_record(p, 20 + n * 8 + skew[p], 40'd200 + 40'(n), 2, 30);
    set_hit(0, 40'd240, 1, 4);
    set_step(0, source(0, 4), 1, 0);
    pulse_arm();
    run_until_drained(200);
    stamp_at = rec_at[0][find_record(0, 40'd240)] - 30;
    check(break_seen == 1 && break_seen_cycle == 40'd240, "silent port: breakpoint at cycle 240");
    check(break_seen_at - stamp_at >= DEADLINE_CYCLES && break_seen_at - stamp_at <= DEADLINE_CYCLES + 6,
          $sformatf("silent port: breakpoint %0d core cycles after the stamp", break_seen_at - stamp_at));
    check(deadline_count >= 25, $sformatf("silent port: %0d deadline releases", deadline_count));

    // the silent port delivers its backlog, which is older than the released cycle
    clear_steps();
    set_step(0, source(3, 6), 1, 0);
    pulse_arm();
    for (int n = 30; n < 40; n++)
      add_record(3, now - origin + 10 + (n - 30) * 3, 40'd200 + 40'(n), 1, 2);
    set_hit(3, 40'd235, 0, 6);
    run_until_drained(40);
    check(late_count == 10, $sformatf("silent port: %0d late summaries", late_count));
    check(break_seen == 2 && break_seen_cycle == 40'd235, "silent port: late hit still breaks at its own cycle");
  endtask

  // a lost port stops holding the release
  task automatic case_lost_port();
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 2, 4, 6};
    add_traffic(40'd300, 20, 20, 8);
    for (int n = 20; n < 40; n++)
      for (int p = 0; p < 3; p++)
        add_record(p, 20 + n * 8 + skew[p], 40'd300 + 40'(n), 2, 30);
    set_hit(1, 40'd330, 0, 1);
    set_step(0, source(1, 1), 1, 0);
    pulse_arm();
    while (now < rec_at[3][19] + 10)
      @(negedge clk);
    port_live[3] = 1'b0;
    run_until_drained(60);
    check(break_seen == 1 && break_seen_cycle == 40'd330, "lost port: breakpoint at cycle 330");
    check(break_seen_at - (rec_at[1][find_record(1, 40'd330)]) < 20,
          $sformatf("lost port: breakpoint %0d cycles after the hit left the port",
                    break_seen_at - rec_at[1][find_record(1, 40'd330)]));
    check(deadline_count == 0, $sformatf("lost port: %0d deadline releases", deadline_count));
  endtask

  // a relocked port with a restarted count is held out until its count falls in the window
  task automatic case_admission();
    int held;
    int admitted_entries;
    logic [LOG_W-1:0] entry;
    bit found;

    reset_all(1'b0);
    port_live = 4'b0111;
    skew = '{0, 2, 4, 6};
    add_traffic(40'd5000, 40, 20, 8);
    rec_n[3] = 0;
    for (int n = 0; n < 20; n++) begin
      add_record(3, 20 + n * 8 + 6, 40'd90 + 40'(n), 1, 30);
      rec_counted[3][n] = 1'b0;
    end
    for (int n = 20; n < 40; n++)
      add_record(3, 20 + n * 8 + 6, 40'd5000 + 40'(n), 1, 30);
    set_hit(3, 40'd95, 0, 0);
    set_hit(3, 40'd5030, 0, 0);
    set_step(0, source(3, 0), 1, 0);
    @(negedge clk);
    port_live[3] = 1'b1;
    pulse_arm();
    run_until_drained(60);
    check(break_seen == 1 && break_seen_cycle == 40'd5030,
          $sformatf("admission: breakpoint at %0d, expected 5030 only", break_seen_cycle));
    count_entries(LOG_HELD_OUT, 3, held);
    count_entries(LOG_ADMITTED, 3, admitted_entries);
    check(held == 1, $sformatf("admission: port 3 held out %0d times", held));
    check(admitted_entries == 1, $sformatf("admission: port 3 admitted %0d times", admitted_entries));
    find_entry(LOG_HELD_OUT, 3, found, entry);
    check(found && entry[L_CYCLE +: 40] == 40'd90, "admission: held-out entry names cycle 90");
    find_entry(LOG_ADMITTED, 3, found, entry);
    check(found && entry[L_CYCLE +: 40] == 40'd5020, "admission: admitted at cycle 5020");
    check(port_admitted == 4'hF && port_held_out == 4'h0, "admission: all ports admitted at the end");
  endtask

  // trigger inputs stamped with the newest cycle at the receivers
  task automatic case_triggers();
    logic [LOG_W-1:0] entry;
    bit found;
    int edge_at;

    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 1, 2, 3};
    add_traffic(40'd700, 40, 20, 8);
    set_step(0, source(0, 1), 1, 0);
    set_step(1, 36'h1 << 33, 1, 0);
    last_step = 2'd1;
    set_hit(0, 40'd710, 0, 1);
    pulse_arm();

    // the receivers run two cycles ahead of the port cores, port 1 one more
    edge_at = rec_at[0][find_record(0, 40'd720)] - 12;
    while (now < edge_at)
      @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      rx_newest_cycle[p*40 +: 40] = rec_cycle[p][cursor[p] > 0 ? cursor[p] - 1 : 0] + 40'd2;
    rx_newest_cycle[40 +: 40] = rx_newest_cycle[40 +: 40] + 40'd1;
    model_triggers         = 1;
    model_trigger_cycle[0] = rx_newest_cycle[0 +: 40];
    for (int p = 1; p < PORTS; p++)
      if (rx_newest_cycle[p*40 +: 40] > model_trigger_cycle[0])
        model_trigger_cycle[0] = rx_newest_cycle[p*40 +: 40];
    model_trigger_bits[0] = 36'h1 << 33;
    repeat (6) @(negedge clk);
    trig_pin[1] = 1'b1;
    repeat (6) @(negedge clk);
    trig_pin[1] = 1'b0;
    run_until_drained(60);
    expect_model_break("trigger");
    find_entry(LOG_BREAK, -1, found, entry);
    check(found && entry[L_REASON +: 4] == 4'b0010 && entry[L_PORT +: 2] == 0,
          "trigger: breakpoint entry names trigger input 1");

    // three inputs with one stamp count three times in that cycle
    reset_all(1'b0);
    port_live = 4'hF;
    add_traffic(40'd760, 30, 20, 8);
    set_step(0, 36'h7 << 32, 3, 0);
    pulse_arm();
    edge_at = rec_at[0][find_record(0, 40'd770)] - 30;
    while (now < edge_at)
      @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      rx_newest_cycle[p*40 +: 40] = 40'd772;
    model_triggers         = 1;
    model_trigger_cycle[0] = 40'd772;
    model_trigger_bits[0]  = 36'h7 << 32;
    for (int t = 0; t < TRIGGERS; t++) begin
      repeat (6) @(negedge clk);
      trig_pin[t] = 1'b1;
    end
    repeat (6) @(negedge clk);
    trig_pin = '0;
    run_until_drained(60);
    expect_model_break("three inputs, one stamp");

    // prototype trigger bit of a record
    reset_all(1'b0);
    port_live = 4'hF;
    add_traffic(40'd800, 30, 20, 8);
    rec_trigger[2][find_record(2, 40'd815)] = 1'b1;
    set_step(0, 36'h1 << 35, 1, 0);
    pulse_arm();
    run_until_drained(60);
    expect_model_break("prototype trigger");
  endtask

  // an edge stamped with a cycle already released joins the next released cycle
  task automatic case_trigger_late();
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 1, 2, 3};
    add_traffic(40'd900, 12, 20, 80);
    set_step(0, 36'h1, 1, 0);
    set_step(1, 36'h1 << 32, 1, 0);
    last_step = 2'd1;
    set_hit(0, 40'd903, 0, 0);
    pulse_arm();
    while (now < rec_at[3][find_record(3, 40'd903)] + 30)
      @(negedge clk);
    for (int p = 0; p < PORTS; p++)
      rx_newest_cycle[p*40 +: 40] = 40'd903;
    repeat (6) @(negedge clk);
    trig_pin[0] = 1'b1;
    repeat (4) @(negedge clk);
    trig_pin[0] = 1'b0;
    run_until_drained(100);
    check(released_cycle == 40'd911, "late trigger: all cycles released");
    check(break_seen == 1 && break_seen_cycle == 40'd904,
          $sformatf("late trigger: breakpoint at %0d, expected 904", break_seen_cycle));
  endtask

  // random traffic and settings against the model
  task automatic case_random(input int seed);
    int hits;
    int picks;
    int warm_late;
    int warm_deadline;
    rand_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    reset_all(1'b0);
    port_live = 4'hF;
    for (int p = 0; p < PORTS; p++)
      skew[p] = rand_range(0, 25);
    add_traffic(40'(rand_range(0, 100000)), 150, 20, rand_range(6, 12));
    hits = rand_range(20, 120);
    for (int n = 0; n < hits; n++) begin
      int p;
      int r;
      p = rand_range(0, PORTS - 1);
      r = rand_range(12, rec_n[p] - 1);
      rec_hit[p][r][rand_range(0, rec_events[p][r] - 1)][rand_range(0, 3)] = 1'b1;
    end
    for (int n = 0; n < 6; n++) begin
      int p;
      p = rand_range(0, PORTS - 1);
      rec_sync[p][rand_range(12, rec_n[p] - 1)] = 1'b1;
    end
    last_step = 2'(rand_range(0, 3));
    for (int k = 0; k < STEPS; k++) begin
      logic [SOURCES-1:0] sources;
      sources = '0;
      picks   = rand_range(1, 3);
      for (int n = 0; n < picks; n++)
        sources |= source(rand_range(0, PORTS - 1), rand_range(0, 3));
      set_step(k, sources, rand_range(0, 2), rand_range(0, 2) == 0 ? 0 : rand_range(1, 30));
    end
    pulse_arm();

    // while ports are admitted one by one, a cycle can wait for its deadline or arrive late
    while (now < rec_at[0][10])
      @(negedge clk);
    warm_late     = int'(late_count);
    warm_deadline = int'(deadline_count);
    run_until_drained(80);
    expect_model_break($sformatf("random %0d", seed));
    check(int'(deadline_count) == warm_deadline && int'(late_count) == warm_late && drop_count == 0,
          $sformatf("random %0d: counters %0d %0d %0d", seed, int'(deadline_count) - warm_deadline,
                    int'(late_count) - warm_late, drop_count));
  endtask

  // stop latch: host commands, core reset, stopped clock, power-on
  task automatic case_stop_latch();
    reset_all(1'b1);
    check(!stopped && !clk_stop, "latch: clear after power-on");
    @(negedge clk);
    set_host = 1'b1;
    @(negedge clk);
    set_host = 1'b0;
    check(stopped && clk_stop, "latch: host stop sets it");
    release_host = 1'b1;
    set_host     = 1'b1;
    @(negedge clk);
    release_host = 1'b0;
    set_host     = 1'b0;
    check(stopped, "latch: set wins over release");
    release_host = 1'b1;
    @(negedge clk);
    release_host = 1'b0;
    check(!stopped && !clk_stop, "latch: host release clears it");

    set_host = 1'b1;
    @(negedge clk);
    set_host = 1'b0;
    rst_n = 1'b0;
    latch_clock_on = 1'b0;
    repeat (20) @(negedge clk);
    check(stopped && clk_stop, "latch: holds while the clock is stopped in core reset");
    latch_clock_on = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check(stopped && clk_stop, "latch: holds through a core reset");

    // access in the first cycle after the core reset ends
    release_host = 1'b1;
    @(negedge clk);
    release_host = 1'b0;
    check(!stopped, "latch: release in the first cycle after reset");
    set_host = 1'b1;
    @(negedge clk);
    set_host = 1'b0;
    por_n = 1'b0;
    @(negedge clk);
    check(!stopped && !clk_stop, "latch: power-on reset clears it");
    por_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // log arbitration and the read port
  task automatic case_log();
    logic [LOG_W-1:0] entry;
    logic [31:0]      word;
    int               start;

    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 0, 0, 0};
    add_traffic(40'd60, 20, 20, 8);
    set_hit(0, 40'd70, 0, 0);
    set_step(0, source(0, 0), 1, 0);
    pulse_arm();
    @(posedge break_pulse);
    // every port source offers an entry in the cycle the breakpoint entry appears
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      port_log_valid[p] = 1'b1;
      port_log_entry[p*LOG_W +: LOG_W] = {114'(p + 1), LOG_LOSS};
      port_log_entry[p*LOG_W + L_PORT +: 2] = 2'(p);
    end
    start = int'(log_count);
    while (port_log_valid != '0) begin
      logic [PORTS-1:0] taken;
      taken = port_log_valid & log_ready[LOG_INPUTS-1:1];
      @(negedge clk);
      port_log_valid = port_log_valid & ~taken;
    end
    run_until_drained(30);
    check(int'(log_count) == start + 5, $sformatf("log: %0d entries written", int'(log_count) - start));
    read_entry(start, entry);
    check(entry[3:0] == LOG_BREAK, "log: breakpoint entry first");
    for (int s = 1; s < LOG_INPUTS; s++) begin
      read_entry(start + s, entry);
      check(entry[3:0] == LOG_LOSS && int'(entry[5:4]) == s - 1,
            $sformatf("log: entry %0d from port %0d", start + s, entry[5:4]));
    end

    // fixed two-cycle read latency, one address a cycle
    read_entry(start, entry);
    for (int w = 0; w < 8; w++) begin
      @(negedge clk);
      read_address = 10'(start * 4 + w);
      if (w >= 2) begin
        word = w - 2 < 4 ? entry[32*(w-2) +: 32] : 32'hx;
        if (w - 2 < 4)
          check(read_data == word, $sformatf("log: word %0d at two cycles", w - 2));
      end
    end
  endtask

  // core reset in mid-traffic, then arming in the first cycle after it
  task automatic case_reset_mid_traffic();
    reset_all(1'b0);
    port_live = 4'hF;
    skew = '{0, 2, 4, 6};
    add_traffic(40'd2000, 60, 20, 8);
    set_hit(2, 40'd2012, 0, 1);
    set_hit(2, 40'd2050, 0, 1);
    set_step(0, source(2, 1), 1, 0);
    pulse_arm();
    while (now < rec_at[0][25])
      @(negedge clk);
    check(break_seen == 1 && break_seen_cycle == 40'd2012, "core reset: first breakpoint");
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    check(armed && log_count == 0, "core reset: armed in the first cycle, log counters cleared");
    run_until_drained(60);
    check(stopped, "core reset: stop latch still set");
    check(break_seen == 2 && break_seen_cycle == 40'd2050, "core reset: second breakpoint at 2050");
  endtask

  //--------------------------------------------------------------------------

  initial begin
    int seeds;
    int watchdog;
    seeds = 40;
    void'($value$plusargs("seeds=%d", seeds));
    wrong_expectation = $test$plusargs("wrong_expectation");
    rst_n = 1'b0;
    por_n = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      ev_kind[p] = EV_B;
      rec_n[p]   = 0;
    end

    case_single();
    case_order(1'b0);
    case_order(1'b1);
    case_count_window();
    case_silent_port();
    case_lost_port();
    case_admission();
    case_triggers();
    case_trigger_late();
    case_stop_latch();
    case_log();
    case_reset_mid_traffic();
    for (int s = 1; s <= seeds; s++)
      case_random(s);

    check(pad_mismatches == 0, $sformatf("clk_stop differed from the latch in %0d cycles",
                                         pad_mismatches));
    $display("tb_seq: %0d checks, %0d errors, %0d breakpoints predicted by the model",
             checks, errors, model_breaks);
    if (errors != 0 || checks < 60 || model_breaks < seeds / 2)
      $fatal(1, "tb_seq FAILED");
    $display("tb_seq PASSED");
    $finish;
  end

  initial begin
    repeat (2000000) @(posedge clk);
    $fatal(1, "tb_seq timed out");
  end

endmodule
