// Out-of-context timing harness: four ports of matchers and hit collection, the sequencer and
// its neighbours. Every input bus is a flip-flop shift chain from its own pin, so each path
// starts at a register as it does in the pod, and no port's logic can merge with another's.
module seq_ooc_top
  import pod_pkg::*;
  import seq_pkg::*;
#(
  parameter bit MATCHERS = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  por_n,
  input  logic                  shift,
  input  logic [PORTS-1:0]      setting_in,
  input  logic [PORTS-1:0]      event_in,
  input  logic                  control_in,
  input  logic [TRIGGERS-1:0]   trig_pin,

  output logic [PORTS*CONDITIONS-1:0] beat_ok,
  output logic [PORTS*CONDITIONS-1:0] hit,
  output logic [31:0]           read_data,
  output logic [31:0]           log_count,
  output logic [31:0]           break_count,
  output logic [CYCLE_W-1:0]    released_cycle,
  output logic [31:0]           counters,
  output logic [7:0]            status,
  output logic                  clk_stop,
  output logic [TRIGGERS-1:0]   trig_out
);

  localparam int MATCH_SETTINGS = RANGES*RANGE_BITS + DATA_MASKS*MASK_BITS + CONDITIONS*COND_BITS;
  localparam int BEAT_IN   = 1 + ADDR_W + DATA_W + STRB_W;
  localparam int TXN_IN    = 1 + ID_W + 2 + 16 + 9 + CONDITIONS + 2 + CONDITIONS;
  localparam int STREAM_IN = 1 + 1 + CYCLE_W + STAMP_W + 1 + CONDITIONS + 3 + 1 + ID_W + ADDR_W + 16;
  localparam int EVENT_IN  = BEAT_IN + TXN_IN + STREAM_IN + 1 + CYCLE_W;

  // link manager and port core log sources carry only their own fields
  localparam int PORT_LOG_IN = 2 * (1 + 4 + CYCLE_W + 14);
  localparam int LOG_INPUTS  = 1 + 2 * PORTS;

  logic [PORTS-1:0]              sum_valid;
  logic [PORTS*SUM_W-1:0]        sum_data;
  logic [PORTS*CONDITIONS-1:0]   log_select;
  logic [PORTS-1:0]              port_live;
  logic [PORTS*CYCLE_W-1:0]      rx_newest_cycle;
  logic [LOG_INPUTS-1:0]         log_valid;
  logic [LOG_INPUTS*LOG_W-1:0]   log_entry;
  logic [LOG_INPUTS-1:0]         log_ready;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [MATCH_SETTINGS-1:0] settings;
    logic [EVENT_IN-1:0]       stimulus;
    logic [PORT_LOG_IN-1:0]    port_log;

    if (MATCHERS) begin : g_settings
      ooc_chain #(.WIDTH(MATCH_SETTINGS)) u_settings (
        .clk (clk), .shift (shift), .serial (setting_in[p]), .value (settings));
    end else begin : g_no_settings
      assign settings = '0;
    end
    ooc_chain #(.WIDTH(EVENT_IN)) u_stimulus (
      .clk (clk), .shift (shift), .serial (event_in[p]), .value (stimulus));
    ooc_chain #(.WIDTH(PORT_LOG_IN)) u_port_log (
      .clk (clk), .shift (shift), .serial (stimulus[EVENT_IN-1]), .value (port_log));

    localparam int R0 = 0;
    localparam int M0 = RANGES*RANGE_BITS;
    localparam int C0 = M0 + DATA_MASKS*MASK_BITS;
    localparam int B0 = 0;
    localparam int T0 = BEAT_IN;
    localparam int S0 = BEAT_IN + TXN_IN;
    localparam int N0 = S0 + STREAM_IN;

    if (MATCHERS) begin : g_match
      beat_match u_beat (
        .clk     (clk),
        .write   (stimulus[B0]),
        .addr    (stimulus[B0 + 1 +: ADDR_W]),
        .data    (stimulus[B0 + 1 + ADDR_W +: DATA_W]),
        .strb    (stimulus[B0 + 1 + ADDR_W + DATA_W +: STRB_W]),
        .ranges  (settings[R0 +: RANGES*RANGE_BITS]),
        .masks   (settings[M0 +: DATA_MASKS*MASK_BITS]),
        .conds   (settings[C0 +: CONDITIONS*COND_BITS]),
        .beat_ok (beat_ok[p*CONDITIONS +: CONDITIONS])
      );

      txn_match u_txn (
        .clk         (clk),
        .write       (stimulus[T0]),
        .id          (stimulus[T0 + 1 +: ID_W]),
        .resp        (stimulus[T0 + 9 +: 2]),
        .latency     (stimulus[T0 + 11 +: 16]),
        .reorder     (stimulus[T0 + 27 +: 9]),
        .accumulated (stimulus[T0 + 36 +: CONDITIONS]),
        .anomaly     (stimulus[T0 + 44 +: 2]),
        .user_pass   (stimulus[T0 + 46 +: CONDITIONS]),
        .conds       (settings[C0 +: CONDITIONS*COND_BITS]),
        .hit         (hit[p*CONDITIONS +: CONDITIONS])
      );
    end else begin : g_no_match
      assign beat_ok[p*CONDITIONS +: CONDITIONS] = '0;
      assign hit[p*CONDITIONS +: CONDITIONS]     = '0;
    end

    hit_collect u_collect (
      .clk              (clk),
      .rst_n            (rst_n),
      .out_valid        (stimulus[S0]),
      .out_end_of_cycle (stimulus[S0 + 1]),
      .out_cycle        (stimulus[S0 + 2 +: CYCLE_W]),
      .out_stamp        (stimulus[S0 + 42 +: STAMP_W]),
      .out_trigger      (stimulus[S0 + 58]),
      .out_hit          (stimulus[S0 + 59 +: CONDITIONS]),
      .out_kind         (stimulus[S0 + 67 +: 3]),
      .out_write        (stimulus[S0 + 70]),
      .out_id           (stimulus[S0 + 71 +: ID_W]),
      .out_addr         (stimulus[S0 + 79 +: ADDR_W]),
      .out_latency      (stimulus[S0 + 119 +: 16]),
      .select           (log_select[p*CONDITIONS +: CONDITIONS]),
      .sum_valid        (sum_valid[p]),
      .sum_data         (sum_data[p*SUM_W +: SUM_W])
    );

    assign port_live[p] = stimulus[N0];
    assign rx_newest_cycle[p*CYCLE_W +: CYCLE_W] = stimulus[N0 + 1 +: CYCLE_W];

    for (genvar k = 0; k < 2; k++) begin : g_log
      localparam int L = k * (1 + 4 + CYCLE_W + 14);
      localparam int S = 1 + 2*p + k;
      assign log_valid[S] = port_log[L];
      always_comb begin
        log_entry[S*LOG_W +: LOG_W]                  = '0;
        log_entry[S*LOG_W + L_TYPE +: 4]             = port_log[L + 1 +: 4];
        log_entry[S*LOG_W + L_PORT +: 2]             = 2'(p);
        log_entry[S*LOG_W + L_CYCLE +: CYCLE_W]      = port_log[L + 5 +: CYCLE_W];
        log_entry[S*LOG_W + L_REASON +: 14]          = port_log[L + 5 + CYCLE_W +: 14];
      end
    end
  end

  // sequencer controls
  localparam int CONTROL_IN = STEPS*STEP_BITS + 2 + 2 + 3 + 8 + 3 + 10;
  logic [CONTROL_IN-1:0] control;

  ooc_chain #(.WIDTH(CONTROL_IN)) u_control (
    .clk (clk), .shift (shift), .serial (control_in), .value (control));

  localparam int K0 = STEPS*STEP_BITS;

  logic                  trig_valid;
  logic [TRIGGERS-1:0]   trig_bits;
  logic [CYCLE_W-1:0]    trig_cycle;
  logic [PORTS-1:0]      port_admitted;
  logic [PORTS-1:0]      port_held_out;
  logic                  armed;
  logic [1:0]            active_step;
  logic                  break_pulse;
  logic [CYCLE_W-1:0]    break_cycle;
  logic [31:0]           late_count;
  logic [31:0]           deadline_count;
  logic [31:0]           drop_count;
  logic                  stopped;
  logic [STAMP_W-1:0]    core_time;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      core_time <= '0;
    else
      core_time <= core_time + 1'b1;

  sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_time      (core_time),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data),
    .port_live      (port_live),
    .port_synced    (port_live),
    .trig_valid     (trig_valid),
    .trig_bits      (trig_bits),
    .trig_cycle     (trig_cycle),
    .arm            (control[K0]),
    .disarm         (control[K0 + 1]),
    .last_step      (control[K0 + 2 +: 2]),
    .steps          (control[0 +: STEPS*STEP_BITS]),
    .log_select     (log_select),
    .port_admitted  (port_admitted),
    .port_held_out  (port_held_out),
    .armed          (armed),
    .active_step    (active_step),
    .released_cycle (released_cycle),
    .break_pulse    (break_pulse),
    .break_cycle    (break_cycle),
    .log_valid      (log_valid[0]),
    .log_entry      (log_entry[0 +: LOG_W]),
    .log_ready      (log_ready[0]),
    .late_count     (late_count),
    .deadline_count (deadline_count),
    .drop_count     (drop_count)
  );

  trigger_in u_trigger_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .trig_pin        (trig_pin),
    .rx_newest_cycle (rx_newest_cycle),
    .live            (port_admitted),
    .trig_valid      (trig_valid),
    .trig_bits       (trig_bits),
    .trig_cycle      (trig_cycle)
  );

  trigger_out u_trigger_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .fire     (break_pulse),
    .select   (control[K0 + 4 +: 3]),
    .width    (control[K0 + 7 +: 8]),
    .trig_out (trig_out)
  );

  stop_latch u_stop_latch (
    .clk          (clk),
    .por_n        (por_n),
    .set_break    (break_pulse),
    .set_host     (control[K0 + 15]),
    .release_host (control[K0 + 16]),
    .stopped      (stopped),
    .clk_stop     (clk_stop)
  );

  bkpt_log #(.INPUTS(LOG_INPUTS)) u_log (
    .clk          (clk),
    .rst_n        (rst_n),
    .log_valid    (log_valid),
    .log_entry    (log_entry),
    .log_ready    (log_ready),
    .read_address (control[K0 + 18 +: 10]),
    .read_data    (read_data),
    .log_count    (log_count),
    .break_count  (break_count)
  );

  // status, folded so that every result stays observable
  assign counters = late_count ^ deadline_count ^ drop_count ^ break_cycle[31:0] ^ {24'd0, break_cycle[39:32]};
  assign status   = {stopped, armed, active_step, port_admitted ^ port_held_out ^ log_ready[4:1]};

endmodule
