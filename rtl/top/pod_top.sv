// Breakpoint pod top level
module pod_top (
  // reference clock
  input  wire        clk_ref,

  // links, LVDS; the complement balls are implied by the true side
  input  wire        link0_clk,
  input  wire [7:0]  link0_data,
  input  wire        link1_clk,
  input  wire [7:0]  link1_data,
  input  wire        link2_clk,
  input  wire [7:0]  link2_data,
  input  wire        link3_clk,
  input  wire [7:0]  link3_data,

  // trace SDRAM
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,

  // FT232H synchronous FIFO
  input  wire        usb_clk,
  inout  wire [7:0]  usb_d,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output wire        usb_rd_n,
  output wire        usb_wr_n,
  output wire        usb_oe_n,
  output wire        usb_siwu_n,

  // prototype stop and triggers
  output wire        clk_stop,
  input  wire        stop_ack,
  input  wire [2:0]  trig_in,
  output wire [2:0]  trig_out,

  // configuration flash, CCLK through USRMCLK
  output wire        flash_cs_n,
  inout  wire [3:0]  flash_io
);

  import pod_pkg::*;
  import seq_pkg::*;

  // clocks and resets
  logic clk_core, clk_sdram, clk_sdram_pin, clk_dq7, clk_usb;
  logic pll0_locked, pll1_locked, por_n;

  clocks u_clocks (
    .clk_ref, .usb_clk_pin(usb_clk),
    .clk_core, .clk_sdram, .clk_sdram_pin, .clk_dq7, .clk_usb,
    .pll0_locked, .pll1_locked, .por_n
  );

  logic rst_pll0_n;
  logic rst_core_n, rst_sdram_n, rst_sdram_power_n, rst_usb_n;

  assign rst_pll0_n = por_n & pll0_locked;

  reset_sync u_rst_core  (.clk(clk_core),  .rst_n(rst_pll0_n), .rst_sync_n(rst_core_n));
  reset_sync u_rst_sdram (.clk(clk_sdram), .rst_n(rst_pll0_n), .rst_sync_n(rst_sdram_n));
  reset_sync u_rst_usb   (.clk(clk_usb),   .rst_n(por_n & pll1_locked), .rst_sync_n(rst_usb_n));

  // SDRAM CKE only, which a PLL0 unlock must not take low
  reset_sync u_rst_sdram_power (.clk(clk_sdram), .rst_n(por_n), .rst_sync_n(rst_sdram_power_n));

  // core reset tree, one copy a port, one for the sequencer side, one for the host side
  logic [PORTS-1:0] rst_port_n;
  logic             rst_seq_n, rst_host_n, rst_trace_n;

  for (genvar p = 0; p < PORTS; p++) begin : g_reset
    reset_copy u_copy (.clk(clk_core), .rst_n(rst_core_n), .rst_copy_n(rst_port_n[p]));
  end
  reset_copy u_rst_seq  (.clk(clk_core), .rst_n(rst_core_n), .rst_copy_n(rst_seq_n));
  reset_copy u_rst_host (.clk(clk_core), .rst_n(rst_core_n), .rst_copy_n(rst_host_n));
  reset_copy u_rst_trace (.clk(clk_core), .rst_n(rst_core_n), .rst_copy_n(rst_trace_n));

  // core time for record stamps and deadlines
  logic [STAMP_W-1:0] core_time;

  always_ff @(posedge clk_core or negedge rst_seq_n)
    if (!rst_seq_n) core_time <= '0;
    else             core_time <= core_time + 1'b1;

  // host bridge and settings
  logic        set_write;
  logic [15:0] set_address;
  logic [31:0] set_data;
  logic        release_stop, host_stop, arm, disarm;
  logic [PORTS-1:0] host_flush;

  logic [3:0]  table_entry;
  logic [USER_W/4-1:0][CONDITIONS-1:0] table_words;
  logic [PORTS-1:0] table_write, table_hold;

  logic [1:0]  steps_used;
  logic [TRIGGERS-1:0] trigger_select;
  logic [7:0]  trigger_width;
  logic [31:0] settle, post_count;
  logic [STEPS*STEP_BITS-1:0] steps;

  global_settings u_global_settings (
    .clk(clk_core), .rst_n(rst_host_n),
    .set_write, .set_address, .set_data,
    .steps_used, .trigger_select, .trigger_width, .settle, .post_count, .steps
  );

  // links and ports
  logic [PORTS-1:0]         link_clk_pin;
  logic [PORTS*8-1:0]       link_data_pin;

  assign link_clk_pin  = {link3_clk, link2_clk, link1_clk, link0_clk};
  assign link_data_pin = {link3_data, link2_data, link1_data, link0_data};

  logic [PORTS-1:0]           port_locked, port_live, port_synced, port_admitted, port_held_out;
  logic [PORTS*CYCLE_W-1:0]   rx_newest_cycle;
  logic [PORTS*CONDITIONS-1:0] log_select;
  logic [PORTS-1:0]           sum_valid;
  logic [PORTS*SUM_W-1:0]     sum_data;
  logic [PORTS-1:0]           link_log_valid, link_log_ready, port_log_valid, port_log_ready;
  logic [PORTS*LOG_W-1:0]     link_log_entry, port_log_entry;

  // trace filter heads to the merge, and what the ports need from the middle
  logic [PORTS-1:0]            trace_head_valid, trace_head_pop, trace_loss_open, record_arrival;
  logic [PORTS*128-1:0]        trace_head_record;
  logic [PORTS*CYCLE_W-1:0]    trace_loss_open_cycle;
  logic [PORTS*COUNT_W-1:0]    trace_head_count, trace_loss_open_count;
  logic [COUNT_W-1:0]          trace_count;
  logic [PORTS*32-1:0]         trace_dropped, trace_overflows;

  logic               commit_valid, commit_forgotten, capture_frozen, capture_waiting;
  logic [CYCLE_W-1:0] commit_cycle, capture_end_cycle;

  logic        port_read;
  logic [1:0]  port_read_space, port_read_port;
  logic [13:0] port_read_address;
  logic [PORTS-1:0]    port_reply_valid;
  logic [PORTS*32-1:0] port_reply_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic         rx_valid, rx_pop, rx_control, rx_resync, rx_overflow, rx_lost, rx_locked;
    logic [319:0] rx_payload;
    logic [39:0]  rx_cycle, rx_last_good;
    logic [15:0]  rx_stamp;
    logic [3:0]   rx_kind, rx_loss_reason;
    logic [23:0]  rx_info;
    logic         flush_request, flush_done, loss_drained, rx_drained;
    logic [31:0]  losses;
    logic [LOG_W-1:0] link_entry;

    // the receiver does not know its port number, so the log entry gets it here
    assign link_log_entry[LOG_W*p +: LOG_W] = {link_entry[LOG_W-1:6], 2'(p), link_entry[3:0]};

    link_receiver u_link (
      .clk_core, .rst_core_n(rst_port_n[p]), .rst_pll_n(rst_pll0_n), .core_cycle(core_time),
      .link_clk(link_clk_pin[p]), .link_data(link_data_pin[8*p +: 8]),
      .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind, .rx_info,
      .rx_newest_cycle(rx_newest_cycle[CYCLE_W*p +: CYCLE_W]),
      .rx_locked, .rx_resync, .rx_overflow, .rx_lost, .rx_loss_reason, .rx_last_good,
      .flush_request, .flush_done, .rx_drained,
      .log_valid(link_log_valid[p]), .log_entry(link_entry),
      .log_ready(link_log_ready[p]),
      .losses
    );

    logic [RANGES*RANGE_BITS-1:0]    ranges;
    logic [DATA_MASKS*MASK_BITS-1:0] masks;
    logic [CONDITIONS*COND_BITS-1:0] conds;

    port_settings #(.PORT(p)) u_settings (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .set_write, .set_address, .set_data,
      .ranges, .masks, .conds
    );

    logic                  out_valid, out_end_of_cycle, out_trigger, out_write;
    logic [CYCLE_W-1:0]    out_cycle;
    logic [STAMP_W-1:0]    out_stamp;
    logic [CONDITIONS-1:0] out_hit;
    logic [2:0]            out_kind;
    logic [ID_W-1:0]       out_id;
    logic [ADDR_W-1:0]     out_addr;
    logic [15:0]           out_latency;
    logic [ADDR_W-1:0]     out_txn_addr;
    logic [7:0]            out_len;
    logic [2:0]            out_size;
    logic [1:0]            out_burst;
    logic [USER_W-1:0]     out_user;
    logic [DATA_W-1:0]     out_data;
    logic [STRB_W-1:0]     out_strb;
    logic                  out_last, out_completion, out_eligible, out_dropped;
    logic [1:0]            out_resp;
    logic                  resynchronizing, settling, all_synced, user_holding;
    logic [31:0]           records, overflows, untracked, anomalies, hits, outstanding;
    logic [RANGES-1:0]     out_range_hits;
    logic [DATA_MASKS-1:0] out_mask_hits;

    port_core u_port (
      .clk(clk_core), .rst_n(rst_port_n[p]), .port_index(2'(p)),
      .rx_valid, .rx_pop, .rx_control, .rx_payload, .rx_cycle, .rx_stamp, .rx_kind, .rx_info,
      .rx_resync, .rx_overflow,
      .flush_request, .flush_done, .loss_drained, .rx_drained, .host_flush(host_flush[p]),
      .rx_locked, .port_live(port_live[p]),
      .ranges, .masks, .conds, .settle,
      .table_entry, .table_words, .table_write(table_write[p]), .table_hold(table_hold[p]),
      .out_valid, .out_end_of_cycle, .out_cycle, .out_stamp, .out_trigger, .out_hit,
      .out_kind, .out_write, .out_id, .out_addr, .out_latency, .out_anomaly(),
      .out_txn_addr, .out_len, .out_size, .out_burst, .out_user, .out_data, .out_strb,
      .out_last, .out_resp, .out_completion, .out_eligible, .out_dropped,
      .out_range_hits, .out_mask_hits,
      .resynchronizing, .settling, .all_synced, .user_holding,
      .records, .overflows, .untracked, .anomalies, .hits, .outstanding,
      .log_valid(port_log_valid[p]), .log_entry(port_log_entry[LOG_W*p +: LOG_W]),
      .log_ready(port_log_ready[p])
    );

    hit_collect u_collect (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .out_valid, .out_end_of_cycle, .out_cycle, .out_stamp, .out_trigger, .out_hit,
      .out_kind, .out_write, .out_id, .out_addr(out_txn_addr), .out_latency,
      .select(log_select[CONDITIONS*p +: CONDITIONS]),
      .sum_valid(sum_valid[p]), .sum_data(sum_data[SUM_W*p +: SUM_W])
    );

    assign port_locked[p] = rx_locked;

    // capture commit bound, registered once more where the port sits
    logic               commit_valid_q, commit_forgotten_q, capture_frozen_q;
    logic [CYCLE_W-1:0] commit_cycle_q;

    always_ff @(posedge clk_core or negedge rst_port_n[p])
      if (!rst_port_n[p]) begin
        commit_valid_q   <= 1'b0;
        commit_forgotten_q <= 1'b0;
        commit_cycle_q   <= '0;
        capture_frozen_q <= 1'b0;
      end else begin
        commit_valid_q   <= commit_valid;
        commit_forgotten_q <= commit_forgotten;
        commit_cycle_q   <= commit_cycle;
        capture_frozen_q <= capture_frozen;
      end

    logic [13:0] history_address;
    logic [31:0] history_data, history_overflows;
    logic [10:0] history_pointer;
    logic        history_wrapped, history_frozen;

    history u_history (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .event_valid(out_valid), .event_kind(out_kind), .event_end_of_cycle(out_end_of_cycle),
      .event_cycle(out_cycle), .event_id(out_id), .event_dropped(out_dropped),
      .event_addr(out_addr), .event_len(out_len), .event_size(out_size),
      .event_burst(out_burst), .event_user(out_user), .event_data(out_data),
      .event_strb(out_strb), .event_last(out_last), .event_resp(out_resp),
      .loss_valid(rx_lost), .loss_reason(rx_loss_reason), .loss_last_good(rx_last_good),
      .loss_drained,
      .commit_valid(commit_valid_q), .commit_cycle(commit_cycle_q),
      .commit_forgotten(commit_forgotten_q), .capture_frozen(capture_frozen_q),
      .read_address(history_address), .read_data(history_data),
      .write_pointer(history_pointer), .wrapped(history_wrapped), .frozen(history_frozen),
      .overflows(history_overflows)
    );

    logic        histogram_read;
    logic [9:0]  histogram_address;
    logic [31:0] histogram_data, histogram_misses;
    logic [2:0]  histogram_shift;
    logic [63:0] latency_minimum_maximum, latency_count;
    logic [95:0] latency_sum;

    latency u_latency (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .event_valid(out_valid), .event_completion(out_completion),
      .event_eligible(out_eligible), .event_write(out_write), .event_latency(out_latency),
      .histogram_shift,
      .read(histogram_read), .read_address(histogram_address), .read_data(histogram_data),
      .minimum_maximum(latency_minimum_maximum), .sum(latency_sum), .count(latency_count),
      .misses(histogram_misses)
    );

    port_readout #(.PORT(p)) u_readout (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .set_write, .set_address, .set_data(set_data[2:0]), .histogram_shift,
      .read(port_read), .read_space(port_read_space), .read_port(port_read_port),
      .read_address(port_read_address),
      .port_status({user_holding, all_synced, settling, resynchronizing, port_held_out[p], port_admitted[p],
                    rx_locked}),
      .records, .losses, .overflows, .untracked, .anomalies, .hits, .outstanding,
      .history_pointer, .history_wrapped, .history_frozen, .history_overflows,
      .latency_minimum_maximum, .latency_sum, .latency_count, .histogram_misses,
      .trace_dropped(trace_dropped[32*p +: 32]), .trace_overflows(trace_overflows[32*p +: 32]),
      .history_address, .history_data, .histogram_read, .histogram_address, .histogram_data,
      .reply_valid(port_reply_valid[p]), .reply_data(port_reply_data[32*p +: 32])
    );

    // trace settings and filter of this port, beside the port core; only the FIFO head
    // and the open loss go to the merge in the middle
    trace_port #(.PORT(p)) u_trace_port (
      .clk(clk_core), .rst_n(rst_port_n[p]),
      .set_write, .set_address, .set_data(set_data[25:0]),
      .out_valid, .out_cycle, .out_hit, .out_range_hits, .out_mask_hits,
      .out_kind, .out_id, .out_addr, .out_latency, .out_len, .out_size, .out_burst,
      .out_data, .out_strb, .out_last, .out_resp,
      .loss_valid(rx_lost), .loss_last_good(rx_last_good), .loss_reason(rx_loss_reason),
      .loss_drained,
      .end_valid(capture_frozen), .end_cycle(capture_end_cycle), .count_now(trace_count),
      .head_valid(trace_head_valid[p]), .head_record(trace_head_record[128*p +: 128]),
      .head_count(trace_head_count[COUNT_W*p +: COUNT_W]),
      .head_pop(trace_head_pop[p]), .loss_open(trace_loss_open[p]),
      .loss_open_cycle(trace_loss_open_cycle[CYCLE_W*p +: CYCLE_W]),
      .loss_open_count(trace_loss_open_count[COUNT_W*p +: COUNT_W]),
      .dropped(trace_dropped[32*p +: 32]), .overflows(trace_overflows[32*p +: 32])
    );

    assign record_arrival[p]                       = rx_pop;
    assign port_synced[p] = all_synced;
  end

  // sequencer, triggers and stop
  logic                trig_valid;
  logic [TRIGGERS-1:0] trig_bits;
  logic [CYCLE_W-1:0]  trig_cycle, released_cycle, break_cycle;
  logic                armed, break_pulse, stopped, released_any, released_forgotten;
  logic [1:0]          active_step;
  logic                seq_log_valid, seq_log_ready;
  logic [LOG_W-1:0]    seq_log_entry;
  logic [31:0]         late_count, deadline_count, drop_count;

  trigger_in u_trigger_in (
    .clk(clk_core), .rst_n(rst_seq_n),
    .trig_pin(trig_in), .rx_newest_cycle, .live(port_admitted),
    .trig_valid, .trig_bits, .trig_cycle
  );

  sequencer u_sequencer (
    .clk(clk_core), .rst_n(rst_seq_n), .core_time,
    .sum_valid, .sum_data, .port_live, .port_synced,
    .trig_valid, .trig_bits, .trig_cycle,
    .arm, .disarm, .last_step(steps_used), .steps,
    .log_select, .port_admitted, .port_held_out, .armed, .active_step, .released_cycle,
    .released_any, .released_forgotten,
    .break_pulse, .break_cycle,
    .log_valid(seq_log_valid), .log_entry(seq_log_entry), .log_ready(seq_log_ready),
    .late_count, .deadline_count, .drop_count
  );

  trigger_out u_trigger_out (
    .clk(clk_core), .rst_n(rst_seq_n),
    .fire(break_pulse), .select(trigger_select), .width(trigger_width),
    .trig_out
  );

  stop_latch u_stop_latch (
    .clk(clk_core), .por_n,
    .set_break(break_pulse), .set_host(host_stop), .release_host(release_stop),
    .stopped, .clk_stop
  );

  // breakpoint log, breakpoint first, then links and ports
  logic [9:0]  log_address;
  logic [31:0] log_data, log_count, break_count;

  bkpt_log #(.INPUTS(1 + 2 * PORTS)) u_log (
    .clk(clk_core), .rst_n(rst_host_n),
    .log_valid({port_log_valid, link_log_valid, seq_log_valid}),
    .log_entry({port_log_entry, link_log_entry, seq_log_entry}),
    .log_ready({port_log_ready, link_log_ready, seq_log_ready}),
    .read_address(log_address), .read_data(log_data),
    .log_count, .break_count
  );

  // configuration flash
  logic [31:0] flash_control, flash_data;
  logic        flash_busy;

  flash_spi u_flash (
    .clk(clk_core), .rst_n(rst_host_n),
    .set_write, .set_address, .set_data,
    .flash_control, .flash_data, .flash_busy,
    .flash_cs_n, .flash_io, .flash_clk()
  );

  logic stop_ack_sync;
  logic trace_stop, trace_restart;
  logic [31:0] trace_status, trace_stored;
  logic        trace_read, trace_read_valid;
  logic [32:0] trace_read_address;
  logic [31:0] trace_read_data;

  // only the addressed port answers, the others send zero
  logic [31:0] reply_word;

  always_comb begin
    reply_word = '0;
    for (int p = 0; p < PORTS; p++) reply_word |= port_reply_data[32*p +: 32];
  end

  sync_bit u_stop_ack (.clk(clk_core), .rst_n(rst_seq_n), .d(stop_ack), .q(stop_ack_sync));

  host_bridge u_host (
    .usb_clk(clk_usb), .usb_rst_n(rst_usb_n), .clk(clk_core), .rst_n(rst_host_n),
    .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .set_write, .set_address, .set_data,
    .table_entry, .table_words, .table_write, .table_hold,
    .release_stop, .set_stop(host_stop), .arm, .disarm, .flush(host_flush),
    .trace_stop, .trace_restart,
    .stop_latched(stopped), .armed, .active_step, .stop_ack(stop_ack_sync),
    .port_locked, .port_live, .port_held_out,
    .log_count, .break_count, .late_count, .deadline_count, .drop_count,
    .released_cycle,
    .capture_waiting, .capture_frozen, .capture_end_cycle, .trace_status, .trace_stored,
    .pll0_lock(pll0_locked), .pll1_lock(pll1_locked),
    .flash_control, .flash_data, .flash_busy,
    .log_read(), .log_address, .log_data,
    .port_read, .port_read_space, .port_read_port, .port_read_address,
    .port_reply_valid(|port_reply_valid), .port_reply_data(reply_word),
    .trace_read, .trace_read_address, .trace_read_valid, .trace_read_data
  );

  // capture end, for history and trace; a release of the stop latch starts a new one
  capture u_capture (
    .clk(clk_core), .rst_n(rst_seq_n),
    .released_valid(released_any), .released_cycle, .released_forgotten,
    .break_pulse, .break_cycle, .post_count,
    .stop_ack(stop_ack_sync), .record_arrival, .port_live,
    .restart(release_stop || trace_restart),
    .commit_valid, .commit_cycle, .commit_forgotten, .waiting(capture_waiting),
    .frozen(capture_frozen),
    .capture_end(), .end_cycle(capture_end_cycle)
  );

  // trace merge and SDRAM controller; the filters sit in g_port
  trace_core u_trace (
    .clk_core, .rst_core_n(rst_trace_n), .clk_sdram, .clk_dq7, .rst_sdram_n, .rst_sdram_power_n,
    .head_valid(trace_head_valid), .head_record(trace_head_record), .head_pop(trace_head_pop),
    .head_count(trace_head_count), .loss_open(trace_loss_open),
    .loss_open_cycle(trace_loss_open_cycle), .loss_open_count(trace_loss_open_count),
    .count_now(trace_count),
    .released_cycle, .released_valid(released_any), .released_forgotten,
    .end_valid(capture_frozen), .end_cycle(capture_end_cycle),
    .stop_request(trace_stop), .restart_request(trace_restart),
    .read_request(trace_read), .read_address(trace_read_address),
    .read_valid(trace_read_valid), .read_data(trace_read_data),
    .trace_status, .trace_stored,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

  // SDRAM clock, shifted, through the output register of its pin
  ODDRX1F u_sdram_clk (.D0(1'b1), .D1(1'b0), .SCLK(clk_sdram_pin), .RST(1'b0), .Q(sdram_clk));

endmodule
