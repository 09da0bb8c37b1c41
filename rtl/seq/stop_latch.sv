// Prototype clock-stop latch.
// The latch is set by a breakpoint or the host's stop command and cleared only by the host's
// release, with set winning when both arrive together. It runs on clk_core but is reset only by
// power-on, so a core reset or a PLL0 unlock, which both hold every set and clear source low,
// leaves it holding its state whether the clock stops or keeps running.
module stop_latch (
  input  logic clk,
  input  logic por_n,

  input  logic set_break,
  input  logic set_host,
  input  logic release_host,

  output logic stopped = 1'b0,
  output logic clk_stop = 1'b0
);

  // power-on reset, released in this clock; every register starts low from configuration
  logic [1:0] por_sync = '0;
  logic       reset_n;

  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n)
      por_sync <= '0;
    else
      por_sync <= {por_sync[0], 1'b1};
  end

  assign reset_n = por_sync[1];

  // The output register repeats the latch's own rule on its own state, so it equals the latch
  // in every cycle. A plain copy of the latch's next state would be merged into the latch by
  // synthesis, and the pad would lose its own register.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stopped  <= 1'b0;
      clk_stop <= 1'b0;
    end else begin
      stopped  <= set_break || set_host || (stopped && !release_host);
      clk_stop <= set_break || set_host || (clk_stop && !release_host);
    end
  end

endmodule
