// Matcher settings of one port, decoded from its own register block
module port_settings
  import pod_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           set_write,
  input  logic [15:0]                    set_address,
  input  logic [31:0]                    set_data,

  output logic [RANGES*RANGE_BITS-1:0]   ranges,
  output logic [DATA_MASKS*MASK_BITS-1:0] masks,
  output logic [CONDITIONS*COND_BITS-1:0] conds
);

  localparam logic [7:0] BLOCK = 8'(1 + PORT);

  // The ports sit on the far sides of the die from the register bank, so the bus
  // is registered where it arrives and a write lands one clock later. The keep
  // stops synthesis from merging these registers across the four ports.
  logic        mine;
  logic [7:0]  offset;
  logic [31:0] data;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mine   <= 1'b0;
      offset <= '0;
      data   <= '0;
    end else begin
      mine   <= set_write && set_address[15:8] == BLOCK;
      offset <= set_address[7:0];
      data   <= set_data;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ranges <= '0;
      masks  <= '0;
      conds  <= '0;
    end else if (mine) begin
      // range r at 0x10 + 4r, ranges 16 and 17 at 0xA0 + 4(r - 16): base low, base
      // high, limit low, limit high
      for (int r = 0; r < RANGES; r++) begin
        logic [7:0] first;
        first = r < 16 ? 8'(8'h10 + 4 * r) : 8'(8'hA0 + 4 * (r - 16));
        if (offset == first)         ranges[r * RANGE_BITS +: 32]      <= data;
        if (offset == first + 8'd1)  ranges[r * RANGE_BITS + 32 +: 8]  <= data[7:0];
        if (offset == first + 8'd2)  ranges[r * RANGE_BITS + 40 +: 32] <= data;
        if (offset == first + 8'd3)  ranges[r * RANGE_BITS + 72 +: 8]  <= data[7:0];
      end

      // data mask m at 0x50 + 4m: mask low, mask high, value low, value high
      for (int m = 0; m < DATA_MASKS; m++) begin
        if (offset == 8'(8'h50 + 4 * m)) masks[m * MASK_BITS +: 32]      <= data;
        if (offset == 8'(8'h51 + 4 * m)) masks[m * MASK_BITS + 32 +: 32] <= data;
        if (offset == 8'(8'h52 + 4 * m)) masks[m * MASK_BITS + 64 +: 32] <= data;
        if (offset == 8'(8'h53 + 4 * m)) masks[m * MASK_BITS + 96 +: 32] <= data;
      end

      // condition c at 0x70 + 4c: control, ranges, ID, limits
      for (int c = 0; c < CONDITIONS; c++) begin
        if (offset == 8'(8'h70 + 4 * c)) conds[c * COND_BITS +: 12]              <= data[11:0];
        if (offset == 8'(8'h71 + 4 * c)) conds[c * COND_BITS + C_RANGES +: 18]   <= data[17:0];
        if (offset == 8'(8'h72 + 4 * c)) conds[c * COND_BITS + C_ID_VALUE +: 16] <= data[15:0];
        if (offset == 8'(8'h73 + 4 * c)) begin
          conds[c * COND_BITS + C_LATENCY +: 16] <= data[15:0];
          conds[c * COND_BITS + C_REORDER +: 9]  <= data[24:16];
        end
      end
    end

endmodule
