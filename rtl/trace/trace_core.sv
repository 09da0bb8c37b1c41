// Trace merge, SDRAM controller and readout path: the part of the trace unit that
// is shared by the four ports. The filters sit beside their ports (trace_port).
module trace_core
  import pod_pkg::*;
#(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic                               clk_sdram,
  input  logic                               clk_dq7,
  input  logic                               rst_sdram_n,
  input  logic                               rst_sdram_power_n,

  // from the trace filters beside the ports, port p in slice p
  input  logic [PORTS-1:0]                   head_valid,
  input  logic [PORTS*128-1:0]               head_record,
  input  logic [PORTS*COUNT_W-1:0]           head_count,
  output logic [PORTS-1:0]                   head_pop,
  input  logic [PORTS-1:0]                   loss_open,
  input  logic [PORTS*CYCLE_W-1:0]           loss_open_cycle,
  input  logic [PORTS*COUNT_W-1:0]           loss_open_count,
  output logic [COUNT_W-1:0]                 count_now,

  // sequencer, capture end and host commands
  input  logic [CYCLE_W-1:0]                 released_cycle,
  input  logic                               released_valid,
  input  logic                               released_forgotten,
  input  logic                               end_valid,
  input  logic [CYCLE_W-1:0]                 end_cycle,
  input  logic                               stop_request,
  input  logic                               restart_request,

  // block space 9
  input  logic                               read_request,
  input  logic [32:0]                        read_address,
  output logic                               read_valid,
  output logic [31:0]                        read_data,

  output logic [31:0]                        trace_status,
  output logic [31:0]                        trace_stored,

  output logic                               sdram_cke,
  output logic                               sdram_cs_n,
  output logic                               sdram_ras_n,
  output logic                               sdram_cas_n,
  output logic                               sdram_we_n,
  output logic [1:0]                         sdram_ba,
  output logic [12:0]                        sdram_a,
  output logic [3:0]                         sdram_dqm,
  inout  wire  [31:0]                        sdram_dq
);

  localparam int WORD_W = RING_LOG2 + 2;

  //--------------------------------------------------------------------------
  // merge and the crossing to clk_sdram

  logic         merge_valid;
  logic         merge_ready;
  logic [129:0] merge_data;
  logic         running;
  logic         ended;

  trace_merge merge (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .head_valid      (head_valid),
    .head_record     (head_record),
    .head_count      (head_count),
    .head_pop        (head_pop),
    .loss_open       (loss_open),
    .loss_open_cycle (loss_open_cycle),
    .loss_open_count (loss_open_count),
    .count           (count_now),
    .released_cycle  (released_cycle),
    .released_valid  (released_valid),
    .released_forgotten (released_forgotten),
    .end_valid       (end_valid),
    .end_cycle       (end_cycle),
    .stop_request    (stop_request),
    .restart_request (restart_request),
    .fifo_valid      (merge_valid),
    .fifo_ready      (merge_ready),
    .fifo_data       (merge_data),
    .running         (running),
    .ended           (ended)
  );

  logic         record_valid;
  logic         record_ready;
  logic [129:0] record_data;

  prefetch_fifo #(.WIDTH(130), .DEPTH_LOG2(4), .POP_AHEAD(1'b1)) trace_fifo (
    .wr_clk   (clk_core),
    .wr_rst_n (rst_core_n),
    .wr_valid (merge_valid),
    .wr_ready (merge_ready),
    .wr_data  (merge_data),
    .rd_clk   (clk_sdram),
    .rd_rst_n (rst_sdram_n),
    .rd_valid (record_valid),
    .rd_ready (record_ready),
    .rd_data  (record_data)
  );

  //--------------------------------------------------------------------------
  // readout request, clk_core to clk_sdram by handshake

  logic              request_level;
  logic [WORD_W-1:0] request_word;
  logic              request_seen_sdram;
  logic              request_last_sdram;
  logic              ack_core;

  sync_bit request_sync (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(request_level),
                         .q(request_seen_sdram));

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) request_last_sdram <= 1'b0;
    else              request_last_sdram <= request_seen_sdram;

  sync_bit ack_sync (.clk(clk_core), .rst_n(rst_core_n), .d(request_last_sdram), .q(ack_core));

  //--------------------------------------------------------------------------
  // controller

  logic               stream_start;
  logic               word_valid;
  logic               word_ready;
  logic [WORD_W-1:0]  word_address;
  logic [31:0]        word_data;
  logic               ready_sdram;
  logic               stopped_sdram;
  logic               wrapped_sdram;
  logic [RING_LOG2:0] stored_sdram;

  assign stream_start = request_seen_sdram != request_last_sdram;

  // The start word is held by clk_core from the request toggle until the
  // acknowledge returns, so it is stable when the toggle arrives here.
  sdram_ctrl #(
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES)
  ) controller (
    .clk          (clk_sdram),
    .clk_dq7      (clk_dq7),
    .rst_n        (rst_sdram_n),
    .rst_power_n  (rst_sdram_power_n),
    .in_valid     (record_valid),
    .in_ready     (record_ready),
    .in_data      (record_data),
    .stream_start (stream_start),
    .stream_word  (request_word),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_address (word_address),
    .word_data    (word_data),
    .ready        (ready_sdram),
    .stopped      (stopped_sdram),
    .wrapped      (wrapped_sdram),
    .stored       (stored_sdram),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

  // The readout FIFO's full flag is a comparison of synchronized pointers; register
  // slices keep it out of the reader's decisions in the controller. There are two,
  // because the FIFO sits in the middle of the die: the first one's ready flag stays by
  // the controller, the second one's by the FIFO (full run 19, seeds 2 and 4).
  logic              near_valid;
  logic              near_ready;
  logic [WORD_W+31:0] near_data;
  logic              slice_valid;
  logic              slice_ready;
  logic [WORD_W+31:0] slice_data;

  reg_slice #(.WIDTH(WORD_W + 32)) readout_near (
    .clk       (clk_sdram),
    .rst_n     (rst_sdram_n),
    .in_valid  (word_valid),
    .in_ready  (word_ready),
    .in_data   ({word_address, word_data}),
    .out_valid (near_valid),
    .out_ready (near_ready),
    .out_data  (near_data)
  );

  reg_slice #(.WIDTH(WORD_W + 32)) readout_slice (
    .clk       (clk_sdram),
    .rst_n     (rst_sdram_n),
    .in_valid  (near_valid),
    .in_ready  (near_ready),
    .in_data   (near_data),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  (slice_data)
  );

  logic                     head_word_valid;
  logic                     head_word_ready;
  logic [WORD_W+31:0]       head_word;

  prefetch_fifo #(.WIDTH(WORD_W + 32), .DEPTH_LOG2(4)) readout_fifo (
    .wr_clk   (clk_sdram),
    .wr_rst_n (rst_sdram_n),
    .wr_valid (slice_valid),
    .wr_ready (slice_ready),
    .wr_data  (slice_data),
    .rd_clk   (clk_core),
    .rd_rst_n (rst_core_n),
    .rd_valid (head_word_valid),
    .rd_ready (head_word_ready),
    .rd_data  (head_word)
  );

  //--------------------------------------------------------------------------
  // status, clk_sdram to clk_core: levels through synchronizers, the ring count
  // and wrap flag as a snapshot by handshake

  logic ready_core;
  logic stopped_core;

  sync_bit ready_sync   (.clk(clk_core), .rst_n(rst_core_n), .d(ready_sdram),   .q(ready_core));
  sync_bit stopped_sync (.clk(clk_core), .rst_n(rst_core_n), .d(stopped_sdram), .q(stopped_core));

  logic                 snap_level;
  logic                 snap_ack_sdram;
  logic [RING_LOG2+2:0] snap_sdram;
  logic                 snap_seen_core;
  logic                 snap_taken_core;
  logic [RING_LOG2+2:0] snap_core;

  always_ff @(posedge clk_sdram or negedge rst_sdram_n)
    if (!rst_sdram_n) begin
      snap_level <= 1'b0;
      snap_sdram <= '0;
    end else if (snap_ack_sdram == snap_level) begin
      snap_level <= !snap_level;
      snap_sdram <= {stopped_sdram, wrapped_sdram, stored_sdram};
    end

  sync_bit snap_sync (.clk(clk_core), .rst_n(rst_core_n), .d(snap_level), .q(snap_seen_core));
  sync_bit snap_back (.clk(clk_sdram), .rst_n(rst_sdram_n), .d(snap_taken_core), .q(snap_ack_sdram));

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      snap_taken_core <= 1'b0;
      snap_core       <= '0;
    end else if (snap_seen_core != snap_taken_core) begin
      snap_taken_core <= snap_seen_core;
      snap_core       <= snap_sdram;
    end

  logic               snap_stopped;
  logic               snap_wrapped;
  logic [RING_LOG2:0] snap_stored;

  assign {snap_stopped, snap_wrapped, snap_stored} = snap_core;

  assign trace_status = {27'd0, ended, snap_wrapped, stopped_core && snap_stopped, running,
                         ready_core};
  assign trace_stored = 32'(snap_stored);

  //--------------------------------------------------------------------------
  // block reads of space 9

  logic              readable;
  logic              waiting;
  logic [WORD_W-1:0] wanted;
  logic              expected_valid;
  logic [WORD_W-1:0] expected;
  logic              need_stream;
  logic              head_matches;

  assign readable = !running && stopped_core && snap_stopped;

  logic [32:0] ring_words;
  logic        in_ring;
  logic        more_words;

  assign ring_words = {{(30 - RING_LOG2){1'b0}}, snap_stored, 2'b00};
  assign in_ring    = read_address < ring_words;

  // The stream ends at the last stored word, so a read after it starts a new one. The
  // next address is compared at full width because wanted + 1 wraps on a full ring.
  assign more_words = 33'(wanted) + 33'd1 < ring_words;

  // Words left from a stream of the old ring are drained while the ring cannot be read,
  // since a restart ends a stream wherever the host stopped reading it.
  assign head_matches    = head_word[WORD_W+31:32] == wanted;
  assign head_word_ready = head_word_valid && (waiting || !readable);

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      read_valid     <= 1'b0;
      read_data      <= '0;
      waiting        <= 1'b0;
      wanted         <= '0;
      expected_valid <= 1'b0;
      expected       <= '0;
      need_stream    <= 1'b0;
      request_level  <= 1'b0;
      request_word   <= '0;
    end else begin
      read_valid <= 1'b0;

      if (read_request) begin
        if (!readable || !in_ring) begin
          read_valid <= 1'b1;
          read_data  <= '0;
        end else begin
          waiting     <= 1'b1;
          wanted      <= read_address[WORD_W-1:0];
          need_stream <= !expected_valid || expected != read_address[WORD_W-1:0];
        end
      end

      if (waiting) begin
        if (!readable) begin
          waiting    <= 1'b0;
          read_valid <= 1'b1;
          read_data  <= '0;
        end else if (head_word_valid && head_matches) begin
          waiting        <= 1'b0;
          read_valid     <= 1'b1;
          read_data      <= head_word[31:0];
          expected_valid <= more_words;
          expected       <= wanted + 1'b1;
        end
      end

      if (waiting && need_stream && request_level == ack_core) begin
        need_stream    <= 1'b0;
        request_level  <= !request_level;
        request_word   <= wanted;
        expected_valid <= 1'b0;
      end

      if (!readable) expected_valid <= 1'b0;
    end

endmodule
