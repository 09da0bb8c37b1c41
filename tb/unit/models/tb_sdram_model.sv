// SDRAM model testbench: the testbench plays the controller, one sequence per run (+case=NAME)
`timescale 1ns/1ps
module tb_sdram_model;

  parameter real BOARD = 0.0;

  localparam logic [2:0] NOP       = 3'b111;
  localparam logic [2:0] ACTIVE    = 3'b011;
  localparam logic [2:0] READ      = 3'b101;
  localparam logic [2:0] WRITE     = 3'b100;
  localparam logic [2:0] PRECHARGE = 3'b010;
  localparam logic [2:0] REFRESH   = 3'b001;
  localparam logic [2:0] MODE      = 3'b000;

  localparam logic [12:0] MODE_CL3_BL4 = 13'h032;
  localparam logic [12:0] ALL_BANKS    = 13'h400;

  string case_name;
  int    tb_errors;
  int    reads_checked;

  //--------------------------------------------------------------------------
  // clock and pins

  real  period = 8.0;
  logic clk = 1'b0;
  logic running = 1'b0;

  always begin
    wait (running);
    #(period / 2.0) clk = !clk;
  end

  logic        cke = 1'b0;
  logic        cs_n = 1'b1;
  logic        ras_n = 1'b1;
  logic        cas_n = 1'b1;
  logic        we_n = 1'b1;
  logic [1:0]  ba = '0;
  logic [12:0] a = '0;
  logic [3:0]  dqm = '0;
  logic [31:0] dq_out = '0;
  logic        dq_enable = 1'b0;
  wire  [31:0] dq;
  int          model_errors;

  assign dq = dq_enable ? dq_out : 'z;

  // tRC is raised above tRAS + tRP so that its check can fail alone; at the data-sheet
  // figures tRAS and tRP imply it. The refresh window and tRAS max are scaled down so
  // that a run reaches them.
  sdram_model #(
    .ROWS_LOG2(2), .T_RC(80.0), .T_RAS_MAX(5000.0), .REFRESH_ROWS(8), .T_REF(50000.0),
    .T_BOARD(BOARD)
  ) chip (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq, .errors(model_errors)
  );

  //--------------------------------------------------------------------------
  // data and read plans, by edge number

  int          cycle = 0;
  int          issued;
  int          data_edge   [64];
  logic [31:0] data_word   [64];
  logic [3:0]  data_mask   [64];
  int          mask_edge   [64];
  int          expect_edge [64];
  logic [31:0] expect_word [64];
  real         sample_delay;

  initial begin
    for (int i = 0; i < 64; i++) begin
      data_edge[i]   = -1;
      mask_edge[i]   = -1;
      expect_edge[i] = -1;
    end
    sample_delay = 1.0 + BOARD / 2.0;
  end

  // Data and DQM change half a nanosecond after the falling edge, so the plan for the
  // coming edge is complete by then.
  always @(negedge clk) begin : drive_data
    int slot;
    #0.5;
    slot = (cycle + 1) % 64;
    if (data_edge[slot] == cycle + 1) begin
      dq_out    = data_word[slot];
      dq_enable = 1'b1;
      dqm       = data_mask[slot];
    end else begin
      dq_enable = 1'b0;
      dqm       = mask_edge[slot] == cycle + 1 ? 4'hF : 4'h0;
    end
  end

  always @(posedge clk) begin : check_reads
    int slot;
    cycle++;
    slot = cycle % 64;
    if (expect_edge[slot] == cycle) begin
      #(sample_delay);
      reads_checked++;
      if (dq !== expect_word[slot]) mismatch("read data",
        $sformatf("edge %0d read %h, expected %h", cycle, dq, expect_word[slot]));
    end
  end

  task automatic mismatch(input string rule, input string text);
    tb_errors++;
    $display("TB mismatch at %.3f ns: %s: %s", $realtime, rule, text);
  endtask

  //--------------------------------------------------------------------------
  // controller side

  int          cas_latency = 3;
  int          sample_latency = 3;
  int          burst_length = 4;
  logic        interleaved = 1'b0;
  logic        single_writes = 1'b0;
  logic [12:0] row_of [4];
  logic [31:0] shadow [4][4][512];
  logic [31:0] pattern = 32'h1234_5678;

  function automatic int cycles(input real ns);
    return int'($ceil(ns / period - 0.001));
  endfunction

  function automatic logic [8:0] burst_order(input logic [8:0] start, input int index);
    int low;
    low = int'(start) % burst_length;
    if (interleaved) return 9'(int'(start) - low + (low ^ index));
    return 9'(int'(start) - low + (low + index) % burst_length);
  endfunction

  task automatic command(input logic [2:0] code, input logic [1:0] bank = 2'd0,
                         input logic [12:0] address = '0);
    @(negedge clk);
    cs_n = 1'b0;
    {ras_n, cas_n, we_n} = code;
    ba = bank;
    a  = address;
    issued = cycle + 1;
  endtask

  task automatic nop(input int count);
    repeat (count) begin
      @(negedge clk);
      cs_n = 1'b0;
      {ras_n, cas_n, we_n} = NOP;
    end
  endtask

  task automatic activate(input logic [1:0] bank, input logic [12:0] row);
    command(ACTIVE, bank, row);
    row_of[bank] = row;
  endtask

  task automatic write(input logic [1:0] bank, input logic [8:0] column,
                       input logic [3:0] mask = 4'h0);
    logic [8:0]  target;
    logic [31:0] word;
    int          length;

    command(WRITE, bank, {4'd0, column});
    length = single_writes ? 1 : burst_length;
    for (int i = 0; i < length; i++) begin
      pattern = pattern * 32'd1103515245 + 32'd12345;
      target  = burst_order(column, i);
      data_edge[(issued + i) % 64] = issued + i;
      data_word[(issued + i) % 64] = pattern;
      data_mask[(issued + i) % 64] = mask;
      word = shadow[bank][row_of[bank][1:0]][target];
      for (int lane = 0; lane < 4; lane++)
        if (!mask[lane]) word[8*lane +: 8] = pattern[8*lane +: 8];
      shadow[bank][row_of[bank][1:0]][target] = word;
    end
  endtask

  // a READ whose first `count` words are checked at the sampling latency
  task automatic read(input logic [1:0] bank, input logic [8:0] column, input int count = -1);
    command(READ, bank, {4'd0, column});
    if (count < 0) count = burst_length;
    for (int i = 0; i < count; i++) begin
      expect_edge[(issued + sample_latency + i) % 64] = issued + sample_latency + i;
      expect_word[(issued + sample_latency + i) % 64] =
        shadow[bank][row_of[bank][1:0]][burst_order(column, i)];
    end
  endtask

  // the word sampled at this edge must be masked off
  task automatic expect_released(input int edge_number);
    expect_edge[edge_number % 64] = edge_number;
    expect_word[edge_number % 64] = 'z;
  endtask

  task automatic mask_read_at(input int edge_number);
    mask_edge[edge_number % 64] = edge_number;
  endtask

  task automatic precharge(input logic [1:0] bank);
    command(PRECHARGE, bank, '0);
  endtask

  task automatic load_mode(input logic [12:0] value);
    command(MODE, 2'd0, value);
    cas_latency    = value[6:4];
    sample_latency = cas_latency;
    burst_length   = 1 << value[2:0];
    interleaved    = value[3];
    single_writes  = value[9];
  endtask

  // all banks closed and one refresh, then tRFC
  task automatic refresh();
    command(PRECHARGE, 2'd0, ALL_BANKS);
    nop(cycles(18.0) - 1);
    command(REFRESH);
    nop(cycles(60.0) - 1);
  endtask

  task automatic start_clock(input real clock_period);
    period  = clock_period;
    running = 1'b1;
    nop(10);
  endtask

  // CKE high with NOPs for the power-up wait
  task automatic power_up(input real wait_ns = 200000.0);
    @(negedge clk);
    cke = 1'b1;
    nop(cycles(wait_ns) + 1);
  endtask

  task automatic initialize(input logic [12:0] mode_value = MODE_CL3_BL4,
                            input int init_refreshes = 8);
    power_up();
    command(PRECHARGE, 2'd0, ALL_BANKS);
    nop(cycles(18.0) - 1);
    repeat (init_refreshes) begin
      command(REFRESH);
      nop(cycles(60.0) - 1);
    end
    load_mode(mode_value);
    nop(1);
  endtask

  // idle with a refresh every `interval` ns
  task automatic refresh_for(input real total_ns, input real interval_ns);
    repeat (int'(total_ns / interval_ns)) begin
      nop(cycles(interval_ns) - cycles(18.0) - cycles(60.0));
      refresh();
    end
  endtask

  //--------------------------------------------------------------------------
  // passing sequences

  // Trace-like writes: a WRITE every four edges, the next bank opened and the one
  // before closed in the gaps, then reads, masks, turnarounds and a power-down.
  task automatic run_good();
    int read_edge;

    start_clock(8.0);
    initialize();
    refresh();

    activate(0, 13'd1);
    nop(2);
    write(0, 9'd0);
    activate(1, 13'd2);
    nop(2);
    write(0, 9'd4);
    nop(3);
    write(1, 9'd0);
    precharge(0);
    activate(2, 13'd3);
    nop(1);
    write(1, 9'd4);
    nop(3);
    write(2, 9'd0);
    precharge(1);
    activate(3, 13'd0);
    nop(1);
    write(2, 9'd4);
    nop(3);
    write(3, 9'd0);
    precharge(2);
    nop(2);
    write(3, 9'd4);
    nop(5);
    precharge(3);
    nop(2);

    // read back, each READ cutting the one before short of its end
    activate(0, 13'd1);
    nop(1);
    activate(2, 13'd3);
    read(0, 9'd0);
    nop(3);
    read(0, 9'd4);
    nop(3);
    read(2, 9'd0, 2);
    nop(1);
    read(2, 9'd4);
    nop(8);

    // byte masks on a write, then the merged word read back
    write(0, 9'd0, 4'b0101);
    nop(3);
    read(0, 9'd0);
    nop(7);

    // read to write: DQM two edges ahead keeps the read words off the bus
    read(0, 9'd4, 1);
    read_edge = issued;
    mask_read_at(read_edge + 2);
    mask_read_at(read_edge + 3);
    nop(3);
    write(0, 9'd8);
    nop(5);
    read(0, 9'd8);
    nop(7);

    // a PRECHARGE ends a read after CAS latency minus one words
    read(2, 9'd0, 1);
    read_edge = issued;
    precharge(2);
    expect_released(read_edge + 4);
    nop(8);
    precharge(0);
    nop(2);
    refresh();

    // power-down with every bank idle
    @(negedge clk) cke = 1'b0;
    repeat (20) @(negedge clk);
    cke = 1'b1;
    nop(2);

    // burst of 8, interleaved, from an unaligned column
    load_mode(13'h03B);
    nop(1);
    activate(1, 13'd2);
    nop(2);
    write(1, 9'd21);
    nop(7);
    read(1, 9'd21);
    nop(10);
    read(1, 9'd16);
    nop(10);
    precharge(1);
    nop(2);

    refresh_for(60000.0, 5500.0);
  endtask

  // CAS latency 2 at 100 MHz, bursts of 8 and single-location writes
  task automatic run_good_cl2();
    start_clock(10.0);
    initialize(13'h223);
    activate(3, 13'd3);
    nop(1);
    for (int column = 40; column < 48; column++) write(3, 9'(column));
    nop(1);
    read(3, 9'd43);
    nop(9);
    write(3, 9'd45, 4'b1000);
    read(3, 9'd40);
    nop(9);
    precharge(3);
    nop(2);
    refresh_for(12000.0, 6000.0);
  endtask

  //--------------------------------------------------------------------------
  // failing sequences, one rule each

  task automatic run_bad(input string name);
    start_clock(name == "board_delay" ? 6.0 : 8.0);

    if (name == "power_up_short") begin
      power_up(150000.0);
      command(PRECHARGE, 2'd0, ALL_BANKS);
      nop(2);
      repeat (8) begin command(REFRESH); nop(7); end
      load_mode(MODE_CL3_BL4);
      nop(2);
    end else if (name == "power_up_cke") begin
      @(negedge clk) cke = 1'b1;
      nop(12500);
      @(negedge clk) cke = 1'b0;
      @(negedge clk) cke = 1'b1;
      nop(12600);
      command(PRECHARGE, 2'd0, ALL_BANKS);
      nop(2);
      repeat (8) begin command(REFRESH); nop(7); end
      load_mode(MODE_CL3_BL4);
      nop(2);
    end else if (name == "init_no_precharge") begin
      power_up();
      command(REFRESH);
      nop(7);
      command(PRECHARGE, 2'd0, ALL_BANKS);
      nop(2);
      repeat (8) begin command(REFRESH); nop(7); end
      load_mode(MODE_CL3_BL4);
      nop(2);
    end else if (name == "init_refreshes") initialize(MODE_CL3_BL4, 7);
    else if (name == "init_active") begin
      power_up();
      command(PRECHARGE, 2'd0, ALL_BANKS);
      nop(2);
      repeat (8) begin command(REFRESH); nop(7); end
      activate(0, 13'd1);
      nop(2);
      load_mode(MODE_CL3_BL4);
      nop(2);
    end else if (name == "mode_latency") initialize(13'h012);
    else if (name == "mode_full_page") initialize(13'h037);
    else if (name == "cl2_fast") initialize(13'h022);
    else if (name == "cas_sampling") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      write(0, 9'd0);
      nop(3);
      sample_latency = 2;
      read(0, 9'd0);
      nop(8);
    end else if (name == "tmrd") begin
      initialize();
      load_mode(MODE_CL3_BL4);
      activate(0, 13'd1);
      nop(8);
    end else if (name == "trcd") begin
      initialize();
      activate(0, 13'd1);
      nop(1);
      read(0, 9'd0, 0);
      nop(8);
    end else if (name == "trp") begin
      initialize();
      activate(0, 13'd1);
      nop(8);
      precharge(0);
      nop(1);
      activate(0, 13'd2);
      nop(8);
    end else if (name == "tras") begin
      initialize();
      activate(0, 13'd1);
      nop(4);
      precharge(0);
      nop(4);
    end else if (name == "trc") begin
      initialize();
      activate(0, 13'd1);
      nop(5);
      precharge(0);
      nop(2);
      activate(0, 13'd2);
      nop(8);
    end else if (name == "twr") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      write(0, 9'd0);
      nop(3);
      precharge(0);
      nop(4);
    end else if (name == "trrd") begin
      initialize();
      activate(0, 13'd1);
      activate(1, 13'd1);
      nop(8);
    end else if (name == "trfc") begin
      initialize();
      command(REFRESH);
      nop(3);
      activate(0, 13'd1);
      nop(8);
    end else if (name == "tras_max") begin
      initialize();
      refresh();
      activate(0, 13'd1);
      nop(cycles(5200.0));
      precharge(0);
      nop(2);
      refresh();
      nop(10);
    end else if (name == "trefi") begin
      initialize();
      refresh_for(10000.0, 5000.0);
      refresh_for(8000.0, 8000.0);
      nop(10);
    end else if (name == "tref") begin
      initialize();
      refresh_for(8 * 6900.0, 6900.0);
      nop(cycles(1000.0));
    end else if (name == "bank_closed") begin
      initialize();
      read(2, 9'd0, 0);
      nop(8);
    end else if (name == "contention") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      write(0, 9'd0);
      nop(3);
      read(0, 9'd0, 1);
      nop(3);
      write(0, 9'd8);
      nop(8);
    end else if (name == "write_unknown") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      command(WRITE, 2'd0, 13'd0);
      nop(8);
    end else if (name == "setup") begin
      initialize();
      @(posedge clk);
      #(period - 1.0);
      cs_n = 1'b0;
      {ras_n, cas_n, we_n} = ACTIVE;
      a = 13'd1;
      nop(8);
    end else if (name == "hold") begin
      initialize();
      activate(0, 13'd1);
      @(posedge clk);
      #0.4 a = 13'd2;
      nop(8);
    end else if (name == "unknown_command") begin
      initialize();
      @(negedge clk) cs_n = 1'bx;
      nop(4);
    end else if (name == "auto_precharge") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      command(READ, 2'd0, 13'h400);
      nop(8);
    end else if (name == "row_beyond") begin
      initialize();
      activate(0, 13'd9);
      nop(2);
      write(0, 9'd0);
      nop(8);
    end else if (name == "board_delay") begin
      initialize();
      activate(0, 13'd1);
      nop(2);
      write(0, 9'd0);
      nop(3);
      command(READ, 2'd0, 13'd0);
      nop(10);
    end else begin
      $display("FAIL tb_sdram_model: unknown case %s", name);
      $fatal(1);
    end
  endtask

  //--------------------------------------------------------------------------
  // case list and result

  string cases [$];

  initial begin
    tb_errors     = 0;
    reads_checked = 0;
    cases = '{"good", "good_cl2", "good_board", "power_up_short", "power_up_cke",
              "init_no_precharge", "init_refreshes", "init_active", "mode_latency",
              "mode_full_page", "cl2_fast", "cas_sampling", "tmrd", "trcd", "trp", "tras",
              "trc", "twr", "trrd", "trfc", "tras_max", "trefi", "tref", "bank_closed",
              "contention", "write_unknown", "setup", "hold", "unknown_command",
              "auto_precharge", "row_beyond", "board_delay"};
    if ($test$plusargs("list")) begin
      foreach (cases[i]) $display("case %s", cases[i]);
      $finish;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL tb_sdram_model: no +case=NAME given");
      $fatal(1);
    end

    if (case_name == "good" || case_name == "good_board") run_good();
    else if (case_name == "good_cl2") run_good_cl2();
    else run_bad(case_name);
    nop(4);

    if (case_name.substr(0, 3) == "good" && reads_checked == 0)
      mismatch("read data", "no read word was checked");
    $display("case %s: %0d read words checked, %0d model violations, %0d mismatches",
             case_name, reads_checked, model_errors, tb_errors);
    if (tb_errors == 0 && model_errors == 0) begin
      $display("PASS tb_sdram_model %s", case_name);
      $finish;
    end
    $display("FAIL tb_sdram_model %s", case_name);
    $fatal(1);
  end

endmodule
