// SDRAM controller: command decisions, bank and refresh bookkeeping, ring position,
// readout engine and the command, address and mask pins
//
// Every command is decided a cycle before it is issued. The decision stage looks only
// at registers, chooses at most one command and loads it into a one-hot set of
// decision registers, and the next cycle issues it: the pin values are ANDed and ORed
// from those registers and the bank state is updated. Decisions are made every other
// cycle (decide), so the state a decision reads always shows the command before it; a
// burst takes four cycles, which leaves one decision between two WRITEs for an
// ACTIVE or a PRECHARGE. The state is one hot and moves only on registered flags.
//
// The bank state, timers, refresh and the command pins run on the power-on reset, and
// every register sees rst_n only at a clock edge, so no pin moves between edges. A
// reset of clk_sdram alone lets the commands already decided reach the SDRAM, clears
// the ring, the FIFO handshake and the readout, and the bank side then closes every
// bank and keeps refreshing until the reset ends, after which it loads the mode
// register again without the power-up wait.
module sdram_engine #(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_power_n,

  // FIFO head: valid, marker bits {restart, stop}, and the pop of the next cycle
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [1:0]           in_marker,

  // data lanes
  output logic                 write_issue,
  output logic [3:0]           capture_early,
  input  logic [127:0]         read_words,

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
  output logic [3:0]           sdram_dqm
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
  localparam int BURST  = 4;

  // Read data reaches the I/O cell register CAS latency plus four cycles after the
  // READ issues: two through the pin stages, one into the command register, and one
  // because the pin clock lags clk_sdram by half a period.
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

  // one-hot state bits
  localparam int INIT_WAIT      = 0;
  localparam int INIT_PRECHARGE = 1;
  localparam int INIT_REFRESH   = 2;
  localparam int INIT_MODE      = 3;
  localparam int RUN            = 4;
  localparam int CLOSE          = 5;
  localparam int REFRESH_WAIT   = 6;
  localparam int REFRESH_DONE   = 7;
  localparam int STOPPED        = 8;
  localparam int HOLD           = 9;
  localparam int STATES         = 10;

  //--------------------------------------------------------------------------
  // resets

  // rst_n falls at any time, so it passes a synchronizer (halt) before anything here
  // sees it, and the ring side is reset an edge after halt rises. A command decided
  // before halt then still finds its ring or read position when it issues, and no
  // register that feeds a pin changes between two edges.
  logic rst_seen_n;
  logic ring_live = 1'b0;
  logic rst_ctrl_n;
  logic halt;
  logic halt_seen;
  logic halt_start;
  logic halt_started;

  sync_bit halt_sync (.clk, .rst_n(rst_power_n), .d(rst_n), .q(rst_seen_n));

  assign halt = !rst_seen_n;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      halt_seen    <= 1'b1;
      halt_started <= 1'b0;
      ring_live    <= 1'b0;
    end else begin
      halt_seen    <= halt;
      halt_started <= halt_start;
      ring_live    <= !halt;
    end

  assign halt_start = halt && !halt_seen;

  reset_copy u_rst_ctrl (.clk, .rst_n(ring_live), .rst_copy_n(rst_ctrl_n));

  //--------------------------------------------------------------------------
  // decision registers, one hot

  logic en_write_q, en_read_q, en_act_q, en_read_act_q, en_pre_q;
  logic en_close_q, en_read_close_q, en_init_pre_q;
  logic en_refresh_q, en_init_refresh_q, en_mode_q;
  logic en_stop_q, en_restart_q, en_discard_q;

  // transitions and readout steps decided with the commands
  logic close_exit_q;
  logic restart_q;
  logic take_start_q;

  logic issue_act;
  logic issue_pre_all;
  logic issue_refresh;
  logic take;
  logic decide;

  assign issue_act     = en_act_q || en_read_act_q;
  assign issue_pre_all = en_close_q || en_read_close_q || en_init_pre_q;
  assign issue_refresh = en_refresh_q || en_init_refresh_q;
  assign take          = en_write_q || en_stop_q || en_restart_q || en_discard_q;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) decide <= 1'b1;
    else              decide <= !decide;

  assign write_issue = en_write_q;

  typedef enum logic [2:0] { READ_IDLE, READ_DATA, READ_PUSH, READ_NEXT, READ_SETTLE } read_state;

  logic [STATES-1:0] state;
  read_state         reader;
  logic              start_pending;
  logic              refresh_due;

  //--------------------------------------------------------------------------
  // ring position

  logic [RING_LOG2-1:0] write_position;
  logic [1:0]           write_bank;
  logic [ROW_BITS-1:0]  write_row;
  logic [1:0]           next_bank;
  logic [ROW_BITS-1:0]  next_row;
  logic [ROW_BITS-1:0]  row_after;

  assign write_bank = write_position[8:7];
  assign write_row  = write_position[RING_LOG2-1:9];
  assign next_bank  = write_bank + 1'b1;
  assign next_row   = write_bank == 2'd3 ? row_after : write_row;

  always_ff @(posedge clk) row_after <= write_row + 1'b1;

  logic [RING_LOG2-1:0] read_position;
  logic [1:0]           read_bank;
  logic [ROW_BITS-1:0]  read_row;

  assign read_bank = read_position[8:7];
  assign read_row  = read_position[RING_LOG2-1:9];

  //--------------------------------------------------------------------------
  // bank state and timers

  // Ages count cycles since a command issued and saturate at 15. Each ok flag is
  // registered from the age's next value and already allows for the cycle between
  // decision and issue, so a flag read by a decision is the rule at the issue.
  logic [3:0]          bank_open;
  logic [ROW_BITS-1:0] bank_row [4];
  logic [3:0]          act_age  [4];
  logic [3:0]          pre_age  [4];
  logic [1:0]          recover  [4];
  logic [3:0]          act_any_age;
  logic [3:0]          refresh_age;
  logic [3:0]          ras_ok;
  logic [3:0]          rcd_ok;
  logic [3:0]          pre_ok;
  logic [3:0]          wr_ok;
  logic                rrd_ok;
  logic                rfc_ok;
  logic [1:0]          burst_wait;
  logic                burst_ok;

  // the plan of the cycle a command is decided, for its issue
  logic [3:0]          maint_select;
  logic [1:0]          maint_bank;
  logic [ROW_BITS-1:0] maint_row;
  logic [ROW_BITS-1:0] act_row;
  logic [3:0]          act_hit;
  logic [3:0]          pre_hit;
  logic [3:0]          write_hit;

  function automatic logic [3:0] older(input logic [3:0] age);
    return age == 4'hF ? age : age + 1'b1;
  endfunction

  assign act_row    = en_act_q ? maint_row : read_row;
  assign maint_bank = {maint_select[3] || maint_select[2], maint_select[3] || maint_select[1]};

  always_comb
    for (int b = 0; b < 4; b++) begin
      act_hit[b]   = (en_act_q && maint_select[b]) || (en_read_act_q && read_bank == 2'(b));
      pre_hit[b]   = issue_pre_all || (en_pre_q && maint_select[b]);
      write_hit[b] = en_write_q && write_bank == 2'(b);
    end

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      bank_open   <= '0;
      act_any_age <= 4'hF;
      refresh_age <= 4'hF;
      rrd_ok      <= 1'b1;
      rfc_ok      <= 1'b1;
      burst_wait  <= '0;
      burst_ok    <= 1'b1;
      ras_ok      <= '1;
      rcd_ok      <= '1;
      pre_ok      <= '1;
      wr_ok       <= '1;
      for (int b = 0; b < 4; b++) begin
        bank_row[b] <= '0;
        act_age[b]  <= 4'hF;
        pre_age[b]  <= 4'hF;
        recover[b]  <= '0;
      end
    end else begin
      act_any_age <= issue_act ? 4'd1 : older(act_any_age);
      refresh_age <= issue_refresh ? 4'd1 : older(refresh_age);
      rrd_ok      <= issue_act ? 1 >= T_RRD - 1 : older(act_any_age) >= 4'(T_RRD - 1);
      rfc_ok      <= issue_refresh ? 1 >= T_RFC - 1 : older(refresh_age) >= 4'(T_RFC - 1);

      // A command's own bank flags are worked out from its one-hot hit, so they wait
      // for no comparison of bank numbers.
      for (int b = 0; b < 4; b++) begin
        act_age[b] <= act_hit[b] ? 4'd1 : older(act_age[b]);
        pre_age[b] <= pre_hit[b] ? 4'd1 : older(pre_age[b]);
        ras_ok[b]  <= act_hit[b] ? 1 >= T_RAS - 1 : older(act_age[b]) >= 4'(T_RAS - 1);
        rcd_ok[b]  <= act_hit[b] ? 1 >= T_RCD - 2 : older(act_age[b]) >= 4'(T_RCD - 2);
        pre_ok[b]  <= pre_hit[b] ? 1 >= T_RP - 1  : older(pre_age[b]) >= 4'(T_RP - 1);

        // A PRECHARGE decided in the cycle after this count reaches zero issues
        // T_WR after the burst's last word.
        if (write_hit[b]) begin
          recover[b] <= 2'(BURST + T_WR - 3);
          wr_ok[b]   <= BURST + T_WR - 3 == 0;
        end else begin
          recover[b] <= recover[b] != '0 ? recover[b] - 1'b1 : '0;
          wr_ok[b]   <= recover[b] <= 2'd1;
        end
      end

      burst_wait <= en_write_q ? 2'(BURST - 2) : burst_wait != '0 ? burst_wait - 1'b1 : '0;
      burst_ok   <= en_write_q ? BURST == 2 : burst_wait <= 2'd1;

      for (int b = 0; b < 4; b++) begin
        if (act_hit[b]) begin
          bank_open[b] <= 1'b1;
          bank_row[b]  <= act_row;
        end
        if (pre_hit[b]) bank_open[b] <= 1'b0;
      end

      // Every bank counts as open until the PRECHARGE ALL that a reset starts. With
      // the clock running every command reaches the SDRAM, but when PLL0 stops the
      // clock within the 4 ns between a clk_sdram edge and the SDRAM's, the command
      // then in the last pin register is never seen.
      if (halt_start) bank_open <= '1;
    end

  //--------------------------------------------------------------------------
  // refresh timer, running from the end of the first initialization

  logic [$clog2(REFRESH_CYCLES)-1:0] refresh_timer;
  logic                              refresh_last;
  logic                              timer_on;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      refresh_timer <= '0;
      refresh_last  <= 1'b0;
      refresh_due   <= 1'b0;
    end else begin
      if (timer_on) begin
        refresh_timer <= refresh_last ? '0 : refresh_timer + 1'b1;
        refresh_last  <= refresh_timer == ($clog2(REFRESH_CYCLES))'(REFRESH_CYCLES - 2);
        if (refresh_last) refresh_due <= 1'b1;
      end
      if (en_refresh_q) refresh_due <= 1'b0;
    end

  //--------------------------------------------------------------------------
  // registered row tests and the write side's plan

  // Each bank's row is compared with the write and read rows into registers, and the
  // row tests and the plan are registered from those, so both are two cycles
  // behind a bank's row and one behind its open flag. A WRITE is decided three cycles
  // after the WRITE before it, by when its row test has seen that WRITE's position.
  // The plan waits three cycles after the position enters a new row or restarts, and
  // the reader two after its position moves; within a row the banks the plan works on
  // do not change. A plan that has not seen the last commands is checked again
  // against the bank's open flag and timers when it is decided: it can only propose a
  // PRECHARGE of a bank opened in the last two cycles, which tRAS holds back, and a
  // bank that passes the row test is closed only by CLOSE.
  logic [1:0]          position_settle;
  logic                position_stable;
  logic                row_change;
  logic [3:0]          row_is_write;
  logic                row_is_after;
  logic [3:0]          row_is_read;
  logic                write_row_open;
  logic                read_row_open;
  logic                read_rcd_done;
  logic [3:0]          plan_act;
  logic [3:0]          plan_pre;
  logic                plan_next_row;
  logic [ROW_BITS-1:0] plan_write_row;
  logic [ROW_BITS-1:0] plan_row_after;

  assign row_change = en_write_q && write_position[6:0] == '1;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      position_settle <= '1;
      position_stable <= 1'b0;
    end else begin
      position_settle <= {position_settle[0], row_change || restart_q};
      position_stable <= !(row_change || restart_q) && position_settle == '0;
    end

  // The next bank's row is the write row but for bank 0, whose next row is the row
  // after, so only bank 0 is compared with that.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      row_is_write[b] <= bank_row[b] == write_row;
      row_is_read[b]  <= bank_row[b] == read_row;
    end
    row_is_after <= bank_row[0] == row_after;
  end

  // banks open at the row they hold as the write bank and as the next bank
  logic [3:0] good_write;
  logic [3:0] good_next;

  always_comb
    for (int b = 0; b < 4; b++) begin
      good_write[b] = bank_open[b] && row_is_write[b];
      good_next[b]  = bank_open[b] && (b == 0 ? row_is_after : row_is_write[b]);
    end

  // The plan opens the write row and then the next row, and closes the rest, in that
  // order. It is worked out for each bank from the bank's place after the write bank
  // (0 to 3), and kept one hot, so a decision tests its bank's flags with an AND-OR
  // rather than a multiplexer on the bank number. Of two banks to close, the higher
  // numbered goes first.
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      write_row_open <= 1'b0;
      read_row_open  <= 1'b0;
      read_rcd_done  <= 1'b0;
      plan_act       <= '0;
      plan_pre       <= '0;
      plan_next_row  <= 1'b0;
    end else begin
      write_row_open <= good_write[write_bank] && rcd_ok[write_bank];
      read_row_open  <= bank_open[read_bank] && row_is_read[read_bank];
      read_rcd_done  <= rcd_ok[read_bank];
      plan_next_row  <= good_write[write_bank] && !bank_open[next_bank];

      for (int b = 0; b < 4; b++) begin
        logic own, second, third, fourth;

        own    = write_bank == 2'(b);
        second = write_bank == 2'(b + 3);
        third  = write_bank == 2'(b + 2);
        fourth = write_bank == 2'(b + 1);

        plan_act[b] <= !bank_open[b] && (own || (second && good_write[(b + 3) % 4]));
        plan_pre[b] <= bank_open[b] &&
                       ((own && !row_is_write[b]) ||
                        (second && good_write[(b + 3) % 4] && !good_next[b]) ||
                        (third && good_write[(b + 2) % 4] && good_next[(b + 3) % 4] &&
                         (b == 3 || !bank_open[(b + 1) % 4])) ||
                        (fourth && good_write[(b + 1) % 4] && good_next[(b + 2) % 4] &&
                         (b != 0 || !bank_open[(b + 3) % 4])));
      end
    end

  always_ff @(posedge clk) begin
    plan_write_row <= write_row;
    plan_row_after <= next_row;
  end

  always_ff @(posedge clk) begin
    maint_select <= plan_act | plan_pre;
    maint_row    <= plan_next_row ? plan_row_after : plan_write_row;
  end

  //--------------------------------------------------------------------------
  // FIFO head

  // The head is popped a cycle after it is taken. The take goes to the FIFO as the
  // request for that pop (POP_AHEAD), and the FIFO registers it beside its RAM, so the
  // head word's address is worked out a cycle early. The engine keeps its own copy
  // (take_q) for the head flags, and both flops are kept, because synthesis merges two
  // equal flops into one, which then sits halfway. The head flags are registered from
  // the FIFO's valid flag and marker bits and leave out a head taken in the last two
  // cycles, whose pop has not yet reached the FIFO's registered valid flag.
  logic       take_q;
  logic       head_ready;
  logic       head_stop;
  logic       head_restart;
  logic       head_record;

  (* keep *)
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) take_q <= 1'b0;
    else             take_q <= take;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      head_ready   <= 1'b0;
      head_stop    <= 1'b0;
      head_restart <= 1'b0;
      head_record  <= 1'b0;
    end else begin
      logic fresh;

      fresh         = in_valid && !take && !take_q;
      head_ready   <= fresh;
      head_stop    <= fresh && in_marker[0];
      head_restart <= fresh && in_marker[1];
      head_record  <= fresh && in_marker == 2'b00;
    end

  assign in_ready = take;

  //--------------------------------------------------------------------------
  // state

  // The state is one hot, and every transition is a state bit ANDed with registered
  // flags: the decision registers, the wait counters' zero flags, refresh_due and
  // halt. A transition that follows a decision happens in its issue cycle, so the
  // next decision sees it. A reset moves the state to CLOSE (halt_start), and a CLOSE
  // exit decided in that cycle is dropped, because it was decided before every bank
  // counted as open.
  logic [STATES-1:0] resume_state;
  logic              close_for_refresh;
  logic              mode_sent;
  logic              initialized;
  logic [2:0]        wait_count;
  logic              wait_zero;
  logic [3:0]        refresh_count;
  logic              init_last;
  logic [$clog2(INIT_CYCLES+1)-1:0] powerup_count;
  logic              powerup_done;

  logic force_init;
  logic go_on;
  logic wait_done;
  logic mode_done;
  logic run_stop;
  logic run_refresh;
  logic stop_refresh;
  logic hold_refresh;
  logic hold_end;
  logic close_done;
  logic refresh_sent;
  logic refresh_done;
  logic init_pre_sent;
  logic init_refresh_sent;
  logic restart_seen;
  logic resume_go;
  logic [STATES-1:0] state_next;

  assign force_init = halt && !initialized;
  assign go_on      = !halt_started;

  assign wait_done         = state[INIT_WAIT] && powerup_done;
  assign init_pre_sent     = state[INIT_PRECHARGE] && en_init_pre_q;
  assign init_refresh_sent = state[INIT_REFRESH] && en_init_refresh_q;
  assign mode_done         = state[INIT_MODE] && mode_sent && wait_zero;
  assign run_stop          = state[RUN] && en_stop_q;
  assign run_refresh       = state[RUN] && !en_stop_q && refresh_due;
  assign close_done        = state[CLOSE] && close_exit_q && go_on;
  assign refresh_sent      = state[REFRESH_WAIT] && en_refresh_q;
  assign refresh_done      = state[REFRESH_DONE] && wait_zero;
  assign restart_seen      = state[STOPPED] && restart_q;
  assign stop_refresh      = state[STOPPED] && !restart_q && refresh_due &&
                             reader != READ_DATA && !en_read_q;
  assign hold_refresh      = state[HOLD] && refresh_due;
  assign hold_end          = state[HOLD] && !refresh_due && !halt;
  assign resume_go         = (close_done && !close_for_refresh) || refresh_done;

  always_comb begin
    state_next = '0;
    state_next[INIT_WAIT]      = state[INIT_WAIT] && !powerup_done;
    state_next[INIT_PRECHARGE] = (state[INIT_PRECHARGE] && !init_pre_sent) || wait_done ||
                                 hold_end;
    state_next[INIT_REFRESH]   = (state[INIT_REFRESH] && !(init_refresh_sent && init_last)) ||
                                 init_pre_sent;
    state_next[INIT_MODE]      = (state[INIT_MODE] && !mode_done) ||
                                 (init_refresh_sent && init_last);
    state_next[RUN]            = (state[RUN] && !run_stop && !run_refresh) || mode_done ||
                                 restart_seen || (resume_go && resume_state[RUN]);
    state_next[CLOSE]          = (state[CLOSE] && !close_done) || run_stop || run_refresh ||
                                 stop_refresh || hold_refresh;
    state_next[REFRESH_WAIT]   = (state[REFRESH_WAIT] && !refresh_sent) ||
                                 (close_done && close_for_refresh);
    state_next[REFRESH_DONE]   = (state[REFRESH_DONE] && !refresh_done) || refresh_sent;
    state_next[STOPPED]        = (state[STOPPED] && !restart_seen && !stop_refresh) ||
                                 (resume_go && resume_state[STOPPED]);
    state_next[HOLD]           = (state[HOLD] && !hold_refresh && !hold_end) ||
                                 (resume_go && resume_state[HOLD]);
  end

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      state             <= STATES'(1) << INIT_WAIT;
      resume_state      <= STATES'(1) << RUN;
      close_for_refresh <= 1'b0;
      powerup_count     <= ($clog2(INIT_CYCLES+1))'(INIT_CYCLES);
      powerup_done      <= INIT_CYCLES == 0;
      wait_count        <= '0;
      wait_zero         <= 1'b1;
      refresh_count     <= '0;
      init_last         <= 1'b0;
      mode_sent         <= 1'b0;
      initialized       <= 1'b0;
      timer_on          <= 1'b0;
    end else begin
      state <= state_next;

      if (powerup_count != '0) powerup_count <= powerup_count - 1'b1;
      powerup_done <= powerup_count <= 1;

      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      wait_zero <= wait_count <= 3'd1;

      init_last <= refresh_count == 4'(INIT_REFRESHES - 1);

      if (init_pre_sent) begin
        wait_count <= 3'(T_RP - 2);
        wait_zero  <= T_RP == 2;
      end

      if (init_refresh_sent) begin
        refresh_count <= refresh_count + 1'b1;
        wait_count    <= 3'(T_RFC - 2);
        wait_zero     <= 1'b0;
        if (init_last) timer_on <= 1'b1;
      end

      if (state[INIT_MODE] && en_mode_q) begin
        mode_sent   <= 1'b1;
        initialized <= 1'b1;
        wait_count  <= 3'(T_MRD - 2);
        wait_zero   <= T_MRD == 2;
      end

      if (refresh_sent) begin
        wait_count <= 3'(T_RFC - 3);
        wait_zero  <= 1'b0;
      end

      if (hold_end) begin
        refresh_count <= '0;
        mode_sent     <= 1'b0;
        wait_count    <= '0;
        wait_zero     <= 1'b1;
      end

      if (run_stop) begin
        resume_state      <= STATES'(1) << STOPPED;
        close_for_refresh <= refresh_due;
      end else if (run_refresh) begin
        resume_state      <= STATES'(1) << RUN;
        close_for_refresh <= 1'b1;
      end else if (stop_refresh) begin
        resume_state      <= STATES'(1) << STOPPED;
        close_for_refresh <= 1'b1;
      end else if (hold_refresh) begin
        resume_state      <= STATES'(1) << HOLD;
        close_for_refresh <= 1'b1;
      end

      // A reset of this domain alone: during the first initialization the power-up
      // wait starts again from the release, and after it every bank is closed and
      // refreshed at once, because a PLL0 unlock stops the clock with the reset and
      // the SDRAM has had no refresh while it was stopped. The refreshes go on until
      // the release.
      if (force_init) begin
        state         <= STATES'(1) << INIT_WAIT;
        powerup_count <= ($clog2(INIT_CYCLES+1))'(INIT_CYCLES);
        powerup_done  <= INIT_CYCLES == 0;
        wait_count    <= '0;
        wait_zero     <= 1'b1;
        refresh_count <= '0;
        mode_sent     <= 1'b0;
      end else if (halt_start) begin
        state             <= STATES'(1) << CLOSE;
        resume_state      <= STATES'(1) << HOLD;
        close_for_refresh <= 1'b1;
      end
    end

`ifndef SYNTHESIS
  bit state_reset = 1'b0;

  always @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) state_reset <= 1'b1;

  always @(posedge clk)
    if (state_reset && (state == '0 || (state & (state - 1'b1)) != '0))
      $error("sdram_engine: state %b is not one hot", state);
`endif

  //--------------------------------------------------------------------------
  // ring and status

  logic position_last;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      write_position <= '0;
      position_last  <= 1'b0;
      wrapped        <= 1'b0;
      stored         <= '0;
      ready          <= 1'b0;
      stopped        <= 1'b0;
    end else begin
      position_last <= write_position == '1;

      if (en_write_q) begin
        write_position <= write_position + 1'b1;
        if (position_last) wrapped <= 1'b1;
        if (stored[RING_LOG2] == 1'b0) stored <= stored + 1'b1;
      end

      if (restart_q) begin
        write_position <= '0;
        wrapped        <= 1'b0;
        stored         <= '0;
      end

      if (state[INIT_MODE] && mode_sent && wait_zero && !halt) ready <= 1'b1;

      if (restart_q)             stopped <= 1'b0;
      else if (state[STOPPED])   stopped <= 1'b1;
    end

  //--------------------------------------------------------------------------
  // readout engine

  logic [RING_LOG2+1:0] start_word;
  logic [1:0]           start_wait;
  logic                 streaming;
  logic [RING_LOG2+1:0] next_word;
  logic [3:0]           read_count;
  logic [31:0]          push_buffer [4];
  logic [1:0]           push_index;
  logic [1:0]           push_pick;
  logic [RING_LOG2:0]   read_left;
  logic                 read_in_ring;

  // The start of a readout stream is worked out in registers from the start word and
  // the ring's position, fill and wrap flag, which do not change while the capture is
  // stopped. The records left take two register stages, a subtract and then the
  // choice, and the start waits two cycles after a new start word for them.
  logic [RING_LOG2-1:0] start_position;
  logic [RING_LOG2:0]   start_left;
  logic [RING_LOG2+1:0] start_rest;

  // start_rest has a bit more than the count, which is set when the start lies past
  // the stored records
  always_ff @(posedge clk) begin
    start_position <= (wrapped ? write_position : '0) + start_word[RING_LOG2+1:2];
    start_rest     <= {1'b0, stored} - {2'b00, start_word[RING_LOG2+1:2]};
    start_left     <= start_rest[RING_LOG2+1] ? '0 : start_rest[RING_LOG2:0];
  end

  // records left as a flag a cycle behind read_left; the reader waits two cycles
  // (READ_NEXT, READ_SETTLE) after every change of its position before it looks
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) read_in_ring <= 1'b0;
    else             read_in_ring <= read_left != '0;

  // A new start word ends the stream, and so does a restart marker waiting while
  // stopped, since a host that stops reading leaves the reader waiting for room in the
  // readout FIFO and the restart needs the reader idle.
  logic read_abort;

  assign read_abort   = start_pending || (state[STOPPED] && head_restart);
  assign word_valid   = reader == READ_PUSH;
  assign word_address = next_word;
  assign word_data    = push_buffer[push_pick];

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
      end else if (take_start_q) begin
        start_pending <= 1'b0;
      end

      if (stream_start)           start_wait <= 2'd2;
      else if (start_wait != '0)  start_wait <= start_wait - 1'b1;

      if (take_start_q) begin
        streaming     <= 1'b1;
        next_word     <= start_word;
        read_position <= start_position;
        read_left     <= start_left;
      end else if (reader == READ_IDLE && streaming && !read_in_ring) begin
        streaming <= 1'b0;
      end

      if (restart_q) streaming <= 1'b0;

      case (reader)
        READ_IDLE:
          if (take_start_q) begin
            reader <= READ_NEXT;
          end else if (en_read_q) begin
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
          if (read_abort) begin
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

        READ_NEXT: reader <= READ_SETTLE;

        default: reader <= READ_IDLE;
      endcase
    end

  // A copy of push_index selects the word offered, so the reader's copy can sit by its
  // state and this one by the push buffer and its 32 multiplexers.
  (* keep *)
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n)
      push_pick <= '0;
    else if (reader == READ_DATA && read_count == 4'(READ_LATENCY + 4))
      push_pick <= next_word[1:0];
    else if (reader == READ_PUSH && !read_abort && word_ready)
      push_pick <= push_pick + 1'b1;

  // The read buffer sits in the data lanes beside the DQ balls. Its load enables are
  // decided two cycles ahead and registered again there, and the four words are
  // copied into the push buffer here a cycle after the last arrives.
  logic copy_now;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      capture_early <= '0;
      copy_now      <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++)
        capture_early[i] <= reader == READ_DATA && read_count == 4'(READ_LATENCY - 2 + i);
      copy_now <= reader == READ_DATA && read_count == 4'(READ_LATENCY + 3);
    end

  always_ff @(posedge clk)
    if (copy_now)
      for (int i = 0; i < 4; i++) push_buffer[i] <= read_words[32*i +: 32];

  //--------------------------------------------------------------------------
  // decision stage

  // Every term below is a register or an AND of a few, so a decision is a short AND-OR
  // of registered flags.
  logic slot;
  logic in_run;
  logic reader_free;
  logic marker_stop;
  logic head_busy;
  logic maintain;
  logic read_go;
  logic all_closable;
  logic act_plan_ok;
  logic pre_plan_ok;

  always_comb begin
    all_closable = 1'b1;
    act_plan_ok  = 1'b0;
    pre_plan_ok  = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b] && !(ras_ok[b] && wr_ok[b])) all_closable = 1'b0;
      if (plan_act[b] && !bank_open[b] && pre_ok[b]) act_plan_ok = 1'b1;
      if (plan_pre[b] && bank_open[b] && ras_ok[b] && wr_ok[b]) pre_plan_ok = 1'b1;
    end
  end

  assign slot        = decide && rfc_ok;
  assign in_run      = state[RUN] && !halt && !refresh_due;
  assign marker_stop = head_stop && burst_ok;
  assign head_busy   = marker_stop || head_restart || (head_record && burst_ok && write_row_open);
  assign maintain    = in_run && !head_busy && position_stable;

  // stopped: a new start, then stray FIFO entries, then the next record of the stream
  assign reader_free = state[STOPPED] && !halt && reader == READ_IDLE && !refresh_due;
  assign read_go     = reader_free && !start_pending && !head_ready && streaming && read_in_ring;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      en_write_q        <= 1'b0;
      en_read_q         <= 1'b0;
      en_act_q          <= 1'b0;
      en_read_act_q     <= 1'b0;
      en_pre_q          <= 1'b0;
      en_close_q        <= 1'b0;
      en_read_close_q   <= 1'b0;
      en_init_pre_q     <= 1'b0;
      en_refresh_q      <= 1'b0;
      en_init_refresh_q <= 1'b0;
      en_mode_q         <= 1'b0;
      en_stop_q         <= 1'b0;
      en_restart_q      <= 1'b0;
      en_discard_q      <= 1'b0;
      close_exit_q      <= 1'b0;
      restart_q         <= 1'b0;
      take_start_q      <= 1'b0;
    end else begin
      en_stop_q    <= slot && in_run && marker_stop;
      en_restart_q <= slot && in_run && !marker_stop && head_restart;
      en_write_q   <= slot && in_run && head_record && burst_ok && write_row_open;
      en_act_q     <= slot && maintain && act_plan_ok && rrd_ok;
      en_pre_q     <= slot && maintain && pre_plan_ok;

      // CLOSE ends once every open bank may be precharged, with a PRECHARGE ALL if
      // any is open
      en_close_q   <= slot && state[CLOSE] && bank_open != '0 && all_closable;
      close_exit_q <= slot && state[CLOSE] && all_closable;
      en_refresh_q <= slot && state[REFRESH_WAIT] && bank_open == '0 && pre_ok == '1;

      en_discard_q    <= slot && reader_free && !start_pending && head_ready;
      restart_q       <= slot && head_restart &&
                         ((in_run && !marker_stop) || (reader_free && !start_pending));
      take_start_q    <= slot && reader_free && start_pending && start_wait == '0;
      en_read_q       <= slot && read_go && read_row_open && read_rcd_done;
      en_read_close_q <= slot && read_go && !read_row_open && bank_open != '0 &&
                         all_closable;
      en_read_act_q   <= slot && read_go && !read_row_open && bank_open == '0 &&
                         pre_ok[read_bank] && rrd_ok;

      en_init_pre_q     <= slot && !halt && state[INIT_PRECHARGE] && wait_zero;
      en_init_refresh_q <= slot && !halt && state[INIT_REFRESH] && wait_zero;
      en_mode_q         <= slot && !halt && state[INIT_MODE] && wait_zero && !mode_sent;
    end

  //--------------------------------------------------------------------------
  // pin values

  logic        cke_next;
  logic [3:0]  cmd_next;
  logic [1:0]  ba_next;
  logic [12:0] a_next;
  logic        dqm_next;

  // The commands exclude each other, and each one's code has its zeros where NOP's
  // code has them, so ANDing the selected codes into NOP gives the command.
  always_comb begin
    cke_next = 1'b1;
    cmd_next = CMD_NOP & (en_write_q ? CMD_WRITE : 4'hF) & (en_read_q ? CMD_READ : 4'hF) &
               (issue_act ? CMD_ACTIVE : 4'hF) &
               (en_pre_q || issue_pre_all ? CMD_PRECHARGE : 4'hF) &
               (issue_refresh ? CMD_REFRESH : 4'hF) &
               (en_mode_q ? CMD_MODE : 4'hF);
    dqm_next = state[INIT_WAIT] || state[INIT_PRECHARGE] || state[INIT_REFRESH] ||
               state[INIT_MODE] || state[HOLD];

    ba_next = (en_write_q ? write_bank : '0) | (en_act_q || en_pre_q ? maint_bank : '0) |
              (en_read_q || en_read_act_q ? read_bank : '0);

    a_next = (en_write_q ? 13'({write_position[6:0], 2'b00}) : '0) |
             (en_read_q ? 13'({read_position[6:0], 2'b00}) : '0) |
             (en_act_q ? 13'(maint_row) : '0) |
             (en_read_act_q ? 13'(read_row) : '0) |
             (issue_pre_all ? 13'h0400 : '0) |
             (en_mode_q ? MODE : '0);
  end

  //--------------------------------------------------------------------------
  // pin registers

  // The balls lie on both sides and the bottom of the die, so every pin value passes
  // two fabric registers before its I/O cell register: the first beside the decisions
  // and the second beside the balls, with a whole cycle for the wire between them.
  logic        cke_early,  cke_stage;
  logic [3:0]  cmd_early,  cmd_stage;
  logic [1:0]  ba_early,   ba_stage;
  logic [12:0] a_early,    a_stage;
  logic        dqm_early,  dqm_stage;

  // CKE is reset by power-on only and first rises when halt falls, because an SDR
  // SDRAM must see CKE high with NOP or COMMAND INHIBIT from the start of the power-up
  // wait to the mode register load.
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      cke_early <= 1'b0;
      cke_stage <= 1'b0;
    end else begin
      if (!halt) cke_early <= cke_next;
      cke_stage <= cke_early;
    end

  // A reset of this domain does not clear the command and address stages: the commands
  // in them were counted by the bank side when they issued, so they go out on their
  // edges, and the pins then carry NOP until the bank side's next command.
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      cmd_early <= CMD_NOP;
      ba_early  <= '0;
      a_early   <= '0;
      cmd_stage <= CMD_NOP;
      ba_stage  <= '0;
      a_stage   <= '0;
    end else begin
      cmd_early <= cmd_next;
      ba_early  <= ba_next;
      a_early   <= a_next;
      cmd_stage <= cmd_early;
      ba_stage  <= ba_early;
      a_stage   <= a_early;
    end

  // DQM goes high with the ring side's reset and stays high through the reset, which
  // masks the rest of a burst that the reset cut short. The data lanes release DQ no
  // earlier than this edge (sdram_ctrl).
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      dqm_early <= 1'b1;
      dqm_stage <= 1'b1;
    end else begin
      dqm_early <= dqm_next;
      dqm_stage <= dqm_early;
    end

  (* syn_useioff *) logic        cke_q;
  (* syn_useioff *) logic [3:0]  cmd_q;
  (* syn_useioff *) logic [1:0]  ba_q;
  (* syn_useioff *) logic [12:0] a_q;
  (* syn_useioff *) logic [3:0]  dqm_q;

  // Pin registers with equal inputs would be merged into one fabric flop, so each
  // bit is kept apart.
  for (genvar i = 0; i < 4; i++) begin : command_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_power_n)
      if (!rst_power_n) cmd_q[i] <= 1'b1;
      else             cmd_q[i] <= cmd_stage[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_ctrl_n)
      if (!rst_ctrl_n) dqm_q[i] <= 1'b1;
      else        dqm_q[i] <= dqm_stage;
  end

  for (genvar i = 0; i < 2; i++) begin : bank_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_power_n)
      if (!rst_power_n) ba_q[i] <= 1'b0;
      else             ba_q[i] <= ba_stage[i];
  end

  for (genvar i = 0; i < 13; i++) begin : address_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_power_n)
      if (!rst_power_n) a_q[i] <= 1'b0;
      else             a_q[i] <= a_stage[i];
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) cke_q <= 1'b0;
    else              cke_q <= cke_stage;

  assign sdram_cke   = cke_q;
  assign sdram_cs_n  = cmd_q[3];
  assign sdram_ras_n = cmd_q[2];
  assign sdram_cas_n = cmd_q[1];
  assign sdram_we_n  = cmd_q[0];
  assign sdram_ba    = ba_q;
  assign sdram_a     = a_q;
  assign sdram_dqm   = dqm_q;

endmodule
