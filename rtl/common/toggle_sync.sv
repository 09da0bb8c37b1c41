// Single-cycle pulse from one clock to another by toggle
//
// The source flips a level on every pulse and the destination turns each change of
// the synchronized level back into one pulse. Pulses must be spaced by at least
// three destination cycles plus one source cycle or they merge. A reset of the
// source alone while its level is high gives one spurious pulse at the destination,
// so hold both sides in reset together where that matters.
module toggle_sync #(
  parameter int STAGES = 2
) (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_level = 1'b0;

  always_ff @(posedge src_clk or negedge src_rst_n)
    if (!src_rst_n)     src_level <= 1'b0;
    else if (src_pulse) src_level <= ~src_level;

  logic dst_level;
  logic dst_last = 1'b0;

  sync_bit #(.STAGES(STAGES)) level_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_level),
    .q     (dst_level)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) dst_last <= 1'b0;
    else            dst_last <= dst_level;

  assign dst_pulse = dst_level ^ dst_last;

endmodule
