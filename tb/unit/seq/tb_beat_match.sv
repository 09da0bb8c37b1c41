// Random and corner beats against a behavioral model of the beat tests
module tb_beat_match;

  import pod_pkg::*;

  int beats = 20000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                            write;
  logic [ADDR_W-1:0]               addr;
  logic [DATA_W-1:0]               data;
  logic [STRB_W-1:0]               strb;
  logic [RANGES*RANGE_BITS-1:0]    ranges;
  logic [DATA_MASKS*MASK_BITS-1:0] masks;
  logic [CONDITIONS*COND_BITS-1:0] conds;
  logic [CONDITIONS-1:0]           beat_ok;
  // per-range and per-mask results for the trace filter, not checked here
  logic [RANGES-1:0]               range_hits;
  logic [DATA_MASKS-1:0]           mask_hits;

  beat_match dut (.*);

  // model
  function automatic logic [CONDITIONS-1:0] expect_ok(
      input logic w, input logic [ADDR_W-1:0] a, input logic [DATA_W-1:0] d,
      input logic [STRB_W-1:0] s);
    logic [CONDITIONS-1:0] result;
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [COND_BITS-1:0] cond;
      logic range_hit, any_range, mask_hit;
      int m;
      cond      = conds[c*COND_BITS +: COND_BITS];
      any_range = 1'b0;
      range_hit = 1'b0;
      for (int r = 0; r < RANGES; r++)
        if (cond[C_RANGES + r]) begin
          any_range = 1'b1;
          if (ranges[r*RANGE_BITS +: ADDR_W] <= a && a <= ranges[r*RANGE_BITS + ADDR_W +: ADDR_W])
            range_hit = 1'b1;
        end
      m        = cond[C_MASK_IDX +: 3];
      mask_hit = 1'b1;
      if (cond[C_MASK_EN])
        for (int b = 0; b < 8; b++)
          for (int i = 0; i < 8; i++)
            if (s[b] && masks[m*MASK_BITS + 8*b + i]
                && d[8*b + i] != masks[m*MASK_BITS + DATA_W + 8*b + i])
              mask_hit = 1'b0;
      result[c] = (!any_range || range_hit) && mask_hit && cond[C_DIRS + (w ? 0 : 1)];
    end
    return result;
  endfunction

  // stimulus
  logic [ADDR_W-1:0] anchor [4];

  function automatic logic [ADDR_W-1:0] pick_addr();
    logic [ADDR_W-1:0] base;
    base = anchor[$urandom_range(0, 3)];
    case ($urandom_range(0, 3))
      0: return {$urandom, $urandom};
      1: return base;
      2: return base + ADDR_W'($urandom_range(0, 40)) - ADDR_W'(20);
      default: return base + ADDR_W'($urandom_range(0, 4096));
    endcase
  endfunction

  task automatic randomize_settings();
    for (int k = 0; k < 4; k++)
      anchor[k] = {$urandom, $urandom};
    for (int r = 0; r < RANGES; r++) begin
      logic [ADDR_W-1:0] base;
      logic [ADDR_W-1:0] limit;
      base  = anchor[r % 4] + ADDR_W'($urandom_range(0, 64)) - ADDR_W'(32);
      limit = base + ADDR_W'($urandom_range(0, 2048));
      if ($urandom_range(0, 7) == 0)
        limit = base - 1'b1;                       // empty range
      if ($urandom_range(0, 7) == 0)
        limit = base;                              // one address
      ranges[r*RANGE_BITS +: RANGE_BITS] = {limit, base};
    end
    for (int m = 0; m < DATA_MASKS; m++) begin
      logic [DATA_W-1:0] mask;
      mask = {$urandom, $urandom};
      if (m < 4)
        mask = mask & {8{8'h0F}};
      masks[m*MASK_BITS +: MASK_BITS] = {{$urandom, $urandom}, mask};
    end
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [COND_BITS-1:0] cond;
      cond = {$urandom, $urandom, $urandom};
      if ($urandom_range(0, 3) == 0)
        cond[C_RANGES +: RANGES] = '0;
      else
        cond[C_RANGES +: RANGES] = 16'($urandom) & 16'($urandom);
      conds[c*COND_BITS +: COND_BITS] = cond;
    end
  endtask

  int errors = 0;
  int checks = 0;
  int fired  = 0;
  logic [CONDITIONS-1:0] expected [3];

  initial begin
    void'($value$plusargs("beats=%d", beats));
    write  = 1'b0;
    addr   = '0;
    data   = '0;
    strb   = '0;
    randomize_settings();

    for (int n = 0; n < beats + 2; n++) begin
      if (n % 2000 == 0)
        randomize_settings();
      write = $urandom_range(0, 1);
      addr  = pick_addr();
      data  = {$urandom, $urandom};
      strb  = write ? 8'($urandom) : 8'hFF;
      if ($urandom_range(0, 15) == 0)
        strb = 8'h00;
      // data that agrees with mask 0 in the masked bits
      if ($urandom_range(0, 2) == 0)
        data = (data & ~masks[DATA_W-1:0]) | (masks[DATA_W +: DATA_W] & masks[DATA_W-1:0]);
      expected[n % 3] = expect_ok(write, addr, data, strb);

      @(posedge clk);
      #1;
      // settings change only between beats that have left the pipeline
      if (n >= 2 && n % 2000 > 2) begin
        checks++;
        if (beat_ok !== expected[(n - 1) % 3]) begin
          errors++;
          if (errors < 10)
            $display("beat %0d: beat_ok %b, expected %b", n - 1, beat_ok, expected[(n - 1) % 3]);
        end
        for (int c = 0; c < CONDITIONS; c++)
          fired += int'(beat_ok[c]);
      end
    end

    $display("tb_beat_match: %0d checks, %0d condition passes, %0d errors", checks, fired, errors);
    if (errors != 0 || checks < beats * 9 / 10 || fired < beats / 4)
      $fatal(1, "tb_beat_match FAILED");
    $display("tb_beat_match PASSED");
    $finish;
  end

endmodule
