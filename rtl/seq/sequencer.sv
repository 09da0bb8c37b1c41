// Cross-port trigger sequencer.
// Cycle summaries from the four ports and stamped trigger edges wait in small queues, and the
// oldest held cycle is released once every port it waits for has delivered it or the deadline
// of a held record has passed. A released cycle advances the step machine, and the last step
// stops the prototype and logs the breakpoint with the transaction that caused it.
module sequencer
  import pod_pkg::*;
  import seq_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [STAMP_W-1:0]              core_time,

  input  logic [PORTS-1:0]                sum_valid,
  input  logic [PORTS*SUM_W-1:0]          sum_data,
  input  logic [PORTS-1:0]                port_live,
  input  logic [PORTS-1:0]                port_synced,

  input  logic                            trig_valid,
  input  logic [TRIGGERS-1:0]             trig_bits,
  input  logic [CYCLE_W-1:0]              trig_cycle,

  input  logic                            arm,
  input  logic                            disarm,
  input  logic [1:0]                      last_step,
  input  logic [STEPS*STEP_BITS-1:0]      steps,

  output logic [PORTS*CONDITIONS-1:0]     log_select,
  output logic [PORTS-1:0]                port_admitted,
  output logic [PORTS-1:0]                port_held_out,
  output logic                            armed,
  output logic [1:0]                      active_step,
  output logic [CYCLE_W-1:0]              released_cycle,
  output logic                            released_any,
  output logic                            released_forgotten,

  output logic                            break_pulse,
  output logic [CYCLE_W-1:0]              break_cycle,

  output logic                            log_valid,
  output logic [LOG_W-1:0]                log_entry,
  input  logic                            log_ready,

  output logic [31:0]                     late_count,
  output logic [31:0]                     deadline_count,
  output logic [31:0]                     drop_count
);

  localparam int HEADS        = PORTS + 1;
  localparam int TRIGGER_HEAD = PORTS;
  localparam int NOTE_W       = 4 + 2 + CYCLE_W;
  localparam int GUARD_CYCLES = 4;
  localparam int PORT_W       = $clog2(PORTS);
  localparam int FLUSH_DELAY  = 7;
  localparam int SPAN_BITS    = $clog2(2 * ADMIT_WINDOW + 1);
  localparam int AGE_BITS     = $clog2(DEADLINE_CYCLES + 1);

  // serial-number order, so a count that wraps at 2^40 keeps its order
  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] v);
    logic [2:0] low;
    logic [2:0] high;
    low  = 3'(v[0]) + 3'(v[1]) + 3'(v[2]) + 3'(v[3]);
    high = 3'(v[4]) + 3'(v[5]) + 3'(v[6]) + 3'(v[7]);
    return 4'(low) + 4'(high);
  endfunction

  // a count of at most 36 against a 16-bit remainder, compared on six bits
  function automatic logic reaches(input logic [5:0] count, input logic [15:0] need);
    return need[15:6] == '0 && count >= need[5:0];
  endfunction

  // Step settings, registered here because the register bank is far away. The host changes
  // them only while the sequencer is disarmed, so the cycle of delay is never seen.
  logic [SOURCES-1:0] step_sources [STEPS];
  logic [15:0]        step_need    [STEPS];
  logic [23:0]        step_window  [STEPS];
  logic [1:0]         final_step_index;
  logic [SOURCES-1:0] last_sources;

  always_ff @(posedge clk) begin
    for (int k = 0; k < STEPS; k++) begin
      step_sources[k] <= steps[k*STEP_BITS +: SOURCES];
      step_need[k]    <= steps[k*STEP_BITS + SOURCES +: 16] == 16'd0
                         ? 16'd1 : steps[k*STEP_BITS + SOURCES +: 16];
      step_window[k]  <= steps[k*STEP_BITS + SOURCES + 16 +: 24];
    end
    final_step_index <= last_step;
    last_sources     <= steps[last_step*STEP_BITS +: SOURCES];
  end

  // breakpoint logging picks its transaction from the last step's sources
  assign log_select = last_sources[PORTS*CONDITIONS-1:0];

  // sources of the active step and of step 0, kept beside the release logic
  logic [SOURCES-1:0] active_sources;
  logic [SOURCES-1:0] first_sources;

  //--------------------------------------------------------------------------
  // port state and admission

  logic [PORTS-1:0] live_q;
  logic [PORTS-1:0] admitted;
  logic [PORTS-1:0] held_out;
  logic [PORTS-1:0] active;
  logic [PORTS-1:0] awaited;
  logic             any_active;

  // a live port is awaited from lock until it is held out, so its first cycles are not late
  assign active        = live_q & admitted;
  assign awaited       = live_q & ~held_out;
  assign any_active    = active != '0;
  assign port_admitted = active;
  assign port_held_out = live_q & held_out;

  logic [CYCLE_W-1:0] arrival_cycle [PORTS];
  logic [CYCLE_W-1:0] delivered     [PORTS];
  logic [PORTS-1:0]   candidate;
  logic [PORTS-1:0]   check;
  logic [PORTS-1:0]   in_window;
  logic [PORTS-1:0]   admit;
  logic [PORTS-1:0]   admit_q;
  logic [PORTS-1:0]   hold_q;
  logic [CYCLE_W-1:0] checked_cycle;
  logic [PORTS-1:0]   keep;
  logic [2:0]         guard;
  logic [PORTS-1:0]   first_check;
  logic [PORT_W-1:0]  recheck_next;

  logic [CYCLE_W-1:0] pair_newest [2];
  logic [1:0]         pair_valid;
  logic [CYCLE_W-1:0] newest;
  logic [CYCLE_W-1:0] window_offset;

  // The check is registered and takes effect from the port's next record, so the record that
  // is checked is not queued. It is the port's first after lock, inside its settle window.
  always_comb begin
    logic [CYCLE_W-1:0] offset_cycle;

    for (int p = 0; p < PORTS; p++) begin
      arrival_cycle[p] = sum_data[p*SUM_W + S_CYCLE +: CYCLE_W];
      candidate[p]     = sum_valid[p] && live_q[p] && !admitted[p] && !admit_q[p];
      offset_cycle     = arrival_cycle[p] + window_offset;
      in_window[p]     = offset_cycle[CYCLE_W-1:SPAN_BITS] == '0
                         && offset_cycle[SPAN_BITS-1:0] <= SPAN_BITS'(2 * ADMIT_WINDOW);
    end

    // One check a cycle, and none while an admission takes effect. A port's first check
    // goes ahead of any re-check, lowest port first, and held-out ports take their
    // re-checks in turn, so a held-out port that sends every cycle cannot starve another.
    // A port that is not checked waits for its next record.
    first_check = candidate & ~held_out;
    check = '0;
    if (admit_q == '0) begin
      if (first_check != '0) begin
        for (int p = PORTS-1; p >= 0; p--)
          if (first_check[p]) begin
            check    = '0;
            check[p] = 1'b1;
          end
      end else begin
        for (int k = PORTS-1; k >= 0; k--)
          if (candidate[PORT_W'(recheck_next + PORT_W'(k))]) begin
            check = '0;
            check[PORT_W'(recheck_next + PORT_W'(k))] = 1'b1;
          end
      end
    end

    admit = check & (any_active ? in_window : {PORTS{1'b1}});
    keep  = sum_valid & (admitted | admit_q);
  end

  // The log names the port's first record after it went live (its resume point), which
  // does not depend on which port the one-a-cycle check took first. A port admitted after
  // being held out logs the record that brought it into the window.
  logic [CYCLE_W-1:0] first_cycle [PORTS];
  logic [PORTS-1:0]   first_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_seen <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (!port_live[p])
          first_seen[p] <= 1'b0;
        else if (sum_valid[p] && !first_seen[p])
          first_seen[p] <= 1'b1;
    end
  end

  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (port_live[p] && sum_valid[p] && !first_seen[p])
        first_cycle[p] <= arrival_cycle[p];

  always_ff @(posedge clk) begin
    checked_cycle <= arrival_cycle[0];
    for (int p = PORTS-1; p >= 0; p--)
      if (check[p])
        checked_cycle <= arrival_cycle[p];
  end

  // A flush ends the port's admission, so the summaries it sends while it resynchronizes
  // are not queued. Without this a port that relocks with a restarted count fills its
  // queue with heads that are never the oldest and, once overdue, force every release.
  // The synced flag falls when the flush walk starts, after the pipeline has emptied; the
  // delay lets the last drained summary through the transport stages and still be kept.
  logic [2:0]       unsynced_for [PORTS];
  logic [PORTS-1:0] flushed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++) unsynced_for[p] <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++)
        if (port_synced[p])
          unsynced_for[p] <= '0;
        else if (unsynced_for[p] != 3'(FLUSH_DELAY))
          unsynced_for[p] <= unsynced_for[p] + 1'b1;
    end

  always_comb
    for (int p = 0; p < PORTS; p++)
      flushed[p] = unsynced_for[p] == 3'(FLUSH_DELAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q   <= '0;
      admitted <= '0;
      held_out <= '0;
      admit_q  <= '0;
      hold_q   <= '0;
      guard    <= '0;
      recheck_next <= '0;
    end else begin
      live_q  <= port_live;
      admit_q <= admit;
      hold_q  <= check & ~admit;
      for (int p = 0; p < PORTS; p++) begin
        if (flushed[p] || (port_live[p] && !live_q[p])) begin
          admitted[p] <= 1'b0;
          held_out[p] <= 1'b0;
        end else if (admit_q[p]) begin
          admitted[p] <= 1'b1;
          held_out[p] <= 1'b0;
        end else if (hold_q[p]) begin
          held_out[p] <= 1'b1;
        end
      end
      for (int p = 0; p < PORTS; p++)
        if (check[p] && held_out[p])
          recheck_next <= PORT_W'(p + 1);
      if (admit_q != '0)
        guard <= 3'(GUARD_CYCLES);
      else if (guard != '0)
        guard <= guard - 1'b1;
    end
  end

  // newest cycle delivered by a live, admitted port
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (admit_q[p])
        delivered[p] <= checked_cycle;
      else if (keep[p])
        delivered[p] <= arrival_cycle[p];

    for (int k = 0; k < 2; k++) begin
      if (active[2*k] && (!active[2*k+1] || !earlier(delivered[2*k], delivered[2*k+1])))
        pair_newest[k] <= delivered[2*k];
      else
        pair_newest[k] <= delivered[2*k+1];
      pair_valid[k] <= active[2*k] || active[2*k+1];
    end

    if (pair_valid[0] && (!pair_valid[1] || !earlier(pair_newest[0], pair_newest[1])))
      newest <= pair_newest[0];
    else
      newest <= pair_newest[1];

    // the admitted cycle stands in for the newest until the pipeline above has caught up
    if (admit_q != '0)
      window_offset <= CYCLE_W'(ADMIT_WINDOW) - checked_cycle;
    else if (guard == '0)
      window_offset <= CYCLE_W'(ADMIT_WINDOW) - newest;
  end

  //--------------------------------------------------------------------------
  // queues

  logic [PORTS*SUM_W-1:0] head_data;
  logic [HEADS-1:0]       not_empty;
  logic [PORTS-1:0]       port_full;
  logic [PORTS-1:0]       pop;
  logic                   pop_trigger;

  // The port and trigger heads lag a pop by one cycle, so a pop steers only the read pointer.
  // No decision reads them in the two cycles after a pop anyway (see the decision below).
  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    seq_queue #(
      .WIDTH        (SUM_W),
      .DEPTH        (SUMMARY_DEPTH),
      .LAGGING_HEAD (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (sum_valid[p]),
      .keep      (keep[p]),
      .amend     (1'b0),
      .push_data (sum_data[p*SUM_W +: SUM_W]),
      .pop       (pop[p]),
      .head      (head_data[p*SUM_W +: SUM_W]),
      .not_empty (not_empty[p]),
      .full      (port_full[p])
    );
  end

  // An edge with the newest entry's stamp is merged into that entry, so the queue holds one
  // entry a stamp. The trigger head is never popped while an edge arrives, so the merge does
  // not depend on the release decision.
  logic [TRIGGERS+CYCLE_W-1:0] trigger_head;
  logic                        trigger_full;
  logic [CYCLE_W-1:0]          tail_cycle;
  logic [TRIGGERS-1:0]         tail_bits;
  logic                        merge;
  logic [TRIGGERS-1:0]         push_bits;

  assign merge     = not_empty[TRIGGER_HEAD] && trig_cycle == tail_cycle;
  assign push_bits = merge ? tail_bits | trig_bits : trig_bits;

  always_ff @(posedge clk)
    if (trig_valid && (merge || !trigger_full)) begin
      tail_cycle <= trig_cycle;
      tail_bits  <= push_bits;
    end

  seq_queue #(
    .WIDTH        (TRIGGERS + CYCLE_W),
    .DEPTH        (TRIGGER_DEPTH),
    .LAGGING_HEAD (1'b1)
  ) u_trigger_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (trig_valid),
    .keep      (1'b1),
    .amend     (merge),
    .push_data ({push_bits, trig_cycle}),
    .pop       (pop_trigger),
    .head      (trigger_head),
    .not_empty (not_empty[TRIGGER_HEAD]),
    .full      (trigger_full)
  );

  logic [CYCLE_W-1:0]  head_cycle [HEADS];
  logic [STAMP_W-1:0]  head_stamp [PORTS];
  logic [TRIGGERS-1:0] trigger_bits_head;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      head_cycle[p] = head_data[p*SUM_W + S_CYCLE +: CYCLE_W];
      head_stamp[p] = head_data[p*SUM_W + S_STAMP +: STAMP_W];
    end
    head_cycle[TRIGGER_HEAD] = trigger_head[CYCLE_W-1:0];
    trigger_bits_head        = trigger_head[CYCLE_W +: TRIGGERS];
  end

  //--------------------------------------------------------------------------
  // release flags, registered from the heads

  logic [CYCLE_W-1:0]     released;
  logic                   released_valid;
  logic [HEADS-1:0]       not_empty_q;
  logic [HEADS-1:0]       late_q;
  logic [HEADS*HEADS-1:0] before_q;
  logic [HEADS*HEADS-1:0] same_q;
  logic [PORTS-1:0]       overdue_q;
  logic                   all_delivered_q;
  logic                   popped_q;
  logic                   popped_qq;

  always_ff @(posedge clk) begin
    logic [CYCLE_W-1:0] difference;
    logic [STAMP_W-1:0] age;

    for (int i = 0; i < HEADS; i++)
      for (int j = 0; j < HEADS; j++)
        if (i < j) begin
          // equality straight from the heads, not from the end of the subtraction
          difference = head_cycle[i] - head_cycle[j];
          before_q[i*HEADS + j] <= difference[CYCLE_W-1];
          same_q[i*HEADS + j]   <= head_cycle[i] == head_cycle[j];
        end

    for (int i = 0; i < HEADS; i++)
      late_q[i] <= released_valid && !earlier(released, head_cycle[i]);

    // stamps wrap at 2^16 core cycles; a held record never gets that old
    for (int p = 0; p < PORTS; p++) begin
      age          = core_time - head_stamp[p];
      overdue_q[p] <= age[STAMP_W-1:AGE_BITS] != '0 || age[AGE_BITS-1:0] >= AGE_BITS'(DEADLINE_CYCLES);
    end

    // a queue that is not empty has delivered the oldest head, see the design notes
    all_delivered_q <= (~awaited | not_empty[PORTS-1:0]) == {PORTS{1'b1}};
    not_empty_q     <= not_empty;
  end

  //--------------------------------------------------------------------------
  // release decision

  logic [HEADS*HEADS-1:0] not_after;
  logic [HEADS-1:0]       oldest;
  logic [PORTS-1:0]       late_ports;
  logic [PORTS-1:0]       first_late;
  logic                   trigger_late;
  logic                   fresh;
  logic                   release_cycle;
  logic                   take_late;
  logic                   take_trigger_late;
  logic [CYCLE_W-1:0]     oldest_cycle;
  logic [CYCLE_W-1:0]     late_cycle;

  always_comb begin
    for (int i = 0; i < HEADS; i++)
      for (int j = 0; j < HEADS; j++)
        if (i < j)
          not_after[i*HEADS + j] = before_q[i*HEADS + j] || same_q[i*HEADS + j];
        else if (i > j)
          not_after[i*HEADS + j] = !before_q[j*HEADS + i];
        else
          not_after[i*HEADS + j] = 1'b1;

    for (int i = 0; i < HEADS; i++) begin
      oldest[i] = not_empty_q[i];
      for (int j = 0; j < HEADS; j++)
        if (not_empty_q[j] && !not_after[i*HEADS + j])
          oldest[i] = 1'b0;
    end

    late_ports = not_empty_q[PORTS-1:0] & late_q[PORTS-1:0];
    first_late = '0;
    for (int p = PORTS-1; p >= 0; p--)
      if (late_ports[p]) begin
        first_late    = '0;
        first_late[p] = 1'b1;
      end
    trigger_late = not_empty_q[TRIGGER_HEAD] && late_q[TRIGGER_HEAD];

    // Flags are one cycle old, so nothing may have been popped in that cycle. The cycle before
    // is excluded too, because the port counts below use the step state that the previous
    // entry updates two cycles after its release.
    fresh             = !popped_q && !popped_qq;
    take_late         = fresh && late_ports != '0;
    take_trigger_late = fresh && late_ports == '0 && trigger_late && !trig_valid;
    release_cycle     = fresh && late_ports == '0 && !trigger_late && oldest != '0
                        && !(trig_valid && oldest[TRIGGER_HEAD])
                        && (all_delivered_q || (overdue_q & not_empty_q[PORTS-1:0]) != '0);

    oldest_cycle = head_cycle[TRIGGER_HEAD];
    for (int i = HEADS-1; i >= 0; i--)
      if (oldest[i])
        oldest_cycle = head_cycle[i];

    late_cycle = head_cycle[TRIGGER_HEAD];
    for (int p = PORTS-1; p >= 0; p--)
      if (first_late[p])
        late_cycle = head_cycle[p];

    pop         = (release_cycle ? oldest[PORTS-1:0] : '0) | (take_late ? first_late : '0);
    pop_trigger = (release_cycle && oldest[TRIGGER_HEAD]) || take_trigger_late;
  end

`ifndef SYNTHESIS
  // Every decision must see the heads that its flags were registered from.
  logic [CYCLE_W-1:0] flagged_cycle [HEADS];
  logic [STAMP_W-1:0] flagged_stamp [PORTS];

  always @(posedge clk) begin
    for (int i = 0; i < HEADS; i++)
      flagged_cycle[i] <= head_cycle[i];
    for (int p = 0; p < PORTS; p++)
      flagged_stamp[p] <= head_stamp[p];
  end

  always @(posedge clk or negedge rst_n)
    if (rst_n && (pop != '0 || pop_trigger)) begin
      for (int i = 0; i < HEADS; i++)
        if (not_empty_q[i] && flagged_cycle[i] != head_cycle[i])
          $fatal(1, "sequencer: decision on a stale head cycle of queue %0d", i);
      for (int p = 0; p < PORTS; p++)
        if (not_empty_q[p] && flagged_stamp[p] != head_stamp[p])
          $fatal(1, "sequencer: decision on a stale head stamp of queue %0d", p);
    end
`endif

  //--------------------------------------------------------------------------
  // released cycle, carried trigger bits and the processed entry

  logic                     processed_valid;
  logic                     processed_late;
  logic [CYCLE_W-1:0]       processed_cycle;
  logic [SOURCES-1:0]       processed_vector;
  logic [PORTS*DET_W-1:0]   processed_detail;
  logic [PORTS*4-1:0]       processed_active;
  logic [PORTS*4-1:0]       processed_first;
  logic [TRIGGERS-1:0]      carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released        <= '0;
      released_valid  <= 1'b0;
      released_any    <= 1'b0;
      carry           <= '0;
      popped_q        <= 1'b0;
      popped_qq       <= 1'b0;
      processed_valid <= 1'b0;
    end else begin
      popped_q        <= pop != '0 || pop_trigger;
      popped_qq       <= popped_q;
      processed_valid <= release_cycle || take_late || (take_trigger_late && !any_active);

      if (release_cycle) begin
        released       <= oldest_cycle;
        released_valid <= 1'b1;
        released_any   <= 1'b1;
      end else if (!any_active && not_empty == '0) begin
        released_valid <= 1'b0;
      end

      // an edge stamped with a cycle already released joins the next released cycle
      if (take_trigger_late && any_active)
        carry <= carry | trigger_bits_head;
      else if (release_cycle)
        carry <= '0;
    end
  end

  always_ff @(posedge clk) begin
    processed_late  <= !release_cycle;
    processed_cycle <= release_cycle ? oldest_cycle : late_cycle;

    processed_vector <= '0;
    processed_active <= '0;
    processed_first  <= '0;
    for (int p = 0; p < PORTS; p++) begin
      if (pop[p]) begin
        // each port's share of the step counts is taken here, off the step stage's path
        processed_active[p*4 +: 4] <= ones(head_data[p*SUM_W + S_HITS +: CONDITIONS]
                                           & active_sources[p*CONDITIONS +: CONDITIONS]);
        processed_first[p*4 +: 4]  <= ones(head_data[p*SUM_W + S_HITS +: CONDITIONS]
                                           & first_sources[p*CONDITIONS +: CONDITIONS]);
        processed_vector[p*CONDITIONS +: CONDITIONS] <= head_data[p*SUM_W + S_HITS +: CONDITIONS];
        if (head_data[p*SUM_W + S_TRIGGER])
          processed_vector[SOURCES-1] <= 1'b1;
      end
      processed_detail[p*DET_W +: DET_W] <= head_data[p*SUM_W + S_DET_VALID +: DET_W];
    end
    if (release_cycle)
      processed_vector[PORTS*CONDITIONS +: TRIGGERS] <=
        carry | (oldest[TRIGGER_HEAD] ? trigger_bits_head : '0);
    else if (take_trigger_late)
      processed_vector[PORTS*CONDITIONS +: TRIGGERS] <= trigger_bits_head;
  end

  assign released_cycle = released;

  // High from the forgetting of the released cycle until the next release: every cycle of the
  // count that ran before has been released, and the next release may come from a restarted
  // count below it. The histories and the trace take this as the end of the old count.
  assign released_forgotten = released_any && !released_valid;

  //--------------------------------------------------------------------------
  // steps, in two stages: counts, then the step update

  logic [15:0]        remaining;
  logic [CYCLE_W-1:0] limit;
  logic               active_windowed;
  logic               active_final;
  logic [15:0]        first_need;
  logic               first_final;

  always_ff @(posedge clk) begin
    first_sources <= step_sources[0];
    first_need    <= step_need[0];
    first_final   <= final_step_index == 2'd0;
  end

  // counts against the state left by the previous entry, which is at least two cycles older
  logic       counted_valid;
  logic       counted_expired;
  logic       counted_active;
  logic       counted_first;
  logic [5:0] active_ones;
  logic [5:0] first_ones;
  logic [CYCLE_W-1:0] counted_cycle;

  // an arm command in the release or count cycle voids the entry, which was counted against
  // the old step
  logic arm_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      arm_q         <= 1'b0;
    end else begin
      counted_valid <= processed_valid && armed && !arm && !arm_q;
      arm_q         <= arm;
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] active_total;
    logic [5:0] first_total;

    active_total = 6'(ones({4'd0, processed_vector[SOURCES-1 -: 4] & active_sources[SOURCES-1 -: 4]}));
    first_total  = 6'(ones({4'd0, processed_vector[SOURCES-1 -: 4] & first_sources[SOURCES-1 -: 4]}));
    for (int p = 0; p < PORTS; p++) begin
      active_total = active_total + 6'(processed_active[p*4 +: 4]);
      first_total  = first_total + 6'(processed_first[p*4 +: 4]);
    end

    // a late entry is older than the released cycle, whose window was already checked
    counted_expired <= !processed_late && active_windowed && earlier(limit, processed_cycle);
    counted_active  <= reaches(active_total, remaining);
    counted_first   <= reaches(first_total, first_need);
    active_ones     <= active_total;
    first_ones      <= first_total;
    counted_cycle   <= processed_cycle;
  end

  logic [1:0]  step;
  logic [1:0]  next_step;
  logic [15:0] step_remaining;
  logic [5:0]  occurrences;
  logic        complete;
  logic        final_step;
  logic        counting;
  logic        fire;

  always_comb begin
    step           = counted_expired ? 2'd0 : active_step;
    next_step      = step + 2'd1;
    step_remaining = counted_expired ? first_need : remaining;
    occurrences    = counted_expired ? first_ones : active_ones;
    complete       = counted_expired ? counted_first : counted_active;
    final_step     = counted_expired ? first_final : active_final;
    counting       = counted_valid && armed;
    fire           = counting && complete && final_step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      active_step     <= 2'd0;
      remaining       <= 16'd1;
      active_sources  <= '0;
      active_windowed <= 1'b0;
      active_final    <= 1'b1;
      limit           <= '0;
      break_pulse     <= 1'b0;
    end else begin
      break_pulse <= fire;

      if (counting) begin
        if (!complete) begin
          active_step <= step;
          remaining   <= step_remaining - 16'(occurrences);
          if (counted_expired) begin
            active_sources  <= first_sources;
            active_windowed <= 1'b0;
            active_final    <= first_final;
          end
        end else if (final_step) begin
          armed <= 1'b0;
        end else begin
          active_step     <= next_step;
          remaining       <= step_need[next_step];
          active_sources  <= step_sources[next_step];
          active_windowed <= step_window[next_step] != '0;
          active_final    <= next_step >= final_step_index;
          limit           <= counted_cycle + CYCLE_W'(step_window[next_step]);
        end
      end

      if (disarm)
        armed <= 1'b0;

      // arming restarts at step 0, even in the cycle of a breakpoint
      if (arm) begin
        armed           <= 1'b1;
        active_step     <= 2'd0;
        remaining       <= step_need[0];
        active_sources  <= step_sources[0];
        active_windowed <= 1'b0;
        active_final    <= final_step_index == 2'd0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // breakpoint entry

  logic [LOG_W-1:0] break_entry;
  logic             break_pending;

  // The entry is built in two stages from every processed cycle, in step with the two step
  // stages, and frozen from the breakpoint until the log has taken it. The breakpoint cycle
  // is valid with break_pulse.
  logic [PORTS-1:0]       chosen;
  logic [PORTS*3-1:0]     chosen_cond;
  logic [PORTS*DET_W-1:0] chosen_detail;
  logic [3:0]             chosen_triggers;

  assign break_cycle = break_entry[L_CYCLE +: CYCLE_W];

  // lowest port with a last-step source in the cycle
  always_ff @(posedge clk) begin
    logic [CONDITIONS-1:0] port_match;
    logic                  found;

    found = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      port_match = processed_vector[p*CONDITIONS +: CONDITIONS]
                   & last_sources[p*CONDITIONS +: CONDITIONS];
      chosen[p] <= !found && port_match != '0;
      if (port_match != '0)
        found = 1'b1;

      // condition to name when the collector kept no transaction
      chosen_cond[p*3 +: 3] <= '0;
      for (int c = CONDITIONS-1; c >= 0; c--)
        if (port_match[c])
          chosen_cond[p*3 +: 3] <= 3'(c);
    end
    chosen_detail   <= processed_detail;
    chosen_triggers <= processed_vector[PORTS*CONDITIONS +: 4] & last_sources[PORTS*CONDITIONS +: 4];
  end

  always_ff @(posedge clk) begin
    logic [DET_W-1:0] detail;

    if (!break_pending) begin
      break_entry <= '0;
      break_entry[L_TYPE +: 4]        <= LOG_BREAK;
      break_entry[L_CYCLE +: CYCLE_W] <= counted_cycle;

      for (int p = 0; p < PORTS; p++)
        if (chosen[p]) begin
          detail = chosen_detail[p*DET_W +: DET_W];
          break_entry[L_PORT +: 2] <= 2'(p);
          if (detail[0]) begin
            break_entry[L_COND +: 3]      <= detail[S_DET_COND - S_DET_VALID +: 3];
            break_entry[L_DIR]            <= !detail[S_DET_WRITE - S_DET_VALID];
            break_entry[L_ID +: ID_W]     <= detail[S_DET_ID - S_DET_VALID +: ID_W];
            break_entry[L_ADDR +: ADDR_W] <= detail[S_DET_ADDR - S_DET_VALID +: ADDR_W];
            break_entry[L_LATENCY +: 16]  <= detail[S_DET_LATENCY - S_DET_VALID +: 16];
          end else begin
            break_entry[L_COND +: 3] <= chosen_cond[p*3 +: 3];
          end
        end

      // a breakpoint on trigger sources alone names them in the reason field
      if (chosen == '0)
        break_entry[L_REASON +: 4] <= chosen_triggers;
    end
  end

  //--------------------------------------------------------------------------
  // log output: the breakpoint first, then admission notes

  logic              note_push;
  logic              note_keep;
  logic [NOTE_W-1:0] note_data;
  logic [NOTE_W-1:0] note_head;
  logic              note_ready;
  logic              note_full;
  logic              note_pop;
  logic              break_taken;

  always_comb begin
    note_push = admit_q != '0 || hold_q != '0;
    note_keep = admit_q != '0 || (hold_q & ~held_out) != '0;
    note_data = '0;
    for (int p = 0; p < PORTS; p++)
      if (admit_q[p] || hold_q[p])
        note_data = {admit_q[p] && held_out[p] ? checked_cycle : first_cycle[p], 2'(p),
                     admit_q[p] ? LOG_ADMITTED : LOG_HELD_OUT};
  end

  seq_queue #(
    .WIDTH (NOTE_W),
    .DEPTH (16)
  ) u_note_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (note_push),
    .keep      (note_keep),
    .amend     (1'b0),
    .push_data (note_data),
    .pop       (note_pop),
    .head      (note_head),
    .not_empty (note_ready),
    .full      (note_full)
  );

  assign log_valid   = break_pending || note_ready;
  assign break_taken = break_pending && log_ready;
  assign note_pop    = !break_pending && note_ready && log_ready;

  always_comb begin
    if (break_pending) begin
      log_entry = break_entry;
    end else begin
      log_entry = '0;
      log_entry[L_TYPE +: 4]        = note_head[3:0];
      log_entry[L_PORT +: 2]        = note_head[5:4];
      log_entry[L_CYCLE +: CYCLE_W] = note_head[6 +: CYCLE_W];
    end
  end

  //--------------------------------------------------------------------------
  // counters

  localparam int LOSSES = PORTS + 3;

  logic [LOSSES-1:0] lost_q;
  logic [2:0]        drops;
  logic              late_taken_q;
  logic              overdue_release_q;

  always_comb begin
    drops = '0;
    for (int i = 0; i < LOSSES; i++)
      drops = drops + 3'(lost_q[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      break_pending  <= 1'b0;
      lost_q         <= '0;
      late_taken_q   <= 1'b0;
      overdue_release_q <= 1'b0;
      late_count     <= '0;
      deadline_count <= '0;
      drop_count     <= '0;
    end else begin
      if (fire)
        break_pending <= 1'b1;
      else if (break_taken)
        break_pending <= 1'b0;

      // events are registered before the counters so the decisions reach no carry chain
      late_taken_q      <= take_late;
      overdue_release_q <= release_cycle && !all_delivered_q;
      lost_q            <= {fire && break_pending && !break_taken,
                            note_push && note_keep && note_full,
                            trig_valid && !merge && trigger_full,
                            keep & port_full};
      if (late_taken_q)
        late_count <= late_count + 1'b1;
      if (overdue_release_q)
        deadline_count <= deadline_count + 1'b1;
      drop_count <= drop_count + 32'(drops);
    end
  end

endmodule
