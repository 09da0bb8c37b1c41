// One bit from a late PLL output into an early one of the same frequency
module phase_crossing (
  input  logic clk_ref,
  input  logic data_in,
  output logic data_out,
  output logic [1:0] toggles
);

  logic clk_early;
  logic clk_late;

  // VCO 750 MHz; CLKOS3 is five eighths of a VCO period after CLKOP
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(5)
  ) pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(clk_ref), .CLKFB(clk_early),
    .CLKOP(clk_early), .CLKOS(), .CLKOS2(), .CLKOS3(clk_late), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(), .INTLOCK(), .REFCLK()
  );

  logic captured;

  always_ff @(posedge clk_late)  captured <= data_in;
  always_ff @(posedge clk_early) data_out <= captured;

  // a path inside each clock, so that nextpnr reports both
  always_ff @(posedge clk_early) toggles[0] <= !toggles[0];
  always_ff @(posedge clk_late)  toggles[1] <= !toggles[1];

endmodule
