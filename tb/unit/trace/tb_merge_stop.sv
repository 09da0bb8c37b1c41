// Host stop and restart pulses against the merge alone, at every phase and with the output busy
`timescale 1ns/1ps
module tb_merge_stop;
  import pod_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic               stop_request = 1'b0;
  logic               restart_request = 1'b0;
  logic               fifo_valid;
  logic               fifo_ready = 1'b1;
  logic [129:0]       fifo_data;
  logic               running;
  logic               ended;
  logic [PORTS-1:0]   head_pop;

  trace_merge merge (
    .clk, .rst_n,
    .head_valid('0), .head_record('0), .head_count('0), .head_pop, .loss_open('0),
    .loss_open_cycle('0), .loss_open_count('0), .count(),
    .released_cycle('0), .released_valid(1'b0), .released_forgotten(1'b0), .end_valid(1'b0), .end_cycle('0),
    .stop_request, .restart_request,
    .fifo_valid, .fifo_ready, .fifo_data, .running, .ended
  );

  // markers seen at the output
  int stops = 0;
  int starts = 0;

  always @(posedge clk)
    if (fifo_valid && fifo_ready) begin
      if (fifo_data[129:128] == 2'b01) stops++;
      if (fifo_data[129:128] == 2'b10) starts++;
    end

  int errors = 0;

  task automatic pulse_stop;
    @(negedge clk) stop_request = 1'b1;
    @(negedge clk) stop_request = 1'b0;
  endtask

  task automatic pulse_restart;
    @(negedge clk) restart_request = 1'b1;
    @(negedge clk) restart_request = 1'b0;
  endtask

  task automatic expect_markers(input string what, input int got, input int want,
                                input logic want_running);
    if (got != want || running != want_running) begin
      $display("FAIL %s: %0d markers, running %b", what, got, running);
      errors++;
    end
  endtask

  int earlier_count;

  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // a stop in each phase, then one while the output is held busy
    for (int offset = 0; offset < 4; offset++) begin
      repeat (offset) @(posedge clk);
      earlier_count = stops;
      pulse_stop();
      repeat (40) @(posedge clk);
      expect_markers($sformatf("stop at offset %0d", offset), stops - earlier_count, 1, 1'b0);
      earlier_count = starts;
      pulse_restart();
      repeat (40) @(posedge clk);
      expect_markers($sformatf("restart at offset %0d", offset), starts - earlier_count, 1, 1'b1);
    end

    earlier_count = stops;
    @(negedge clk) fifo_ready = 1'b0;
    pulse_stop();
    repeat (6) @(posedge clk);
    @(negedge clk) fifo_ready = 1'b1;
    repeat (40) @(posedge clk);
    expect_markers("stop with the output busy", stops - earlier_count, 1, 1'b0);

    // a stop while stopped changes nothing
    earlier_count = stops;
    pulse_stop();
    repeat (40) @(posedge clk);
    expect_markers("stop while stopped", stops - earlier_count, 0, 1'b0);

    $display("merge stop: %0d stop and %0d start markers", stops, starts);
    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL");
    $finish;
  end

endmodule
