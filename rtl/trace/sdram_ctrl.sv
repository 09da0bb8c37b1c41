// SDR SDRAM controller for the trace ring
//
// After initialization the controller writes the records it receives into a ring of
// 4,194,304 records, one burst of four words per record. Consecutive 128-record rows
// go to consecutive banks, so the next bank is opened and the last one closed while a
// row is written, and a full row streams without a gap. Every 960 cycles all banks
// are closed for an auto refresh. A stop marker ends the capture after the records
// ahead of it, and while stopped the controller reads the ring on request, oldest
// record first, into the readout FIFO. A restart marker empties the ring.
module sdram_ctrl #(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_power_n,

  // restart marker, stop marker, record
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [129:0]         in_data,

  // readout, word addresses counted from the oldest record
  input  logic                 stream_start,
  input  logic [RING_LOG2+1:0] stream_word,
  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [RING_LOG2+1:0] word_address,
  output logic [31:0]          word_data,

  output logic                 ready,
  output logic                 stopped,
  output logic                 wrapped,
  output logic [RING_LOG2:0]   stored,

  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [3:0]           sdram_dqm,
  inout  wire  [31:0]          sdram_dq
);

  // SDRAM timing in clk_sdram cycles at 125 MHz, from the trace design's timing table
  localparam int T_RP   = 3;
  localparam int T_RCD  = 3;
  localparam int T_RAS  = 6;
  localparam int T_WR   = 2;
  localparam int T_RRD  = 2;
  localparam int T_RFC  = 8;
  localparam int T_MRD  = 2;
  localparam int INIT_REFRESHES = 8;

  // Read data reaches the I/O cell register CAS latency plus four cycles after the
  // READ is decided: two through the pin stages, one into the command register, and
  // one because the pin clock lags clk_sdram by half a period and the data returns
  // after the next edge.
  localparam int CAS_LATENCY  = 3;
  localparam int READ_LATENCY = CAS_LATENCY + 4;

  // burst length 4, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'h032;

  localparam int ROW_BITS = RING_LOG2 - 9;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE,
    RUN, CLOSE, REFRESH_WAIT, REFRESH_DONE, STOPPED
  } ctrl_state;

  ctrl_state state;
  ctrl_state resume_state;
  logic      close_for_refresh;
  logic      mode_sent;

  logic         head_ready;
  logic         in_held;
  logic [1:0]   in_head;

  // decisions of this cycle
  logic       take;
  logic       issue_write;
  logic       issue_read;
  logic       issue_act;
  logic       issue_pre;
  logic       issue_pre_all;
  logic [1:0] command_bank;
  logic       restart_now;
  logic       stop_now;
  logic       take_start;

  //--------------------------------------------------------------------------
  // reset copies: the controller and the data lanes on the left and bottom each take
  // their own, so no reset net spans the die; they release in the same cycle, a cycle
  // after rst_n. The command and address registers on the right keep rst_n itself, so
  // a reset reaches their balls as soon as it comes, before any copy.
  logic rst_ctrl_n;
  logic rst_lane_n;

  reset_copy u_rst_ctrl (.clk, .rst_n, .rst_copy_n(rst_ctrl_n));
  reset_copy u_rst_lane (.clk, .rst_n, .rst_copy_n(rst_lane_n));

  //--------------------------------------------------------------------------
  // pin registers, all in the I/O cells

  // The SDRAM balls lie on both sides and the bottom of the die, so every pin value
  // passes two fabric registers before its I/O cell register: the first beside the
  // decision logic and the second beside the balls, with a whole cycle for the wire
  // between them.

  logic        cke_next;
  logic [3:0]  cmd_next;
  logic [1:0]  ba_next;
  logic [12:0] a_next;
  logic        dqm_next;

  logic        cke_early,  cke_stage;
  logic [3:0]  cmd_early,  cmd_stage;
  logic [1:0]  ba_early,   ba_stage;
  logic [12:0] a_early,    a_stage;
  logic        dqm_early,  dqm_stage;
  logic [31:0] dq_stage;
  logic        hiz_stage;

  // CKE is reset by power-on only. A reset of the controller alone (a PLL0 unlock) keeps
  // it high and restarts initialization from the power-up wait, because an SDR SDRAM must
  // see CKE high with NOP or COMMAND INHIBIT from the start of that wait to the mode
  // register load. rst_n only gates the first rise, and it is released on this clock.
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      cke_early <= 1'b0;
      cke_stage <= 1'b0;
    end else begin
      if (rst_n) cke_early <= cke_next;
      cke_stage <= cke_early;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_early <= CMD_NOP;
      ba_early  <= '0;
      a_early   <= '0;
      dqm_early <= 1'b1;
      cmd_stage <= CMD_NOP;
      ba_stage  <= '0;
      a_stage   <= '0;
      dqm_stage <= 1'b1;
    end else begin
      cmd_early <= cmd_next;
      ba_early  <= ba_next;
      a_early   <= a_next;
      dqm_early <= dqm_next;
      cmd_stage <= cmd_early;
      ba_stage  <= ba_early;
      a_stage   <= a_early;
      dqm_stage <= dqm_early;
    end

  // The write data runs on its own beside the DQ balls and learns of a WRITE from a
  // registered copy of the decision, a cycle later than the command; it has one
  // register fewer on the way out, so both reach the balls on the same edge. The
  // data registers load every cycle rather than on an enable, which would be a net
  // of 128 loads at the end of the logic.
  logic         write_go;
  logic [127:0] held_record;
  logic [95:0]  data_rest;
  logic [1:0]   data_left;

  always_ff @(posedge clk) held_record <= in_data[127:0];

  // The decision's registered copy is kept four times, one a 32-bit lane of the
  // write data, so that no net of 128 loads crosses from the decisions to the lanes.
  // The fabric data registers need no reset: the balls stay high-impedance until
  // hiz_stage turns them round.
  logic [3:0] write_go_lane;

  for (genvar lane = 0; lane < 4; lane++) begin : write_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_lane_n)
      if (!rst_lane_n) write_go_lane[lane] <= 1'b0;
      else             write_go_lane[lane] <= issue_write;
  end

  always_ff @(posedge clk or negedge rst_lane_n)
    if (!rst_lane_n) begin
      write_go      <= 1'b0;
      data_left     <= '0;
      hiz_stage     <= 1'b1;
    end else begin
      write_go      <= issue_write;
      if (write_go)               data_left <= 2'd3;
      else if (data_left != '0)   data_left <= data_left - 1'b1;
      hiz_stage <= !write_go && data_left == '0;
    end

  always_ff @(posedge clk) begin
    dq_stage <= write_go_lane[0] ? held_record[31:0] : data_rest[31:0];
    for (int lane = 1; lane < 4; lane++)
      data_rest[32*(lane-1) +: 32] <= write_go_lane[lane] ? held_record[32*lane +: 32] :
                                      lane < 3 ? data_rest[32*lane +: 32] : 32'd0;
  end

  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic [3:0]  cmd_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [3:0]  dqm_q;
  (* syn_useioff *) logic [31:0] dq_out_q;
  (* syn_useioff *) logic [31:0] hiz_q;
  (* syn_useioff *) logic [31:0] dq_in_q;

  logic [31:0] pad_in;
  logic [31:0] dq_in_all;

  // DQ7 is on ball T3, whose I/O tile the bitstream tool's device database knows only as
  // a plain I/O, with no I/O cell register settings, so its three registers are fabric
  // flops beside the ball (full run 21, CI pack step).
  localparam int FABRIC_DQ = 7;

  // Pin registers with equal inputs would be merged into one fabric flop, so each
  // bit is kept apart.
  for (genvar i = 0; i < 4; i++) begin : command_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)  cmd_q[i] <= 1'b1;
      else        cmd_q[i] <= cmd_stage[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)  dqm_q[i] <= 1'b1;
      else        dqm_q[i] <= dqm_stage;
  end

  for (genvar i = 0; i < 2; i++) begin : bank_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)  ba_q[i] <= 1'b0;
      else        ba_q[i] <= ba_stage[i];
  end

  for (genvar i = 0; i < 13; i++) begin : address_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)  a_q[i] <= 1'b0;
      else        a_q[i] <= a_stage[i];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) cke_q <= 1'b0;
    else              cke_q <= cke_stage;

  for (genvar i = 0; i < 32; i++) begin : data_pin
    logic pad_out;
    logic pad_hiz;

    if (i == FABRIC_DQ) begin : fabric
      logic hiz_f;
      logic out_f;
      logic in_f;

      // kept, or the enable flop would be merged with another ball's
      (* keep *)
      always_ff @(posedge clk or negedge rst_lane_n)
        if (!rst_lane_n) begin
          hiz_f <= 1'b1;
          out_f <= 1'b0;
          in_f  <= 1'b0;
        end else begin
          hiz_f <= hiz_stage;
          out_f <= dq_stage[i];
          in_f  <= pad_in[i];
        end

      assign pad_hiz      = hiz_f;
      assign pad_out      = out_f;
      assign dq_in_all[i] = in_f;
    end else begin : io_cell
      (* keep *)
      always_ff @(posedge clk or negedge rst_lane_n)
        if (!rst_lane_n) hiz_q[i] <= 1'b1;
        else             hiz_q[i] <= hiz_stage;

      // An I/O cell has one reset line for its three registers, so the data registers
      // of the ball take the same reset as its enable register.
      (* keep *)
      always_ff @(posedge clk or negedge rst_lane_n)
        if (!rst_lane_n) dq_out_q[i] <= 1'b0;
        else             dq_out_q[i] <= dq_stage[i];

      always_ff @(posedge clk or negedge rst_lane_n)
        if (!rst_lane_n) dq_in_q[i] <= 1'b0;
        else             dq_in_q[i] <= pad_in[i];

      assign pad_hiz      = hiz_q[i];
      assign pad_out      = dq_out_q[i];
      assign dq_in_all[i] = dq_in_q[i];
    end

