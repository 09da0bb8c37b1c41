// Dual-clock FIFO with Gray-coded pointers and valid/ready on both sides
//
// Each side runs its pointers under a reset that is asserted while either side's
// own reset is asserted and released on that side's clock, so a reset of one side
// empties the FIFO and neither side moves data until both are out of reset. The
// read data comes from a register loaded every cycle at the next read address,
// which lets yosys put the array in LUT RAM or block RAM with its output register.
module async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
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

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PW    = DEPTH_LOG2 + 1;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // both-sides-live resets, one per clock
  logic both_rst_n;
  logic wr_live_n;
  logic rd_live_n;

  assign both_rst_n = wr_rst_n & rd_rst_n;

  reset_sync wr_reset (.clk(wr_clk), .rst_n(both_rst_n), .rst_sync_n(wr_live_n));
  reset_sync rd_reset (.clk(rd_clk), .rst_n(both_rst_n), .rst_sync_n(rd_live_n));

  logic [WIDTH-1:0] mem [DEPTH];

  // write side
  logic [PW-1:0] wr_bin;
  logic [PW-1:0] wr_gray;
  logic [PW-1:0] rd_gray_at_wr;
  logic          full;
  logic          wr_fire;

  assign full     = wr_gray == {~rd_gray_at_wr[PW-1 -: 2], rd_gray_at_wr[PW-3:0]};
  assign wr_ready = wr_live_n & ~full;
  assign wr_fire  = wr_valid & wr_ready;

  always_ff @(posedge wr_clk)
    if (wr_fire) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk or negedge wr_live_n)
    if (!wr_live_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_fire) begin
      wr_bin  <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end

  // read side
  logic [PW-1:0] rd_bin;
  logic [PW-1:0] rd_bin_next;
  logic [PW-1:0] rd_gray;
  logic [PW-1:0] wr_gray_at_rd;
  logic          rd_fire;

  assign rd_fire     = rd_valid & rd_ready;
  assign rd_bin_next = rd_bin + {{(PW-1){1'b0}}, rd_fire};

  always_ff @(posedge rd_clk)
    rd_data <= mem[rd_bin_next[DEPTH_LOG2-1:0]];

  always_ff @(posedge rd_clk or negedge rd_live_n)
    if (!rd_live_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= to_gray(rd_bin_next);
      rd_valid <= to_gray(rd_bin_next) != wr_gray_at_rd;
    end

  // pointer crossings
  for (genvar i = 0; i < PW; i++) begin : pointer_sync
    sync_bit rd_to_wr (.clk(wr_clk), .rst_n(wr_live_n), .d(rd_gray[i]), .q(rd_gray_at_wr[i]));
    sync_bit wr_to_rd (.clk(rd_clk), .rst_n(rd_live_n), .d(wr_gray[i]), .q(wr_gray_at_rd[i]));
  end

endmodule
