// Histories and capture through a restart of the whole prototype
module tb_history_restart;
  import pod_pkg::*;

  localparam int COMMIT_STAGES = 3;
  localparam int MAX_ITEMS     = 8192;
  localparam int RECORD_TIME   = 8;
  localparam int HOLD          = 40;
  localparam int DELAY_LINE    = 128;

  localparam logic [CYCLE_W-1:0] LAST_GOOD = 40'h3A_B2BA_FEF7;
  localparam logic [CYCLE_W-1:0] RESTART   = 40'h00_0000_1BA7;
  localparam logic [CYCLE_W-1:0] SECOND    = 40'h00_0000_0100;

  localparam int ITEM_EVENT = 0;
  localparam int ITEM_NONE  = 1;
  localparam int ITEM_LOSS  = 2;
  localparam int ITEM_GATE  = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  string mode;
  int    failures = 0;
  longint now = 0;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("tb_history_restart: FAIL %s", message);
  endtask

  // xorshift, so that both simulators draw the same numbers
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word[31:0]  = 32'(random_below(32'hFFFF_FFFF));
    word[63:32] = 32'(random_below(32'hFFFF_FFFF));
    return word;
  endfunction

  //--------------------------------------------------------------------------
  // design under test

  logic [PORTS-1:0]   event_valid = '0;
  logic [2:0]         event_kind [PORTS];
  logic [PORTS-1:0]   event_end = '0;
  logic [CYCLE_W-1:0] event_cycle [PORTS];
  logic [7:0]         event_id [PORTS];
  logic [PORTS-1:0]   event_dropped = '0;
  logic [39:0]        event_addr [PORTS];
  logic [7:0]         event_len [PORTS];
  logic [2:0]         event_size [PORTS];
  logic [1:0]         event_burst [PORTS];
  logic [15:0]        event_user [PORTS];
  logic [63:0]        event_data [PORTS];
  logic [7:0]         event_strb [PORTS];
  logic [PORTS-1:0]   event_last = '0;
  logic [1:0]         event_resp [PORTS];
  logic [PORTS-1:0]   loss_valid = '0;
  logic [PORTS-1:0]   loss_drained = '0;
  logic [CYCLE_W-1:0] loss_last_good [PORTS];

  logic [13:0]        history_address [PORTS];
  logic [31:0]        history_data [PORTS];
  logic [10:0]        write_pointer [PORTS];
  logic [PORTS-1:0]   wrapped;
  logic [PORTS-1:0]   frozen;
  logic [31:0]        overflows [PORTS];

  logic               released_valid = 1'b0;
  logic [CYCLE_W-1:0] released_cycle = '0;
  logic               released_forgotten = 1'b0;
  logic               break_pulse = 1'b0;
  logic [CYCLE_W-1:0] break_cycle = '0;
  logic [PORTS-1:0]   record_arrival = '0;
  logic [PORTS-1:0]   live = '0;
  logic               restart = 1'b0;
  logic [31:0]        post = '0;
  logic               commit_valid;
  logic [CYCLE_W-1:0] commit_cycle;
  logic               commit_forgotten;
  logic               waiting;
  logic               capture_frozen;
  logic               capture_end;
  logic [CYCLE_W-1:0] end_cycle;

  capture u_capture (
    .clk, .rst_n,
    .released_valid, .released_cycle, .released_forgotten, .break_pulse, .break_cycle,
    .post_count (post),
    .stop_ack   (1'b0),
    .record_arrival,
    .port_live  (live),
    .restart,
    .commit_valid, .commit_cycle, .commit_forgotten, .waiting,
    .frozen     (capture_frozen),
    .capture_end, .end_cycle
  );

  // the commit bound reaches the ports through three register stages
  logic               stage_valid     [COMMIT_STAGES];
  logic [CYCLE_W-1:0] stage_cycle     [COMMIT_STAGES];
  logic               stage_frozen    [COMMIT_STAGES];
  logic               stage_forgotten [COMMIT_STAGES];

  always_ff @(posedge clk) begin
    stage_valid[0]     <= commit_valid;
    stage_cycle[0]     <= commit_cycle;
    stage_frozen[0]    <= capture_frozen;
    stage_forgotten[0] <= commit_forgotten;
    for (int s = 1; s < COMMIT_STAGES; s++) begin
      stage_valid[s]     <= stage_valid[s-1];
      stage_cycle[s]     <= stage_cycle[s-1];
      stage_frozen[s]    <= stage_frozen[s-1];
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
      .loss_reason        (4'd3),
      .loss_last_good     (loss_last_good[p]),
      .loss_drained       (loss_drained[p]),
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

    // events held and not yet committed
    int held;
    assign held = int'(u_history.stored) + int'(u_history.fetched_valid) + int'(u_history.head_valid)
                + int'(u_history.tail_valid) + int'(u_history.input_valid && u_history.input_recorded);
  end

  function automatic int held_events(input int p);
    case (p)
      0:       return ports[0].held;
      1:       return ports[1].held;
      2:       return ports[2].held;
      default: return ports[3].held;
    endcase
  endfunction

  //--------------------------------------------------------------------------
  // each port's stream, built before the run

  int                 item_type  [PORTS][MAX_ITEMS];
  int                 item_new   [PORTS][MAX_ITEMS];
  logic [CYCLE_W-1:0] item_cycle [PORTS][MAX_ITEMS];
  logic [2:0]         item_kind  [PORTS][MAX_ITEMS];
  logic               item_end   [PORTS][MAX_ITEMS];
  logic [7:0]         item_id    [PORTS][MAX_ITEMS];
  logic               item_drop  [PORTS][MAX_ITEMS];
  logic [63:0]        item_data  [PORTS][MAX_ITEMS];
  logic [39:0]        item_addr  [PORTS][MAX_ITEMS];
  logic [15:0]        item_misc  [PORTS][MAX_ITEMS];
  int                 items      [PORTS];

  // History entry table: kind, end of cycle, cycle, ID, dropped, then the payload of the kind
  function automatic logic [143:0] entry_of(input int p, input int i);
    logic [143:0] entry;
    entry = '0;
    if (item_type[p][i] == ITEM_LOSS) begin
      entry[2:0]   = 3'd7;
      entry[43:4]  = item_cycle[p][i];
      entry[92:53] = item_cycle[p][i];
      entry[96:93] = 4'd3;
      return entry;
    end
    entry[2:0]  = item_kind[p][i];
    entry[3]    = item_end[p][i];
    entry[43:4] = item_cycle[p][i];
    entry[51:44] = item_id[p][i];
    entry[52]   = item_drop[p][i];
    case (item_kind[p][i])
      EV_AW, EV_AR: entry[53 +: 69] = {item_misc[p][i], item_data[p][i][12:0], item_addr[p][i]};
      EV_W:         entry[53 +: 73] = {item_data[p][i][0], item_misc[p][i][7:0], item_data[p][i]};
      EV_R:         entry[53 +: 67] = {item_data[p][i][0], item_misc[p][i][1:0], item_data[p][i]};
      default:      entry[53 +: 2]  = item_misc[p][i][1:0];
    endcase
    return entry;
  endfunction

  task automatic add_item(input int p, input int kind, input int fresh, input logic [CYCLE_W-1:0] cycle);
    int i;
    i = items[p];
    if (i == MAX_ITEMS) begin
      fail("stream longer than the bench holds");
      return;
    end
    item_type[p][i]  = kind;
    item_new[p][i]   = fresh;
    item_cycle[p][i] = cycle;
    item_kind[p][i]  = EV_NONE;
    item_end[p][i]   = 1'b0;
    item_id[p][i]    = 8'(random_below(256));
    item_drop[p][i]  = random_below(8) == 0;
    item_data[p][i]  = random_word();
    item_addr[p][i]  = {8'(random_below(256)), 32'(random_below(32'hFFFF_FFFF))};
    item_misc[p][i]  = 16'(random_below(65536));
    items[p]++;
  endtask

  // Cycles first to last of one count: 0 to 3 channel events a record, and a NONE event for
  // a record with no handshake.
  task automatic add_cycles(input int p, input int fresh, input logic [CYCLE_W-1:0] first,
                            input logic [CYCLE_W-1:0] last);
    int events;
    for (logic [CYCLE_W-1:0] cycle = first; cycle <= last; cycle++) begin
      events = int'(random_below(4));
      if (events == 0) begin
        add_item(p, ITEM_NONE, fresh, cycle);
        item_end[p][items[p] - 1] = 1'b1;
      end
      for (int e = 0; e < events; e++) begin
        add_item(p, ITEM_EVENT, fresh, cycle);
        item_kind[p][items[p] - 1] = 3'(random_below(5));
        item_end[p][items[p] - 1]  = e == events - 1;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // port cores: records every RECORD_TIME core cycles or a little later, the events of a
  // record back to back; a loss, its flush walk, and a gate that holds the port until
  // the bench lets it resume

  int                 position [PORTS];
  longint             record_at [PORTS];
  int                 walk [PORTS];
  longint             drained_at [PORTS];
  logic [PORTS-1:0]   gate_open = '0;
  logic [PORTS-1:0]   ahead_free = '0;
  logic [PORTS-1:0]   flushing = '0;
  logic [CYCLE_W-1:0] delivered [PORTS];
  int                 delivered_new [PORTS];
  logic               delivered_any [PORTS];
  int                 pending_at_loss [PORTS];
  int                 pending_at_forget [PORTS];

  // delivered cycles as the sequencer sees them HOLD core cycles later
  logic [CYCLE_W-1:0] seen_cycle [PORTS][DELAY_LINE];
  int                 seen_new   [PORTS][DELAY_LINE];
  logic               seen_any   [PORTS][DELAY_LINE];

  task automatic drive_ports();
    int i;
    event_valid    = '0;
    event_end      = '0;
    loss_valid     = '0;
    loss_drained   = '0;
    record_arrival = '0;

    for (int p = 0; p < PORTS; p++) begin
      if (flushing[p] && now == drained_at[p]) begin
        loss_drained[p] = 1'b1;
        flushing[p] = 1'b0;
      end
      // the port leaves the live set four core cycles after loss_drained
      if (!flushing[p] && drained_at[p] >= 0 && now == drained_at[p] + 4)
        live[p] = 1'b0;

      i = position[p];
      if (i >= items[p] || flushing[p] || (drained_at[p] >= 0 && now < drained_at[p] + 4))
        continue;
      if (item_type[p][i] == ITEM_GATE) begin
        if (gate_open[p]) begin
          position[p]++;
          gate_open[p] = 1'b0;
        end
        continue;
      end
      if (item_type[p][i] == ITEM_LOSS) begin
        // the loss is seen a few core cycles after the port's last record
        if (now < record_at[p]) continue;
        loss_valid[p]      = 1'b1;
        loss_last_good[p]  = item_cycle[p][i];
        flushing[p]        = 1'b1;
        drained_at[p]      = now + walk[p];
        pending_at_loss[p] = held_events(p);
        position[p]++;
        continue;
      end

      // a record starts at its time, and its other events follow back to back
      if ((i == 0 || item_cycle[p][i] != item_cycle[p][i - 1] || item_type[p][i - 1] >= ITEM_LOSS)
          && now < record_at[p])
        continue;
      if (i == 0 || item_cycle[p][i] != item_cycle[p][i - 1] || item_type[p][i - 1] >= ITEM_LOSS)
        record_at[p] = now + RECORD_TIME + (ahead_free[p] ? 0 : random_below(3));
      live[p]             = 1'b1;
      drained_at[p]       = -1;
      event_valid[p]      = 1'b1;
      event_kind[p]       = item_type[p][i] == ITEM_NONE ? EV_NONE : item_kind[p][i];
      event_end[p]        = item_end[p][i];
      event_cycle[p]      = item_cycle[p][i];
      event_id[p]         = item_id[p][i];
      event_dropped[p]    = item_drop[p][i];
      event_addr[p]       = item_addr[p][i];
      event_len[p]        = item_data[p][i][7:0];
      event_size[p]       = item_data[p][i][10:8];
      event_burst[p]      = item_data[p][i][12:11];
      event_user[p]       = item_misc[p][i];
      event_data[p]       = item_data[p][i];
      event_strb[p]       = item_misc[p][i][7:0];
      event_last[p]       = item_data[p][i][0];
      event_resp[p]       = item_misc[p][i][1:0];
      if (item_end[p][i]) begin
        record_arrival[p] = 1'b1;
        delivered[p]      = item_cycle[p][i];
        delivered_new[p]  = item_new[p][i];
        delivered_any[p]  = 1'b1;
      end
      position[p]++;
    end

    for (int p = 0; p < PORTS; p++) begin
      seen_cycle[p][now % DELAY_LINE] = delivered[p];
      seen_new[p][now % DELAY_LINE]   = delivered_new[p];
      seen_any[p][now % DELAY_LINE]   = delivered_any[p];
    end
  endtask

  //--------------------------------------------------------------------------
  // stand-in for the sequencer: a cycle is released once every live port has delivered it
  // HOLD core cycles ago, at most one every second core cycle. With no port live and
  // every delivered cycle released it forgets the released cycle, and the next release is
  // the first cycle of the new count.

  int                 in_new = 0;
  int                 forgets = 0;
  logic [CYCLE_W-1:0] count_start [3] = '{'0, RESTART, SECOND};
  logic               break_planned = 1'b0;
  int                 break_new = 0;
  logic [CYCLE_W-1:0] break_at = '0;
  int                 break_countdown = -1;
  longint             forgot_at = -1;
  longint             first_new_release = -1;
  logic               spacing = 1'b1;

  task automatic drive_sequencer();
    logic               ready;
    logic               any_live;
    logic [CYCLE_W-1:0] candidate;
    int                 back;

    break_pulse = 1'b0;
    if (break_countdown == 0) begin
      break_pulse = 1'b1;
      break_cycle = break_at;
    end
    if (break_countdown >= 0) break_countdown--;

    back = int'((now - HOLD) % DELAY_LINE);
    candidate = released_forgotten ? count_start[in_new + 1] : released_cycle + 1'b1;
    if (!released_valid) candidate = item_cycle[0][0];
    // A cycle waits while some port, live or gone, has delivered it, and is released once
    // every live port has.
    ready    = 1'b0;
    any_live = 1'b0;
    for (int p = 0; p < PORTS; p++)
      if (now >= HOLD && seen_any[p][back] && seen_new[p][back] == in_new + int'(released_forgotten) &&
          seen_cycle[p][back] >= candidate)
        ready = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (live[p]) begin
        any_live = 1'b1;
        if (!seen_any[p][back] || seen_new[p][back] != in_new + int'(released_forgotten) ||
            seen_cycle[p][back] < candidate)
          ready = 1'b0;
      end
    // the new count goes on only with every port back
    if (released_forgotten && live != '1) ready = 1'b0;

    if (ready && spacing) begin
      released_cycle     = candidate;
      released_valid     = 1'b1;
      if (released_forgotten) first_new_release = now;
      if (released_forgotten) in_new++;
      released_forgotten = 1'b0;
      spacing            = 1'b0;
      if (break_planned && break_new == in_new && candidate == break_at) begin
        break_countdown = 1;
        break_planned   = 1'b0;
      end
    end else begin
      spacing = 1'b1;
    end

    if (!released_forgotten && released_valid && !any_live) begin
      for (int p = 0; p < PORTS; p++)
        if (delivered_new[p] == in_new && delivered[p] > released_cycle) any_live = 1'b1;
      if (!any_live) begin
        released_forgotten = 1'b1;
        forgot_at = now;
        forgets++;
        for (int p = 0; p < PORTS; p++) pending_at_forget[p] = held_events(p);
      end
    end
  endtask

  always @(negedge clk)
    if (rst_n) begin
      drive_ports();
      drive_sequencer();
      now++;
    end

  //--------------------------------------------------------------------------
  // expectations and readout

  logic [143:0] expected [PORTS][MAX_ITEMS];
  int           expected_count [PORTS];

  // the items of each port that the ring holds, in stream order
  logic [CYCLE_W-1:0] keep_end [3];

  task automatic expect_ring(input logic [CYCLE_W-1:0] old_end, input logic with_loss,
                             input logic [CYCLE_W-1:0] new_end);
    keep_end[0] = old_end;
    keep_end[1] = new_end;
    keep_end[2] = new_end;
    expect_counts(with_loss);
  endtask

  task automatic expect_counts(input logic with_loss);
    for (int p = 0; p < PORTS; p++) begin
      expected_count[p] = 0;
      for (int i = 0; i < items[p]; i++) begin
        if (item_type[p][i] == ITEM_LOSS && !with_loss) continue;
        if (item_type[p][i] == ITEM_NONE || item_type[p][i] == ITEM_GATE) continue;
        if (item_type[p][i] == ITEM_EVENT && item_cycle[p][i] > keep_end[item_new[p][i]]) continue;
        expected[p][expected_count[p]] = entry_of(p, i);
        expected_count[p]++;
      end
    end
  endtask

  task automatic check_ring(input string run, input int p);
    int entries;
    int oldest;
    int skip;
    int shown;
    logic [143:0] word;
    entries = wrapped[p] ? 2048 : int'(write_pointer[p]);
    oldest  = wrapped[p] ? int'(write_pointer[p]) : 0;
    skip    = expected_count[p] > 2048 ? expected_count[p] - 2048 : 0;
    if (overflows[p] != 0)
      fail($sformatf("%s port %0d: %0d pending buffer overflows", run, p, overflows[p]));
    if (entries != expected_count[p] - skip)
      fail($sformatf("%s port %0d: %0d ring entries, expected %0d", run, p, entries,
                     expected_count[p] - skip));
    shown = 0;
    for (int k = 0; k < entries && k < expected_count[p] - skip; k++) begin
      for (int w = 0; w < 5 + 2; w++) begin
        @(negedge clk);
        if (w < 5) history_address[p] = 14'(((oldest + k) % 2048) * 5 + w);
        if (w >= 2) word[32 * (w - 2) +: 32] = history_data[p];
      end
      if (word !== expected[p][skip + k]) begin
        if (shown < 3)
          fail($sformatf("%s port %0d: entry %0d of %0d is %036h, expected %036h", run, p, k, entries,
                         word, expected[p][skip + k]));
        else
          failures++;
        shown++;
      end
    end
    $display("tb_history_restart: %s port %0d: %0d entries, %0d differ, %0d overflows, %0d events held at the loss and %0d at the forgetting",
             run, p, entries, shown, overflows[p], pending_at_loss[p], pending_at_forget[p]);
  endtask

  task automatic wait_frozen(input string run, input logic [CYCLE_W-1:0] end_expected);
    int timeout;
    timeout = 0;
    while ((frozen != '1 || !capture_frozen) && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (frozen != '1 || !capture_frozen)
      fail($sformatf("%s: capture did not end (capture frozen %0d, waiting %0d, histories frozen %b, end cycle %0h)",
                     run, capture_frozen, waiting, frozen, end_cycle));
    else if (end_cycle !== end_expected)
      fail($sformatf("%s: capture end cycle %0h, expected %0h", run, end_cycle, end_expected));
  endtask

  task automatic wait_until(input longint moment);
    while (now < moment) @(negedge clk);
  endtask

  task automatic wait_forgotten(input string run);
    int timeout;
    timeout = 0;
    while (!released_forgotten && timeout < 200000) begin
      @(negedge clk);
      timeout++;
    end
    if (!released_forgotten) fail($sformatf("%s: the sequencer never forgot its released cycle", run));
  endtask

  task automatic restart_capture();
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
  endtask

  //--------------------------------------------------------------------------
  // cases

  localparam logic [CYCLE_W-1:0] BREAK_NEW = 40'h1D14;

  // Every port loses its link with last good cycle last_good[p] after old_cycles cycles, and
  // waits at a gate until the bench lets it go on with the new count.
  logic [CYCLE_W-1:0] last_good [PORTS];

  task automatic build(input int old_cycles, input logic [CYCLE_W-1:0] new_last);
    for (int p = 0; p < PORTS; p++) begin
      add_cycles(p, 1'b0, LAST_GOOD - CYCLE_W'(old_cycles - 1), last_good[p]);
      add_item(p, ITEM_LOSS, 1'b0, last_good[p]);
      add_item(p, ITEM_GATE, 1'b0, '0);
      add_cycles(p, 1'b1, RESTART, new_last);
    end
  endtask

  task automatic open_gates(input int gap);
    for (int p = 0; p < PORTS; p++) begin
      wait_until(forgot_at + gap + 37 * p);
      gate_open[p] = 1'b1;
    end
  endtask

  // whole, staggered: the breakpoint in the new count ends the capture at 0x1D16; each ring
  // holds the old count, the port's loss entry and the restarted events up to 0x1D16
  task automatic run_whole(input logic staggered);
    for (int p = 0; p < PORTS; p++) last_good[p] = LAST_GOOD;
    if (staggered) begin
      last_good[2] = LAST_GOOD - 3;
      last_good[3] = LAST_GOOD - 1;
    end
    build(1400, BREAK_NEW + 10);
    post          = 2;
    break_at      = BREAK_NEW;
    break_new     = 1'b1;
    break_planned = 1'b1;
    expect_ring(LAST_GOOD, 1'b1, BREAK_NEW + 2);

    wait_forgotten(mode);
    open_gates(400);
    wait_frozen(mode, BREAK_NEW + 2);
    for (int p = 0; p < PORTS; p++) check_ring(mode, p);
  endtask

  // ended: a capture waits for 0x..FEF6 + 5 when the sequencer forgets, and ends at 0x..FEF7
  // without the loss entries; a release of the stop latch while forgotten starts a capture
  // that takes the restarted events up to 0x1BBD, behind the first capture's events
  task automatic run_ended();
    int                 first_pointer [PORTS];
    for (int p = 0; p < PORTS; p++) last_good[p] = LAST_GOOD;
    build(200, RESTART + 30);
    post          = 5;
    break_at      = LAST_GOOD - 1;
    break_new     = 1'b0;
    break_planned = 1'b1;

    wait_forgotten(mode);
    wait_frozen({mode, ", first capture"}, LAST_GOOD);
    expect_ring(LAST_GOOD, 1'b0, '0);
    for (int p = 0; p < PORTS; p++) begin
      first_pointer[p] = int'(write_pointer[p]);
      if (first_pointer[p] != expected_count[p])
        fail($sformatf("%s, first capture, port %0d: %0d entries, expected %0d", mode, p,
                       first_pointer[p], expected_count[p]));
    end

    wait_until(forgot_at + 200);
    if (!released_forgotten) fail("ended: the release of the stop latch came after the new count's first release");
    restart_capture();
    post          = 2;
    break_at      = RESTART + 20;
    break_new     = 1'b1;
    break_planned = 1'b1;
    open_gates(500);
    wait_frozen({mode, ", second capture"}, RESTART + 22);
    expect_ring(LAST_GOOD, 1'b0, RESTART + 22);
    for (int p = 0; p < PORTS; p++) check_ring(mode, p);
  endtask

  // first: the first capture ends at 0x..FEE5 before the losses; the stop latch is released
  // while forgotten, the ports run ahead from 0x1BA7 before its release, and a breakpoint at
  // 0x1BA7 with POST_COUNT 0 ends the capture there
  task automatic run_first();
    for (int p = 0; p < PORTS; p++) last_good[p] = LAST_GOOD;
    build(200, RESTART + 30);
    post          = 2;
    break_at      = LAST_GOOD - 20;
    break_new     = 1'b0;
    break_planned = 1'b1;
    wait_frozen({mode, ", first capture"}, LAST_GOOD - 18);

    wait_forgotten(mode);
    wait_until(forgot_at + 200);
    restart_capture();
    post          = 0;
    break_at      = RESTART;
    break_new     = 1'b1;
    break_planned = 1'b1;
    ahead_free    = '1;
    open_gates(300);
    wait_frozen({mode, ", second capture"}, RESTART);
    expect_ring(LAST_GOOD - 18, 1'b0, RESTART);
    for (int p = 0; p < PORTS; p++) check_ring(mode, p);
  endtask

  // twice: the count restarts at 0x1BA7, runs 40 cycles, and every port is lost again and
  // comes back at 0x0100, where a breakpoint at 0x0114 ends the capture at 0x0116; each ring
  // holds the three counts and the two loss entries in turn
  task automatic run_twice();
    for (int p = 0; p < PORTS; p++) begin
      add_cycles(p, 0, LAST_GOOD - 199, LAST_GOOD);
      add_item(p, ITEM_LOSS, 0, LAST_GOOD);
      add_item(p, ITEM_GATE, 0, '0);
      add_cycles(p, 1, RESTART, RESTART + 39);
      add_item(p, ITEM_LOSS, 1, RESTART + 39);
      add_item(p, ITEM_GATE, 1, '0);
      add_cycles(p, 2, SECOND, SECOND + 30);
    end
    post          = 2;
    break_at      = SECOND + 20;
    break_new     = 2;
    break_planned = 1'b1;
    keep_end[0] = LAST_GOOD;
    keep_end[1] = RESTART + 39;
    keep_end[2] = SECOND + 22;
    expect_counts(1'b1);

    wait_forgotten(mode);
    open_gates(400);
    while (forgets < 2) @(negedge clk);
    open_gates(400);
    wait_frozen(mode, SECOND + 22);
    for (int p = 0; p < PORTS; p++) check_ring(mode, p);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("mode=%s", mode)) mode = "whole";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'h9E3779B1 + 32'h1;
    for (int p = 0; p < PORTS; p++) begin
      items[p]           = 0;
      position[p]        = 0;
      record_at[p]       = 0;
      walk[p]            = 30 + 160 * p;
      drained_at[p]      = -1;
      delivered[p]       = '0;
      delivered_new[p]   = 1'b0;
      delivered_any[p]   = 1'b0;
      pending_at_loss[p] = 0;
      pending_at_forget[p] = 0;
      history_address[p] = '0;
      event_kind[p]      = EV_NONE;
      event_cycle[p]     = '0;
      loss_last_good[p]  = '0;
      for (int d = 0; d < DELAY_LINE; d++) seen_any[p][d] = 1'b0;
    end
    walk[3] = 575;

    // long enough for the commit stages, which have no reset, to fill
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    if      (mode == "whole")     run_whole(1'b0);
    else if (mode == "staggered") run_whole(1'b1);
    else if (mode == "ended")     run_ended();
    else if (mode == "first")     run_first();
    else if (mode == "twice")     run_twice();
    else                          fail({"unknown mode ", mode});

    // the case must reach the state it is written for
    for (int p = 0; p < PORTS; p++)
      if ((mode == "whole" || mode == "staggered") && pending_at_loss[p] == 0)
        fail($sformatf("port %0d: nothing was waiting for its commit at the loss", p));
    if (mode == "staggered" && (pending_at_forget[2] != 0 || pending_at_forget[0] == 0))
      fail("staggered: port 2 was not empty, or port 0 was, when the sequencer forgot");
    $display("tb_history_restart: %s forgotten from core cycle %0d to %0d", mode, forgot_at, first_new_release);
    if (failures == 0) begin
      $display("tb_history_restart PASSED %s", mode);
      $finish;
    end else begin
      $fatal(1, "tb_history_restart FAILED %s: %0d checks", mode, failures);
    end
  end

  initial begin
    repeat (3000000) @(negedge clk);
    $fatal(1, "tb_history_restart FAILED %s: time-out", mode);
  end

endmodule
