// USB host bridge: FT232H port, byte FIFOs, packet protocol and register bank
//
// The USB clock domain only moves bytes between the pins and two byte FIFOs. The
// parser, the register bank and the block reads all run in clk_core. The FT232H
// port and the parser both run under a reset taken from both domains, so after a
// reset of either one no stale byte is left anywhere in the bridge and the parser
// starts at an opcode.
module host_bridge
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

  // user-table writes to the ports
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

  // flash master
  input  logic [31:0]            flash_control,
  input  logic [31:0]            flash_data,
  input  logic                   flash_busy,

  // breakpoint log read port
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
  input  logic [31:0]            trace_read_data
);

  // USB side
  logic       rx_valid_usb;
  logic       rx_ready_usb;
  logic [7:0] rx_data_usb;
  logic       tx_valid_usb;
  logic       tx_ready_usb;
  logic [7:0] tx_data_usb;
  logic       order_fault;

  logic port_rst_n;

  reset_sync port_reset (.clk(usb_clk), .rst_n(usb_rst_n & rst_n), .rst_sync_n(port_rst_n));

  usb_fifo usb (
    .usb_clk     (usb_clk),
    .usb_rst_n   (port_rst_n),
    .usb_d       (usb_d),
    .usb_rxf_n   (usb_rxf_n),
    .usb_txe_n   (usb_txe_n),
    .usb_rd_n    (usb_rd_n),
    .usb_wr_n    (usb_wr_n),
    .usb_oe_n    (usb_oe_n),
    .usb_siwu_n  (usb_siwu_n),
    .rx_valid    (rx_valid_usb),
    .rx_ready    (rx_ready_usb),
    .rx_data     (rx_data_usb),
    .tx_valid    (tx_valid_usb),
    .tx_ready    (tx_ready_usb),
    .tx_data     (tx_data_usb),
    .order_fault (order_fault)
  );

  // crossings
  logic       rx_valid;
  logic       rx_ready;
  logic [7:0] rx_data;
  logic       tx_valid;
  logic       tx_ready;
  logic [7:0] tx_data;

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) command_fifo (
    .wr_clk   (usb_clk),
    .wr_rst_n (usb_rst_n),
    .wr_valid (rx_valid_usb),
    .wr_ready (rx_ready_usb),
    .wr_data  (rx_data_usb),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_valid (rx_valid),
    .rd_ready (rx_ready),
    .rd_data  (rx_data)
  );

  async_fifo #(.WIDTH(8), .DEPTH_LOG2(4)) response_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_valid (tx_valid),
    .wr_ready (tx_ready),
    .wr_data  (tx_data),
    .rd_clk   (usb_clk),
    .rd_rst_n (usb_rst_n),
    .rd_valid (tx_valid_usb),
    .rd_ready (tx_ready_usb),
    .rd_data  (tx_data_usb)
  );

  logic proto_rst_n;

  reset_sync proto_reset (.clk(clk), .rst_n(rst_n & usb_rst_n), .rst_sync_n(proto_rst_n));

  // core side
  logic        bank_ready;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        block_read;
  logic [7:0]  block_space;
  logic [32:0] block_address;
  logic        block_valid;
  logic [31:0] block_data;

  logic        proto_write;
  logic        proto_read;
  logic [15:0] proto_address;
  logic [31:0] proto_wdata;
  logic        proto_block_read;
  logic [7:0]  proto_block_space;
  logic [32:0] proto_block_address;

  host_proto proto (
    .clk           (clk),
    .rst_n         (proto_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .bank_ready    (bank_ready),
    .reg_write     (proto_write),
    .reg_read      (proto_read),
    .reg_address   (proto_address),
    .reg_wdata     (proto_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .block_read    (proto_block_read),
    .block_space   (proto_block_space),
    .block_address (proto_block_address),
    .block_valid   (block_valid),
    .block_data    (block_data)
  );

  // Request stage. The bank's decode and settings bus spread over the die, and without
  // this stage they pulled the parser's operand register, and the clock enable that
  // loads it from the command FIFO, away from the parser (full run 18).
  always_ff @(posedge clk or negedge proto_rst_n)
    if (!proto_rst_n) begin
      reg_write  <= 1'b0;
      reg_read   <= 1'b0;
      block_read <= 1'b0;
    end else begin
      reg_write  <= proto_write;
      reg_read   <= proto_read;
      block_read <= proto_block_read;
    end

  always_ff @(posedge clk) begin
    reg_address   <= proto_address;
    reg_wdata     <= proto_wdata;
    block_space   <= proto_block_space;
    block_address <= proto_block_address;
  end

  // Response stage. The bank's read data comes from multiplexers spread over the die,
  // and the parser's word registers, loaded straight from them, drew the parser's
  // control logic down to the middle of the die (full runs 20 and 21, and CI's seed 2).
  logic        bank_ack;
  logic [31:0] bank_rdata;
  logic        bank_block_valid;
  logic [31:0] bank_block_data;

  always_ff @(posedge clk or negedge proto_rst_n)
    if (!proto_rst_n) begin
      reg_ack     <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      reg_ack     <= bank_ack;
      block_valid <= bank_block_valid;
    end

  always_ff @(posedge clk) begin
    reg_rdata  <= bank_rdata;
    block_data <= bank_block_data;
  end

  user_fill user_fill (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_write   (set_write),
    .set_address (set_address),
    .set_data    (set_data),
    .table_entry (table_entry),
    .table_words (table_words),
    .table_write (table_write),
    .table_hold  (table_hold)
  );

  regbank bank (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_ready      (bank_ready),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_wdata       (reg_wdata),
    .reg_ack         (bank_ack),
    .reg_rdata       (bank_rdata),
    .block_read      (block_read),
    .block_space     (block_space),
    .block_address   (block_address),
    .block_valid     (bank_block_valid),
    .block_data      (bank_block_data),
    .set_write       (set_write),
    .set_address     (set_address),
    .set_data        (set_data),
    .release_stop    (release_stop),
    .set_stop        (set_stop),
    .arm             (arm),
    .disarm          (disarm),
    .flush           (flush),
    .trace_stop      (trace_stop),
    .trace_restart   (trace_restart),
    .stop_latched    (stop_latched),
    .armed           (armed),
    .active_step     (active_step),
    .stop_ack        (stop_ack),
    .port_locked     (port_locked),
    .port_live       (port_live),
    .port_held_out   (port_held_out),
    .log_count       (log_count),
    .break_count     (break_count),
    .late_count      (late_count),
    .deadline_count  (deadline_count),
    .drop_count      (drop_count),
    .released_cycle  (released_cycle),
    .capture_waiting   (capture_waiting),
    .capture_frozen    (capture_frozen),
    .capture_end_cycle (capture_end_cycle),
    .trace_status      (trace_status),
    .trace_stored      (trace_stored),
    .port_read         (port_read),
    .port_read_space   (port_read_space),
    .port_read_port    (port_read_port),
    .port_read_address (port_read_address),
    .port_reply_valid  (port_reply_valid),
    .port_reply_data   (port_reply_data),
    .trace_read        (trace_read),
    .trace_read_address(trace_read_address),
    .trace_read_valid  (trace_read_valid),
    .trace_read_data   (trace_read_data),
    .pll0_lock       (pll0_lock),
    .pll1_lock       (pll1_lock),
    .usb_order_fault (order_fault),
    .flash_control   (flash_control),
    .flash_data      (flash_data),
    .flash_busy      (flash_busy),
    .log_read        (log_read),
    .log_address     (log_address),
    .log_data        (log_data)
  );

endmodule
