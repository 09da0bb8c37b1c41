// Behavioral model of the ECP5 DELAYG for simulation only
`timescale 1ps/1ps
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  // A user value counts 25 ps steps, an approximation of the silicon. The factory
  // modes match the clock insertion delay, which the clock models do not have, so
  // they delay by nothing here.
  wire [31:0] delay_ps = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * 25 : 0;

  reg z_q = 1'b0;

  always @(A) z_q <= #(delay_ps) A;

  assign Z = z_q;

endmodule
