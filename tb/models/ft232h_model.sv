// FT232H in 245 synchronous FIFO mode, as seen from the FPGA
`timescale 1ns/1ps
module ft232h_model #(
  // FT232H data sheet, FT245 synchronous FIFO interface timing. Every figure is
  // assumed: outputs change at the maximum delay, inputs are checked at the minimum
  // setup.
  parameter real CLK_PERIOD_NS = 16.667,
  parameter real T_CO_NS       = 7.15,
  parameter real T_OE_NS       = 7.15,
  parameter real T_SU_NS       = 8.0
) (
  output logic       usb_clk,
  inout  wire  [7:0] usb_d,
  output logic       usb_rxf_n,
  output logic       usb_txe_n,
  input  logic       usb_rd_n,
  input  logic       usb_wr_n,
  input  logic       usb_oe_n,
  input  logic       usb_siwu_n
);

  // host byte queues
  bit [7:0] to_pod[$];
  bit [7:0] from_pod[$];

  // Stalls start on the given share of edges and last 2 to 6 clocks. The pod's bridge
  // assumes TXE# stays high for at least two clocks once it rises.
  int rx_stall_percent = 0;
  int tx_stall_percent = 0;
  int rx_stall_left = 0;
  int tx_stall_left = 0;

  // With a limit, TXE# rises while the host side holds that many bytes, for two clocks
  // at least. Zero leaves the transmit FIFO unbounded.
  int tx_buffer_limit = 0;

  // checks
  int  violations  = 0;
  int  unknown_pins = 0;
  bit  check_known = 0;
  int  bytes_to_pod   = 0;
  int  bytes_from_pod = 0;

  logic [7:0] head_byte = 8'h00;
  logic       drive     = 0;
  assign usb_d = drive ? head_byte : 8'bz;

  // CLKOUT can be stopped to take the pod's USB PLL out of lock
  bit clock_enabled = 1;

  initial begin
    usb_clk   = 0;
    usb_rxf_n = 1;
    usb_txe_n = 1;
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      if (clock_enabled) usb_clk = !usb_clk;
      else usb_clk = 0;
    end
  end

  always @(usb_oe_n) drive <= #(T_OE_NS) (usb_oe_n === 1'b0);

  // last change of each input, for the setup checks
  realtime rd_change = 0, wr_change = 0, oe_change = 0, data_change = 0;
  always @(usb_rd_n) rd_change = $realtime;
  always @(usb_wr_n) wr_change = $realtime;
  always @(usb_oe_n) oe_change = $realtime;
  always @(usb_d)    data_change = $realtime;

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) $display("%t ft232h: %s", $realtime, what);
  endfunction

  function automatic void check_setup(string name, realtime changed);
    realtime now = $realtime;
    if (changed != now && now - changed < T_SU_NS)
      violation($sformatf("%s setup %0.2f ns", name, now - changed));
  endfunction

  // Strobes from time 0
  //
  // Bus contention is checked at every falling edge, whatever TXE# shows, because the
  // pod's pin registers change on the rising edge. A pod that starts with both strobes
  // low never moves them, so a check on their changes would miss it. The FT232H runs
  // before the pod is out of reset, so an unknown strobe counts from time 0 too.
  int unknown_strobes = 0;

  always @(negedge usb_clk) begin
    if (usb_wr_n === 1'b0 && usb_oe_n === 1'b0) violation("WR# low while OE# is low");
    if ((^{usb_rd_n, usb_wr_n, usb_oe_n}) === 1'bx) begin
      unknown_strobes++;
      if (unknown_strobes <= 5)
        $display("%t ft232h: unknown strobe RD#=%b WR#=%b OE#=%b", $realtime, usb_rd_n, usb_wr_n, usb_oe_n);
    end
  end

  bit oe_low_before = 0;
  bit rx_ready, tx_ready;

  always @(posedge usb_clk) begin
    if (check_known && (^{usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n}) === 1'bx) begin
      unknown_pins++;
      if (unknown_pins <= 5)
        $display("%t ft232h: unknown control RD#=%b WR#=%b OE#=%b SIWU#=%b", $realtime,
                 usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n);
    end

    check_setup("RD#", rd_change);
    check_setup("WR#", wr_change);
    check_setup("OE#", oe_change);

    // read: a byte moves on every edge with RD# and RXF# low
    if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
      if (!oe_low_before) violation("RD# low without OE# low on the edge before");
      if (to_pod.size() > 0) begin
        void'(to_pod.pop_front());
        bytes_to_pod++;
      end
    end

    // write: a byte moves on every edge with WR# and TXE# low
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
      check_setup("data", data_change);
      if ($isunknown(usb_d)) violation($sformatf("write data %b", usb_d));
      from_pod.push_back(usb_d);
      bytes_from_pod++;
    end

    oe_low_before = (usb_oe_n === 1'b0);

    if (rx_stall_left > 0) rx_stall_left--;
    else if ($urandom_range(99) < rx_stall_percent) rx_stall_left = $urandom_range(6, 2);
    if (tx_stall_left > 0) tx_stall_left--;
    else if ($urandom_range(99) < tx_stall_percent) tx_stall_left = $urandom_range(6, 2);
    if (tx_buffer_limit > 0 && from_pod.size() >= tx_buffer_limit && tx_stall_left < 2) tx_stall_left = 2;
    rx_ready = to_pod.size() > 0 && rx_stall_left == 0;
    tx_ready = tx_stall_left == 0;
    usb_rxf_n <= #(T_CO_NS) !rx_ready;
    usb_txe_n <= #(T_CO_NS) !tx_ready;
    head_byte <= #(T_CO_NS) (to_pod.size() > 0) ? to_pod[0] : 8'h00;
  end

endmodule
