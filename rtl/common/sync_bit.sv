// Multi-flop synchronizer for one level signal
module sync_bit #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] stage = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage <= '0;
    else        stage <= {stage[STAGES-2:0], d};

  assign q = stage[STAGES-1];

endmodule
