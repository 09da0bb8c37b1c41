// The pod's block RAM styles after synthesis, on the DP16KD model, against their RTL
`timescale 1ns/1ps
module tb_ram_styles;

  int passed = 0;
  int failed = 0;
  int compared = 0;
  int collisions = 0;

  logic clk = 1'b0, write_clk = 1'b0;
  always #6.667 clk = ~clk;
  always #4.0 write_clk = ~write_clk;

  logic        rows_write = 1'b0, rows_read = 1'b0;
  logic [5:0]  rows_write_address = '0, rows_read_address = '0;
  logic [71:0] rows_write_data = '0;
  logic        log_write = 1'b0;
  logic [8:0]  log_write_address = '0, log_read_address = '0;
  logic [63:0] log_write_data = '0;
  logic        mirror_write = 1'b0;
  logic [9:0]  mirror_write_address = '0, mirror_read_address = '0;
  logic [31:0] mirror_write_data = '0;
  logic        free_write = 1'b0, free_read = 1'b0;
  logic [8:0]  free_write_address = '0, free_write_data = '0, free_read_address = '0;

  logic [71:0] rows_q [2];
  logic [63:0] log_q [2];
  logic [31:0] mirror_q [2];
  logic [8:0]  free_q [2];

  ram_styles rtl (
    .clk, .write_clk,
    .rows_write, .rows_write_address, .rows_write_data, .rows_read, .rows_read_address, .rows_q (rows_q[0]),
    .log_write, .log_write_address, .log_write_data, .log_read_address, .log_q (log_q[0]),
    .mirror_write, .mirror_write_address, .mirror_write_data, .mirror_read_address, .mirror_q (mirror_q[0]),
    .free_write, .free_write_address, .free_write_data, .free_read, .free_read_address, .free_q (free_q[0])
  );

  ram_styles_netlist netlist (
    .clk, .write_clk,
    .rows_write, .rows_write_address, .rows_write_data, .rows_read, .rows_read_address, .rows_q (rows_q[1]),
    .log_write, .log_write_address, .log_write_data, .log_read_address, .log_q (log_q[1]),
    .mirror_write, .mirror_write_address, .mirror_write_data, .mirror_read_address, .mirror_q (mirror_q[1]),
    .free_write, .free_write_address, .free_write_data, .free_read, .free_read_address, .free_q (free_q[1])
  );

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  int cycles = 10000;
  bit comparing = 0;

  // Every address is written once first, and every output register loaded, so the
  // RTL's unknown contents never meet the model's zeros.
  int fill_index = 0;
  bit filled = 0;

  // rows: the writer runs ahead in order, the reader stays 4 to 53 entries behind,
  // as the record FIFO does
  logic [5:0] rows_newest = '0;

  always @(posedge write_clk) begin
    #1;
    rows_write         = filled ? $urandom_range(0, 9) < 7 : fill_index < 64;
    rows_write_address = filled ? rows_newest + 6'd1 : 6'(fill_index);
    rows_write_data    = {$urandom, $urandom, $urandom};
  end

  always @(posedge write_clk)
    if (rows_write) rows_newest <= rows_write_address;

  // The log and the free list leave a read of the address being written undefined, so
  // their reads avoid it. The mirror must give the old data, so half of its accesses
  // go to 8 addresses where reads and writes often meet.
  task automatic drive();
    if (!filled) begin
      mirror_write         = 1'b1;
      mirror_write_address = 10'(fill_index);
      mirror_write_data    = $urandom;
      log_write            = fill_index < 512;
      log_write_address    = 9'(fill_index);
      log_write_data       = {$urandom, $urandom};
      free_write           = fill_index < 512;
      free_write_address   = 9'(fill_index);
      free_write_data      = 9'($urandom);
      free_read            = 1'b1;
      rows_read            = fill_index > 100;
      fill_index++;
      if (fill_index == 1024) filled = 1;
      return;
    end

    log_write         = 1'($urandom);
    log_write_address = 9'($urandom);
    log_write_data    = {$urandom, $urandom};
    log_read_address  = 9'($urandom);
    if (log_write && log_read_address == log_write_address) log_read_address += 9'd1;

    mirror_write         = 1'($urandom);
    mirror_write_address = $urandom_range(0, 1) ? 10'($urandom_range(0, 7)) : 10'($urandom);
    mirror_write_data    = $urandom;
    mirror_read_address  = $urandom_range(0, 1) ? 10'($urandom_range(0, 7)) : 10'($urandom);
    if (comparing && mirror_write && mirror_read_address == mirror_write_address) collisions++;

    free_write         = 1'($urandom);
    free_write_address = 9'($urandom);
    free_write_data    = 9'($urandom);
    free_read          = 1'($urandom);
    free_read_address  = 9'($urandom);
    if (free_write && free_read && free_read_address == free_write_address) free_read_address += 9'd1;

    rows_read         = 1'($urandom);
    rows_read_address = rows_newest - 6'($urandom_range(4, 53));
  endtask

  always @(posedge clk) begin
    #1;
    drive();
  end

  // compare between edges
  always @(negedge clk)
    if (comparing) begin
      compared++;
      check(rows_q[1] === rows_q[0], $sformatf("rows: netlist %018h, RTL %018h", rows_q[1], rows_q[0]));
      check(log_q[1] === log_q[0], $sformatf("log: netlist %016h, RTL %016h", log_q[1], log_q[0]));
      check(mirror_q[1] === mirror_q[0], $sformatf("mirror: netlist %08h, RTL %08h", mirror_q[1], mirror_q[0]));
      check(free_q[1] === free_q[0], $sformatf("free list: netlist %03h, RTL %03h", free_q[1], free_q[0]));
    end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (filled);
    repeat (3) @(posedge clk);
    comparing = 1;
    repeat (cycles) @(posedge clk);
    comparing = 0;
    check(collisions > cycles / 100, $sformatf("mirror read and write of one address on one edge %0d times", collisions));
    $display("%0d cycles compared, %0d mirror collisions, %0d passed, %0d failed", compared, collisions, passed, failed);
    if (failed == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
