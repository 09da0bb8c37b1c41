// Trace FIFO and SDRAM controller through a clk_core reset alone: no record in the ring
// may be one the controller did not take in order
`timescale 1ns/1ps
module tb_core_reset;

  parameter int RING_LOG2 = 11;
  parameter int ROWS_LOG2 = 2;

  localparam real CORE_PERIOD  = 1000.0 / 75.0;
  localparam real SDRAM_PERIOD = 8.0;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_sdram_pin = 1'b0;
  logic clk_dq7 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;
  logic rst_sdram_power_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = !clk_sdram;
  always @(clk_sdram) clk_sdram_pin <= #(SDRAM_PERIOD / 2.0) clk_sdram;
  always @(clk_sdram) clk_dq7 <= #(0.625 * SDRAM_PERIOD / 6.0) clk_sdram;

  // FIFO and controller as trace_core connects them
  logic         push_valid = 1'b0;
  logic         push_ready;
  logic [129:0] push_data = '0;
  logic         record_valid;
  logic         record_ready;
  logic [129:0] record_data;

  prefetch_fifo #(.WIDTH(130), .DEPTH_LOG2(4), .POP_AHEAD(1'b1)) trace_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_valid (push_valid),
    .wr_ready (push_ready),
    .wr_data  (push_data),
    .rd_clk   (clk_sdram),
    .rd_rst_n (rst_sdram_n),
    .rd_valid (record_valid),
    .rd_ready (record_ready),
    .rd_data  (record_data)
  );

  logic                 ready;
  logic                 stopped;
  logic                 wrapped;
  logic [RING_LOG2:0]   stored;
  logic                 word_valid;
  logic [RING_LOG2+1:0] word_address;
  logic [31:0]          word_data;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_ctrl #(.RING_LOG2(RING_LOG2)) controller (
    .clk          (clk_sdram),
    .clk_dq7      (clk_dq7),
    .rst_n        (rst_sdram_n),
    .rst_power_n  (rst_sdram_power_n),
    .in_valid     (record_valid),
    .in_ready     (record_ready),
    .in_data      (record_data),
    .stream_start (1'b0),
    .stream_word  ('0),
    .word_valid,
    .word_ready   (1'b1),
    .word_address,
    .word_data,
    .ready,
    .stopped,
    .wrapped,
    .stored,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  wire pin_clock;
  int  chip_errors;

  ODDRX1F clock_pin (.SCLK(clk_sdram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pin_clock));

  sdram_model #(.ROWS_LOG2(ROWS_LOG2)) chip (
    .clk(pin_clock), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq), .errors(chip_errors)
  );

  // records count up, each word carries the count and its own index
  int sequence_number = 1;
  bit pushing = 1'b0;

  function automatic logic [129:0] record_of(input int number);
    logic [129:0] record;
    record[129:128] = 2'b00;
    for (int i = 0; i < 4; i++) record[32*i +: 32] = {number[23:0], 8'(i)};
    return record;
  endfunction

  always @(posedge clk_core) begin
    if (push_valid && push_ready) sequence_number++;
    push_valid <= pushing;
    push_data  <= record_of(sequence_number);
  end

  // The core reset is asserted 1 ns into the cycle that decides a WRITE, whose head the
  // engine saw a cycle earlier, or with +at_issue 1 ns into the cycle that issues it.
  logic    armed = 1'b0;
  logic    at_issue;
  realtime reset_at = -1.0;

  always @(posedge clk_sdram) begin
    #0.01;
    if (armed && (at_issue ? controller.engine.en_write_q :
                  controller.engine.slot && controller.engine.in_run &&
                  controller.engine.head_record && controller.engine.burst_ok &&
                  controller.engine.write_row_open)) begin
      armed = 1'b0;
      #1.0;
      reset_at   = $realtime;
      rst_core_n = 1'b0;
      $display("reset: clk_core reset at %.1f ns, 1 ns into a WRITE %s, %0d records stored",
               reset_at, at_issue ? "issue" : "decision", stored);
    end
  end

  // the ring in order of position, checked against the count
  int errors = 0;

  task automatic check_ring();
    int last = 0;
    for (int k = 0; k < int'(stored); k++) begin
      logic [1:0]  bank;
      logic [12:0] row;
      logic [8:0]  column;
      int          number;
      bank   = 2'(k >> 7);
      row    = 13'(k >> 9);
      column = 9'((k & 127) * 4);
      number = int'(chip.memory[chip.word_index(bank, row, column)] >> 8);
      for (int i = 0; i < 4; i++)
        if (chip.memory[chip.word_index(bank, row, column + 9'(i))] !== {number[23:0], 8'(i)}) begin
          errors++;
          $display("FAIL record %0d word %0d reads %h", k, i,
                   chip.memory[chip.word_index(bank, row, column + 9'(i))]);
        end
      if (number <= last) begin
        errors++;
        $display("FAIL record %0d holds record %0d after record %0d (stale or out of order)",
                 k, number, last);
      end
      last = number;
    end
    $display("ring: %0d records, last %0d", stored, last);
  endtask

  initial begin
    int trial_wait;
    if (!$value$plusargs("wait=%d", trial_wait)) trial_wait = 200;
    at_issue = $test$plusargs("at_issue");

    #100;
    rst_sdram_power_n = 1'b1;
    rst_core_n        = 1'b1;
    rst_sdram_n       = 1'b1;
    wait (ready);
    pushing = 1'b1;

    repeat (trial_wait) @(posedge clk_sdram);
    armed = 1'b1;
    wait (reset_at >= 0.0);
    #200;
    @(negedge clk_core);
    rst_core_n = 1'b1;

    repeat (400) @(posedge clk_sdram);
    pushing = 1'b0;
    repeat (400) @(posedge clk_sdram);

    check_ring();
    if (chip_errors != 0) errors++;
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
