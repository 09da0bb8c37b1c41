// Checks of the ECP5 primitive simulation models against their documented behaviour
`timescale 1ps/1ps
module tb_ecp5_models;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  // PLL with the settings of the core PLL: 25 MHz in, VCO 750 MHz
  logic clk_ref = 1'b0;
  logic clk_core, clk_sdram, clk_sdram_pin, pll_lock;

  always #20000 clk_ref = ~clk_ref;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(10), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(8), .CLKOS2_FPHASE(0)
  ) pll (
    .CLKI(clk_ref), .CLKFB(clk_core), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0), .CLKOP(clk_core), .CLKOS(clk_sdram), .CLKOS2(clk_sdram_pin),
    .CLKOS3(), .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  realtime core_rise, sdram_rise, pin_rise, ref_rise;
  realtime core_period, sdram_period;

  always @(posedge clk_core) begin
    core_period = $realtime - core_rise;
    core_rise   = $realtime;
  end

  always @(posedge clk_sdram) begin
    sdram_period = $realtime - sdram_rise;
    sdram_rise   = $realtime;
  end

  always @(posedge clk_sdram_pin) pin_rise = $realtime;
  always @(posedge clk_ref)       ref_rise = $realtime;

  task automatic check_pll();
    wait (pll_lock);
    check($realtime < 2_000_000, "PLL lock later than 2 us");
    repeat (10) @(posedge clk_core);
    @(posedge clk_ref);
    #100;
    check(core_period > 13300 && core_period < 13370, $sformatf("CLKOP period %0.0f ps", core_period));
    check(sdram_period > 7970 && sdram_period < 8030, $sformatf("CLKOS period %0.0f ps", sdram_period));
    check(ref_rise - core_rise < 20 && core_rise - ref_rise < 20,
          $sformatf("CLKOP %0.0f ps off CLKI", core_rise - ref_rise));
    // CLKOS2 is three VCO periods (4 ns) after CLKOS
    @(posedge clk_sdram_pin);
    #100;
    check((pin_rise - sdram_rise) > 3980 && (pin_rise - sdram_rise) < 4020,
          $sformatf("CLKOS2 %0.0f ps after CLKOS", pin_rise - sdram_rise));
  endtask

  // edge clock, divider and deserializer on one lane
  logic eclk_in = 1'b0;
  logic stop = 1'b1;
  logic divider_reset = 1'b1;
  logic alignwd = 1'b0;
  logic eclk, sclk, data, delayed;
  logic q0, q1, q2, q3;

  ECLKSYNCB edge_sync (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(sclk));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(8)) delay (.A(data), .Z(delayed));
  IDDRX2F deserializer (.D(delayed), .SCLK(sclk), .ECLK(eclk), .RST(divider_reset),
                        .ALIGNWD(alignwd), .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3));

  // runt pulses on the gated edge clock
  realtime eclk_rise = 0.0;
  int runts = 0;

  always @(negedge eclk)
    if ($realtime - eclk_rise < 1900) runts++;
  always @(posedge eclk) eclk_rise = $realtime;

  // 250 MHz clock with data centered between its edges, a repeating 12-bit pattern
  localparam logic [11:0] PATTERN = 12'b1100_1010_0111;
  int bit_index = 0;

  initial begin
    data = 1'b0;
    #1000;
    forever begin
      data = PATTERN[11 - (bit_index % 12)];
      bit_index++;
      #1000 eclk_in = ~eclk_in;
      #1000;
    end
  end

  // Words repeat with a period of three words; the slip test looks for the rotation.
  logic [3:0] words [3];

  task automatic grab_words();
    for (int k = 0; k < 3; k++) begin
      @(posedge sclk);
      #10 words[k] = {q0, q1, q2, q3};
    end
  endtask

  function automatic logic [11:0] joined();
    return {words[0], words[1], words[2]};
  endfunction

  function automatic bit is_rotation(logic [11:0] value, int by);
    logic [23:0] twice = {PATTERN, PATTERN};
    for (int r = 0; r < 12; r++)
      if (value == twice[23 - r -: 12] && (r % 4) == (((by % 4) + 4) % 4)) return 1'b1;
    return 1'b0;
  endfunction

  int base_rotation;

  task automatic check_gearing();
    logic [11:0] seen;

    // start-up sequence: stop, reset, release, start
    #20000;
    stop = 1'b1;
    #10000 divider_reset = 1'b1;
    #10000 divider_reset = 1'b0;
    #10000 stop = 1'b0;
    repeat (8) @(posedge sclk);

    grab_words();
    seen = joined();
    base_rotation = -1;
    for (int r = 0; r < 4; r++) if (is_rotation(seen, r)) base_rotation = r;
    check(base_rotation >= 0, $sformatf("words %b are not the pattern", seen));

    // each ALIGNWD cycle moves the boundary by one bit
    for (int slip = 1; slip <= 4; slip++) begin
      @(posedge sclk) #10 alignwd = 1'b1;
      @(posedge sclk) #10 alignwd = 1'b0;
      repeat (3) @(posedge sclk);
      grab_words();
      seen = joined();
      check(is_rotation(seen, base_rotation + slip) || is_rotation(seen, base_rotation - slip),
            $sformatf("after %0d slips words %b", slip, seen));
    end

    // STOP at odd moments never leaves a runt pulse
    for (int k = 0; k < 20; k++) begin
      #($urandom_range(20000, 3000)) stop = ~stop;
    end
    stop = 1'b0;
    check(runts == 0, $sformatf("%0d runt pulses on the edge clock", runts));
  endtask

  // fixed delay
  realtime data_change, delayed_change;

  task automatic check_delay();
    @(data);
    data_change = $realtime;
    @(delayed);
    delayed_change = $realtime;
    check(delayed_change - data_change == 200, $sformatf("DELAYG delay %0.0f ps", delayed_change - data_change));
  endtask

  // output DDR register
  logic oddr_clk = 1'b0;
  logic oddr_q;

  always #4000 oddr_clk = ~oddr_clk;

  ODDRX1F oddr (.SCLK(oddr_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(oddr_q));

  task automatic check_oddr();
    repeat (3) @(posedge oddr_clk);
    #1000 check(oddr_q == 1'b1, "ODDRX1F high half is not D0");
    @(negedge oddr_clk);
    #1000 check(oddr_q == 1'b0, "ODDRX1F low half is not D1");
  endtask

  initial begin
    fork
      check_pll();
      check_gearing();
      check_delay();
      check_oddr();
    join
    if (failed == 0) $display("RESULT: PASS (%0d checks)", passed);
    else             $display("RESULT: FAIL (%0d of %0d checks)", failed, passed + failed);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("RESULT: FAIL (watchdog)");
    $finish;
  end

endmodule
