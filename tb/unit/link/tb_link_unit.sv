// Link unit testbench: lock, records, faults, cable pulls and overflow at the pins
`timescale 1ns/1ps
module tb_link_unit;
  import pod_pkg::*;
  import link_source_pkg::*;

  localparam real CORE_HALF_NS   = 20.0 / 3.0;
  localparam real LOCK_LIMIT_NS  = 100000.0;
  localparam int  FLUSH_CYCLES   = 512;

  // clocks and resets
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic [15:0] core_cycle = '0;

  always #(CORE_HALF_NS) clk_core = ~clk_core;

  always @(posedge clk_core) core_cycle <= core_cycle + 16'd1;

  // transmitter
  logic       link_clk;
  logic [7:0] link_data;

  link_source #(.PPM(100.0)) source (.link_clk, .link_data);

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
  logic         rx_resync;
  logic         rx_overflow;
  logic         rx_lost;
  logic [3:0]   rx_loss_reason;
  logic [39:0]  rx_last_good;
  logic         flush_request;
  logic         flush_done;
  logic         log_valid;
  logic [127:0] log_entry;
  logic         log_ready;
  logic [31:0]  losses;

  link_receiver #(.PORT(2)) dut (
    .clk_core, .rst_core_n, .rst_pll_n(rst_core_n), .core_cycle,
    .link_clk, .link_data,
    .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind,
    .rx_info, .rx_newest_cycle, .rx_locked, .rx_resync, .rx_overflow, .rx_lost,
    .rx_loss_reason, .rx_last_good, .flush_request, .flush_done, .rx_drained(1'b1),
    .log_valid, .log_entry, .log_ready, .losses
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  // port model: pops at a random rate, stalls on request, or lets each head wait
  logic   port_ready = 1'b0;
  bit     stall = 1'b0;
  bit     stall_gap = 1'b0;
  bit     slow_pop = 1'b0;
  int     ready_percent = 60;
  int     head_age = 0;

  assign rx_pop = rx_valid && port_ready;

  always @(posedge clk_core) begin
    head_age = (rx_valid && !rx_pop) ? head_age + 1 : 0;
    port_ready <= !stall && (slow_pop ? head_age >= 6 : $urandom_range(99) < ready_percent);
  end

  // popped entries
  longint  last_popped = -1;
  bit      epoch_record = 1'b0;
  bit      gap_seen = 1'b0;
  int      records_popped = 0;
  int      controls_popped = 0;
  int      overflows = 0;
  longint  gap_after = -1;
  logic [15:0] last_stamp = '0;
  realtime resync_fell = 0.0;

  // resync forwarding order: the balance frame first, then each pair's count frame once
  bit order_run = 1'b0;
  bit order_balance_due = 1'b0;
  bit order_seen [512];
  int order_counts = 0;

  task automatic order_episode(bit clear_pairs);
    order_balance_due = 1'b1;
    order_counts = 0;
    if (clear_pairs)
      foreach (order_seen[i]) order_seen[i] = 1'b0;
  endtask

  // entries the port takes after a stall before the overflow pulse: the FIFO's cap
  int     pops_after_stall = -1;
  bit     stalled = 1'b0;

  always @(posedge clk_core) begin
    if (stall) begin
      stalled = 1'b1;
      pops_after_stall = 0;
    end
    if (rx_overflow) begin
      overflows++;
      gap_seen = 1'b1;
      gap_after = last_popped;
      if (stalled)
        check(pops_after_stall == FIFO_CAP,
              $sformatf("%0d entries ahead of the overflow, expected %0d", pops_after_stall, FIFO_CAP));
      stalled = 1'b0;
    end
    if (rx_pop && stalled && !stall) pops_after_stall++;

    if (rx_valid && !rx_control && epoch_record && !stall_gap)
      check(rx_newest_cycle >= rx_cycle, "newest cycle behind the head record");

    if (rx_pop) begin
      check(16'(core_cycle - rx_stamp) < 16'd2000, "stamp not recent");
      check(16'(rx_stamp - last_stamp) < 16'h8000, "stamps out of order");
      last_stamp = rx_stamp;

      if (rx_control) begin
        controls_popped++;
        check(rx_kind == 4'd0 || rx_kind == 4'd1, "control entry of a reserved kind");
        check(source.idle_was_sent({rx_kind, rx_info}), "control entry never sent");
        check(rx_resync || ($realtime - resync_fell) < 500.0, "control entry long after resync fell");
        if (order_run) begin
          if (order_balance_due)
            check(rx_kind == IDLE_KIND_BALANCE, "count frame forwarded before the balance frame");
          else if (rx_kind == IDLE_KIND_BALANCE)
            check(1'b0, "second balance frame forwarded");
          else begin
            check(!order_seen[rx_info[17:9]], $sformatf("pair %0d forwarded twice", rx_info[17:9]));
            order_seen[rx_info[17:9]] = 1'b1;
            order_counts++;
          end
          order_balance_due = 1'b0;
        end else if (rx_kind == 4'd0 && rx_resync) begin
          rx_resync <= 1'b0;
          resync_fell = $realtime;
        end
      end else begin
        records_popped++;
        check(source.was_sent(longint'(rx_cycle)), $sformatf("record %0d never sent", rx_cycle));
        if (source.was_sent(longint'(rx_cycle))) begin
          check(source.sent_good[rx_cycle[13:0]], $sformatf("record %0d was sent corrupted", rx_cycle));
          check(source.sent_payload[rx_cycle[13:0]] == rx_payload,
                $sformatf("record %0d payload differs", rx_cycle));
        end
        if (epoch_record && !gap_seen)
          check(longint'(rx_cycle) == last_popped + 1,
                $sformatf("record %0d follows %0d", rx_cycle, last_popped));
        if (gap_seen) begin
          check(longint'(rx_cycle) > last_popped + 1, "overflow marker without a gap");
          stall_gap = 1'b0;
        end
        gap_seen     = 1'b0;
        epoch_record = 1'b1;
        last_popped  = longint'(rx_cycle);
      end
    end
  end

  // no unknown control output once the core reset has been applied
  bit reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) reset_seen = 1'b1;
    if (reset_seen && (^{rx_valid, rx_locked, rx_overflow, rx_lost, flush_request,
                         log_valid, losses, rx_newest_cycle}) === 1'bx)
      check(1'b0, $sformatf("unknown control output after reset: %b %b %b %b %b %b %h %h", rx_valid, rx_locked, rx_overflow, rx_lost, flush_request, log_valid, losses, rx_newest_cycle));
  end

  // one control entry at most in the FIFO
  int controls_queued = 0;

  always @(posedge dut.sclk)
    if (dut.fifo.commit_control) controls_queued++;

  always @(posedge clk_core) begin
    if (rx_pop && rx_control) controls_queued--;
    if (dut.fifo_clear) controls_queued = 0;
    if (controls_queued > 1) begin
      check(1'b0, "two control entries queued");
      controls_queued = 1;
    end
  end

  // The receiver reads its map of forwarded pairs in two steps and writes it a cycle
  // late. Wherever the answer decides a commit, it must match a map written at the
  // check stage.
  bit reference_map [512];
  int lookups_checked = 0;

  always @(posedge dut.sclk) begin
    if (dut.rx.accept && !dut.rx.gap_pending && !dut.rx.check_record && dut.rx.resync_s &&
        dut.rx.resync_seen && !dut.control_queued && !dut.fifo_full && dut.rx.balance_sent &&
        dut.rx.check_kind == IDLE_KIND_COUNT) begin
      lookups_checked++;
      if (dut.rx.pair_fresh == reference_map[dut.rx.idle_pair])
        check(1'b0, $sformatf("map lookup for pair %0d differs", dut.rx.idle_pair));
    end

    if (dut.sclk_rst_n !== 1'b1 || (dut.rx.resync_s && !dut.rx.resync_seen))
      foreach (reference_map[i]) reference_map[i] = 1'b0;
    else if (dut.rx.take_control && dut.rx.check_kind == IDLE_KIND_COUNT)
      reference_map[dut.rx.idle_pair] = 1'b1;
  end

  // Gray pointers step by one code per clock, except across a reset or clear
  logic [3:0] previous_rd_gray = '0;
  logic [3:0] previous_wr_gray = '0;
  bit         rd_side_steady = 1'b0;
  bit         wr_side_steady = 1'b0;
  int         gray_faults = 0;

  function automatic bit several_bits(logic [3:0] change);
    return (change & (change - 4'd1)) != 4'd0;
  endfunction

  always @(posedge clk_core) begin
    if (rd_side_steady && rst_core_n === 1'b1 && !dut.fifo_clear &&
        several_bits(dut.fifo.rd_gray ^ previous_rd_gray)) begin
      gray_faults++;
      if (gray_faults <= 4)
        check(1'b0, $sformatf("read pointer Gray code %b after %b", dut.fifo.rd_gray, previous_rd_gray));
    end
    previous_rd_gray = dut.fifo.rd_gray;
    rd_side_steady   = rst_core_n === 1'b1 && !dut.fifo_clear;
  end

  always @(posedge dut.sclk) begin
    if (wr_side_steady && dut.sclk_rst_n === 1'b1 &&
        several_bits(dut.fifo.wr_gray ^ previous_wr_gray)) begin
      gray_faults++;
      if (gray_faults <= 4)
        check(1'b0, $sformatf("write pointer Gray code %b after %b", dut.fifo.wr_gray, previous_wr_gray));
    end
    previous_wr_gray = dut.fifo.wr_gray;
    wr_side_steady   = dut.sclk_rst_n === 1'b1;
  end

  // flush and log
  int     flushes = 0;
  int     logs = 0;
  logic [127:0] last_log;

  int pops_in_flush = 0;

  always @(posedge clk_core)
    if (flush_request && rx_pop) pops_in_flush++;

  initial begin
    flush_done = 1'b0;
    forever begin
      @(posedge clk_core);
      if (flush_request) begin
        check(!rx_valid, "flush requested before the FIFO drained");
        pops_in_flush = 0;
        repeat (FLUSH_CYCLES) @(posedge clk_core);
        check(pops_in_flush == 0, $sformatf("%0d entries arrived during the flush", pops_in_flush));
        flush_done <= 1'b1;
        @(posedge clk_core);
        flush_done <= 1'b0;
        flushes++;
        rx_resync <= 1'b1;
        epoch_record = 1'b0;
        @(posedge clk_core);
      end
    end
  end

  always @(posedge clk_core) begin
    log_ready <= $urandom_range(3) != 0;
    if (log_valid && log_ready) begin
      logs++;
      last_log = log_entry;
    end
  end

  // losses
  int      lost_pulses = 0;
  logic [3:0]  lost_reason;
  logic [39:0] lost_last_good;

  always @(posedge clk_core)
    if (rx_lost) begin
      lost_pulses++;
      lost_reason    = rx_loss_reason;
      lost_last_good = rx_last_good;
    end

  // scenario helpers
  task automatic wait_lock(string what, real from);
    realtime took;
    for (int i = 0; i < int'(LOCK_LIMIT_NS / 13.0) && !rx_locked; i++) @(posedge clk_core);
    took = $realtime - from;
    check(rx_locked == 1'b1, {what, ": no lock"});
    if (rx_locked) begin
      check(took < LOCK_LIMIT_NS, $sformatf("%s: lock took %0.1f us", what, took / 1000.0));
      $display("%t %s: locked after %0.2f us", $realtime, what, took / 1000.0);
    end
  endtask

  task automatic run_for(real duration, int min_records);
    int start_count = records_popped;
    #(duration);
    check(records_popped - start_count >= min_records,
          $sformatf("only %0d records in %0.1f us", records_popped - start_count, duration / 1000.0));
  endtask

  task automatic expect_loss(string what, logic [3:0] reason, bit from_reconnect);
    int      pulses = lost_pulses;
    int      logged = logs;
    realtime start;

    for (int i = 0; i < 4000 && lost_pulses == pulses; i++) @(posedge clk_core);
    check(lost_pulses == pulses + 1, {what, ": no loss reported"});
    check(lost_reason == reason, $sformatf("%s: reason %b, expected %b", what, lost_reason, reason));
    start = $realtime;

    for (int i = 0; i < 4000 && logs == logged; i++) @(posedge clk_core);
    check(logs == logged + 1, {what, ": loss not logged"});
    check(last_log[3:0] == LOG_LOSS && last_log[5:4] == 2'd2, {what, ": log type or port"});
    check(last_log[117:114] == reason, {what, ": logged reason"});
    check(last_log[57:18] == 40'(source.fault_before),
          $sformatf("%s: logged last good %0d, last whole record sent %0d",
                    what, last_log[57:18], source.fault_before));
    check(last_popped == source.fault_before,
          $sformatf("%s: last record drained %0d, last whole record sent %0d",
                    what, last_popped, source.fault_before));
    check(lost_last_good == last_log[57:18], {what, ": rx_last_good differs from the log"});

    if (from_reconnect) begin
      wait (source.connected);
      start = source.reconnect_time;
    end
    wait_lock(what, start);
  endtask

  // scenario
  realtime order_start;

  initial begin
    rx_resync = 1'b1;
    log_ready = 1'b1;

    if ($test$plusargs("wrong_crc")) source.wrong_crc = 1'b1;

    // power-up, reset edge after time zero so every reset synchronizer sees it
    #(1.0);
    rst_core_n = 1'b0;
    #(200.0);
    rst_core_n = 1'b1;
    #(1000.0);
    source.connected = 1'b1;
    wait_lock("start", $realtime);
    run_for(20000.0, 150);
    check(controls_popped > 0, "no control entry while resynchronizing");

    // bit error in a record
    source.fault = FLIP_BIT;
    expect_loss("crc", 4'b0001, 1'b0);
    run_for(10000.0, 60);

    // cycle number out of sequence
    source.fault = SKIP_CYCLE;
    expect_loss("cycle", 4'b0010, 1'b0);
    run_for(10000.0, 60);

    // reserved idle kind
    source.fault = RESERVED_KIND;
    expect_loss("idle kind", 4'b0100, 1'b0);
    run_for(10000.0, 60);

    // sync byte lost
    source.fault = BAD_SYNC;
    expect_loss("sync", 4'b0100, 1'b0);
    run_for(10000.0, 60);

    // cable pulled inside a record frame
    source.pull_word = 6;
    source.pull_ns   = 5000.0;
    source.fault     = PULL;
    expect_loss("pull", 4'b1000, 1'b1);
    run_for(10000.0, 60);

    // stopped prototype: idle frames only, cable pulled and relocked
    source.proto_run = 1'b0;
    #(3000.0);
    source.fault_before = source.last_whole;
    source.pull_ns = 3000.0;
    fork
      source.cable_out();
    join_none
    expect_loss("pull while stopped", 4'b1000, 1'b1);
    source.proto_run = 1'b1;
    run_for(10000.0, 60);

    // drifting clock and a slow prototype
    source.drift_ppm = 150.0;
    source.proto_ns  = 1000.0;
    run_for(20000.0, 15);
    source.proto_ns  = 100.0;
    run_for(10000.0, 60);

    // port stalls until the FIFO overflows; the newest cycle skips the gap
    stall     = 1'b1;
    stall_gap = 1'b1;
    #(3000.0);

    // The port then takes each entry only once the next one is staged, so the last
    // record ahead of the gap marker is popped while the marker waits behind it. The
    // prototype runs at half speed meanwhile, so that the FIFO drains.
    source.proto_ns = 200.0;
    slow_pop = 1'b1;
    stall    = 1'b0;
    #(3000.0);
    slow_pop = 1'b0;
    source.proto_ns = 100.0;
    check(overflows == 1, $sformatf("%0d overflow pulses after the stall", overflows));
    run_for(10000.0, 60);

    check(losses == 32'd6, $sformatf("LOSSES %0d, expected 6", losses));
    check(flushes == 6, $sformatf("%0d flushes, expected 6", flushes));

    // core reset alone in mid-traffic: nothing shown in the first cycle after it
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1'b1;
    @(posedge clk_core);
    check(!rx_valid && !rx_locked && losses == 0, "state left over after the core reset");
    epoch_record = 1'b0;
    rx_resync    = 1'b1;
    wait_lock("core reset", $realtime);
    run_for(10000.0, 60);

    // resync forwarding order, prototype stopped so that only idle frames arrive
    source.proto_run = 1'b0;
    wait (!rx_resync);
    #(2000.0);
    order_run = 1'b1;
    order_episode(1'b1);
    rx_resync = 1'b1;
    order_start = $realtime;
    for (int i = 0; i < 60000 && order_counts < 512; i++) @(posedge clk_core);
    check(order_counts == 512, $sformatf("%0d of 512 pairs forwarded", order_counts));
    $display("%t resync: all pairs forwarded after %0.1f us", $realtime,
             ($realtime - order_start) / 1000.0);
    #(2000.0);
    rx_resync = 1'b0;
    resync_fell = $realtime;
    #(2000.0);

    // Each new resync clears the map, so pairs of the last one are forwarded again.
    // Short resyncs put the rise at many phases of the idle frames.
    for (int episode = 0; episode < 8; episode++) begin
      order_episode(!$test$plusargs("wrong_order"));
      rx_resync = 1'b1;
      #(2000.0 + $urandom_range(100));
      check(order_counts >= 4, $sformatf("%0d pairs forwarded again in 2 us", order_counts));
      rx_resync = 1'b0;
      resync_fell = $realtime;
      #(1000.0);
    end
    order_run = 1'b0;
    source.proto_run = 1'b1;
    check(lookups_checked >= 512, $sformatf("map lookup checked %0d times", lookups_checked));

    $display("records %0d, controls %0d, losses %0d, overflows %0d", records_popped,
             controls_popped, lost_pulses, overflows);
    if (failed == 0) $display("RESULT: PASS (%0d checks)", passed);
    else             $display("RESULT: FAIL (%0d of %0d checks)", failed, passed + failed);
    $finish;
  end

  // watchdog
  initial begin
    #(2_000_000.0);
    $display("RESULT: FAIL (watchdog)");
    $finish;
  end

endmodule
