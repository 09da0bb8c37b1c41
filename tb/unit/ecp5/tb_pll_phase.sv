// PLL0 and PLL1 models with the pod's settings: edges of the SDRAM clocks against clk_sdram
`timescale 1ns/1ps
module tb_pll_phase;

  localparam real TOLERANCE = 0.002;

  logic clk_ref = 1'b0;
  logic usb_clk = 1'b0;

  always #20.0 clk_ref = !clk_ref;
  always #(1000.0 / 120.0) usb_clk = !usb_clk;

  wire clk_core, clk_sdram, clk_sdram_pin, clk_dq7, clk_usb;
  wire pll0_locked, pll1_locked, por_n;

  clocks dut (
    .clk_ref, .usb_clk_pin(usb_clk),
    .clk_core, .clk_sdram, .clk_sdram_pin, .clk_dq7, .clk_usb,
    .pll0_locked, .pll1_locked, .por_n
  );

  // time from the last clk_sdram edge to each edge of the other clocks
  realtime sdram_edge = -1.0;
  int      errors = 0;
  int      edges [3] = '{0, 0, 0};
  real     low [3] = '{1.0e9, 1.0e9, 1.0e9};
  real     high [3] = '{-1.0e9, -1.0e9, -1.0e9};
  string   names [3] = '{"clk_dq7 after clk_sdram", "clk_sdram_pin after clk_sdram", "clk_dq7 period"};
  real     want [3] = '{0.625 * 8.0 / 6.0, 4.0, 8.0};
  realtime dq7_edge = -1.0;

  task automatic seen(input int index, input real value);
    edges[index]++;
    if (value < low[index])  low[index] = value;
    if (value > high[index]) high[index] = value;
  endtask

  always @(posedge clk_sdram) if (pll0_locked) sdram_edge = $realtime;

  always @(posedge clk_dq7)
    if (pll0_locked && sdram_edge >= 0.0) begin
      seen(0, $realtime - sdram_edge);
      if (dq7_edge >= 0.0) seen(2, $realtime - dq7_edge);
      dq7_edge = $realtime;
    end

  always @(posedge clk_sdram_pin) if (pll0_locked && sdram_edge >= 0.0) seen(1, $realtime - sdram_edge);

  initial begin
    wait (pll0_locked);
    #2us;
    for (int i = 0; i < 3; i++) begin
      $display("%s: %.3f to %.3f ns over %0d edges, expected %.3f",
               names[i], low[i], high[i], edges[i], want[i]);
      if (edges[i] < 100 || low[i] < want[i] - TOLERANCE || high[i] > want[i] + TOLERANCE) begin
        errors++;
        $display("FAIL %s", names[i]);
      end
    end
    $display("RESULT: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
