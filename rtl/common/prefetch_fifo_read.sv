// Read side of prefetch_fifo, with the RAM
module prefetch_fifo_read #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit POP_AHEAD  = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_fire,
  input  logic [DEPTH_LOG2-1:0] wr_address,
  input  logic [WIDTH-1:0]      wr_data,
  input  logic [DEPTH_LOG2:0]   wr_gray,

  input  logic                  rd_clk,
  input  logic                  rd_live_n,
  input  logic                  rd_closing_n,
  output logic [DEPTH_LOG2:0]   rd_gray,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wr_clk)
    if (wr_fire) mem[wr_address] <= wr_data;

  logic [PW-1:0] wr_gray_at_rd;

  for (genvar i = 0; i < PW; i++) begin : pointer_sync
    sync_bit wr_to_rd (.clk(rd_clk), .rst_n(rd_live_n), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
  end

  // head pointer and the one after it
  logic [DEPTH_LOG2-1:0] rd_address;
  logic [PW-1:0]         rd_after;
  logic [PW-1:0]         rd_after_gray;
  logic [PW-1:0]         rd_later_gray;
  logic                  rd_pop;
  logic                  rd_fire;
  logic                  valid_kept;
  logic                  valid_popped;
  logic                  valid_next;
  logic [DEPTH_LOG2-1:0] address_next;
  logic [DEPTH_LOG2-1:0] read_address;

  assign rd_fire       = rd_valid & rd_pop;
  assign valid_kept    = rd_gray != wr_gray_at_rd;
  assign valid_popped  = rd_after_gray != wr_gray_at_rd;
  assign rd_later_gray = to_gray(rd_after + 1'b1);
  assign valid_next    = (rd_fire ? valid_popped : valid_kept) && rd_closing_n;
  assign address_next  = rd_fire ? rd_after[DEPTH_LOG2-1:0] : rd_address;

  always_ff @(posedge rd_clk)
    rd_data <= mem[read_address];

  // With POP_AHEAD, rd_ready asks for a pop in the next cycle. The pop flop sits here,
  // and the RAM address is a register worked out a cycle ahead, so rd_ready reaches
  // no further than the last multiplexer before it and the address net to the RAM
  // starts at a flop. The pop flop is kept apart from any equal flop of the reader.
  if (POP_AHEAD) begin : ahead
    logic [DEPTH_LOG2-1:0] after_next;

    assign after_next = rd_fire ? rd_after[DEPTH_LOG2-1:0] + 1'b1 : rd_after[DEPTH_LOG2-1:0];

    (* keep *)
    always_ff @(posedge rd_clk or negedge rd_live_n)
      if (!rd_live_n) rd_pop <= 1'b0;
      else            rd_pop <= rd_ready;

    always_ff @(posedge rd_clk or negedge rd_live_n)
      if (!rd_live_n) read_address <= '0;
      else            read_address <= valid_next && rd_ready ? after_next : address_next;
  end else begin : same_cycle
    assign rd_pop       = rd_ready;
    assign read_address = address_next;
  end

  always_ff @(posedge rd_clk or negedge rd_live_n)
    if (!rd_live_n) begin
      rd_address    <= '0;
      rd_after      <= PW'(1);
      rd_gray       <= '0;
      rd_after_gray <= to_gray(PW'(1));
      rd_valid      <= 1'b0;
    end else begin
      rd_valid <= valid_next;
      if (rd_fire) begin
        rd_address    <= rd_after[DEPTH_LOG2-1:0];
        rd_after      <= rd_after + 1'b1;
        rd_gray       <= rd_after_gray;
        rd_after_gray <= rd_later_gray;
      end
    end

endmodule
