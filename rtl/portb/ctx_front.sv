// Front of the context pipeline: flush and resume, W discard, deficit, staging and replay.
// Events from the splitter enter stage C0 here, one a cycle. After a flush the front
// drops records until the balance entry, then discards the owed W beats and hands the
// deficit to the next AWs. A W beat that no queued write is waiting for is staged, and
// the staged beats are replayed right behind the AW that takes them, which is the only
// time the splitter is held.
module ctx_front
  import pod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // splitter
  input  logic                  ev_valid,
  output logic                  ev_take,
  input  logic [2:0]            ev_kind,
  input  logic                  ev_first,
  input  logic                  ev_end,
  input  logic [ID_W-1:0]       ev_id,
  input  logic [ADDR_W-1:0]     ev_addr,
  input  logic [7:0]            ev_len,
  input  logic [2:0]            ev_size,
  input  logic [1:0]            ev_burst,
  input  logic [USER_W-1:0]     ev_user,
  input  logic [DATA_W-1:0]     ev_data,
  input  logic [STRB_W-1:0]     ev_strb,
  input  logic                  ev_last,
  input  logic [1:0]            ev_resp,
  input  logic [CYCLE_W-1:0]    ev_cycle,
  input  logic [STAMP_W-1:0]    ev_stamp,
  input  logic                  ev_trigger,
  input  logic [3:0]            ev_sync_kind,
  input  logic [23:0]           ev_info,
  input  logic [7:0]            ev_aw_len,

  // flush causes
  input  logic                  flush_request,
  output logic                  flush_done,
  output logic                  loss_drained,
  output logic                  drained,
  input  logic                  host_flush,
  input  logic                  rx_overflow,
  input  logic                  kill,
  input  logic                  pipe_empty,
  input  logic [31:0]           settle,

  // stage C0
  output logic                  c0_valid,
  output logic [2:0]            c0_kind,
  output logic                  c0_read,
  output logic [ID_W-1:0]       c0_id,
  output logic [ADDR_W-1:0]     c0_addr,
  output logic [7:0]            c0_len,
  output logic [2:0]            c0_size,
  output logic [1:0]            c0_burst,
  output logic [USER_W-1:0]     c0_user,
  output logic [DATA_W-1:0]     c0_data,
  output logic [STRB_W-1:0]     c0_strb,
  output logic                  c0_last,
  output logic [1:0]            c0_resp,
  output logic [CYCLE_W-1:0]    c0_cycle,
  output logic [STAMP_W-1:0]    c0_stamp,
  output logic                  c0_end,
  output logic                  c0_trigger,
  output logic                  c0_first,
  output logic                  c0_work,
  output logic [7:0]            c0_start,
  output logic                  c0_queue,
  output logic                  c0_no_hits,
  output logic                  c0_dropped,
  output logic [8:0]            c0_count,

  // table walk and resume
  output logic                  walking,
  output logic [8:0]            walk_index,
  output logic                  running,
  output logic                  waiting,
  output logic                  resumed,
  output logic [CYCLE_W-1:0]    settle_end,

  // log requests and overflow count
  output logic                  log_request,
  output logic [3:0]            log_type,
  output logic [CYCLE_W-1:0]    log_cycle,
  output logic                  overflow_pulse
);

  localparam logic [1:0] RUN   = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] WALK  = 2'd2;
  localparam logic [1:0] WAIT  = 2'd3;

  logic [1:0]          mode;
  logic                answer_loss;
  logic                drain_loss;
  logic                resume_next;
  logic [23:0]         discard;
  logic [23:0]         deficit;
  logic                deficit_big;
  logic [16:0]         owed;
  logic [CYCLE_W-1:0]  last_cycle;

  // W staging
  logic [DATA_W+STRB_W:0] staging [STAGING];
  logic [3:0]             stage_head;
  logic [3:0]             stage_tail;
  logic [4:0]             staged;
  logic [DATA_W+STRB_W:0] stage_out;

  // replay of staged beats
  logic [4:0]          replays;
  logic                replay_end;
  logic                replay_trigger;
  logic [CYCLE_W-1:0]  replay_cycle;
  logic [STAMP_W-1:0]  replay_stamp;

  logic                replaying;
  logic                loss_start;
  logic                host_start;
  logic                flush_start;

  assign replaying   = replays != '0;
  assign loss_start  = flush_request && !answer_loss;
  assign host_start  = host_flush && !flush_request;
  assign flush_start = loss_start || host_flush || rx_overflow || kill;
  assign stage_out   = staging[stage_head];

  // W and AW decisions
  logic        is_w;
  logic        is_aw;
  logic        is_control;
  logic        w_discard;
  logic        w_queue;
  logic        w_stage;
  logic        w_overflow;
  logic        absorb_all;
  logic [7:0]  short;
  logic [8:0]  remaining;
  logic        replay_any;
  logic [4:0]  replay_count;
  logic [23:0] deficit_left;
  logic [23:0] balance_up;
  logic [23:0] balance_down;

  always_comb begin
    is_w       = ev_kind == EV_W;
    is_aw      = ev_kind == EV_AW;
    is_control = ev_kind == EV_SYNC;

    w_discard  = is_w && discard != '0;
    w_queue    = is_w && discard == '0 && owed != '0;
    w_overflow = is_w && discard == '0 && owed == '0 && staged == 5'(STAGING);
    w_stage    = is_w && discard == '0 && owed == '0 && staged != 5'(STAGING);

    // The AW length is taken straight from the record, and a deficit of 256 or more
    // is kept as a flag, so the absorption needs only 8-bit compares. A write that
    // does not absorb all its beats takes the whole deficit, and one that does leaves
    // deficit - len - 1, which is deficit + ~len.
    absorb_all   = deficit_big || deficit[7:0] > ev_aw_len;
    short        = ev_aw_len - deficit[7:0];
    remaining    = absorb_all ? '0 : 9'(short) + 9'd1;
    replay_any   = staged != '0 && !absorb_all;
    replay_count = 5'(short) >= staged || short[7:5] != '0 ? staged : 5'(short) + 5'd1;
    deficit_left = deficit + {16'hFFFF, ~ev_aw_len};

    balance_up   = ev_info;
    balance_down = -ev_info;
  end

  // Nothing of a popped record is left outside the pipeline: the splitter holds no
  // record and no staged beat is being replayed.
  assign drained = !ev_valid && !replaying;

  // the splitter is held only while staged beats are replayed
  assign ev_take = !(mode == RUN && replaying);

  always_ff @(posedge clk)
    if (mode == RUN && ev_valid && !replaying && w_stage && !flush_start)
      staging[stage_tail] <= {ev_last, ev_strb, ev_data};

  // mode, counts and resume
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode           <= DRAIN;
      answer_loss    <= 1'b0;
      drain_loss     <= 1'b0;
      flush_done     <= 1'b0;
      loss_drained   <= 1'b0;
      walk_index     <= '0;
      resume_next    <= 1'b0;
      resumed        <= 1'b0;
      discard        <= '0;
      deficit        <= '0;
      deficit_big    <= 1'b0;
      owed           <= '0;
      stage_head     <= '0;
      stage_tail     <= '0;
      staged         <= '0;
      replays        <= '0;
      log_request    <= 1'b0;
      log_type       <= '0;
      log_cycle      <= '0;
      last_cycle     <= '0;
      settle_end     <= '0;
      overflow_pulse <= 1'b0;
    end else begin
      flush_done     <= 1'b0;
      loss_drained   <= 1'b0;
      log_request    <= 1'b0;
      overflow_pulse <= 1'b0;

      if (flush_start) begin
        mode    <= DRAIN;
        replays <= '0;
        resumed <= 1'b0;
        // The link manager lowers flush_request only in the cycle after flush_done, so a
        // request seen in the flush_done cycle starts one more walk. That walk belongs
        // to the loss already answered and must not report a second drain.
        if (loss_start) begin
          answer_loss <= 1'b1;
          drain_loss  <= !flush_done;
        end
        if (host_start) begin
          log_request <= 1'b1;
          log_type    <= LOG_FLUSH;
          log_cycle   <= last_cycle;
        end else if (rx_overflow && !kill) begin
          log_request <= 1'b1;
          log_type    <= LOG_OVERFLOW;
          log_cycle   <= last_cycle;
        end
        if (rx_overflow && !kill) overflow_pulse <= 1'b1;
      end else
        case (mode)
          // The first walk after a loss request tells the port's consumers that every
          // event received before the loss has left; a walk restarted by a later cause
          // does not tell them again.
          DRAIN:
            if (pipe_empty) begin
              mode         <= WALK;
              walk_index   <= '0;
              loss_drained <= drain_loss;
              drain_loss   <= 1'b0;
            end

          WALK: begin
            walk_index <= walk_index + 1'b1;
            if (walk_index == '1) begin
              mode        <= WAIT;
              discard     <= '0;
              deficit     <= '0;
              deficit_big <= 1'b0;
              owed        <= '0;
              stage_head  <= '0;
              stage_tail  <= '0;
              staged      <= '0;
              resume_next <= 1'b0;
              if (answer_loss) begin
                flush_done  <= 1'b1;
                answer_loss <= 1'b0;
              end
            end
          end

          WAIT:
            if (ev_valid && is_control && ev_sync_kind == IDLE_KIND_BALANCE) begin
              mode        <= RUN;
              resume_next <= 1'b1;
              discard     <= ev_info[23] ? '0 : balance_up;
              deficit     <= ev_info[23] ? balance_down : '0;
              deficit_big <= ev_info[23] && balance_down[23:8] != '0;
            end

          default:
            if (replaying) begin
              replays    <= replays - 1'b1;
              owed       <= owed - 1'b1;
              stage_head <= stage_head + 1'b1;
              staged     <= staged - 1'b1;
            end else if (ev_valid) begin
              if (ev_first) begin
                last_cycle <= ev_cycle;
                if (resume_next) begin
                  resume_next <= 1'b0;
                  resumed     <= 1'b1;
                  settle_end  <= ev_cycle + CYCLE_W'(settle);
                  log_request <= 1'b1;
                  log_type    <= LOG_RESUME;
                  log_cycle   <= ev_cycle;
                end
              end
              if (w_discard) discard <= discard - 1'b1;
              if (w_queue) owed <= owed - 1'b1;
              if (w_stage) begin
                stage_tail <= stage_tail + 1'b1;
                staged     <= staged + 1'b1;
              end
              if (w_overflow) begin
                mode           <= DRAIN;
                resumed        <= 1'b0;
                log_request    <= 1'b1;
                log_type       <= LOG_OVERFLOW;
                log_cycle      <= ev_cycle;
                overflow_pulse <= 1'b1;
              end
              if (is_aw) begin
                deficit     <= absorb_all ? deficit_left : '0;
                deficit_big <= absorb_all && deficit_left[23:8] != '0;
                owed        <= owed + 17'(remaining);
                replays     <= replay_any ? replay_count : '0;
              end
            end
        endcase
    end

  always_ff @(posedge clk)
    if (mode == RUN && !replaying && ev_valid && is_aw) begin
      replay_end     <= ev_end;
      replay_trigger <= ev_trigger;
      replay_cycle   <= ev_cycle;
      replay_stamp   <= ev_stamp;
    end

  // stage C0
  logic enter;
  assign enter = mode == RUN && !flush_start && (replaying || (ev_valid && !w_overflow));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      c0_valid <= 1'b0;
    else
      c0_valid <= enter;

  always_ff @(posedge clk)
    if (replaying) begin
      c0_kind    <= EV_W;
      c0_read    <= 1'b0;
      c0_id      <= '0;
      c0_data    <= stage_out[DATA_W-1:0];
      c0_strb    <= stage_out[DATA_W +: STRB_W];
      c0_last    <= stage_out[DATA_W+STRB_W];
      c0_resp    <= '0;
      c0_cycle   <= replay_cycle;
      c0_stamp   <= replay_stamp;
      c0_end     <= replays == 5'd1 && replay_end;
      c0_trigger <= replays == 5'd1 && replay_trigger;
      c0_first   <= 1'b0;
      c0_work    <= 1'b1;
      c0_dropped <= 1'b0;
    end else begin
      // The staging pass of a W beat leaves as a NONE event, so history, latency and
      // trace skip it and record the beat once, when it is replayed.
      c0_kind    <= w_stage ? EV_NONE : ev_kind;
      c0_read    <= ev_kind == EV_R || ev_kind == EV_AR
                    || (is_control && ev_info[17]);
      c0_id      <= is_control ? ev_info[16:9] : ev_id;
      c0_addr    <= ev_addr;
      c0_len     <= ev_len;
      c0_size    <= ev_size;
      c0_burst   <= ev_burst;
      c0_user    <= ev_user;
      c0_data    <= ev_data;
      c0_strb    <= ev_strb;
      c0_last    <= ev_last;
      c0_resp    <= ev_resp;
      c0_cycle   <= ev_cycle;
      c0_stamp   <= ev_stamp;
      c0_end     <= ev_end && !(is_aw && replay_any);
      c0_trigger <= ev_trigger && !(is_aw && replay_any);
      c0_first   <= ev_first;
      c0_work    <= is_control ? ev_sync_kind == IDLE_KIND_COUNT : !(is_w && !w_queue)
                    && ev_kind != EV_NONE;
      c0_start   <= deficit[7:0];
      c0_queue   <= !absorb_all;
      c0_no_hits <= is_aw && deficit != '0;
      c0_dropped <= w_discard;
      c0_count   <= ev_info[8:0];
    end

  assign walking = mode == WALK;
  assign running = mode == RUN;
  assign waiting = mode == WAIT;

endmodule
