// PLLs and the power-on reset
module clocks (
  input  logic clk_ref,
  input  logic usb_clk_pin,
  output logic clk_core,
  output logic clk_sdram,
  output logic clk_sdram_pin,
  output logic clk_dq7,
  output logic clk_usb,
  output logic pll0_locked,
  output logic pll1_locked,
  output logic por_n
);

  // PLL0: VCO 750 MHz from 25 MHz, feedback from CLKOP
  // CPHASE 5 lines CLKOS up with CLKOP; CLKOS2 is three VCO periods later (180 degrees at 125 MHz).
  // CLKOS3 is five eighths of a VCO period (0.833 ns) after CLKOS, through FPHASE 5.
  logic dq7_unbuffered;

  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "75" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "125" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(8), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(5), .CLKOS3_FPHASE(5)
  ) pll0 (
    .RST(1'b0), .STDBY(1'b0), .CLKI(clk_ref), .CLKFB(clk_core),
    .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_pin), .CLKOS3(dq7_unbuffered), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(pll0_locked), .INTLOCK(), .REFCLK()
  );

  // clk_dq7 clocks one flop, and nextpnr promotes only clocks of five or more flops to a
  // global net on its own, so this one would reach its flop through fabric routing.
  DCCA u_dq7_buffer (.CLKI(dq7_unbuffered), .CE(1'b1), .CLKO(clk_dq7));

  // PLL1: zero-delay buffer for the FT232H clock
  (* FREQUENCY_PIN_CLKI = "60" *)
  (* FREQUENCY_PIN_CLKOP = "60" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) pll1 (
    .RST(1'b0), .STDBY(1'b0), .CLKI(usb_clk_pin), .CLKFB(clk_usb),
    .CLKOP(clk_usb), .CLKOS(), .CLKOS2(), .CLKOS3(), .CLKINTFB(),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .LOCK(pll1_locked), .INTLOCK(), .REFCLK()
  );

  // power-on reset, 1024 reference cycles after configuration
  logic [10:0] por_count = '0;

  always_ff @(posedge clk_ref)
    if (!por_count[10])
      por_count <= por_count + 1'b1;

  assign por_n = por_count[10];

endmodule
