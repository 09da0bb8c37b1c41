// Port core: event split, context pipeline front and tables, counters and log entries
module port_core
  import pod_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [1:0]                        port_index,

  // record FIFO read side
  input  logic                              rx_valid,
  output logic                              rx_pop,
  input  logic                              rx_control,
  input  logic [RECORD_W-1:0]               rx_payload,
  input  logic [CYCLE_W-1:0]                rx_cycle,
  input  logic [STAMP_W-1:0]                rx_stamp,
  input  logic [3:0]                        rx_kind,
  input  logic [23:0]                       rx_info,
  output logic                              rx_resync,
  input  logic                              rx_overflow,

  // flush
  input  logic                              flush_request,
  output logic                              flush_done,
  output logic                              loss_drained,
  output logic                              rx_drained,
  input  logic                              host_flush,
  input  logic                              rx_locked,
  output logic                              port_live,

  // settings
  input  logic [RANGES*RANGE_BITS-1:0]      ranges,
  input  logic [DATA_MASKS*MASK_BITS-1:0]   masks,
  input  logic [CONDITIONS*COND_BITS-1:0]   conds,
  input  logic [3:0]                        table_entry,
  input  logic [USER_W/4-1:0][CONDITIONS-1:0] table_words,
  input  logic                              table_write,
  input  logic                              table_hold,
  input  logic [31:0]                       settle,

  // output stream
  output logic                              out_valid,
  output logic                              out_end_of_cycle,
  output logic [CYCLE_W-1:0]                out_cycle,
  output logic [STAMP_W-1:0]                out_stamp,
  output logic                              out_trigger,
  output logic [CONDITIONS-1:0]             out_hit,
  output logic [2:0]                        out_kind,
  output logic                              out_write,
  output logic [ID_W-1:0]                   out_id,
  output logic [ADDR_W-1:0]                 out_addr,
  output logic [15:0]                       out_latency,
  output logic [1:0]                        out_anomaly,
  output logic [ADDR_W-1:0]                 out_txn_addr,
  output logic [7:0]                        out_len,
  output logic [2:0]                        out_size,
  output logic [1:0]                        out_burst,
  output logic [USER_W-1:0]                 out_user,
  output logic [DATA_W-1:0]                 out_data,
  output logic [STRB_W-1:0]                 out_strb,
  output logic                              out_last,
  output logic [1:0]                        out_resp,
  output logic                              out_completion,
  output logic                              out_eligible,
  output logic                              out_dropped,
  output logic [RANGES-1:0]                 out_range_hits,
  output logic [DATA_MASKS-1:0]             out_mask_hits,

  // status and counters
  output logic                              resynchronizing,
  output logic                              settling,
  output logic                              all_synced,
  output logic                              user_holding,
  output logic [31:0]                       records,
  output logic [31:0]                       overflows,
  output logic [31:0]                       untracked,
  output logic [31:0]                       anomalies,
  output logic [31:0]                       hits,
  output logic [31:0]                       outstanding,

  // log write port
  output logic                              log_valid,
  output logic [LOG_W-1:0]                  log_entry,
  input  logic                              log_ready
);

  // splitter
  logic                 ev_valid, ev_take, ev_first, ev_end, ev_last, ev_trigger;
  logic [2:0]           ev_kind;
  logic [ID_W-1:0]      ev_id;
  logic [ADDR_W-1:0]    ev_addr;
  logic [7:0]           ev_len;
  logic [2:0]           ev_size;
  logic [1:0]           ev_burst, ev_resp;
  logic [USER_W-1:0]    ev_user;
  logic [DATA_W-1:0]    ev_data;
  logic [STRB_W-1:0]    ev_strb;
  logic [CYCLE_W-1:0]   ev_cycle;
  logic [STAMP_W-1:0]   ev_stamp;
  logic [3:0]           ev_sync_kind;
  logic [23:0]          ev_info;
  logic [7:0]           ev_aw_len;

  event_split u_split (
    .clk, .rst_n,
    .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind, .rx_info,
    .ev_valid, .ev_take, .ev_kind, .ev_first, .ev_end, .ev_id, .ev_addr, .ev_len, .ev_size,
    .ev_burst, .ev_user, .ev_data, .ev_strb, .ev_last, .ev_resp, .ev_cycle, .ev_stamp,
    .ev_trigger, .ev_sync_kind, .ev_info, .ev_aw_len
  );

  // front
  logic                 c0_valid, c0_read, c0_last, c0_end, c0_trigger, c0_first, c0_work;
  logic                 c0_queue, c0_no_hits, c0_dropped;
  logic [2:0]           c0_kind, c0_size;
  logic [ID_W-1:0]      c0_id;
  logic [ADDR_W-1:0]    c0_addr;
  logic [7:0]           c0_len, c0_start;
  logic [1:0]           c0_burst, c0_resp;
  logic [USER_W-1:0]    c0_user;
  logic [DATA_W-1:0]    c0_data;
  logic [STRB_W-1:0]    c0_strb;
  logic [CYCLE_W-1:0]   c0_cycle;
  logic [STAMP_W-1:0]   c0_stamp;
  logic [8:0]           c0_count;

  logic                 kill, pipe_empty, walking, running, waiting, resumed, hits_enabled;
  logic [8:0]           walk_index;
  logic [CYCLE_W-1:0]   settle_end;
  logic                 front_log, pipe_log, front_overflow;
  logic [3:0]           front_log_type, pipe_log_type;
  logic [CYCLE_W-1:0]   front_log_cycle, pipe_log_cycle;
  logic [8:0]           outstanding_writes, outstanding_reads;
  logic                 out_untracked;

  ctx_front u_front (
    .clk, .rst_n,
    .ev_valid, .ev_take, .ev_kind, .ev_first, .ev_end, .ev_id, .ev_addr, .ev_len, .ev_size,
    .ev_burst, .ev_user, .ev_data, .ev_strb, .ev_last, .ev_resp, .ev_cycle, .ev_stamp,
    .ev_trigger, .ev_sync_kind, .ev_info, .ev_aw_len,
    .flush_request, .flush_done, .loss_drained, .drained(rx_drained), .host_flush, .rx_overflow, .kill, .pipe_empty, .settle,
    .c0_valid, .c0_kind, .c0_read, .c0_id, .c0_addr, .c0_len, .c0_size, .c0_burst, .c0_user,
    .c0_data, .c0_strb, .c0_last, .c0_resp, .c0_cycle, .c0_stamp, .c0_end, .c0_trigger,
    .c0_first, .c0_work, .c0_start, .c0_queue, .c0_no_hits, .c0_dropped, .c0_count,
    .walking, .walk_index, .running, .waiting, .resumed, .settle_end,
    .log_request(front_log), .log_type(front_log_type), .log_cycle(front_log_cycle),
    .overflow_pulse(front_overflow)
  );

  ctx_pipeline u_pipe (
    .clk, .rst_n,
    .c0_valid, .c0_kind, .c0_read, .c0_id, .c0_addr, .c0_len, .c0_size, .c0_burst, .c0_user,
    .c0_data, .c0_strb, .c0_last, .c0_resp, .c0_cycle, .c0_stamp, .c0_end, .c0_trigger,
    .c0_first, .c0_work, .c0_start, .c0_queue, .c0_no_hits, .c0_dropped, .c0_count,
    .walking, .walk_index, .resumed, .settle_end,
    .kill, .pipe_empty, .all_synced, .hits_enabled, .outstanding_writes, .outstanding_reads,
    .log_request(pipe_log), .log_type(pipe_log_type), .log_cycle(pipe_log_cycle),
    .ranges, .masks, .conds, .table_entry, .table_words, .table_write, .table_hold,
    .user_holding,
    .out_valid, .out_end_of_cycle, .out_cycle, .out_stamp, .out_trigger, .out_hit, .out_kind,
    .out_write, .out_id, .out_addr, .out_latency, .out_anomaly, .out_txn_addr, .out_len,
    .out_size, .out_burst, .out_user, .out_data, .out_strb, .out_last, .out_resp,
    .out_completion, .out_eligible, .out_dropped, .out_untracked,
    .out_range_hits, .out_mask_hits
  );

  // The resync level crosses into the link clock, so it leaves from a register.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rx_resync <= 1'b0;
    else        rx_resync <= waiting || (running && !all_synced);

  // status
  assign resynchronizing = !running || !all_synced;

  // Live set. After a link loss the port stays live until the records it received
  // before the loss have left the pipeline, and 4 cycles more, so that its last cycle
  // summaries are queued at the sequencer while it still waits for this port.
  logic       loss_live;
  logic [2:0] drained_delay;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_live     <= 1'b0;
      drained_delay <= '0;
    end else begin
      drained_delay <= {drained_delay[1:0], loss_drained};
      if (rx_locked)             loss_live <= !resynchronizing;
      else if (drained_delay[2]) loss_live <= 1'b0;
    end

  assign port_live = rx_locked ? !resynchronizing : loss_live;

