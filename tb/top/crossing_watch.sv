// Transfers on one side of a clock crossing, against the resets on both sides
`timescale 1ns/1ps
module crossing_watch #(
  parameter string NAME = "crossing"
) (
  input logic clk,
  input logic reset_a_n,
  input logic reset_b_n,
  input logic offered,
  input logic taken,
  input logic live,
  input logic judge
);

  // +reset_hold_ns stretches every reset seen here by that time, which a wrong
  // expectation uses to show that the check fires on a transfer close to a release
  realtime hold_ns = 0.0;
  initial void'($value$plusargs("reset_hold_ns=%f", hold_ns));

  int      resets          = 0;
  int      taken_in_reset  = 0;
  int      first_offered   = 0;
  int      first_refused   = 0;
  int      first_latency[$];
  realtime last_in_reset   = -1.0e12;
  bit      was_in_reset    = 0;
  bit      waiting_live    = 0;
  bit      waiting_taken   = 0;
  int      cycles_released = 0;

  // Signals are read before the edge acts on them, so taken means the transfer that
  // this edge completes. Nothing is judged while judge is low, nor at the clock's
  // first edge: the values read there are those before any edge, which the device
  // holds at their reset values and a two-state run leaves at random.
  bit clock_seen = 0;

  always @(posedge clk) begin
    bit in_reset;
    bit judged;
    in_reset = !reset_a_n || !reset_b_n;
    judged   = judge && clock_seen;
    if (in_reset) begin
      last_in_reset = $realtime;
      if (!was_in_reset && judge) resets++;
    end

    if (judged && taken && (in_reset || $realtime - last_in_reset < hold_ns)) begin
      taken_in_reset++;
      if (taken_in_reset <= 4)
        $display("%t %s: transfer taken %0.1f ns after a reset was last seen", $realtime, NAME,
                 $realtime - last_in_reset);
    end

    if (was_in_reset && !in_reset && judged) begin
      waiting_live    = 1;
      waiting_taken   = 1;
      cycles_released = 0;
    end
    if (!in_reset) cycles_released++;

    // the first cycle in which the side is live again
    if (waiting_live && live && !in_reset && judged) begin
      waiting_live = 0;
      if (offered) first_offered++;
      if (offered && !taken) begin
        first_refused++;
        $display("%t %s: transfer offered in the first live cycle and refused", $realtime, NAME);
      end
    end

    if (waiting_taken && taken && !in_reset && judged) begin
      waiting_taken = 0;
      first_latency.push_back(cycles_released);
    end

    was_in_reset = in_reset;
    clock_seen   = 1;
  end

  function automatic string summary();
    string text = $sformatf("%-24s resets %0d, taken in reset %0d, offered in the first live cycle %0d, refused %0d",
                            NAME, resets, taken_in_reset, first_offered, first_refused);
    if (first_latency.size() > 0) begin
      text = {text, ", first transfer after a release in cycle"};
      for (int i = 0; i < first_latency.size() && i < 8; i++)
        text = {text, $sformatf(" %0d", first_latency[i])};
    end
    return text;
  endfunction

endmodule
