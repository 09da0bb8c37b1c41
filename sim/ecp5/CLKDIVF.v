// Behavioral model of the ECP5 CLKDIVF for simulation only
`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  initial begin
    if (DIV != "2.0") begin
      $display("CLKDIVF model: DIV %s is not modelled", DIV);
      $finish;
    end
  end

  reg divided = 1'b0;
  reg align_q = 1'b0;
  reg out_q   = 1'b0;

  // A rising ALIGNWD holds the divider for one input cycle, slipping CDIVX by one
  // CLKI period.
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
      align_q <= 1'b0;
    end else begin
      align_q <= ALIGNWD;
      if (!(ALIGNWD && !align_q))
        divided <= ~divided;
    end

  // The output lags CLKI by 100 ps, standing in for the insertion delay of the
  // divided clock. It keeps the edge clock logic ahead of the divided clock logic in
  // every time step, so the gearing models do not race.
  always @(divided) out_q <= #100 divided;

  assign CDIVX = out_q;

endmodule
