// Prototype-side link transmitter: framing, drifting clock, faults and cable events
`timescale 1ns/1ps
module link_tx
  import link_frame_pkg::*;
#(
  parameter int  PORT            = 0,
  parameter real PPM             = 0.0,
  parameter real DRIFT_PPM       = 0.0,
  parameter real DRIFT_PERIOD_NS = 40000.0,
  parameter real SKEW_NS         = 0.0,
  parameter int  LEAD_BITS       = 0
) (
  input  logic        proto_clk,
  input  logic [39:0] proto_cycle,
  output logic        link_clk,
  output logic [7:0]  link_data
);

  localparam real BIT_NS = 2.0;

  // clock settings
  real ppm              = PPM;
  real drift_ppm        = DRIFT_PPM;
  real drift_period_ns  = DRIFT_PERIOD_NS;
  real skew_ns          = SKEW_NS;

  // link state seen by the tasks
  bit  powered    = 1;
  bit  connected  = 1;
  bit  lanes_dead = 0;
  bit  withhold   = 0;
  int  reload_left = 0;
  longint cycle_offset = 0;

  // records by global cycle, from record_base on
  bit [319:0] records[];
  longint     record_base = 0;

  // counters
  int record_frames = 0;
  int idle_frames   = 0;
  int records_lost  = 0;
  int pulls         = 0;
  int resets        = 0;
  int corruptions   = 0;

  // stream counts, from the records framed so far
  int balance = 0;
  int outstanding[512];

  // pending records
  longint     pending_cycle[$];
  bit [39:0]  pending_sent[$];
  bit [319:0] pending_payload[$];

  // frame in flight
  bit [383:0] frame;
  int  frame_length    = 0;
  int  frame_position  = 0;
  bit  frame_is_record = 0;
  longint frame_cycle  = -1;
  bit  next_kind = 0;
  int  next_pair = 0;
  event word_fetched;

  // queued corruptions: select (0 any frame, 1 record, 2 idle, 3 the record of one
  // cycle), cycle, word, bit
  int     corrupt_select[$];
  longint corrupt_cycle[$];
  int     corrupt_word[$];
  int     corrupt_bit[$];

  bit trace = 0;
  initial begin
    trace = $test$plusargs("tx_trace");
    for (int i = 0; i < 512; i++) outstanding[i] = 0;
  end

  // +count_offsetN=K makes port N send the prototype's count plus K
  initial begin
    longint offset;
    if ($value$plusargs($sformatf("count_offset%0d=%%d", PORT), offset)) cycle_offset = -offset;
  end

  task automatic set_record(longint cycle, bit [319:0] payload);
    longint index;
    if (records.size() == 0) record_base = cycle;
    if (cycle < record_base) begin
      $display("link_tx %0d: record for cycle %0d before the first one, ignored", PORT, cycle);
      return;
    end
    index = cycle - record_base;
    if (index >= records.size()) records = new[index + 1024](records);
    records[index] = payload;
  endtask

  function automatic bit [319:0] record_of(longint cycle);
    if (cycle < record_base || cycle - record_base >= records.size()) return '0;
    return records[cycle - record_base];
  endfunction

  // triangle drift around the set offset
  function automatic real ppm_now();
    real phase;
    real triangle;
    if (drift_ppm == 0.0 || drift_period_ns <= 0.0) return ppm;
    phase = $realtime / drift_period_ns;
    phase = phase - $floor(phase);
    triangle = (phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase);
    return ppm + drift_ppm * triangle;
  endfunction

  // cycle end and pending
  task automatic cycle_ended(longint cycle);
    if (!powered) return;
    if (reload_left > 0) begin
      reload_left--;
      return;
    end
    if (withhold) begin
      records_lost++;
      return;
    end
    pending_cycle.push_back(cycle);
    pending_sent.push_back(40'(cycle - cycle_offset));
    pending_payload.push_back(record_of(cycle));
  endtask

  // Records are queued skew_ns after their edge, in cycle order, also when the skew is
  // longer than the prototype period.
  longint  due_cycle[$];
  realtime due_time[$];
  event    due_added;

  always @(posedge proto_clk) begin
    due_cycle.push_back(longint'(proto_cycle));
    due_time.push_back($realtime + (skew_ns > 0.0 ? skew_ns : 0.0));
    ->due_added;
  end

  initial forever begin
    while (due_cycle.size() == 0) @(due_added);
    if (due_time[0] > $realtime) #(due_time[0] - $realtime);
    cycle_ended(due_cycle.pop_front());
    void'(due_time.pop_front());
  end

  // stream counts
  task automatic count_record(bit [319:0] packed_record);
    record_t r = unpack_record(packed_record);
    if (r.aw_valid) begin
      balance += int'(r.aw_len) + 1;
      outstanding[{1'b0, r.aw_id}]++;
    end
    if (r.w_valid) balance--;
    if (r.b_valid && outstanding[{1'b0, r.b_id}] > 0) outstanding[{1'b0, r.b_id}]--;
    if (r.ar_valid) outstanding[{1'b1, r.ar_id}]++;
    if (r.r_valid && r.r_last && outstanding[{1'b1, r.r_id}] > 0) outstanding[{1'b1, r.r_id}]--;
  endtask

  task automatic clear_counts();
    balance = 0;
    for (int i = 0; i < 512; i++) outstanding[i] = 0;
  endtask

  // frame builder
  task automatic build_frame();
    bit [319:0] payload;
    bit [23:0]  info;
    if (pending_cycle.size() > 0) begin
      frame_cycle = pending_cycle.pop_front();
      payload     = pending_payload.pop_front();
      count_record(payload);
      frame           = record_frame(pending_sent.pop_front(), payload);
      frame_length    = 12;
      frame_is_record = 1;
      record_frames++;
    end else begin
      if (next_kind) begin
        info = count_info(next_pair, outstanding[next_pair]);
        next_pair = (next_pair + 1) % 512;
      end else begin
        info = balance[23:0];
      end
      frame           = {320'h0, idle_frame(next_kind ? 4'd1 : 4'd0, info)};
      next_kind       = !next_kind;
      frame_length    = 2;
      frame_is_record = 0;
      frame_cycle     = -1;
      idle_frames++;
    end
    frame_position = 0;

    for (int i = 0; i < corrupt_select.size(); i++) begin
      if (corrupt_select[i] == 0 || (corrupt_select[i] == 1 && frame_is_record)
          || (corrupt_select[i] == 2 && !frame_is_record)
          || (corrupt_select[i] == 3 && frame_is_record && frame_cycle == corrupt_cycle[i])) begin
        frame[32 * (corrupt_word[i] % frame_length) + corrupt_bit[i] % 32] ^= 1'b1;
        corruptions++;
        corrupt_select.delete(i);
        corrupt_cycle.delete(i);
        corrupt_word.delete(i);
        corrupt_bit.delete(i);
        break;
      end
    end

    if (trace)
      $display("%t link_tx %0d: %s frame cycle %0d", $realtime, PORT,
               frame_is_record ? "record" : "idle", frame_cycle);
  endtask

  task automatic next_word(output bit [31:0] word);
    if (frame_position >= frame_length) build_frame();
    word = frame[32 * frame_position +: 32];
    frame_position++;
  endtask

  task automatic restart_framing();
    frame_length    = 0;
    frame_position  = 0;
    frame_is_record = 0;
    frame_cycle     = -1;
    next_kind       = 0;
    next_pair       = 0;
  endtask

  // serializer: data changes half a bit before each clock edge
  realtime next_edge;
  bit [31:0] word;
  int  bit_slot;
  bit  clock_phase;
  bit [7:0] lane_bits;

  task automatic wait_half_bit();
    next_edge = next_edge + (BIT_NS / (1.0 + ppm_now() * 1.0e-6)) / 2.0;
    if (next_edge > $realtime) #(next_edge - $realtime);
  endtask

  initial begin
    link_clk    = 0;
    link_data   = '0;
    clock_phase = 0;
    bit_slot    = (4 - (LEAD_BITS % 4)) % 4;
    word        = $urandom;
    next_edge   = $realtime;

    forever begin
      if (!powered) begin
        link_clk  = 0;
        link_data = '0;
        wait (powered);
        next_edge   = $realtime;
        clock_phase = 0;
        bit_slot    = 0;
        restart_framing();
      end

      if (bit_slot == 0) begin
        next_word(word);
        ->word_fetched;
      end
      for (int lane = 0; lane < 8; lane++) lane_bits[lane] = word[4 * lane + 3 - bit_slot];
      link_data = (connected && !lanes_dead) ? lane_bits : 8'h00;
      wait_half_bit();

      clock_phase = !clock_phase;
      link_clk = connected ? clock_phase : 1'b0;
      wait_half_bit();

      bit_slot = (bit_slot + 1) % 4;
    end
  end

  function automatic void report();
    $display("link_tx %0d: %0d record frames, %0d idle frames, %0d records lost, %0d pulls, %0d resets, %0d corrupted frames",
             PORT, record_frames, idle_frames, records_lost, pulls, resets, corruptions);
  endfunction

  // events
  task automatic corrupt(int select, int word_index, int bit_index);
    corrupt_select.push_back(select);
    corrupt_cycle.push_back(-1);
    corrupt_word.push_back(word_index);
    corrupt_bit.push_back(bit_index);
  endtask

  task automatic corrupt_record(longint cycle, int word_index, int bit_index);
    corrupt_select.push_back(3);
    corrupt_cycle.push_back(cycle);
    corrupt_word.push_back(word_index);
    corrupt_bit.push_back(bit_index);
  endtask

  // returns once word word_index of the record frame of a cycle has started
  task automatic wait_frame(longint cycle, int word_index);
    do @(word_fetched); while (!(frame_is_record && frame_cycle == cycle && frame_position == word_index + 1));
  endtask

  task automatic disconnect();
    pulls++;
    connected = 0;
  endtask

  task automatic reconnect();
    connected = 1;
  endtask

  task automatic cable_pull(realtime duration);
    disconnect();
    #(duration);
    reconnect();
  endtask

  task automatic cable_pull_in_frame(longint cycle, int word_index, realtime duration);
    wait_frame(cycle, word_index);
    cable_pull(duration);
  endtask

  // The frame in flight and every pending record are lost.
  task automatic power_down();
    resets++;
    powered = 0;
    records_lost += pending_cycle.size();
    pending_cycle.delete();
    pending_sent.delete();
    pending_payload.delete();
  endtask

  // Records restart after reload_cycles cycle ends. The AXI side of the FPGA is taken
  // to reset with the transmitter when clear is set, so the stream counts restart.
  task automatic power_up(int reload_cycles, bit clear, longint new_offset);
    if (clear) clear_counts();
    cycle_offset = new_offset;
    reload_left  = reload_cycles;
    powered      = 1;
  endtask

  task automatic fpga_reset(realtime duration, int reload_cycles, bit clear, longint new_offset);
    power_down();
    #(duration);
    power_up(reload_cycles < 1 ? 1 : reload_cycles, clear, new_offset);
  endtask

  // The lanes die as a frame starts, so the receiver sees a bad sync byte first.
  task automatic kill_lanes(realtime duration);
    do @(word_fetched); while (frame_position != 1);
    lanes_dead = 1;
    #(duration);
    lanes_dead = 0;
  endtask

  task automatic withhold_records(realtime duration);
    withhold = 1;
    #(duration);
    withhold = 0;
  endtask

endmodule
