// Link transmitter for the link unit testbench: framing, CRC, drifting clock, faults
`timescale 1ns/1ps
package link_source_pkg;
  typedef enum int {NO_FAULT, FLIP_BIT, SKIP_CYCLE, RESERVED_KIND, BAD_SYNC, PULL} fault_t;
endpackage

module link_source
  import link_source_pkg::*;
#(
  parameter real PPM = 0.0
) (
  output logic       link_clk,
  output logic [7:0] link_data
);

  localparam real BIT_NS = 2.0;

  // settings, changed by the testbench at run time
  real     ppm          = PPM;
  real     drift_ppm    = 0.0;
  real     drift_ns     = 20000.0;
  real     proto_ns     = 100.0;
  bit      proto_run    = 1'b1;
  bit      wrong_crc    = 1'b0;
  bit      connected    = 1'b0;

  // faults: one is applied to the next frame of the matching kind
  fault_t  fault        = NO_FAULT;
  int      pull_word    = 6;
  realtime pull_ns      = 5000.0;

  // what went out, for the scoreboard
  // sent records by cycle number modulo 16384
  longint  cycle_count  = 64'h00_FFFF_FFF0;
  bit [319:0] sent_payload [16384];
  bit [39:0]  sent_tag     [16384];
  bit         sent_valid   [16384];
  bit         sent_good    [16384];
  longint  last_whole     = -1;
  longint  fault_cycle    = -1;
  longint  fault_before   = -1;
  realtime fault_time     = 0.0;
  realtime reconnect_time = 0.0;
  int      records_sent   = 0;
  int      idles_sent     = 0;
  int      pulls          = 0;
  bit [27:0] idle_sent [$];

  longint  pending [$];
  int      balance = 0;
  int      next_pair = 0;
  bit      next_kind = 1'b0;

  function automatic bit [15:0] crc_step(bit [15:0] crc, bit [31:0] word, int bits);
    bit feedback;
    for (int i = 31; i > 31 - bits; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic bit [15:0] crc_init();
    return wrong_crc ? 16'h0000 : 16'hFFFF;
  endfunction

  // prototype cycles
  initial begin
    forever begin
      #(proto_ns);
      if (proto_run && connected) begin
        pending.push_back(cycle_count);
        cycle_count++;
      end
    end
  end

  // clock with drift
  realtime next_edge = 0.0;

  function automatic real ppm_now();
    real phase;
    if (drift_ppm == 0.0) return ppm;
    phase = $realtime / drift_ns;
    phase = phase - $floor(phase);
    return ppm + drift_ppm * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
  endfunction

  task automatic half_bit();
    next_edge = next_edge + BIT_NS / (1.0 + ppm_now() * 1.0e-6) / 2.0;
    if (next_edge > $realtime) #(next_edge - $realtime);
  endtask

  bit clock_level = 1'b0;

  // Data changes half a bit before each clock edge, so the clock is centered.
  task automatic send_word(bit [31:0] word);
    for (int slot = 0; slot < 4; slot++) begin
      for (int lane = 0; lane < 8; lane++)
        link_data[lane] = word[4 * lane + 3 - slot];
      half_bit();
      clock_level = ~clock_level;
      link_clk = clock_level;
      half_bit();
    end
  endtask

  // A few stray bits before the first word put the word boundary at a random
  // position, so the receiver has to slip.
  task automatic lead_in();
    repeat ($urandom_range(3)) begin
      link_data = 8'($urandom);
      half_bit();
      clock_level = ~clock_level;
      link_clk = clock_level;
      half_bit();
    end
  endtask

  task automatic cable_out();
    pulls++;
    fault_time = $realtime;
    connected = 1'b0;
    link_clk  = 1'b0;
    link_data = '0;
    #(pull_ns);
    connected = 1'b1;
    pending.delete();
    next_edge = $realtime;
    reconnect_time = $realtime;
    lead_in();
  endtask

  // frames
  bit [31:0] words [12];

  task automatic send_record();
    longint     cycle;
    bit [319:0] payload;
    bit [15:0]  crc;
    bit [39:0]  sent_cycle;
    bit         good = 1'b1;

    cycle = pending.pop_front();
    for (int k = 0; k < 10; k++) payload[32 * k +: 32] = $urandom;
    payload[319:318] = 2'b00;
    sent_cycle = 40'(cycle);

    if (fault == SKIP_CYCLE) begin
      sent_cycle  = sent_cycle + 40'd1;
      good        = 1'b0;
      fault_cycle = cycle;
      fault_before = last_whole;
      fault = NO_FAULT;
    end

    words[0] = {8'hD8, sent_cycle[23:0]};
    for (int k = 0; k < 10; k++) words[k + 1] = payload[32 * k +: 32];
    words[11] = {sent_cycle[39:24], 16'h0000};
    crc = crc_init();
    for (int k = 0; k < 11; k++) crc = crc_step(crc, words[k], 32);
    words[11][15:0] = crc_step(crc, words[11], 16);

    if (fault == FLIP_BIT) begin
      int word_index = 1 + $urandom_range(9);
      int bit_index  = $urandom_range(31);
      bit [31:0] flipped = words[word_index];
      flipped[bit_index] = ~flipped[bit_index];
      words[word_index] = flipped;
      good = 1'b0;
      fault_cycle = cycle;
      fault_before = last_whole;
      fault = NO_FAULT;
    end else if (fault == BAD_SYNC) begin
      words[0][31:24] = 8'h55;
      good = 1'b0;
      fault_cycle = cycle;
      fault_before = last_whole;
      fault = NO_FAULT;
    end

    sent_payload[cycle[13:0]] = payload;
    sent_tag[cycle[13:0]]     = 40'(cycle);
    sent_valid[cycle[13:0]]   = 1'b1;
    sent_good[cycle[13:0]]    = good;

    for (int k = 0; k < 12; k++) begin
      if (fault == PULL && k == pull_word) begin
        fault_cycle  = cycle;
        fault_before = last_whole;
        sent_good[cycle[13:0]] = 1'b0;
        fault = NO_FAULT;
        cable_out();
        return;
      end
      send_word(words[k]);
    end
    records_sent++;
    if (good) last_whole = cycle;
  endtask

  task automatic send_idle();
    bit [3:0]  kind;
    bit [23:0] info;
    bit [15:0] crc;

    kind = next_kind ? 4'd1 : 4'd0;
    if (next_kind) begin
      info = {6'd0, next_pair[8:0], 9'($urandom_range(7))};
      next_pair = (next_pair + 1) % 512;
    end else begin
      info = 24'(balance);
      balance = balance + $urandom_range(6) - 3;
    end
    next_kind = ~next_kind;

    if (fault == RESERVED_KIND) begin
      kind = 4'd9;
      fault_cycle  = -1;
      fault_before = last_whole;
      fault = NO_FAULT;
    end

    words[0] = {8'h27, info};
    words[1] = {kind, 12'h000, 16'h0000};
    crc = crc_init();
    crc = crc_step(crc, words[0], 32);
    words[1][15:0] = crc_step(crc, words[1], 16);
    idle_sent.push_back({kind, info});
    if (idle_sent.size() > 64) void'(idle_sent.pop_front());

    send_word(words[0]);
    send_word(words[1]);
    idles_sent++;
  endtask

  function automatic bit was_sent(longint cycle);
    return sent_valid[cycle[13:0]] && sent_tag[cycle[13:0]] == 40'(cycle);
  endfunction

  function automatic bit idle_was_sent(bit [27:0] contents);
    foreach (idle_sent[i])
      if (idle_sent[i] == contents) return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    link_clk  = 1'b0;
    link_data = '0;
    wait (connected);
    next_edge = $realtime;
    lead_in();
    forever begin
      if (!connected) wait (connected);
      if (pending.size() > 0) send_record();
      else                    send_idle();
    end
  end

endmodule
