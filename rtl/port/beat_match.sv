// Beat tests: address ranges, data masks and direction for every condition
module beat_match
  import pod_pkg::*;
(
  input  logic                               clk,

  input  logic                               write,
  input  logic [ADDR_W-1:0]                  addr,
  input  logic [DATA_W-1:0]                  data,
  input  logic [STRB_W-1:0]                  strb,

  input  logic [RANGES*RANGE_BITS-1:0]       ranges,
  input  logic [DATA_MASKS*MASK_BITS-1:0]    masks,
  input  logic [CONDITIONS*COND_BITS-1:0]    conds,

  output logic [CONDITIONS-1:0]              beat_ok,
  output logic [RANGES-1:0]                  range_hits,
  output logic [DATA_MASKS-1:0]              mask_hits
);

  logic [RANGES-1:0]     in_range;
  logic [RANGES-1:0]     in_range_q;
  logic [DATA_MASKS-1:0] mask_ok;
  logic [DATA_MASKS-1:0] mask_ok_q;
  logic                  write_q;

  // address and data compares
  always_comb begin
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] limit;
    logic [DATA_W-1:0] mask;
    logic [DATA_W-1:0] value;
    logic [DATA_W-1:0] miss;

    for (int r = 0; r < RANGES; r++) begin
      base  = ranges[r*RANGE_BITS +: ADDR_W];
      limit = ranges[r*RANGE_BITS + ADDR_W +: ADDR_W];
      // The limit goes on the left because yosys builds addr <= limit with about
      // 30 LUT4s beside its carry chain, and limit >= addr with none.
      in_range[r] = addr >= base && limit >= addr;
    end

    for (int m = 0; m < DATA_MASKS; m++) begin
      mask  = masks[m*MASK_BITS +: DATA_W];
      value = masks[m*MASK_BITS + DATA_W +: DATA_W];
      miss  = (data ^ value) & mask;
      mask_ok[m] = 1'b1;
      for (int b = 0; b < STRB_W; b++)
        if (strb[b] && miss[8*b +: 8] != 8'd0)
          mask_ok[m] = 1'b0;
    end
  end

  assign range_hits = in_range_q;
  assign mask_hits  = mask_ok_q;

  always_ff @(posedge clk) begin
    in_range_q <= in_range;
    mask_ok_q  <= mask_ok;
    write_q    <= write;
  end

  // per condition
  always_ff @(posedge clk) begin
    logic [COND_BITS-1:0] cond;
    logic [RANGES-1:0]    select;
    logic                 range_pass;
    logic                 mask_pass;
    logic                 direction_pass;

    for (int c = 0; c < CONDITIONS; c++) begin
      cond           = conds[c*COND_BITS +: COND_BITS];
      select         = cond[C_RANGES +: RANGES];
      range_pass     = select == '0 || (select & in_range_q) != '0;
      mask_pass      = !cond[C_MASK_EN] || mask_ok_q[cond[C_MASK_IDX +: 3]];
      direction_pass = write_q ? cond[C_DIRS] : cond[C_DIRS + 1];
      beat_ok[c] <= range_pass && mask_pass && direction_pass;
    end
  end

endmodule
