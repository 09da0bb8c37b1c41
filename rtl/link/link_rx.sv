// Link word alignment, frame checks and record FIFO writes (sclk)
//
// Before lock we hunt for a sync byte and check the frame it starts. A position that
// shows no good frame for 16 words is given up through an ALIGNWD slip that the
// link manager grants, and four good frames in a row declare lock. After lock every
// frame must follow the last one directly, and a bad frame latches a loss that only
// the link reset clears. FIFO rows are written as the words arrive. The check stage
// after the trailer decides on the entry once the CRC and cycle number are known, and
// the commit reaches the FIFO one cycle later from a register.
module link_rx
  import pod_pkg::*;
(
  input  logic        sclk,
  input  logic        rst_n,

  // deserializer outputs, registered in the I/O cells on sclk
  input  logic [31:0] lanes,
  output logic        alignwd,

  // from the link manager, raw clk_core levels
  input  logic        slip_grant,
  input  logic        hold,
  input  logic        resync,

  // To the link manager; loss_reason and last_good are stable while lost is high. They
  // are kept so the crossing check finds them by name.
  output logic        slip_want = 1'b0,
  output logic        locked    = 1'b0,
  output logic        lost      = 1'b0,
  (* keep *) output logic [2:0]  loss_reason = '0,
  (* keep *) output logic        have_good   = 1'b0,
  (* keep *) output logic [39:0] last_good   = '0,

  // record FIFO write side
  output logic        row_write,
  output logic [2:0]  row_index,
  output logic [71:0] row_data,
  output logic        commit,
  output logic [17:0] commit_side,
  output logic        commit_control,
  input  logic        fifo_full,
  input  logic        control_queued
);

  localparam int SEARCH_WORDS = 16;
  localparam int SETTLE_WORDS = 8;

  // crossings from clk_core
  logic grant_level;
  logic grant_seen;
  logic hold_s;
  logic resync_s;
  logic resync_seen;

  sync_bit grant_sync  (.clk(sclk), .rst_n, .d(slip_grant), .q(grant_level));
  sync_bit hold_sync   (.clk(sclk), .rst_n, .d(hold),       .q(hold_s));
  sync_bit resync_sync (.clk(sclk), .rst_n, .d(resync),     .q(resync_s));

  // Word register. The sync byte is decoded from the deserializer outputs into
  // registers beside it, so the frame start does not wait for the decode.
  logic [31:0] word;
  logic        sync_record;
  logic        sync_idle;
  logic        is_sync;

  always_ff @(posedge sclk) begin
    word        <= lanes;
    sync_record <= lanes[31:24] == SYNC_RECORD;
    sync_idle   <= lanes[31:24] == SYNC_IDLE;
  end

  assign is_sync = sync_record | sync_idle;

  // search state
  typedef enum logic [1:0] {SEARCH, WAIT_GRANT, SETTLE} search_t;

  search_t    search;
  logic [4:0] window;
  logic [2:0] settle;
  logic [1:0] good_count;

  // frame tracking
  logic        tracking;
  logic [3:0]  position;
  logic        frame_record;
  logic [15:0] crc;
  logic [23:0] header_cycle;
  logic [31:0] previous;

  logic frame_start;
  logic last_word;
  logic framing_error;

  assign frame_start   = tracking ? position == 4'd0 : (search == SEARCH && is_sync);
  assign last_word     = tracking && position == (frame_record ? 4'd11 : 4'd1);
  assign framing_error = tracking && position == 4'd0 && !is_sync;

  // The CRC is linear, so the state and word terms are computed apart and the
  // choice of seed comes last. It keeps the sync decode off the XOR trees.
  logic [15:0] crc_from_state;
  logic [15:0] crc_from_init;
  logic [15:0] crc_from_word;
  logic [15:0] crc_word;
  logic [15:0] crc_trailer;
  logic [15:0] crc_seed;

  // Icarus loses package constants in port expressions, so the seed goes through a net.
  assign crc_seed = CRC_INIT;

  crc16 #(.WIDTH(32)) state_step (.crc_in(crc),      .data(32'd0), .crc_out(crc_from_state));
  crc16 #(.WIDTH(32)) init_step  (.crc_in(crc_seed), .data(32'd0), .crc_out(crc_from_init));
  crc16 #(.WIDTH(32)) word_step  (.crc_in(16'd0),    .data(word),  .crc_out(crc_from_word));

  assign crc_word = (frame_start ? crc_from_init : crc_from_state) ^ crc_from_word;

  crc16 #(.WIDTH(16)) trailer_step (
    .crc_in  (crc),
    .data    (word[31:16]),
    .crc_out (crc_trailer)
  );

  // Check stage, the cycle after a last word. The CRC is kept as the XOR of the
  // computed and received values, so a good frame shows a zero syndrome.
  logic        check;
  logic        check_record;
  logic [15:0] check_syndrome;
  logic        check_rest_ok;
  logic [15:0] check_cycle_high;
  logic        low_match;

  logic [39:0] expected;
  logic        crc_ok;
  logic        frame_good;
  logic [39:0] frame_cycle;

  assign crc_ok      = check_syndrome == 16'h0000;
  assign frame_good  = crc_ok && check_rest_ok;
  assign frame_cycle = {check_cycle_high, header_cycle};

  // Verdict stage, one cycle later, for the search and loss logic only. The FIFO
  // commit is decided in the check stage and registered beside the verdict.
  logic       verdict;
  logic       verdict_good;
  logic [2:0] verdict_reason;
  logic       framing_seen;

  // FIFO acceptance
  logic gap_pending;
  logic accept;
  logic take_marker;
  logic take_record;
  logic take_control;
  logic overflow;
  logic forward_wanted;

  assign accept       = check && frame_good && locked && !lost && !hold_s;
  assign take_marker  = accept && gap_pending && !fifo_full;
  assign take_record  = accept && !gap_pending && check_record && !fifo_full;
  assign take_control = accept && !gap_pending && !check_record && resync_s &&
                        resync_seen && !control_queued && !fifo_full && forward_wanted;
  assign overflow     = accept && !gap_pending && check_record && fifo_full;

  // The commit is registered, so the FIFO pointer moves in the cycle after the check
  // stage. Commits stay at least two cycles apart, so the FIFO's registered full and
  // control_queued still include the last commit at the next check stage.
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      commit         <= 1'b0;
      commit_control <= 1'b0;
      commit_side    <= '0;
    end else begin
      commit         <= take_marker | take_record | take_control;
      commit_control <= take_control;
      commit_side    <= gap_pending ? 18'h30000 :
                        !check_record ? 18'h10000 : {2'b00, check_cycle_high};
    end

  // Forwarding order while resynchronizing: one balance frame, then each ID pair's
  // count frame once. Taking any idle frame whenever the slot is free can alias with
  // the alternating kinds and the pair rotation and never reach some pairs.
  //
  // The map of forwarded pairs is a 32 x 16 distributed RAM, addressed by the low five
  // pair bits with one bit per group of 32 pairs. A resync rise, and the reset, clear
  // it in a 32-cycle walk, and no balance frame is taken while the walk runs. No count
  // frame is wanted before a balance frame, so every lookup that can lead to a write
  // reads the cleared map.
  logic [15:0]  forwarded [32];
  logic [15:0]  forwarded_group;
  logic [15:0]  pair_groups;
  logic [8:0]   idle_pair;
  logic         pair_fresh;
  logic         balance_sent;
  logic         resync_rise;
  logic         map_set;
  logic [8:0]   map_pair;
  logic [15:0]  map_groups;
  logic         clearing;
  logic [4:0]   clear_address;
  logic [3:0]   check_kind;

  assign check_kind     = check_cycle_high[15:12];
  assign resync_rise    = resync_s && !resync_seen;
  assign forward_wanted = check_kind == IDLE_KIND_BALANCE ? !balance_sent && !clearing :
                          check_kind == IDLE_KIND_COUNT && balance_sent && pair_fresh;

  // The map is read in two steps, the group word from word 0 of an idle frame and
  // then the pair's bit at its last word, and written with that word one cycle after
  // the check stage. A lookup can therefore miss the pair taken from the frame just
  // before. Its answer is not used, because the earlier control entry is still queued
  // at this frame's check stage, so no write ever starts from a stale group word.
  always_ff @(posedge sclk)
    if (clearing)
      forwarded[clear_address] <= '0;
    else if (map_set)
      forwarded[map_pair[4:0]] <= map_groups | (16'd1 << map_pair[8:5]);

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      forwarded_group <= '0;
      pair_groups     <= '0;
      idle_pair       <= '0;
      pair_fresh      <= 1'b0;
      balance_sent    <= 1'b0;
      resync_seen     <= 1'b0;
      map_set         <= 1'b0;
      map_pair        <= '0;
      map_groups      <= '0;
      clearing        <= 1'b1;
      clear_address   <= '0;
    end else begin
      resync_seen     <= resync_s;
      forwarded_group <= forwarded[word[13:9]];

      if (last_word && !frame_record) begin
        idle_pair   <= previous[17:9];
        pair_groups <= forwarded_group;
        pair_fresh  <= !forwarded_group[previous[17:14]];
      end

      map_set    <= take_control && check_kind == IDLE_KIND_COUNT;
      map_pair   <= idle_pair;
      map_groups <= pair_groups;

      if (resync_rise) begin
        clearing      <= 1'b1;
        clear_address <= '0;
        balance_sent  <= 1'b0;
      end else begin
        if (clearing) begin
          clear_address <= clear_address + 5'd1;
          if (clear_address == 5'd31) clearing <= 1'b0;
        end
        if (take_control && check_kind == IDLE_KIND_BALANCE) balance_sent <= 1'b1;
      end
    end

  // row writes: records fill rows 0 to 4 at positions 2 to 10, idle frames row 0 at 1
  logic [2:0] record_row;

  assign record_row = 3'(position[3:1] - 3'd1);
  assign row_write  = tracking &&
                      (frame_record ? (position[0] == 1'b0 && position >= 4'd2 && position <= 4'd10)
                                    : position == 4'd1);
  assign row_index  = frame_record ? record_row : 3'd0;

  logic [7:0] row_nibbles;

  assign row_nibbles = !frame_record      ? 8'h00 :
                       record_row == 3'd0 ? header_cycle[7:0] :
                       record_row == 3'd1 ? header_cycle[15:8] :
                       record_row == 3'd2 ? header_cycle[23:16] : 8'h00;
  assign row_data    = {row_nibbles[7:4], word, row_nibbles[3:0], previous};

  // frame tracking and checks
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      tracking         <= 1'b0;
      position         <= '0;
      frame_record     <= 1'b0;
      crc              <= '0;
      header_cycle     <= '0;
      previous         <= '0;
      check            <= 1'b0;
      check_record     <= 1'b0;
      check_syndrome   <= '0;
      check_rest_ok    <= 1'b0;
      check_cycle_high <= '0;
      low_match        <= 1'b0;
      verdict          <= 1'b0;
      verdict_good     <= 1'b0;
      verdict_reason   <= '0;
      framing_seen     <= 1'b0;
    end else begin
      previous <= word;
      check    <= last_word && !lost;

      if (frame_start) begin
        frame_record <= sync_record;
        header_cycle <= word[23:0];
      end

      if (frame_start || tracking) crc <= crc_word;

      if (tracking && position == 4'd1)
        low_match <= header_cycle == expected[23:0];

      if (last_word) begin
        check_record     <= frame_record;
        check_syndrome   <= crc_trailer ^ word[15:0];
        check_cycle_high <= word[31:16];
        check_rest_ok    <= frame_record ? !have_good || (low_match && word[31:16] == expected[39:24])
                                         : word[31:28] == IDLE_KIND_BALANCE || word[31:28] == IDLE_KIND_COUNT;
      end

      verdict        <= check;
      verdict_good   <= frame_good;
      verdict_reason <= {crc_ok && !check_record, crc_ok && check_record, !crc_ok};
      framing_seen   <= framing_error;

      // tracking drops on a bad frame before lock and stops for good on a loss
      if (lost || search != SEARCH || framing_error || (verdict && !verdict_good && !locked)) begin
        tracking <= 1'b0;
        position <= '0;
      end else if (frame_start) begin
        tracking <= 1'b1;
        position <= 4'd1;
      end else if (tracking) begin
        position <= last_word ? 4'd0 : position + 4'd1;
      end
    end

  // search, lock and loss
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      search      <= SEARCH;
      window      <= '0;
      settle      <= '0;
      good_count  <= '0;
      grant_seen  <= 1'b0;
      slip_want   <= 1'b0;
      alignwd     <= 1'b0;
      locked      <= 1'b0;
      lost        <= 1'b0;
      loss_reason <= '0;
    end else begin
      grant_seen <= grant_level;
      alignwd    <= 1'b0;

      if (!locked) begin
        case (search)
          SEARCH: begin
            if (verdict && verdict_good && !framing_seen) begin
              window <= '0;
              if (good_count == 2'd3) locked <= 1'b1;
              good_count <= good_count + 2'd1;
            end else begin
              if (window != 5'(SEARCH_WORDS)) window <= window + 5'd1;
              if ((verdict && !verdict_good) || framing_seen) good_count <= '0;
              if (!tracking && window == 5'(SEARCH_WORDS)) begin
                slip_want <= ~slip_want;
                search    <= WAIT_GRANT;
              end
            end
          end
          WAIT_GRANT:
            if (grant_level != grant_seen) begin
              alignwd <= 1'b1;
              settle  <= '0;
              search  <= SETTLE;
            end
          default: begin
            settle <= settle + 3'd1;
            if (settle == 3'(SETTLE_WORDS - 1)) begin
              window     <= '0;
              good_count <= '0;
              search     <= SEARCH;
            end
          end
        endcase
      end else if (!lost) begin
        if (verdict && !verdict_good) begin
          lost        <= 1'b1;
          loss_reason <= verdict_reason;
        end
        if (framing_seen) begin
          lost <= 1'b1;
          loss_reason[2] <= 1'b1;
        end
      end
    end

  // cycle numbers and overflow gap
  logic        record_passed;
  logic        passed;
  logic [39:0] passed_cycle;

  assign record_passed = check && frame_good && check_record && locked && !lost;

  // The last good cycle moves with the commit, a cycle after the expected one, so a
  // clock that stops between the two edges never leaves a record reported good that
  // the FIFO lacks.
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      have_good    <= 1'b0;
      last_good    <= '0;
      expected     <= '0;
      passed       <= 1'b0;
      passed_cycle <= '0;
      gap_pending  <= 1'b0;
    end else begin
      passed       <= record_passed;
      passed_cycle <= frame_cycle;

      if (record_passed) expected <= frame_cycle + 40'd1;

      if (passed) begin
        have_good <= 1'b1;
        last_good <= passed_cycle;
      end

      if (overflow)    gap_pending <= 1'b1;
      if (take_marker) gap_pending <= 1'b0;
    end

endmodule