`ifdef SYNTHESIS
    BB pad (.I(pad_out), .T(pad_hiz), .O(pad_in[i]), .B(sdram_dq[i]));
`else
    assign sdram_dq[i] = pad_hiz ? 1'bz : pad_out;
    assign pad_in[i]   = sdram_dq[i];
`endif
  end

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cmd_q[3];
  assign sdram_ras_n = cmd_q[2];
  assign sdram_cas_n = cmd_q[1];
  assign sdram_we_n  = cmd_q[0];
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = dqm_q;

  //--------------------------------------------------------------------------
  // bank timers, in cycles since the command was decided, saturating at 15

  logic [3:0]          bank_open;
  logic [ROW_BITS-1:0] bank_row [4];
  logic [3:0]          act_age  [4];
  logic [3:0]          pre_age  [4];
  logic [3:0]          data_age [4];
  logic [3:0]          act_any_age;

  function automatic logic [3:0] older(input logic [3:0] age);
    return age == 4'hF ? age : age + 1'b1;
  endfunction

  logic can_close [4];
  logic can_open  [4];
  logic all_closable;

  always_comb begin
    all_closable = 1'b1;
    for (int b = 0; b < 4; b++) begin
      can_close[b] = act_age[b] >= 4'(T_RAS) && data_age[b] >= 4'(T_WR);
      can_open[b]  = !bank_open[b] && pre_age[b] >= 4'(T_RP) && act_any_age >= 4'(T_RRD);
      if (bank_open[b] && !can_close[b]) all_closable = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // ring position

  logic [RING_LOG2-1:0] write_position;
  logic [1:0]           write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic [1:0]           next_bank;
  logic [ROW_BITS-1:0]  next_row;

  // The row after the current one is kept a cycle behind, which the maintenance
  // plan below allows for.
  logic [ROW_BITS-1:0] row_after;

  always_ff @(posedge clk) row_after <= write_row + 1'b1;

  assign write_bank = write_position[8:7];
  assign write_row  = write_position[RING_LOG2-1:9];
  assign next_bank  = write_bank + 1'b1;
  assign next_row   = write_bank == 2'd3 ? row_after : write_row;

  //--------------------------------------------------------------------------
  // refresh timer

  logic [$clog2(REFRESH_CYCLES)-1:0] refresh_timer;
  logic                              refresh_due;
  logic                              refresh_issue;
  logic                              timer_on;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      refresh_timer <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (timer_on) begin
        if (refresh_timer == ($clog2(REFRESH_CYCLES))'(REFRESH_CYCLES - 1)) begin
          refresh_timer <= '0;
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer + 1'b1;
        end
      end
      if (refresh_issue) refresh_due <= 1'b0;
    end

  //--------------------------------------------------------------------------
  // readout

  typedef enum logic [1:0] { READ_IDLE, READ_DATA, READ_PUSH, READ_NEXT } read_state;

  read_state           reader;
  logic                start_pending;
  logic [RING_LOG2+1:0] start_word;
  logic [1:0]          start_wait;

  // The start of a readout stream is worked out in registers from the start word and
  // the ring's position, fill and wrap flag, which do not change while the capture is
  // stopped; the start waits two cycles after a new start word for them, so no adder
  // or comparison of the ring lies on the path of the reader's decisions.
  logic [RING_LOG2-1:0] start_position;
  logic [RING_LOG2:0]   start_left;

  always_ff @(posedge clk) begin
    logic [RING_LOG2:0] first;

    first          = {1'b0, start_word[RING_LOG2+1:2]};
    start_position <= (wrapped ? write_position : '0) + start_word[RING_LOG2+1:2];
    start_left     <= first < stored ? stored - first : '0;
  end
  logic                streaming;
  logic [RING_LOG2+1:0] next_word;
  logic [3:0]          read_count;
  logic [31:0]         read_buffer [4];
  logic [31:0]         push_buffer [4];
  logic [1:0]          push_index;

  // The ring position and the records left to read are kept as registers and
  // stepped once a record, and the reader waits a cycle after each record
  // (READ_NEXT) so the registered row test below has caught up.
  logic [RING_LOG2-1:0] read_position;
  logic [RING_LOG2:0]   read_left;
  logic [1:0]           read_bank;
  logic [ROW_BITS-1:0]  read_row;
  logic                 read_in_ring;

  assign read_bank    = read_position[8:7];
  assign read_row     = read_position[RING_LOG2-1:9];
  // records left, as a flag a cycle behind read_left; the reader waits a cycle
  // (READ_NEXT) after every change of read_left before it looks
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) read_in_ring <= 1'b0;
    else             read_in_ring <= read_left != '0;

  assign word_valid   = reader == READ_PUSH;
  assign word_address = next_word;
  assign word_data    = push_buffer[push_index];

  // The WRITE and READ row tests, tRCD included, are registered a cycle ahead
  // (tRCD - 1 there is tRCD at the cycle of use), and the write side's ACTIVE and
  // PRECHARGE commands are planned a cycle ahead. Both can be a cycle stale. The
  // bank's open flag is checked again when an ACTIVE or PRECHARGE issues, a bank
  // that passes the row test is only closed by CLOSE, and the write side waits two
  // cycles after its position moves, by when the row after and the plan have caught
  // up. WRITEs are four cycles apart, so every burst leaves one cycle for the plan.
  logic                write_row_open;
  logic                read_row_open;
  logic                read_rcd_done;
  logic [1:0]          position_settle;
  logic                position_stable;
  logic                plan_act;
  logic                plan_pre;
  logic [1:0]          plan_bank;
  logic [ROW_BITS-1:0] plan_row;

  assign position_stable = position_settle == '0;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      write_row_open <= 1'b0;
      read_row_open  <= 1'b0;
      read_rcd_done  <= 1'b0;
      plan_act       <= 1'b0;
      plan_pre       <= 1'b0;
      plan_bank      <= '0;
      plan_row       <= '0;
    end else begin
      logic write_match;
      logic next_match;

      write_match = bank_row[write_bank] == write_row;
      next_match  = bank_row[next_bank] == next_row;

      write_row_open <= bank_open[write_bank] && write_match &&
                        act_age[write_bank] >= 4'(T_RCD - 1);
      read_row_open  <= bank_open[read_bank] && bank_row[read_bank] == read_row;
      read_rcd_done  <= act_age[read_bank] >= 4'(T_RCD - 1);

      // open the current and the next row, close the rest
      plan_act  <= 1'b0;
      plan_pre  <= 1'b0;
      plan_bank <= write_bank;
      plan_row  <= write_row;
      if (bank_open[write_bank] && !write_match) begin
        plan_pre <= 1'b1;
      end else if (!bank_open[write_bank]) begin
        plan_act <= 1'b1;
      end else if (bank_open[next_bank] && !next_match) begin
        plan_pre  <= 1'b1;
        plan_bank <= next_bank;
      end else if (!bank_open[next_bank]) begin
        plan_act  <= 1'b1;
        plan_bank <= next_bank;
        plan_row  <= next_row;
      end else begin
        for (int b = 0; b < 4; b++)
          if (2'(b) != write_bank && 2'(b) != next_bank && bank_open[b]) begin
            plan_pre  <= 1'b1;
            plan_bank <= 2'(b);
          end
      end
    end

  //--------------------------------------------------------------------------
  // command decision

  logic [1:0]  burst_left;
  logic [1:0]  burst_bank;
  logic [15:0] wait_count;
  logic [3:0]  refresh_count;

  logic is_record;
  logic is_stop;
  logic is_restart;

  assign is_restart = in_head[1];
  assign is_stop    = in_head[0];
  assign is_record  = !is_restart && !is_stop;

  function automatic logic [12:0] row_address(input logic [ROW_BITS-1:0] row);
    return 13'(row);
  endfunction

  // Each command's condition is worked out on its own from registers, and the pin
  // values are then picked by those conditions, so no decision waits on another.
  logic in_run;
  logic run_blocked;
  logic marker_stop;
  logic marker_restart;
  logic write_cond;
  logic maintain;
  logic reader_free;
  logic read_go;
  logic read_here;
  logic en_write;
  logic en_stop;
  logic en_restart;
  logic en_act;
  logic en_pre;
  logic en_close;
  logic en_refresh;
  logic en_discard;
  logic en_read;
  logic en_read_close;
  logic en_read_act;
  logic en_init_pre;
  logic en_init_refresh;
  logic en_mode;
  logic all_precharged;

  assign in_run         = state == RUN;
  assign run_blocked    = refresh_due && burst_left == '0;
  assign marker_stop    = head_ready && is_stop && burst_left == '0;
  assign marker_restart = head_ready && is_restart;
  assign write_cond     = head_ready && is_record && burst_left == '0 && position_stable &&
                          write_row_open;
  assign maintain       = in_run && !run_blocked && !marker_stop && !marker_restart &&
                          !write_cond && position_stable;

  assign en_stop    = in_run && !run_blocked && marker_stop;
  assign en_restart = in_run && !run_blocked && !marker_stop && marker_restart;
  assign en_write   = in_run && !run_blocked && write_cond;
  assign en_act     = maintain && plan_act && !bank_open[plan_bank] &&
                      pre_age[plan_bank] >= 4'(T_RP) && act_any_age >= 4'(T_RRD);
  assign en_pre     = maintain && plan_pre && bank_open[plan_bank] && can_close[plan_bank];

  assign all_precharged = pre_age[0] >= 4'(T_RP) && pre_age[1] >= 4'(T_RP) &&
                          pre_age[2] >= 4'(T_RP) && pre_age[3] >= 4'(T_RP);
  assign en_close       = state == CLOSE && bank_open != '0 && all_closable;
  assign en_refresh     = state == REFRESH_WAIT && all_precharged;

  // stopped: a new start, then stray FIFO entries, then the next record of the stream;
  // a word waiting for the readout FIFO does not hold up a refresh
  assign reader_free   = state == STOPPED && reader == READ_IDLE &&
                         !(refresh_due && reader != READ_DATA);
  assign take_start    = reader_free && start_pending && start_wait == '0;
  assign en_discard    = reader_free && !start_pending && head_ready;
  assign read_go       = reader_free && !start_pending && !head_ready && streaming &&
                         read_in_ring;
  assign read_here     = read_row_open;
  assign en_read       = read_go && read_here && read_rcd_done;
  assign en_read_close = read_go && !read_here && bank_open != '0 && all_closable;
  assign en_read_act   = read_go && !read_here && bank_open == '0 && can_open[read_bank];

  assign en_init_pre     = state == INIT_PRECHARGE && wait_count == '0;
  assign en_init_refresh = state == INIT_REFRESH && wait_count == '0;
  assign en_mode         = state == INIT_MODE && wait_count == '0 && !mode_sent;

  assign issue_write   = en_write;
  assign issue_read    = en_read;
  assign issue_act     = en_act || en_read_act;
  assign issue_pre     = en_pre;
  assign issue_pre_all = en_close || en_read_close || en_init_pre;
  assign refresh_issue = en_refresh;
  assign stop_now      = en_stop;
  assign restart_now   = en_restart || (en_discard && is_restart);
  assign take          = en_stop || en_restart || en_write || en_discard;
  assign command_bank  = en_write ? write_bank : en_act || en_pre ? plan_bank : read_bank;

  // The commands exclude each other, and each one's code has its zeros where NOP's
  // code has them, so ANDing the selected codes into NOP gives the command.
  always_comb begin
    cke_next = 1'b1;
    cmd_next = CMD_NOP & (en_write ? CMD_WRITE : 4'hF) & (en_read ? CMD_READ : 4'hF) &
               (issue_act ? CMD_ACTIVE : 4'hF) &
               (en_pre || issue_pre_all ? CMD_PRECHARGE : 4'hF) &
               (en_refresh || en_init_refresh ? CMD_REFRESH : 4'hF) &
               (en_mode ? CMD_MODE : 4'hF);
    dqm_next = state == INIT_WAIT || state == INIT_PRECHARGE || state == INIT_REFRESH ||
               state == INIT_MODE;

    ba_next = (en_write ? write_bank : '0) | (en_act || en_pre ? plan_bank : '0) |
              (en_read || en_read_act ? read_bank : '0);

    a_next = (en_write ? 13'({write_position[6:0], 2'b00}) : '0) |
             (en_read ? 13'({read_position[6:0], 2'b00}) : '0) |
             (en_act ? row_address(plan_row) : '0) |
             (en_read_act ? row_address(read_row) : '0) |
             (issue_pre_all ? 13'h0400 : '0) |
             (en_mode ? MODE : '0);
  end

  // The FIFO's read data comes out of distributed RAM that sits with the FIFO's write
  // side in the middle of the die. The decisions look only at a registered copy of its
  // valid flag and its two marker bits; the 128 record bits go straight to the write
  // data registers beside the data balls. The FIFO is popped two cycles after its head
  // is taken, from a second flop that can sit by the FIFO's read pointer, since the
  // controller is on the far side of the die from it (full runs 18 and 19). The
  // registered copy is stale from the cycle after the take until the popped FIFO shows
  // its next head, and is not looked at then; a record can be taken every fourth cycle
  // this way, which is as long as its burst takes.
  // take_pop is a copy of take_qq that drives the pop alone, so the placer can put it
  // by the FIFO (full run 20 kept the shared flop by the controller).
  logic take_q;
  logic take_qq;
  logic take_pop;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      take_q  <= 1'b0;
      take_qq <= 1'b0;
    end else begin
      take_q  <= take;
      take_qq <= take_q;
    end

  (* keep *)
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) take_pop <= 1'b0;
    else             take_pop <= take_q;

  assign in_ready   = take_pop;
  assign head_ready = in_held && !take_q;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) in_held <= 1'b0;
    else        in_held <= in_valid && !take_q && !take_qq;

  always_ff @(posedge clk) in_head <= in_data[129:128];

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) position_settle <= '1;
    else        position_settle <= {position_settle[0], issue_write || restart_now};

  //--------------------------------------------------------------------------
  // state

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      state             <= INIT_WAIT;
      resume_state      <= RUN;
      close_for_refresh <= 1'b0;
      wait_count        <= 16'(INIT_CYCLES);
      refresh_count     <= '0;
      mode_sent         <= 1'b0;
      timer_on          <= 1'b0;
      ready             <= 1'b0;
      stopped           <= 1'b0;
      write_position    <= '0;
      wrapped           <= 1'b0;
      stored            <= '0;
      burst_left        <= '0;
      burst_bank        <= '0;
      bank_open         <= '0;
      act_any_age       <= 4'hF;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        act_age[b]  <= 4'hF;
        pre_age[b]  <= 4'hF;
        data_age[b] <= 4'hF;
      end
    end else begin
      if (wait_count != '0) wait_count <= wait_count - 1'b1;

      // bank bookkeeping
      act_any_age <= issue_act ? 4'd1 : older(act_any_age);
      for (int b = 0; b < 4; b++) begin
        act_age[b]  <= older(act_age[b]);
        pre_age[b]  <= older(pre_age[b]);
        data_age[b] <= older(data_age[b]);
      end
      if (issue_act) begin
        bank_open[command_bank] <= 1'b1;
        bank_row[command_bank]  <= a_next[ROW_BITS-1:0];
        act_age[command_bank]   <= 4'd1;
      end
      if (issue_pre) begin
        bank_open[command_bank] <= 1'b0;
        pre_age[command_bank]   <= 4'd1;
      end
      if (issue_pre_all) begin
        bank_open <= '0;
        for (int b = 0; b < 4; b++) pre_age[b] <= 4'd1;
      end

      // write data
      if (issue_write) begin
        burst_left <= 2'd3;
        burst_bank <= write_bank;
        data_age[write_bank] <= 4'd1;
      end else if (burst_left != '0) begin
        burst_left <= burst_left - 1'b1;
        data_age[burst_bank] <= 4'd1;
      end

      if (issue_write) begin
        write_position <= write_position + 1'b1;
        if (write_position == '1) wrapped <= 1'b1;
        if (stored[RING_LOG2] == 1'b0) stored <= stored + 1'b1;
      end

      if (restart_now) begin
        write_position <= '0;
        wrapped        <= 1'b0;
        stored         <= '0;
      end

      case (state)
        INIT_WAIT:
          if (wait_count == '0) state <= INIT_PRECHARGE;

        INIT_PRECHARGE:
          if (wait_count == '0) begin
            state      <= INIT_REFRESH;
            wait_count <= 16'(T_RP - 1);
          end

        INIT_REFRESH:
          if (wait_count == '0) begin
            refresh_count <= refresh_count + 1'b1;
            wait_count    <= 16'(T_RFC - 1);
            if (refresh_count == 4'(INIT_REFRESHES - 1)) begin
              state    <= INIT_MODE;
              timer_on <= 1'b1;
            end
          end

        INIT_MODE:
          if (wait_count == '0) begin
            if (!mode_sent) begin
              mode_sent  <= 1'b1;
              wait_count <= 16'(T_MRD - 1);
            end else begin
              state <= RUN;
              ready <= 1'b1;
            end
          end

        RUN:
          if (refresh_due && burst_left == '0) begin
            state             <= CLOSE;
            resume_state      <= RUN;
            close_for_refresh <= 1'b1;
          end else if (stop_now) begin
            state             <= CLOSE;
            resume_state      <= STOPPED;
            close_for_refresh <= 1'b0;
          end

        CLOSE:
          if (bank_open == '0 || all_closable) begin
            if (close_for_refresh) begin
              state <= REFRESH_WAIT;
            end else begin
              state   <= resume_state;
              stopped <= resume_state == STOPPED;
            end
          end

        REFRESH_WAIT:
          if (refresh_issue) begin
            state      <= REFRESH_DONE;
            wait_count <= 16'(T_RFC - 2);
          end

        REFRESH_DONE:
          if (wait_count == '0) state <= resume_state;

        STOPPED:
          if (refresh_due && reader != READ_DATA) begin
            state             <= CLOSE;
            resume_state      <= STOPPED;
            close_for_refresh <= 1'b1;
          end else if (restart_now) begin
            state   <= RUN;
            stopped <= 1'b0;
          end

        default: state <= INIT_WAIT;
      endcase
    end

  //--------------------------------------------------------------------------
  // readout engine

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      reader        <= READ_IDLE;
      start_pending <= 1'b0;
      start_word    <= '0;
      start_wait    <= '0;
      streaming     <= 1'b0;
      next_word     <= '0;
      read_count    <= '0;
      push_index    <= '0;
      read_position <= '0;
      read_left     <= '0;
    end else begin
      if (stream_start) begin
        start_pending <= 1'b1;
        start_word    <= stream_word;
      end else if (take_start) begin
        start_pending <= 1'b0;
      end

      if (stream_start)           start_wait <= 2'd2;
      else if (start_wait != '0)  start_wait <= start_wait - 1'b1;

      if (take_start) begin
        streaming     <= 1'b1;
        next_word     <= start_word;
        read_position <= start_position;
        read_left     <= start_left;
      end else if (reader == READ_IDLE && streaming && !read_in_ring) begin
        streaming <= 1'b0;
      end

      if (restart_now) streaming <= 1'b0;

      case (reader)
        READ_IDLE:
          if (take_start) begin
            reader <= READ_NEXT;
          end else if (issue_read) begin
            reader     <= READ_DATA;
            read_count <= 4'd1;
          end

        READ_DATA: begin
          read_count <= read_count + 1'b1;
          if (read_count == 4'(READ_LATENCY + 4)) begin
            reader     <= READ_PUSH;
            push_index <= next_word[1:0];
          end
        end

        READ_PUSH:
          if (start_pending) begin
            reader <= READ_IDLE;
          end else if (word_ready) begin
            push_index <= push_index + 1'b1;
            next_word  <= next_word + 1'b1;
            if (push_index == 2'd3) begin
              reader        <= READ_NEXT;
              read_position <= read_position + 1'b1;
              read_left     <= read_left - 1'b1;
            end
          end

        default: reader <= READ_IDLE;
      endcase
    end

  // The read buffer sits beside the DQ balls, far from the reader. Its load enables
  // are decided two cycles ahead and pass a second register on the way, and the four
  // words are copied to the push buffer beside the readout FIFO a cycle after the
  // last arrives, so every wire between the two sides of the die starts and ends at
  // a flop.
  logic [3:0] capture_early;
  logic [3:0] capture_now;
  logic       copy_now;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      capture_early <= '0;
      capture_now   <= '0;
      copy_now      <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++)
        capture_early[i] <= reader == READ_DATA && read_count == 4'(READ_LATENCY - 2 + i);
      capture_now <= capture_early;
      copy_now    <= reader == READ_DATA && read_count == 4'(READ_LATENCY + 3);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (capture_now[i]) read_buffer[i] <= dq_in_all;

  always_ff @(posedge clk)
    if (copy_now)
      for (int i = 0; i < 4; i++) push_buffer[i] <= read_buffer[i];

endmodule
