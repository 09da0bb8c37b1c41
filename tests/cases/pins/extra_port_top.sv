// Bad case for the pin check: the top level has a port that the constraints do not place
module pod_top (
  // reference clock
  input  wire        clk_ref,

  // links, LVDS; the complement balls are implied by the true side
  input  wire        link0_clk,
  input  wire [7:0]  link0_data,
  input  wire        link1_clk,
  input  wire [7:0]  link1_data,
  input  wire        link2_clk,
  input  wire [7:0]  link2_data,
  input  wire        link3_clk,
  input  wire [7:0]  link3_data,

  // trace SDRAM
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,

  // FT232H synchronous FIFO
  input  wire        usb_clk,
  inout  wire [7:0]  usb_d,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,

  // prototype stop and triggers
  output wire        clk_stop,
  output wire        stop_led,
  input  wire        stop_ack,
  input  wire [2:0]  trig_in,
  output wire [2:0]  trig_out,

  // configuration flash, CCLK through USRMCLK
  output wire        flash_cs_n,
  inout  wire [3:0]  flash_io
);

endmodule
