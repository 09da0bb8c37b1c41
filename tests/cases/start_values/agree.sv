// Start values equal to the reset values
module agree (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] d,
  output logic [3:0] q,
  output logic       r
);

  logic [3:0] held = 4'b1010;
  logic       clear = 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 4'b1010;
    else        held <= d;

  always_ff @(posedge clk)
    if (!rst_n) clear <= 1'b1;
    else        clear <= ^d;

  assign q = held;
  assign r = clear;

endmodule
