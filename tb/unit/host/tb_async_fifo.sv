// Random traffic through async_fifo with resets of each side
`timescale 1ns/1ps
module tb_async_fifo;

  localparam int WIDTH = 16;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid = 0, wr_ready;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;

  always #6.25 wr_clk = ~wr_clk;
  always #8.33 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (.*);

  // data are consecutive between resets; a reset empties the FIFO, so resync after it
  logic [WIDTH-1:0] expect_data = 0;
  int received = 0, errors = 0, sent = 0;
  bit resync = 1;
  logic [WIDTH-1:0] next_data = 0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sent++;
      next_data = next_data + 1;
    end
    wr_valid <= $urandom_range(0, 3) != 0;
    wr_data  <= next_data;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (!resync && rd_data !== expect_data) begin
        errors++;
        if (errors < 5) $display("error: got %h expected %h at %t", rd_data, expect_data, $time);
      end
      expect_data = rd_data + 1;
      resync = 0;
      received++;
    end
    rd_ready <= $urandom_range(0, 3) != 0;
  end

  // a transfer during either reset is an error
  always @(posedge wr_clk) if (wr_valid && wr_ready && (!wr_rst_n || !rd_rst_n)) begin
    errors++; $display("error: write accepted in reset at %t", $time);
  end
  always @(posedge rd_clk) if (rd_valid && (!wr_rst_n || !rd_rst_n)) begin
    errors++; $display("error: read valid in reset at %t", $time);
  end

  initial begin
    #100 wr_rst_n = 1; rd_rst_n = 1;
    #20000;
    // write side reset alone
    @(posedge wr_clk) #1 wr_rst_n = 0;
    resync = 1;
    #200 @(posedge wr_clk) #1 wr_rst_n = 1;
    #20000;
    // read side reset alone
    @(posedge rd_clk) #1 rd_rst_n = 0;
    resync = 1;
    #200 @(posedge rd_clk) #1 rd_rst_n = 1;
    #20000;
    $display("sent %0d received %0d errors %0d", sent, received, errors);
    if (errors == 0 && received > 1000) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
