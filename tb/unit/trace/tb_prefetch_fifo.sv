// prefetch_fifo: order, loss and duplicates under random and back-to-back pops, with
// resets of each side
`timescale 1ns/1ps
module tb_prefetch_fifo;

  parameter real WR_PERIOD = 13.333;
  parameter real RD_PERIOD = 8.0;
  parameter bit  POP_AHEAD = 1'b0;

  localparam int WIDTH = 16;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst_n = 0, rd_rst_n = 0;
  logic wr_valid = 0, wr_ready;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0, rd_data;

  always #(WR_PERIOD / 2.0) wr_clk = ~wr_clk;
  always #(RD_PERIOD / 2.0) rd_clk = ~rd_clk;

  prefetch_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4), .POP_AHEAD(POP_AHEAD)) dut (.*);

  // With POP_AHEAD the pop is that of rd_ready a cycle earlier
  logic ready_late = 1'b0;
  wire  popping    = rd_valid && (POP_AHEAD ? ready_late : rd_ready);

  always @(posedge rd_clk) ready_late <= rd_ready;

  // Words count up between resets. A reset empties the FIFO, so the first word after
  // one sets the count again.
  logic [WIDTH-1:0] expect_data = 0;
  logic [WIDTH-1:0] next_data = 0;
  int  received = 0, errors = 0, sent = 0, popped_back_to_back = 0;
  bit  resync = 1;
  bit  last_pop = 0;
  int  write_odds = 3;
  int  read_odds = 3;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sent++;
      next_data = next_data + 1;
    end
    wr_valid <= $urandom_range(0, 3) < write_odds;
    wr_data  <= next_data;
  end

  // Read clock edges since either reset asserted. The read side sees a reset through
  // its synchronizer, so its valid flag may stay up for the first four edges, and a
  // word popped then still follows the count.
  int closing_edges = 0;
  int resets = 0;

  always @(posedge rd_clk)
    if (!wr_rst_n || !rd_rst_n) closing_edges++;
    else                        closing_edges = 0;

  always @(posedge rd_clk) begin
    if (popping) begin
      if (!resync && rd_data !== expect_data) begin
        errors++;
        if (errors < 5) $display("FAIL got %h, expected %h at %t", rd_data, expect_data, $time);
      end
      if (last_pop) popped_back_to_back++;
      expect_data = rd_data + 1;
      resync = 0;
      received++;
    end
    last_pop = popping;
    if (closing_edges >= 4) resync = 1;
    rd_ready <= $urandom_range(0, 3) < read_odds;
  end

  // A head seen valid and not popped must stay in rd_data for the next two edges, so a
  // reader may act on it a cycle or two after it saw the flag.
  logic             seen_valid [2] = '{1'b0, 1'b0};
  logic             seen_pop [2]   = '{1'b0, 1'b0};
  logic [WIDTH-1:0] seen_data [2];

  always @(posedge rd_clk) begin
    if (seen_valid[1] && !seen_pop[1] && !seen_pop[0] && rd_data !== seen_data[1]) begin
      errors++;
      if (errors < 5) $display("FAIL head %h seen valid two edges ago reads %h at %t", seen_data[1],
                               rd_data, $time);
    end
    seen_valid[1] = seen_valid[0];
    seen_pop[1]   = seen_pop[0];
    seen_data[1]  = seen_data[0];
    seen_valid[0] = rd_valid;
    seen_pop[0]   = popping;
    seen_data[0]  = rd_data;
  end

  always @(posedge wr_clk) if (wr_valid && wr_ready && (!wr_rst_n || !rd_rst_n)) begin
    errors++; $display("FAIL write accepted in reset at %t", $time);
  end
  always @(posedge rd_clk) if (rd_valid && closing_edges > 4) begin
    errors++; $display("FAIL read valid in reset at %t", $time);
  end

  initial begin
    #100 wr_rst_n = 1; rd_rst_n = 1;
    #20000;

    // reader always ready, writer always offering: pops on consecutive cycles
    read_odds  = 4;
    write_odds = 4;
    #20000;
    read_odds  = 3;
    write_odds = 3;

    @(posedge wr_clk) #1 wr_rst_n = 0;
    resync = 1;
    #200 @(posedge wr_clk) #1 wr_rst_n = 1;
    #20000;

    @(posedge rd_clk) #1 rd_rst_n = 0;
    resync = 1;
    #200 @(posedge rd_clk) #1 rd_rst_n = 1;

    // a reader slower than the writer keeps the FIFO full
    read_odds = 1;
    #20000;

    // resets of either side at any phase, with the head often waiting
    read_odds = 2;
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(500, 2000));
      #($urandom_range(0, 159) / 10.0);
      if (i % 2 == 0) wr_rst_n = 0;
      else            rd_rst_n = 0;
      resets++;
      #($urandom_range(100, 300));
      if (i % 2 == 0) @(posedge wr_clk) #1 wr_rst_n = 1;
      else            @(posedge rd_clk) #1 rd_rst_n = 1;
    end

    // drain
    write_odds = 0;
    read_odds  = 4;
    #2000;

    $display("sent %0d, received %0d, %0d popped in consecutive cycles, errors %0d", sent, received,
             popped_back_to_back, errors);
    if (sent - received > (2 + resets) * (16 + 4)) begin
      errors++;
      $display("FAIL %0d words more sent than received, more than two resets can empty", sent - received);
    end
    if (errors == 0 && received > 1000 && popped_back_to_back > 500) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
