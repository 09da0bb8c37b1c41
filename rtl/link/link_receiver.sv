// One link: input cells, receiver, record FIFO and manager
module link_receiver
  import pod_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rst_pll_n,
  input  logic [15:0]  core_cycle,

  // pins, true side of each LVDS pair
  input  logic         link_clk,
  input  logic [7:0]   link_data,

  // record FIFO read side
  output logic         rx_valid,
  input  logic         rx_pop,
  output logic         rx_control,
  output logic [319:0] rx_payload,
  output logic [39:0]  rx_cycle,
  output logic [15:0]  rx_stamp,
  output logic [3:0]   rx_kind,
  output logic [23:0]  rx_info,
  output logic [39:0]  rx_newest_cycle,
  output logic         rx_locked,
  input  logic         rx_resync,
  output logic         rx_overflow,
  output logic         rx_lost,
  output logic [3:0]   rx_loss_reason,
  output logic [39:0]  rx_last_good,

  output logic         flush_request,
  input  logic         flush_done,
  input  logic         rx_drained,

  output logic         log_valid,
  output logic [127:0] log_entry,
  input  logic         log_ready,

  output logic [31:0]  losses
);

  logic        sclk;
  logic [31:0] lanes;
  logic        alignwd;
  logic        eclk_stop;
  logic        divider_reset;
  logic        link_rst_n;
  logic        sclk_rst_n;
  logic        fifo_clear;
  logic        hold;

  link_io io (
    .link_clk,
    .link_data,
    .eclk_stop,
    .divider_reset,
    .alignwd,
    .sclk,
    .lanes
  );

  reset_sync link_reset (.clk(sclk), .rst_n(link_rst_n), .rst_sync_n(sclk_rst_n));

  // The beat counter is kept out of the link reset, so the manager can watch the
  // clock while it holds the link in reset. Its synchronizer takes the PLL lock reset
  // itself rather than rst_core_n, whose net spans the die.
  logic       beat_rst_n;
  logic [1:0] beat = '0;

  reset_sync beat_reset (.clk(sclk), .rst_n(rst_pll_n), .rst_sync_n(beat_rst_n));

  always_ff @(posedge sclk or negedge beat_rst_n)
    if (!beat_rst_n) beat <= '0;
    else             beat <= beat + 2'd1;

  // receiver
  logic        slip_want;
  logic        slip_grant;
  logic        locked;
  logic        lost;
  logic [2:0]  loss_reason;
  logic        have_good;
  logic [39:0] last_good;
  logic        row_write;
  logic [2:0]  row_index;
  logic [71:0] row_data;
  logic        commit;
  logic [17:0] commit_side;
  logic        commit_control;
  logic        fifo_full;
  logic        control_queued;
  logic        fifo_empty;

  link_rx rx (
    .sclk,
    .rst_n      (sclk_rst_n),
    .lanes,
    .alignwd,
    .slip_grant,
    .hold,
    .resync     (rx_resync),
    .slip_want,
    .locked,
    .lost,
    .loss_reason,
    .have_good,
    .last_good,
    .row_write,
    .row_index,
    .row_data,
    .commit,
    .commit_side,
    .commit_control,
    .fifo_full,
    .control_queued
  );

  record_fifo fifo (
    .sclk,
    .wr_rst_n   (sclk_rst_n),
    .row_write,
    .row_index,
    .row_data,
    .commit,
    .commit_side,
    .commit_control,
    .full       (fifo_full),
    .control_queued,
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .clear      (fifo_clear),
    .core_cycle,
    .rx_valid,
    .rx_pop,
    .rx_control,
    .rx_payload,
    .rx_cycle,
    .rx_stamp,
    .rx_kind,
    .rx_info,
    .rx_newest_cycle,
    .rx_overflow,
    .empty      (fifo_empty)
  );

  link_manager #(.PORT(PORT)) manager (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .eclk_stop,
    .divider_reset,
    .link_rst_n,
    .fifo_clear,
    .hold,
    .sclk_beat     (beat[1]),
    .slip_want,
    .rx_lock       (locked),
    .rx_lost_level (lost),
    .rx_reason     (loss_reason),
    .rx_have_good  (have_good),
    .rx_good_cycle (last_good),
    .slip_grant,
    .fifo_empty,
    .rx_locked,
    .rx_lost,
    .rx_loss_reason,
    .rx_last_good,
    .flush_request,
    .flush_done,
    .port_drained  (rx_drained),
    .log_valid,
    .log_entry,
    .log_ready,
    .losses
  );

endmodule
