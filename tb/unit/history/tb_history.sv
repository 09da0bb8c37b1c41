// Testbench of history, latency and capture for four ports, driven from a stream file
module tb_history;
  import pod_pkg::*;

  localparam int MAX_LINES     = 16384;
  localparam int COMMIT_STAGES = 3;
  // A link delivers at most one record every 7.2 core cycles, and the record FIFO holds six.
  localparam int RECORD_COST   = 36;
  localparam int RECORD_CREDIT = 5;
  localparam int CREDIT_LIMIT  = 6 * RECORD_COST;
  localparam logic [CYCLE_W-1:0] NEVER = '1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // stream lines, one array per field
  logic [1:0]         line_type    [PORTS][MAX_LINES];
  logic [CYCLE_W-1:0] line_cycle   [PORTS][MAX_LINES];
  logic [2:0]         line_kind    [PORTS][MAX_LINES];
  logic               line_end     [PORTS][MAX_LINES];
  logic               line_write   [PORTS][MAX_LINES];
  logic [7:0]         line_id      [PORTS][MAX_LINES];
  logic               line_dropped [PORTS][MAX_LINES];
  logic               line_done    [PORTS][MAX_LINES];
  logic               line_eligible[PORTS][MAX_LINES];
  logic [15:0]        line_latency [PORTS][MAX_LINES];
  logic [39:0]        line_addr    [PORTS][MAX_LINES];
  logic [7:0]         line_len     [PORTS][MAX_LINES];
  logic [2:0]         line_size    [PORTS][MAX_LINES];
  logic [1:0]         line_burst   [PORTS][MAX_LINES];
  logic [15:0]        line_user    [PORTS][MAX_LINES];
  logic [63:0]        line_data    [PORTS][MAX_LINES];
  logic [7:0]         line_strb    [PORTS][MAX_LINES];
  logic               line_last    [PORTS][MAX_LINES];
  logic [1:0]         line_resp    [PORTS][MAX_LINES];
  int                 line_count   [PORTS];

  // expectations
  logic [143:0] expected_entry   [PORTS][2048];
  int           expected_entries [PORTS];
  logic [31:0]  expected_bin     [PORTS][1024];
  logic [31:0]  expected_count   [PORTS][2];
  logic [15:0]  expected_minimum [PORTS][2];
  logic [15:0]  expected_maximum [PORTS][2];
  logic [47:0]  expected_sum     [PORTS][2];
  logic [CYCLE_W-1:0] expected_capture;
  logic         capture_expected;
  logic [CYCLE_W-1:0] break_at;
  logic         break_planned;
  logic [31:0]  post;
  logic [CYCLE_W-1:0] stop_at;
  logic         stop_planned;
  logic         release_planned;
  logic [CYCLE_W-1:0] held_after;
  logic [CYCLE_W-1:0] second_break;
  logic         restart_planned;
  logic         restart;
  logic         overflow_expected;
  int           overflows_expected;
  logic         forwarding_expected;
  logic         free_run;
  logic         meeting_expected;
  int           walk;
  int           rate;
  int           hold;
  int           skew;
  int           batch;
  logic         host_reads;

  // design under test
  logic [PORTS-1:0]       event_valid;
  logic [2:0]             event_kind [PORTS];
  logic [PORTS-1:0]       event_end;
  logic [CYCLE_W-1:0]     event_cycle [PORTS];
  logic [PORTS-1:0]       event_write;
  logic [7:0]             event_id [PORTS];
  logic [PORTS-1:0]       event_dropped;
  logic [PORTS-1:0]       event_completion;
  logic [PORTS-1:0]       event_eligible;
  logic [15:0]            event_latency [PORTS];
  logic [39:0]            event_addr [PORTS];
  logic [7:0]             event_len [PORTS];
  logic [2:0]             event_size [PORTS];
  logic [1:0]             event_burst [PORTS];
  logic [15:0]            event_user [PORTS];
  logic [63:0]            event_data [PORTS];
  logic [7:0]             event_strb [PORTS];
  logic [PORTS-1:0]       event_last;
  logic [1:0]             event_resp [PORTS];
  logic [2:0]             shift [PORTS];
  logic [PORTS-1:0]       loss_valid;
  logic [PORTS-1:0]       loss_drained;
  logic [3:0]             loss_reason [PORTS];
  logic [CYCLE_W-1:0]     loss_last_good [PORTS];

  logic [13:0]            history_address [PORTS];
  logic [31:0]            history_data [PORTS];
  logic [10:0]            write_pointer [PORTS];
  logic [PORTS-1:0]       wrapped;
  logic [PORTS-1:0]       frozen;
  logic [31:0]            overflows [PORTS];
  logic [PORTS-1:0]       histogram_read;
  logic [9:0]             histogram_address [PORTS];
  logic [31:0]            histogram_data [PORTS];
  logic [63:0]            minimum_maximum [PORTS];
  logic [95:0]            sum [PORTS];
  logic [63:0]            count [PORTS];
  logic [31:0]            misses [PORTS];
  int                     peak [PORTS];
  int                     forwarded_last [PORTS];
  int                     queue_peak [PORTS];
  int                     forwarded_before [PORTS];

  logic                   released_valid;
  logic                   released_forgotten = 1'b0;
  logic                   commit_forgotten;
  logic [CYCLE_W-1:0]     released_cycle;
  logic                   break_pulse;
  logic [CYCLE_W-1:0]     break_cycle;
  logic                   stop_ack;
  logic [PORTS-1:0]       record_arrival;
  logic                   commit_valid;
  logic [CYCLE_W-1:0]     commit_cycle;
  logic                   waiting;
  logic                   capture_frozen;
  logic                   capture_end;
  logic [CYCLE_W-1:0]     end_cycle;

  capture u_capture (
    .clk, .rst_n,
    .released_valid, .released_cycle, .released_forgotten, .break_pulse, .break_cycle,
    .post_count     (post),
    .stop_ack, .record_arrival,
    .port_live      ('1),
    .restart,
    .commit_valid, .commit_cycle, .commit_forgotten, .waiting,
    .frozen         (capture_frozen),
    .capture_end, .end_cycle
  );

  // transport of the commit bound to the ports
  logic                   stage_valid  [COMMIT_STAGES];
  logic [CYCLE_W-1:0]     stage_cycle  [COMMIT_STAGES];
  logic                   stage_frozen [COMMIT_STAGES];
  logic                   stage_forgotten [COMMIT_STAGES];

  always_ff @(posedge clk) begin
    stage_valid[0]  <= commit_valid;
    stage_cycle[0]  <= commit_cycle;
    stage_frozen[0] <= capture_frozen;
    stage_forgotten[0] <= commit_forgotten;
    for (int s = 1; s < COMMIT_STAGES; s++) begin
      stage_valid[s]  <= stage_valid[s-1];
      stage_cycle[s]  <= stage_cycle[s-1];
      stage_frozen[s] <= stage_frozen[s-1];
      stage_forgotten[s] <= stage_forgotten[s-1];
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : ports
    history u_history (
      .clk, .rst_n,
      .event_valid        (event_valid[p]),
      .event_kind         (event_kind[p]),
      .event_end_of_cycle (event_end[p]),
      .event_cycle        (event_cycle[p]),
      .event_id           (event_id[p]),
      .event_dropped      (event_dropped[p]),
      .event_addr         (event_addr[p]),
      .event_len          (event_len[p]),
      .event_size         (event_size[p]),
      .event_burst        (event_burst[p]),
      .event_user         (event_user[p]),
      .event_data         (event_data[p]),
      .event_strb         (event_strb[p]),
      .event_last         (event_last[p]),
      .event_resp         (event_resp[p]),
      .loss_valid         (loss_valid[p]),
      .loss_reason        (loss_reason[p]),
      .loss_last_good     (loss_last_good[p]),
      .loss_drained         (loss_drained[p]),
      .commit_valid       (stage_valid[COMMIT_STAGES-1]),
      .commit_cycle       (stage_cycle[COMMIT_STAGES-1]),
      .commit_forgotten   (stage_forgotten[COMMIT_STAGES-1]),
      .capture_frozen     (stage_frozen[COMMIT_STAGES-1]),
      .read_address       (history_address[p]),
      .read_data          (history_data[p]),
      .write_pointer      (write_pointer[p]),
      .wrapped            (wrapped[p]),
      .frozen             (frozen[p]),
      .overflows          (overflows[p])
    );

    latency u_latency (
      .clk, .rst_n,
      .event_valid      (event_valid[p]),
      .event_completion (event_completion[p]),
      .event_eligible   (event_eligible[p]),
      .event_write      (event_write[p]),
      .event_latency    (event_latency[p]),
      .histogram_shift  (shift[p]),
      .read             (histogram_read[p]),
      .read_address     (histogram_address[p]),
      .read_data        (histogram_data[p]),
      .minimum_maximum  (minimum_maximum[p]),
      .sum              (sum[p]),
      .count            (count[p]),
      .misses           (misses[p])
    );

    // events held in the history and not yet committed
    int held;
    assign held = int'(u_history.stored) + int'(u_history.fetched_valid) + int'(u_history.head_valid)
                + int'(u_history.tail_valid) + int'(u_history.input_valid && u_history.input_recorded);
    always_ff @(posedge clk)
      if (held > peak[p])
        peak[p] <= held;

    int queued;
    assign queued = int'(u_latency.queue_in - u_latency.queue_out);
    always_ff @(posedge clk)
      if (queued > queue_peak[p])
        queue_peak[p] <= queued;

    // histogram writes that took a forwarded count
    always_ff @(posedge clk)
      if (u_latency.write_valid && u_latency.from_last)
        forwarded_last[p] <= forwarded_last[p] + 1;
      else if (u_latency.write_valid && u_latency.from_before)
        forwarded_before[p] <= forwarded_before[p] + 1;
  end

  // xorshift, so that both simulators draw the same numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // reading the files
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("tb_history: FAIL %s", message);
  endtask

  task automatic read_stream(input string path);
    int    file;
    string text;
    int    port, n;
    logic [63:0] f [19];
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_history: FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      for (int i = 0; i < 19; i++) f[i] = '0;
      if (text.substr(0, 0) == "e") begin
        n = $sscanf(text, "e %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                    f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10], f[11],
                    f[12], f[13], f[14], f[15], f[16], f[17], f[18]);
        port = int'(f[0]);
        line_type[port][line_count[port]] = 2'd0;
      end else if (text.substr(0, 0) == "l") begin
        n = $sscanf(text, "l %h %h %h", f[0], f[1], f[2]);
        port = int'(f[0]);
        line_type[port][line_count[port]] = 2'd1;
        f[10] = f[2];
      end else if (text.substr(0, 0) == "s") begin
        n = $sscanf(text, "s %h %h", f[0], f[2]);
        port = int'(f[0]);
        line_type[port][line_count[port]] = 2'd2;
      end else begin
        n = $sscanf(text, "i %h %d", f[0], f[1]);
        port = int'(f[0]);
        line_type[port][line_count[port]] = 2'd3;
      end
      line_cycle   [port][line_count[port]] = f[1][39:0];
      line_kind    [port][line_count[port]] = f[2][2:0];
      line_end     [port][line_count[port]] = f[3][0];
      line_write   [port][line_count[port]] = f[4][0];
      line_id      [port][line_count[port]] = f[5][7:0];
      line_dropped [port][line_count[port]] = f[6][0];
      line_done    [port][line_count[port]] = f[7][0];
      line_eligible[port][line_count[port]] = f[8][0];
      line_latency [port][line_count[port]] = f[9][15:0];
      line_addr    [port][line_count[port]] = f[10][39:0];
      line_len     [port][line_count[port]] = f[11][7:0];
      line_size    [port][line_count[port]] = f[12][2:0];
      line_burst   [port][line_count[port]] = f[13][1:0];
      line_user    [port][line_count[port]] = f[14][15:0];
      line_data    [port][line_count[port]] = f[15];
      line_strb    [port][line_count[port]] = f[16][7:0];
      line_last    [port][line_count[port]] = f[17][0];
      line_resp    [port][line_count[port]] = f[18][1:0];
      line_count[port]++;
    end
    $fclose(file);
  endtask

  task automatic read_case(input string path);
    int    file;
    string text, word;
    logic [143:0] a, b, c, d, e, g;
    int n;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("tb_history: FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      n = $sscanf(text, "%s %h %h %h %h %h %h", word, a, b, c, d, e, g);
      if (word == "history") begin
        expected_entry[int'(a[1:0])][b[10:0]] = c;
        expected_entries[int'(a[1:0])]++;
      end else if (word == "latency") begin
        expected_count[int'(a[1:0])][b[0]]   = c[31:0];
        expected_minimum[int'(a[1:0])][b[0]] = d[15:0];
        expected_maximum[int'(a[1:0])][b[0]] = e[15:0];
        expected_sum[int'(a[1:0])][b[0]]     = g[47:0];
      end else if (word == "bin") begin
        expected_bin[int'(a[1:0])][{b[0], c[8:0]}] = d[31:0];
      end else if (word == "capture") begin
        expected_capture = a[39:0];
        capture_expected = 1'b1;
      end else if (word == "break") begin
        break_at = a[39:0];
        post = b[31:0];
        break_planned = 1'b1;
      end else if (word == "stop") begin
        stop_at = a[39:0];
        stop_planned = 1'b1;
      end else if (word == "release") begin
        release_planned = 1'b1;
      end else if (word == "restart") begin
        held_after = a[39:0];
        second_break = b[39:0];
        restart_planned = 1'b1;
      end else if (word == "rate") begin
        rate = int'(a);
      end else if (word == "hold") begin
        hold = int'(a);
      end else if (word == "batch") begin
        batch = int'(a);
      end else if (word == "hostreads") begin
        host_reads = 1'b1;
      end else if (word == "overflow") begin
        overflow_expected = 1'b1;
      end else if (word == "overflows") begin
        // an exact count, with the histories still compared
        overflow_expected = 1'b1;
        overflows_expected = int'(a);
      end else if (word == "forwarding") begin
        forwarding_expected = 1'b1;
      end else if (word == "freerun") begin
        free_run = 1'b1;
      end else if (word == "walk") begin
        walk = int'(a);
      end else if (word == "meeting") begin
        meeting_expected = 1'b1;
      end else begin
        fail({"unknown case line ", word});
      end
    end
    $fclose(file);
  endtask

  // stream drivers and the sequencer's release
  int                 position [PORTS];
  int                 idle [PORTS];
  int                 credit [PORTS];
  int                 flush_wait [PORTS];
  int                 flushes [PORTS];
  int                 flush_hold [PORTS];
  int                 meetings [PORTS];
  logic [CYCLE_W-1:0] last_started [PORTS];
  logic               started [PORTS];
  logic [CYCLE_W-1:0] newest_sent;
  logic               any_sent;
  logic [CYCLE_W-1:0] first_tag [256];
  longint             first_time [256];
  longint             now = 0;
  int                 break_countdown = -1;
  logic               release_spacing;
  logic               traffic_done;
  logic               catching_up = 1'b0;
  int                 coincident = 0;

  function automatic logic [CYCLE_W-1:0] tag_of(input int p, input int i);
    return line_type[p][i] == 2'd1 ? line_cycle[p][i] + 1'b1 : line_cycle[p][i];
  endfunction

  // core cycles from a loss, or from the end of the walk before it, to loss_drained
  function automatic int walk_length();
    return walk > 0 ? walk : 512 + int'(random_below(64));
  endfunction

  // next line that counts for release, or NEVER
  function automatic logic [CYCLE_W-1:0] next_tag(input int p);
    for (int i = position[p]; i < line_count[p]; i++)
      if (line_type[p][i] <= 2'd1)
        return (stop_planned && tag_of(p, i) > stop_at) || (restart_planned && tag_of(p, i) > held_after)
               ? NEVER : tag_of(p, i);
    return NEVER;
  endfunction

  // the hold has passed for this cycle, or will have passed after ahead more core cycles
  function automatic logic releasable(input logic [CYCLE_W-1:0] cycle, input int ahead);
    return first_tag[cycle[7:0]] != cycle || now + ahead - first_time[cycle[7:0]] >= longint'(hold);
  endfunction

  // the next line starts a record the port has not delivered yet
  function automatic logic new_record(input int p);
    return line_type[p][position[p]] == 2'd0
           && (!started[p] || line_cycle[p][position[p]] != last_started[p]);
  endfunction

  task automatic drive_cycle();
    logic [CYCLE_W-1:0] deliverable;
    logic [CYCLE_W-1:0] candidate;
    logic [CYCLE_W-1:0] slowest;
    logic               ready;
    logic               waited;
    event_valid    = '0;
    loss_valid     = '0;
    loss_drained     = '0;
    record_arrival = '0;
    break_pulse    = 1'b0;

    // The port core walks its tables once for every loss, in the order of the losses, and
    // sends no channel event from a loss until a few cycles after its last walk is done.
    for (int p = 0; p < PORTS; p++) begin
      if (flush_hold[p] > 0)
        flush_hold[p]--;
      if (flushes[p] > 0) begin
        flush_wait[p]--;
        if (flush_wait[p] == 0) begin
          loss_drained[p] = 1'b1;
          flushes[p]--;
          if (flushes[p] > 0)
            flush_wait[p] = walk_length();
          flush_hold[p] = 4;
        end
      end
    end

    // Every port sees the same prototype cycles, so no port runs more than skew cycles ahead
    // of the slowest one.
    slowest = NEVER;
    for (int p = 0; p < PORTS; p++)
      if (next_tag(p) < slowest)
        slowest = next_tag(p);

    for (int p = 0; p < PORTS; p++) begin
      if (credit[p] < CREDIT_LIMIT)
        credit[p] += RECORD_CREDIT;
      while (position[p] < line_count[p] && line_type[p][position[p]] == 2'd2) begin
        shift[p] = line_kind[p][position[p]];
        position[p]++;
      end
      // An idle line of 0 cycles waits for the port's next loss_drained, and the line after
      // it may then go in that same cycle.
      waited = 1'b0;
      if (position[p] < line_count[p] && line_type[p][position[p]] == 2'd3) begin
        waited = 1'b1;
        if (line_cycle[p][position[p]] == 0) begin
          waited = !loss_drained[p];
          if (loss_drained[p])
            position[p]++;
        end else begin
          if (idle[p] == 0)
            idle[p] = int'(line_cycle[p][position[p]]);
          idle[p]--;
          if (idle[p] == 0)
            position[p]++;
        end
      end
      if (!waited && position[p] < line_count[p] && next_tag(p) != NEVER && next_tag(p) <= slowest + skew
          && !((flushes[p] > 0 || flush_hold[p] > 0) && line_type[p][position[p]] == 2'd0
               && line_kind[p][position[p]] <= EV_AR)
          && (free_run || !new_record(p) || credit[p] >= RECORD_COST) && random_below(100) < rate) begin
        automatic int i = position[p];
        if (new_record(p)) begin
          credit[p]      -= RECORD_COST;
          started[p]      = 1'b1;
          last_started[p] = line_cycle[p][i];
        end
        if (line_type[p][i] == 2'd1) begin
          loss_valid[p]     = 1'b1;
          loss_last_good[p] = line_cycle[p][i];
          loss_reason[p]    = line_addr[p][i][3:0];
          if (flushes[p] == 0)
            flush_wait[p] = walk_length();
          flushes[p]++;
          if (loss_drained[p])
            meetings[p]++;
        end else begin
          event_valid[p]      = 1'b1;
          event_kind[p]       = line_kind[p][i];
          event_end[p]        = line_end[p][i];
          event_cycle[p]      = line_cycle[p][i];
          event_write[p]      = line_write[p][i];
          event_id[p]         = line_id[p][i];
          event_dropped[p]    = line_dropped[p][i];
          event_completion[p] = line_done[p][i];
          event_eligible[p]   = line_eligible[p][i];
          event_latency[p]    = line_latency[p][i];
          event_addr[p]       = line_addr[p][i];
          event_len[p]        = line_len[p][i];
          event_size[p]       = line_size[p][i];
          event_burst[p]      = line_burst[p][i];
          event_user[p]       = line_user[p][i];
          event_data[p]       = line_data[p][i];
          event_strb[p]       = line_strb[p][i];
          event_last[p]       = line_last[p][i];
          event_resp[p]       = line_resp[p][i];
          record_arrival[p]   = line_end[p][i];
          if (first_tag[line_cycle[p][i][7:0]] != line_cycle[p][i]) begin
            first_tag[line_cycle[p][i][7:0]]  = line_cycle[p][i];
            first_time[line_cycle[p][i][7:0]] = now;
          end
          if (!any_sent || line_cycle[p][i] > newest_sent)
            newest_sent = line_cycle[p][i];
          any_sent = 1'b1;
        end
        position[p]++;
      end
    end

    // A cycle is released once every port has sent all of its events and its first event
    // left at least hold core cycles ago, at most one cycle every two core cycles.
    deliverable = NEVER;
    for (int p = 0; p < PORTS; p++)
      if (next_tag(p) != NEVER && next_tag(p) - 1'b1 < deliverable)
        deliverable = next_tag(p) - 1'b1;
    if (!any_sent || (deliverable != NEVER && deliverable > newest_sent) || deliverable == NEVER)
      deliverable = newest_sent;
    candidate = released_valid ? released_cycle + 1'b1 : newest_sent;
    if (!released_valid)
      for (int p = 0; p < PORTS; p++)
        if (line_count[p] > 0 && line_cycle[p][0] < candidate && line_type[p][0] == 2'd0)
          candidate = line_cycle[p][0];
    // With batch above 1 the release waits until that many cycles are deliverable and then
    // catches up at its full rate, as after a slow port, so that the next cycle is released
    // in the same core cycle as the breakpoint pulse.
    if (candidate + batch - 1 <= deliverable || traffic_done)
      catching_up = 1'b1;
    else if (candidate > deliverable)
      catching_up = 1'b0;
    ready = any_sent && release_spacing && catching_up && candidate <= deliverable
            && releasable(candidate, 0);
    // In batches, a breakpoint cycle also waits until the cycle after it can follow two
    // core cycles later, so that the breakpoint pulse and that release come together.
    if (ready && batch > 1 && break_planned && candidate == break_at && !traffic_done)
      ready = candidate + 1'b1 <= deliverable && releasable(candidate + 1'b1, 2);
    release_spacing = 1'b1;
    if (break_countdown == 0) begin
      break_pulse = 1'b1;
      break_cycle = break_at;
    end
    if (break_countdown >= 0)
      break_countdown--;
    if (ready && break_pulse)
      coincident++;
    if (ready) begin
      released_cycle  = candidate;
      released_valid  = 1'b1;
      release_spacing = 1'b0;
      if (break_planned && candidate == break_at)
        break_countdown = 1;
      if (restart_planned && held_after == NEVER && candidate == second_break) begin
        break_at = second_break;
        break_countdown = 1;
      end
    end

    traffic_done = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (next_tag(p) != NEVER)
        traffic_done = 1'b0;
    stop_ack = stop_planned && traffic_done;
    now++;
  endtask

  // host reads of the histograms while traffic runs, at the block read rate
  int host_spacing = 0;

  task automatic host_traffic();
    histogram_read = '0;
    if (host_reads && host_spacing == 0)
      for (int p = 0; p < PORTS; p++) begin
        histogram_read[p]    = 1'b1;
        histogram_address[p] = 10'(random_below(1024));
      end
    host_spacing = (host_spacing + 1) % 4;
  endtask

  // readout
  int read_entries [PORTS];

  task automatic check_history(input int p);
    int entries;
    int oldest;
    logic [143:0] words [2048];
    entries = wrapped[p] ? 2048 : int'(write_pointer[p]);
    oldest  = wrapped[p] ? int'(write_pointer[p]) : 0;
    read_entries[p] = entries;

    for (int k = 0; k < entries * 5 + 2; k++) begin
      @(negedge clk);
      if (k < entries * 5)
        history_address[p] = 14'(((oldest + k / 5) % 2048) * 5 + k % 5);
      if (k >= 2)
        words[(k - 2) / 5][32 * ((k - 2) % 5) +: 32] = history_data[p];
    end

    if (overflows_expected > 0) begin
      if (overflows[p] != overflows_expected)
        fail($sformatf("port %0d: %0d overflows counted, expected %0d", p, overflows[p], overflows_expected));
    end else if (overflow_expected) begin
      if (overflows[p] == 0)
        fail($sformatf("port %0d: pending buffer overflow not counted", p));
    end else if (overflows[p] != 0) begin
      fail($sformatf("port %0d: %0d pending buffer overflows", p, overflows[p]));
    end
    if (!overflow_expected || overflows_expected > 0) begin
      if (entries != expected_entries[p])
        fail($sformatf("port %0d: %0d history entries, expected %0d", p, entries, expected_entries[p]));
      for (int k = 0; k < entries && k < expected_entries[p]; k++)
        if (words[k] !== expected_entry[p][k])
          fail($sformatf("port %0d: entry %0d is %036h, expected %036h", p, k, words[k],
                         expected_entry[p][k]));
    end
    if (frozen[p] !== capture_expected)
      fail($sformatf("port %0d: frozen %0d", p, frozen[p]));
  endtask

  task automatic check_statistics(input int p);
    logic [31:0] readback [1024];
    for (int k = 0; k < 1024 + 2; k++) begin
      @(negedge clk);
      histogram_read[p]    = k < 1024;
      histogram_address[p] = 10'(k);
      if (k >= 2)
        readback[k - 2] = histogram_data[p];
    end
    histogram_read[p] = 1'b0;

    if (misses[p] != 0)
      fail($sformatf("port %0d: %0d histogram updates missed", p, misses[p]));

    for (int d = 0; d < 2; d++) begin
      logic [31:0] got_count;
      logic [15:0] got_minimum;
      logic [15:0] got_maximum;
      logic [47:0] got_sum;
      got_count   = count[p] >> (32 * d);
      got_minimum = minimum_maximum[p] >> (32 * d);
      got_maximum = minimum_maximum[p] >> (32 * d + 16);
      got_sum     = sum[p] >> (48 * d);
      if (got_count !== expected_count[p][d] || got_minimum !== expected_minimum[p][d]
          || got_maximum !== expected_maximum[p][d] || got_sum !== expected_sum[p][d])
        fail($sformatf("port %0d direction %0d: count %0h min %0h max %0h sum %0h, expected %0h %0h %0h %0h",
                       p, d, got_count, got_minimum, got_maximum, got_sum, expected_count[p][d],
                       expected_minimum[p][d], expected_maximum[p][d], expected_sum[p][d]));
    end
    for (int b = 0; b < 1024; b++)
      if (readback[b] !== expected_bin[p][b])
        fail($sformatf("port %0d: bin %0d of direction %0d is %0d, expected %0d", p, b % 512, b / 512,
                       readback[b], expected_bin[p][b]));
    if (forwarding_expected && (forwarded_last[p] == 0 || forwarded_before[p] == 0))
      fail($sformatf("port %0d: a forwarding path was not used", p));
    if (flushes[p] != 0)
      fail($sformatf("port %0d: %0d flushes still running", p, flushes[p]));
    $display("tb_history: port %0d: %0d entries, peak %0d held, %0d and %0d completions, %0d overflows, forwarded %0d and %0d, peak %0d queued",
             p, read_entries[p], peak[p], count[p][31:0], count[p][63:32], overflows[p], forwarded_last[p],
             forwarded_before[p], queue_peak[p]);
  endtask

  string folder;
  int    total_meetings;
  int    seed;
  int    timeout;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $display("tb_history: FAIL no +case folder");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'(seed) * 32'h9E3779B1 + 32'h1;
    if (!$value$plusargs("rate=%d", rate))
      rate = 60;
    if (!$value$plusargs("hold=%d", hold))
      hold = 20;
    if (!$value$plusargs("skew=%d", skew))
      skew = 3;
    if (!$value$plusargs("batch=%d", batch))
      batch = 1;
    host_reads = 1'b0;
    capture_expected = 1'b0;
    break_planned = 1'b0;
    stop_planned = 1'b0;
    release_planned = 1'b0;
    restart_planned = 1'b0;
    restart = 1'b0;
    overflow_expected = 1'b0;
    overflows_expected = 0;
    forwarding_expected = 1'b0;
    free_run = 1'b0;
    meeting_expected = 1'b0;
    walk = 0;
    post = '0;
    for (int p = 0; p < PORTS; p++) begin
      line_count[p] = 0;
      expected_entries[p] = 0;
      position[p] = 0;
      idle[p] = 0;
      credit[p] = RECORD_COST;
      started[p] = 1'b0;
      last_started[p] = '0;
      peak[p] = 0;
      forwarded_last[p] = 0;
      queue_peak[p] = 0;
      forwarded_before[p] = 0;
      shift[p] = '0;
      history_address[p] = '0;
      histogram_address[p] = '0;
      for (int b = 0; b < 1024; b++) expected_bin[p][b] = '0;
      for (int d = 0; d < 2; d++) begin
        expected_count[p][d] = '0;
        expected_minimum[p][d] = '0;
        expected_maximum[p][d] = '0;
        expected_sum[p][d] = '0;
      end
    end
    for (int i = 0; i < 256; i++) begin
      first_tag[i] = NEVER;
      first_time[i] = 0;
    end
    read_stream({folder, "/stream.txt"});
    read_case({folder, "/case.txt"});
    if ($test$plusargs("wrong_expectation")) begin
      // one expected value is wrong, so the run must fail
      if (expected_entries[0] > 0)
        expected_entry[0][expected_entries[0] - 1][0] = !expected_entry[0][expected_entries[0] - 1][0];
      expected_bin[0][0] = expected_bin[0][0] + 1'b1;
    end

    released_valid = 1'b0;
    released_cycle = '0;
    break_pulse    = 1'b0;
    break_cycle    = '0;
    stop_ack       = 1'b0;
    record_arrival = '0;
    event_valid    = '0;
    loss_valid     = '0;
    loss_drained     = '0;
    histogram_read = '0;
    newest_sent    = '0;
    any_sent       = 1'b0;
    release_spacing = 1'b1;
    traffic_done   = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      event_kind[p] = EV_NONE;
      event_cycle[p] = '0;
      event_latency[p] = '0;
      loss_reason[p] = '0;
      loss_last_good[p] = '0;
      flush_wait[p] = 0;
      flushes[p] = 0;
      flush_hold[p] = 0;
      meetings[p] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // No eligible completion can reach the port within the histogram's clear walk after a
    // reset, because hits are enabled a settle window after the first record.
    repeat (1030) @(negedge clk);
    timeout = 0;
    while (!traffic_done) begin
      @(negedge clk);
      drive_cycle();
      host_traffic();
      timeout++;
      if (timeout > 2000000) begin
        fail("traffic did not finish");
        break;
      end
    end
    // A restart case holds the stream after one cycle until the first capture has frozen
    // every history, restarts the capture and sends the rest.
    if (restart_planned) begin
      timeout = 0;
      while (frozen != '1 || !capture_frozen) begin
        @(negedge clk);
        drive_cycle();
        timeout++;
        if (timeout > 20000) begin
          fail("first capture did not end");
          break;
        end
      end
      @(negedge clk);
      restart = 1'b1;
      drive_cycle();
      @(negedge clk);
      restart = 1'b0;
      drive_cycle();
      timeout = 0;
      while (frozen != '0 && timeout < 100) begin
        @(negedge clk);
        drive_cycle();
        timeout++;
      end
      if (frozen != '0)
        fail("restart did not unfreeze the histories");
      held_after = NEVER;
      traffic_done = 1'b0;
      while (!traffic_done) begin
        @(negedge clk);
        drive_cycle();
        host_traffic();
      end
    end

    // let the release and the capture end run out
    timeout = 0;
    while (timeout < 1500 || (capture_expected && (frozen != '1 || !capture_frozen))) begin
      @(negedge clk);
      drive_cycle();
      histogram_read = '0;
      timeout++;
      if (timeout > 20000) begin
        fail("capture did not end");
        break;
      end
    end
    if (capture_expected && end_cycle !== expected_capture)
      fail($sformatf("capture end cycle %0h, expected %0h", end_cycle, expected_capture));
    if (!capture_expected && (capture_frozen || waiting))
      fail("capture ended without a breakpoint");

    // The histories are read while the prototype is stopped. A release of the stop
    // latch then restarts the capture, the prototype runs to the end of the scenario,
    // and the statistics, which never freeze, are read after its last cycle.
    for (int p = 0; p < PORTS; p++)
      check_history(p);
    if (release_planned) begin
      stop_planned = 1'b0;
      @(negedge clk);
      restart = 1'b1;
      drive_cycle();
      @(negedge clk);
      restart = 1'b0;
      traffic_done = 1'b0;
      drive_cycle();
      timeout = 0;
      while (!traffic_done) begin
        @(negedge clk);
        drive_cycle();
        host_traffic();
        timeout++;
        if (timeout > 2000000) begin
          fail("traffic after the release did not finish");
          break;
        end
      end
      repeat (1500) begin
        @(negedge clk);
        drive_cycle();
        histogram_read = '0;
      end
    end
    for (int p = 0; p < PORTS; p++)
      check_statistics(p);

    $display("tb_history: %0d breakpoint pulses came with the next release", coincident);
    total_meetings = 0;
    for (int p = 0; p < PORTS; p++)
      total_meetings += meetings[p];
    $display("tb_history: %0d losses came in the cycle of a loss_drained", total_meetings);
    if (meeting_expected && total_meetings == 0)
      fail("no loss came in the cycle of a loss_drained");
    if (failures == 0) begin
      $display("tb_history PASSED %s", folder);
      $finish;
    end else begin
      $fatal(1, "tb_history FAILED %s: %0d checks", folder, failures);
    end
  end

endmodule
