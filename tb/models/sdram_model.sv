// Behavioural 512-Mbit x32 SDR SDRAM (4 banks, 8,192 rows, 512 columns) with timing checks
//
// The model takes commands on the rising clock edge, keeps bank state and checks the
// command spacing, the refresh interval and the input setup and hold times against
// the figures below. Reads drive DQ with the access time after the edge and turn to X
// once the hold time has passed, so a controller that samples outside the data window
// reads X; T_BOARD moves that window by the board's round trip. Only burst length 4, sequential bursts and CAS latency 3 are modelled,
// which is what the controller programs. Every violation is counted in `errors` and
// reported with $display. Rows at or above 2^ROWS_LOG2 are not stored.
`timescale 1ns/1ps
module sdram_model #(
  parameter int  ROWS_LOG2   = 13,
  // data sheet figures in ns, from the trace design's timing table
  parameter real T_CK_MIN    = 6.0,
  parameter real T_AC        = 5.4,
  parameter real T_OH        = 2.5,
  parameter real T_IS        = 1.5,
  parameter real T_IH        = 0.8,
  parameter real T_RCD       = 18.0,
  parameter real T_RP        = 18.0,
  parameter real T_RC        = 60.0,
  parameter real T_RAS       = 42.0,
  parameter real T_RAS_MAX   = 100000.0,
  parameter real T_WR        = 12.0,
  parameter real T_RRD       = 12.0,
  parameter real T_RFC       = 60.0,
  parameter real T_REFI      = 7812.5,
  parameter real T_INIT      = 200000.0,
  parameter int  T_MRD_CK    = 2,
  parameter int  INIT_REFRESHES = 8,
  // round trip of the board, added to the read data timing
  parameter real T_BOARD     = 0.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int CAS_LATENCY = 3;
  localparam int WORDS       = 4 * (1 << ROWS_LOG2) * 512;

  logic [31:0] memory [WORDS];

  int errors;
  int writes;
  int reads;
  int refreshes;
  int refresh_gaps;
  int activates;

  // bank state
  logic        open_bank  [4];
  logic [12:0] open_row   [4];
  realtime     act_time   [4];
  realtime     pre_time   [4];
  realtime     wdata_time [4];

  realtime last_act;
  realtime last_ref;
  realtime last_mode;
  realtime last_edge;
  int      edge_count;
  int      mode_edge;
  logic    mode_set;
  logic    init_precharged;
  int      init_refreshes;
  logic    refresh_late;

  // write burst
  int          write_left;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_column;

  // read pipeline: words due at the coming edges
  logic        due_valid [8];
  logic [31:0] due_data  [8];

  logic [31:0] dq_drive;
  logic        dq_on;
  logic        now_valid;
  logic [31:0] now_data;
  logic        last_valid;
  logic [31:0] last_data;
  realtime     period;

  assign dq = dq_on ? dq_drive : 'z;

  function automatic int word_index(input logic [1:0] bank, input logic [12:0] row,
                                    input logic [8:0] column);
    return (int'(bank) << (ROWS_LOG2 + 9)) | (int'(row) << 9) | int'(column);
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("SDRAM %0t: %s", $realtime, text);
  endtask

  task automatic check_gap(input string what, input realtime since, input real minimum);
    if ($realtime - since < minimum - 0.001)
      fail($sformatf("%s %.2f ns, needs %.2f ns", what, $realtime - since, minimum));
  endtask

  // input setup and hold
  realtime change_time;
  logic    sampled;

  initial begin
    change_time = 0;
    sampled     = 1'b0;
  end

  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    if (sampled && $realtime - last_edge < T_IH - 0.001)
      fail($sformatf("hold time %.2f ns on command or address", $realtime - last_edge));
    change_time = $realtime;
  end

  realtime dq_change_time;
  logic    dq_sampled;

  initial begin
    dq_change_time = 0;
    dq_sampled     = 1'b0;
  end

  always @(dq) begin
    if (dq_sampled && !dq_on && $realtime - last_edge < T_IH - 0.001)
      fail($sformatf("hold time %.2f ns on DQ", $realtime - last_edge));
    dq_change_time = $realtime;
  end

  initial begin
    errors          = 0;
    writes          = 0;
    reads           = 0;
    refreshes       = 0;
    refresh_gaps    = 0;
    activates       = 0;
    last_act        = -1.0e9;
    last_ref        = -1.0e9;
    last_mode       = -1.0e9;
    last_edge       = -1.0e9;
    edge_count      = 0;
    mode_edge       = -100;
    mode_set        = 1'b0;
    init_precharged = 1'b0;
    init_refreshes  = 0;
    refresh_late    = 1'b0;
    write_left      = 0;
    dq_on           = 1'b0;
    dq_drive        = '0;
    last_valid      = 1'b0;
    last_data       = '0;
    period          = T_CK_MIN + 2.0;
    for (int b = 0; b < 4; b++) begin
      open_bank[b]  = 1'b0;
      open_row[b]   = '0;
      act_time[b]   = -1.0e9;
      pre_time[b]   = -1.0e9;
      wdata_time[b] = -1.0e9;
    end
    for (int i = 0; i < 8; i++) due_valid[i] = 1'b0;
  end

  // the open-row limit
  always @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && $realtime - act_time[b] > T_RAS_MAX)
        fail($sformatf("bank %0d open longer than tRAS max", b));

  always @(posedge clk) begin : edge_step
    logic command;
    logic [3:0] code;
    logic [31:0] word;

    if (edge_count > 0 && $realtime - last_edge < T_CK_MIN - 0.001)
      fail($sformatf("clock period %.2f ns", $realtime - last_edge));
    if (edge_count > 0) period = $realtime - last_edge;
    edge_count++;
    last_edge = $realtime;

    command = cke && !cs_n;
    code    = {ras_n, cas_n, we_n, 1'b0};
    sampled = command;
    if (command && $realtime - change_time < T_IS - 0.001)
      fail($sformatf("setup time %.2f ns on command or address", $realtime - change_time));

    // write data of a running burst
    dq_sampled = 1'b0;
    if (write_left > 0) begin
      dq_sampled = 1'b1;
      if ($realtime - dq_change_time < T_IS - 0.001)
        fail($sformatf("setup time %.2f ns on DQ", $realtime - dq_change_time));
      word = memory[word_index(write_bank, write_row, write_column)];
      for (int lane = 0; lane < 4; lane++)
        if (!dqm[lane]) word[8*lane +: 8] = dq[8*lane +: 8];
      if (dqm === 4'd0 && ^dq === 1'bx)
        fail("unknown write data");
      if (write_row < (1 << ROWS_LOG2))
        memory[word_index(write_bank, write_row, write_column)] = word;
      wdata_time[write_bank] = $realtime;
      write_column = {write_column[8:2], write_column[1:0] + 2'd1};
      write_left--;
    end

    // read data due at this edge leaves after the access time
    for (int i = 0; i < 7; i++) begin
      due_valid[i] = due_valid[i + 1];
      due_data[i]  = due_data[i + 1];
    end
    due_valid[7] = 1'b0;
    now_valid = due_valid[0];
    now_data  = due_data[0];

    if (command) begin
      if (^{ras_n, cas_n, we_n, ba} === 1'bx)
        fail($sformatf("unknown command or bank %b %b %b %b", ras_n, cas_n, we_n, ba));
      else if (!mode_set && !(code == 4'b0100 || code == 4'b0010 || code == 4'b0000 || code == 4'b1110))
        fail("command before the mode register was set");
      else if ($realtime < T_INIT && code != 4'b1110)
        fail("command inside the power-up wait");
      else if (edge_count - mode_edge < T_MRD_CK && code != 4'b1110)
        fail("command inside tMRD");

      case (code)
        4'b1110: ;  // NOP

        4'b0110: begin  // ACTIVE
          if (open_bank[ba]) fail($sformatf("ACTIVE to open bank %0d", ba));
          check_gap("tRP", pre_time[ba], T_RP);
          check_gap("tRC", act_time[ba], T_RC);
          check_gap("tRRD", last_act, T_RRD);
          check_gap("tRFC", last_ref, T_RFC);
          open_bank[ba] = 1'b1;
          open_row[ba]  = a;
          act_time[ba]  = $realtime;
          last_act      = $realtime;
          activates++;
        end

        4'b1000, 4'b1010: begin  // WRITE, READ
          if (!open_bank[ba]) fail($sformatf("column command to closed bank %0d", ba));
          check_gap("tRCD", act_time[ba], T_RCD);
          if (a[10]) fail("auto precharge is not used");
          if (a[1:0] != 2'd0) fail("burst not aligned to a record");
          // a new column command ends the burst before it
          write_left = 0;
          for (int i = CAS_LATENCY - 1; i < 8; i++) due_valid[i] = 1'b0;
          if (code == 4'b1000) begin
            writes++;
            if (dq_on) fail("write while the SDRAM drives DQ");
            write_bank   = ba;
            write_row    = open_row[ba];
            write_column = a[8:0];
            // the first word is taken at this edge
            dq_sampled = 1'b1;
            if ($realtime - dq_change_time < T_IS - 0.001)
              fail($sformatf("setup time %.2f ns on DQ", $realtime - dq_change_time));
            word = memory[word_index(ba, open_row[ba], a[8:0])];
            for (int lane = 0; lane < 4; lane++)
              if (!dqm[lane]) word[8*lane +: 8] = dq[8*lane +: 8];
            if (dqm === 4'd0 && ^dq === 1'bx) fail("unknown write data");
            if (open_row[ba] < (1 << ROWS_LOG2))
              memory[word_index(ba, open_row[ba], a[8:0])] = word;
            else
              fail("write to a row that is not modelled");
            wdata_time[ba] = $realtime;
            write_column = {a[8:2], 2'd1};
            write_left   = 3;
          end else begin
            reads++;
            if (open_row[ba] >= (1 << ROWS_LOG2)) fail("read of a row that is not modelled");
            for (int i = 0; i < 4; i++) begin
              due_valid[CAS_LATENCY - 1 + i] = 1'b1;
              due_data[CAS_LATENCY - 1 + i]  =
                memory[word_index(ba, open_row[ba], {a[8:2], 2'(i)})];
            end
          end
        end

        4'b0100: begin  // PRECHARGE
          for (int b = 0; b < 4; b++)
            if ((a[10] || ba == 2'(b)) && open_bank[b]) begin
              check_gap("tRAS", act_time[b], T_RAS);
              check_gap("tWR", wdata_time[b], T_WR);
              open_bank[b] = 1'b0;
              pre_time[b]  = $realtime;
            end else if (a[10] || ba == 2'(b)) begin
              pre_time[b] = $realtime;
            end
          if (a[10] && !mode_set) init_precharged = 1'b1;
        end

        4'b0010: begin  // AUTO REFRESH
          for (int b = 0; b < 4; b++) begin
            if (open_bank[b]) fail($sformatf("refresh with bank %0d open", b));
            check_gap("tRP before refresh", pre_time[b], T_RP);
          end
          check_gap("tRFC", last_ref, T_RFC);
          if (!init_precharged) fail("refresh before the first precharge");
          if (mode_set && last_ref > 0 && $realtime - last_ref > T_REFI)
            fail($sformatf("refresh interval %.1f ns", $realtime - last_ref));
          if (!mode_set) init_refreshes++;
          last_ref = $realtime;
          refreshes++;
        end

        4'b0000: begin  // LOAD MODE REGISTER
          for (int b = 0; b < 4; b++)
            if (open_bank[b]) fail("mode register set with a bank open");
          if (init_refreshes < INIT_REFRESHES)
            fail($sformatf("%0d refreshes before the mode register", init_refreshes));
          if (a[2:0] != 3'b010 || a[3] || a[6:4] != 3'(CAS_LATENCY) || a[9])
            fail($sformatf("mode %h is not burst 4, sequential, CAS 3, burst write", a));
          mode_set  = 1'b1;
          mode_edge = edge_count;
          last_mode = $realtime;
        end

        default: fail($sformatf("command %b not used by the controller", code));
      endcase
    end

    // refresh kept up while idle too
    if (mode_set && last_ref > 0 && $realtime - last_ref > T_REFI + 0.001 && !refresh_late) begin
      refresh_late = 1'b1;
      refresh_gaps++;
      fail($sformatf("no refresh for %.1f ns", $realtime - last_ref));
    end

    // Read data: each word turns to X once the last one's hold time has passed and
    // becomes valid after the access time. With the board's delay the access time can
    // pass the next edge, so the word due at the last edge may appear first.
    if ((now_valid || last_valid) && T_OH + T_BOARD >= period)
      fail("hold time plus board delay beyond the clock period");
    if (!now_valid && !last_valid && !dq_on) begin
      // nothing to drive, and no timed wait, which keeps the simulation fast
    end else if (T_AC + T_BOARD >= period) begin
      #(T_AC + T_BOARD - period);
      if (last_valid) begin
        dq_on    = 1'b1;
        dq_drive = last_data;
      end
      #(T_OH - T_AC + period);
      dq_on    = now_valid;
      dq_drive = 'x;
    end else begin
      #(T_OH + T_BOARD);
      dq_on    = now_valid;
      dq_drive = 'x;
      #(T_AC - T_OH);
      if (now_valid) dq_drive = now_data;
    end
    last_valid = now_valid;
    last_data  = now_data;
  end

endmodule
