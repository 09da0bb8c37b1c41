// Behavioral model of the ECP5 DELAYF for simulation only
`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // Same step as DELAYG. LOADN low reloads DEL_VALUE, and each rising MOVE adds a
  // step with DIRECTION low or removes one with DIRECTION high. CFLAG is high at
  // either end of the 128-step range.
  integer steps = DEL_VALUE;
  reg z_q = 1'b0;

  always @(negedge LOADN or posedge MOVE)
    if (LOADN === 1'b0)
      steps = DEL_VALUE;
    else if (DIRECTION === 1'b1) begin
      if (steps > 0) steps = steps - 1;
    end else begin
      if (steps < 127) steps = steps + 1;
    end

  wire [31:0] delay_ps = (DEL_MODE == "USER_DEFINED") ? steps * 25 : 0;

  always @(A) z_q <= #(delay_ps) A;

  assign Z     = z_q;
  assign CFLAG = (steps == 0) || (steps == 127);

endmodule
