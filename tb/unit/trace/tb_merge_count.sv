// Four trace filters and the merge through a restart of the whole prototype
`timescale 1ns/1ps
module tb_merge_count;
  import pod_pkg::*;

  localparam int MAX_ITEMS  = 4096;
  localparam int MAX_OUT    = 8192;
  localparam int HOLD       = 4;
  localparam int DELAY_LINE = 64;
  localparam int END_DELAY  = 6;

  localparam logic [CYCLE_W-1:0] LAST_GOOD = 40'h3A_B2BA_FEF7;
  localparam logic [CYCLE_W-1:0] RESTART   = 40'h00_0000_1BA7;
  localparam logic [CYCLE_W-1:0] NEW_END   = RESTART + 30;
  localparam logic [CYCLE_W-1:0] SECOND    = 40'h00_0000_0100;

  localparam int ITEM_EVENT   = 0;
  localparam int ITEM_NONE    = 1;
  localparam int ITEM_LOSS    = 2;
  localparam int ITEM_DRAINED = 3;
  localparam int ITEM_GATE    = 4;

  localparam logic [1:0] TAG_RECORD  = 2'b00;
  localparam logic [1:0] TAG_STOP    = 2'b01;
  localparam logic [1:0] TAG_RESTART = 2'b10;

  string mode;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("FAIL %s", message);
  endtask

  //--------------------------------------------------------------------------
  // clock, reset, core cycle count

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint tick = 0;

  always #5 clk = !clk;

  //--------------------------------------------------------------------------
  // filters and merge

  logic [PORTS-1:0]     out_valid = '0;
  logic [CYCLE_W-1:0]   out_cycle [PORTS];
  logic [2:0]           out_kind [PORTS];
  logic [ID_W-1:0]      out_id [PORTS];
  logic [ADDR_W-1:0]    out_addr [PORTS];
  logic [7:0]           out_len [PORTS];
  logic [2:0]           out_size [PORTS];
  logic [1:0]           out_burst [PORTS];
  logic [PORTS-1:0]     loss_valid = '0;
  logic [PORTS-1:0]     loss_drained = '0;
  logic [CYCLE_W-1:0]   loss_last_good [PORTS];

  logic [PORTS-1:0]         head_valid;
  logic [PORTS*128-1:0]     head_record;
  logic [PORTS*COUNT_W-1:0] head_count;
  logic [PORTS-1:0]         head_pop;
  logic [PORTS-1:0]         loss_open;
  logic [PORTS*CYCLE_W-1:0] loss_open_cycle;
  logic [PORTS*COUNT_W-1:0] loss_open_count;
  logic [COUNT_W-1:0]       count_now;
  logic [31:0]              dropped [PORTS];
  logic [31:0]              overflows [PORTS];

  logic [CYCLE_W-1:0] released_cycle = '0;
  logic               released_valid = 1'b0;
  logic               released_forgotten = 1'b0;
  logic [PORTS-1:0]   live = '1;
  logic               end_valid = 1'b0;
  logic [CYCLE_W-1:0] end_cycle = '0;
  logic               stop_request = 1'b0;
  logic               restart_request = 1'b0;
  logic               fifo_valid;
  logic               fifo_ready = 1'b1;
  logic [129:0]       fifo_data;
  logic               running;
  logic               ended;

  initial
    for (int p = 0; p < PORTS; p++) begin
      out_cycle[p]      = '0;
      out_kind[p]       = EV_NONE;
      out_id[p]         = '0;
      out_addr[p]       = '0;
      out_len[p]        = '0;
      out_size[p]       = '0;
      out_burst[p]      = '0;
      loss_last_good[p] = '0;
    end

  // every kind kept, 2 records a cycle
  for (genvar p = 0; p < PORTS; p++) begin : port
    trace_filter filter (
      .clk             (clk),
      .rst_n           (rst_n),
      .port_index      (2'(p)),
      .kinds           (5'h1F),
      .conditions      ('0),
      .id_value        ('0),
      .id_mask         ('0),
      .range_select    ('0),
      .mask_select     ('0),
      .rate            (6'd32),
      .resume          (7'd0),
      .out_valid       (out_valid[p]),
      .out_cycle       (out_cycle[p]),
      .out_hit         ('0),
      .out_range_hits  ('0),
      .out_mask_hits   ('0),
      .out_kind        (out_kind[p]),
      .out_id          (out_id[p]),
      .out_addr        (out_addr[p]),
      .out_latency     ('0),
      .out_len         (out_len[p]),
      .out_size        (out_size[p]),
      .out_burst       (out_burst[p]),
      .out_data        ('0),
      .out_strb        ('0),
      .out_last        (1'b0),
      .out_resp        ('0),
      .loss_valid      (loss_valid[p]),
      .loss_last_good  (loss_last_good[p]),
      .loss_reason     (4'b1000),
      .loss_drained    (loss_drained[p]),
      .end_valid       (end_valid),
      .end_cycle       (end_cycle),
      .count_now       (count_now),
      .head_valid      (head_valid[p]),
      .head_record     (head_record[128*p +: 128]),
      .head_count      (head_count[COUNT_W*p +: COUNT_W]),
      .head_pop        (head_pop[p]),
      .loss_open       (loss_open[p]),
      .loss_open_cycle (loss_open_cycle[CYCLE_W*p +: CYCLE_W]),
      .loss_open_count (loss_open_count[COUNT_W*p +: COUNT_W]),
      .dropped         (dropped[p]),
      .overflows       (overflows[p])
    );
  end

  trace_merge merge (
    .clk, .rst_n, .head_valid, .head_record, .head_count, .head_pop, .loss_open,
    .loss_open_cycle, .loss_open_count, .count(count_now),
    .released_cycle, .released_valid, .released_forgotten,
    .end_valid, .end_cycle, .stop_request, .restart_request,
    .fifo_valid, .fifo_ready, .fifo_data, .running, .ended
  );

  //--------------------------------------------------------------------------
  // streams: what each port core sends, at a core cycle of its own, and the records it
  // must give in the trace

  int                 item_at    [PORTS][MAX_ITEMS];
  int                 item_type  [PORTS][MAX_ITEMS];
  logic [CYCLE_W-1:0] item_cycle [PORTS][MAX_ITEMS];
  int                 item_new   [PORTS][MAX_ITEMS];
  logic               item_end   [PORTS][MAX_ITEMS];
  logic [127:0]       item_record [PORTS][MAX_ITEMS];
  int                 items      [PORTS];
  int                 port_free  [PORTS];

  // xorshift, so that both simulators draw the same numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Trace record table: kind, port, cycle, ID, then for AR the address, length, size, burst
  function automatic logic [127:0] ar_record(input int p, input logic [CYCLE_W-1:0] cycle,
                                            input int number);
    logic [ID_W-1:0]   id;
    logic [ADDR_W-1:0] addr;
    logic [12:0]       shape;
    id    = 8'(random_below(256));
    addr  = {2'(p), 6'd0, 32'(number)};
    shape = 13'(random_below(8192));
    return {22'd0, shape, addr, id, cycle, 2'(p), 3'd4};
  endfunction

  function automatic logic [127:0] loss_record(input int p, input logic [CYCLE_W-1:0] last_good);
    return {31'd0, 4'b1000, last_good, 8'd0, last_good, 2'(p), 3'd7};
  endfunction

  task automatic add_item(input int p, input int kind, input int at, input int fresh,
                          input logic [CYCLE_W-1:0] cycle);
    int i;
    i = items[p];
    item_at[p][i]     = at;
    item_type[p][i]   = kind;
    item_cycle[p][i]  = cycle;
    item_new[p][i]    = fresh;
    item_end[p][i]    = 1'b0;
    item_record[p][i] = '0;
    items[p]++;
    port_free[p] = at + 1;
  endtask

  // One record a prototype cycle, every 8 core cycles from `start`, with 0 to `most` AR
  // events, or a NONE event when there are none. After a gate, times count from its opening.
  task automatic add_cycles(input int p, input int start, input int fresh,
                            input logic [CYCLE_W-1:0] first, input logic [CYCLE_W-1:0] last,
                            input int most);
    int events;
    int at;
    at = start;
    for (logic [CYCLE_W-1:0] cycle = first; cycle <= last; cycle++) begin
      events = int'(random_below(most + 1));
      if (at < port_free[p]) at = port_free[p];
      for (int e = 0; e < (events == 0 ? 1 : events); e++) begin
        add_item(p, events == 0 ? ITEM_NONE : ITEM_EVENT, at + e, fresh, cycle);
        item_end[p][items[p] - 1] = e == (events == 0 ? 0 : events - 1);
        if (events != 0) item_record[p][items[p] - 1] = ar_record(p, cycle, items[p] - 1);
      end
      at += 8;
    end
  endtask

  task automatic add_loss(input int p, input logic [CYCLE_W-1:0] last_good, input int answer,
                          input int count);
    add_item(p, ITEM_LOSS, port_free[p] + 2, count, last_good);
    item_record[p][items[p] - 1] = loss_record(p, last_good);
    add_item(p, ITEM_DRAINED, port_free[p] + answer, count, last_good);
  endtask

  //--------------------------------------------------------------------------
  // port cores, and a stand-in for the sequencer that forgets its released cycle once no
  // admitted port is live and nothing waits

  int                 next_item [PORTS];
  longint             gate_base [PORTS];
  logic [PORTS-1:0]   gate_open = '0;
  longint             leave_at [PORTS];
  logic [CYCLE_W-1:0] delivered [PORTS];
  int                 delivered_new [PORTS];
  logic               delivered_any [PORTS];
  logic [CYCLE_W-1:0] seen_cycle [PORTS][DELAY_LINE];
  int                 seen_new   [PORTS][DELAY_LINE];
  logic               seen_any   [PORTS][DELAY_LINE];
  logic [PORTS-1:0]   admitted = '1;
  int                 in_new = 0;
  int                 forgets = 0;
  longint             count_release [3] = '{-1, -1, -1};
  logic [CYCLE_W-1:0] count_start [3] = '{'0, RESTART, SECOND};
  logic               spacing = 1'b1;
  longint             forgot_at = -1;
  longint             first_new_release = -1;
  logic [CYCLE_W-1:0] new_cap = '1;

  // a capture end raised END_DELAY core cycles after the release of its cycle
  logic               end_planned = 1'b0;
  int                 end_in_new = 0;
  logic [CYCLE_W-1:0] end_at = '0;
  longint             end_raise = -1;

  // the time of every record sent, by port and item
  longint             sent_at [PORTS][MAX_ITEMS];

  task automatic drive_ports();
    int i;
    out_valid    = '0;
    loss_valid   = '0;
    loss_drained = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (leave_at[p] >= 0 && tick == leave_at[p]) live[p] = 1'b0;
      i = next_item[p];
      if (i >= items[p]) continue;
      if (item_type[p][i] == ITEM_GATE) begin
        if (gate_open[p]) begin
          next_item[p]++;
          gate_base[p] = tick;
          gate_open[p] = 1'b0;
        end
        continue;
      end
      if (gate_base[p] + item_at[p][i] > tick) continue;
      next_item[p]++;
      sent_at[p][i] = tick;
      case (item_type[p][i])
        ITEM_EVENT, ITEM_NONE: begin
          if (!live[p]) begin
            live[p]     = 1'b1;
            leave_at[p] = -1;
          end
          out_valid[p] = 1'b1;
          out_cycle[p] = item_cycle[p][i];
          out_kind[p]  = item_type[p][i] == ITEM_EVENT ? EV_AR : EV_NONE;
          out_id[p]    = item_record[p][i][52:45];
          out_addr[p]  = item_record[p][i][92:53];
          out_len[p]   = item_record[p][i][100:93];
          out_size[p]  = item_record[p][i][103:101];
          out_burst[p] = item_record[p][i][105:104];
          if (item_end[p][i]) begin
            delivered[p]     = item_cycle[p][i];
            delivered_new[p] = item_new[p][i];
            delivered_any[p] = 1'b1;
          end
          if (item_new[p][i] > forgets)
            fail($sformatf("port %0d sent a record of count %0d before the sequencer forgot", p, item_new[p][i]));
        end
        ITEM_LOSS: begin
          loss_valid[p]     = 1'b1;
          loss_last_good[p] = item_cycle[p][i];
        end
        default: begin
          loss_drained[p] = 1'b1;
          leave_at[p]     = tick + 4;
        end
      endcase
    end
    for (int p = 0; p < PORTS; p++) begin
      seen_cycle[p][tick % DELAY_LINE] = delivered[p];
      seen_new[p][tick % DELAY_LINE]   = delivered_new[p];
      seen_any[p][tick % DELAY_LINE]   = delivered_any[p];
    end
  endtask

  task automatic drive_sequencer();
    logic               ready;
    logic               any_live;
    int                 now_new;
    logic [CYCLE_W-1:0] candidate;
    int                 back;

    if (end_raise >= 0 && tick == end_raise) begin
      end_valid = 1'b1;
      end_cycle = end_at;
    end

    back      = int'((tick - HOLD) % DELAY_LINE);
    now_new   = in_new + (released_forgotten ? 1 : 0);
    candidate = released_forgotten ? count_start[now_new] : released_cycle + 1'b1;
    if (!released_valid) candidate = item_cycle[0][0];

    // A cycle waits while some port has delivered it, and is released once every live,
    // admitted port has.
    ready    = 1'b0;
    any_live = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (tick >= HOLD && admitted[p] && seen_any[p][back] && seen_new[p][back] == now_new &&
          seen_cycle[p][back] >= candidate)
        ready = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (live[p] && admitted[p]) begin
        any_live = 1'b1;
        if (!seen_any[p][back] || seen_new[p][back] != now_new || seen_cycle[p][back] < candidate)
          ready = 1'b0;
      end
    if (released_forgotten && (live & admitted) != admitted) ready = 1'b0;
    if (now_new && candidate > new_cap) ready = 1'b0;

    if (ready && spacing) begin
      if (released_forgotten) count_release[now_new] = tick;
      if (released_forgotten && now_new == 1) first_new_release = tick;
      in_new             = now_new;
      released_cycle     = candidate;
      released_valid     = 1'b1;
      released_forgotten = 1'b0;
      spacing            = 1'b0;
      if (end_planned && end_in_new == in_new && candidate == end_at) begin
        end_raise   = tick + END_DELAY;
        end_planned = 1'b0;
      end
    end else begin
      spacing = 1'b1;
    end

    if (!released_forgotten && released_valid && !any_live) begin
      for (int p = 0; p < PORTS; p++)
        if (admitted[p] && delivered_new[p] == in_new && delivered[p] > released_cycle) any_live = 1'b1;
      if (!any_live) begin
        released_forgotten = 1'b1;
        forgot_at          = tick;
        forgets++;
      end
    end
  endtask

  logic streaming = 1'b0;

  always @(negedge clk)
    if (streaming) begin
      drive_ports();
      drive_sequencer();
      tick++;
    end

  //--------------------------------------------------------------------------
  // what leaves the merge

  logic [129:0] written [MAX_OUT];
  longint       written_at [MAX_OUT];
  int           written_count = 0;

  // The merge loads its restart floor from the released cycle of the edge at which it
  // loads the restart marker, one edge before the marker shows at its output.
  logic [CYCLE_W-1:0] edge_released = '0;
  logic               edge_forgotten = 1'b0;
  logic [CYCLE_W-1:0] marker_floor = '0;
  logic               marker_forgotten = 1'b0;
  logic               marker_seen = 1'b0;
  logic               fifo_valid_q = 1'b0;

  always @(posedge clk) begin
    if (rst_n && fifo_valid && !fifo_valid_q && fifo_data[129:128] == TAG_RESTART) begin
      marker_floor     = edge_released;
      marker_forgotten = edge_forgotten;
      marker_seen      = 1'b1;
    end
    fifo_valid_q   = fifo_valid && !fifo_ready;
    edge_released  = released_cycle;
    edge_forgotten = released_forgotten;
  end

  always @(posedge clk)
    if (rst_n && fifo_valid && fifo_ready) begin
      if (written_count < MAX_OUT) begin
        written[written_count]    = fifo_data;
        written_at[written_count] = tick;
      end
      written_count++;
    end

  function automatic string describe(input logic [129:0] item);
    if (item[129:128] == TAG_STOP)    return "stop marker";
    if (item[129:128] == TAG_RESTART) return "restart marker";
    if (item[2:0] == 3'd7)            return $sformatf("loss record of port %0d, cycle %h", item[4:3], item[44:5]);
    return $sformatf("record of port %0d, cycle %h, address %h", item[4:3], item[44:5], item[92:53]);
  endfunction

  //--------------------------------------------------------------------------
  // expectations

  logic [129:0] expected [MAX_OUT];
  int           expected_new [MAX_OUT];
  int           expected_count = 0;

  task automatic expect_marker(input logic [1:0] tag);
    expected[expected_count]     = {tag, 128'd0};
    expected_new[expected_count] = -1;
    expected_count++;
  endtask

  // The records of one count in order of cycle, port and position, from the cycle after
  // `above` (or from the first when `all`) to `through`, loss records included when asked.
  task automatic expect_count(input int fresh, input logic all, input logic [CYCLE_W-1:0] above,
                              input logic [CYCLE_W-1:0] through, input logic losses);
    logic [CYCLE_W-1:0] lowest;
    logic               found;
    int                 next [PORTS];
    int                 pick;
    for (int p = 0; p < PORTS; p++) next[p] = 0;
    forever begin
      found = 1'b0;
      pick  = -1;
      for (int p = 0; p < PORTS; p++) begin
        // skip what this expectation leaves out
        while (next[p] < items[p] &&
               (item_new[p][next[p]] != fresh || item_record[p][next[p]] == '0 ||
                item_type[p][next[p]] >= ITEM_DRAINED ||
                (item_type[p][next[p]] == ITEM_LOSS && !losses) ||
                item_cycle[p][next[p]] > through ||
                (!all && item_cycle[p][next[p]] <= above)))
          next[p]++;
        if (next[p] < items[p] && (!found || item_cycle[p][next[p]] < lowest)) begin
          found  = 1'b1;
          lowest = item_cycle[p][next[p]];
          pick   = p;
        end
      end
      if (!found) break;
      expected[expected_count]     = {TAG_RECORD, item_record[pick][next[pick]]};
      expected_new[expected_count] = fresh;
      expected_count++;
      next[pick]++;
    end
  endtask

  // items written from `start` on against expected items from `from` on
  task automatic compare(input string run, input int start, input int from);
    int count;
    int want;
    int mismatch;
    count = written_count - start;
    want  = expected_count - from;
    mismatch = -1;
    for (int i = 0; i < want && i < count; i++)
      if (mismatch < 0 && written[start + i] !== expected[from + i]) mismatch = i;
    if (mismatch >= 0)
      fail($sformatf("%s: item %0d is the %s, expected the %s", run, mismatch,
                     describe(written[start + mismatch]), describe(expected[from + mismatch])));
    else if (count != want)
      fail($sformatf("%s: %0d items written, expected %0d", run, count, want));
  endtask

  // no record of the new count may leave before its first release
  task automatic check_early(input string run);
    int early;
    early = 0;
    for (int i = 0; i < written_count && i < MAX_OUT; i++)
      if (written[i][129:128] == TAG_RECORD)
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < items[p]; k++)
            if (item_new[p][k] > 0 && item_record[p][k] != '0 && {TAG_RECORD, item_record[p][k]} === written[i] &&
                (count_release[item_new[p][k]] < 0 || written_at[i] <= count_release[item_new[p][k]])) begin
              if (early == 0)
                fail($sformatf("%s: the %s left at core cycle %0d, before the first release of its count at %0d",
                               run, describe(written[i]), written_at[i], count_release[item_new[p][k]]));
              early++;
            end
    $display("%s: %0d records of the new count left before its first release", run, early);
  endtask

  //--------------------------------------------------------------------------
  // cases

  localparam int OLD_CYCLES = 60;

  int gap;
  int restart_after;
  int phase;
  int end_delay;
  int answer [PORTS];

  // Old count up to LAST_GOOD on the ports in `lose`, each then losing its link; after the
  // gate the new count from RESTART to NEW_END + 8.
  task automatic build(input logic [PORTS-1:0] lose, input int skew, input int new_start);
    for (int p = 0; p < PORTS; p++) begin
      add_cycles(p, 10 + skew * p, 1'b0, LAST_GOOD - CYCLE_W'(OLD_CYCLES - 1), LAST_GOOD, 2);
      if (lose[p]) add_loss(p, LAST_GOOD, answer[p], 0);
      add_item(p, ITEM_GATE, 0, 1'b0, '0);
      port_free[p] = 0;
      add_cycles(p, new_start + skew * p, 1'b1, lose[p] ? RESTART : RESTART + 8, NEW_END + 8, 2);
    end
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_forgotten(input string run);
    int timeout;
    timeout = 0;
    while (forgot_at < 0 && timeout < 100000) begin
      @(negedge clk);
      timeout++;
    end
    if (forgot_at < 0) fail($sformatf("%s: the sequencer never forgot its released cycle", run));
  endtask

  task automatic open_gates(input logic [PORTS-1:0] which, input int after, input int apart);
    for (int p = 0; p < PORTS; p++)
      if (which[p]) begin
        while (tick < forgot_at + after + apart * p) @(negedge clk);
        gate_open[p] = 1'b1;
      end
  endtask

  // the stop that ends a run comes after its capture end is raised
  task automatic wait_stopped(input string run, input int limit);
    int timeout;
    timeout = 0;
    while ((end_planned || (end_raise >= 0 && tick <= end_raise)) && timeout < limit) begin
      @(negedge clk);
      timeout++;
    end
    while (running && timeout < limit) begin
      @(negedge clk);
      timeout++;
    end
    wait_ticks(20);
    if (running) fail($sformatf("%s: the trace still runs", run));
  endtask

  task automatic wait_old_out(input string run, input int old_count);
    int out;
    out = 0;
    for (int i = 0; i < written_count; i++)
      if (written[i][129:128] == TAG_RECORD && written_at[i] <= first_new_release) out++;
    if (out != old_count)
      fail($sformatf("%s: %0d of the %0d records of the old count left before the new count's first release",
                     run, out, old_count));
  endtask

  // whole, backlog: the old count, the four loss records, the new count up to the capture end
  task automatic run_whole(input logic backlog);
    int old_count;
    build('1, backlog ? 0 : 3, backlog ? 1 : 5);
    end_planned = 1'b1;
    end_in_new  = 1'b1;
    end_at      = NEW_END;
    expect_count(1'b0, 1'b1, '0, LAST_GOOD, 1'b1);
    old_count = expected_count;
    expect_count(1'b1, 1'b1, '0, NEW_END, 1'b0);
    expect_marker(TAG_STOP);

    if (backlog) begin
      // the crossing stalls from before the losses until after the first release, so the
      // old count is still queued when the new count is released
      wait_ticks(OLD_CYCLES * 8 - 120);
      fifo_ready = 1'b0;
    end
    wait_forgotten(mode);
    open_gates('1, backlog ? 0 : gap, backlog ? 0 : 13);
    if (backlog) begin
      while (first_new_release < 0) @(negedge clk);
      wait_ticks(100);
      fifo_ready = 1'b1;
    end
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    check_early(mode);
    if (!backlog) wait_old_out(mode, old_count);
    if (backlog && first_new_release - forgot_at >= 16)
      fail($sformatf("backlog: forgotten for %0d core cycles, not less than a sample period",
                     first_new_release - forgot_at));
    if (!ended) fail($sformatf("%s: ended low after the capture end", mode));
  endtask

  // restart: a restart command while the sequencer has forgotten, with old records still
  // queued; after its marker only the new count after the floor, up to the capture end
  task automatic run_restart();
    int               restart_at;
    int               from;
    int               queued_new;
    string            floor_text;
    logic [PORTS-1:0] opened;
    build('1, 3, 5);
    end_planned = 1'b1;
    end_in_new  = 1'b1;
    end_at      = NEW_END;
    expect_count(1'b0, 1'b1, '0, LAST_GOOD, 1'b1);
    from = expected_count;

    wait_ticks(OLD_CYCLES * 8 - 120);
    fifo_ready = 1'b0;
    wait_forgotten(mode);

    // the gates open gap + 13 p core cycles after the forgetting, and the restart comes
    // restart_after core cycles after it, so new records can be queued at the restart
    opened     = '0;
    restart_at = -1;
    while (opened != '1 || restart_at < 0 || tick < restart_at + 12) begin
      for (int p = 0; p < PORTS; p++)
        if (!opened[p] && tick >= forgot_at + gap + 13 * p) begin
          gate_open[p] = 1'b1;
          opened[p]    = 1'b1;
        end
      restart_request = 1'b0;
      if (restart_at < 0 && tick >= forgot_at + restart_after) begin
        restart_request = 1'b1;
        restart_at      = int'(tick);
        queued_new      = 0;
        for (int p = 0; p < PORTS; p++)
          for (int k = 0; k < next_item[p]; k++)
            if (item_new[p][k] > 0 && item_record[p][k] != '0) queued_new++;
      end
      if (restart_at >= 0 && tick == restart_at + 10) fifo_ready = 1'b1;
      @(negedge clk);
    end
    restart_request = 1'b0;
    if (first_new_release >= 0 && first_new_release <= restart_at)
      fail($sformatf("%s: the restart came after the new count's first release", mode));
    wait_stopped(mode, 20000);

    // The new capture starts after the released cycle that the merge saw when it took the
    // restart: every record of the new count while the sequencer had forgotten, and those
    // after that cycle once the new count was released.
    if (!marker_seen) fail($sformatf("%s: no restart marker seen", mode));
    expect_count(1'b1, marker_forgotten, marker_floor, NEW_END, 1'b0);
    expect_marker(TAG_STOP);
    if (marker_forgotten) floor_text = "the end of the old count";
    else                  floor_text = $sformatf("cycle %h", marker_floor);
    $display("%s: restart %0d core cycles after the forgetting, %0d records of the new count sent before it, floor %s",
             mode, restart_at - forgot_at, queued_new, floor_text);

    // a running trace sends its stop marker ahead of the restart marker
    restart_at = -1;
    for (int i = written_count - 1; i >= 0; i--)
      if (written[i][129:128] == TAG_RESTART) restart_at = i;
    if (restart_at < 1 || written[restart_at - 1][129:128] != TAG_STOP) begin
      fail($sformatf("%s: no stop and restart marker pair (restart marker at %0d)", mode, restart_at));
      restart_at = 0;
    end
    // what left before the restart is the old count's order, cut short
    for (int i = 0; i + 1 < restart_at; i++)
      if (written[i] !== expected[i]) begin
        fail($sformatf("%s: item %0d before the restart is the %s, expected the %s", mode, i,
                       describe(written[i]), describe(expected[i])));
        break;
      end
    $display("%s: %0d of %0d old records left before the restart", mode, restart_at - 1, from);
    if (restart_at - 1 >= from) fail($sformatf("%s: no old record was queued at the restart", mode));
    compare({mode, ", after the restart marker"}, restart_at + 1, from);
    check_early(mode);
  endtask

  // latch, latch_new: a capture end in the old count at LAST_GOOD - 20, then a release of the
  // stop latch while forgotten or after the new count's first release, held at RESTART + 10
  task automatic run_latch(input logic after_release);
    int   restart_at;
    int   from;
    logic [CYCLE_W-1:0] floor;
    build('1, 3, 5);
    end_planned = 1'b1;
    end_in_new  = 1'b0;
    end_at      = LAST_GOOD - 20;
    floor       = RESTART + 10;
    if (after_release) new_cap = floor;
    expect_count(1'b0, 1'b1, '0, LAST_GOOD - 20, 1'b0);
    expect_marker(TAG_STOP);
    expect_marker(TAG_RESTART);
    from = expected_count;
    expect_count(1'b1, !after_release, floor, NEW_END, 1'b0);
    expect_marker(TAG_STOP);

    wait_forgotten(mode);
    if (!after_release) begin
      wait_ticks(40);
      end_valid = 1'b0;
      open_gates('1, gap, 13);
    end else begin
      open_gates('1, gap, 13);
      while (!(in_new && released_cycle == floor)) @(negedge clk);
      wait_ticks(100);
      end_valid = 1'b0;
      wait_ticks(100);
      new_cap = '1;
    end
    end_planned = 1'b1;
    end_in_new  = 1'b1;
    end_at      = NEW_END;
    wait_ticks(100);
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    check_early(mode);
    if (!ended) fail($sformatf("%s: ended low after the second capture end", mode));
  endtask

  // ended: the capture unit ends a capture that waits for its end when the sequencer forgets,
  // at the last released cycle and end_delay core cycles later; the ring holds the old count
  // without the loss records of that cycle
  task automatic run_ended();
    build('1, 3, 5);
    expect_count(1'b0, 1'b1, '0, LAST_GOOD, 1'b0);
    expect_marker(TAG_STOP);

    wait_forgotten(mode);
    wait_ticks(end_delay - 1);
    end_valid = 1'b1;
    end_cycle = released_cycle;
    open_gates('1, gap, 13);
    while (first_new_release < 0) @(negedge clk);
    wait_ticks(200);
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    if (!ended) fail($sformatf("%s: ended low after the capture end", mode));
  endtask

  // twice, twice_backlog: the count restarts twice, at 0x1BA7 and after 40 cycles of it at
  // 0x0100; the second with the crossing stalled from before the first losses until after
  // the first release of the third count, so records of all three counts are queued at once
  task automatic run_twice(input logic backlog);
    for (int p = 0; p < PORTS; p++) begin
      add_cycles(p, 10 + 3 * p, 0, LAST_GOOD - CYCLE_W'(OLD_CYCLES - 1), LAST_GOOD, 2);
      add_loss(p, LAST_GOOD, answer[p], 0);
      add_item(p, ITEM_GATE, 0, 0, '0);
      port_free[p] = 0;
      add_cycles(p, 5 + 3 * p, 1, RESTART, RESTART + 40, 2);
      add_loss(p, RESTART + 40, answer[3 - p], 1);
      add_item(p, ITEM_GATE, 0, 0, '0);
      port_free[p] = 0;
      add_cycles(p, 5 + 3 * p, 2, SECOND, SECOND + 38, 2);
    end
    end_planned = 1'b1;
    end_in_new  = 2;
    end_at      = SECOND + 30;
    expect_count(0, 1'b1, '0, LAST_GOOD, 1'b1);
    expect_count(1, 1'b1, '0, RESTART + 40, 1'b1);
    expect_count(2, 1'b1, '0, SECOND + 30, 1'b0);
    expect_marker(TAG_STOP);

    if (backlog) begin
      wait_ticks(OLD_CYCLES * 8 - 120);
      fifo_ready = 1'b0;
    end
    wait_forgotten(mode);
    open_gates('1, backlog ? 20 : gap, 13);
    while (forgets < 2 && tick < 100000) @(negedge clk);
    open_gates('1, backlog ? 20 : gap, 13);
    if (backlog) begin
      while (count_release[2] < 0) @(negedge clk);
      wait_ticks(100);
      fifo_ready = 1'b1;
    end
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    check_early(mode);
    if (!ended) fail($sformatf("%s: ended low after the capture end", mode));
  endtask

  // late_drain: port 3 is held out of the sequencer and loses its link with the others, and its
  // drain ends after the forgetting, so its loss record is written once the new count is open.
  // That record still ends the old count.
  task automatic run_late_drain();
    longint written_late;
    // Ports 0 to 2 drain in 8 core cycles and port 3 in 60, inside the drain bound, so
    // the sequencer forgets about 45 core cycles before port 3's loss record is written.
    admitted = 4'b0111;
    for (int p = 0; p < 3; p++) answer[p] = 8;
    answer[3] = 60;
    build('1, 0, 5);
    end_planned = 1'b1;
    end_in_new  = 1'b1;
    end_at      = NEW_END;
    expect_count(1'b0, 1'b1, '0, LAST_GOOD, 1'b1);
    expect_count(1'b1, 1'b1, '0, NEW_END, 1'b0);
    expect_marker(TAG_STOP);

    wait_forgotten(mode);
    if (live[3] !== 1'b1) fail("late_drain: port 3 has drained before the forgetting");
    // the new count admits every port, so its first release waits for port 3 too
    admitted = '1;
    written_late = -1;
    while (written_late < 0 && tick < forgot_at + 400) begin
      @(negedge clk);
      if (port[3].filter.insert_loss) written_late = tick;
    end
    if (written_late < forgot_at + 3)
      fail($sformatf("late_drain: port 3's loss record written at core cycle %0d, the forgetting at %0d",
                     written_late, forgot_at));
    else
      $display("late_drain: port 3's loss record written %0d core cycles after the forgetting",
               written_late - forgot_at);
    open_gates('1, gap, 13);
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    check_early(mode);
    if (!ended) fail($sformatf("%s: ended low after the capture end", mode));
  endtask

  // live: port 3 keeps its link and has no loss, and the sequencer holds it out; it sends
  // the old count with the others, and the new count once it has been released
  task automatic run_live();
    admitted = 4'b0111;
    build(4'b0111, 0, 5);
    end_planned = 1'b1;
    end_in_new  = 1'b1;
    end_at      = NEW_END;
    expect_count(1'b0, 1'b1, '0, LAST_GOOD, 1'b1);
    expect_count(1'b1, 1'b1, '0, NEW_END, 1'b0);
    expect_marker(TAG_STOP);

    wait_forgotten(mode);
    if (live[3] !== 1'b1) fail("live: port 3 is not live when the sequencer forgets");
    // Port 3 starts at RESTART + 8, and the release waits for it there. Its first record
    // reaches the merge after the merge has used the first release, since a port with no
    // loss takes the new count only then.
    new_cap = RESTART + 2;
    open_gates(4'b0111, gap, 13);
    while (first_new_release < 0) @(negedge clk);
    wait_ticks(40);
    gate_open[3] = 1'b1;
    wait_ticks(40);
    new_cap = '1;
    wait_stopped(mode, 20000);

    compare(mode, 0, 0);
    check_early(mode);
    if (!ended) fail($sformatf("%s: ended low after the capture end", mode));
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "whole";
    if (!$value$plusargs("gap=%d", gap)) gap = 400;
    if (!$value$plusargs("restart_after=%d", restart_after)) restart_after = 40;
    // the capture unit raises its end one core cycle after released_forgotten
    if (!$value$plusargs("end_delay=%d", end_delay)) end_delay = 1;
    for (int p = 0; p < PORTS; p++) begin
      items[p]         = 0;
      port_free[p]     = 0;
      next_item[p]     = 0;
      gate_base[p]     = 0;
      leave_at[p]      = -1;
      delivered[p]     = '0;
      delivered_new[p] = 1'b0;
      delivered_any[p] = 1'b0;
      answer[p]        = 8 + 20 * p;
      for (int d = 0; d < DELAY_LINE; d++) seen_any[p][d] = 1'b0;
    end

    // phase moves the whole run against the merge's 16-cycle sampling of the released cycle
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    #100;
    rst_n = 1'b1;
    wait_ticks(4 + phase);
    streaming = 1'b1;

    if      (mode == "whole")     run_whole(1'b0);
    else if (mode == "backlog")   run_whole(1'b1);
    else if (mode == "restart")   run_restart();
    else if (mode == "latch")     run_latch(1'b0);
    else if (mode == "latch_new") run_latch(1'b1);
    else if (mode == "live")      run_live();
    else if (mode == "ended")     run_ended();
    else if (mode == "twice")     run_twice(1'b0);
    else if (mode == "twice_backlog") run_twice(1'b1);
    else if (mode == "late_drain") run_late_drain();
    else fail({"unknown mode ", mode});

    for (int p = 0; p < PORTS; p++)
      if (overflows[p] != 0 || dropped[p] != 0)
        fail($sformatf("port %0d: %0d records lost to a full FIFO, %0d dropped by the budget", p,
                       overflows[p], dropped[p]));
    $display("%s: %0d items written, %0d expected, %0d forgettings, the last at core cycle %0d, first releases of the new counts at %0d and %0d",
             mode, written_count, expected_count, forgets, forgot_at, count_release[1], count_release[2]);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL (%0d)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("RESULT: FAIL");
    $finish;
  end

endmodule
