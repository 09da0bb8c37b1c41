// Balls of each direction for the pin direction check, with two planted faults
module pads (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,
  output wire       ready,
  inout  wire [1:0] bus,
  inout  wire       miso
);

  logic       state;
  logic       sampled;
  logic [1:0] bus_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state <= 1'b0;
    else        state <= enable ^ sampled ^ bus_in[0] ^ bus_in[1];

  assign ready = state;

  for (genvar i = 0; i < 2; i++) begin : bus_pin
    BB pad (.I(state), .T(~enable), .O(bus_in[i]), .B(bus[i]));
  end

`ifdef PLAIN_TRISTATE
  // no buffer: synthesis makes the ball an output driven with x
  assign miso    = 1'bz;
  assign sampled = miso;
`elsif DRIVEN_INPUT
  BB miso_pad (.I(state), .T(1'b0), .O(sampled), .B(miso));
`else
  BB miso_pad (.I(1'b0), .T(1'b1), .O(sampled), .B(miso));
`endif

endmodule
