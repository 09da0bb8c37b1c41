// Shift chain that feeds an out-of-context harness from one pin
module ooc_chain #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             shift,
  input  logic             serial,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk)
    if (shift)
      value <= {value[WIDTH-2:0], serial};

endmodule
