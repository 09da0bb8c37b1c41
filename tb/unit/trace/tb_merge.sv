// Merge testbench: four trace filters and the merge, the crossing to clk_sdram taken as ready
`timescale 1ns/1ps
module tb_merge;
  import pod_pkg::*;

  localparam real PERIOD = 1000.0 / 75.0;

  // A record may take this long from its release to the merge's take: the released
  // cycle the merge uses is 16 to 32 core cycles old, the filter takes a few cycles to
  // bring a record to its FIFO head, and the head register one more.
  localparam int SETTLE = 48;

  localparam int ITEM_EVENT   = 0;
  localparam int ITEM_NONE    = 1;
  localparam int ITEM_LOSS    = 2;
  localparam int ITEM_DRAINED = 3;

  string mode;
  int    errors;
  int    end_delay;
  logic  stalls;
  logic  wrong_order;
  logic  wrong_end;
  logic  loss_at_end;

  //--------------------------------------------------------------------------
  // clock, reset, core cycle count

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   tick = 0;

  always #(PERIOD / 2.0) clk = !clk;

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
  logic               end_valid = 1'b0;
  logic [CYCLE_W-1:0] end_cycle = '0;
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

  // every kind, no ID, range, mask or condition test, 2 records a cycle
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
    .released_cycle, .released_valid, .released_forgotten(1'b0),
    .end_valid, .end_cycle,
    .stop_request(1'b0), .restart_request(1'b0),
    .fifo_valid, .fifo_ready, .fifo_data, .running, .ended
  );

  //--------------------------------------------------------------------------
  // schedules: what each port core sends and when, and the expected records

  typedef struct {
    int                 at;
    int                 kind;
    logic [CYCLE_W-1:0] cycle;
    logic               end_of_cycle;
    int                 index;
    logic [ID_W-1:0]    id;
    logic [ADDR_W-1:0]  addr;
    logic [7:0]         len;
    logic [2:0]         size;
    logic [1:0]         burst;
  } item_t;

  typedef struct {
    logic [CYCLE_W-1:0] cycle;
    int                 port;
    int                 position;
    logic [127:0]       record;
    int                 sent;
  } expect_t;

  item_t   items [PORTS][$];
  expect_t records [$];
  int      order [$];
  int      position [PORTS];
  int      port_free [PORTS];

  // Release cap: released_cycle never passes it. A forced cap is released at once, as a
  // sequencer does that gives up waiting for a port, whose records then come late.
  typedef struct {
    int                 at;
    logic [CYCLE_W-1:0] cap;
    logic               ahead;
  } cap_t;

  cap_t               caps [$];
  logic [CYCLE_W-1:0] release_cap = '1;
  logic               release_ahead = 1'b0;
  int                 end_time = -1;
  logic [CYCLE_W-1:0] end_at = '0;
  logic [PORTS-1:0]   live = '1;

  // Trace record table: kind, port, cycle, ID, and for AR address, length, size, burst
  function automatic logic [127:0] ar_record(input int p, input item_t item);
    return {22'd0, item.burst, item.size, item.len, item.addr, item.id, item.cycle, 2'(p), 3'd4};
  endfunction

  function automatic logic [127:0] loss_record(input int p, input logic [CYCLE_W-1:0] last_good);
    return {31'd0, 4'b1000, last_good, 8'd0, last_good, 2'(p), 3'd7};
  endfunction

  // events of one prototype cycle, back to back from `start`, or a NONE event when there
  // are none
  task automatic send_cycle(input int p, input int start, input logic [CYCLE_W-1:0] cycle,
                            input int count);
    item_t   item;
    expect_t want;
    int      at;

    at = start > port_free[p] ? start : port_free[p];
    for (int e = 0; e < (count == 0 ? 1 : count); e++) begin
      item              = '{default: '0};
      item.at           = at;
      item.kind         = count == 0 ? ITEM_NONE : ITEM_EVENT;
      item.cycle        = cycle;
      item.end_of_cycle = e == (count == 0 ? 0 : count - 1);
      item.id           = 8'($urandom);
      item.addr         = {2'(p), 6'd0, 32'(position[p])};
      item.len          = 8'($urandom);
      item.size         = 3'($urandom);
      item.burst        = 2'($urandom_range(2));
      item.index        = records.size();
      if (count != 0) begin
        want.cycle    = cycle;
        want.port     = p;
        want.position = position[p]++;
        want.record   = ar_record(p, item);
        want.sent     = -1;
        records.push_back(want);
      end else begin
        item.index = -1;
      end
      items[p].push_back(item);
      at++;
    end
    port_free[p] = at;
  endtask

  // a loss, answered by the port core `answer` core cycles later
  task automatic send_loss(input int p, input logic [CYCLE_W-1:0] last_good, input int answer);
    item_t   item;
    expect_t want;

    item          = '{default: '0};
    item.at       = port_free[p] + 2;
    item.kind     = ITEM_LOSS;
    item.cycle    = last_good;
    item.index    = records.size();
    items[p].push_back(item);
    want.cycle    = last_good;
    want.port     = p;
    want.position = position[p]++;
    want.record   = loss_record(p, last_good);
    want.sent     = -1;
    records.push_back(want);
    item.at  = item.at + answer;
    item.kind  = ITEM_DRAINED;
    item.index = -1;
    items[p].push_back(item);
    port_free[p] = item.at + 1;
  endtask

  //--------------------------------------------------------------------------
  // port cores and a stand-in for the sequencer, on the falling edge

  int                 next_item [PORTS];
  logic [CYCLE_W-1:0] done_cycle [PORTS];
  logic [PORTS-1:0]   done_seen = '0;
  int                 leave_at [PORTS];
  logic [CYCLE_W-1:0] release_pipe [3];
  logic [2:0]         release_ok = '0;
  logic               streaming = 1'b0;
  int                 cap_lifted = -1;
  int                 cap_records = 0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      next_item[p]  = 0;
      done_cycle[p] = '0;
      leave_at[p]   = -1;
      position[p]   = 0;
      port_free[p]  = 0;
    end

  always @(negedge clk) begin
    logic [CYCLE_W-1:0] lowest;
    logic               any;

    out_valid    = '0;
    loss_valid   = '0;
    loss_drained = '0;

    if (streaming) begin
      tick++;

      while (caps.size() != 0 && caps[0].at <= tick) begin
        if (caps[0].cap == '1) cap_lifted = tick;
        release_cap   = caps[0].cap;
        release_ahead = caps[0].ahead;
        void'(caps.pop_front());
      end
      if (end_time >= 0 && tick >= end_time && !end_valid) begin
        end_valid = 1'b1;
        end_cycle = end_at;
      end

      for (int p = 0; p < PORTS; p++) begin
        if (leave_at[p] >= 0 && tick >= leave_at[p]) live[p] = 1'b0;
        if (next_item[p] < items[p].size() && items[p][next_item[p]].at <= tick) begin
          item_t item;
          item = items[p][next_item[p]];
          next_item[p]++;
          case (item.kind)
            ITEM_EVENT, ITEM_NONE: begin
              out_valid[p] = 1'b1;
              out_cycle[p] = item.cycle;
              out_kind[p]  = item.kind == ITEM_EVENT ? EV_AR : EV_NONE;
              out_id[p]    = item.id;
              out_addr[p]  = item.addr;
              out_len[p]   = item.len;
              out_size[p]  = item.size;
              out_burst[p] = item.burst;
              if (item.end_of_cycle) begin
                done_cycle[p] = item.cycle;
                done_seen[p]  = 1'b1;
              end
            end
            ITEM_LOSS: begin
              loss_valid[p]     = 1'b1;
              loss_last_good[p] = item.cycle;
            end
            default: begin
              loss_drained[p] = 1'b1;
              // the port leaves the live set 4 cycles after loss_drained
              leave_at[p]     = tick + 4;
            end
          endcase
          if (item.index >= 0) records[item.index].sent = tick;
        end
      end

      // released: the oldest cycle every live port has finished, under the cap
      any    = 1'b0;
      lowest = '0;
      for (int p = 0; p < PORTS; p++)
        if (live[p] && (!any || done_cycle[p] < lowest)) begin
          lowest = done_cycle[p];
          any    = 1'b1;
        end
      if (any && (lowest > release_cap || release_ahead)) lowest = release_cap;
      if ((done_seen & live) == live && any && (!release_ok[0] || lowest > release_pipe[0])) begin
        release_pipe[0] = lowest;
        release_ok[0]   = 1'b1;
      end
      released_cycle  = release_pipe[2];
      released_valid  = release_ok[2];
      release_pipe[2] = release_pipe[1];
      release_pipe[1] = release_pipe[0];
      release_ok[2:1] = release_ok[1:0];

      if (stalls) fifo_ready = $urandom_range(3) != 0;
    end
  end

  //--------------------------------------------------------------------------
  // merge output and FIFO fill, on the rising edge

  logic [129:0] taken [$];
  int           taken_time [$];
  int           in_flight;
  int           peak_fill;
  int           empty_cycles;

  initial begin
    in_flight       = 0;
    peak_fill       = 0;
    empty_cycles = 0;
  end

  // The fill is the records sent and not yet taken, in the filter, its FIFO and the
  // head register. It walks the whole list, so it is sampled every 16 cycles. Port 0's
  // FIFO counts as run empty in every cycle in which its head is empty while the port
  // still sends.
  always @(posedge clk)
    if (rst_n) begin
      if (fifo_valid && fifo_ready) begin
        taken.push_back(fifo_data);
        taken_time.push_back(tick);
      end
      if (streaming && tick % 16 == 0) begin
        in_flight = -taken.size();
        foreach (records[i])
          if (records[i].sent >= 0) in_flight++;
        if (in_flight > peak_fill) peak_fill = in_flight;
      end
      if (streaming && !head_valid[0] && next_item[0] != 0 && next_item[0] < items[0].size())
        empty_cycles++;
    end

  //--------------------------------------------------------------------------
  // cases

  // One port alone, every record its own prototype cycle. 480 records wait unreleased
  // and fill the FIFO close to its 512 places, then the port sends slower, faster and
  // at the take rate, so the FIFO runs near full and drains. In three stretches the
  // release runs ahead of the port, so each record leaves as soon as it reaches the
  // merge and the FIFO runs near empty: one record every 4 cycles, every 1 to 5 cycles
  // at random, and one every 2 cycles, the take rate. With stalls the crossing takes
  // about three records in four, so the port sends a little slower.
  task automatic build_rate();
    localparam int STRETCHES = 8;

    int                 at;
    logic [CYCLE_W-1:0] cycle;
    int                 spacing [STRETCHES];
    int                 count [STRETCHES];
    logic               ahead [STRETCHES];
    int                 gap;

    live    = 4'b0001;
    spacing = '{1, 3, 4, 1, 2, 3, 0, 2};
    ahead   = '{0, 0, 1, 0, 0, 0, 1, 1};
    count   = stalls ? '{360, 1000, 600, 300, 600, 1000, 800, 400}
                     : '{480, 1000, 600, 700, 600, 1000, 800, 400};
    at      = 10;
    cycle   = 40'h10_0000;
    caps.push_back('{0, cycle - 1, 0});
    for (int s = 0; s < STRETCHES; s++) begin
      if (ahead[s]) caps.push_back('{at, cycle + 40'(count[s] - 1), 1});
      else if (s > 0 && ahead[s - 1]) caps.push_back('{at, '1, 0});
      for (int i = 0; i < count[s]; i++) begin
        send_cycle(0, at, cycle, 1);
        cycle++;
        gap = spacing[s] != 0 ? spacing[s] : $urandom_range(5, 1);
        if (stalls && s != 0) gap++;
        at = port_free[0] - 1 + gap;
        if (s == 0 && i == count[s] - 1) begin
          cap_records = count[s];
          caps.push_back('{at + 40, '1, 0});
        end
      end
    end
  endtask

  // Four ports with the same cycles, 0 to 2 records each, a few core cycles apart. The
  // release stops twice for a while, so every head register holds records of equal
  // cycles.
  task automatic build_ties();
    logic [CYCLE_W-1:0] first;
    int                 skew [PORTS];

    skew  = '{0, 3, 7, 10};
    first = 40'h20_0000;
    for (int c = 0; c < 400; c++)
      for (int p = 0; p < PORTS; p++)
        send_cycle(p, 10 + 12 * c + skew[p], first + 40'(c), $urandom_range(2));
    caps.push_back('{0, first + 40, 0});
    caps.push_back('{10 + 12 * 75, '1, 0});
    caps.push_back('{10 + 12 * 200, first + 200, 0});
    caps.push_back('{10 + 12 * 260, '1, 0});
  endtask

  // A capture end at cycle E while the FIFOs and head registers hold records on both
  // sides of it. Port 1 loses its link after cycle E - 1, whose loss belongs to the
  // capture, and port 2 after E, whose loss does not. The release stops at E - 10 while
  // the ports run 30 cycles past E, then moves to E, and the end comes end_delay core
  // cycles later, before any cycle after E is released.
  task automatic build_end(output logic [CYCLE_W-1:0] end_point);
    logic [CYCLE_W-1:0] first;
    logic [CYCLE_W-1:0] capture;
    int                 skew [PORTS];
    int                 last;

    skew    = '{0, 3, 7, 10};
    first   = 40'h30_0000;
    capture = first + 60;
    for (int c = 0; c < 120; c++)
      for (int p = 0; p < PORTS; p++) begin
        if (p == 1 && first + 40'(c) >= capture) continue;
        if (p == 2 && loss_at_end && first + 40'(c) > capture) continue;
        send_cycle(p, 10 + 12 * c + skew[p], first + 40'(c), $urandom_range(2));
        if (p == 1 && first + 40'(c) == capture - 1) send_loss(1, capture - 1, 8);
        if (p == 2 && loss_at_end && first + 40'(c) == capture) send_loss(2, capture, 8);
      end
    last = 10 + 12 * 90;
    caps.push_back('{0, capture - 10, 0});
    caps.push_back('{last, capture, 0});
    caps.push_back('{last + end_delay + 1, '1, 0});
    end_time  = last + end_delay;
    end_at    = capture;
    end_point = capture;
  endtask

  //--------------------------------------------------------------------------
  // checks

  function automatic logic [63:0] order_key(input expect_t want);
    return {want.cycle[39:0], 2'(want.port), 22'(want.position)};
  endfunction

  task automatic check_records(input int count);
    int shown;

    if (taken.size() < count) begin
      errors++;
      $display("FAIL %0d records taken, %0d expected", taken.size(), count);
    end
    shown = 0;
    for (int i = 0; i < taken.size(); i++) begin
      if (i >= count) break;
      if (taken[i] !== {2'b00, records[order[i]].record}) begin
        errors++;
        if (shown < 8)
          $display("FAIL record %0d: %033h, expected %032h (port %0d, cycle %010h)", i, taken[i],
                   records[order[i]].record, records[order[i]].port, records[order[i]].cycle);
        shown++;
      end
    end
  endtask

  // One take every second core cycle: a record whose release lies SETTLE cycles before
  // the take of the record ahead of it leaves exactly two cycles after that take.
  task automatic check_rate();
    int checked;
    int slow;
    int available;

    checked = 0;
    slow    = 0;
    for (int i = 0; i + 1 < taken.size() && i + 1 < records.size(); i++) begin
      available = records[order[i + 1]].sent;
      if (i + 1 < cap_records && cap_lifted > available) available = cap_lifted;
      if (available + SETTLE <= taken_time[i]) begin
        checked++;
        if (taken_time[i + 1] != taken_time[i] + 2) begin
          slow++;
          if (slow <= 4)
            $display("FAIL record %0d left %0d cycles after the one before, with %0d records waiting",
                     i + 1, taken_time[i + 1] - taken_time[i], records.size() - i - 1);
        end
      end
    end
    $display("rate: %0d of %0d takes checked against the record before, %0d late", checked,
             taken.size(), slow);
    errors += slow;
    if (checked < 2000) begin
      errors++;
      $display("FAIL only %0d takes had a waiting record, the case needs 2000", checked);
    end
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin
    int                 count;
    int                 ties;
    logic [CYCLE_W-1:0] capture;
    int                 swap;
    int                 held;

    errors      = 0;
    stalls      = $test$plusargs("stalls");
    wrong_order = $test$plusargs("wrong_order");
    wrong_end   = $test$plusargs("wrong_end");
    loss_at_end = !$test$plusargs("no_loss_at_end");
    if (!$value$plusargs("end_delay=%d", end_delay)) end_delay = 0;
    if (!$value$plusargs("mode=%s", mode)) mode = "rate";
    void'($urandom(17));

    if (mode == "rate") build_rate();
    else if (mode == "ties") build_ties();
    else if (mode == "end") build_end(capture);
    else begin
      $display("FAIL unknown mode %s", mode);
      $finish;
    end

    // expected order: cycle, port, position in the port's stream
    foreach (records[i]) order.push_back(i);
    order.sort() with (order_key(records[item]));
    count = records.size();
    if (mode == "end") begin
      count = 0;
      foreach (records[i])
        if (records[i].cycle < capture ||
            (records[i].cycle == capture && records[i].record[2:0] != 3'd7))
          count++;
    end

    ties = 0;
    for (int i = 0; i + 1 < count; i++)
      if (records[order[i]].cycle == records[order[i + 1]].cycle &&
          records[order[i]].port != records[order[i + 1]].port)
        ties++;

    // the twins: two records of one cycle from different ports swapped, or the stop
    // marker expected one record early
    if (wrong_order)
      for (int i = 0; i + 1 < count; i++)
        if (records[order[i]].cycle == records[order[i + 1]].cycle &&
            records[order[i]].port != records[order[i + 1]].port) begin
          swap         = order[i];
          order[i]     = order[i + 1];
          order[i + 1] = swap;
          break;
        end
    if (wrong_end) count--;

    #100;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    streaming = 1'b1;

    // until every item is sent and the merge has been quiet for 400 cycles, or more
    // records have left than were sent
    begin
      int quiet;
      int last_size;
      quiet     = 0;
      last_size = 0;
      while (quiet < 400 && taken.size() <= records.size() + 1) begin
        @(posedge clk);
        quiet = taken.size() == last_size ? quiet + 1 : 0;
        last_size = taken.size();
        for (int p = 0; p < PORTS; p++)
          if (next_item[p] < items[p].size()) quiet = 0;
      end
      if (quiet < 400) begin
        errors++;
        $display("FAIL %0d records left the merge, more than the %0d sent", taken.size(),
                 records.size());
      end
    end

    // A cycle's records leave only once a later cycle is released, so without a capture
    // end the records of the last released cycle stay in the head registers.
    held = 0;
    if (mode != "end") begin
      foreach (records[i])
        if (!released_valid || !(records[i].cycle < released_cycle)) held++;
      count -= held;
    end

    check_records(count);
    if (mode == "rate" && !stalls) check_rate();

    if (mode == "end") begin
      if (taken.size() != count + 1 || taken[taken.size() - 1] !== {2'b01, 128'd0}) begin
        errors++;
        $display("FAIL %0d items after the capture end at cycle %010h, expected %0d records and the stop marker; last %033h",
                 taken.size(), capture, count, taken.size() != 0 ? taken[taken.size() - 1] : '0);
      end
      if (!ended || running) begin
        errors++;
        $display("FAIL ended %0d running %0d after the capture end", ended, running);
      end
    end else if (taken.size() != count) begin
      errors++;
      $display("FAIL %0d records taken, %0d expected", taken.size(), count);
    end

    for (int p = 0; p < PORTS; p++)
      if (overflows[p] != 0 || dropped[p] != 0) begin
        errors++;
        $display("FAIL port %0d: %0d records lost to a full FIFO, %0d dropped by the budget", p,
                 overflows[p], dropped[p]);
      end

    $display("case %s: %0d records expected, %0d taken, %0d adjacent pairs tied on cycle, %0d held with the last released cycle %010h",
             mode, count, taken.size(), ties, held, released_cycle);
    $display("fill: peak %0d records in the port, its FIFO head empty in %0d cycles while sending",
             peak_fill, empty_cycles);
    if (mode == "rate" && (peak_fill < cap_records || empty_cycles < 1000)) begin
      errors++;
      $display("FAIL the FIFO did not run both near full and near empty");
    end
    if (mode == "ties" && ties < 200) begin
      errors++;
      $display("FAIL only %0d tied pairs", ties);
    end

    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
