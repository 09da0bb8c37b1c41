// Behavioral model of the ECP5 ODDRX1F for simulation only
`timescale 1ps/1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 and D1 are taken on the rising edge; D0 drives the high half of the
  // following cycle and D1 the low half.
  reg first  = 1'b0;
  reg second = 1'b0;
  reg low    = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= D0;
      second <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) low <= 1'b0;
    else     low <= second;

  assign Q = SCLK ? first : low;

endmodule
