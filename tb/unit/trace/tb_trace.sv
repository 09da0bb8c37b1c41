// Trace unit testbench: port streams from a case folder, trace_top, SDRAM model and readback
`timescale 1ns/1ps
module tb_trace;
  import pod_pkg::*;

  parameter int RING_LOG2 = 22;
  parameter int ROWS_LOG2 = 6;

  localparam real CORE_PERIOD  = 1000.0 / 75.0;
  localparam real SDRAM_PERIOD = 8.0;
  // board: clock to pin and trace to the SDRAM, and the trace back
  localparam real OUT_DELAY  = 3.0;
  localparam real BACK_DELAY = 0.6;

  string case_dir;
  int    errors;
  logic  rate_mode;
  logic  wrong_expectation;
  logic  dense;
  logic  wrong_order;
  logic  wrong_floor;
  logic  wrong_last;
  logic  latch_release;
  logic  skip_stop;
  // +status_limit=n narrows the restart status bound, so that a twin run must fail on it
  int    status_limit;

  //--------------------------------------------------------------------------
  // clocks and resets

  logic clk_core = 1'b0;
  logic clk_sdram = 1'b0;
  logic clk_sdram_pin = 1'b0;
  logic clk_dq7 = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sdram_n = 1'b0;
  logic rst_sdram_power_n = 1'b0;

  // clk_dq7 is five eighths of a 750 MHz VCO period behind clk_sdram, or +dq7_delay=ns
  real dq7_delay = 0.625 * SDRAM_PERIOD / 6.0;

  initial void'($value$plusargs("dq7_delay=%f", dq7_delay));

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(SDRAM_PERIOD / 2.0) clk_sdram = !clk_sdram;
  always @(clk_sdram) clk_sdram_pin <= #(SDRAM_PERIOD / 2.0) clk_sdram;
  always @(clk_sdram) clk_dq7 <= #(dq7_delay) clk_sdram;

  //--------------------------------------------------------------------------
  // unit under test

  logic                               set_write = 1'b0;
  logic [15:0]                        set_address = '0;
  logic [31:0]                        set_data = '0;
  logic [PORTS*RANGES*RANGE_BITS-1:0] ranges = '0;

  logic [PORTS-1:0]            out_valid = '0;
  logic [PORTS*CYCLE_W-1:0]    out_cycle = '0;
  logic [PORTS*CONDITIONS-1:0] out_hit = '0;
  logic [PORTS*3-1:0]          out_kind = '0;
  logic [PORTS*ID_W-1:0]       out_id = '0;
  logic [PORTS*ADDR_W-1:0]     out_addr = '0;
  logic [PORTS*16-1:0]         out_latency = '0;
  logic [PORTS*8-1:0]          out_len = '0;
  logic [PORTS*3-1:0]          out_size = '0;
  logic [PORTS*2-1:0]          out_burst = '0;
  logic [PORTS*DATA_W-1:0]     out_data = '0;
  logic [PORTS*STRB_W-1:0]     out_strb = '0;
  logic [PORTS-1:0]            out_last = '0;
  logic [PORTS*2-1:0]          out_resp = '0;

  // The port core's range results, computed here from the same ranges; the cases
  // select no data mask.
  logic [PORTS*RANGES-1:0]     out_range_hits;
  logic [PORTS*DATA_MASKS-1:0] out_mask_hits = '0;

  always_comb
    for (int port = 0; port < PORTS; port++)
      for (int index = 0; index < RANGES; index++)
        out_range_hits[port * RANGES + index] =
          out_addr[port * ADDR_W +: ADDR_W] >= ranges[(port * RANGES + index) * RANGE_BITS +: ADDR_W] &&
          out_addr[port * ADDR_W +: ADDR_W] <= ranges[(port * RANGES + index) * RANGE_BITS + ADDR_W +: ADDR_W];

  logic [PORTS-1:0]         loss_valid = '0;
  logic [PORTS*CYCLE_W-1:0] loss_last_good = '0;
  logic [PORTS*4-1:0]       loss_reason = '0;
  logic [PORTS-1:0]         loss_drained = '0;
  // ports whose case gives their loss_drained pulses as lines
  logic [PORTS-1:0]         drained_lines = '0;

  logic [CYCLE_W-1:0] released_cycle = '0;
  logic               released_valid = 1'b0;
  logic               released_forgotten = 1'b0;
  logic               end_valid = 1'b0;
  logic [CYCLE_W-1:0] end_cycle = '0;
  logic               stop_request = 1'b0;
  logic               restart_request = 1'b0;

  logic        read_request = 1'b0;
  logic [32:0] read_address = '0;
  logic        read_valid;
  logic [31:0] read_data;
  logic [31:0] trace_status;
  logic [31:0] trace_stored;
  logic [PORTS*32-1:0] dropped;
  logic [PORTS*32-1:0] overflows;

  logic        sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  trace_top #(.RING_LOG2(RING_LOG2)) dut (
    .clk_core, .rst_core_n, .clk_sdram, .clk_dq7, .rst_sdram_n, .rst_sdram_power_n,
    .set_write, .set_address, .set_data(set_data[23:0]),
    .out_valid, .out_cycle, .out_hit, .out_range_hits, .out_mask_hits,
    .out_kind, .out_id, .out_addr,
    .out_latency, .out_len, .out_size, .out_burst, .out_data, .out_strb, .out_last, .out_resp,
    .loss_valid, .loss_last_good, .loss_reason, .loss_drained,
    .released_cycle, .released_valid, .released_forgotten,
    .end_valid, .end_cycle, .stop_request, .restart_request,
    .read_request, .read_address, .read_valid, .read_data,
    .trace_status, .trace_stored, .dropped, .overflows,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  //--------------------------------------------------------------------------
  // board and SDRAM

  // The clock and every other output leave through the same kind of I/O register
  // and the same length of trace, so the model sees them without delay. Only the
  // read data is late by the round trip, which the model adds to its access time.
  wire pin_clock;

  ODDRX1F clock_pin (.SCLK(clk_sdram_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pin_clock));

  sdram_model #(.ROWS_LOG2(ROWS_LOG2), .T_BOARD(OUT_DELAY + BACK_DELAY)) chip (
    .clk(pin_clock), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq)
  );

  //--------------------------------------------------------------------------
  // case files

  typedef logic [255:0] event_line;

  localparam int MAX_EVENTS  = 16384;
  localparam int MAX_RECORDS = 8192;

  event_line    events [PORTS][MAX_EVENTS];
  int           event_count [PORTS];
  logic [127:0] expected [MAX_RECORDS];
  int           expected_count;
  logic [CYCLE_W-1:0] break_cycle;
  logic [CYCLE_W-1:0] capture_end;
  logic [31:0] expected_dropped [PORTS];
  // A case with a stop cycle ends by the host's stop command once that cycle is
  // released, and not at its break. With live_until_drained a lost port stays live
  // until 4 core cycles after its loss_drained, as the sequencer's live set does.
  logic               host_stop = 1'b0;
  logic [CYCLE_W-1:0] stop_cycle = '0;
  logic               live_until_drained = 1'b0;
  // Host commands of the restart cases, and the stream model's records, which a new
  // capture after a restart draws from. stop_after stops the trace that many core
  // cycles after the stop cycle's release, without waiting for its records.
  int                 stop_after = 0;
  logic               restart_end = 1'b0;
  logic               restart_running = 1'b0;
  logic [CYCLE_W-1:0] restart_at = '0;
  int                 restart_rounds = 0;
  int                 partial_first = 0;
  int                 partial_words = 0;
  logic               partial_read = 1'b0;
  logic [CYCLE_W-1:0] second_stop = '0;
  // Restarts of the whole prototype (counts): a port's records after its k-th loss are
  // of count k. rst_sdram_n is low from the start of the streams to the line time
  // sdram_hold, and the streams stop at the line time pause until the trace restart.
  // restarted.txt holds the ring of the capture after that restart.
  int                 counts = 0;
  int                 sdram_hold = -1;
  int                 pause_at = -1;
  logic               resumed = 1'b0;
  logic               wrong_restart;
  logic [31:0]        dropped_first [PORTS];
  logic [127:0]       restarted [MAX_RECORDS];
  int                 restarted_count = 0;
  logic [127:0]       stream [MAX_RECORDS];
  int                 stream_count = 0;

  // event line layout
  function automatic logic [31:0] line_time(input event_line line);
    return line[255:224];
  endfunction

  task automatic load_case();
    int fd;
    int code;
    string name;
    string kind;
    logic [31:0] time_value, port, index, value32;
    logic [39:0] cycle, addr, base, limit;
    logic [3:0] ev_kind, size, burst, resp;
    logic [7:0] id, hit, len, strb;
    logic [15:0] address, latency;
    logic [63:0] data;
    logic eoc, last;
    logic [127:0] record;

    for (int p = 0; p < PORTS; p++) begin
      name = $sformatf("%s/events_%0d.txt", case_dir, p);
      fd = $fopen(name, "r");
      if (fd == 0) begin
        $display("FAIL cannot open %s", name);
        $finish;
      end
      event_count[p] = 0;
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", time_value, cycle,
                       ev_kind, eoc, id, addr, hit, latency, len, size, burst, data, strb,
                       last, resp);
        if (code == 15 && event_count[p] < MAX_EVENTS) begin
          if (ev_kind == 4'd9 || (ev_kind == 4'd8 && eoc)) drained_lines[p] = 1'b1;
          events[p][event_count[p]] = {time_value, cycle, ev_kind, eoc, id, addr, hit, latency,
                                       len, size[2:0], burst[1:0], data, strb, last, resp[1:0],
                                       19'd0};
          event_count[p]++;
        end
      end
      $fclose(fd);
    end

    fd = $fopen({case_dir, "/expected.txt"}, "r");
    expected_count = 0;
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%h\n", record);
      if (code == 1 && expected_count < MAX_RECORDS) begin
        expected[expected_count] = record;
        expected_count++;
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/meta.txt"}, "r");
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (kind == "break") code = $fscanf(fd, "%h\n", break_cycle);
      else if (kind == "end") code = $fscanf(fd, "%h\n", capture_end);
      else if (kind == "dropped")
        code = $fscanf(fd, "%h %h %h %h\n", expected_dropped[0], expected_dropped[1],
                       expected_dropped[2], expected_dropped[3]);
      else if (kind == "stop") begin
        code      = $fscanf(fd, "%h\n", stop_cycle);
        host_stop = 1'b1;
      end else if (kind == "live_until_drained") begin
        code               = $fscanf(fd, "%h\n", value32);
        live_until_drained = value32 != 0;
      end else if (kind == "stop_after") begin
        code       = $fscanf(fd, "%h\n", value32);
        stop_after = int'(value32);
      end else if (kind == "restart_end") begin
        code        = $fscanf(fd, "%h\n", value32);
        restart_end = value32 != 0;
      end else if (kind == "restart_at") begin
        code            = $fscanf(fd, "%h\n", restart_at);
        restart_running = 1'b1;
      end else if (kind == "restart_stop") begin
        code           = $fscanf(fd, "%h\n", value32);
        restart_rounds = int'(value32);
      end else if (kind == "partial") begin
        code          = $fscanf(fd, "%h %h\n", port, value32);
        partial_first = int'(port);
        partial_words = int'(value32);
        partial_read  = 1'b1;
      end else if (kind == "counts") begin
        code   = $fscanf(fd, "%h\n", value32);
        counts = int'(value32);
      end else if (kind == "sdram_hold") begin
        code       = $fscanf(fd, "%h\n", value32);
        sdram_hold = int'(value32);
      end else if (kind == "pause") begin
        code     = $fscanf(fd, "%h\n", value32);
        pause_at = int'(value32);
      end else if (kind == "dropped_first") begin
        code = $fscanf(fd, "%h %h %h %h\n", dropped_first[0], dropped_first[1], dropped_first[2],
                       dropped_first[3]);
      end else if (kind == "second_stop") begin
        code = $fscanf(fd, "%h\n", second_stop);
      end
      else code = $fscanf(fd, "%h\n", value32);
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/stream.txt"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%h\n", record);
        if (code == 1 && stream_count < MAX_RECORDS) begin
          stream[stream_count] = record;
          stream_count++;
        end
      end
      $fclose(fd);
    end

    fd = $fopen({case_dir, "/restarted.txt"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%h\n", record);
        if (code == 1 && restarted_count < MAX_RECORDS) begin
          restarted[restarted_count] = record;
          restarted_count++;
        end
      end
      $fclose(fd);
    end

    // settings: register writes on the bus, ranges straight into the vector
    fd = $fopen({case_dir, "/settings.txt"}, "r");
    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", kind);
      if (kind == "W") begin
        code = $fscanf(fd, "%h %h\n", address, value32);
        if (rate_mode && address[7:0] == 8'h0B) value32 = 32'd32;
        @(negedge clk_core);
        set_write   = 1'b1;
        set_address = address;
        set_data    = value32;
        @(negedge clk_core);
        set_write   = 1'b0;
      end else if (kind == "R") begin
        code = $fscanf(fd, "%h %h %h %h\n", port, index, base, limit);
        ranges[(port * RANGES + index) * RANGE_BITS +: RANGE_BITS] = {limit, base};
      end
    end
    $fclose(fd);

    if (rate_mode)
      for (int p = 0; p < PORTS; p++) begin
        @(negedge clk_core);
        set_write   = 1'b1;
        set_address = 16'(16'h0100 * (p + 1) + 16'h000B);
        set_data    = 32'd32;
        @(negedge clk_core);
        set_write   = 1'b0;
      end

    // the first loss record swapped with the record after it
    if (wrong_order)
      for (int i = 0; i + 1 < expected_count; i++)
        if (expected[i][2:0] == 3'd7) begin
          record          = expected[i];
          expected[i]     = expected[i + 1];
          expected[i + 1] = record;
          break;
        end

    // the newest record with one payload bit flipped
    if (wrong_last && expected_count > 0) begin
      record                       = expected[expected_count - 1];
      record[60]                   = !record[60];
      expected[expected_count - 1] = record;
    end

    if (wrong_expectation) begin
      int flipped;
      flipped = 0;
      for (int i = 0; i < expected_count; i++) begin
        record = expected[i];
        if (record[2:0] == 3'd5 && flipped == 0) begin
          record[53]  = !record[53];
          expected[i] = record;
          flipped     = 1;
        end
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // port streams and a stand-in for the sequencer's released cycle

  int                 now;
  logic               streaming = 1'b0;
  int                 next_line [PORTS];
  logic [CYCLE_W-1:0] done_cycle [PORTS];
  logic [PORTS-1:0]   done_seen;
  logic [PORTS-1:0]   lost;
  // A lost port drains the records it received whole before the loss, all of cycles up
  // to its last good one, and is live again only with a later cycle.
  logic [CYCLE_W-1:0] lost_cycle [PORTS];
  // The port core reports each loss drained a few cycles after the last event it still
  // sends of a cycle up to the last good one, as its pipeline empties.
  int                 drains_owed [PORTS];
  int                 quiet_for [PORTS];
  int                 leave_at [PORTS];
  logic [CYCLE_W-1:0] release_pipe [3];
  logic [2:0]         release_ok;
  // the host releases the stop latch: the capture end falls and stays low
  logic               end_release = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      next_line[p]  = 0;
      done_cycle[p] = '0;
      lost_cycle[p] = '0;
      drains_owed[p] = 0;
      quiet_for[p]   = 0;
      leave_at[p]    = -1;
    end
    done_seen  = '0;
    lost       = '0;
    release_ok = '0;
    for (int i = 0; i < 3; i++) release_pipe[i] = '0;
    now        = 0;
  end

  // Stand-in sequencer of a case with counts. A cycle of the current count is released
  // once every live port has delivered it, and the released cycle is forgotten once no
  // port is live and nothing waits. port_live falls 4 core cycles after the unit takes
  // loss_drained and rises with the port's next record. All four ports restart together,
  // so the first release of a new count waits for all of them, and no record is late.
  int                 port_count [PORTS];
  int                 done_count [PORTS];
  int                 live_off [PORTS];
  logic [PORTS-1:0]   port_live = '0;
  logic [CYCLE_W-1:0] sequence_cycle = '0;
  logic               sequence_valid = 1'b0;
  logic               sequence_forgotten = 1'b0;
  int                 sequence_count = 0;
  logic [2:0]         forgotten_pipe = '0;
  int                 count_pipe [3];
  int                 released_count = 0;
  // the line time at which the unit saw each forgetting, and the first record of each count
  int                 forgot_seen [8];
  int                 count_first [8];
  int                 forgets_seen = 0;
  logic               forgotten_before = 1'b0;
  logic               sent_early = 1'b0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      port_count[p] = 0;
      done_count[p] = 0;
      live_off[p]   = -1;
    end

  initial begin
    for (int i = 0; i < 3; i++) count_pipe[i] = 0;
    for (int k = 0; k < 8; k++) count_first[k] = -1;
  end

  task sequence_counts();
    logic               ready;
    logic               found;
    logic               waiting;
    logic [CYCLE_W-1:0] oldest;
    int                 target;

    for (int p = 0; p < PORTS; p++)
      if (live_off[p] >= 0 && now >= live_off[p]) begin
        port_live[p] = 1'b0;
        live_off[p]  = -1;
      end

    target = sequence_forgotten ? sequence_count + 1 : sequence_count;
    ready  = done_seen == '1;
    found  = 1'b0;
    oldest = '0;
    for (int p = 0; p < PORTS; p++)
      if (port_live[p]) begin
        if (done_count[p] != target) begin
          ready = 1'b0;
        end else if (!found || done_cycle[p] < oldest) begin
          oldest = done_cycle[p];
          found  = 1'b1;
        end
      end
    if (sequence_forgotten && port_live != '1) ready = 1'b0;
    if (ready && found && (sequence_forgotten || !sequence_valid || oldest > sequence_cycle)) begin
      sequence_cycle     = oldest;
      sequence_valid     = 1'b1;
      sequence_count     = target;
      sequence_forgotten = 1'b0;
    end

    if (sequence_valid && !sequence_forgotten && port_live == '0) begin
      waiting = 1'b0;
      for (int p = 0; p < PORTS; p++)
        if (done_count[p] == sequence_count && done_cycle[p] > sequence_cycle) waiting = 1'b1;
      if (!waiting) sequence_forgotten = 1'b1;
    end

    release_pipe[0]   <= sequence_cycle;
    release_ok[0]     <= sequence_valid;
    forgotten_pipe[0] <= sequence_forgotten;
    count_pipe[0]     <= sequence_count;
  endtask

  always @(posedge clk_core) begin
    logic [CYCLE_W-1:0] lowest;
    logic               any;

    if (streaming && counts > 0) begin
      for (int p = 0; p < PORTS; p++)
        if (loss_drained[p]) live_off[p] = now + 4;
      if (released_forgotten && !forgotten_before && forgets_seen < 8) begin
        forgot_seen[forgets_seen] = now;
        forgets_seen++;
      end
      forgotten_before = released_forgotten;
    end

    // the loss_drained that the unit takes at this edge
    if (streaming && live_until_drained)
      for (int p = 0; p < PORTS; p++)
        if (loss_drained[p]) leave_at[p] = now + 5;

    out_valid        <= '0;
    loss_valid       <= '0;
    loss_drained     <= '0;

    if (streaming && !(pause_at >= 0 && now >= pause_at && !resumed)) begin
      for (int p = 0; p < PORTS; p++) begin
        // +dense sends every port's lines back to back, one a core cycle, whatever
        // their times, which must not change what is stored
        if (next_line[p] < event_count[p] &&
            (dense || line_time(events[p][next_line[p]]) == 32'(now))) begin
          event_line line;
          line = events[p][next_line[p]];
          next_line[p]++;
          begin
            // A drained line is the port core's loss_drained, and a loss line with its
            // end-of-cycle field set carries one in the same cycle. A case that has them
            // gives every loss_drained of the port itself.
            if (line[183:180] == 4'd9) begin
              loss_drained[p]                         <= 1'b1;
            end else if (line[183:180] == 4'd8) begin
              loss_valid[p]                           <= 1'b1;
              if (line[179]) loss_drained[p]          <= 1'b1;
              loss_last_good[p*CYCLE_W +: CYCLE_W]    <= line[223:184];
              loss_reason[p*4 +: 4]                   <= line[134:131];
              if (!live_until_drained) lost[p]        = 1'b1;
              lost_cycle[p]                           = line[223:184];
              if (!drained_lines[p]) drains_owed[p]++;
              quiet_for[p]                            = -1;
              port_count[p]++;
            end else begin
              out_valid[p]                            <= 1'b1;
              out_cycle[p*CYCLE_W +: CYCLE_W]         <= line[223:184];
              out_kind[p*3 +: 3]                      <= line[182:180];
              out_id[p*ID_W +: ID_W]                  <= line[178:171];
              out_addr[p*ADDR_W +: ADDR_W]            <= line[170:131];
              out_hit[p*CONDITIONS +: CONDITIONS]     <= line[130:123];
              out_latency[p*16 +: 16]                 <= line[122:107];
              out_len[p*8 +: 8]                       <= line[106:99];
              out_size[p*3 +: 3]                      <= line[98:96];
              out_burst[p*2 +: 2]                     <= line[95:94];
              out_data[p*DATA_W +: DATA_W]            <= line[93:30];
              out_strb[p*STRB_W +: STRB_W]            <= line[29:22];
              out_last[p]                             <= line[21];
              out_resp[p*2 +: 2]                      <= line[20:19];
              if (line[223:184] > lost_cycle[p]) lost[p] = 1'b0;
              quiet_for[p] = -1;
              if (line[179]) begin
                done_cycle[p] = line[223:184];
                done_count[p] = port_count[p];
                done_seen[p]  = 1'b1;
              end
              if (counts > 0) begin
                port_live[p] = 1'b1;
                if (port_count[p] > forgets_seen && !sent_early) begin
                  errors++;
                  sent_early = 1'b1;
                  $display("FAIL port %0d sent a record of count %0d at line time %0d, before the unit saw the sequencer forget",
                           p, port_count[p], now);
                end
                if (port_count[p] > 0 && port_count[p] < 8 && count_first[port_count[p]] < 0)
                  count_first[port_count[p]] = now;
              end
            end
          end
        end
      end
      now++;

      for (int p = 0; p < PORTS; p++)
        if (drains_owed[p] != 0) begin
          logic draining;
          draining = next_line[p] < event_count[p] && events[p][next_line[p]][183:180] != 4'd8 &&
                     events[p][next_line[p]][223:184] <= lost_cycle[p];
          quiet_for[p]++;
          if (!draining && quiet_for[p] >= 3) begin
            loss_drained[p] <= 1'b1;
            drains_owed[p]--;
            quiet_for[p] = 0;
          end
        end
    end

    for (int p = 0; p < PORTS; p++)
      if (leave_at[p] >= 0 && now >= leave_at[p]) begin
        lost[p]     = 1'b1;
        leave_at[p] = -1;
      end

    // released: the oldest cycle every live port has finished, never going back
    any    = 1'b0;
    lowest = '0;
    for (int p = 0; p < PORTS; p++)
      if (!lost[p] && (!any || done_cycle[p] < lowest)) begin
        lowest = done_cycle[p];
        any    = 1'b1;
      end
    if (counts > 0) begin
      sequence_counts();
    end else if (done_seen == '1 && any && (!release_ok[0] || lowest > release_pipe[0])) begin
      release_pipe[0] <= lowest;
      release_ok[0]   <= 1'b1;
    end
    release_pipe[1] <= release_pipe[0];
    release_pipe[2] <= release_pipe[1];
    release_ok[2:1] <= release_ok[1:0];
    released_cycle  <= release_pipe[2];
    released_valid  <= release_ok[2];
    forgotten_pipe[2:1] <= forgotten_pipe[1:0];
    count_pipe[1]       <= count_pipe[0];
    count_pipe[2]       <= count_pipe[1];
    released_forgotten  <= forgotten_pipe[2];
    released_count      <= count_pipe[2];

    // with counts, the capture end falls in the last count, after the trace restart
    if (end_release) begin
      end_valid <= 1'b0;
    end else if (!host_stop && released_valid && released_cycle >= break_cycle &&
                 (counts == 0 || (resumed && released_count == counts))) begin
      end_valid <= 1'b1;
      end_cycle <= capture_end;
    end
  end

  //--------------------------------------------------------------------------
  // FIFO fill

  int peak [PORTS];

  initial for (int p = 0; p < PORTS; p++) peak[p] = 0;

  int fill [PORTS];

  always @(posedge clk_core) begin
    fill[0] = int'(dut.port[0].u_trace_port.filter.ram_count) + int'(dut.port[0].u_trace_port.filter.ram_valid) +
              int'(dut.port[0].u_trace_port.filter.head_valid);
    fill[1] = int'(dut.port[1].u_trace_port.filter.ram_count) + int'(dut.port[1].u_trace_port.filter.ram_valid) +
              int'(dut.port[1].u_trace_port.filter.head_valid);
    fill[2] = int'(dut.port[2].u_trace_port.filter.ram_count) + int'(dut.port[2].u_trace_port.filter.ram_valid) +
              int'(dut.port[2].u_trace_port.filter.head_valid);
    fill[3] = int'(dut.port[3].u_trace_port.filter.ram_count) + int'(dut.port[3].u_trace_port.filter.ram_valid) +
              int'(dut.port[3].u_trace_port.filter.head_valid);
    for (int p = 0; p < PORTS; p++)
      if (fill[p] > peak[p]) peak[p] = fill[p];
  end

  //--------------------------------------------------------------------------
  // readback

  // Inputs change on the falling edge, away from the unit's sampling edge. A read that
  // starts a stream is answered within a few hundred core cycles.
  localparam int READ_LIMIT = 20000;

  logic [32:0] last_read = '0;

  task automatic read_word(input logic [32:0] address, output logic [31:0] value);
    int waited;

    @(negedge clk_core);
    read_request = 1'b1;
    read_address = address;
    @(negedge clk_core);
    read_request = 1'b0;
    waited = 0;
    while (!read_valid && waited < READ_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (read_valid) begin
      value = read_data;
    end else begin
      errors++;
      value = '0;
      $display("FAIL read of word %0d after word %0d not answered in %0d core cycles", address,
               last_read, READ_LIMIT);
    end
    last_read = address;
  endtask

  // one word of the ring, read again out of order
  task automatic read_again(input int first, input int index);
    logic [32:0]  previous;
    logic [31:0]  word;
    logic [127:0] record;

    previous = last_read;
    record   = expected[first + index / 4];
    read_word(33'(index), word);
    if (word !== record[32 * (index % 4) +: 32]) begin
      errors++;
      $display("FAIL word %0d read after word %0d: %08h, expected %08h", index, previous, word,
               record[32 * (index % 4) +: 32]);
    end
  endtask

  task automatic check_readback(input string what);
    int          stored;
    int          first;
    int          shown;
    logic [31:0] word;
    logic [127:0] record;

    stored = int'(trace_stored);
    first  = expected_count > (1 << RING_LOG2) ? expected_count - (1 << RING_LOG2) : 0;
    if (stored != expected_count - first) begin
      errors++;
      $display("FAIL %sTRACE_STORED %0d, expected %0d", what, stored, expected_count - first);
    end
    if ((expected_count > (1 << RING_LOG2)) != trace_status[3]) begin
      errors++;
      $display("FAIL wrap flag %0d", trace_status[3]);
    end

    shown = 0;
    for (int r = 0; r < stored && r + first < expected_count; r++) begin
      for (int w = 0; w < 4; w++) begin
        read_word(33'(4 * r + w), word);
        record[32*w +: 32] = word;
      end
      if (record !== expected[first + r]) begin
        errors++;
        if (shown < 8)
          $display("FAIL %srecord %0d: read %032h, expected %032h", what, r, record, expected[first + r]);
        shown++;
      end
    end

    // The stream stops at the last stored word, so each read below must start a new one,
    // word 0 after the last word of a full ring included.
    if (stored > 0 && stored + first <= expected_count) begin
      read_again(first, 0);
      read_again(first, 5 % (4 * stored));
      read_again(first, 4 * stored - 1);
    end

    read_word(33'(4 * stored), word);
    if (word != 32'd0) begin
      errors++;
      $display("FAIL word past the ring's records reads %08h", word);
    end
    if (stored > 0 && stored + first <= expected_count) begin
      read_again(first, 0);
      $display("readout: %0d records read, then words 0, %0d and %0d, the word past the ring and word 0 again",
               stored, 5 % (4 * stored), 4 * stored - 1);
    end
  endtask

  //--------------------------------------------------------------------------
  // clk_sdram reset alone while records flow (+sdram_reset=ns after streaming starts,
  // +reset_phase=ns after the next clk_sdram edge that puts a WRITE on the pins)

  real          reset_after_ns;
  real          reset_phase_ns;
  logic         reset_at_refresh;
  int           engine_refreshes;
  logic         reset_mode;
  logic         wrong_reset;
  realtime      reset_begin;
  realtime      reset_end;
  realtime      ready_again;
  logic [127:0] accepted [$];
  realtime      accepted_time [$];
  int           accepted_before;
  // records the trace FIFO had taken when it took the last restart marker
  int           restart_index = 0;
  int           accepts_in_reset;
  realtime      first_live;
  logic         first_live_offered;
  logic         first_live_taken;
  int           chip_errors_before;
  int           chip_errors_window;
  logic [127:0] want [$];
  logic [127:0] got [$];

  // PRECHARGE ALL, eight auto refreshes and the mode register, with the status
  // synchronizers, come well inside this
  localparam real REINIT_LIMIT = 2000.0;

  initial begin
    reset_begin        = -1.0;
    reset_end          = -1.0;
    ready_again        = -1.0;
    accepted_before    = -1;
    accepts_in_reset   = 0;
    first_live         = -1.0;
    first_live_offered = 1'b0;
    first_live_taken   = 1'b0;
    chip_errors_before = 0;
    chip_errors_window = 0;
    engine_refreshes   = 0;
  end

  // every REFRESH the engine issues, to be matched by the SDRAM's count
  always @(negedge clk_sdram)
    if (dut.core.controller.engine.issue_refresh) engine_refreshes++;

  // Records the merge hands to the crossing, read before the edge takes them. The
  // first edge at which the FIFO's write side is live again is the first cycle in
  // which a transfer may be accepted.
  always @(posedge clk_core) begin
    if (dut.core.trace_fifo.wr_valid && dut.core.trace_fifo.wr_ready) begin
      if (!rst_sdram_n || !rst_core_n) accepts_in_reset++;
      if (dut.core.trace_fifo.wr_data[129:128] == 2'b00) begin
        accepted.push_back(dut.core.trace_fifo.wr_data[127:0]);
        accepted_time.push_back($realtime);
      end else if (dut.core.trace_fifo.wr_data[129:128] == 2'b10) begin
        restart_index = accepted.size();
      end
    end
    if (reset_end >= 0.0 && first_live < 0.0 && dut.core.trace_fifo.wr_live_n) begin
      first_live         = $realtime;
      first_live_offered = dut.core.trace_fifo.wr_valid;
      first_live_taken   = dut.core.trace_fifo.wr_valid && dut.core.trace_fifo.wr_ready;
    end
  end

  task automatic reset_sdram_domain();
    #(reset_after_ns);
    if (reset_phase_ns >= 0.0) begin
      // the first clk_sdram edge after the delay that puts a WRITE on the pins
      do begin
        @(posedge clk_sdram);
        #0.1;
      end while (!(sdram_cs_n == 1'b0 && sdram_ras_n == 1'b1 && sdram_cas_n == 1'b0 &&
                   sdram_we_n == 1'b0));
      #(reset_phase_ns - 0.1);
      $display("reset: pins at the reset cs_n %b ras_n %b cas_n %b we_n %b ba %0d a %h",
               sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a);
    end else if (reset_at_refresh) begin
      // 1 ns after the edge that ends a REFRESH's issue cycle, with the REFRESH in the
      // first pin stage
      do @(negedge clk_sdram);
      while (!dut.core.controller.engine.issue_refresh);
      @(posedge clk_sdram);
      #1.0;
      $display("reset: 1 ns after a REFRESH issued, %0d refreshes issued", engine_refreshes);
    end else begin
      @(negedge clk_sdram);
      #1.3;
    end
    chip_errors_before = chip.errors;
    accepted_before    = accepted.size();
    reset_begin        = $realtime;
    rst_sdram_n        = 1'b0;
    #10us;
    @(negedge clk_sdram);
    rst_sdram_n = 1'b1;
    reset_end   = $realtime;
    wait (trace_status[0]);
    ready_again        = $realtime;
    chip_errors_window = chip.errors - chip_errors_before;
    $display("reset: clk_sdram reset from %.1f to %.1f ns, %0d records accepted before it, SDRAM ready again at %.1f ns",
             reset_begin, reset_end, accepted_before, ready_again);
  endtask

  // clk_sdram alone in reset during the power-up wait (+init_reset=ns after power-up). CKE
  // must stay high, and the wait must start again from the release.
  real     init_reset_ns;
  realtime init_release;

  task automatic reset_in_power_up_wait();
    #(init_reset_ns);
    @(negedge clk_sdram);
    rst_sdram_n = 1'b0;
    #10us;
    @(negedge clk_sdram);
    rst_sdram_n  = 1'b1;
    init_release = $realtime;
    $display("reset: clk_sdram reset during the power-up wait, released at %.1f ns", init_release);
  endtask

  function automatic logic [2:0] kind_of(input logic [127:0] record);
    return record[2:0];
  endfunction

  function automatic int port_of(input logic [127:0] record);
    return int'(record[4:3]);
  endfunction

  // What the specification allows: the trace FIFO and the ring are emptied, the merge
  // holds its records until the controller is ready, and records that find a port
  // FIFO full are lost and counted by an overflow gap record of that port.
  task automatic check_after_reset();
    int           stored;
    int           shown;
    int           held;
    int           at;
    int           lost;
    int           gap_count;
    logic [31:0]  word;
    logic [127:0] record;
    logic [127:0] first;

    // no record taken while either side was in reset
    if (accepts_in_reset != 0) begin
      errors++;
      $display("FAIL %0d records accepted by the trace FIFO while a side was in reset", accepts_in_reset);
    end
    if (reset_begin < 0.0 || ready_again < 0.0) begin
      errors++;
      $display("FAIL the reset did not run to a ready controller");
      return;
    end

    // records taken before the reset follow the model
    for (int i = 0; i < accepted_before; i++)
      if (accepted[i] !== expected[i]) begin
        errors++;
        $display("FAIL record %0d accepted before the reset: %032h, expected %032h", i, accepted[i],
                 expected[i]);
        break;
      end

    // the record the merge held is the first one after the reset, taken in the first
    // cycle the crossing is live
    held = wrong_reset ? accepted_before + 1 : accepted_before;
    if (accepted.size() <= accepted_before || accepted[accepted_before] !== expected[held]) begin
      errors++;
      $display("FAIL first record after the reset: %032h, expected %032h",
               accepted.size() > accepted_before ? accepted[accepted_before] : 128'd0, expected[held]);
    end
    if (!first_live_offered) begin
      errors++;
      $display("FAIL no record waited at the first live cycle, so the first-cycle access was not made");
    end else if (!first_live_taken || accepted_time[accepted_before] != first_live) begin
      errors++;
      $display("FAIL the waiting record was not taken at the first live cycle (%.1f ns)", first_live);
    end else begin
      $display("reset: first record after the reset taken at the first live cycle, %.1f ns after the release",
               first_live - reset_end);
    end

    // the ring holds exactly what was accepted after the reset
    stored = int'(trace_stored);
    if (stored != accepted.size() - accepted_before) begin
      errors++;
      $display("FAIL TRACE_STORED %0d, %0d records accepted after the reset", stored,
               accepted.size() - accepted_before);
    end
    shown = 0;
    for (int r = 0; r < stored && accepted_before + r < accepted.size(); r++) begin
      for (int w = 0; w < 4; w++) begin
        read_word(33'(4 * r + w), word);
        record[32*w +: 32] = word;
      end
      if (record !== accepted[accepted_before + r]) begin
        errors++;
        if (shown < 8)
          $display("FAIL ring record %0d: %032h, accepted %032h", r, record, accepted[accepted_before + r]);
        shown++;
      end
    end

    // each port: the model's records in order, every lost run replaced by one
    // overflow gap record that counts it
    for (int p = 0; p < PORTS; p++) begin
      want.delete();
      got.delete();
      for (int i = accepted_before; i < expected_count; i++)
        if (port_of(expected[i]) == p) want.push_back(expected[i]);
      for (int i = accepted_before; i < accepted.size(); i++)
        if (port_of(accepted[i]) == p) got.push_back(accepted[i]);
      at        = 0;
      lost      = 0;
      gap_count = 0;
      for (int j = 0; j < got.size(); j++) begin
        record = got[j];
        first  = at < want.size() ? want[at] : 128'd0;
        if (kind_of(record) == 3'd6) begin
          gap_count++;
          if (at < want.size() && record[124:85] != first[44:5]) begin
            errors++;
            $display("FAIL port %0d overflow gap names first cycle %010h, the first lost record is of %010h",
                     p, record[124:85], first[44:5]);
          end
          at   += int'(record[84:53]);
          lost += int'(record[84:53]);
        end else if (at >= want.size() || record !== first) begin
          errors++;
          $display("FAIL port %0d record %0d after the reset: %032h, expected %032h", p, j, record, first);
          break;
        end else begin
          at++;
        end
      end
      if (at + (int'(overflows[p*32 +: 32]) - lost) != want.size()) begin
        errors++;
        $display("FAIL port %0d: %0d of %0d records accounted for after the reset (%0d lost, counter %0d)",
                 p, at, want.size(), lost, overflows[p*32 +: 32]);
      end
      $display("reset: port %0d %0d records after the reset, %0d lost to a full FIFO in %0d gaps, counter %0d",
               p, want.size(), lost, gap_count, overflows[p*32 +: 32]);
    end

    // The SDRAM stays powered and clocked through the reset, so the controller must
    // close its banks and keep refreshing, and every rule of the model counts.
    $display("reset: SDRAM model reported %0d errors between the reset and the end of initialization",
             chip_errors_window);
    if (chip.errors != 0) begin
      errors++;
      $display("FAIL SDRAM model errors: %0d before the reset, %0d from the reset to the end of initialization, %0d after",
               chip_errors_before, chip_errors_window, chip.errors - chip_errors_before - chip_errors_window);
    end

    // only the first power-up waits 200 us
    if (ready_again - reset_end > REINIT_LIMIT) begin
      errors++;
      $display("FAIL SDRAM initialized %.1f ns after the reset ended, limit %.1f ns", ready_again - reset_end,
               REINIT_LIMIT);
    end
  endtask

  //--------------------------------------------------------------------------
  // host stop: once the stop cycle is released and every expected record has reached
  // the trace FIFO, or 2 ms after that release

  task automatic host_stop_trace();
    int waited;

    waited = 0;
    while (!(released_valid && released_cycle >= stop_cycle) && waited < 150000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!(released_valid && released_cycle >= stop_cycle)) begin
      errors++;
      $display("FAIL cycle %010h not released before the host stop", stop_cycle);
    end
    if (stop_after > 0) begin
      $display("stop: cycle %010h released at %.1f ns with %0d records not yet at the trace FIFO",
               stop_cycle, $realtime, expected_count - accepted.size());
      repeat (stop_after - 1) @(posedge clk_core);
      @(negedge clk_core);
      stop_request = 1'b1;
      @(negedge clk_core);
      stop_request = 1'b0;
      $display("stop: host stop %0d core cycles after the release, %0d records in the trace FIFO",
               stop_after, accepted.size());
      return;
    end
    waited = 0;
    while (accepted.size() < expected_count && waited < 150000) begin
      @(posedge clk_core);
      waited++;
    end
    if (accepted.size() < expected_count) begin
      errors++;
      $display("FAIL %0d of %0d records reached the trace FIFO before the host stop",
               accepted.size(), expected_count);
    end
    repeat (200) @(posedge clk_core);
    @(negedge clk_core);
    stop_request = 1'b1;
    @(negedge clk_core);
    stop_request = 1'b0;
    $display("stop: host stop at %.1f ns with cycle %010h released, %0d records in the trace FIFO",
             $realtime, released_cycle, accepted.size());
  endtask

  //--------------------------------------------------------------------------
  // restarts: the command pulses, the floor and the new ring

  localparam int WAIT_LIMIT = 30000;

  function automatic logic [CYCLE_W-1:0] cycle_of(input logic [127:0] record);
    return record[44:5];
  endfunction

  task automatic pulse_stop();
    @(negedge clk_core);
    stop_request = 1'b1;
    @(negedge clk_core);
    stop_request = 1'b0;
  endtask

  // The merge takes a restart at one of the edges from the command to its restart
  // marker at the trace FIFO, and its floor is the released_cycle of that edge, so
  // every value released_cycle takes in between is a candidate floor.
  localparam int CANDIDATES = 16;

  logic               watching = 1'b0;
  int                 watched = 0;
  logic [CYCLE_W-1:0] candidate [CANDIDATES];
  int                 candidate_count = 0;

  always @(posedge clk_core)
    if (watching) begin
      if ((candidate_count == 0 || candidate[candidate_count - 1] != released_cycle) &&
          candidate_count < CANDIDATES) begin
        candidate[candidate_count] = released_cycle;
        candidate_count++;
      end
      watched++;
      if (dut.core.trace_fifo.wr_valid && dut.core.trace_fifo.wr_data[129:128] == 2'b10)
        watching = 1'b0;
    end

  // a restart pulse, or with by_latch the fall of the capture end
  task automatic restart_trace(input logic by_latch);
    int waited;

    candidate_count = 0;
    watched         = 0;
    @(negedge clk_core);
    watching = 1'b1;
    if (by_latch) begin
      end_release = 1'b1;
    end else begin
      restart_request = 1'b1;
      @(negedge clk_core);
      restart_request = 1'b0;
    end
    waited = 0;
    while (watching && waited < 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (watching) begin
      watching = 1'b0;
      errors++;
      $display("FAIL no restart marker at the trace FIFO within 400 core cycles of the restart");
    end
    $display("restart: %s at %.1f ns, marker at the trace FIFO %0d core cycles later, released_cycle %010h to %010h",
             by_latch ? "stop latch released" : "restart command", $realtime - waited * CORE_PERIOD,
             watched, candidate[0], candidate[candidate_count - 1]);
  endtask

  // After a restart TRACE_STATUS must show a running trace and an empty ring (0x03)
  // within limit core cycles of bit 1 rising. Records of the new capture may reach
  // the ring before that, so TRACE_STORED may count those.
  task automatic check_restart_status(input int limit);
    int   since;
    int   rise;
    logic running_before;
    logic shown;

    if (status_limit > 0 && status_limit < limit) limit = status_limit;
    running_before = trace_status[1];
    rise           = 0;
    since          = 0;
    shown          = trace_status[4:0] == 5'b00011 && int'(trace_stored) <= accepted.size() - restart_index;
    while (!shown && since - rise <= limit) begin
      @(negedge clk_core);
      since++;
      if (trace_status[1] && !running_before) rise = since;
      running_before = trace_status[1];
      shown = trace_status[4:0] == 5'b00011 && int'(trace_stored) <= accepted.size() - restart_index;
    end
    if (!shown) begin
      errors++;
      $display("FAIL TRACE_STATUS %02h, TRACE_STORED %0d %0d core cycles after bit 1 rose, limit %0d",
               trace_status[7:0], trace_stored, since - rise, limit);
    end else begin
      $display("restart: TRACE_STATUS 03 and TRACE_STORED %0d %0d core cycles after bit 1 rose (limit %0d)",
               trace_stored, since - rise, limit);
    end
  endtask

  task automatic wait_stopped(input string what);
    int waited;

    waited = 0;
    while (!(!dut.core.running && trace_status[2]) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!(!dut.core.running && trace_status[2])) begin
      errors++;
      $display("FAIL %s: the trace did not stop", what);
    end
  endtask

  // the model's records of cycles after floor up to the last cycle, in want
  task automatic new_ring_model(input logic [CYCLE_W-1:0] floor, input logic [CYCLE_W-1:0] last);
    logic [127:0] record;

    want.delete();
    for (int i = 0; i < stream_count; i++) begin
      record = stream[i];
      if (cycle_of(record) > floor && cycle_of(record) <= last) want.push_back(record);
    end
  endtask

  // The host stops the new capture once its last cycle is released and the records
  // of even the highest candidate floor have reached the trace FIFO.
  task automatic stop_new_capture();
    int waited;
    int needed;

    new_ring_model(candidate[candidate_count - 1], second_stop);
    needed = want.size();
    waited = 0;
    while (!(released_valid && released_cycle >= second_stop) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    waited = 0;
    while (accepted.size() - restart_index < needed && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (200) @(negedge clk_core);
    pulse_stop();
    $display("stop: host stop of the new capture at %.1f ns with cycle %010h released, %0d records since the restart",
             $realtime, released_cycle, accepted.size() - restart_index);
    wait_stopped("second stop");
  endtask

  // The new ring must hold the model's records after one of the candidate floors and
  // none of a cycle at or before the lowest. +wrong_floor expects the newest records
  // at or before the lowest candidate too, and must fail.
  task automatic check_new_ring();
    int           stored;
    int           early;
    int           matched;
    int           best;
    int           best_at;
    int           same;
    logic [31:0]  word;
    logic [127:0] record;
    logic [CYCLE_W-1:0] lowest;
    logic [CYCLE_W-1:0] floors [CANDIDATES];
    int           floor_count;

    lowest = candidate[0];
    for (int c = 0; c < candidate_count; c++)
      if (candidate[c] < lowest) lowest = candidate[c];
    floor_count = candidate_count;
    for (int c = 0; c < candidate_count; c++) floors[c] = candidate[c];
    if (wrong_floor) begin
      floors[0] = '0;
      for (int i = 0; i < stream_count; i++) begin
        record = stream[i];
        if (cycle_of(record) <= lowest) floors[0] = cycle_of(record) - 1'b1;
      end
      floor_count = 1;
    end

    stored = int'(trace_stored);
    got.delete();
    for (int r = 0; r < stored; r++) begin
      for (int w = 0; w < 4; w++) begin
        read_word(33'(4 * r + w), word);
        record[32*w +: 32] = word;
      end
      got.push_back(record);
    end

    early = 0;
    for (int r = 0; r < stored; r++) begin
      record = got[r];
      if (cycle_of(record) <= lowest) early++;
    end
    if (stored > 0) begin
      record = got[0];
      if (cycle_of(record) <= lowest) begin
        errors++;
        $display("FAIL the new ring begins with port %0d's record of cycle %010h, at or before the released cycle %010h at the restart (%0d such records)",
                 port_of(record), cycle_of(record), lowest, early);
      end else if (early != 0) begin
        errors++;
        $display("FAIL the new ring holds %0d records of cycles at or before %010h", early, lowest);
      end
    end

    matched = -1;
    best    = -1;
    best_at = 0;
    for (int c = 0; c < floor_count && matched < 0; c++) begin
      new_ring_model(floors[c], second_stop);
      same = 0;
      while (same < stored && same < want.size() && got[same] === want[same]) same++;
      if (same == stored && stored == want.size()) matched = c;
      else if (same > best) begin
        best    = same;
        best_at = c;
      end
    end
    if (matched < 0) begin
      errors++;
      new_ring_model(floors[best_at], second_stop);
      $display("FAIL new ring of %0d records against the model's %0d after cycle %010h: first difference at record %0d, read %032h, expected %032h",
               stored, want.size(), floors[best_at], best,
               best < stored ? got[best] : 128'd0, best < want.size() ? want[best] : 128'd0);
    end else begin
      $display("restart: new ring of %0d records equal to the model's records of cycles %010h to %010h",
               stored, floors[matched] + 1'b1, second_stop);
    end
  endtask

  // host stop with the stream ended: the newest cycle's records must all be in
  task automatic check_newest();
    int           want_newest;
    int           got_newest;
    logic [127:0] record;

    want_newest = 0;
    got_newest  = 0;
    for (int i = 0; i < expected_count; i++) begin
      record = expected[i];
      if (cycle_of(record) == stop_cycle) want_newest++;
    end
    for (int i = 0; i < accepted.size(); i++)
      if (cycle_of(accepted[i]) == stop_cycle) got_newest++;
    if (got_newest != want_newest) begin
      errors++;
      $display("FAIL %0d of the %0d records of the newest released cycle %010h left the merge before the stop",
               got_newest, want_newest, stop_cycle);
    end else begin
      $display("stop: all %0d records of the newest released cycle %010h left the merge before the stop",
               want_newest, stop_cycle);
    end
  endtask

  // a capture end with traffic running on, then a restart or a release of the stop latch
  task automatic run_restart_end();
    wait (end_valid);
    wait_stopped("capture end");
    if (!trace_status[4]) begin
      errors++;
      $display("FAIL TRACE_STATUS %02h does not show the capture end", trace_status[7:0]);
    end
    if (int'(trace_stored) != expected_count) begin
      errors++;
      $display("FAIL TRACE_STORED %0d at the capture end, expected %0d", trace_stored, expected_count);
    end
    $display("end: stopped at the capture end %010h at %.1f ns, %0d records, released_cycle %010h",
             capture_end, $realtime, trace_stored, released_cycle);
    restart_trace(latch_release);
    check_restart_status(28);
    stop_new_capture();
    check_new_ring();
  endtask

  task automatic run_restart_running();
    int waited;

    waited = 0;
    while (!(released_valid && released_cycle >= restart_at) && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    $display("restart: %0d records taken by the trace FIFO, %0d waiting in the port FIFOs",
             accepted.size(), fill[0] + fill[1] + fill[2] + fill[3]);
    restart_trace(1'b0);
    check_restart_status(67);
    stop_new_capture();
    check_new_ring();
  endtask

  task automatic run_restart_partial();
    host_stop_trace();
    wait_stopped("first stop");
    if (int'(trace_stored) != expected_count) begin
      errors++;
      $display("FAIL TRACE_STORED %0d after the first stop, expected %0d", trace_stored, expected_count);
    end
    for (int w = partial_first; w < partial_first + partial_words; w++) read_again(0, w);
    // by now the reader has filled the readout FIFO and waits with a word
    repeat (100) @(negedge clk_core);
    $display("readout: words %0d to %0d of %0d read, a restart 100 core cycles later", partial_first,
             partial_first + partial_words - 1, 4 * int'(trace_stored));
    restart_trace(1'b0);
    check_restart_status(28);
    stop_new_capture();
    check_new_ring();
  endtask

  // Rounds of a restart of the stopped trace and a stop k core cycles later. Before
  // each round the trace runs 300 core cycles and is stopped, so the ring holds
  // records. Each round must end with the trace stopped and the ring empty, within
  // 77 core cycles of bit 1 falling. +skip_stop leaves out the stop of the rounds with
  // k = 1, and must fail.
  localparam int STOP_LAG = 77;
  localparam int STILL_RUNNING = 150;

  task automatic run_restart_stop();
    int   k;
    int   since;
    int   fall;
    int   lag;
    int   worst;
    int   failed;
    int   stored_before;
    logic running_before;
    logic shown;

    repeat (400) @(negedge clk_core);
    pulse_stop();
    wait_stopped("first stop");
    worst  = 0;
    failed = 0;
    for (int round = 0; round < restart_rounds; round++) begin
      k = 1 + round % 20;
      if (next_line[0] >= event_count[0]) begin
        errors++;
        $display("FAIL the port streams ended before round %0d", round);
        break;
      end
      if (round > 0) begin
        restart_trace(1'b0);
        repeat (300) @(negedge clk_core);
        pulse_stop();
        wait_stopped("stop before a round");
        repeat (100) @(negedge clk_core);
      end
      stored_before = int'(trace_stored);
      repeat (round % 3) @(negedge clk_core);

      @(negedge clk_core);
      restart_request = 1'b1;
      @(negedge clk_core);
      restart_request = 1'b0;
      repeat (k - 1) @(negedge clk_core);
      if (!(skip_stop && k == 1)) stop_request = 1'b1;
      @(negedge clk_core);
      stop_request = 1'b0;

      // bit 1 may rise and fall again after the stop pulse, so the lag runs from its
      // last fall
      running_before = trace_status[1];
      fall  = 0;
      since = 0;
      shown = 1'b0;
      while (!shown && !(since >= STILL_RUNNING && trace_status[1]) &&
             !(since - fall > STOP_LAG && !trace_status[1])) begin
        @(negedge clk_core);
        since++;
        if (!trace_status[1] && running_before) fall = since;
        running_before = trace_status[1];
        shown = trace_status[4:0] == 5'b00101 && trace_stored == 0;
      end
      lag = since - fall;
      if (!shown) begin
        errors++;
        failed++;
        if (trace_status[1])
          $display("FAIL round %0d, k = %0d: the trace still runs %0d core cycles after the stop (TRACE_STATUS %02h)",
                   round, k, since, trace_status[7:0]);
        else
          $display("FAIL round %0d, k = %0d: TRACE_STATUS %02h, TRACE_STORED %0d %0d core cycles after bit 1 fell",
                   round, k, trace_status[7:0], trace_stored, lag);
      end else begin
        if (lag > worst) worst = lag;

        // the trace must stay stopped with the ring empty
        repeat (200) @(negedge clk_core);
        if (trace_status[4:0] != 5'b00101 || trace_stored != 0) begin
          errors++;
          failed++;
          $display("FAIL round %0d, k = %0d: TRACE_STATUS %02h, TRACE_STORED %0d 200 core cycles after it showed the empty ring",
                   round, k, trace_status[7:0], trace_stored);
        end
        $display("round %0d, k = %0d: %0d records before, stopped and empty %0d core cycles after bit 1 fell",
                 round, k, stored_before, lag);
      end
    end
    $display("rounds: %0d rounds, %0d failed, worst lag %0d core cycles after bit 1 fell (limit %0d)",
             restart_rounds, failed, worst, STOP_LAG);
  endtask

  //--------------------------------------------------------------------------
  // restarts of the whole prototype with clk_sdram alone in reset across them

  // the SDRAM writes count as stopped after this many core cycles without one
  localparam int WRITES_QUIET = 2000;

  task automatic check_counters(input string what, input logic first_ring);
    logic [31:0] want;

    for (int p = 0; p < PORTS; p++) begin
      want = first_ring ? dropped_first[p] : expected_dropped[p];
      if (overflows[p*32 +: 32] != 0) begin
        errors++;
        $display("FAIL port %0d TRACE_OVERFLOWS %0d %s, expected 0", p, overflows[p*32 +: 32], what);
      end
      if (dropped[p*32 +: 32] != want) begin
        errors++;
        $display("FAIL port %0d TRACE_DROPPED %0d %s, expected %0d", p, dropped[p*32 +: 32], what, want);
      end
    end
    $display("counters %s: TRACE_OVERFLOWS %0d %0d %0d %0d, TRACE_DROPPED %0d %0d %0d %0d", what,
             overflows[31:0], overflows[63:32], overflows[95:64], overflows[127:96],
             dropped[31:0], dropped[63:32], dropped[95:64], dropped[127:96]);
  endtask

  // Once the controller is ready again and its writes have stopped, the host stops the
  // trace with the prototype held and the whole ring is read. The trace is then
  // restarted, the streams go on to a capture end, and the new ring is read.
  // +wrong_restart expects the newest record of the first ring at the head of the new
  // one, and must fail on it.
  task automatic run_counts();
    int           quiet;
    int           waited;
    int           writes_before;
    logic [127:0] newest;

    if (sdram_hold < 0 || pause_at < 0 || restarted_count == 0) begin
      errors++;
      $display("FAIL the case gives counts without sdram_hold, pause or restarted.txt");
      return;
    end

    while (now < sdram_hold) @(negedge clk_core);
    @(negedge clk_sdram);
    rst_sdram_n = 1'b1;
    reset_end   = $realtime;
    waited = 0;
    while (!trace_status[0] && waited < WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!trace_status[0]) begin
      errors++;
      $display("FAIL the SDRAM did not initialize again within %0d core cycles of the reset", WAIT_LIMIT);
    end
    ready_again = $realtime;
    $display("reset: clk_sdram reset from %.1f to %.1f ns, SDRAM ready again %.1f ns after the release",
             reset_begin, reset_end, ready_again - reset_end);
    for (int k = 0; k < forgets_seen && k < 7; k++)
      $display("count: forgetting %0d seen at line time %0d, first record of count %0d %0d core cycles later",
               k + 1, forgot_seen[k], k + 1, count_first[k + 1] - forgot_seen[k]);
    if (forgets_seen != counts) begin
      errors++;
      $display("FAIL %0d forgettings of the released cycle, expected %0d", forgets_seen, counts);
    end
    if (accepts_in_reset != 0) begin
      errors++;
      $display("FAIL %0d records accepted by the trace FIFO while a side was in reset", accepts_in_reset);
    end

    quiet         = 0;
    waited        = 0;
    writes_before = chip.writes;
    while (quiet < WRITES_QUIET && waited < 20 * WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
      if (chip.writes != writes_before) begin
        quiet         = 0;
        writes_before = chip.writes;
      end else begin
        quiet++;
      end
    end
    if (quiet < WRITES_QUIET) begin
      errors++;
      $display("FAIL the SDRAM writes did not stop");
    end
    pulse_stop();
    wait_stopped("host stop after the backlog");
    $display("stop: host stop at %.1f ns with cycle %010h of count %0d released, %0d records taken by the trace FIFO",
             $realtime, released_cycle, released_count, accepted.size());
    if (trace_status[4]) begin
      errors++;
      $display("FAIL TRACE_STATUS shows the capture end after a host stop");
    end
    check_readback("");
    check_counters("after the backlog", 1'b1);

    restart_trace(1'b0);
    check_restart_status(28);
    resumed = 1'b1;
    waited  = 0;
    while (!end_valid && waited < 20 * WAIT_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (!end_valid) begin
      errors++;
      $display("FAIL no capture end in the new capture, cycle %010h not released", break_cycle);
    end
    wait_stopped("capture end of the new capture");
    if (!trace_status[4]) begin
      errors++;
      $display("FAIL TRACE_STATUS %02h does not show the capture end of the new capture", trace_status[7:0]);
    end
    $display("end: new capture ended at %010h at %.1f ns, %0d records", capture_end, $realtime, trace_stored);

    newest         = expected[expected_count - 1];
    expected_count = 0;
    if (wrong_restart) begin
      expected[0]    = newest;
      expected_count = 1;
    end
    for (int i = 0; i < restarted_count; i++) begin
      expected[expected_count] = restarted[i];
      expected_count++;
    end
    check_readback("new ring ");
    check_counters("at the capture end", 1'b0);
  endtask

  //--------------------------------------------------------------------------
  // run

  initial begin
    int   writes_before;
    real  time_before;
    int   gaps;

    errors            = 0;
    rate_mode         = $test$plusargs("rate");
    wrong_expectation = $test$plusargs("wrong_expectation");
    dense             = $test$plusargs("dense");
    wrong_order       = $test$plusargs("wrong_order");
    wrong_floor       = $test$plusargs("wrong_floor");
    wrong_last        = $test$plusargs("wrong_last");
    latch_release     = $test$plusargs("latch_release");
    skip_stop         = $test$plusargs("skip_stop");
    wrong_restart     = $test$plusargs("wrong_restart");
    if (!$value$plusargs("status_limit=%d", status_limit)) status_limit = 0;
    wrong_reset       = $test$plusargs("wrong_reset_expectation");
    reset_mode        = $value$plusargs("sdram_reset=%f", reset_after_ns);
    if (!$value$plusargs("reset_phase=%f", reset_phase_ns)) reset_phase_ns = -1.0;
    reset_at_refresh  = $test$plusargs("reset_at_refresh");
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/trace/oversubscribed";

    #100;
    rst_core_n        = 1'b1;
    rst_sdram_n       = 1'b1;
    rst_sdram_power_n = 1'b1;
    init_release      = -1.0;
    if ($value$plusargs("init_reset=%f", init_reset_ns)) fork reset_in_power_up_wait(); join_none
    load_case();

    // the ring takes records once the SDRAM is initialized
    wait (trace_status[0]);
    if (init_release >= 0.0) begin
      $display("reset: SDRAM initialized %.1f ns after the release", $realtime - init_release);
      if ($realtime - init_release < 200000.0) begin
        errors++;
        $display("FAIL SDRAM initialized %.1f ns after the reset, before a new power-up wait",
                 $realtime - init_release);
      end
    end
    repeat (4) @(negedge clk_core);
    streaming = 1'b1;
    if (reset_mode) fork reset_sdram_domain(); join_none
    if (counts > 0) begin
      @(negedge clk_sdram);
      #1.3;
      rst_sdram_n = 1'b0;
      reset_begin = $realtime;
    end

    if (rate_mode) begin
      // the flood of the oversubscribed case lasts 150 us
      #20us;
      writes_before = chip.writes;
      time_before   = $realtime;
      #120us;
      $display("rate: %0d records in %.1f us, %.2f million records a second, %.1f %% of the bus",
               chip.writes - writes_before, ($realtime - time_before) / 1000.0,
               (chip.writes - writes_before) * 1000.0 / ($realtime - time_before),
               400.0 * (chip.writes - writes_before) * SDRAM_PERIOD / ($realtime - time_before));
      if ((chip.writes - writes_before) * 1000.0 / ($realtime - time_before) < 21.875) begin
        errors++;
        $display("FAIL below 70 %% of the raw rate");
      end
    end else if (counts > 0) begin
      run_counts();
    end else if (restart_end || restart_running || partial_read || restart_rounds > 0) begin
      if (restart_end)          run_restart_end();
      else if (restart_running) run_restart_running();
      else if (partial_read)    run_restart_partial();
      else                      run_restart_stop();
      if (trace_status[4]) begin
        errors++;
        $display("FAIL TRACE_STATUS shows the capture end after a host stop");
      end
      // TRACE_DROPPED counts on across a restart and is not compared here
      for (int p = 0; p < PORTS; p++)
        if (overflows[p*32 +: 32] != 0) begin
          errors++;
          $display("FAIL port %0d lost %0d records to FIFO overflow", p, overflows[p*32 +: 32]);
        end
    end else begin
      if (host_stop) host_stop_trace();
      else wait (end_valid);
      fork
        wait (!dut.core.running && trace_status[2]);
        #2ms;
      join_any
      if (dut.core.running || !trace_status[2]) begin
        errors++;
        $display("FAIL capture did not stop");
      end
      if (host_stop && trace_status[4]) begin
        errors++;
        $display("FAIL TRACE_STATUS shows the capture end after a host stop");
      end
      if (stop_after > 0) check_newest();
      if (reset_mode) check_after_reset();
      else check_readback("");
      for (int p = 0; p < PORTS && !reset_mode; p++) begin
        if (overflows[p*32 +: 32] != 0) begin
          errors++;
          $display("FAIL port %0d lost %0d records to FIFO overflow", p, overflows[p*32 +: 32]);
        end
        if (dropped[p*32 +: 32] != expected_dropped[p]) begin
          errors++;
          $display("FAIL port %0d dropped %0d, expected %0d", p, dropped[p*32 +: 32],
                   expected_dropped[p]);
        end
      end
    end

    gaps = 0;
    for (int i = 0; i < expected_count; i++) begin
      logic [127:0] record;
      record = expected[i];
      if (record[2:0] == 3'd5) gaps++;
    end
    $display("case %s: %0d records, %0d gap records, ring of %0d", case_dir, expected_count,
             gaps, 1 << RING_LOG2);
    $display("peak FIFO fill: %0d %0d %0d %0d", peak[0], peak[1], peak[2], peak[3]);
    $display("SDRAM: %0d writes, %0d reads, %0d refreshes, %0d activates, %0d errors",
             chip.writes, chip.reads, chip.refreshes, chip.activates, chip.errors);
    if (!reset_mode) errors += chip.errors;

    // the last REFRESH has left the pin stages once it is five cycles old
    wait (dut.core.controller.engine.refresh_age >= 4'd5);
    #1;
    if (engine_refreshes != chip.refreshes) begin
      errors++;
      $display("FAIL the engine issued %0d REFRESH commands and the SDRAM registered %0d",
               engine_refreshes, chip.refreshes);
    end

    if (errors == 0) $display("RESULT: PASS");
    else             $display("RESULT: FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
