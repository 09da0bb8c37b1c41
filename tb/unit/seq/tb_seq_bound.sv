// Summary queues held at their bound of 11, and the stop time of a hit at the bound
`timescale 1ns/1ps
module tb_seq_bound;
  import pod_pkg::*;
  import seq_pkg::*;

  localparam real PERIOD_NS     = 40.0 / 3.0;
  localparam real AHEAD_NS      = 250.0 + 60.0 + 60.0;
  localparam real BUDGET_NS     = 1430.0;
  localparam real REQUIRED_NS   = 1500.0;
  localparam int  BOUND         = 11;
  localparam int  RECORDS       = 60;
  localparam int  HIT_FIRST     = 30;
  localparam logic [39:0] FIRST_CYCLE = 40'h00_0000_5000;

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  int now = 0;
  always @(posedge clk) now <= now + 1;

  // design under test
  logic rst_n;
  logic por_n;

  logic [PORTS-1:0]       ev_valid = '0;
  logic [CYCLE_W-1:0]     ev_cycle [PORTS];
  logic [STAMP_W-1:0]     ev_stamp [PORTS];
  logic [7:0]             ev_hit   [PORTS];

  logic [PORTS-1:0]       sum_valid;
  logic [PORTS*SUM_W-1:0] sum_data;
  logic [PORTS*8-1:0]     log_select;
  logic [PORTS-1:0]       port_live = '0;
  logic [PORTS-1:0]       port_admitted;
  logic [PORTS-1:0]       port_held_out;

  logic                   arm = 1'b0;
  logic [STEPS*STEP_BITS-1:0] steps = '0;
  logic                   armed;
  logic [1:0]             active_step;
  logic [CYCLE_W-1:0]     released_cycle;
  logic                   break_pulse;
  logic [CYCLE_W-1:0]     break_cycle;
  logic                   log_valid;
  logic [LOG_W-1:0]       log_entry;
  logic [31:0]            late_count;
  logic [31:0]            deadline_count;
  logic [31:0]            drop_count;
  logic                   stopped;
  logic                   clk_stop;

  // Icarus loses package constants in port expressions, so the kind goes through a net.
  logic [2:0] kind_b;
  assign kind_b = EV_B;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hit_collect u_collect (
      .clk              (clk),
      .rst_n            (rst_n),
      .out_valid        (ev_valid[p]),
      .out_end_of_cycle (1'b1),
      .out_cycle        (ev_cycle[p]),
      .out_stamp        (ev_stamp[p]),
      .out_trigger      (1'b0),
      .out_hit          (ev_hit[p]),
      .out_kind         (kind_b),
      .out_write        (1'b1),
      .out_id           (8'(p)),
      .out_addr         (40'h10_0000_0000),
      .out_latency      (16'd3),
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
    .trig_valid     (1'b0),
    .trig_bits      ('0),
    .trig_cycle     ('0),
    .arm            (arm),
    .disarm         (1'b0),
    .last_step      (2'd0),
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

  stop_latch u_stop_latch (
    .clk          (clk),
    .por_n        (por_n),
    .set_break    (break_pulse),
    .set_host     (1'b0),
    .release_host (1'b0),
    .stopped      (stopped),
    .clk_stop     (clk_stop)
  );

  // checks
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 20) $display("%0t FAIL %s", $time, what);
    end
  endtask

  // The bound of the sequencer design notes assumes that a summary sits in its queue from
  // its stamp until it is released, at most 76 core cycles later, while its port delivers a
  // record every 7.2 cycles. Ports 0 to 2 get exactly that, 7, 7, 7, 7 and 8 cycles apart,
  // each record stamped with the cycle its summary enters the queue, and port 3 is live but
  // silent, so every cycle waits for its deadline. Real summaries reach their queue about
  // 25 cycles or more after their stamp, so real fills stay lower.
  int record_at [RECORDS];

  initial
    for (int n = 0; n < RECORDS; n++)
      record_at[n] = 40 + (n * 36) / 5;

  int next_record = 0;
  int hit_record = -1;

  always @(posedge clk) begin
    ev_valid <= '0;
    if (rst_n && next_record < RECORDS && now == record_at[next_record]) begin
      for (int p = 0; p < 3; p++) begin
        ev_valid[p] <= 1'b1;
        ev_cycle[p] <= FIRST_CYCLE + 40'(next_record);
        ev_stamp[p] <= 16'(now + 1 + TRANSPORT_STAGES);
        ev_hit[p]   <= (p == 0 && next_record == hit_record) ? 8'h01 : 8'h00;
      end
      next_record <= next_record + 1;
    end
  end

  // fills, pushes and pops seen at the queues
  int max_fill [3] = '{0, 0, 0};
  int pushed [3] = '{0, 0, 0};
  int popped [3] = '{0, 0, 0};
  logic [39:0] next_pop [3];
  int hit_fill = -1;
  bit hit_pushed = 1'b0;
  realtime hit_stamp_ns = -1.0;
  int stamp_errors = 0;
  int order_errors = 0;

  // entries held, from pointers one bit wider than the queue address
  function automatic int held(input int write_ptr, input int read_ptr, input int bits);
    return (write_ptr - read_ptr) & ((1 << bits) - 1);
  endfunction

  function automatic int fill(input int p);
    case (p)
      0: return held(u_sequencer.g_queue[0].u_queue.write_ptr, u_sequencer.g_queue[0].u_queue.read_ptr,
                     $bits(u_sequencer.g_queue[0].u_queue.write_ptr));
      1: return held(u_sequencer.g_queue[1].u_queue.write_ptr, u_sequencer.g_queue[1].u_queue.read_ptr,
                     $bits(u_sequencer.g_queue[1].u_queue.write_ptr));
      default: return held(u_sequencer.g_queue[2].u_queue.write_ptr, u_sequencer.g_queue[2].u_queue.read_ptr,
                           $bits(u_sequencer.g_queue[2].u_queue.write_ptr));
    endcase
  endfunction

  always @(negedge clk) begin
    for (int p = 0; p < 3; p++)
      if (fill(p) > max_fill[p]) max_fill[p] = fill(p);
    if (hit_pushed) hit_fill = fill(0);
    hit_pushed = 1'b0;
  end

  always @(posedge clk)
    if (rst_n) begin
      for (int p = 0; p < 3; p++) begin
        logic [SUM_W-1:0] summary;
        logic [SUM_W-1:0] head;
        summary = sum_data[p*SUM_W +: SUM_W];
        head    = u_sequencer.head_data[p*SUM_W +: SUM_W];

        // the premise of the bound: a summary enters its queue in its stamp cycle
        if (sum_valid[p] && u_sequencer.keep[p]) begin
          pushed[p]++;
          if (summary[S_STAMP +: STAMP_W] != 16'(now)) stamp_errors++;
          // this edge ends the stamp cycle, which began a period earlier
          if (p == 0 && summary[S_HITS]) begin
            hit_pushed   = 1'b1;
            hit_stamp_ns = $realtime - PERIOD_NS;
          end
        end

        // every summary leaves once, in cycle order
        if (u_sequencer.pop[p] && u_sequencer.not_empty[p]) begin
          if (popped[p] > 0 && head[S_CYCLE +: CYCLE_W] != next_pop[p]) begin
            order_errors++;
            if (order_errors <= 5)
              check(1'b0, $sformatf("port %0d released cycle %h, expected %h", p,
                                    head[S_CYCLE +: CYCLE_W], next_pop[p]));
          end
          next_pop[p] = head[S_CYCLE +: CYCLE_W] + 40'd1;
          popped[p]++;
        end
      end
    end

  realtime stop_ns = -1.0;
  int breaks = 0;
  logic [39:0] breakpoint_cycle = '0;

  // break_cycle is valid with break_pulse only
  always @(posedge clk_stop) stop_ns = $realtime;
  always @(posedge clk)
    if (break_pulse) begin
      breaks++;
      breakpoint_cycle = break_cycle;
    end

  // scenario
  initial begin
    real stop_time;
    real pin_ns;

    if (!$value$plusargs("hit_record=%d", hit_record)) hit_record = HIT_FIRST;

    rst_n = 1'b0;
    por_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    repeat (4) @(negedge clk);

    steps[0 +: SOURCES] = 36'h1;
    steps[SOURCES +: 16] = 16'd1;
    port_live = 4'hF;
    repeat (3) @(negedge clk);
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;

    while (next_record < RECORDS || now < record_at[RECORDS - 1] + 200) @(negedge clk);

    // queues at the bound, nothing dropped, every queued summary released in order
    for (int p = 0; p < 3; p++) begin
      check(max_fill[p] == BOUND, $sformatf("port %0d queue held %0d at most, bound %0d",
                                            p, max_fill[p], BOUND));
      check(pushed[p] >= RECORDS - 3 && popped[p] == pushed[p],
            $sformatf("port %0d: %0d summaries queued, %0d released", p, pushed[p], popped[p]));
    end
    check(order_errors == 0, $sformatf("%0d releases out of order", order_errors));
    check(stamp_errors == 0, $sformatf("%0d summaries queued after their stamp cycle", stamp_errors));
    check(drop_count == 0, $sformatf("drop_count %0d", drop_count));
    check(late_count == 0, $sformatf("late_count %0d", late_count));
    check(deadline_count >= RECORDS - 5, $sformatf("%0d releases at the deadline", deadline_count));

    // The hit's summary entered a queue at the bound. Its stamp is taken at the end of the
    // third line of the stop latency budget (Budgets, Stop latency), so at the pin
    //   250 ns (transmitter, assumed) + 60 ns (cable, pins, gearing)
    //   + 60 ns (CRC, FIFO write, pointer synchronization) + T + output pad,
    // with T measured here from the start of the stamp cycle to the clk_stop register.
    // 370 ns + T must stay within the 1,430 ns that the budget gives a release at the
    // deadline, whose last line of 100 ns also holds the pad, and so under the 1.5 us of
    // the requirement. The pad itself is not simulated.
    check(hit_fill == BOUND, $sformatf("the hit's summary made the fill %0d, bound %0d", hit_fill, BOUND));
    check(breaks == 1 && breakpoint_cycle == FIRST_CYCLE + 40'(hit_record),
          $sformatf("%0d breakpoints, last at cycle %h, expected one at %h", breaks, breakpoint_cycle,
                    FIRST_CYCLE + 40'(hit_record)));
    check(stop_ns >= 0.0 && hit_stamp_ns >= 0.0, "no stop or no hit summary");
    stop_time = stop_ns - hit_stamp_ns;
    pin_ns    = AHEAD_NS + stop_time;
    check(stop_ns >= 0.0 && pin_ns <= BUDGET_NS,
          $sformatf("stop %0.1f ns after the stamp, %0.1f ns at the pin before the pad, budget %0.0f ns",
                    stop_time, pin_ns, BUDGET_NS));
    check(stop_ns >= 0.0 && pin_ns < REQUIRED_NS,
          $sformatf("%0.1f ns at the pin before the pad, requirement %0.0f ns", pin_ns, REQUIRED_NS));

    $display("tb_seq_bound: fills %0d %0d %0d, hit record %0d at fill %0d, stop %0.1f ns (%0d cycles) after the stamp, %0.1f ns at the pin before the pad",
             max_fill[0], max_fill[1], max_fill[2], hit_record, hit_fill, stop_time,
             $rtoi(stop_time / PERIOD_NS + 0.5), pin_ns);
    $display("tb_seq_bound: %0d checks, %0d errors", checks, errors);
    if (errors != 0)
      $fatal(1, "tb_seq_bound FAILED");
    $display("tb_seq_bound PASSED");
    $finish;
  end

  initial begin
    #(200_000.0);
    $fatal(1, "tb_seq_bound timed out");
  end

endmodule
