// Behavioral model of the ECP5 ECLKSYNCB for simulation only
`timescale 1ps/1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is resampled twice on falling input edges, so the gate only moves while
  // the clock is low and the output never carries a runt pulse.
  reg stop_meta = 1'b1;
  reg stop_q    = 1'b1;

  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_q    <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_q;

endmodule
