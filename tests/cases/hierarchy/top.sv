// Two stages and a pad model; spare.sv is left out of the hierarchy
module top (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] data_in,
  inout  wire        pad,
  output logic [3:0] data_out
);

  logic [3:0] middle;

  stage #(.WIDTH(4)) first  (.clk, .rst_n, .d(data_in), .q(middle));
  stage #(.WIDTH(4)) second (.clk, .rst_n, .d(middle),  .q(data_out));

  PAD_MODEL io (.I(data_out[0]), .T(1'b0), .B(pad));

`ifdef SPARE_IN_DEAD_BRANCH
  // never elaborated, so spare is still unused
  if (1'b0) begin : g_spare
    spare unused_copy (.clk, .d(data_in[0]), .q());
  end
`endif

endmodule
