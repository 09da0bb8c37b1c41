// Behavioral model of the ECP5 USRMCLK for simulation only
`timescale 1ps/1ps
module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);

  // The primitive drives the dedicated MCLK ball and has no fabric output, so a
  // testbench reaches the pin through this net.
  wire cclk = (USRMCLKTS === 1'b1) ? 1'bz : USRMCLKI;

endmodule
