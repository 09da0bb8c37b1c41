// Reset synchronizer: asserts with rst_n at once, releases on the clock
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  // Configuration leaves every register at its reset value, so the domain starts in
  // reset. The start value says so to the simulator, which applies an asynchronous reset
  // only at an edge and sees none while rst_n is low from time 0.
  (* async_reg = "true" *) logic [STAGES-1:0] stage = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[STAGES-2:0], 1'b1};

  assign rst_sync_n = stage[STAGES-1];

endmodule
