// Whole-prototype restart: every port gone, then back with a count below the released cycle
`timescale 1ns/1ps
module tb_seq_restart;
  import pod_pkg::*;
  import seq_pkg::*;

  localparam real PERIOD_NS  = 40.0 / 3.0;
  localparam int  RECORDS    = 40;
  localparam int  SPACING    = 8;
  localparam int  TRANSIT    = 30;
  localparam int  FLUSH_WALK = 512;

  // hits, as offsets from the first cycle of a run
  localparam int OTHER_HIT = 5;
  localparam int EARLY_HIT = 9;
  localparam int STEP_HIT  = 10;
  localparam int BREAK_HIT = 25;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int now = 0;
  always @(posedge clk) now <= now + 1;

  // design under test
  logic rst_n = 1'b0;

  logic [PORTS-1:0]       sum_valid = '0;
  logic [PORTS*SUM_W-1:0] sum_data = '0;
  logic [PORTS-1:0]       port_live = '0;
  logic [PORTS-1:0]       port_synced = '1;
  logic [PORTS*8-1:0]     log_select;
  logic [PORTS-1:0]       port_admitted;
  logic [PORTS-1:0]       port_held_out;

  logic                       arm = 1'b0;
  logic [1:0]                 last_step = 2'd1;
  logic [STEPS*STEP_BITS-1:0] steps = '0;
  logic                       armed;
  logic [1:0]                 active_step;
  logic [CYCLE_W-1:0]         released_cycle;
  logic                       break_pulse;
  logic [CYCLE_W-1:0]         break_cycle;
  logic                       log_valid;
  logic [LOG_W-1:0]           log_entry;
  logic [31:0]                late_count;
  logic [31:0]                deadline_count;
  logic [31:0]                drop_count;

  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_time      (16'(now)),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .port_live      (port_live),
    .port_synced    (port_synced),
    .trig_valid     (1'b0),
    .trig_bits      ('0),
    .trig_cycle     ('0),
    .arm            (arm),
    .disarm         (1'b0),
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
    .log_valid      (log_valid),
    .log_entry      (log_entry),
    .log_ready      (1'b1),
    .late_count     (late_count),
    .deadline_count (deadline_count),
    .drop_count     (drop_count)
  );

  // checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("%0t FAIL %s", $time, what);
    end
  endtask

  // Port 0 runs 22 core cycles behind the others, so its record of a cycle reaches the
  // sequencer after port 3's record of the cycle after next. Its hit at EARLY_HIT arrives
  // after port 3's hit at STEP_HIT, which completes step 0, and would complete step 1 if
  // summaries were taken in arrival order. Ports 1 to 3 are 2 cycles apart, so each is
  // checked for admission at its first record.
  int skew [PORTS] = '{22, 0, 2, 4};

  function automatic logic [7:0] hits(input int p, input int offset);
    if (p == 0 && (offset == EARLY_HIT || offset == BREAK_HIT)) return 8'b0000_0100;
    if (p == 3 && offset == STEP_HIT)                           return 8'b0000_0010;
    if (p == 2 && offset == OTHER_HIT)                          return 8'b0000_0010;
    return 8'h00;
  endfunction

  function automatic logic [ADDR_W-1:0] address(input int p, input logic [CYCLE_W-1:0] cycle);
    return {2'(p), 6'h2A, cycle[31:0]};
  endfunction

  function automatic logic [SUM_W-1:0] summary(input int p, input logic [CYCLE_W-1:0] cycle,
                                               input int offset, input int stamp);
    logic [SUM_W-1:0] word;
    logic [7:0]       fired;
    fired = hits(p, offset);
    word = '0;
    word[S_CYCLE +: CYCLE_W] = cycle;
    word[S_STAMP +: STAMP_W] = 16'(stamp);
    word[S_HITS +: 8]        = fired;
    if (fired != '0) begin
      word[S_DET_VALID]          = 1'b1;
      word[S_DET_COND +: 3]      = fired[1] ? 3'd1 : 3'd2;
      word[S_DET_WRITE]          = 1'b1;
      word[S_DET_ID +: 8]        = 8'(16 * p + offset);
      word[S_DET_ADDR +: ADDR_W] = address(p, cycle);
      word[S_DET_LATENCY +: 16]  = 16'(100 + offset);
    end
    return word;
  endfunction

  // Summary streams, one record a port every SPACING core cycles. Each is stamped TRANSIT
  // core cycles before it reaches the sequencer, about what a real summary takes, so no
  // record comes near its deadline while every port delivers.
  logic [CYCLE_W-1:0] base;
  int start = -1;
  int sent [PORTS] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    sum_valid <= '0;
    for (int p = 0; p < PORTS; p++)
      if (start >= 0 && sent[p] < RECORDS && now == start + sent[p] * SPACING + skew[p]) begin
        sum_valid[p] <= 1'b1;
        sum_data[p*SUM_W +: SUM_W] <= summary(p, base + CYCLE_W'(sent[p]), sent[p],
                                              now + 1 - TRANSIT);
        sent[p] <= sent[p] + 1;
      end
  end

  // every change of released_cycle, with the value it left, for all three runs
  localparam int CHANGES = RECORDS * 4;

  int                 changes = 0;
  logic [CYCLE_W-1:0] change_from [CHANGES];
  logic [CYCLE_W-1:0] change_to   [CHANGES];
  logic [CYCLE_W-1:0] released_seen = '0;

  always @(posedge clk)
    if (rst_n && released_cycle != released_seen) begin
      if (changes < CHANGES) begin
        change_from[changes] = released_seen;
        change_to[changes]   = released_cycle;
      end
      changes++;
      released_seen = released_cycle;
    end

  // log entries, taken as they are offered since log_ready is held high
  int                 breaks = 0;
  logic [CYCLE_W-1:0] pulse_cycle;
  int                 break_entries = 0;
  logic [LOG_W-1:0]   last_break_entry;
  int                 admitted_notes [PORTS] = '{0, 0, 0, 0};
  logic [CYCLE_W-1:0] admitted_cycle [PORTS];
  int                 other_notes = 0;

  always @(posedge clk)
    if (rst_n) begin
      if (break_pulse) begin
        breaks++;
        pulse_cycle = break_cycle;
      end
      if (log_valid) begin
        if (log_entry[L_TYPE +: 4] == LOG_BREAK) begin
          break_entries++;
          last_break_entry = log_entry;
        end else if (log_entry[L_TYPE +: 4] == LOG_ADMITTED) begin
          admitted_notes[log_entry[L_PORT +: 2]]++;
          admitted_cycle[log_entry[L_PORT +: 2]] = log_entry[L_CYCLE +: CYCLE_W];
        end else begin
          other_notes++;
        end
      end
    end

  function automatic logic [SOURCES-1:0] source(input int p, input int condition);
    logic [SOURCES-1:0] bits;
    bits = '0;
    bits[8*p + condition] = 1'b1;
    return bits;
  endfunction

  task automatic pulse_arm();
    @(negedge clk);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
  endtask

  // expected breakpoint entry for a run starting at first
  function automatic logic [LOG_W-1:0] break_expected(input logic [CYCLE_W-1:0] first);
    logic [LOG_W-1:0] entry;
    logic [CYCLE_W-1:0] cycle;
    cycle = first + CYCLE_W'(BREAK_HIT);
    entry = '0;
    entry[L_TYPE +: 4]       = LOG_BREAK;
    entry[L_PORT +: 2]       = 2'd0;
    entry[L_COND +: 3]       = 3'd2;
    entry[L_DIR]             = 1'b0;
    entry[L_ID +: 8]         = 8'(BREAK_HIT);
    entry[L_CYCLE +: 40]     = cycle;
    entry[L_ADDR +: ADDR_W]  = address(0, cycle);
    entry[L_LATENCY +: 16]   = 16'(100 + BREAK_HIT);
    return entry;
  endfunction

  // One run of RECORDS cycles from first, with every port live. The first record of each
  // port is its admission check and is not queued, so the releases are first + 1 onwards.
  task automatic run(input string name, input logic [CYCLE_W-1:0] first,
                     input logic [CYCLE_W-1:0] previous, input bit fresh);
    int late_before;
    int deadline_before;
    int drop_before;
    int changes_before;
    int order_errors;
    int expected_changes;
    logic [CYCLE_W-1:0] expected_to [RECORDS];
    logic [CYCLE_W-1:0] shown;
    logic [CYCLE_W-1:0] last;

    late_before     = int'(late_count);
    deadline_before = int'(deadline_count);
    drop_before     = int'(drop_count);
    changes_before  = changes;
    breaks          = 0;
    break_entries   = 0;
    other_notes     = 0;
    for (int p = 0; p < PORTS; p++) admitted_notes[p] = 0;

    pulse_arm();
    check(armed && active_step == 2'd0, $sformatf("%s: not armed at step 0", name));

    @(negedge clk);
    port_live = '1;
    repeat (20) @(negedge clk);
    base = first;
    for (int p = 0; p < PORTS; p++) sent[p] = 0;
    start = now + 1;
    while (now < start + (RECORDS - 1) * SPACING + skew[0] + 80) @(negedge clk);
    start = -1;
    last  = first + CYCLE_W'(RECORDS - 1);

    // every queued cycle released once, in cycle order, and nothing late
    check(int'(late_count) == late_before,
          $sformatf("%s: late_count rose by %0d", name, int'(late_count) - late_before));
    check(int'(deadline_count) == deadline_before,
          $sformatf("%s: deadline_count rose by %0d", name, int'(deadline_count) - deadline_before));
    check(int'(drop_count) == drop_before,
          $sformatf("%s: drop_count rose by %0d", name, int'(drop_count) - drop_before));
    // a release of the cycle that released_cycle already shows leaves no change to see
    expected_changes = 0;
    shown = fresh ? '0 : previous;
    for (int k = 1; k < RECORDS; k++)
      if (first + CYCLE_W'(k) != shown) begin
        expected_to[expected_changes] = first + CYCLE_W'(k);
        expected_changes++;
        shown = first + CYCLE_W'(k);
      end
    check(changes - changes_before == expected_changes,
          $sformatf("%s: released_cycle changed %0d times, expected %0d", name,
                    changes - changes_before, expected_changes));
    order_errors = 0;
    for (int k = 0; k < changes - changes_before && k < expected_changes; k++)
      if (change_to[changes_before + k] !== expected_to[k]) begin
        order_errors++;
        if (order_errors <= 3)
          check(1'b0, $sformatf("%s: change %0d of released_cycle to %0d, expected %0d", name, k,
                                change_to[changes_before + k], expected_to[k]));
      end
    check(order_errors == 0, $sformatf("%s: %0d releases out of order", name, order_errors));
    if (!fresh && changes > changes_before)
      check(change_from[changes_before] === previous,
            $sformatf("%s: released_cycle showed %0d before the first release, expected %0d", name,
                      change_from[changes_before], previous));
    check(released_cycle == last,
          $sformatf("%s: released_cycle %0d at the end, expected %0d", name, released_cycle, last));

    // admission at each port's first record
    for (int p = 0; p < PORTS; p++)
      check(admitted_notes[p] == 1 && admitted_cycle[p] == first,
            $sformatf("%s: port %0d admitted %0d times, last at cycle %0d, expected once at %0d",
                      name, p, admitted_notes[p], admitted_cycle[p], first));
    check(other_notes == 0, $sformatf("%s: %0d other log entries", name, other_notes));
    check(port_admitted == '1 && port_held_out == '0,
          $sformatf("%s: admitted %b, held out %b", name, port_admitted, port_held_out));

    // the breakpoint in cycle order
    check(breaks == 1 && pulse_cycle == first + CYCLE_W'(BREAK_HIT),
          $sformatf("%s: %0d breakpoints, last at cycle %0d, expected one at %0d", name, breaks,
                    pulse_cycle, first + CYCLE_W'(BREAK_HIT)));
    check(break_entries == 1 && last_break_entry === break_expected(first),
          $sformatf("%s: %0d breakpoint entries, last %h, expected %h", name, break_entries,
                    last_break_entry, break_expected(first)));
    check(!armed, $sformatf("%s: still armed after the breakpoint", name));

    $display("tb_seq_restart: %s, cycles %0d to %0d, released_cycle %0d to %0d in %0d changes, breakpoint at %0d, late %0d, deadline %0d",
             name, first, last, changes > changes_before ? change_from[changes_before] : released_cycle,
             released_cycle, changes - changes_before, pulse_cycle, int'(late_count) - late_before,
             int'(deadline_count) - deadline_before);
  endtask

  // Every port goes as after a link loss: port_live falls once the port has drained, the
  // flush walk starts 4 cycles later, and the port stays down until its resume point.
  task automatic every_port_gone(input string name);
    int changes_before;
    changes_before = changes;
    @(negedge clk);
    port_live = '0;
    repeat (4) @(negedge clk);
    port_synced = '0;
    repeat (FLUSH_WALK) @(negedge clk);
    port_synced = '1;
    repeat (100) @(negedge clk);
    check(changes == changes_before && port_admitted == '0,
          $sformatf("%s: released_cycle changed %0d times with every port gone, admitted %b", name,
                    changes - changes_before, port_admitted));
  endtask

  // scenario
  initial begin
    logic [CYCLE_W-1:0] last;

    // step 0 waits for port 3's condition 1, step 1 for port 0's condition 2
    steps[0*STEP_BITS +: STEP_BITS] = {24'd0, 16'd1, source(3, 1)};
    steps[1*STEP_BITS +: STEP_BITS] = {24'd0, 16'd1, source(0, 2)};

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    run("after reset", 40'd5000, '0, 1'b1);
    last = released_cycle;

    // a count far below the last released cycle
    every_port_gone("first restart");
    run("restart to 0", 40'd0, last, 1'b0);
    last = released_cycle;

    // the first queued cycle equal to the last released one
    every_port_gone("second restart");
    run("restart to the released cycle", last - 40'd1, last, 1'b0);

    check(changes <= CHANGES, $sformatf("released_cycle changed %0d times, %0d recorded", changes, CHANGES));

    $display("tb_seq_restart: %0d checks, %0d errors", checks, errors);
    if (errors != 0 || checks < 40)
      $fatal(1, "tb_seq_restart FAILED");
    $display("tb_seq_restart PASSED");
    $finish;
  end

  initial begin
    #(200_000.0);
    $fatal(1, "tb_seq_restart timed out");
  end

endmodule
