// Random completions and anomalies against a behavioral model of the transaction tests
module tb_txn_match;

  import pod_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                            write;
  logic [ID_W-1:0]                 id;
  logic [1:0]                      resp;
  logic [15:0]                     latency;
  logic [8:0]                      reorder;
  logic [CONDITIONS-1:0]           accumulated;
  logic [1:0]                      anomaly;
  logic [CONDITIONS-1:0]           user_pass = '1;
  logic [CONDITIONS*COND_BITS-1:0] conds;
  logic [CONDITIONS-1:0]           hit;

  txn_match dut (.*);

  function automatic logic [CONDITIONS-1:0] expect_hit();
    logic [CONDITIONS-1:0] result;
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [COND_BITS-1:0] cond;
      logic ok;
      cond = conds[c*COND_BITS +: COND_BITS];
      ok   = cond[C_ENABLE] && cond[C_DIRS + (write ? 0 : 1)];
      for (int b = 0; b < ID_W; b++)
        if (cond[C_ID_MASK + b] && id[b] != cond[C_ID_VALUE + b])
          ok = 1'b0;
      if (anomaly != 2'b00)
        ok = ok && cond[C_KIND];
      else
        ok = ok && !cond[C_KIND] && accumulated[c] && cond[C_RESP + resp]
             && int'(latency) >= int'(cond[C_LATENCY +: 16])
             && int'(reorder) >= int'(cond[C_REORDER +: 9]);
      result[c] = ok;
    end
    return result;
  endfunction

  task automatic randomize_settings();
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [COND_BITS-1:0] cond;
      cond = {$urandom, $urandom, $urandom};
      cond[C_ENABLE]        = $urandom_range(0, 5) != 0;
      cond[C_KIND]          = $urandom_range(0, 3) == 0;
      cond[C_ID_MASK +: 8]  = 8'($urandom) & 8'($urandom) & 8'($urandom);
      cond[C_LATENCY +: 16] = $urandom_range(0, 3) == 0 ? 16'd0 : 16'($urandom_range(0, 300));
      cond[C_REORDER +: 9]  = $urandom_range(0, 3) == 0 ? 9'd0 : 9'($urandom_range(0, 12));
      conds[c*COND_BITS +: COND_BITS] = cond;
    end
  endtask

  int errors = 0;
  int checks = 0;
  int fired  = 0;
  int completions = 20000;
  logic [CONDITIONS-1:0] expected;

  initial begin
    void'($value$plusargs("completions=%d", completions));
    randomize_settings();
    for (int n = 0; n < completions; n++) begin
      if (n % 1000 == 0)
        randomize_settings();
      write       = $urandom_range(0, 1);
      id          = 8'($urandom);
      resp        = 2'($urandom);
      latency     = $urandom_range(0, 3) == 0 ? 16'hFFFF : 16'($urandom_range(0, 400));
      reorder     = 9'($urandom_range(0, 16));
      accumulated = 8'($urandom);
      anomaly     = $urandom_range(0, 5) == 0 ? 2'($urandom_range(1, 3)) : 2'b00;
      expected    = expect_hit();
      @(posedge clk);
      #1;
      checks++;
      for (int c = 0; c < CONDITIONS; c++)
        fired += int'(hit[c]);
      if (hit !== expected) begin
        errors++;
        if (errors < 10)
          $display("completion %0d: hit %b, expected %b", n, hit, expected);
      end
    end

    $display("tb_txn_match: %0d checks, %0d hits, %0d errors", checks, fired, errors);
    if (errors != 0 || checks != completions || fired < completions / 10)
      $fatal(1, "tb_txn_match FAILED");
    $display("tb_txn_match PASSED");
    $finish;
  end

endmodule
