// Reference link receiver for the transmitter loopback, written from the link format
`timescale 1ns/1ps
module link_rx_check
  import link_frame_pkg::*;
#(
  parameter int PORT   = 0,
  parameter bit REPORT = 1
) (
  input logic       link_clk,
  input logic [7:0] link_data
);

  localparam realtime CLOCK_TIMEOUT_NS = 213.0;
  localparam int      RING = 65536;

  bit locked = 0;

  // expected records by global cycle, and the offset of a restarted count
  bit [319:0] expected[];
  bit         expected_set[];
  longint     expected_base = 0;
  longint     cycle_offset = 0;

  // cycle end times, filled by the testbench
  realtime end_time[RING];
  longint  end_tag[RING];
  realtime frame_delay_limit_ns = 250.0;

  // results
  int errors         = 0;
  int records_seen   = 0;
  int idle_seen      = 0;
  int locks          = 0;
  int losses[4];     // CRC, cycle number, framing, clock
  int slips          = 0;
  realtime lock_time_max = 0.0;
  realtime frame_delay_max = 0.0;
  int count_checks   = 0;

  initial begin
    for (int i = 0; i < RING; i++) end_tag[i] = -1;
    for (int i = 0; i < 4; i++) losses[i] = 0;
  end

  task automatic set_expected(longint cycle, bit [319:0] payload);
    longint index;
    if (expected.size() == 0) expected_base = cycle;
    index = cycle - expected_base;
    if (index >= expected.size()) begin
      expected     = new[index + 1024](expected);
      expected_set = new[index + 1024](expected_set);
    end
    expected[index]     = payload;
    expected_set[index] = 1;
  endtask

  task automatic cycle_end(longint cycle);
    end_time[cycle % RING] = $realtime;
    end_tag[cycle % RING]  = cycle;
  endtask

  function automatic void error(string what);
    errors++;
    if (REPORT && errors <= 10) $display("%t rx %0d: %s", $realtime, PORT, what);
  endfunction

  // bit capture state
  bit [3:0] lane_history[8];
  longint   bit_count = 0;
  int       align = 0;
  realtime  last_edge = 0.0;
  realtime  hunt_start = 0.0;
  bit       clock_seen = 0;

  // frame assembly
  bit [383:0] frame;
  int  frame_words = 0;
  int  frame_length = 0;
  int  good_frames = 0;
  int  words_without_good = 0;
  bit  have_cycle = 0;
  bit [39:0] last_cycle;
  int  last_kind = -1;
  int  last_pair = -1;

  // stream counts rebuilt from the records, trusted until the first loss
  bit  counts_valid = 1;
  int  balance = 0;
  int  outstanding[512];
  initial for (int i = 0; i < 512; i++) outstanding[i] = 0;

  function automatic void lose(int reason, string what);
    if (locked) begin
      losses[reason]++;
      if ($test$plusargs("rx_trace")) $display("%t rx %0d: loss, %s", $realtime, PORT, what);
    end
    locked = 0;
    hunt_start = $realtime;
    good_frames = 0;
    words_without_good = 0;
    frame_words = 0;
    have_cycle = 0;
    last_kind = -1;
    last_pair = -1;
    counts_valid = 0;
  endfunction

  function automatic void count_record(bit [319:0] packed_record);
    record_t r = unpack_record(packed_record);
    if (r.aw_valid) begin
      balance += int'(r.aw_len) + 1;
      outstanding[{1'b0, r.aw_id}]++;
    end
    if (r.w_valid) balance--;
    if (r.b_valid && outstanding[{1'b0, r.b_id}] > 0) outstanding[{1'b0, r.b_id}]--;
    if (r.ar_valid) outstanding[{1'b1, r.ar_id}]++;
    if (r.r_valid && r.r_last && outstanding[{1'b1, r.r_id}] > 0) outstanding[{1'b1, r.r_id}]--;
  endfunction

  function automatic void check_record(bit [39:0] cycle);
    bit [319:0] payload = frame[351:32];
    longint global_cycle = longint'(cycle) + cycle_offset;
    longint index = global_cycle - expected_base;
    realtime delay;
    if (have_cycle && cycle != last_cycle + 40'd1) begin
      lose(1, $sformatf("cycle %0d after %0d", cycle, last_cycle));
      return;
    end
    have_cycle = 1;
    last_cycle = cycle;
    records_seen++;
    if (index < 0 || index >= expected.size() || !expected_set[index]) begin
      if (payload != '0) error($sformatf("cycle %0d: payload with no record", global_cycle));
    end else if (payload != expected[index]) begin
      error($sformatf("cycle %0d: payload differs", global_cycle));
    end
    if (end_tag[global_cycle % RING] == global_cycle) begin
      delay = $realtime - end_time[global_cycle % RING];
      if (delay > frame_delay_max) frame_delay_max = delay;
      if (delay > frame_delay_limit_ns)
        error($sformatf("cycle %0d: frame complete %0.1f ns after the cycle end", global_cycle, delay));
    end
    count_record(payload);
  endfunction

  function automatic void check_idle(bit [3:0] kind, bit [23:0] info);
    int pair;
    idle_seen++;
    if (last_kind >= 0 && int'(kind) == last_kind)
      error($sformatf("idle kind %0d twice in a row", kind));
    last_kind = int'(kind);
    if (kind == 4'd1) begin
      pair = int'({info[17], info[16:9]});
      if (info[23:18] != 0) error("count frame with nonzero upper bits");
      if (last_pair >= 0 && pair != (last_pair + 1) % 512)
        error($sformatf("count frame for pair %0d after %0d", pair, last_pair));
      last_pair = pair;
      if (counts_valid) begin
        count_checks++;
        if (int'(info[8:0]) != outstanding[pair])
          error($sformatf("pair %0d count %0d, rebuilt %0d", pair, info[8:0], outstanding[pair]));
      end
    end else if (counts_valid) begin
      count_checks++;
      if (info != balance[23:0])
        error($sformatf("balance %0d, rebuilt %0d", $signed(info), balance));
    end
  endfunction

  // one whole frame behind a valid sync byte
  function automatic void frame_done();
    bit good;
    if (frame_length == 12) good = record_crc(frame) == frame[367:352];
    else good = idle_crc(frame[63:0]) == frame[47:32]
                && frame[63:60] <= 4'd1 && frame[59:48] == 12'h000;

    if (!locked) begin
      if (good) begin
        good_frames++;
        words_without_good = 0;
        if (good_frames == 4) begin
          locked = 1;
          locks++;
          if ($realtime - hunt_start > lock_time_max) lock_time_max = $realtime - hunt_start;
        end
      end else begin
        good_frames = 0;
      end
      return;
    end

    if (!good) begin
      lose(frame_length == 2 && frame[63:60] > 4'd1 ? 2 : 0, "bad frame");
      return;
    end
    if (frame_length == 12) check_record({frame[383:368], frame[23:0]});
    else check_idle(frame[63:60], frame[23:0]);
  endfunction

  function automatic void slip_if_stuck();
    if (!locked && words_without_good >= 16) begin
      align = (align + 1) % 4;
      slips++;
      words_without_good = 0;
      frame_words = 0;
      good_frames = 0;
    end
  endfunction

  function automatic void word_done(bit [31:0] word);
    if (frame_words == 0) begin
      if (word[31:24] == SYNC_RECORD) frame_length = 12;
      else if (word[31:24] == SYNC_IDLE) frame_length = 2;
      else begin
        if (locked) lose(2, $sformatf("word %08h at a frame start", word));
        else begin
          good_frames = 0;
          words_without_good++;
        end
        slip_if_stuck();
        return;
      end
    end
    frame[32 * frame_words +: 32] = word;
    frame_words++;
    if (!locked) words_without_good++;
    if (frame_words == frame_length) begin
      frame_words = 0;
      frame_done();
    end
    slip_if_stuck();
  endfunction

  bit [31:0] word;
  always @(link_clk) begin
    if (!clock_seen || $realtime - last_edge > CLOCK_TIMEOUT_NS) hunt_start = $realtime;
    clock_seen = 1;
    last_edge = $realtime;
    for (int lane = 0; lane < 8; lane++)
      lane_history[lane] = {lane_history[lane][2:0], link_data[lane]};
    bit_count++;
    if (bit_count % 4 == longint'(align)) begin
      for (int lane = 0; lane < 8; lane++) word[4 * lane +: 4] = lane_history[lane];
      word_done(word);
    end
  end

  // clock offset measured over 20 us of edges, from 5 us on
  realtime window_first = 0.0, window_last = 0.0;
  int window_edges = 0;
  initial begin
    #5000;
    @(posedge link_clk) window_first = $realtime;
    while ($realtime - window_first < 20000.0) begin
      @(posedge link_clk);
      window_edges++;
    end
    window_last = $realtime;
  end

  function automatic real measured_ppm();
    if (window_edges == 0) return 1.0e9;
    return (4.0 * window_edges / (window_last - window_first) - 1.0) * 1.0e6;
  endfunction

  // clock watchdog
  initial forever begin
    #10;
    if (clock_seen && $realtime - last_edge > CLOCK_TIMEOUT_NS && locked) lose(3, "no clock");
  end

  // end-of-run checks
  int passes = 0;
  int fails  = 0;

  function automatic void expect_that(bit condition, string what);
    if (condition) passes++;
    else begin
      fails++;
      $display("FAIL: port %0d %s", PORT, what);
    end
  endfunction

  function automatic void report(int crc_losses, int cycle_losses, int framing_losses,
                                 int clock_losses, real ppm_low, real ppm_high);
    real ppm_seen = measured_ppm();
    $display("port %0d: records %0d idle %0d locks %0d losses crc %0d cycle %0d framing %0d clock %0d slips %0d",
             PORT, records_seen, idle_seen, locks, losses[0], losses[1], losses[2], losses[3], slips);
    $display("port %0d: lock time max %0.1f ns, frame delay max %0.1f ns, count checks %0d, clock %0.1f ppm",
             PORT, lock_time_max, frame_delay_max, count_checks, ppm_seen);
    expect_that(errors == 0, $sformatf("receiver errors %0d", errors));
    expect_that(losses[0] == crc_losses, $sformatf("CRC losses %0d, expected %0d", losses[0], crc_losses));
    expect_that(losses[1] == cycle_losses,
                $sformatf("cycle number losses %0d, expected %0d", losses[1], cycle_losses));
    expect_that(losses[2] == framing_losses,
                $sformatf("framing losses %0d, expected %0d", losses[2], framing_losses));
    expect_that(losses[3] == clock_losses,
                $sformatf("clock losses %0d, expected %0d", losses[3], clock_losses));
    expect_that(locks == 1 + losses[0] + losses[1] + losses[2] + losses[3], "relock after every loss");
    expect_that(locked, "locked at the end");
    expect_that(lock_time_max < 100000.0, $sformatf("lock time %0.1f ns under 100 us", lock_time_max));
    expect_that(frame_delay_max > 0.0 && frame_delay_max <= frame_delay_limit_ns,
                $sformatf("frame delay %0.1f ns within %0.1f ns", frame_delay_max, frame_delay_limit_ns));
    expect_that(count_checks > 100, $sformatf("idle counts checked %0d times", count_checks));
    expect_that(records_seen > 900, $sformatf("records received %0d", records_seen));
    expect_that(ppm_seen > ppm_low && ppm_seen < ppm_high,
                $sformatf("clock offset %0.1f ppm within %0.1f to %0.1f", ppm_seen, ppm_low, ppm_high));
  endfunction

endmodule
