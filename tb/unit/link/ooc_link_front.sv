// Timing harness: link receiver and record FIFO without the I/O cells
module ooc_link_front
  import pod_pkg::*;
(
  input  logic         sclk,
  input  logic         sclk_rst_n,
  input  logic [31:0]  lanes_in,
  output logic         alignwd,
  input  logic         slip_grant,
  input  logic         hold,
  input  logic         resync,
  output logic         slip_want,
  output logic         locked,
  output logic         lost,
  output logic [2:0]   loss_reason,
  output logic         have_good,
  output logic [39:0]  last_good,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [15:0]  core_cycle,
  output logic         rx_valid,
  input  logic         rx_pop,
  output logic         rx_control,
  output logic [319:0] rx_payload,
  output logic [39:0]  rx_cycle,
  output logic [15:0]  rx_stamp,
  output logic [3:0]   rx_kind,
  output logic [23:0]  rx_info,
  output logic [39:0]  rx_newest_cycle,
  output logic         rx_overflow,
  output logic         empty
);

  // stands in for the output register of the deserializers
  logic [31:0] lanes;

  always_ff @(posedge sclk)
    lanes <= lanes_in;

  logic        row_write;
  logic [2:0]  row_index;
  logic [71:0] row_data;
  logic        commit;
  logic [17:0] commit_side;
  logic        commit_control;
  logic        full;
  logic        control_queued;

  link_rx rx (
    .sclk, .rst_n(sclk_rst_n), .lanes, .alignwd, .slip_grant, .hold, .resync,
    .slip_want, .locked, .lost, .loss_reason, .have_good, .last_good,
    .row_write, .row_index, .row_data, .commit, .commit_side, .commit_control,
    .fifo_full(full), .control_queued
  );

  record_fifo fifo (
    .sclk, .wr_rst_n(sclk_rst_n), .row_write, .row_index, .row_data, .commit,
    .commit_side, .commit_control, .full, .control_queued,
    .clk, .rst_n, .clear, .core_cycle, .rx_valid, .rx_pop, .rx_control, .rx_payload,
    .rx_cycle, .rx_stamp, .rx_kind, .rx_info, .rx_newest_cycle, .rx_overflow, .empty
  );

endmodule
