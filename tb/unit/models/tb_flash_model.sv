// Flash model testbench: the testbench is the SPI master, one sequence per run (+case=NAME)
`timescale 1ns/1ps
module tb_flash_model;

  localparam real HALF_PERIOD = 25.0;

  string case_name;
  int    tb_errors;
  int    bytes_checked;

  logic cs_n = 1'b1;
  logic sck = 1'b0;
  logic mosi = 1'b0;
  wire  miso;
  int   model_errors;

  pullup (miso);

  spi_flash_model #(.TIME_SCALE(0.001)) flash (
    .cs_n, .sck, .mosi, .miso, .errors(model_errors)
  );

  task automatic mismatch(input string rule, input string text);
    tb_errors++;
    $display("TB mismatch at %.3f ns: %s: %s", $realtime, rule, text);
  endtask

  //--------------------------------------------------------------------------
  // SPI mode 0

  logic [7:0] tx [300];
  logic [7:0] rx [300];

  // `count` bytes from tx, and `extra_bits` of the next one, in one selection
  task automatic transfer(input int count, input int extra_bits = 0);
    cs_n = 1'b0;
    #(HALF_PERIOD);
    for (int i = 0; i < count * 8 + extra_bits; i++) begin
      mosi = tx[i / 8][7 - i % 8];
      #(HALF_PERIOD);
      sck = 1'b1;
      rx[i / 8][7 - i % 8] = miso;
      #(HALF_PERIOD);
      sck = 1'b0;
    end
    #(HALF_PERIOD);
    cs_n = 1'b1;
    #(2 * HALF_PERIOD);
  endtask

  task automatic simple(input logic [7:0] opcode);
    tx[0] = opcode;
    transfer(1);
  endtask

  task automatic read_status(output logic [7:0] value);
    tx[0] = 8'h05;
    tx[1] = 8'h00;
    transfer(2);
    value = rx[1];
  endtask

  task automatic expect_status(input logic [7:0] expected);
    logic [7:0] value;
    read_status(value);
    bytes_checked++;
    if (value !== expected)
      mismatch("status", $sformatf("status %h, expected %h", value, expected));
  endtask

  task automatic wait_ready();
    logic [7:0] value;
    int polls;
    polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[0] === 1'b1 && polls < 10000);
    if (value[0] !== 1'b0) mismatch("status", "busy never cleared");
  endtask

  task automatic set_address(input logic [7:0] opcode, input logic [23:0] address);
    tx[0] = opcode;
    tx[1] = address[23:16];
    tx[2] = address[15:8];
    tx[3] = address[7:0];
  endtask

  task automatic read(input logic [23:0] address, input int count);
    set_address(8'h03, address);
    for (int i = 0; i < count; i++) tx[4 + i] = 8'h00;
    transfer(4 + count);
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [7:0] expected [],
                             input int count);
    read(address, count);
    for (int i = 0; i < count; i++) begin
      bytes_checked++;
      if (rx[4 + i] !== expected[i])
        mismatch("read data", $sformatf("byte %h read %h, expected %h", address + 24'(i),
                                        rx[4 + i], expected[i]));
    end
  endtask

  task automatic page_program(input logic [23:0] address, input logic [7:0] data [], input int count);
    set_address(8'h02, address);
    for (int i = 0; i < count; i++) tx[4 + i] = data[i];
    transfer(4 + count);
  endtask

  task automatic erase(input logic [23:0] address);
    set_address(8'h20, address);
    transfer(4);
  endtask

  //--------------------------------------------------------------------------
  // passing sequence

  task automatic run_good();
    logic [7:0] data [];
    logic [7:0] expected [];

    // JEDEC ID, manufacturer first
    tx[0] = 8'h9F;
    tx[1] = 8'h00;
    tx[2] = 8'h00;
    tx[3] = 8'h00;
    transfer(4);
    bytes_checked += 3;
    if ({rx[1], rx[2], rx[3]} !== 24'hEF4016)
      mismatch("JEDEC ID", $sformatf("ID %h %h %h", rx[1], rx[2], rx[3]));

    expect_status(8'h00);
    simple(8'h06);
    expect_status(8'h02);

    // erase, with status polled while busy
    erase(24'h001000);
    expect_status(8'h03);
    wait_ready();
    expect_status(8'h00);
    expected = new [16];
    foreach (expected[i]) expected[i] = 8'hFF;
    expect_read(24'h001000, expected, 16);

    // 32 bytes from 0x10F0 wrap to the start of the page
    data = new [32];
    foreach (data[i]) data[i] = 8'(8'h30 + i);
    simple(8'h06);
    page_program(24'h0010F0, data, 32);
    wait_ready();
    expected = new [256];
    foreach (expected[i]) expected[i] = 8'hFF;
    for (int i = 0; i < 16; i++) expected[8'hF0 + i] = data[i];
    for (int i = 0; i < 16; i++) expected[i] = data[16 + i];
    expect_read(24'h001000, expected, 256);

    // programming again only clears bits
    data = new [4];
    data[0] = 8'h0F;
    data[1] = 8'hF0;
    data[2] = 8'h00;
    data[3] = 8'hFF;
    simple(8'h06);
    page_program(24'h001000, data, 4);
    wait_ready();
    for (int i = 0; i < 4; i++) expected[i] = expected[i] & data[i];
    expect_read(24'h001000, expected, 4);

    // 260 bytes: the last 256 are kept
    data = new [260];
    foreach (data[i]) data[i] = 8'(i * 7 + 1);
    simple(8'h06);
    page_program(24'h002000, data, 260);
    wait_ready();
    for (int i = 0; i < 256; i++) expected[i] = data[i < 4 ? 256 + i : i];
    expect_read(24'h002000, expected, 256);

    // a read wraps at the end of the array
    data = new [1];
    data[0] = 8'h5A;
    simple(8'h06);
    page_program(24'h000000, data, 1);
    wait_ready();
    expected = new [2];
    expected[0] = 8'hFF;
    expected[1] = 8'h5A;
    expect_read(24'h3FFFFF, expected, 2);

    // WRITE DISABLE clears the latch
    simple(8'h06);
    expect_status(8'h02);
    simple(8'h04);
    expect_status(8'h00);
  endtask

  //--------------------------------------------------------------------------
  // failing sequences, one rule each; the data checks show the command was ignored

  task automatic run_bad(input string name);
    logic [7:0] data [];
    logic [7:0] erased [];

    data = new [4];
    foreach (data[i]) data[i] = 8'(8'hA0 + i);
    erased = new [4];
    foreach (erased[i]) erased[i] = 8'hFF;

    if (name == "program_no_wel") begin
      page_program(24'h000100, data, 4);
      wait_ready();
      expect_read(24'h000100, erased, 4);
    end else if (name == "erase_no_wel") begin
      simple(8'h06);
      page_program(24'h000100, data, 4);
      wait_ready();
      erase(24'h000000);
      wait_ready();
      expect_read(24'h000100, data, 4);
    end else if (name == "busy_read") begin
      simple(8'h06);
      erase(24'h000000);
      read(24'h000000, 4);
      wait_ready();
    end else if (name == "busy_write_enable") begin
      simple(8'h06);
      erase(24'h000000);
      simple(8'h06);
      wait_ready();
      expect_status(8'h00);
    end else if (name == "cs_mid_program") begin
      simple(8'h06);
      set_address(8'h02, 24'h000100);
      for (int i = 0; i < 4; i++) tx[4 + i] = data[i];
      transfer(5, 3);
      wait_ready();
      expect_status(8'h02);
      expect_read(24'h000100, erased, 4);
    end else if (name == "cs_mid_erase") begin
      simple(8'h06);
      page_program(24'h000100, data, 4);
      wait_ready();
      simple(8'h06);
      set_address(8'h20, 24'h000000);
      transfer(3, 4);
      wait_ready();
      expect_read(24'h000100, data, 4);
    end else if (name == "unknown_opcode") begin
      tx[0] = 8'h0B;
      transfer(1);
      expect_status(8'h00);
    end else begin
      $display("FAIL tb_flash_model: unknown case %s", name);
      $fatal(1);
    end
  endtask

  //--------------------------------------------------------------------------
  // case list and result

  string cases [$];

  initial begin
    tb_errors     = 0;
    bytes_checked = 0;
    cases = '{"good", "program_no_wel", "erase_no_wel", "busy_read", "busy_write_enable",
              "cs_mid_program", "cs_mid_erase", "unknown_opcode"};
    if ($test$plusargs("list")) begin
      foreach (cases[i]) $display("case %s", cases[i]);
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL tb_flash_model: no +case=NAME given");
      $fatal(1);
    end

    #100;
    if (case_name == "good") run_good();
    else run_bad(case_name);

    if (case_name == "good" && bytes_checked == 0)
      mismatch("read data", "no byte was checked");
    $display("case %s: %0d bytes checked, %0d model violations, %0d mismatches", case_name,
             bytes_checked, model_errors, tb_errors);
    if (tb_errors == 0 && model_errors == 0) begin
      $display("PASS tb_flash_model %s", case_name);
      $finish;
    end
    $display("FAIL tb_flash_model %s", case_name);
    $fatal(1);
  end

endmodule
