// Dual-clock FIFO whose full flag, head word and valid flag are registers
//
// The pointers and crossings are those of async_fifo. Each side keeps its pointer and
// the pointer after it, each also in Gray code, and works out its next flag (full, or
// valid) for a transfer and for none, so a push or a pop only selects between
// registered results. The full flag sees a pop a cycle later than async_fifo's. The
// RAM sits in the read side's instance, so that the head can be placed by the logic
// that pops it, while the write side stays by its writer. The write side takes either
// reset at once; the read side takes both through a synchronizer, and a head seen
// valid stays in rd_data for two more read clock edges unless it is popped. With
// POP_AHEAD, rd_ready asks for the pop of the next cycle.
module prefetch_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit POP_AHEAD  = 1'b0
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int PW = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // both-sides-live resets, one per clock
  logic both_rst_n;
  logic wr_live_n;
  logic rd_live_n;
  logic rd_closing_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync wr_reset (.clk(wr_clk), .rst_n(both_rst_n), .rst_sync_n(wr_live_n));

  // The read side's reset is asserted on a read clock edge, not at once, and the valid
  // flag falls one edge before it. A reader that acts on a head a cycle or two after
  // seeing it valid would otherwise take the word of mem[0] when the other side's
  // reset lands in between.
  logic [1:0] rd_closing_delay = '0;

  sync_bit rd_reset (.clk(rd_clk), .rst_n(1'b1), .d(both_rst_n), .q(rd_closing_n));

  always_ff @(posedge rd_clk) rd_closing_delay <= {rd_closing_delay[0], rd_closing_n};

  assign rd_live_n = rd_closing_delay[1];

  // write side
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] wr_after_gray;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic [PW-1:0] rd_gray_full;
  logic          full;
  logic          wr_fire;

  // the write pointer that equals a full FIFO's read pointer
  assign rd_gray_full = {~rd_gray_at_wr[PW-1 -: 2], rd_gray_at_wr[PW-3:0]};
  assign wr_ready     = wr_live_n & ~full;
  assign wr_fire      = wr_valid & wr_ready;

  always_ff @(posedge wr_clk or negedge wr_live_n)
    if (!wr_live_n) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_after_gray <= to_gray(PW'(1));
      full          <= 1'b0;
    end else begin
      full <= wr_fire ? wr_after_gray == rd_gray_full : wr_gray == rd_gray_full;
      if (wr_fire) begin
        wr_bin        <= wr_bin + 1'b1;
        wr_gray       <= wr_after_gray;
        wr_after_gray <= to_gray(wr_bin + PW'(2));
      end
    end

  for (genvar i = 0; i < PW; i++) begin : pointer_sync
    sync_bit rd_to_wr (.clk(wr_clk), .rst_n(wr_live_n), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
  end

  prefetch_fifo_read #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .POP_AHEAD(POP_AHEAD)) head (
    .wr_clk,
    .wr_fire,
    .wr_address (wr_bin[DEPTH_LOG2-1:0]),
    .wr_data,
    .wr_gray,
    .rd_clk,
    .rd_live_n,
    .rd_closing_n,
    .rd_gray,
    .rd_valid,
    .rd_ready,
    .rd_data
  );

endmodule
