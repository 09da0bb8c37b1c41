// User-table fill with four ports' user tests: hold-off cycles and table contents
`timescale 1ns/1ps
module tb_user_fill;
  import pod_pkg::*;

  localparam int NIBBLES = USER_W / 4;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // cycle n runs from rising edge n to rising edge n + 1
  int now = 0;
  always @(posedge clk) now <= now + 1;

  logic rst_core_n = 1'b0;
  logic rst_host_n;
  logic [PORTS-1:0] rst_port_n;

  reset_copy u_rst_host (.clk, .rst_n(rst_core_n), .rst_copy_n(rst_host_n));
  for (genvar p = 0; p < PORTS; p++) begin : g_reset
    reset_copy u_copy (.clk, .rst_n(rst_core_n), .rst_copy_n(rst_port_n[p]));
  end

  logic        set_write = 1'b0;
  logic [15:0] set_address = '0;
  logic [31:0] set_data = '0;

  logic [3:0]                         table_entry;
  logic [NIBBLES-1:0][CONDITIONS-1:0] table_words;
  logic [PORTS-1:0]                   table_write, table_hold;

  user_fill dut (
    .clk, .rst_n(rst_host_n), .set_write, .set_address, .set_data,
    .table_entry, .table_words, .table_write, .table_hold
  );

  logic [PORTS-1:0][USER_W-1:0]     user = '0;
  logic [PORTS-1:0][CONDITIONS-1:0] user_pass;
  logic [PORTS-1:0]                 holding;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    user_match u_user (
      .clk, .rst_n(rst_port_n[p]),
      .table_entry, .table_words, .table_write(table_write[p]), .table_hold(table_hold[p]),
      .user(user[p]), .skip(1'b0), .user_pass(user_pass[p]), .holding(holding[p])
    );
  end

  // what the tables must hold
  logic [31:0] cond_user [PORTS][CONDITIONS];
  int errors = 0;
  bit wrong = 0;

  task automatic fail(input string text);
    $display("FAIL %s (cycle %0d)", text, now);
    errors++;
  endtask

  // hold flags, sampled in the middle of each cycle
  localparam int SAMPLES = 8192;
  logic [PORTS-1:0] held_at [SAMPLES];
  always @(negedge clk) if (now < SAMPLES) held_at[now] = holding;

  // A port's hold-off must be exactly cycles first to last, checked from cycle from.
  task automatic expect_hold(input int p, input int first, input int last, input int from = -1);
    int shift = wrong ? 1 : 0;
    for (int t = from < 0 ? first - 2 : from; t <= last + 2; t++) begin
      bit want = t >= first + shift && t <= last + shift;
      if (t < 0 || t >= now) begin fail($sformatf("port %0d: cycle %0d not sampled", p, t)); return; end
      if (held_at[t][p] !== want)
        fail($sformatf("port %0d: hold in cycle %0d is %b, expected %b (hold-off %0d to %0d)",
                       p, t, held_at[t][p], want, first, last));
    end
  endtask

  function automatic logic [7:0] word_of(input int p, input int n, input int v);
    logic [7:0] word;
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [3:0] value = cond_user[p][c][4*n +: 4];
      logic [3:0] mask  = cond_user[p][c][16 + 4*n +: 4];
      word[c] = ((4'(v) ^ value) & mask) != 0;
    end
    return word;
  endfunction

  // table contents through the memory model, x18 word e at bytes 2e and 2e + 1
  task automatic check_tables(input int p);
    logic [8:0] got;
    for (int n = 0; n < NIBBLES; n++)
      for (int v = 0; v < 16; v++) begin
        case ({p[1:0], n[1:0]})
          4'h0: got = g_port[0].u_user.g_table[0].u_table.mem[2*v];
          4'h1: got = g_port[0].u_user.g_table[1].u_table.mem[2*v];
          4'h2: got = g_port[0].u_user.g_table[2].u_table.mem[2*v];
          4'h3: got = g_port[0].u_user.g_table[3].u_table.mem[2*v];
          4'h4: got = g_port[1].u_user.g_table[0].u_table.mem[2*v];
          4'h5: got = g_port[1].u_user.g_table[1].u_table.mem[2*v];
          4'h6: got = g_port[1].u_user.g_table[2].u_table.mem[2*v];
          4'h7: got = g_port[1].u_user.g_table[3].u_table.mem[2*v];
          4'h8: got = g_port[2].u_user.g_table[0].u_table.mem[2*v];
          4'h9: got = g_port[2].u_user.g_table[1].u_table.mem[2*v];
          4'hA: got = g_port[2].u_user.g_table[2].u_table.mem[2*v];
          4'hB: got = g_port[2].u_user.g_table[3].u_table.mem[2*v];
          4'hC: got = g_port[3].u_user.g_table[0].u_table.mem[2*v];
          4'hD: got = g_port[3].u_user.g_table[1].u_table.mem[2*v];
          4'hE: got = g_port[3].u_user.g_table[2].u_table.mem[2*v];
          default: got = g_port[3].u_user.g_table[3].u_table.mem[2*v];
        endcase
        if (got[7:0] !== word_of(p, n, v))
          fail($sformatf("port %0d table %0d entry %0d holds %02h, expected %02h", p, n, v,
                         got[7:0], word_of(p, n, v)));
      end
  endtask

  // a lookup through port A, user_pass two cycles after the match stage
  task automatic check_lookup(input int p, input logic [15:0] field);
    logic [7:0] want;
    for (int c = 0; c < CONDITIONS; c++)
      want[c] = ((field ^ cond_user[p][c][15:0]) & cond_user[p][c][31:16]) == 0;
    next_cycle;
    user[p] = field;
    @(posedge clk);
    @(posedge clk);
    @(negedge clk);
    if (user_pass[p] !== want)
      fail($sformatf("port %0d user %04h passes %02h, expected %02h", p, field, user_pass[p], want));
  endtask

  // Stimulus changes 1 ns after a rising edge, so now is the cycle it falls in. A
  // write whose bank cycle is cycle0 is on the bus in cycle cycle0 + 1.
  task automatic next_cycle;
    @(posedge clk);
    #1;
  endtask

  task automatic bus_write(input int p, input int c, input logic [31:0] value, output int cycle0);
    next_cycle;
    set_write   = 1'b1;
    set_address = {8'(p + 1), 8'(8'hA8 + c)};
    set_data    = value;
    cycle0 = now - 1;
    cond_user[p][c] = value;
    next_cycle;
    set_write = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int release_cycle, w0, w1, w2, w3;

  initial begin
    wrong = $test$plusargs("wrong");
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CONDITIONS; c++) cond_user[p][c] = '0;

    // tables full of stale rejects and a copy of stale words, as after a warm reset
    for (int e = 0; e < 2048; e++) begin
      dut.u_copy.mem[e] = 9'h1FF;
      g_port[0].u_user.g_table[0].u_table.mem[e] = 9'h1FF;
      g_port[1].u_user.g_table[1].u_table.mem[e] = 9'h1FF;
      g_port[2].u_user.g_table[2].u_table.mem[e] = 9'h1FF;
      g_port[3].u_user.g_table[3].u_table.mem[e] = 9'h1FF;
    end

    // core reset: cycle 0 is the first cycle with rst_core released
    idle(5);
    next_cycle;
    rst_core_n = 1'b1;
    release_cycle = now;
    idle(60);
    for (int p = 0; p < PORTS; p++) begin
      expect_hold(p, 0, release_cycle + 40, 2);
      check_tables(p);
    end
    check_lookup(1, 16'hFFFF);

    // one write, engine idle: held in cycles 3 to 138
    bus_write(2, 5, 32'hFF0F_0A35, w0);
    idle(160);
    expect_hold(2, w0 + 3, w0 + 138);
    for (int p = 0; p < PORTS; p++) if (p != 2) expect_hold(p, 0, -10);
    check_tables(2);
    check_lookup(2, 16'h0A75);
    check_lookup(2, 16'h0A74);
    check_lookup(2, 16'h1A35);

    // a restart in cycle W of the walk: held through W + 138
    bus_write(2, 0, 32'h000F_0005, w0);
    idle(50);
    bus_write(2, 7, 32'hF000_B000, w1);
    idle(160);
    expect_hold(2, w0 + 3, w1 + 138);
    check_tables(2);

    // queued walks: ports 3, 1 and 0 written while port 2's walk runs
    bus_write(2, 1, 32'hFFFF_1234, w0);
    idle(10);
    bus_write(3, 2, 32'h00F0_0030, w1);
    idle(3);
    bus_write(0, 6, 32'hFFFF_5C01, w2);
    bus_write(1, 4, 32'h0F00_0A00, w3);
    idle(600);
    expect_hold(2, w0 + 3, w0 + 138);
    expect_hold(0, w2 + 3, w0 + 138 + 136);
    expect_hold(1, w3 + 3, w0 + 138 + 2 * 136);
    expect_hold(3, w1 + 3, w0 + 138 + 3 * 136);
    for (int p = 0; p < PORTS; p++) check_tables(p);
    check_lookup(0, 16'h5C01);
    check_lookup(0, 16'h5C00);
    check_lookup(3, 16'h0031);
    check_lookup(3, 16'h0021);

    // eight writes back to back to one port, one a bus cycle
    for (int c = 0; c < CONDITIONS; c++) begin
      next_cycle;
      set_write   = 1'b1;
      set_address = {8'd2, 8'(8'hA8 + c)};
      set_data    = {16'hFFFF, 16'(c * 16'h1111)};
      cond_user[1][c] = {16'hFFFF, 16'(c * 16'h1111)};
      if (c == 0) w0 = now - 1;
      if (c == 7) w1 = now - 1;
    end
    next_cycle;
    set_write = 1'b0;
    idle(160);
    expect_hold(1, w0 + 3, w1 + 138);
    check_tables(1);
    check_lookup(1, 16'h3333);

    // a core reset in mid-walk, then every condition passes again
    bus_write(1, 3, 32'hFFFF_0000, w0);
    idle(40);
    next_cycle;
    rst_core_n = 1'b0;
    set_data   = '0;
    w1 = now;
    idle(3);
    next_cycle;
    rst_core_n = 1'b1;
    release_cycle = now;
    for (int p = 0; p < PORTS; p++)
      for (int c = 0; c < CONDITIONS; c++) cond_user[p][c] = '0;
    idle(60);
    for (int p = 0; p < PORTS; p++) begin
      expect_hold(p, w1 + 1, release_cycle + 40, w1 + 1);
      check_tables(p);
    end
    check_lookup(1, 16'h3333);

    // after the reset a write to one condition finds the other seven cleared
    bus_write(3, 4, 32'hFFFF_4444, w0);
    idle(160);
    expect_hold(3, w0 + 3, w0 + 138);
    check_tables(3);
    check_lookup(3, 16'h4444);
    check_lookup(3, 16'h4445);

    if (errors == 0) $display("tb_user_fill PASSED");
    else             $display("tb_user_fill FAILED, %0d errors", errors);
    $finish;
  end

endmodule
