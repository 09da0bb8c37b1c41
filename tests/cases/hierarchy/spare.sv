// A module that nothing instantiates
module spare (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule
