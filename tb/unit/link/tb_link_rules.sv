// Directed tests of three receiver rules: forwarding order, lock count, slip rule
`timescale 1ns/1ps
module tb_link_rules;
  import pod_pkg::*;

  localparam real CORE_HALF_NS = 20.0 / 3.0;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic [15:0] core_cycle = '0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  always @(posedge clk_core) core_cycle <= core_cycle + 16'd1;

  // prototype, stopped unless a test runs it
  logic        proto_clk = 1'b0;
  logic [39:0] proto_cycle = 40'h10_0000;
  bit          proto_run = 1'b0;

  always begin
    #100.0;
    if (proto_run) proto_clk = ~proto_clk;
  end

  always @(negedge proto_clk) proto_cycle <= proto_cycle + 40'd1;

  // transmitter, starting two bits off the word boundary
  logic       link_clk;
  logic [7:0] link_data;

  link_tx #(.PORT(0), .PPM(60.0), .LEAD_BITS(2)) tx (
    .proto_clk, .proto_cycle, .link_clk, .link_data
  );

  // device
  logic         rx_valid;
  logic         rx_pop;
  logic         rx_control;
  logic [319:0] rx_payload;
  logic [39:0]  rx_cycle;
  logic [15:0]  rx_stamp;
  logic [3:0]   rx_kind;
  logic [23:0]  rx_info;
  logic [39:0]  rx_newest_cycle;
  logic         rx_locked;
  logic         rx_resync = 1'b0;
  logic         rx_overflow;
  logic         rx_lost;
  logic [3:0]   rx_loss_reason;
  logic [39:0]  rx_last_good;
  logic         flush_request;
  logic         flush_done = 1'b0;
  logic         log_valid;
  logic [127:0] log_entry;
  logic [31:0]  losses;

  link_receiver #(.PORT(0)) dut (
    .clk_core, .rst_core_n, .rst_pll_n(rst_core_n), .core_cycle,
    .link_clk, .link_data,
    .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind,
    .rx_info, .rx_newest_cycle, .rx_locked, .rx_resync, .rx_overflow, .rx_lost,
    .rx_loss_reason, .rx_last_good, .flush_request, .flush_done, .rx_drained(1'b1),
    .log_valid, .log_entry, .log_ready(1'b1), .losses
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  // port model: takes every entry at once and answers a flush after 16 cycles
  assign rx_pop = rx_valid;

  always @(posedge clk_core)
    if (flush_request && !flush_done) begin
      repeat (16) @(posedge clk_core);
      flush_done <= 1'b1;
      @(posedge clk_core);
      flush_done <= 1'b0;
    end

  int lock_rises = 0;
  int lost_pulses = 0;
  logic [3:0] last_reason = '0;
  logic locked_before = 1'b0;

  always @(posedge clk_core) begin
    if (rx_locked && !locked_before) lock_rises++;
    locked_before <= rx_locked;
    if (rx_lost) begin
      lost_pulses++;
      last_reason = rx_loss_reason;
    end
  end

  // link resets released by the manager, one per training attempt
  int trainings = 0;

  always @(posedge dut.sclk_rst_n) trainings++;

  task automatic wait_lock(string what, real limit_ns);
    realtime start = $realtime;
    while (!rx_locked && $realtime - start < limit_ns) @(posedge clk_core);
    check(rx_locked == 1'b1, $sformatf("%s: no lock in %0.1f us", what, limit_ns / 1000.0));
  endtask

  //--------------------------------------------------------------------------
  // Forwarding order. Only idle frames arrive while the prototype is stopped. After each
  // rise of rx_resync the first control entry must be a balance frame, and every later
  // one a count frame of a pair not forwarded since the rise.

  bit episode_open = 1'b0;
  bit balance_seen = 1'b0;
  bit pair_seen [512];
  int pairs_seen = 0;
  int entries_seen = 0;
  int stray_entries = 0;

  task automatic open_episode();
    balance_seen = 1'b0;
    pairs_seen   = 0;
    entries_seen = 0;
    foreach (pair_seen[i]) pair_seen[i] = 1'b0;
    episode_open = 1'b1;
  endtask

  always @(posedge clk_core)
    if (rx_pop && rx_control) begin
      if (episode_open) entries_seen++;
      if (!episode_open) stray_entries++;
      else if (!balance_seen) begin
        check(rx_kind == IDLE_KIND_BALANCE,
              $sformatf("count frame of pair %0d forwarded before the balance frame", rx_info[17:9]));
        balance_seen = 1'b1;
      end else if (rx_kind == IDLE_KIND_BALANCE) begin
        check(1'b0, "second balance frame forwarded in one resynchronization");
      end else begin
        check(!pair_seen[rx_info[17:9]], $sformatf("pair %0d forwarded twice", rx_info[17:9]));
        pair_seen[rx_info[17:9]] = 1'b1;
        pairs_seen++;
      end
    end

  task automatic test_order();
    realtime start;
    int      at_end;

    tx.connected = 1'b1;
    wait_lock("order", 100000.0);
    #(2000.0);

    // every pair once, then nothing more while resync stays high
    open_episode();
    rx_resync = 1'b1;
    start = $realtime;
    while (pairs_seen < 512 && $realtime - start < 300000.0) @(posedge clk_core);
    check(balance_seen && pairs_seen == 512,
          $sformatf("resync 1: %0d of 512 pairs forwarded after the balance frame", pairs_seen));
    $display("%t resync 1: balance and %0d pairs in %0.1f us", $realtime, pairs_seen,
             ($realtime - start) / 1000.0);
    at_end = entries_seen;
    #(3000.0);
    check(entries_seen == at_end, $sformatf("resync 1: %0d entries after the last pair",
                                            entries_seen - at_end));
    episode_open = 1'b0;
    rx_resync    = 1'b0;

    // One entry may still be committed just after the fall, before the level crosses.
    #(2000.0);
    check(stray_entries <= 1, $sformatf("%0d control entries after rx_resync fell", stray_entries));

    // A new rise forwards the balance and every pair again.
    open_episode();
    rx_resync = 1'b1;
    start = $realtime;
    while (pairs_seen < 512 && $realtime - start < 300000.0) @(posedge clk_core);
    check(balance_seen && pairs_seen == 512,
          $sformatf("resync 2: %0d of 512 pairs forwarded after the balance frame", pairs_seen));
    $display("%t resync 2: balance and %0d pairs in %0.1f us", $realtime, pairs_seen,
             ($realtime - start) / 1000.0);
    at_end = entries_seen;
    #(2000.0);
    check(entries_seen == at_end, $sformatf("resync 2: %0d entries after the last pair",
                                            entries_seen - at_end));
    episode_open = 1'b0;
    rx_resync    = 1'b0;
    check(lost_pulses == 0, "order: link lost");
  endtask

  //--------------------------------------------------------------------------
  // Lock count. The transmitter's frames are corrupted in a fixed rhythm, one bad CRC
  // after every run of good frames. Runs of three must never lock the receiver, over
  // several training attempts. Runs of four must lock it, and the bad frame right behind
  // the run must then be a CRC loss.

  int run_length = 0;
  int frames_built = 0;

  always @(tx.word_fetched)
    if (tx.frame_position == 1) begin
      frames_built++;
      // the frame after this one closes the run
      if (run_length != 0 && frames_built % (run_length + 1) == run_length)
        tx.corrupt(0, 1, 0);
    end

  task automatic test_lock();
    int trainings_start;

    run_length = 3;
    tx.connected = 1'b1;
    #(2000.0);
    trainings_start = trainings;
    #(45000.0);
    check(lock_rises == 0, $sformatf("locked %0d times on runs of three good frames", lock_rises));
    check(trainings - trainings_start >= 2,
          $sformatf("only %0d training attempts on runs of three", trainings - trainings_start));
    $display("%t runs of three: %0d training attempts, %0d locks", $realtime,
             trainings - trainings_start, lock_rises);

    // records and both idle kinds in the runs of four
    run_length = 4;
    proto_run  = 1'b1;
    wait_lock("runs of four", 40000.0);
    #(1000.0);
    check(lost_pulses >= 1 && last_reason == 4'b0001,
          $sformatf("after lock on four good frames: %0d losses, reason %b", lost_pulses, last_reason));
    $display("%t runs of four: locked, then lost with reason %b", $realtime, last_reason);
  endtask

  //--------------------------------------------------------------------------
  // Slip rule. With the lanes low there is never a sync byte, so the receiver hunts
  // without a frame check and must ask for a slip after exactly 16 words. The request
  // comes 17 sclk cycles after the link reset is released (16 words and the request
  // register), and 25 cycles after each ALIGNWD pulse (one register, 8 settling words,
  // 16 words, one register).

  int since_reset = -1;
  int since_pulse = -1;
  logic slip_want_before = 1'b0;
  int first_slips = 0;
  int later_slips = 0;
  int first_wrong = 0;
  int later_wrong = 0;

  always @(posedge dut.sclk or negedge dut.sclk_rst_n)
    if (!dut.sclk_rst_n) begin
      since_reset      <= 0;
      since_pulse      <= -1;
      slip_want_before <= 1'b0;
    end else begin
      slip_want_before <= dut.rx.slip_want;
      if (since_reset >= 0) since_reset <= since_reset + 1;
      if (since_pulse >= 0) since_pulse <= since_pulse + 1;
      if (dut.rx.alignwd) since_pulse <= 1;
      if (dut.rx.slip_want != slip_want_before) begin
        if (since_pulse < 0) begin
          first_slips++;
          if (since_reset != 17) begin
            first_wrong++;
            check(1'b0, $sformatf("slip asked %0d cycles after the link reset, expected 17", since_reset));
          end
        end else begin
          later_slips++;
          if (since_pulse != 25) begin
            later_wrong++;
            check(1'b0, $sformatf("slip asked %0d cycles after ALIGNWD, expected 25", since_pulse));
          end
        end
        since_reset <= -1;
        since_pulse <= -1;
      end
    end

  task automatic test_slip();
    tx.lanes_dead = 1'b1;
    tx.connected  = 1'b1;
    #(40000.0);
    check(first_slips >= 2, $sformatf("%0d slips after a link reset", first_slips));
    check(later_slips >= 40, $sformatf("%0d slips after a slip", later_slips));
    check(lock_rises == 0, "locked on a stream without a sync byte");
    $display("%t %0d first slips, %0d later slips, %0d and %0d at the wrong count", $realtime,
             first_slips, later_slips, first_wrong, later_wrong);
  endtask

  //--------------------------------------------------------------------------

  initial begin
    string test;

    tx.connected = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "";
    #(1.0);
    rst_core_n = 1'b0;
    #(200.0);
    rst_core_n = 1'b1;
    #(1000.0);

    if (test == "order")     test_order();
    else if (test == "lock") test_lock();
    else if (test == "slip") test_slip();
    else check(1'b0, $sformatf("unknown test '%s' (+test=order, lock or slip)", test));

    $display("%s: %0d checks, %0d failed", test, passed + failed, failed);
    if (failed == 0 && passed > 0) $display("RESULT: PASS (%0d checks)", passed);
    else                           $display("RESULT: FAIL (%0d of %0d checks)", failed, passed + failed);
    $finish;
  end

  // watchdog
  initial begin
    #(1_000_000.0);
    $display("RESULT: FAIL (watchdog)");
    $finish;
  end

endmodule
