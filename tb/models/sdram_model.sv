// Behavioural 512-Mbit x32 SDR SDRAM (4 banks, 8,192 rows, 512 columns) with timing checks
//
// Commands are registered at rising clock edges after an edge with CKE high, and the
// model keeps the state of every bank to check the power-up sequence, command spacing,
// refresh and input setup and hold. Reads return data at the CAS latency, burst length
// and burst order of the mode register, valid only between the access and hold times
// (moved by T_BOARD) and X or Z outside, so a controller that samples at another latency
// reads X. Every violation is printed with its time and rule and counted in `errors`, and
// the final block prints a FAIL line if there was one.
`timescale 1ns/1ps
module sdram_model #(
  // rows kept per bank; an access above them is a violation
  parameter int  ROWS_LOG2      = 13,

  // IS42S32160C data sheet, key timing parameters, -6 grade
  parameter real T_CK_MIN       = 6.0,
  parameter real T_CK_MIN_CL2   = 10.0,
  parameter real T_AC           = 5.4,
  parameter real T_AC_CL2       = 6.5,

  // assumed, typical of -6 grade SDR SDRAMs
  parameter real T_OH           = 2.5,
  parameter real T_IS           = 1.5,
  parameter real T_IH           = 0.8,
  parameter real T_RCD          = 18.0,
  parameter real T_RP           = 18.0,
  parameter real T_RC           = 60.0,
  parameter real T_RAS          = 42.0,
  parameter real T_RAS_MAX      = 100000.0,
  parameter real T_WR           = 12.0,
  parameter real T_RRD          = 12.0,
  parameter real T_RFC          = 60.0,
  parameter int  T_MRD_CK       = 2,
  parameter real T_INIT         = 200000.0,
  parameter int  INIT_REFRESHES = 8,

  // IS42S32160C data sheet, address table: 8,192 refreshes in 64 ms
  parameter int  REFRESH_ROWS   = 8192,
  parameter real T_REF          = 64.0e6,

  // Longest gap between two refreshes. This is the controller's own schedule and is
  // stricter than the data sheet, which only bounds the average; 0 turns it off.
  parameter real T_REFI         = 7812.5,

  // round trip of the board, added to the read data timing
  parameter real T_BOARD        = 0.0,

  // messages printed per rule; every violation is counted
  parameter int  PRINT_LIMIT    = 20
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
  inout  wire  [31:0] dq,
  output int          errors
);

  localparam int WORDS = 4 * (1 << ROWS_LOG2) * 512;

  // rules
  localparam int R_TCK        = 0;
  localparam int R_TIS        = 1;
  localparam int R_TIH        = 2;
  localparam int R_POWER_UP   = 3;
  localparam int R_INIT       = 4;
  localparam int R_MODE       = 5;
  localparam int R_TMRD       = 6;
  localparam int R_BANK       = 7;
  localparam int R_TRCD       = 8;
  localparam int R_TRP        = 9;
  localparam int R_TRAS       = 10;
  localparam int R_TRAS_MAX   = 11;
  localparam int R_TRC        = 12;
  localparam int R_TWR        = 13;
  localparam int R_TRRD       = 14;
  localparam int R_TRFC       = 15;
  localparam int R_TREFI      = 16;
  localparam int R_TREF       = 17;
  localparam int R_COMMAND    = 18;
  localparam int R_CONTENTION = 19;
  localparam int R_WRITE_DATA = 20;
  localparam int R_SIZE       = 21;
  localparam int R_BOARD      = 22;
  localparam int RULES        = 23;

  function automatic string rule_name(input int rule);
    case (rule)
      R_TCK:        return "tCK";
      R_TIS:        return "tIS";
      R_TIH:        return "tIH";
      R_POWER_UP:   return "power-up wait";
      R_INIT:       return "init order";
      R_MODE:       return "mode register";
      R_TMRD:       return "tMRD";
      R_BANK:       return "bank state";
      R_TRCD:       return "tRCD";
      R_TRP:        return "tRP";
      R_TRAS:       return "tRAS";
      R_TRAS_MAX:   return "tRAS max";
      R_TRC:        return "tRC";
      R_TWR:        return "tWR";
      R_TRRD:       return "tRRD";
      R_TRFC:       return "tRFC";
      R_TREFI:      return "tREFI";
      R_TREF:       return "tREF";
      R_COMMAND:    return "command";
      R_CONTENTION: return "DQ contention";
      R_WRITE_DATA: return "write data";
      R_SIZE:       return "model size";
      R_BOARD:      return "board delay";
      default:      return "unknown rule";
    endcase
  endfunction

  logic [31:0] memory [WORDS];

  int rule_count [RULES];
  int refresh_gaps;
  int writes;
  int reads;
  int refreshes;
  int activates;

  // mode register
  int         cas_latency;
  int         burst_length;
  logic       interleaved;
  logic       single_writes;

  // power-up and initialization
  logic       powered;
  realtime    wait_start;
  int         init_step;
  int         init_refreshes;
  logic       cke_registered;
  logic       cke_low_flagged;

  // bank state
  logic        open_bank    [4];
  logic [12:0] open_row     [4];
  realtime     act_time     [4];
  realtime     pre_time     [4];
  realtime     wdata_time   [4];
  logic        ras_max_seen [4];

  realtime last_edge;
  realtime last_refresh;
  int      edge_count;
  int      mode_edge;
  logic    refresh_late;
  logic    window_late;

  // refresh window: time of each of the last REFRESH_ROWS refreshes
  realtime refresh_time [REFRESH_ROWS];
  int      refresh_total;
  realtime ready_time;

  // write burst
  int          write_left;
  int          write_index;
  int          write_length;
  logic [1:0]  write_bank;
  logic [12:0] write_row;
  logic [8:0]  write_start;

  // read pipeline: words driven after the coming edges
  logic        due_valid [16];
  logic [31:0] due_data  [16];
  logic [1:0]  read_bank;

  logic [31:0] dq_drive;
  logic [3:0]  drive_enable;
  logic [3:0]  now_enable;
  logic [31:0] now_data;
  logic [3:0]  last_enable;
  logic [31:0] last_data;
  logic [3:0]  dqm_registered;
  realtime     period;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign dq[8*lane +: 8] = drive_enable[lane] ? dq_drive[8*lane +: 8] : 8'bz;
  end

  function automatic int word_index(input logic [1:0] bank, input logic [12:0] row,
                                    input logic [8:0] column);
    return (int'(bank) << (ROWS_LOG2 + 9)) | (int'(row) << 9) | int'(column);
  endfunction

  function automatic logic [8:0] burst_column(input logic [8:0] start, input int index,
                                              input int length);
    logic [8:0] mask;
    mask = 9'(length - 1);
    if (interleaved) return (start & ~mask) | ((start ^ 9'(index)) & mask);
    return (start & ~mask) | ((start + 9'(index)) & mask);
  endfunction

  task automatic violation(input int rule, input string text);
    errors++;
    rule_count[rule]++;
    if (rule == R_TREFI) refresh_gaps++;
    if (rule_count[rule] <= PRINT_LIMIT)
      $display("SDRAM violation at %.3f ns: %s: %s", $realtime, rule_name(rule), text);
    if (rule_count[rule] == PRINT_LIMIT)
      $display("SDRAM violation at %.3f ns: %s: further violations are counted, not printed",
               $realtime, rule_name(rule));
  endtask

  task automatic check_gap(input int rule, input string what, input realtime since,
                           input real minimum);
    if ($realtime - since < minimum - 0.001)
      violation(rule, $sformatf("%s %.2f ns, needs %.2f ns", what, $realtime - since, minimum));
  endtask

  function automatic real access_time();
    return cas_latency == 2 ? T_AC_CL2 : T_AC;
  endfunction

  function automatic real clock_minimum();
    return cas_latency == 2 ? T_CK_MIN_CL2 : T_CK_MIN;
  endfunction

  // input setup and hold
  realtime change_time;
  logic    sampled;

  initial begin
    change_time = 0;
    sampled     = 1'b0;
  end

  always @(cs_n or ras_n or cas_n or we_n or ba or a or dqm or cke) begin
    if (sampled && $realtime - last_edge < T_IH - 0.001)
      violation(R_TIH, $sformatf("command or address changed %.2f ns after the edge",
                                 $realtime - last_edge));
    change_time = $realtime;
  end

  realtime dq_change_time;
  logic    dq_sampled;

  initial begin
    dq_change_time = 0;
    dq_sampled     = 1'b0;
  end

  always @(dq) begin
    if (dq_sampled && drive_enable == 4'd0 && $realtime - last_edge < T_IH - 0.001)
      violation(R_TIH, $sformatf("DQ changed %.2f ns after the edge", $realtime - last_edge));
    dq_change_time = $realtime;
  end

  initial begin
    errors          = 0;
    writes          = 0;
    reads           = 0;
    refreshes       = 0;
    refresh_gaps    = 0;
    activates       = 0;
    cas_latency     = 3;
    burst_length    = 4;
    interleaved     = 1'b0;
    single_writes   = 1'b0;
    powered         = 1'b0;
    wait_start      = 0;
    init_step       = 0;
    init_refreshes  = 0;
    cke_registered  = 1'b0;
    cke_low_flagged = 1'b0;
    last_edge       = -1.0e9;
    last_refresh    = -1.0e9;
    edge_count      = 0;
    mode_edge       = -100;
    refresh_late    = 1'b0;
    window_late     = 1'b0;
    refresh_total   = 0;
    ready_time      = 0;
    write_left      = 0;
    write_index     = 0;
    write_length    = 1;
    read_bank       = '0;
    drive_enable    = '0;
    dq_drive        = '0;
    last_enable     = '0;
    last_data       = '0;
    dqm_registered  = '1;
    period          = T_CK_MIN + 2.0;
    for (int rule = 0; rule < RULES; rule++) rule_count[rule] = 0;
    for (int b = 0; b < 4; b++) begin
      open_bank[b]    = 1'b0;
      open_row[b]     = '0;
      act_time[b]     = -1.0e9;
      pre_time[b]     = -1.0e9;
      wdata_time[b]   = -1.0e9;
      ras_max_seen[b] = 1'b0;
    end
    for (int i = 0; i < 16; i++) due_valid[i] = 1'b0;
  end

  // write data taken at this edge
  task automatic take_write_word(input logic [1:0] bank, input logic [12:0] row,
                                 input logic [8:0] column, input logic contention);
    logic [31:0] word;

    dq_sampled = 1'b1;
    if ($realtime - dq_change_time < T_IS - 0.001)
      violation(R_TIS, $sformatf("DQ changed %.2f ns before the edge",
                                 $realtime - dq_change_time));
    if (!contention && dqm !== 4'hF && (^dq === 1'bx))
      for (int lane = 0; lane < 4; lane++)
        if (dqm[lane] !== 1'b1 && ^dq[8*lane +: 8] === 1'bx) begin
          violation(R_WRITE_DATA, $sformatf("byte %0d unknown with DQM low", lane));
          break;
        end
    if (row >= (1 << ROWS_LOG2)) begin
      violation(R_SIZE, $sformatf("write to row %0d, the model keeps %0d rows", row,
                                  1 << ROWS_LOG2));
    end else begin
      word = memory[word_index(bank, row, column)];
      for (int lane = 0; lane < 4; lane++)
        if (dqm[lane] !== 1'b1) word[8*lane +: 8] = dq[8*lane +: 8];
      memory[word_index(bank, row, column)] = word;
    end
    wdata_time[bank] = $realtime;
  endtask

  always @(posedge clk) begin : edge_step
    logic       registered;
    logic       self_refresh;
    logic       contention;
    logic [2:0] code;
    string      column_command;
    realtime    deadline;

    // clock
    if (edge_count > 0) begin
      period = $realtime - last_edge;
      if (period < clock_minimum() - 0.001)
        violation(R_TCK, $sformatf("clock period %.2f ns at CAS latency %0d, needs %.2f ns",
                                   period, cas_latency, clock_minimum()));
    end
    edge_count++;
    last_edge = $realtime;

    // power-up: the wait starts at the first edge with CKE high
    if (!powered && cke === 1'b1) begin
      powered    = 1'b1;
      wait_start = $realtime;
    end
    if (powered && init_step < 2 && cke !== 1'b1 && !cke_low_flagged) begin
      cke_low_flagged = 1'b1;
      violation(R_POWER_UP, $sformatf("CKE %b before initialization completed", cke));
    end
    if (init_step == 2 && cke_registered === 1'b1 && cke !== 1'b1 &&
        (write_left > 0 || now_busy()))
      violation(R_COMMAND, "CKE low during a burst (clock suspend is not modelled)");
    if (init_step == 2 && cke === 1'bx)
      violation(R_COMMAND, "CKE unknown");

    registered   = cke_registered === 1'b1 && cs_n !== 1'b1;
    self_refresh = 1'b0;
    code         = {ras_n, cas_n, we_n};
    sampled      = registered;
    contention   = drive_enable != 4'd0;

    if (registered && $realtime - change_time < T_IS - 0.001)
      violation(R_TIS, $sformatf("command or address changed %.2f ns before the edge",
                                 $realtime - change_time));

    // read words move one edge closer
    for (int i = 0; i < 15; i++) begin
      due_valid[i] = due_valid[i + 1];
      due_data[i]  = due_data[i + 1];
    end
    due_valid[15] = 1'b0;

    if (registered && (cs_n === 1'bx || ^code === 1'bx)) begin
      violation(R_COMMAND, $sformatf("unknown command: cs_n %b ras_n %b cas_n %b we_n %b",
                                     cs_n, ras_n, cas_n, we_n));
      registered = 1'b0;
    end
    if (registered && code != 3'b111 && ^ba === 1'bx) begin
      violation(R_COMMAND, $sformatf("unknown bank address %b", ba));
      registered = 1'b0;
    end
    if (registered && code == 3'b001 && cke !== 1'b1) self_refresh = 1'b1;

    // power-up wait and initialization order
    if (registered && code != 3'b111) begin
      if (init_step < 2 && $realtime - wait_start < T_INIT - 0.001)
        violation(R_POWER_UP, $sformatf("command %b %.1f ns after CKE rose, needs %.1f ns",
                                        code, $realtime - wait_start, T_INIT));
      if (edge_count - mode_edge < T_MRD_CK)
        violation(R_TMRD, $sformatf("command %b %0d clocks after LOAD MODE REGISTER, needs %0d",
                                    code, edge_count - mode_edge, T_MRD_CK));
      if ($realtime - last_refresh < T_RFC - 0.001)
        violation(R_TRFC, $sformatf("command %b %.2f ns after AUTO REFRESH, needs %.2f ns",
                                    code, $realtime - last_refresh, T_RFC));
      if (init_step < 2 && (code == 3'b011 || code == 3'b101 || code == 3'b100)) begin
        violation(R_INIT, $sformatf("command %b before the mode register was loaded", code));
        registered = 1'b0;
      end
      if (init_step == 0 && code == 3'b001) begin
        violation(R_INIT, "AUTO REFRESH before PRECHARGE ALL");
        registered = 1'b0;
      end
    end

    // Write data of a running burst. A column command or a PRECHARGE of the bank ends
    // the burst, and the word at that edge is not written.
    dq_sampled = 1'b0;
    if (write_left > 0 && registered &&
        (code == 3'b100 || code == 3'b101 || (code == 3'b010 && (a[10] || ba == write_bank))))
      write_left = 0;
    if (write_left > 0) begin
      if (contention) violation(R_CONTENTION, "write data while the SDRAM drives DQ");
      take_write_word(write_bank, write_row,
                      burst_column(write_start, write_index, write_length), contention);
      write_index++;
      write_left--;
    end

    if (registered) begin
      case (code)
        3'b111: ;  // NOP

        3'b011: begin  // ACTIVE
          if (open_bank[ba]) violation(R_BANK, $sformatf("ACTIVE to open bank %0d", ba));
          check_gap(R_TRP, $sformatf("PRECHARGE to ACTIVE on bank %0d", ba), pre_time[ba], T_RP);
          check_gap(R_TRC, $sformatf("ACTIVE to ACTIVE on bank %0d", ba), act_time[ba], T_RC);
          for (int b = 0; b < 4; b++)
            if (b != int'(ba))
              check_gap(R_TRRD, $sformatf("ACTIVE on bank %0d to ACTIVE on bank %0d", b, ba),
                        act_time[b], T_RRD);
          if (^a === 1'bx) violation(R_COMMAND, "unknown row address");
          open_bank[ba]    = 1'b1;
          open_row[ba]     = a;
          act_time[ba]     = $realtime;
          ras_max_seen[ba] = 1'b0;
          activates++;
        end

        3'b100, 3'b101: begin  // WRITE, READ
          if (code[0]) column_command = "READ";
          else         column_command = "WRITE";
          if (!open_bank[ba])
            violation(R_BANK, $sformatf("%s to closed bank %0d", column_command, ba));
          check_gap(R_TRCD, $sformatf("ACTIVE to %s on bank %0d", column_command, ba),
                    act_time[ba], T_RCD);
          if (a[10]) violation(R_COMMAND, "auto precharge is not modelled");
          if (^a[8:0] === 1'bx) violation(R_COMMAND, "unknown column address");

          // a column command ends the burst before it
          write_left = 0;
          for (int i = cas_latency - 1; i < 16; i++) due_valid[i] = 1'b0;

          if (code == 3'b100) begin
            writes++;
            for (int i = 0; i < 16; i++) due_valid[i] = 1'b0;
            if (contention) violation(R_CONTENTION, "WRITE while the SDRAM drives DQ");
            write_bank   = ba;
            write_row    = open_row[ba];
            write_start  = a[8:0];
            write_length = single_writes ? 1 : burst_length;
            take_write_word(ba, open_row[ba], a[8:0], contention);
            write_index  = 1;
            write_left   = write_length - 1;
          end else begin
            reads++;
            read_bank = ba;
            if (open_row[ba] >= (1 << ROWS_LOG2))
              violation(R_SIZE, $sformatf("read of row %0d, the model keeps %0d rows",
                                          open_row[ba], 1 << ROWS_LOG2));
            for (int i = 0; i < burst_length; i++) begin
              due_valid[cas_latency - 1 + i] = 1'b1;
              due_data[cas_latency - 1 + i]  = open_row[ba] < (1 << ROWS_LOG2) ?
                memory[word_index(ba, open_row[ba], burst_column(a[8:0], i, burst_length))] :
                'x;
            end
          end
        end

        3'b010: begin  // PRECHARGE
          if (init_step == 0 && !a[10])
            violation(R_INIT, "single-bank PRECHARGE where PRECHARGE ALL is needed");
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (open_bank[b]) begin
                check_gap(R_TRAS, $sformatf("ACTIVE to PRECHARGE on bank %0d", b),
                          act_time[b], T_RAS);
                check_gap(R_TWR, $sformatf("last write data to PRECHARGE on bank %0d", b),
                          wdata_time[b], T_WR);
                open_bank[b] = 1'b0;
                pre_time[b]  = $realtime;
              end else if (init_step == 0) begin
                // banks are in an unknown state until the first PRECHARGE ALL
                pre_time[b] = $realtime;
              end
              if (write_left > 0 && write_bank == 2'(b)) write_left = 0;
              if (read_bank == 2'(b))
                for (int i = cas_latency - 1; i < 16; i++) due_valid[i] = 1'b0;
            end
          if (init_step == 0 && a[10]) init_step = 1;
        end

        3'b001: begin  // AUTO REFRESH
          if (self_refresh) begin
            violation(R_COMMAND, "self refresh is not modelled");
          end else begin
            for (int b = 0; b < 4; b++)
              if (open_bank[b]) violation(R_BANK, $sformatf("AUTO REFRESH with bank %0d open", b));
            check_gap(R_TRP, "PRECHARGE to AUTO REFRESH", last_precharge(), T_RP);
            if (init_step == 2 && T_REFI > 0.0 && !refresh_late &&
                $realtime - last_refresh > T_REFI + 0.001)
              violation(R_TREFI, $sformatf("%.1f ns between refreshes, limit %.1f ns",
                                           $realtime - last_refresh, T_REFI));
            if (refresh_total >= REFRESH_ROWS && !window_late &&
                $realtime - refresh_time[refresh_total % REFRESH_ROWS] > T_REF + 0.001)
              violation(R_TREF, $sformatf("%0d refreshes took %.1f ns, limit %.1f ns",
                                          REFRESH_ROWS,
                                          $realtime - refresh_time[refresh_total % REFRESH_ROWS],
                                          T_REF));
            refresh_time[refresh_total % REFRESH_ROWS] = $realtime;
            refresh_total++;
            refresh_late = 1'b0;
            window_late  = 1'b0;
            if (init_step == 1) init_refreshes++;
            last_refresh = $realtime;
            refreshes++;
          end
        end

        3'b000: begin  // LOAD MODE REGISTER
          for (int b = 0; b < 4; b++)
            if (open_bank[b])
              violation(R_BANK, $sformatf("LOAD MODE REGISTER with bank %0d open", b));
          check_gap(R_TRP, "PRECHARGE to LOAD MODE REGISTER", last_precharge(), T_RP);
          if (init_step == 0)
            violation(R_INIT, "LOAD MODE REGISTER before PRECHARGE ALL");
          else if (init_step == 1 && init_refreshes < INIT_REFRESHES)
            violation(R_INIT, $sformatf("LOAD MODE REGISTER after %0d refreshes, needs %0d",
                                        init_refreshes, INIT_REFRESHES));
          load_mode(ba, a);
          if (init_step < 2) ready_time = $realtime;
          init_step = 2;
          mode_edge = edge_count;
        end

        3'b110: violation(R_COMMAND, "BURST TERMINATE is not modelled");

        default: ;
      endcase
    end

    // refresh kept up while idle too
    if (init_step == 2 && T_REFI > 0.0 && !refresh_late &&
        $realtime - last_refresh > T_REFI + 0.001) begin
      refresh_late = 1'b1;
      violation(R_TREFI, $sformatf("no refresh for %.1f ns, limit %.1f ns",
                                   $realtime - last_refresh, T_REFI));
    end
    if (refresh_total >= REFRESH_ROWS)
      deadline = refresh_time[refresh_total % REFRESH_ROWS] + T_REF;
    else if (refresh_total > 0)
      deadline = refresh_time[0] + T_REF;
    else
      deadline = ready_time + T_REF;
    if (init_step == 2 && !window_late && $realtime > deadline + 0.001) begin
      window_late = 1'b1;
      violation(R_TREF, $sformatf("fewer than %0d refreshes within %.1f ns", REFRESH_ROWS,
                                  T_REF));
    end

    // the open-row limit
    for (int b = 0; b < 4; b++)
      if (open_bank[b] && !ras_max_seen[b] && $realtime - act_time[b] > T_RAS_MAX + 0.001) begin
        ras_max_seen[b] = 1'b1;
        violation(R_TRAS_MAX, $sformatf("bank %0d open for more than %.1f ns", b, T_RAS_MAX));
      end

    // DQM masks the read word two edges on
    now_enable     = due_valid[0] ? ~dqm_registered : 4'd0;
    now_data       = due_data[0];
    dqm_registered = dqm;
    cke_registered = cke;

    // Read data: each word turns to X once the last one's hold time has passed and
    // becomes valid after the access time. With the board's delay the access time can
    // pass the next edge, so the word due at the last edge may appear first.
    if ((now_enable != 4'd0 || last_enable != 4'd0) && T_OH + T_BOARD >= period)
      violation(R_BOARD, $sformatf("hold time plus board delay %.2f ns reaches the clock period",
                                   T_OH + T_BOARD));
    if (now_enable == 4'd0 && last_enable == 4'd0 && drive_enable == 4'd0) begin
      // nothing to drive, and no timed wait, which keeps the simulation fast
    end else if (access_time() + T_BOARD >= period) begin
      #(access_time() + T_BOARD - period);
      if (last_enable != 4'd0) begin
        drive_enable = last_enable;
        dq_drive     = last_data;
      end
      #(T_OH - access_time() + period);
      drive_enable = now_enable;
      dq_drive     = 'x;
    end else begin
      #(T_OH + T_BOARD);
      drive_enable = now_enable;
      dq_drive     = 'x;
      #(access_time() - T_OH);
      if (now_enable != 4'd0) dq_drive = now_data;
    end
    last_enable = now_enable;
    last_data   = now_data;
  end

  function automatic realtime last_precharge();
    realtime latest;
    latest = pre_time[0];
    for (int b = 1; b < 4; b++)
      if (pre_time[b] > latest) latest = pre_time[b];
    return latest;
  endfunction

  function automatic logic now_busy();
    for (int i = 0; i < 16; i++)
      if (due_valid[i]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic load_mode(input logic [1:0] bank, input logic [12:0] value);
    int latency;
    int length;

    latency = value[6:4] == 3'd2 ? 2 : value[6:4] == 3'd3 ? 3 : 0;
    case (value[2:0])
      3'd0:    length = 1;
      3'd1:    length = 2;
      3'd2:    length = 4;
      3'd3:    length = 8;
      default: length = 0;
    endcase
    if (^value === 1'bx || bank != 2'd0 || value[12:10] != 3'd0 || value[8:7] != 2'd0 ||
        latency == 0 || length == 0) begin
      violation(R_MODE, $sformatf("value %h with bank %0d is not supported (CAS latency 2 or 3, burst 1, 2, 4 or 8, standard operation)",
                                  value, bank));
      return;
    end
    cas_latency   = latency;
    burst_length  = length;
    interleaved   = value[3];
    single_writes = value[9];
    if (period < clock_minimum() - 0.001)
      violation(R_TCK, $sformatf("clock period %.2f ns at CAS latency %0d, needs %.2f ns",
                                 period, cas_latency, clock_minimum()));
  endtask

  final begin
    $display("SDRAM: %0d writes, %0d reads, %0d refreshes, %0d violations", writes, reads,
             refreshes, errors);
    for (int rule = 0; rule < RULES; rule++)
      if (rule_count[rule] > 0)
        $display("SDRAM:   %s %0d", rule_name(rule), rule_count[rule]);
    if (errors > 0) begin
      $display("FAIL sdram_model: %0d violations", errors);
      // Icarus exits non-zero here; Verilator only prints, so a testbench must also look
      // at `errors` or the FAIL line.
      $fatal(1, "sdram_model: %0d violations", errors);
    end
  end

endmodule
