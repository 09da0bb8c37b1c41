// Merge of the four port FIFOs in order of cycle, port and event position
//
// A head record may leave once the sequencer has released a later cycle. Among the heads
// that may leave, the one with the earliest cycle goes first, and the lower port wins
// a tie; each FIFO is already in event order. A port whose link is lost keeps its place
// in that order until its loss record has left, so while its head is empty nothing
// leaves. The merge keeps one head register a port beside it and compares those, so
// the take never reaches a port's FIFO. A record moves from the FIFO head into the
// empty head register, and the pop that follows is a registered request. One stage
// compares the heads and the next takes the winner, so a record leaves every second
// core cycle at most. The capture end or a host command stops the capture with a stop
// marker behind the last record, and a restart sends a start marker; both markers
// travel in the FIFO to the SDRAM controller. A host stop with the prototype held ends
// the capture at the newest cycle, as a capture end there would. After a restart,
// heads of cycles released before it are discarded.
//
// Counts. When the sequencer forgets its released cycle, every cycle of the count that ran
// before is released, and the next release may come from a restarted count below it. The
// merge then opens a new count: count_now, a tag of COUNT_W bits, steps on by one in the
// cycle after the forgetting, and every cycle the merge compares carries the tag of its count
// beside it. A cycle of an older count comes before every cycle of a newer one, so records of
// any number of counts below 2 ** (COUNT_W - 1) may wait in the FIFOs at once. The filters
// write the tag beside each record in their FIFOs. Until the first release of the new count,
// the usable cycle is the end of the count before it, after all of its cycles and those of
// every older count.
module trace_merge
  import pod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [PORTS-1:0]       head_valid,
  input  logic [PORTS*128-1:0]   head_record,
  input  logic [PORTS*COUNT_W-1:0] head_count,
  output logic [PORTS-1:0]       head_pop,
  input  logic [PORTS-1:0]       loss_open,
  input  logic [PORTS*CYCLE_W-1:0] loss_open_cycle,
  input  logic [PORTS*COUNT_W-1:0] loss_open_count,

  // the current count tag, to the filters
  output logic [COUNT_W-1:0]     count,

  input  logic [CYCLE_W-1:0]     released_cycle,
  input  logic                   released_valid,
  input  logic                   released_forgotten,
  input  logic                   end_valid,
  input  logic [CYCLE_W-1:0]     end_cycle,
  input  logic                   stop_request,
  input  logic                   restart_request,

  // to the SDRAM domain: restart marker, stop marker, record
  output logic                   fifo_valid,
  input  logic                   fifo_ready,
  output logic [129:0]           fifo_data,

  output logic                   running,
  output logic                   ended
);

  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  // Cycles tagged with their count. An end-of-count cycle (all) lies after every cycle of its
  // count. Tags are compared like cycles, as serial numbers.
  function automatic logic older(input logic [COUNT_W-1:0] a, input logic [COUNT_W-1:0] b);
    logic [COUNT_W-1:0] difference;
    difference = a - b;
    return difference[COUNT_W-1];
  endfunction

  // a strictly before b
  function automatic logic precedes(input logic [COUNT_W-1:0] a_tag, input logic a_all,
                                    input logic [CYCLE_W-1:0] a,
                                    input logic [COUNT_W-1:0] b_tag, input logic b_all,
                                    input logic [CYCLE_W-1:0] b);
    if (a_tag != b_tag) return older(a_tag, b_tag);
    if (a_all)          return 1'b0;
    if (b_all)          return 1'b1;
    return earlier(a, b);
  endfunction

  // count_now steps on in the cycle after released_forgotten rises; count_before is the
  // tag before it. The released cycle belongs to the count before while released_forgotten
  // is high.
  logic [COUNT_W-1:0] count_now;
  logic [COUNT_W-1:0] count_before;
  logic               forgotten_q;
  logic               count_step;
  logic [COUNT_W-1:0] step_now;
  logic [COUNT_W-1:0] step_before;
  logic [COUNT_W-1:0] released_tag;

  assign count        = count_now;
  assign count_step   = released_forgotten && !forgotten_q;
  assign step_now     = count_step ? count_now + 1'b1 : count_now;
  assign step_before  = count_step ? count_now : count_before;
  assign released_tag = released_forgotten ? step_before : count_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forgotten_q  <= 1'b0;
      count_now    <= '0;
      count_before <= '1;
    end else begin
      forgotten_q  <= released_forgotten;
      count_now    <= step_now;
      count_before <= step_before;
    end

  // Records reach the FIFOs a few core cycles after the port core's end-of-cycle
  // event, and the sequencer can release that cycle sooner. We therefore use a
  // released cycle sampled every 16 core cycles and held for 16 more, which is always
  // at least 16 cycles old.
  //
  // A cycle's records leave once the next cycle is released, or at the capture end.
  // A port that loses its link after delivering cycle c holds c + 1 until it has
  // written its loss record, whose cycle is c, so that record cannot be passed by
  // another port's records of c. A usable cycle that has not changed for 16 sample
  // periods is settled: the prototype is held, and a host stop then writes that cycle's
  // records before it stops.
  logic [3:0]         sample_timer;
  logic               released_seen;
  logic               sample_valid;
  logic [CYCLE_W-1:0] sample;
  logic               usable_valid;
  logic [CYCLE_W-1:0] usable;
  logic [CYCLE_W-1:0] usable_before;
  logic [4:0]         quiet;
  logic               settled;
  logic               forgot_seen;
  logic               sample_forgotten;
  logic               usable_forgotten;
  logic [COUNT_W-1:0] sample_tag;
  logic [COUNT_W-1:0] usable_tag;

  assign settled = quiet[4];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sample_timer  <= '0;
      released_seen <= 1'b0;
      sample_valid  <= 1'b0;
      sample        <= '0;
      usable_valid  <= 1'b0;
      usable        <= '0;
      usable_before <= '0;
      quiet         <= '0;
      forgot_seen      <= 1'b0;
      sample_forgotten <= 1'b0;
      usable_forgotten <= 1'b0;
      sample_tag       <= '0;
      usable_tag       <= '0;
    end else begin
      sample_timer <= sample_timer + 1'b1;
      if (released_valid) released_seen <= 1'b1;
      // a forgetting shorter than a sample period still opens a new count
      if (released_forgotten) forgot_seen <= 1'b1;
      if (sample_timer == '1) begin
        sample        <= released_cycle;
        sample_valid  <= released_seen;
        usable        <= sample;
        usable_before <= sample - 1'b1;
        usable_valid  <= sample_valid;
        forgot_seen      <= 1'b0;
        sample_forgotten <= forgot_seen || released_forgotten;
        usable_forgotten <= sample_forgotten;
        // While the new count has no release, the usable cycle is the end of the count
        // before it.
        sample_tag <= forgot_seen || released_forgotten ? step_before : count_now;
        usable_tag <= sample_tag;

        if (sample != usable || !sample_valid) quiet <= '0;
        else if (!settled)                     quiet <= quiet + 1'b1;
      end
    end

  // capture state
  logic running_q;
  logic ended_q;
  logic restart_pending;
  logic stop_pending;
  logic end_valid_q;
  logic end_armed;
  logic end_active;

  // An end that was already set when the capture restarted belongs to the old
  // capture, so only an end raised while running stops it.
  assign end_active = end_valid && end_armed;

  // A host stop with the usable cycle settled drains: the limit becomes the usable
  // cycle of the stop, and the capture ends there as at a capture end.
  logic               stop_drain;
  logic [CYCLE_W-1:0] stop_end;
  logic [COUNT_W-1:0] stop_tag;
  logic               stop_all;
  logic [COUNT_W-1:0] end_tag;
  logic               end_passed;
  logic               end_reached;
  logic               limit_is_end;
  logic               limit_valid;
  logic [CYCLE_W-1:0] limit;
  logic [COUNT_W-1:0] limit_tag;
  logic               limit_all;

  // The capture end cycle comes from the capture unit across the die, so it is copied here
  // first, and compared with the usable cycle a stage ahead of the limit. Both change only
  // at a sample or a capture end, so the two stages only delay the end by two cycles.
  logic [CYCLE_W-1:0] end_local;
  logic               end_valid_qq;

  always_ff @(posedge clk)
    end_local <= end_cycle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) end_passed <= 1'b0;
    else        end_passed <= !precedes(usable_tag, usable_forgotten, usable,
                                          end_tag, 1'b0, end_local);

  // end_valid_qq: the end cycle has stood for two cycles, so end_passed is of it
  assign end_reached = running_q && end_active && end_valid_qq && end_passed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      limit_is_end <= 1'b0;
      limit_valid  <= 1'b0;
      limit        <= '0;
      limit_tag    <= '0;
      limit_all    <= 1'b0;
    end else begin
      limit_valid  <= usable_valid;
      limit_is_end <= (end_reached && usable_valid) || stop_drain;
      if (end_reached) begin
        limit     <= end_local;
        limit_tag <= end_tag;
        limit_all <= 1'b0;
      end else if (stop_drain) begin
        limit     <= stop_end;
        limit_tag <= stop_tag;
        limit_all <= stop_all;
      end else begin
        limit     <= usable_before;
        limit_tag <= usable_tag;
        limit_all <= usable_forgotten;
      end
    end

  // head registers, one a port, loaded from the port FIFO's head
  //
  // A register is loaded when it is empty or its record leaves, and the FIFO pops the
  // loaded record in the next cycle. In that cycle the FIFO head still shows the record
  // just loaded, so nothing is loaded then. The FIFO head is refilled in the cycle
  // after the pop, in time for the next take two cycles after this one.
  logic [PORTS-1:0]       held_valid;
  logic [PORTS*128-1:0]   held_record;
  logic [COUNT_W-1:0]     held_count [PORTS];
  logic [PORTS-1:0]       take;
  logic [PORTS-1:0]       load;
  logic [PORTS-1:0]       pop_pending;

  assign load     = ~pop_pending & (~held_valid | take);
  assign head_pop = pop_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid  <= '0;
      pop_pending <= '0;
    end else begin
      pop_pending <= load & head_valid;
      held_valid  <= (load & head_valid) | (held_valid & ~take);
    end

  // The record is loaded even when the FIFO head is empty, so the far head_valid only
  // reaches the two flags above and never the clock enable of the record.
  always_ff @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (load[p]) begin
        held_record[128*p +: 128] <= head_record[128*p +: 128];
        held_count[p]             <= head_count[COUNT_W*p +: COUNT_W];
      end

  // A loss belongs to the capture when its first lost cycle is at or before the capture
  // end. Its record carries the last good cycle, so at the end a loss record of the end
  // cycle itself stays out, and the capture waits for every loss record that belongs to it
  // and has not yet reached its head register. The limit is the end whenever at_end is
  // set, the end of a draining stop included, so the wait compares against it. The filter
  // gives the newest open loss: an older one of the capture lies behind a record of the
  // capture in the port's order, which keeps the capture going while it waits in the head
  // register, and loss_hold covers an empty head register.
  logic loss_waits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      loss_waits <= 1'b0;
    end else begin
      loss_waits <= 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (loss_open[p] && precedes(loss_open_count[COUNT_W*p +: COUNT_W], 1'b0,
                                     loss_open_cycle[CYCLE_W*p +: CYCLE_W],
                                     limit_tag, limit_all, limit))
          loss_waits <= 1'b1;
    end

  // A lost port stays live until it has drained the records received before the loss,
  // and its loss record reaches its FIFO head within 8 cycles of that, while a cycle
  // released without the port reaches us at least 16 cycles after its release. The
  // hold below matters for a loss on a port that was not live, which the sequencer
  // does not wait for: until that loss record is in the port's head register, nothing
  // leaves while that register is empty. It is registered beside the compare stage
  // (full run 20).
  logic loss_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) loss_hold <= 1'b0;
    else        loss_hold <= (loss_open & ~held_valid) != '0;

  // restart floor
  //
  // The restart marker loads the released cycle of its core cycle as the floor, and
  // every head at or before the floor is then discarded, running or stopped. Once the
  // usable cycle is past the floor, every record at or before it is in a head register
  // or behind one in its FIFO, which is in cycle order. The floor is dropped after two
  // cycles in a row with no such head, since a record loaded from the FIFO head in the
  // first of them is in its head register by the second.
  //
  // A restart while the sequencer has forgotten its released cycle takes the end of the older
  // count as the floor, so every record of that count goes and the new capture starts with
  // the first cycle of the new count.
  logic               floor_valid;
  logic [CYCLE_W-1:0] floor_cycle;
  logic [COUNT_W-1:0] floor_tag;
  logic               floor_all;
  logic [PORTS-1:0]   at_floor;
  logic               floor_clear;
  logic               floor_clear_q;

  always_comb
    for (int p = 0; p < PORTS; p++)
      at_floor[p] = floor_valid && !precedes(floor_tag, floor_all, floor_cycle,
                                             held_count[p], 1'b0, held_record[128*p + 5 +: CYCLE_W]);

  // A new floor starts both checks again.
  logic floor_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      floor_clear   <= 1'b0;
      floor_clear_q <= 1'b0;
    end else if (floor_load) begin
      floor_clear   <= 1'b0;
      floor_clear_q <= 1'b0;
    end else begin
      floor_clear   <= usable_valid && (held_valid & at_floor) == '0 &&
                       precedes(floor_tag, floor_all, floor_cycle,
                                usable_tag, usable_forgotten, usable);
      floor_clear_q <= floor_clear;
    end

  // compare stage
  logic                   phase;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       stale;
  logic [PORTS*PORTS-1:0] ahead;
  logic                   at_end;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase    <= 1'b0;
      eligible <= '0;
      stale    <= '0;
      ahead    <= '0;
      at_end   <= 1'b0;
    end else begin
      phase  <= !phase;
      at_end <= limit_is_end;
      stale  <= held_valid & at_floor;
      for (int p = 0; p < PORTS; p++)
        eligible[p] <= held_valid[p] && limit_valid && !at_floor[p] &&
                       !precedes(limit_tag, limit_all, limit,
                                 held_count[p], 1'b0, held_record[128*p + 5 +: CYCLE_W]) &&
                       !(limit_is_end && !limit_all && held_count[p] == limit_tag &&
                         held_record[128*p +: 3] == 3'd7 &&
                         held_record[128*p + 5 +: CYCLE_W] == limit);

      // ahead[PORTS*j + i] for i < j: port j's head has an earlier cycle than port i's
      ahead <= '0;
      for (int i = 0; i < PORTS; i++)
        for (int j = i + 1; j < PORTS; j++)
          ahead[PORTS*j + i] <= precedes(held_count[j], 1'b0, held_record[128*j + 5 +: CYCLE_W],
                                         held_count[i], 1'b0, held_record[128*i + 5 +: CYCLE_W]);
    end

  // winner
  logic [PORTS-1:0] winner;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      winner[p] = eligible[p];
      for (int q = 0; q < PORTS; q++) begin
        if (q < p && eligible[q] && !ahead[PORTS*p + q]) winner[p] = 1'b0;
        if (q > p && eligible[q] && ahead[PORTS*q + p])  winner[p] = 1'b0;
      end
    end
  end

  logic [127:0] winner_record;

  always_comb begin
    winner_record = held_record[127:0];
    for (int p = 0; p < PORTS; p++)
      if (winner[p]) winner_record = held_record[128*p +: 128];
  end

  // take stage
  logic out_free;
  logic capture_done;
  logic stop_now;
  logic restart_now;

  // While a head waits to be discarded below the floor, nothing leaves and the capture
  // does not end, since that port's records of later cycles are still behind it.
  logic floor_hold;

  assign floor_hold   = stale != '0;
  assign out_free     = !fifo_valid;
  assign capture_done = at_end && eligible == '0 && !loss_waits && !loss_hold && !floor_hold;
  logic stop_at_once;

  assign stop_at_once = stop_request && !restart_pending && !settled;
  assign stop_now     = running_q && (stop_at_once || stop_pending || restart_pending || capture_done);
  assign restart_now  = !running_q && restart_pending;
  assign floor_load   = phase && out_free && !stop_now && restart_now;

  // While stopped, released heads are discarded, and heads at or before the floor
  // always are.
  always_comb begin
    take = '0;
    if (phase) begin
      take = stale;
      if (!running_q)
        take = take | eligible;
      else if (out_free && !stop_now && !loss_hold && !floor_hold)
        take = take | winner;
    end
  end

  // A stop that comes while a restart is pending belongs after the restart, so it is
  // kept apart and becomes a stop once the restart marker has gone out. A later restart
  // cancels it, because a stop and a restart after a restart leave what the restart
  // alone leaves.
  logic stop_after_restart;
  logic restart_source;

  assign restart_source = restart_request || (end_valid_q && !end_valid && !running_q);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running_q       <= 1'b1;
      ended_q         <= 1'b0;
      restart_pending <= 1'b0;
      stop_pending    <= 1'b0;
      stop_after_restart <= 1'b0;
      stop_drain      <= 1'b0;
      stop_end        <= '0;
      stop_tag        <= '0;
      stop_all        <= 1'b0;
      floor_valid     <= 1'b0;
      floor_cycle     <= '0;
      floor_tag       <= '0;
      floor_all       <= 1'b0;
      end_tag         <= '0;
      end_valid_q     <= 1'b0;
      end_valid_qq    <= 1'b0;
      end_armed       <= 1'b0;
      fifo_valid      <= 1'b0;
      fifo_data       <= '0;
    end else begin
      end_valid_q <= end_valid;
      end_valid_qq <= end_valid_q;
      if (end_valid && !end_valid_q) begin
        end_armed <= 1'b1;
        end_tag   <= released_tag;
      end

      if (fifo_valid && fifo_ready) fifo_valid <= 1'b0;

      if (restart_source) restart_pending <= 1'b1;

      // The host's stop is a one-cycle pulse, and the take acts only in a phase cycle
      // with the output free, so it is held until the stop marker goes out.
      if (stop_request && restart_pending)   stop_after_restart <= 1'b1;
      else if (stop_request && running_q && !settled) stop_pending <= 1'b1;
      else if (stop_request && running_q && !stop_drain) begin
        stop_drain <= 1'b1;
        stop_end   <= usable;
        stop_tag   <= usable_tag;
        stop_all   <= usable_forgotten;
      end
      if (restart_source)                    stop_after_restart <= 1'b0;

      if (floor_clear && floor_clear_q) floor_valid <= 1'b0;

      if (phase && out_free) begin
        if (stop_now) begin
          fifo_valid <= 1'b1;
          fifo_data  <= {2'b01, 128'd0};
          running_q    <= 1'b0;
          stop_pending <= 1'b0;
          stop_drain   <= 1'b0;
          ended_q      <= capture_done && !stop_request && !stop_pending && !restart_pending &&
                          !stop_drain;
        end else if (restart_now) begin
          fifo_valid      <= 1'b1;
          fifo_data       <= {2'b10, 128'd0};
          running_q       <= 1'b1;
          ended_q         <= 1'b0;
          restart_pending <= 1'b0;
          end_armed       <= 1'b0;
          stop_pending       <= (stop_after_restart || stop_request) && !restart_source;
          stop_after_restart <= 1'b0;
          floor_valid     <= released_seen;
          floor_cycle     <= released_cycle;
          floor_all       <= released_forgotten;
          floor_tag       <= released_tag;
        end else if (running_q && winner != '0 && !loss_hold && !floor_hold) begin
          fifo_valid <= 1'b1;
          fifo_data  <= {2'b00, winner_record};
        end
      end
    end

  assign running = running_q;
  assign ended   = ended_q;

endmodule
