// Flip-flop synchronizer for a level from another clock or a pin
module seq_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], d};
  end

  assign q = chain[STAGES-1];

endmodule
