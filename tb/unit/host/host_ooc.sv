// Host bridge with its settings blocks and flash master, every port brought out
module host_ooc
  import pod_pkg::*;
(
  input  logic                   usb_clk,
  input  logic                   usb_rst_n,
  input  logic                   clk,
  input  logic                   rst_n,

  // FT232H
  inout  wire  [7:0]             usb_d,
  input  logic                   usb_rxf_n,
  input  logic                   usb_txe_n,
  output logic                   usb_rd_n,
  output logic                   usb_wr_n,
  output logic                   usb_oe_n,
  output logic                   usb_siwu_n,

  // settings bus
  output logic                   set_write,
  output logic [15:0]            set_address,
  output logic [31:0]            set_data,

  // user tables
  output logic [3:0]             table_entry,
  output logic [USER_W/4-1:0][CONDITIONS-1:0] table_words,
  output logic [PORTS-1:0]       table_write,
  output logic [PORTS-1:0]       table_hold,

  // CONTROL pulses
  output logic                   release_stop,
  output logic                   set_stop,
  output logic                   arm,
  output logic                   disarm,
  output logic [PORTS-1:0]       flush,
  output logic                   trace_stop,
  output logic                   trace_restart,

  // status
  input  logic                   stop_latched,
  input  logic                   armed,
  input  logic [1:0]             active_step,
  input  logic                   stop_ack,
  input  logic [PORTS-1:0]       port_locked,
  input  logic [PORTS-1:0]       port_live,
  input  logic [PORTS-1:0]       port_held_out,
  input  logic [31:0]            log_count,
  input  logic [31:0]            break_count,
  input  logic [31:0]            late_count,
  input  logic [31:0]            deadline_count,
  input  logic [31:0]            drop_count,
  input  logic [CYCLE_W-1:0]     released_cycle,
  input  logic                   capture_waiting,
  input  logic                   capture_frozen,
  input  logic [CYCLE_W-1:0]     capture_end_cycle,
  input  logic [31:0]            trace_status,
  input  logic [31:0]            trace_stored,
  input  logic                   pll0_lock,
  input  logic                   pll1_lock,

  // breakpoint log
  output logic                   log_read,
  output logic [9:0]             log_address,
  input  logic [31:0]            log_data,

  // port reads
  output logic                   port_read,
  output logic [1:0]             port_read_space,
  output logic [1:0]             port_read_port,
  output logic [13:0]            port_read_address,
  input  logic                   port_reply_valid,
  input  logic [31:0]            port_reply_data,

  // trace ring
  output logic                   trace_read,
  output logic [32:0]            trace_read_address,
  input  logic                   trace_read_valid,
  input  logic [31:0]            trace_read_data,

  // global settings
  output logic [1:0]             steps_used,
  output logic [TRIGGERS-1:0]    trigger_select,
  output logic [7:0]             trigger_width,
  output logic [31:0]            settle,
  output logic [31:0]            post_count,
  output logic [STEPS*STEP_BITS-1:0] steps,

  // port settings
  output logic [PORTS-1:0][RANGES*RANGE_BITS-1:0]    ranges,
  output logic [PORTS-1:0][DATA_MASKS*MASK_BITS-1:0] masks,
  output logic [PORTS-1:0][CONDITIONS*COND_BITS-1:0] conds,

  // flash
  output logic                   flash_cs_n,
  inout  wire  [3:0]             flash_io,
  output logic                   flash_clk
);

  logic [31:0] flash_control;
  logic [31:0] flash_data;
  logic        flash_busy;

  host_bridge bridge (
    .usb_clk, .usb_rst_n, .clk, .rst_n,
    .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .set_write, .set_address, .set_data,
    .table_entry, .table_words, .table_write, .table_hold,
    .release_stop, .set_stop, .arm, .disarm, .flush, .trace_stop, .trace_restart,
    .stop_latched, .armed, .active_step, .stop_ack, .port_locked, .port_live, .port_held_out,
    .log_count, .break_count, .late_count, .deadline_count, .drop_count,
    .released_cycle, .capture_waiting, .capture_frozen, .capture_end_cycle,
    .trace_status, .trace_stored, .pll0_lock, .pll1_lock,
    .flash_control, .flash_data, .flash_busy,
    .log_read, .log_address, .log_data,
    .port_read, .port_read_space, .port_read_port, .port_read_address,
    .port_reply_valid, .port_reply_data,
    .trace_read, .trace_read_address, .trace_read_valid, .trace_read_data
  );

  global_settings globals (
    .clk, .rst_n, .set_write, .set_address, .set_data,
    .steps_used, .trigger_select, .trigger_width, .settle, .post_count, .steps
  );

  for (genvar p = 0; p < PORTS; p++) begin : port
    port_settings #(.PORT(p)) settings (
      .clk, .rst_n, .set_write, .set_address, .set_data,
      .ranges (ranges[p]),
      .masks  (masks[p]),
      .conds  (conds[p])
    );
  end

  flash_spi flash (
    .clk, .rst_n, .set_write, .set_address, .set_data,
    .flash_control, .flash_data, .flash_busy,
    .flash_cs_n, .flash_io, .flash_clk
  );

endmodule
