// Two clocks with one crossing of each accepted kind, and faulty ones under defines
module crossings (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] push_data,
  input  logic       mode_in,
  output logic [7:0] pop_data,
  output logic       pop_valid,
  output logic       flag_seen,
  output logic       mode_seen,
  output logic       fault
);

  // resets
  logic [1:0] reset_a;
  logic [1:0] reset_b;

  always_ff @(posedge clk_a or negedge rst_n)
    if (!rst_n) reset_a <= '0;
    else        reset_a <= {reset_a[0], 1'b1};

  always_ff @(posedge clk_b or negedge rst_n)
    if (!rst_n) reset_b <= '0;
    else        reset_b <= {reset_b[0], 1'b1};

  // write side
  logic [7:0] mem [16];
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic       flag;
  logic       mode;

  always_ff @(posedge clk_a)
    if (push) mem[wr_bin[3:0]] <= push_data;

  always_ff @(posedge clk_a or negedge reset_a[1])
    if (!reset_a[1]) begin
      wr_bin  <= '0;
      wr_gray <= '0;
      flag    <= 1'b0;
      mode    <= 1'b0;
    end else begin
      if (push) begin
        wr_bin  <= wr_bin + 5'd1;
        wr_gray <= (wr_bin + 5'd1) ^ ((wr_bin + 5'd1) >> 1);
        flag    <= ~flag;
      end
      mode <= mode_in;
    end

  // pointer and flag synchronizers
  logic [4:0] pointer_meta;
  logic [4:0] pointer_sync;
  logic [1:0] flag_sync;

`ifdef BINARY_POINTER
  wire [4:0] pointer_out = wr_bin;
`else
  wire [4:0] pointer_out = wr_gray;
`endif

  always_ff @(posedge clk_b or negedge reset_b[1])
    if (!reset_b[1]) begin
      pointer_meta <= '0;
      pointer_sync <= '0;
      flag_sync    <= '0;
    end else begin
      pointer_meta <= pointer_out;
      pointer_sync <= pointer_meta;
      flag_sync    <= {flag_sync[0], flag};
    end

  // read side
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;

  assign rd_gray = rd_bin ^ (rd_bin >> 1);

  always_ff @(posedge clk_b or negedge reset_b[1])
    if (!reset_b[1]) begin
      rd_bin    <= '0;
      pop_valid <= 1'b0;
      flag_seen <= 1'b0;
      mode_seen <= 1'b0;
      fault     <= 1'b0;
    end else begin
      pop_valid <= rd_gray != pointer_sync;
      if (rd_gray != pointer_sync) rd_bin <= rd_bin + 5'd1;
      flag_seen <= flag_sync[1];
      // mode is held still while clk_b samples it
      mode_seen <= mode;
`ifdef UNSYNCED
      fault     <= wr_bin[0] ^ flag_sync[1];
`endif
    end

  always_ff @(posedge clk_b)
    pop_data <= mem[rd_bin[3:0]];

endmodule
