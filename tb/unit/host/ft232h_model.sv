// FT232H in 245 synchronous FIFO mode, bus side only
//
// Outputs change OUT_DELAY after the CLKOUT rising edge, which sits near the data
// sheet's maximum so the pod's input registers see the late case. The transmit
// buffer holds TX_DEPTH bytes and the host drains it in bursts; once TXE# rises it
// stays high for at least txe_high_min clocks. The model flags RD# without OE#,
// WR# with OE#, unknown data on a write, and a byte on the bus that the model did
// not drive while OE# is low. It ignores the bus until the testbench sets active,
// because a two-state simulator starts the pod's pin registers at zero.
`timescale 1ns/1ps
module ft232h_model #(
  parameter real OUT_DELAY = 7.0,
  parameter int  TX_DEPTH  = 64
) (
  output logic       clkout,
  inout  wire  [7:0] d,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  // host to pod
  logic [7:0] to_pod [65536];
  int         to_pod_head = 0;
  int         to_pod_tail = 0;

  // pod to host
  logic [7:0] from_pod [1 << 20];
  int         from_pod_count = 0;

  bit active        = 0;
  int txe_high_min  = 2;
  int errors        = 0;
  int tx_fill       = 0;
  int txe_high_left = 0;
  int drain_gap     = 0;
  int drain_chance  = 2;
  bit drain_all     = 0;
  int bytes_read    = 0;
  int write_clocks  = 0;

  logic [7:0] bus_out;
  logic       oe_before;

  initial begin
    clkout    = 1'b0;
    rxf_n     = 1'b1;
    txe_n     = 1'b0;
    bus_out   = 8'h00;
    oe_before = 1'b1;
  end

  always #8.333 clkout = ~clkout;

  logic oe_late = 1'b1;

  always @(oe_n) oe_late <= #(OUT_DELAY) oe_n;

  assign d = oe_late ? 8'bz : bus_out;

  task automatic push(input logic [7:0] value);
    to_pod[to_pod_tail % 65536] = value;
    to_pod_tail++;
  endtask

  always @(posedge clkout) if (active) begin
    // host to pod
    if (!rd_n && oe_n) begin
      errors++;
      $display("%t ft232h: RD# low with OE# high", $time);
    end
    if (!rd_n && !oe_n && oe_before) begin
      errors++;
      $display("%t ft232h: RD# low in the first clock of OE#", $time);
    end
    if (!oe_n && d !== bus_out) begin
      errors++;
      $display("%t ft232h: bus holds %h while the model drives %h", $time, d, bus_out);
    end
    if (!rd_n && !oe_n && !rxf_n) begin
      to_pod_head++;
      bytes_read++;
    end
    oe_before = oe_n;

    // pod to host
    if (!wr_n && !oe_n) begin
      errors++;
      $display("%t ft232h: WR# low with OE# low", $time);
    end
    if (!wr_n && !txe_n) begin
      if ($isunknown(d)) begin
        errors++;
        $display("%t ft232h: written byte is %b", $time, d);
      end
      from_pod[from_pod_count] = d;
      from_pod_count++;
      tx_fill++;
      write_clocks++;
    end

    // host drains the transmit buffer in bursts
    if (drain_all) begin
      tx_fill = 0;
    end else if (drain_gap > 0) begin
      drain_gap--;
    end else if ($urandom_range(0, 9) < drain_chance) begin
      tx_fill   = tx_fill > 16 ? tx_fill - 16 : 0;
      drain_gap = $urandom_range(0, 40);
    end
    if (txe_high_left > 0) txe_high_left--;

    #(OUT_DELAY);
    rxf_n   = to_pod_head == to_pod_tail;
    bus_out = to_pod[to_pod_head % 65536];
    if (txe_n) begin
      if (txe_high_left == 0 && tx_fill < TX_DEPTH) txe_n = 1'b0;
    end else if (tx_fill >= TX_DEPTH) begin
      txe_n         = 1'b1;
      txe_high_left = txe_high_min - 1;
    end
  end

endmodule
