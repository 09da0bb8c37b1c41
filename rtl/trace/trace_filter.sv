// Trace filter, token budget and record FIFO of one port
//
// Events from the port core pass the kind, ID, range, data-mask and condition tests,
// which select from the port core's own range and mask results, and the
// token budget then decides whether a kept event is stored. The bucket gains the rate
// at the first event of every record, before that record's events are tested, and a
// port that has dropped a record stores nothing until the bucket is back at the resume
// level, when a gap record goes first. Stored records wait in a block RAM FIFO until
// the merge takes them; a record that finds the FIFO full is lost and an overflow gap
// record reports it. Link losses wait in a queue of two until the port core reports
// that the events received before the loss have passed and their record is written, and
// each loss stays open to the merge until its record has left the FIFO head. Every record
// carries the merge's count tag beside it in the FIFO: the tag of the time its event came,
// for a loss record the tag of the time its loss came.
module trace_filter
  import pod_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [1:0]                   port_index,

  // settings
  input  logic [4:0]                   kinds,
  input  logic [CONDITIONS-1:0]        conditions,
  input  logic [ID_W-1:0]              id_value,
  input  logic [ID_W-1:0]              id_mask,
  input  logic [RANGES-1:0]            range_select,
  input  logic [DATA_MASKS-1:0]        mask_select,
  input  logic [5:0]                   rate,
  input  logic [6:0]                   resume,

  // port core output
  input  logic                         out_valid,
  input  logic [CYCLE_W-1:0]           out_cycle,
  input  logic [CONDITIONS-1:0]        out_hit,
  input  logic [RANGES-1:0]            out_range_hits,
  input  logic [DATA_MASKS-1:0]        out_mask_hits,
  input  logic [2:0]                   out_kind,
  input  logic [ID_W-1:0]              out_id,
  input  logic [ADDR_W-1:0]            out_addr,
  input  logic [15:0]                  out_latency,
  input  logic [7:0]                   out_len,
  input  logic [2:0]                   out_size,
  input  logic [1:0]                   out_burst,
  input  logic [DATA_W-1:0]            out_data,
  input  logic [STRB_W-1:0]            out_strb,
  input  logic                         out_last,
  input  logic [1:0]                   out_resp,

  // link loss
  input  logic                         loss_valid,
  input  logic [CYCLE_W-1:0]           loss_last_good,
  input  logic [3:0]                   loss_reason,
  input  logic                         loss_drained,

  // capture end, for the drop count
  input  logic                         end_valid,
  input  logic [CYCLE_W-1:0]           end_cycle,

  // the merge's current count tag
  input  logic [COUNT_W-1:0]           count_now,

  // FIFO head
  output logic                         head_valid,
  output logic [127:0]                 head_record,
  output logic [COUNT_W-1:0]           head_count,
  input  logic                         head_pop,

  // a loss whose record the merge has not yet taken, and the newest such loss
  output logic                         loss_open,
  output logic [CYCLE_W-1:0]           loss_open_cycle,
  output logic [COUNT_W-1:0]           loss_open_count,

  output logic [31:0]                  dropped,
  output logic [31:0]                  overflows
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  localparam logic [2:0] KIND_GAP      = 3'd5;
  localparam logic [2:0] KIND_OVERFLOW = 3'd6;
  localparam logic [2:0] KIND_LOSS     = 3'd7;

  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  function automatic logic [127:0] pack_record(input logic [2:0] kind, input logic [1:0] port,
                                               input logic [CYCLE_W-1:0] cycle,
                                               input logic [ID_W-1:0] id,
                                               input logic [74:0] payload);
    return {payload, id, cycle, port, kind};
  endfunction

  //--------------------------------------------------------------------------
  // stage 1: registered event, kind, ID and condition tests, payload

  logic                  s1_valid;
  logic                  s1_event;
  logic                  s1_pass;
  logic [2:0]            s1_kind;
  logic [CYCLE_W-1:0]    s1_cycle;
  logic [ID_W-1:0]       s1_id;
  logic [74:0]           s1_payload;

  logic [74:0] payload;

  always_comb begin
    payload = '0;
    case (out_kind)
      EV_AW, EV_AR: payload[52:0] = {out_burst, out_size, out_len, out_addr};
      EV_W:         payload[72:0] = {out_last, out_strb, out_data};
      EV_R:         payload[66:0] = {out_last, out_resp, out_data};
      EV_B:         payload[17:0] = {out_latency, out_resp};
      default:      payload = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) s1_valid <= 1'b0;
    else        s1_valid <= out_valid && out_kind != EV_SYNC;

  always_ff @(posedge clk) begin
    s1_event   <= out_kind <= EV_AR;
    s1_pass    <= kinds[out_kind <= EV_AR ? out_kind : 3'd0] &&
                  ((out_id ^ id_value) & id_mask) == '0 &&
                  (conditions == '0 || (conditions & out_hit) != '0) &&
                  (range_select == '0 || (range_select & out_range_hits) != '0) &&
                  (mask_select == '0 || !(out_kind == EV_W || out_kind == EV_R) ||
                   (mask_select & out_mask_hits) != '0);
    s1_kind    <= out_kind;
    s1_cycle   <= out_cycle;
    s1_id      <= out_id;
    s1_payload <= payload;
  end

  // The count tag comes from the merge across the die and changes 16 to 32 core cycles
  // after a forgetting, long before the first record of a restarted count, which comes
  // more than 800 core cycles after the port's loss (Budgets, Link loss), so one copy
  // register is enough.
  logic [COUNT_W-1:0] count_here;

  always_ff @(posedge clk)
    count_here <= count_now;

  //--------------------------------------------------------------------------
  // stage 2: record boundary, capture end

  logic                  s2_valid;
  logic                  s2_keep;
  logic                  s2_new_record;
  logic                  s2_past_end;
  logic [2:0]            s2_kind;
  logic [CYCLE_W-1:0]    s2_cycle;
  logic [ID_W-1:0]       s2_id;
  logic [74:0]           s2_payload;

  // the last event before the one entering stage 2
  logic               seen;
  logic [CYCLE_W-1:0] last_cycle;
  logic [COUNT_W-1:0] last_count;
  logic [CYCLE_W-1:0] previous_cycle;
  logic               previous_valid;

  assign previous_valid = s2_valid || seen;
  assign previous_cycle = s2_valid ? s2_cycle : last_cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2_valid   <= 1'b0;
      seen       <= 1'b0;
      last_cycle <= '0;
      last_count <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s2_valid) begin
        seen       <= 1'b1;
        last_cycle <= s2_cycle;
        last_count <= count_here;
      end
    end

  always_ff @(posedge clk) begin
    s2_keep       <= s1_event && s1_pass;
    s2_new_record <= !previous_valid || s1_cycle != previous_cycle;
    s2_past_end   <= end_valid && earlier(end_cycle, s1_cycle);
    s2_kind       <= s1_kind;
    s2_cycle      <= s1_cycle;
    s2_id         <= s1_id;
    s2_payload    <= s1_payload;
  end

  //--------------------------------------------------------------------------
  // stage 3: token budget

  // The bucket is kept with its refilled value and the thresholds it is tested
  // against, all computed a cycle ahead from the next token count, so the decision
  // for an event is only a choice among registered values.
  logic [10:0]        tokens;
  logic [10:0]        refilled;
  logic               tokens_16;
  logic               refilled_16;
  logic               refilled_32;
  logic               refilled_resume;
  logic               dropping;
  logic [31:0]        episode;
  logic [CYCLE_W-1:0] first_dropped;

  // settings, registered
  logic [5:0]         rate_used;
  logic signed [12:0] limit_less_rate;
  logic signed [12:0] k16;
  logic signed [12:0] k32;
  logic signed [12:0] k_resume;
  logic               resume_reachable;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rate_used        <= '0;
      limit_less_rate  <= 13'sd1024;
      k16              <= 13'sd16;
      k32              <= 13'sd32;
      k_resume         <= 13'sd512;
      resume_reachable <= 1'b1;
    end else begin
      logic [5:0]  rate_now;
      logic [10:0] resume_now;

      rate_now   = rate > 6'd32 ? 6'd32 : rate;
      resume_now = {resume == '0 ? 7'd32 : resume, 4'd0};

      rate_used        <= rate_now;
      limit_less_rate  <= 13'sd1024 - 13'(rate_now);
      k16              <= 13'sd16 - 13'(rate_now);
      k32              <= 13'sd32 - 13'(rate_now);
      k_resume         <= 13'(resume_now) - 13'(rate_now);
      resume_reachable <= resume_now <= 11'd1024;
    end

  logic        push_gap;
  logic        push_event;
  logic        drop_event;
  logic [10:0] tokens_next;
  logic        dropping_next;

  logic [10:0] base;
  logic        base_16;
  logic        still_dropping;

  assign push_gap       = s2_valid && s2_new_record && dropping && refilled_resume;
  assign base           = push_gap ? {refilled[10:4] - 1'b1, refilled[3:0]} :
                          s2_valid && s2_new_record ? refilled : tokens;
  assign base_16        = push_gap ? refilled_32 :
                          s2_valid && s2_new_record ? refilled_16 : tokens_16;
  assign still_dropping = dropping && !push_gap;
  assign push_event     = s2_valid && s2_keep && !still_dropping && base_16;
  assign drop_event     = s2_valid && s2_keep && !push_event;
  assign tokens_next    = push_event ? {base[10:4] - 1'b1, base[3:0]} : base;
  assign dropping_next  = still_dropping || drop_event;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tokens          <= '0;
      refilled        <= '0;
      tokens_16       <= 1'b0;
      refilled_16     <= 1'b0;
      refilled_32     <= 1'b0;
      refilled_resume <= 1'b0;
    end else begin
      logic signed [12:0] next;

      next            = 13'(tokens_next);
      tokens          <= tokens_next;
      refilled        <= next > limit_less_rate ? 11'd1024 : tokens_next + 11'(rate_used);
      tokens_16       <= tokens_next[10:4] != '0;
      refilled_16     <= next >= k16;
      refilled_32     <= next >= k32;
      refilled_resume <= next >= k_resume && resume_reachable;
    end

  logic [127:0] gap_record;
  logic [127:0] event_record;

  assign gap_record   = pack_record(KIND_GAP, port_index, s2_cycle, '0,
                                    {3'd0, first_dropped, episode});
  assign event_record = pack_record(s2_kind, port_index, s2_cycle, s2_id, s2_payload);

  // Drops in cycles past a known capture end are not counted, like the model, which
  // stops its budget at the capture end.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dropping      <= 1'b0;
      episode       <= '0;
      first_dropped <= '0;
      dropped       <= '0;
    end else begin
      dropping <= dropping_next;

      if (drop_event) begin
        episode <= (push_gap ? 32'd0 : episode) + 1'b1;
        if (!dropping || push_gap) first_dropped <= s2_cycle;
      end else if (push_gap) begin
        episode <= '0;
      end

      if (drop_event && !s2_past_end) dropped <= dropped + 1'b1;
    end

  //--------------------------------------------------------------------------
  // write queue: a gap and its record can arrive together

  // A gap record needs a dropped record before the next one, and a dropped record
  // leaves a cycle without a push, so two entries are enough.
  logic [1:0]         q_valid;
  logic [1:0]         q_special;
  logic [127:0]       q_record [2];
  logic [COUNT_W-1:0] q_count [2];

  // link losses and the overflow gap, written when the queue is idle
  localparam int LOSSES = 2;

  logic [CYCLE_W-1:0]    loss_good [LOSSES];
  logic [3:0]            loss_why  [LOSSES];
  logic [COUNT_W-1:0]    loss_tag  [LOSSES];
  logic [1:0]            loss_count;
  logic [1:0]            loss_answered;
  // loss records in the RAM, its output register or the FIFO head
  logic [DEPTH_LOG2+1:0] loss_stored;
  logic                  loss_take;
  logic                  loss_drop;
  logic                  loss_answer;
  logic                  loss_leave;
  logic [CYCLE_W-1:0]    loss_cycle;
  logic [3:0]            loss_reason_next;

  logic               overflow_pending;
  logic [31:0]        overflow_count;
  logic [CYCLE_W-1:0] overflow_first;

  // RAM occupancy, with full and non-empty registered for the next cycle
  logic [DEPTH_LOG2-1:0] wr_pointer;
  logic [DEPTH_LOG2-1:0] rd_pointer;
  logic [DEPTH_LOG2:0]   ram_count;
  logic                  full;
  logic                  nonempty;

  logic queue_idle;
  logic insert_overflow;
  logic insert_loss;

  // Idle means no event in the budget stage, which a register tells without waiting
  // for the budget's decision. A loss record, like the overflow gap, waits for room in
  // the RAM rather than being lost.
  assign queue_idle      = q_valid == '0 && !s2_valid;
  assign insert_overflow = queue_idle && overflow_pending && !full;
  assign insert_loss     = queue_idle && !overflow_pending && !full && loss_answered != '0;

  // The queue holds the losses whose records are not yet written, entry 0 the oldest;
  // those below loss_answered have drained, and the rest wait for their loss_drained. A
  // loss_drained answers the oldest loss not yet answered, never one taken in the same
  // cycle. A written loss leaves the queue, and loss_stored counts it until its record
  // leaves the FIFO head, so the losses open at once are bounded only by the FIFO.
  assign loss_leave  = head_pop && head_record[2:0] == KIND_LOSS;
  assign loss_take   = loss_valid && (loss_count != 2'(LOSSES) || insert_loss);
  assign loss_drop   = loss_valid && !loss_take;
  assign loss_answer = loss_drained && loss_answered != loss_count;
  assign loss_cycle  = loss_good[0];
  assign loss_reason_next = loss_why[0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_count    <= '0;
      loss_answered <= '0;
      loss_stored   <= '0;
    end else begin
      loss_count    <= loss_count + 2'(loss_take) - 2'(insert_loss);
      loss_answered <= loss_answered + 2'(loss_answer) - 2'(insert_loss);
      loss_stored   <= loss_stored + (DEPTH_LOG2 + 2)'(insert_loss) - (DEPTH_LOG2 + 2)'(loss_leave);
    end

  always_ff @(posedge clk)
    for (int i = 0; i < LOSSES; i++)
      if (loss_take && 2'(i) == loss_count - 2'(insert_loss)) begin
        loss_good[i] <= loss_last_good;
        loss_why[i]  <= loss_reason;
        loss_tag[i]  <= count_here;
      end else if (insert_loss && i < LOSSES - 1) begin
        loss_good[i] <= loss_good[i < LOSSES - 1 ? i + 1 : i];
        loss_why[i]  <= loss_why[i < LOSSES - 1 ? i + 1 : i];
        loss_tag[i]  <= loss_tag[i < LOSSES - 1 ? i + 1 : i];
      end

  // The merge waits for an open loss of the capture only while the port's head register
  // is empty or holds a record before it, which comes no later than the oldest open loss
  // in the port's order, so the newest open loss is enough to compare.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_open_cycle <= '0;
      loss_open_count <= '0;
    end else if (loss_take) begin
      loss_open_cycle <= loss_last_good;
      loss_open_count <= count_here;
    end

  assign loss_open = loss_count != '0 || loss_stored != '0;

  logic [127:0]       special_record;
  logic [COUNT_W-1:0] special_count;

  assign special_count = insert_overflow ? last_count : loss_tag[0];

  assign special_record = insert_overflow
    ? pack_record(KIND_OVERFLOW, port_index, last_cycle, '0,
                  {3'd0, overflow_first, overflow_count})
    : pack_record(KIND_LOSS, port_index, loss_cycle, '0,
                  {31'd0, loss_reason_next, loss_cycle});

  // queue update: the head always leaves, then up to two entries join in the order
  // held entry, gap record, event record
  logic               q0_valid_next;
  logic               q1_valid_next;
  logic               q0_special_next;
  logic [127:0]       q0_record_next;
  logic [127:0]       q1_record_next;
  logic [COUNT_W-1:0] q0_count_next;

  logic insert;

  assign insert          = insert_overflow || insert_loss;
  assign q0_valid_next   = insert || q_valid[1] || push_gap || push_event;
  assign q1_valid_next   = !insert &&
                           ((q_valid[1] && (push_gap || push_event)) || (push_gap && push_event));
  assign q0_special_next = insert || (q_valid[1] && q_special[1]);
  assign q0_record_next  = insert ? special_record :
                           q_valid[1] ? q_record[1] : push_gap ? gap_record : event_record;
  assign q1_record_next  = q_valid[1] && push_gap ? gap_record : event_record;
  assign q0_count_next   = insert ? special_count : q_valid[1] ? q_count[1] : count_here;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      q_valid   <= '0;
      q_special <= '0;
    end else begin
      q_valid   <= {q1_valid_next, q0_valid_next};
      q_special <= {1'b0, q0_special_next};
    end

  always_ff @(posedge clk) begin
    q_record[0] <= q0_record_next;
    q_record[1] <= q1_record_next;
    q_count[0]  <= q0_count_next;
    q_count[1]  <= count_here;
  end

`ifndef SYNTHESIS
  // checks start once the filter has been reset, since the clock can run before the
  // reset reaches it
  bit was_reset = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) was_reset <= 1'b1;

  always @(posedge clk)
    if (was_reset && q_valid[1] && push_gap && push_event)
      $error("trace_filter: a third entry for the write queue");

  // A loss record is written in the first idle cycle after its drain. The port core
  // sends only the events received before the loss until it resumes, so no event of a
  // later cycle can overtake the record.
  always @(posedge clk)
    if (was_reset && loss_count != '0 && s2_valid && earlier(loss_cycle, s2_cycle))
      $error("trace_filter: an event of cycle %h ahead of the loss record of cycle %h",
             s2_cycle, loss_cycle);
`endif

  //--------------------------------------------------------------------------
  // FIFO write, overflow and loss bookkeeping

  logic [COUNT_W+127:0] memory [DEPTH];
  logic                 write;
  logic                 lose;

  assign write = q_valid[0] && (q_special[0] || (!overflow_pending && !full));
  assign lose  = q_valid[0] && !write;

  always_ff @(posedge clk)
    if (write) memory[wr_pointer] <= {q_count[0], q_record[0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wr_pointer       <= '0;
      overflow_pending <= 1'b0;
      overflow_count   <= '0;
      overflow_first   <= '0;
      overflows        <= '0;
    end else begin
      if (write) wr_pointer <= wr_pointer + 1'b1;

      if (insert_overflow) begin
        overflow_pending <= 1'b0;
        overflow_count   <= '0;
      end else if (lose) begin
        overflow_pending <= 1'b1;
        overflow_count   <= overflow_count + 1'b1;
        if (!overflow_pending) overflow_first <= q_record[0][5 +: CYCLE_W];
      end
      if (lose || loss_drop) overflows <= overflows + 32'(lose) + 32'(loss_drop);
    end

  //--------------------------------------------------------------------------
  // FIFO read: the RAM's output register, then the head register in fabric, so
  // the merge compares heads that leave a flop rather than the RAM

  logic [COUNT_W+127:0] ram_record;
  logic                 ram_valid;
  logic         ram_moves;
  logic         read;

  assign ram_moves = ram_valid && (!head_valid || head_pop);
  assign read      = nonempty && (!ram_valid || ram_moves);

  always_ff @(posedge clk)
    if (read) ram_record <= memory[rd_pointer];

  always_ff @(posedge clk)
    if (ram_moves) {head_count, head_record} <= ram_record;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      rd_pointer <= '0;
      ram_valid  <= 1'b0;
      head_valid <= 1'b0;
      ram_count  <= '0;
      full       <= 1'b0;
      nonempty   <= 1'b0;
    end else begin
      logic [DEPTH_LOG2:0] count_next;

      count_next = ram_count + (DEPTH_LOG2 + 1)'(write) - (DEPTH_LOG2 + 1)'(read);
      ram_count <= count_next;
      full      <= count_next == (DEPTH_LOG2 + 1)'(DEPTH);
      nonempty  <= count_next != '0;

      if (read) rd_pointer <= rd_pointer + 1'b1;

      if (read)           ram_valid <= 1'b1;
      else if (ram_moves) ram_valid <= 1'b0;

      if (ram_moves)     head_valid <= 1'b1;
      else if (head_pop) head_valid <= 1'b0;
    end

endmodule
