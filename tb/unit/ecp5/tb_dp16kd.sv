// DP16KD model against the behaviour of the primitive: widths, write modes, output register, CSDECODE, reset
`timescale 1ns/1ps
module tb_dp16kd;

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, what);
    end
  endfunction

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // pins of the four RAMs, port A and port B
  logic [3:0]  ce_a, oce_a, we_a, rst_a, ce_b, oce_b, we_b, rst_b;
  logic [2:0]  cs_a [4], cs_b [4];
  logic [13:0] ad_a [4], ad_b [4];
  logic [17:0] di_a [4], di_b [4];
  logic [17:0] doa [4], dob [4];

  `define PINS(n) \
    .clka(clk), .cea(ce_a[n]), .ocea(oce_a[n]), .wea(we_a[n]), .rsta(rst_a[n]), .csa(cs_a[n]), \
    .ada(ad_a[n]), .dia(di_a[n]), .doa(doa[n]), \
    .clkb(clk), .ceb(ce_b[n]), .oceb(oce_b[n]), .web(we_b[n]), .rstb(rst_b[n]), .csb(cs_b[n]), \
    .adb(ad_b[n]), .dib(di_b[n]), .dob(dob[n])

  // word 0 and word 3 preset
  localparam [17:0]  INIT_WORD0 = 18'h2A5A5;
  localparam [17:0]  INIT_WORD3 = 18'h15A5A;
  localparam [319:0] INIT = (320'(INIT_WORD3) << 60) | 320'(INIT_WORD0);

  dp16kd_pins #(.WRITEMODE_A("NORMAL"), .WRITEMODE_B("WRITETHROUGH"), .CSDECODE_A("0b101"),
                .RESETMODE("SYNC")) r0 (`PINS(0));
  dp16kd_pins #(.WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("NORMAL"), .REGMODE_B("OUTREG"),
                .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .INITVAL_00(INIT)) r1 (`PINS(1));
  dp16kd_pins #(.WIDTH_A(36), .WIDTH_B(36), .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC")) r2 (`PINS(2));
  dp16kd_pins #(.WIDTH_A(9), .WIDTH_B(9), .WRITEMODE_A("READBEFOREWRITE"), .RESETMODE("ASYNC"),
                .ASYNC_RESET_RELEASE("ASYNC")) r3 (`PINS(3));

  // addresses: x18 word with byte enables, x36 word with byte enables, x9 byte
  function automatic logic [13:0] at18(int word, logic [1:0] enables = 2'b11);
    return {word[9:0], 2'b00, enables};
  endfunction

  function automatic logic [13:0] at36(int word, logic [3:0] enables = 4'b1111);
    return {word[8:0], 1'b0, enables};
  endfunction

  function automatic logic [13:0] at9(int index);
    return {index[10:0], 3'b000};
  endfunction

  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  // CE and OCE high, the rest low, and port A of r0 selected
  task automatic idle_a(int n);
    {ce_a[n], oce_a[n], we_a[n], rst_a[n]} = 4'b1100;
    cs_a[n] = n == 0 ? 3'b101 : 3'b000;
    ad_a[n] = 14'd0;
    di_a[n] = 18'd0;
  endtask

  task automatic idle_b(int n);
    {ce_b[n], oce_b[n], we_b[n], rst_b[n]} = 4'b1100;
    cs_b[n] = 3'b000;
    ad_b[n] = 14'd0;
    di_b[n] = 18'd0;
  endtask

  task automatic idle();
    for (int n = 0; n < 4; n++) begin
      idle_a(n);
      idle_b(n);
    end
  endtask

  // With +wrong_writemode the READBEFOREWRITE port is expected to behave as NORMAL, and
  // the run must fail on that check.
  bit wrong_writemode = 0;

  logic [17:0] held;
  logic [35:0] wide;

  initial begin
    wrong_writemode = $test$plusargs("wrong_writemode");
    idle();
    repeat (3) cycle();

    // r0: x18, CSDECODE 0b101 on port A
    cs_a[0] = 3'b000;
    we_a[0] = 1'b1;
    ad_a[0] = at18(5);
    di_a[0] = 18'h12345;
    cycle();
    idle_a(0);
    ad_a[0] = at18(5);
    cycle();
    check(doa[0] === 18'h0, $sformatf("r0 write with CSA 000 ignored (DOA %05h)", doa[0]));

    // r0: NORMAL keeps the output through a write
    held = doa[0];
    we_a[0] = 1'b1;
    di_a[0] = 18'h12345;
    cycle();
    check(doa[0] === held, $sformatf("r0 NORMAL write leaves DOA at %05h (DOA %05h)", held, doa[0]));
    we_a[0] = 1'b0;
    cycle();
    check(doa[0] === 18'h12345, $sformatf("r0 read back 12345 (DOA %05h)", doa[0]));

    // r0: byte enables in x18, low byte only
    we_a[0] = 1'b1;
    ad_a[0] = at18(5, 2'b01);
    di_a[0] = 18'h3FFFF;
    cycle();
    we_a[0] = 1'b0;
    ad_a[0] = at18(5);
    cycle();
    check(doa[0] === {9'h091, 9'h1FF}, $sformatf("r0 byte 0 written alone (DOA %05h, expected 123ff)", doa[0]));

    // r0: WRITETHROUGH on port B
    we_b[0] = 1'b1;
    ad_b[0] = at18(6);
    di_b[0] = 18'h0ABCD;
    cycle();
    check(dob[0] === 18'h0ABCD, $sformatf("r0 WRITETHROUGH shows the new data on DOB (%05h)", dob[0]));
    idle_b(0);

    // r0: synchronous reset clears DOA at the edge and blocks the write
    held = doa[0];
    rst_a[0] = 1'b1;
    we_a[0] = 1'b1;
    di_a[0] = 18'h0;
    #1;
    check(doa[0] === held, "r0 synchronous reset waits for the clock");
    cycle();
    check(doa[0] === 18'h0, $sformatf("r0 synchronous reset clears DOA (%05h)", doa[0]));
    rst_a[0] = 1'b0;
    we_a[0] = 1'b0;
    cycle();
    check(doa[0] === held, $sformatf("r0 write blocked during reset (DOA %05h, expected %05h)", doa[0], held));

    // r0: CE low holds the output
    ce_a[0] = 1'b0;
    ad_a[0] = at18(6);
    cycle();
    check(doa[0] === held, $sformatf("r0 CE low holds DOA (%05h)", doa[0]));
    ce_a[0] = 1'b1;
    cycle();
    check(doa[0] === 18'h0ABCD, $sformatf("r0 port A reads port B's write (%05h)", doa[0]));

    // r1: preset contents through the output register, which is one read behind
    ad_b[1] = at18(3);
    cycle();
    check(dob[1] === INIT_WORD0, $sformatf("r1 OUTREG shows the previous read of word 0 (%05h)", dob[1]));
    cycle();
    check(dob[1] === INIT_WORD3, $sformatf("r1 INITVAL word 3 after two edges (%05h)", dob[1]));

    // r1: OCE low holds the output register
    oce_b[1] = 1'b0;
    ad_b[1] = at18(0);
    cycle();
    cycle();
    check(dob[1] === INIT_WORD3, $sformatf("r1 OCE low holds DOB (%05h)", dob[1]));
    oce_b[1] = 1'b1;
    cycle();
    check(dob[1] === INIT_WORD0, $sformatf("r1 INITVAL word 0 once OCE is high (%05h)", dob[1]));

    // r1: READBEFOREWRITE shows the old contents
    held = doa[1];
    we_a[1] = 1'b1;
    ad_a[1] = at18(3);
    di_a[1] = 18'h00001;
    cycle();
    idle_a(1);
    if (wrong_writemode)
      check(doa[1] === held, $sformatf("r1 write leaves DOA at %05h as NORMAL would (DOA %05h)", held, doa[1]));
    else
      check(doa[1] === INIT_WORD3, $sformatf("r1 READBEFOREWRITE shows the old word 15a5a (DOA %05h)", doa[1]));

    // r1: asynchronous reset clears DOB between edges
    @(negedge clk);
    rst_b[1] = 1'b1;
    #1;
    check(dob[1] === 18'h0, $sformatf("r1 asynchronous reset clears DOB at once (%05h)", dob[1]));
    cycle();
    rst_b[1] = 1'b0;

    // r2: x36, A writes {DIB, DIA} and B reads onto {DOB, DOA}
    we_a[2] = 1'b1;
    ad_a[2] = at36(7);
    {di_b[2], di_a[2]} = 36'h9_8765_4321;
    cycle();
    idle_a(2);
    idle_b(2);
    ad_b[2] = at36(7);
    cycle();
    wide = {dob[2], doa[2]};
    check(wide === 36'h9_8765_4321, $sformatf("r2 x36 read back (%09h)", wide));

    // r2: byte 2 (bits 26 to 18) alone
    we_a[2] = 1'b1;
    ad_a[2] = at36(7, 4'b0100);
    {di_b[2], di_a[2]} = {36{1'b1}};
    cycle();
    idle_a(2);
    cycle();
    wide = {dob[2], doa[2]};
    check(wide === 36'h9_87FD_4321, $sformatf("r2 x36 byte 2 written alone (%09h, expected 987fd4321)", wide));

    // r2: a read of the word written on the same edge is undefined
    we_a[2] = 1'b1;
    ad_a[2] = at36(9);
    {di_b[2], di_a[2]} = 36'h1_2345_6789;
    ad_b[2] = at36(9);
    cycle();
    wide = {dob[2], doa[2]};
`ifdef VERILATOR
    $display("note: r2 collision check skipped, it needs a four-state simulator");
`else
    check($isunknown(wide), $sformatf("r2 read during a write of the same word is unknown (%09h)", wide));
`endif
    idle_a(2);
    cycle();
    wide = {dob[2], doa[2]};
    check(wide === 36'h1_2345_6789, $sformatf("r2 next read returns the written word (%09h)", wide));

    // r3: x9, two bytes of one 18-bit word
    we_a[3] = 1'b1;
    ad_a[3] = at9(10);
    di_a[3] = 18'h155;
    cycle();
    ad_a[3] = at9(11);
    di_a[3] = 18'h0AA;
    cycle();
    ad_a[3] = at9(10);
    di_a[3] = 18'h001;
    ad_b[3] = at9(11);
    cycle();
    check(doa[3] === 18'h155, $sformatf("r3 x9 READBEFOREWRITE shows 155 (%05h)", doa[3]));
    check(dob[3] === 18'h0AA, $sformatf("r3 x9 byte 11 reads 0aa (%05h)", dob[3]));
    idle_a(3);
    ad_b[3] = at9(10);
    cycle();
    check(dob[3] === 18'h001, $sformatf("r3 x9 byte 10 reads 001 (%05h)", dob[3]));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
