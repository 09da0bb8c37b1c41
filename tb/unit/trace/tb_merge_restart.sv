// Merge alone under restarts, backlogs, close host commands and held losses
//
// We put four behavioural port FIFOs in front of the merge, fill them on the falling
// edge and let the merge pop them on the rising one. Each mode resets the merge before
// every run, logs what leaves it and prints a FAIL line for every rule broken.
`timescale 1ns/1ps
module tb_merge_restart;
  import pod_pkg::*;

  localparam int DEPTH = 64;

  // A cycle released at core cycle r is settled 273 to 288 core cycles later. A host
  // stop at r + 260 must go out at once and one at r + 292 must drain the cycle.
  localparam int SETTLE_FIRST = 273;
  localparam int SETTLE_LAST  = 288;
  localparam int STOP_SOON    = 260;
  localparam int STOP_SETTLED = 292;

  localparam logic [1:0] TAG_RECORD  = 2'b00;
  localparam logic [1:0] TAG_STOP    = 2'b01;
  localparam logic [1:0] TAG_RESTART = 2'b10;

  string mode;
  int    errors = 0;

  //--------------------------------------------------------------------------
  // clock, reset, core cycle count

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   tick = 0;

  always #5 clk = !clk;
  always @(posedge clk) tick <= tick + 1;

  //--------------------------------------------------------------------------
  // merge

  logic [PORTS-1:0]         head_valid = '0;
  logic [PORTS*128-1:0]     head_record = '0;
  logic [PORTS-1:0]         head_pop;
  logic [PORTS-1:0]         loss_open = '0;
  logic [PORTS*CYCLE_W-1:0] loss_open_cycle = '0;
  logic [CYCLE_W-1:0]       released_cycle = '0;
  logic                     released_valid = 1'b0;
  logic                     end_valid = 1'b0;
  logic [CYCLE_W-1:0]       end_cycle = '0;
  logic                     stop_request = 1'b0;
  logic                     restart_request = 1'b0;
  logic                     fifo_valid;
  logic                     fifo_ready = 1'b1;
  logic [129:0]             fifo_data;
  logic                     running;
  logic                     ended;

  trace_merge merge (
    .clk, .rst_n, .head_valid, .head_record, .head_count('0), .head_pop, .loss_open,
    .loss_open_cycle, .loss_open_count('0), .count(),
    .released_cycle, .released_valid, .released_forgotten(1'b0),
    .end_valid, .end_cycle,
    .stop_request, .restart_request,
    .fifo_valid, .fifo_ready, .fifo_data, .running, .ended
  );

  //--------------------------------------------------------------------------
  // port FIFOs

  logic [127:0] port_store [PORTS*DEPTH];
  int           port_first [PORTS];
  int           port_count [PORTS];

  // The filter drops loss_open once the merge has popped the loss record into its
  // head register, so the pop of a loss record clears it here.
  always @(posedge clk)
    for (int p = 0; p < PORTS; p++) begin
      if (head_pop[p]) begin
        if (port_count[p] == 0) begin
          $display("FAIL port %0d popped while its FIFO is empty", p);
          errors++;
        end else begin
          if (port_store[DEPTH*p + port_first[p]][2:0] == 3'd7) loss_open[p] <= 1'b0;
          port_first[p] = (port_first[p] + 1) % DEPTH;
          port_count[p] = port_count[p] - 1;
        end
      end
      head_valid[p]              <= port_count[p] != 0;
      head_record[128*p +: 128]  <= port_store[DEPTH*p + port_first[p]];
    end

  task automatic push(input int p, input logic [127:0] record);
    if (port_count[p] == DEPTH) begin
      $display("FAIL port %0d FIFO of the bench overflows", p);
      errors++;
    end else begin
      port_store[DEPTH*p + (port_first[p] + port_count[p]) % DEPTH] = record;
      port_count[p] = port_count[p] + 1;
      head_valid[p]             <= 1'b1;
      head_record[128*p +: 128] <= port_store[DEPTH*p + port_first[p]];
    end
  endtask

  // kind, port and cycle as in the Trace record table, and an event number in bits 127 to 112
  function automatic logic [127:0] event_record(input int p, input int cycle, input int number,
                                               input logic [2:0] kind);
    logic [127:0] record;
    record          = '0;
    record[2:0]     = kind;
    record[4:3]     = 2'(p);
    record[44:5]    = CYCLE_W'(cycle);
    record[127:112] = 16'(number);
    return record;
  endfunction

  function automatic logic [127:0] loss_record(input int p, input int last_good);
    return {31'd0, 4'b1000, CYCLE_W'(last_good), 8'd0, CYCLE_W'(last_good), 2'(p), 3'd7};
  endfunction

  //--------------------------------------------------------------------------
  // what leaves the merge

  logic [129:0] written [1024];
  int           written_count = 0;

  always @(posedge clk)
    if (rst_n && fifo_valid && fifo_ready) begin
      if (written_count < 1024) written[written_count] = fifo_data;
      written_count++;
    end

  function automatic string describe(input logic [129:0] item);
    if (item[129:128] == TAG_STOP)    return "stop marker";
    if (item[129:128] == TAG_RESTART) return "restart marker";
    if (item[129:128] != TAG_RECORD)  return $sformatf("item tagged %b", item[129:128]);
    if (item[2:0] == 3'd7)
      return $sformatf("loss record of port %0d, cycle %0d", item[4:3], item[44:5]);
    return $sformatf("record %0d of port %0d, cycle %0d, kind %0d", item[127:112], item[4:3],
                     item[44:5], item[2:0]);
  endfunction

  //--------------------------------------------------------------------------
  // expected items

  logic [129:0] expected [1024];
  int           expected_count = 0;

  task automatic expect_item(input logic [1:0] tag, input logic [127:0] record);
    expected[expected_count] = {tag, record};
    expected_count++;
  endtask

  // whether the written items from `start` on are exactly the expected ones, silently
  task automatic same(input int start, output logic equal);
    equal = written_count - start == expected_count;
    for (int i = 0; i < expected_count && i < written_count - start; i++)
      if (written[start + i] !== expected[i]) equal = 1'b0;
  endtask

  // The written items from `start` on must be exactly the expected ones.
  task automatic compare(input string run, input int start);
    int    count;
    int    mismatch;
    string last;
    count = written_count - start;
    last  = "none";
    if (count > 0) last = describe(written[written_count - 1]);
    mismatch = -1;
    for (int i = 0; i < expected_count && i < count; i++)
      if (mismatch < 0 && written[start + i] !== expected[i]) mismatch = i;
    if (mismatch >= 0) begin
      $display("FAIL %s: item %0d is the %s, expected the %s", run, mismatch,
               describe(written[start + mismatch]), describe(expected[mismatch]));
      errors++;
    end else if (count != expected_count) begin
      $display("FAIL %s: %0d items written, expected %0d, last the %s", run, count,
               expected_count, last);
      errors++;
    end
  endtask

  // position of the first written item from `start` on that equals `item`, or -1
  task automatic find(input int start, input logic [129:0] item, output int at);
    at = -1;
    for (int i = written_count - 1; i >= start; i--)
      if (written[i] === item) at = i - start;
  endtask

  task automatic expect_state(input string run, input logic want_running, input logic want_ended);
    if (running !== want_running || ended !== want_ended) begin
      $display("FAIL %s: running %b ended %b, expected running %b ended %b", run, running, ended,
               want_running, want_ended);
      errors++;
    end
  endtask

  //--------------------------------------------------------------------------
  // stimulus, all on the falling edge

  task automatic step(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic fresh_start;
    @(negedge clk);
    rst_n           = 1'b0;
    released_cycle  = '0;
    released_valid  = 1'b0;
    end_valid       = 1'b0;
    end_cycle       = '0;
    stop_request    = 1'b0;
    restart_request = 1'b0;
    fifo_ready      = 1'b1;
    loss_open       = '0;
    loss_open_cycle = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_first[p] = 0;
      port_count[p] = 0;
    end
    written_count  = 0;
    expected_count = 0;
    step(3);
    rst_n = 1'b1;
    step(1);
  endtask

  task automatic release_cycle(input int cycle);
    released_cycle = CYCLE_W'(cycle);
    released_valid = 1'b1;
  endtask

  // A host command is a one-cycle pulse, and a write with both bits pulses both at once.
  task automatic command(input logic stop, input logic restart);
    stop_request    = stop;
    restart_request = restart;
    step(1);
    stop_request    = 1'b0;
    restart_request = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // bound: a host stop before and after the newest cycle settles, at every phase of
  // the merge's sampling

  // records of the newest cycle 5 in the order they leave
  function automatic logic [127:0] newest_record(input int index);
    case (index)
      0:       return event_record(0, 5, 0, EV_NONE);
      1:       return event_record(0, 5, 1, EV_AW);
      2:       return event_record(1, 5, 0, EV_NONE);
      3:       return event_record(2, 5, 0, EV_NONE);
      4:       return event_record(3, 5, 0, EV_AR);
      default: return event_record(3, 5, 1, EV_NONE);
    endcase
  endfunction

  localparam int NEWEST_COUNT = 6;

  // The merge's own settled flag is watched only to pick the two delays that show
  // where the drain starts.
  int settle_tick = -1;

  always @(negedge clk)
    if (settle_tick < 0 && released_cycle == CYCLE_W'(5) && merge.settled) settle_tick = tick;

  // Port 1 also holds a record of cycle 6, which is never released and must stay out
  // of a drain.
  task automatic bound_trial(input int offset, input int delay, output int release_tick);
    logic [127:0] record;

    fresh_start();
    push(0, event_record(0, 4, 0, EV_NONE));
    for (int i = 0; i < NEWEST_COUNT; i++) begin
      record = newest_record(i);
      push(record[4:3], record);
      if (i == 2) push(1, event_record(1, 6, 0, EV_NONE));
    end
    release_cycle(4);
    step(40 + offset);

    // released_cycle changes after edge release_tick, and the stop is on edge
    // release_tick + delay + 1
    settle_tick = -1;
    release_cycle(5);
    release_tick = tick;
    step(delay);
    command(1'b1, 1'b0);
    step(40);
  endtask

  task automatic bound_expect(input logic drain);
    expected_count = 0;
    expect_item(TAG_RECORD, event_record(0, 4, 0, EV_NONE));
    if (drain)
      for (int i = 0; i < NEWEST_COUNT; i++) expect_item(TAG_RECORD, newest_record(i));
    expect_item(TAG_STOP, '0);
  endtask

  task automatic bound_check(input int offset, input int delay, input logic drain,
                             output int release_tick);
    string run;

    run = $sformatf("bound offset %0d, stop at +%0d", offset, delay);
    bound_trial(offset, delay, release_tick);
    bound_expect(drain);
    compare(run, 0);
    expect_state(run, 1'b0, 1'b0);
  endtask

  task automatic run_bound;
    int release_tick;
    int settle;
    int earliest;
    int latest;
    int errors_before;

    errors_before = errors;
    earliest = 1 << 30;
    latest   = -1;
    for (int offset = 0; offset <= 33; offset++) begin
      bound_check(offset, STOP_SOON, 1'b0, release_tick);
      bound_check(offset, STOP_SETTLED, 1'b1, release_tick);

      // A stop on the edge after the one that sets settled must drain, and a stop one
      // core cycle sooner must go out at once.
      settle = settle_tick - release_tick;
      if (settle_tick < 0) begin
        $display("FAIL bound offset %0d: settled never rose within %0d core cycles of the release",
                 offset, STOP_SETTLED + 40);
        errors++;
      end else begin
        if (settle < SETTLE_FIRST || settle > SETTLE_LAST) begin
          $display("FAIL bound offset %0d: settled %0d core cycles after the release, outside %0d to %0d",
                   offset, settle, SETTLE_FIRST, SETTLE_LAST);
          errors++;
        end
        if (settle > STOP_SOON && settle <= STOP_SETTLED) begin
          bound_check(offset, settle - 1, 1'b0, release_tick);
          bound_check(offset, settle, 1'b1, release_tick);
        end
        if (settle < earliest) earliest = settle;
        if (settle > latest)   latest   = settle;
      end
    end
    if (latest < 0)
      $display("bound: offsets 0 to 33, stops at +%0d and +%0d, settled never seen, %0d failures",
               STOP_SOON, STOP_SETTLED, errors - errors_before);
    else
      $display("bound: offsets 0 to 33, stops at +%0d and +%0d, settled +%0d to +%0d after the release, %0d failures",
               STOP_SOON, STOP_SETTLED, earliest, latest, errors - errors_before);
  endtask

  //--------------------------------------------------------------------------
  // backlog: a restart while port 0 holds 40 records of the floor cycle

  localparam int FLOOR      = 10;
  localparam int LAST_CYCLE = 30;
  localparam int END_CYCLE  = 13;

  task automatic backlog_traffic(input logic with_end);
    for (int i = 0; i < 40; i++) push(0, event_record(0, FLOOR, i, EV_AW));
    release_cycle(FLOOR - 1);
    step(40);
    release_cycle(FLOOR);
    step(40);
    command(1'b0, 1'b1);

    for (int cycle = FLOOR + 1; cycle <= LAST_CYCLE; cycle++) begin
      for (int p = 0; p < PORTS; p++) push(p, event_record(p, cycle, 0, EV_NONE));
      step(4);
      release_cycle(cycle);
      if (with_end && cycle == END_CYCLE) begin
        end_cycle = CYCLE_W'(END_CYCLE);
        end_valid = 1'b1;
      end
      step(4);
    end

    // long enough for the last cycle to settle
    step(SETTLE_LAST + 40);
  endtask

  task automatic run_backlog;
    int   restart_at;
    int   last_item;
    int   last_port;
    int   last_cycle;
    int   cycle;
    int   port;
    logic order_ok;
    logic floor_ok;
    int   checked;

    fresh_start();
    backlog_traffic(1'b0);
    command(1'b1, 1'b0);
    step(60);

    // a running trace sends its stop marker ahead of the restart marker
    find(0, {TAG_RESTART, 128'd0}, restart_at);
    if (restart_at < 0) begin
      $display("FAIL backlog: no restart marker written");
      errors++;
      restart_at = written_count;
    end else if (restart_at != 1 || written[0][129:128] != TAG_STOP) begin
      $display("FAIL backlog: restart marker is item %0d, expected item 1 behind the stop marker",
               restart_at);
      errors++;
    end

    // the stop drains the settled cycle 30, and its marker comes last
    last_item = written_count;
    if (written_count > 0 && written[written_count - 1][129:128] == TAG_STOP) last_item--;

    floor_ok   = 1'b1;
    order_ok   = 1'b1;
    checked    = 0;
    last_cycle = -1;
    last_port  = -1;
    for (int i = restart_at + 1; i < last_item; i++) begin
      cycle = written[i][44:5];
      port  = written[i][4:3];
      if (written[i][129:128] != TAG_RECORD) begin
        $display("FAIL backlog: item %0d after the restart marker is the %s", i - restart_at - 1,
                 describe(written[i]));
        errors++;
      end
      checked++;
      if (cycle <= FLOOR && floor_ok) begin
        $display("FAIL backlog: item %0d after the restart marker is the %s, at or before the floor %0d",
                 i - restart_at - 1, describe(written[i]), FLOOR);
        errors++;
        floor_ok = 1'b0;
      end
      if ((cycle < last_cycle || (cycle == last_cycle && port < last_port)) && order_ok) begin
        $display("FAIL backlog: item %0d after the restart marker, the %s, is out of order behind port %0d, cycle %0d",
                 i - restart_at - 1, describe(written[i]), last_port, last_cycle);
        errors++;
        order_ok = 1'b0;
      end
      last_cycle = cycle;
      last_port  = port;
    end

    for (int c = FLOOR + 1; c <= LAST_CYCLE; c++)
      for (int p = 0; p < PORTS; p++) expect_item(TAG_RECORD, event_record(p, c, 0, EV_NONE));
    expect_item(TAG_STOP, '0);
    compare("backlog, items after the restart marker", restart_at + 1);
    expect_state("backlog", 1'b0, 1'b0);
    $display("backlog: %0d items, restart marker at %0d, %0d items after it checked for floor and order",
             written_count, restart_at, checked);
  endtask

  task automatic run_backlog_end;
    int restart_at;

    fresh_start();
    backlog_traffic(1'b1);

    find(0, {TAG_RESTART, 128'd0}, restart_at);
    if (restart_at < 0) begin
      $display("FAIL backlog_end: no restart marker written");
      errors++;
      restart_at = written_count;
    end
    for (int c = FLOOR + 1; c <= END_CYCLE; c++)
      for (int p = 0; p < PORTS; p++) expect_item(TAG_RECORD, event_record(p, c, 0, EV_NONE));
    expect_item(TAG_STOP, '0);
    compare("backlog_end, items after the restart marker", restart_at + 1);
    expect_state("backlog_end", 1'b0, 1'b1);
    $display("backlog_end: %0d items, restart marker at %0d", written_count, restart_at);
  endtask

  //--------------------------------------------------------------------------
  // rsr: close host commands with the output held busy

  localparam int SPACING = 9;

  task automatic run_commands(input string run, input int sequence_index, input logic want_running);
    string last;
    string marker;

    fresh_start();
    push(0, event_record(0, 1, 0, EV_NONE));
    release_cycle(3);
    step(60);

    fifo_ready = 1'b0;
    command(1'b0, 1'b1);
    step(SPACING - 1);
    case (sequence_index)
      0: begin
        command(1'b1, 1'b0);
        step(SPACING - 1);
        command(1'b0, 1'b1);
      end
      1: begin
        command(1'b1, 1'b0);
        step(SPACING - 1);
        command(1'b1, 1'b1);
      end
      2: command(1'b1, 1'b1);
      3: command(1'b1, 1'b0);
    endcase
    step(10);
    fifo_ready = 1'b1;
    step(60);

    expect_state($sformatf("rsr %s", run), want_running, 1'b0);
    last = "none";
    if (written_count > 0) last = describe(written[written_count - 1]);
    marker = want_running ? "restart marker" : "stop marker";
    if (last != marker) begin
      $display("FAIL rsr %s: last item the %s, expected the %s", run, last, marker);
      errors++;
    end
    $display("rsr %s: %0d items, running %b", run, written_count, running);
  endtask

  task automatic run_rsr;
    run_commands("restart, stop, restart", 0, 1'b1);
    run_commands("restart, stop, stop and restart", 1, 1'b1);
    run_commands("restart, stop and restart", 2, 1'b1);
    run_commands("restart, stop", 3, 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // held_loss: port 1 loses its link with the prototype held at cycle 20

  localparam int HELD = 20;

  // After 600 core cycles of the hold comes a capture end at 20 ("end"), the release
  // of 21 ("run-on") or a host stop, which finds 20 settled and drains it ("stop").
  task automatic run_held(input int offset, input string variant);
    string run;
    int    loss_at;
    int    before_at;
    int    after_at;

    run = $sformatf("held_loss %s, loss at +%0d", variant, offset);
    fresh_start();
    for (int p = 0; p < PORTS; p++) push(p, event_record(p, HELD, 0, EV_NONE));
    release_cycle(HELD - 1);
    step(40);
    release_cycle(HELD);
    step(offset);

    loss_open[1] = 1'b1;
    loss_open_cycle[CYCLE_W +: CYCLE_W] = CYCLE_W'(HELD);
    step(5);
    push(1, loss_record(1, HELD));
    step(600 - offset - 5);

    if (variant == "run-on") release_cycle(HELD + 1);
    else if (variant == "stop") command(1'b1, 1'b0);
    else begin
      end_cycle = CYCLE_W'(HELD);
      end_valid = 1'b1;
    end
    step(200);

    if (loss_open[1]) begin
      $display("FAIL %s: the loss record never reached its head register", run);
      errors++;
    end

    find(0, {TAG_RECORD, loss_record(1, HELD)}, loss_at);
    if (variant == "run-on") begin
      find(0, {TAG_RECORD, event_record(1, HELD, 0, EV_NONE)}, before_at);
      find(0, {TAG_RECORD, event_record(2, HELD, 0, EV_NONE)}, after_at);
      if (loss_at < 0 || before_at < 0 || after_at < 0 || loss_at < before_at || loss_at > after_at) begin
        $display("FAIL %s: loss record out of order, item %0d, port 1's record of %0d item %0d, port 2's item %0d",
                 run, loss_at, HELD, before_at, after_at);
        errors++;
      end
      expect_item(TAG_RECORD, event_record(0, HELD, 0, EV_NONE));
      expect_item(TAG_RECORD, event_record(1, HELD, 0, EV_NONE));
      expect_item(TAG_RECORD, loss_record(1, HELD));
      expect_item(TAG_RECORD, event_record(2, HELD, 0, EV_NONE));
      expect_item(TAG_RECORD, event_record(3, HELD, 0, EV_NONE));
      compare(run, 0);
      expect_state(run, 1'b1, 1'b0);
    end else begin
      // its first lost cycle lies past the end, whether that is the capture end or
      // the cycle a draining stop ends at
      if (loss_at >= 0) begin
        if (variant == "stop")
          $display("FAIL %s: loss record of cycle %0d written as item %0d, past the draining stop's end",
                   run, HELD, loss_at);
        else
          $display("FAIL %s: loss record of cycle %0d written as item %0d, past the capture end",
                   run, HELD, loss_at);
        errors++;
      end
      for (int p = 0; p < PORTS; p++) expect_item(TAG_RECORD, event_record(p, HELD, 0, EV_NONE));
      expect_item(TAG_STOP, '0);
      compare(run, 0);
      expect_state(run, 1'b0, variant == "end");
    end
    $display("%s: %0d items, loss record at %0d", run, written_count, loss_at);
  endtask

  // The loss at +400 is seen after 20 has settled.
  task automatic run_held_loss;
    string variant;

    for (int v = 0; v < 3; v++) begin
      if (v == 0)      variant = "end";
      else if (v == 1) variant = "run-on";
      else             variant = "stop";
      run_held(20, variant);
      run_held(100, variant);
      run_held(200, variant);
      run_held(400, variant);
    end
  endtask

  //--------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "";
    for (int p = 0; p < PORTS; p++) begin
      port_first[p] = 0;
      port_count[p] = 0;
    end

    if      (mode == "bound")       run_bound();
    else if (mode == "backlog")     run_backlog();
    else if (mode == "backlog_end") run_backlog_end();
    else if (mode == "rsr")         run_rsr();
    else if (mode == "held_loss")   run_held_loss();
    else begin
      $display("FAIL unknown mode '%s'", mode);
      errors++;
    end

    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL (%0d)", errors);
    $finish;
  end

endmodule
