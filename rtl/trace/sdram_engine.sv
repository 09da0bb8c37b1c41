// SDRAM controller: command decisions, bank and refresh bookkeeping, ring position,
// readout engine and the command, address and mask pins
//
// Every command is decided a cycle before it is issued. The decision stage looks only
// at registers, chooses at most one command and loads it into a one-hot set of
// decision registers, and the next cycle issues it: the pin values are ANDed and ORed
// from those registers and the bank state is updated. Decisions are made every other
// cycle (decide), so the state a decision reads always shows the command before it; a
// burst takes four cycles, which leaves one decision between two WRITEs for an
// ACTIVE or a PRECHARGE.
//
// The bank state, timers, refresh and the pins run on the power-on reset. A reset of
// clk_sdram alone clears the ring, the FIFO handshake and the readout, and the bank
// side then closes every bank and keeps refreshing until the reset ends, after which
// it loads the mode register again without the power-up wait.
module sdram_engine #(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_power_n,

  // FIFO head: valid, marker bits {restart, stop}, and the pop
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

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE,
    RUN, CLOSE, REFRESH_WAIT, REFRESH_DONE, STOPPED, HOLD
  } ctrl_state;

  //--------------------------------------------------------------------------
  // resets

  // The ring side takes a copy of rst_n. The bank side sees rst_n through a
  // synchronizer (halt), because it keeps running through that reset.
  logic rst_ctrl_n;
  logic halt;
  logic halt_seen;
  logic halt_start;
  logic rst_pins_n;

  reset_copy u_rst_ctrl (.clk, .rst_n, .rst_copy_n(rst_ctrl_n));
  sync_bit   halt_sync  (.clk, .rst_n(rst_power_n), .d(!rst_n), .q(halt));

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) halt_seen <= 1'b0;
    else              halt_seen <= halt;

  assign halt_start = halt && !halt_seen;

  // The command and address stages are cleared as soon as rst_n falls, and are given
  // back to the bank side once it has seen the reset. PLL0 stops clk_sdram as it
  // resets this domain, and a command left in the pin stages would otherwise reach the
  // SDRAM a second time when the clock returns.
  assign rst_pins_n = rst_n | halt;

  //--------------------------------------------------------------------------
  // decision registers, one hot

  logic en_write_q, en_read_q, en_act_q, en_read_act_q, en_pre_q;
  logic en_close_q, en_read_close_q, en_init_pre_q;
  logic en_refresh_q, en_init_refresh_q, en_mode_q;
  logic en_stop_q, en_restart_q, en_discard_q;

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

  // decision stage terms and the plan, formed further down
  typedef enum logic [2:0] { READ_IDLE, READ_DATA, READ_PUSH, READ_NEXT, READ_SETTLE } read_state;

  read_state reader;
  logic      take_start;
  logic      start_pending;
  logic      stop_now;
  logic is_restart;
  logic is_stop;
  logic is_record;
  logic hold_off;
  logic in_run;
  logic burst_ok;
  logic marker_stop;
  logic marker_restart;
  logic write_cond;
  logic maintain;
  logic reader_free;
  logic read_go;
  logic all_closable;
  logic all_precharged;
  logic [3:0] act_ready;
  logic [3:0] pre_ready;

  logic                write_row_open;
  logic                read_row_open;
  logic                read_rcd_done;
  logic [2:0]          position_settle;
  logic                position_stable;
  logic                plan_act;
  logic                plan_pre;
  logic [1:0]          plan_bank;
  logic [ROW_BITS-1:0] plan_row;
  logic                restart_now;
  logic                row_change;
  logic [3:0]          row_is_write;
  logic [3:0]          row_is_next;
  logic [3:0]          row_is_read;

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

  logic [1:0]          maint_bank;
  logic [ROW_BITS-1:0] maint_row;
  logic [1:0]          command_bank;
  logic [ROW_BITS-1:0] act_row;

  function automatic logic [3:0] older(input logic [3:0] age);
    return age == 4'hF ? age : age + 1'b1;
  endfunction

  logic [RING_LOG2-1:0] read_position;
  logic [1:0]           read_bank;
  logic [ROW_BITS-1:0]  read_row;

  assign read_bank = read_position[8:7];
  assign read_row  = read_position[RING_LOG2-1:9];

  assign command_bank = en_write_q ? write_bank : en_act_q || en_pre_q ? maint_bank : read_bank;
  assign act_row      = en_act_q ? maint_row : read_row;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      bank_open   <= '0;
      act_any_age <= 4'hF;
      refresh_age <= 4'hF;
      rrd_ok      <= 1'b1;
      rfc_ok      <= 1'b1;
      burst_wait  <= '0;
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
      logic [3:0] act_next;
      logic [3:0] pre_next;
      logic [3:0] any_next;
      logic [3:0] refresh_next;
      logic [1:0] recover_next;

      any_next     = issue_act ? 4'd1 : older(act_any_age);
      refresh_next = issue_refresh ? 4'd1 : older(refresh_age);
      act_any_age <= any_next;
      refresh_age <= refresh_next;
      rrd_ok      <= any_next >= 4'(T_RRD - 1);
      rfc_ok      <= refresh_next >= 4'(T_RFC - 1);

      for (int b = 0; b < 4; b++) begin
        act_next     = issue_act && command_bank == 2'(b) ? 4'd1 : older(act_age[b]);
        pre_next     = issue_pre_all || (en_pre_q && command_bank == 2'(b)) ? 4'd1 :
                       older(pre_age[b]);
        // A PRECHARGE decided in the cycle after this count reaches zero issues
        // T_WR after the burst's last word.
        recover_next = en_write_q && write_bank == 2'(b) ? 2'(BURST + T_WR - 3) :
                       recover[b] != '0 ? recover[b] - 1'b1 : '0;
        act_age[b] <= act_next;
        pre_age[b] <= pre_next;
        recover[b] <= recover_next;
        ras_ok[b]  <= act_next >= 4'(T_RAS - 1);
        rcd_ok[b]  <= act_next >= 4'(T_RCD - 2);
        pre_ok[b]  <= pre_next >= 4'(T_RP - 1);
        wr_ok[b]   <= recover_next == '0;
      end

      burst_wait <= en_write_q ? 2'(BURST - 2) : burst_wait != '0 ? burst_wait - 1'b1 : '0;

      if (issue_act) begin
        bank_open[command_bank] <= 1'b1;
        bank_row[command_bank]  <= act_row;
      end
      if (en_pre_q)      bank_open[command_bank] <= 1'b0;
      if (issue_pre_all) bank_open <= '0;

      // A reset may have cut a PRECHARGE out of the pin stages, so every bank counts
      // as open until the PRECHARGE ALL that the reset starts.
      if (halt_start) bank_open <= '1;
    end

  //--------------------------------------------------------------------------
  // refresh timer, running from the end of the first initialization

  logic [$clog2(REFRESH_CYCLES)-1:0] refresh_timer;
  logic                              refresh_due;
  logic                              timer_on;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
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
      if (en_refresh_q) refresh_due <= 1'b0;
    end

  //--------------------------------------------------------------------------
  // registered row tests and the write side's plan

  // Each bank's row is compared with the write, next and read rows into registers,
  // and the row tests and the plan are registered from those, so both are two cycles
  // behind a bank's row and one behind its open flag. A WRITE is decided three cycles
  // after the WRITE before it, by when its row test has seen that WRITE's position.
  // The plan waits three cycles after the position enters a new row or restarts, and
  // the reader two after its position moves; within a row the banks the plan works on
  // do not change. A plan that has not seen the last commands is checked again
  // against the bank's open flag and timers when it is decided: it can only propose a
  // PRECHARGE of a bank opened in the last two cycles, which tRAS holds back, and a
  // bank that passes the row test is closed only by CLOSE.

  assign position_stable = position_settle == '0;
  assign row_change      = en_write_q && write_position[6:0] == '1;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) position_settle <= '1;
    else             position_settle <= {position_settle[1:0], row_change || restart_now};

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      row_is_write[b] <= bank_row[b] == write_row;
      row_is_next[b]  <= bank_row[b] == next_row;
      row_is_read[b]  <= bank_row[b] == read_row;
    end

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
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

      write_match = row_is_write[write_bank];
      next_match  = row_is_next[next_bank];

      write_row_open <= bank_open[write_bank] && write_match && rcd_ok[write_bank];
      read_row_open  <= bank_open[read_bank] && row_is_read[read_bank];
      read_rcd_done  <= rcd_ok[read_bank];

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

  // the plan of the cycle a command is decided, for its issue
  always_ff @(posedge clk) begin
    maint_bank <= plan_bank;
    maint_row  <= plan_row;
  end

  //--------------------------------------------------------------------------
  // FIFO head

  // The head is popped a cycle after it is taken, from a flop of its own that can sit
  // by the FIFO's read side. The registered copy of the head's valid flag shows the
  // next head two cycles after the pop, and is not looked at until then.
  logic       in_held;
  logic [1:0] in_head;
  logic       take_q;
  logic       take_qq;
  logic       take_pop;
  logic       head_ready;

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      take_q  <= 1'b0;
      take_qq <= 1'b0;
      in_held <= 1'b0;
    end else begin
      take_q  <= take;
      take_qq <= take_q;
      in_held <= in_valid;
    end

  (* keep *)
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) take_pop <= 1'b0;
    else             take_pop <= take;

  always_ff @(posedge clk) in_head <= in_marker;

  assign in_ready   = take_pop;
  assign head_ready = in_held && !take_q && !take_qq;

  //--------------------------------------------------------------------------
  // state

  ctrl_state   state;
  ctrl_state   resume_state;
  logic        close_for_refresh;
  logic        mode_sent;
  logic        initialized;
  logic [15:0] wait_count;
  logic        wait_zero;
  logic [3:0]  refresh_count;

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      state             <= INIT_WAIT;
      resume_state      <= RUN;
      close_for_refresh <= 1'b0;
      wait_count        <= 16'(INIT_CYCLES);
      wait_zero         <= INIT_CYCLES == 0;
      refresh_count     <= '0;
      mode_sent         <= 1'b0;
      initialized       <= 1'b0;
      timer_on          <= 1'b0;
    end else begin
      if (wait_count != '0) wait_count <= wait_count - 1'b1;
      wait_zero <= wait_count <= 16'd1;

      case (state)
        INIT_WAIT:
          if (wait_zero) state <= INIT_PRECHARGE;

        INIT_PRECHARGE:
          if (en_init_pre_q) begin
            state      <= INIT_REFRESH;
            wait_count <= 16'(T_RP - 2);
            wait_zero  <= T_RP == 2;
          end

        INIT_REFRESH:
          if (en_init_refresh_q) begin
            refresh_count <= refresh_count + 1'b1;
            wait_count    <= 16'(T_RFC - 2);
            wait_zero     <= 1'b0;
            if (refresh_count == 4'(INIT_REFRESHES - 1)) begin
              state    <= INIT_MODE;
              timer_on <= 1'b1;
            end
          end

        INIT_MODE:
          if (en_mode_q) begin
            mode_sent   <= 1'b1;
            initialized <= 1'b1;
            wait_count  <= 16'(T_MRD - 2);
            wait_zero   <= T_MRD == 2;
          end else if (mode_sent && wait_zero) begin
            state <= RUN;
          end

        RUN:
          if (stop_now) begin
            state             <= CLOSE;
            resume_state      <= STOPPED;
            close_for_refresh <= refresh_due;
          end else if (refresh_due) begin
            state             <= CLOSE;
            resume_state      <= RUN;
            close_for_refresh <= 1'b1;
          end

        CLOSE:
          if (!hold_off && (bank_open == '0 || all_closable)) begin
            if (close_for_refresh) state <= REFRESH_WAIT;
            else                   state <= resume_state;
          end

        REFRESH_WAIT:
          if (en_refresh_q) begin
            state      <= REFRESH_DONE;
            wait_count <= 16'(T_RFC - 3);
            wait_zero  <= 1'b0;
          end

        REFRESH_DONE:
          if (wait_zero) state <= resume_state;

        STOPPED:
          if (restart_now) begin
            state <= RUN;
          end else if (refresh_due && reader != READ_DATA && !en_read_q) begin
            state             <= CLOSE;
            resume_state      <= STOPPED;
            close_for_refresh <= 1'b1;
          end

        HOLD:
          if (refresh_due) begin
            state             <= CLOSE;
            resume_state      <= HOLD;
            close_for_refresh <= 1'b1;
          end else if (!halt) begin
            state         <= INIT_PRECHARGE;
            refresh_count <= '0;
            mode_sent     <= 1'b0;
            wait_count    <= '0;
            wait_zero     <= 1'b1;
          end

        default: state <= INIT_WAIT;
      endcase

      // A reset of this domain alone: during the first initialization the power-up
      // wait starts again from the release, and after it every bank is closed and
      // refreshed at once, since the reset may have cut a REFRESH out of the pin
      // stages, and the refreshes go on until the release.
      if (halt && !initialized) begin
        state         <= INIT_WAIT;
        wait_count    <= 16'(INIT_CYCLES);
        wait_zero     <= INIT_CYCLES == 0;
        refresh_count <= '0;
        mode_sent     <= 1'b0;
      end else if (halt_start) begin
        state             <= CLOSE;
        resume_state      <= HOLD;
        close_for_refresh <= 1'b1;
      end
    end

  //--------------------------------------------------------------------------
  // ring and status

  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) begin
      write_position <= '0;
      wrapped        <= 1'b0;
      stored         <= '0;
      ready          <= 1'b0;
      stopped        <= 1'b0;
    end else begin
      if (en_write_q) begin
        write_position <= write_position + 1'b1;
        if (write_position == '1) wrapped <= 1'b1;
        if (stored[RING_LOG2] == 1'b0) stored <= stored + 1'b1;
      end

      if (restart_now) begin
        write_position <= '0;
        wrapped        <= 1'b0;
        stored         <= '0;
      end

      if (state == INIT_MODE && mode_sent && wait_zero && !halt) ready <= 1'b1;

      if (restart_now)           stopped <= 1'b0;
      else if (state == STOPPED) stopped <= 1'b1;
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
  logic [RING_LOG2:0]   read_left;
  logic                 read_in_ring;

  // The start of a readout stream is worked out in registers from the start word and
  // the ring's position, fill and wrap flag, which do not change while the capture is
  // stopped; the start waits two cycles after a new start word for them.
  logic [RING_LOG2-1:0] start_position;
  logic [RING_LOG2:0]   start_left;

  always_ff @(posedge clk) begin
    logic [RING_LOG2:0] first;

    first          = {1'b0, start_word[RING_LOG2+1:2]};
    start_position <= (wrapped ? write_position : '0) + start_word[RING_LOG2+1:2];
    start_left     <= first < stored ? stored - first : '0;
  end

  // records left as a flag a cycle behind read_left; the reader waits two cycles
  // (READ_NEXT, READ_SETTLE) after every change of its position before it looks
  always_ff @(posedge clk or negedge rst_ctrl_n)
    if (!rst_ctrl_n) read_in_ring <= 1'b0;
    else             read_in_ring <= read_left != '0;

  assign word_valid   = reader == READ_PUSH;
  assign word_address = next_word;
  assign word_data    = push_buffer[push_index];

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

        READ_NEXT: reader <= READ_SETTLE;

        default: reader <= READ_IDLE;
      endcase
    end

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


  assign is_restart = in_head[1];
  assign is_stop    = in_head[0];
  assign is_record  = !is_restart && !is_stop;

  always_comb begin
    all_closable = 1'b1;
    for (int b = 0; b < 4; b++) begin
      act_ready[b] = !bank_open[b] && pre_ok[b];
      pre_ready[b] = bank_open[b] && ras_ok[b] && wr_ok[b];
      if (bank_open[b] && !(ras_ok[b] && wr_ok[b])) all_closable = 1'b0;
    end
  end

  assign all_precharged = pre_ok == '1;

  assign hold_off       = !decide || !rfc_ok;
  assign in_run         = state == RUN && !halt && !refresh_due;
  assign burst_ok       = burst_wait == '0;
  assign marker_stop    = head_ready && is_stop && burst_ok;
  assign marker_restart = head_ready && is_restart;
  assign write_cond     = head_ready && is_record && burst_ok && write_row_open;
  assign maintain       = in_run && !marker_stop && !marker_restart && !write_cond &&
                          position_stable;

  // stopped: a new start, then stray FIFO entries, then the next record of the stream
  assign reader_free = state == STOPPED && !halt && reader == READ_IDLE && !refresh_due;
  assign take_start  = reader_free && start_pending && start_wait == '0 && !hold_off;
  assign read_go     = reader_free && !start_pending && !head_ready && streaming && read_in_ring;

  assign stop_now    = en_stop_q;
  assign restart_now = en_restart_q || (en_discard_q && in_head[1]);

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
    end else begin
      en_stop_q    <= !hold_off && in_run && marker_stop;
      en_restart_q <= !hold_off && in_run && !marker_stop && marker_restart;
      en_write_q   <= !hold_off && in_run && write_cond;
      en_act_q     <= !hold_off && maintain && plan_act && act_ready[plan_bank] && rrd_ok;
      en_pre_q     <= !hold_off && maintain && plan_pre && pre_ready[plan_bank];

      en_close_q   <= !hold_off && state == CLOSE && bank_open != '0 && all_closable;
      en_refresh_q <= !hold_off && state == REFRESH_WAIT && bank_open == '0 &&
                      all_precharged;

      en_discard_q    <= !hold_off && reader_free && !start_pending && head_ready;
      en_read_q       <= !hold_off && read_go && read_row_open && read_rcd_done;
      en_read_close_q <= !hold_off && read_go && !read_row_open && bank_open != '0 &&
                         all_closable;
      en_read_act_q   <= !hold_off && read_go && !read_row_open && bank_open == '0 &&
                         act_ready[read_bank] && rrd_ok;

      en_init_pre_q     <= !hold_off && !halt && state == INIT_PRECHARGE && wait_zero;
      en_init_refresh_q <= !hold_off && !halt && state == INIT_REFRESH && wait_zero;
      en_mode_q         <= !hold_off && !halt && state == INIT_MODE && wait_zero && !mode_sent;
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
    dqm_next = state == INIT_WAIT || state == INIT_PRECHARGE || state == INIT_REFRESH ||
               state == INIT_MODE || state == HOLD;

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

  // CKE is reset by power-on only and first rises when rst_n is released, because an
  // SDR SDRAM must see CKE high with NOP or COMMAND INHIBIT from the start of the
  // power-up wait to the mode register load.
  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) begin
      cke_early <= 1'b0;
      cke_stage <= 1'b0;
    end else begin
      if (rst_n) cke_early <= cke_next;
      cke_stage <= cke_early;
    end

  always_ff @(posedge clk or negedge rst_pins_n)
    if (!rst_pins_n) begin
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

  // DQM goes high with rst_n and stays high through the reset, which masks the rest
  // of a burst that the reset cut short.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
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
    always_ff @(posedge clk or negedge rst_pins_n)
      if (!rst_pins_n) cmd_q[i] <= 1'b1;
      else             cmd_q[i] <= cmd_stage[i];

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) dqm_q[i] <= 1'b1;
      else        dqm_q[i] <= dqm_stage;
  end

  for (genvar i = 0; i < 2; i++) begin : bank_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_pins_n)
      if (!rst_pins_n) ba_q[i] <= 1'b0;
      else             ba_q[i] <= ba_stage[i];
  end

  for (genvar i = 0; i < 13; i++) begin : address_pin
    (* keep *)
    always_ff @(posedge clk or negedge rst_pins_n)
      if (!rst_pins_n) a_q[i] <= 1'b0;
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