`ifndef SYNTHESIS
  // Drain bound of a link loss, counted from rx_lost, the cycle after the lock falls.
  // +drain_limit=N changes the bound so that a run can be made to fail on it.
  int   drain_limit;
  int   drain_age;
  int   drain_longest;
  logic locked_q;

  initial begin
    drain_limit   = 70;
    drain_age     = -1;
    drain_longest = -1;
    locked_q      = 1'b0;
    void'($value$plusargs("drain_limit=%d", drain_limit));
  end

  always @(posedge clk) begin
    locked_q <= rx_locked;
    if (locked_q && !rx_locked) begin
      drain_age <= 0;
    end else if (drain_age >= 0) begin
      drain_age <= loss_drained ? -1 : drain_age + 1;
      if (loss_drained && drain_age > drain_longest) drain_longest <= drain_age;
      if (loss_drained && drain_age > drain_limit)
        $error("port_core %0d: loss drained %0d core cycles after rx_lost, bound %0d",
               port_index, drain_age, drain_limit);
    end
  end

  final
    if (drain_longest >= 0)
      $display("port_core %0d: longest loss drain %0d core cycles after rx_lost",
               port_index, drain_longest);
`endif
  assign settling        = running && resumed && !hits_enabled;
  assign outstanding     = {7'd0, outstanding_reads, 7'd0, outstanding_writes};

  // A staging overflow at the front in the cycle after an overflow at C2 belongs to
  // an event that the C2 overflow drops, so it is neither counted nor logged.
  logic front_log_kept;
  logic front_overflow_kept;

  assign front_log_kept      = front_log && !(pipe_log && pipe_log_type == LOG_OVERFLOW
                                              && front_log_type == LOG_OVERFLOW);
  assign front_overflow_kept = front_overflow && !(pipe_log && pipe_log_type == LOG_OVERFLOW);

  // counters
  logic [3:0] hit_count;

  always_comb begin
    hit_count = '0;
    for (int c = 0; c < CONDITIONS; c++)
      hit_count = hit_count + 4'(out_hit[c]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      records   <= '0;
      overflows <= '0;
      untracked <= '0;
      anomalies <= '0;
      hits      <= '0;
    end else begin
      if (rx_pop && !rx_control) records <= records + 1'b1;
      if (front_overflow_kept || (pipe_log && pipe_log_type == LOG_OVERFLOW))
        overflows <= overflows + 1'b1;
      if (out_valid && out_untracked) untracked <= untracked + 1'b1;
      if (out_valid && out_anomaly != '0) anomalies <= anomalies + 1'b1;
      if (out_valid) hits <= hits + 32'(hit_count);
    end

  // Log entries wait in a short queue. The pipeline and the front can each ask in
  // the same cycle, and the pipeline's entry is older, so it goes in first. A port
  // makes at most three entries per flush, so the queue never fills while the log
  // takes one entry in a few cycles, and an entry that finds it full is dropped.
  logic [43:0] log_queue [4];
  logic [2:0]  log_used;
  logic [1:0]  log_read, log_write;
  logic        log_take;
  logic        pipe_in, front_in;
  logic [2:0]  log_adds;

  assign log_take  = log_valid && log_ready;
  assign pipe_in   = pipe_log && log_used != 3'd4;
  assign front_in  = front_log_kept && log_used + 3'(pipe_in) != 3'd4;
  assign log_adds  = 3'(pipe_in) + 3'(front_in);
  assign log_valid = log_used != '0;

  always_ff @(posedge clk) begin
    if (pipe_in)
      log_queue[log_write] <= {pipe_log_type, pipe_log_cycle};
    if (front_in)
      log_queue[log_write + 2'(pipe_in)] <= {front_log_type, front_log_cycle};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      log_used  <= '0;
      log_read  <= '0;
      log_write <= '0;
    end else begin
      log_write <= log_write + 2'(log_adds);
      log_read  <= log_read + 2'(log_take);
      log_used  <= log_used + log_adds - 3'(log_take);
    end

  always_comb begin
    log_entry          = '0;
    log_entry[3:0]     = log_queue[log_read][43:40];
    log_entry[5:4]     = port_index;
    log_entry[57:18]   = log_queue[log_read][39:0];
  end

endmodule
