// Behavioral model of the ECP5 IDDRX2F for simulation only
`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // D is sampled on both ECLK edges. Each SCLK rising edge hands over the four
  // newest bits, Q0 the oldest in time and Q3 the newest. Every SCLK cycle with
  // ALIGNWD high moves the word boundary one bit later in time, and four such slips
  // return to the starting boundary.
  reg [6:0] bits = 7'd0;
  reg [1:0] slip = 2'd0;

  always @(posedge ECLK or negedge ECLK)
    bits <= {bits[5:0], D};

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0000;
      slip <= 2'd0;
    end else begin
      Q0 <= bits[{1'b0, slip} + 3'd3];
      Q1 <= bits[{1'b0, slip} + 3'd2];
      Q2 <= bits[{1'b0, slip} + 3'd1];
      Q3 <= bits[{1'b0, slip}];
      if (ALIGNWD === 1'b1)
        slip <= slip + 2'd1;
    end

endmodule
