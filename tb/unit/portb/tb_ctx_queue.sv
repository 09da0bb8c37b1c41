// Random pushes and pops on two lanes of ctx_queue against a reference queue
`timescale 1ns/1ps
module tb_ctx_queue;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  logic        push = 1'b0, pop = 1'b0, clear = 1'b0;
  logic        push_lane = 1'b0, pop_lane = 1'b0;
  logic [8:0]  push_data = '0;
  logic [17:0] head;
  logic [9:0]  count;

  ctx_queue #(.WIDTH(9), .DEPTH(16), .LANES(2), .LANE_W(1)) dut (
    .clk, .rst_n, .clear, .push, .push_lane, .push_data, .pop, .pop_lane, .head, .count
  );

  // reference
  logic [8:0] model [2][$];
  int failures = 0;
  int pops = 0;
  int deepest = 0;

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int step = 0; step < 200000; step++) begin
      int bias;
      @(negedge clk);
      bias = (step / 5000) % 3;
      push_lane = $urandom % 2;
      pop_lane  = $urandom % 2;
      push      = model[push_lane].size() < 18 && ($urandom % 4) < (bias == 0 ? 3 : bias == 1 ? 2 : 1);
      pop       = model[pop_lane].size() != 0 && ($urandom % 4) < (bias == 0 ? 1 : bias == 1 ? 2 : 3);
      push_data = $urandom;

      // heads and counts before the edge
      for (int l = 0; l < 2; l++) begin
        if (model[l].size() != 0 && head[l*9 +: 9] != model[l][0]) begin
          failures++;
          if (failures < 10)
            $display("FAIL step %0d lane %0d head %h, expected %h", step, l, head[l*9 +: 9],
                     model[l][0]);
        end
        if (count[l*5 +: 5] != 5'(model[l].size())) begin
          failures++;
          if (failures < 10)
            $display("FAIL step %0d lane %0d count %0d, expected %0d", step, l,
                     count[l*5 +: 5], model[l].size());
        end
      end

      @(posedge clk);
      if (pop) begin
        void'(model[pop_lane].pop_front());
        pops++;
      end
      if (push) model[push_lane].push_back(push_data);
      if (model[push_lane].size() > deepest) deepest = model[push_lane].size();
    end

    if (failures == 0)
      $display("tb_ctx_queue PASSED: %0d pops, deepest lane %0d entries", pops, deepest);
    else
      $display("tb_ctx_queue FAILED: %0d failures", failures);
    $finish;
  end

endmodule
