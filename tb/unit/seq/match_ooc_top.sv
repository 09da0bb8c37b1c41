// Out-of-context timing harness for one port's beat, user and transaction tests
module match_ooc_top
  import pod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  shift,
  input  logic                  setting_in,
  input  logic                  event_in,
  output logic [CONDITIONS-1:0] beat_ok,
  output logic [CONDITIONS-1:0] hit,
  output logic                  holding
);

  localparam int MATCH_SETTINGS = RANGES*RANGE_BITS + DATA_MASKS*MASK_BITS + CONDITIONS*COND_BITS
                                  + 4 + USER_W/4*CONDITIONS;
  localparam int BEAT_IN = 1 + ADDR_W + DATA_W + STRB_W;
  localparam int TXN_IN  = 1 + ID_W + 2 + 16 + 9 + CONDITIONS + 2;
  localparam int USER_IN = 2 + USER_W + 1;
  localparam int M0 = RANGES*RANGE_BITS;
  localparam int C0 = M0 + DATA_MASKS*MASK_BITS;
  localparam int U0 = C0 + CONDITIONS*COND_BITS;
  localparam int T0 = BEAT_IN;
  localparam int S0 = BEAT_IN + TXN_IN;

  logic [MATCH_SETTINGS-1:0]         settings;
  logic [BEAT_IN+TXN_IN+USER_IN-1:0] stimulus;
  logic [CONDITIONS-1:0]             user_pass;

  ooc_chain #(.WIDTH(MATCH_SETTINGS)) u_settings (
    .clk (clk), .shift (shift), .serial (setting_in), .value (settings));
  ooc_chain #(.WIDTH(BEAT_IN + TXN_IN + USER_IN)) u_stimulus (
    .clk (clk), .shift (shift), .serial (event_in), .value (stimulus));

  beat_match u_beat (
    .clk     (clk),
    .write   (stimulus[0]),
    .addr    (stimulus[1 +: ADDR_W]),
    .data    (stimulus[1 + ADDR_W +: DATA_W]),
    .strb    (stimulus[1 + ADDR_W + DATA_W +: STRB_W]),
    .ranges  (settings[0 +: RANGES*RANGE_BITS]),
    .masks   (settings[M0 +: DATA_MASKS*MASK_BITS]),
    .conds   (settings[C0 +: CONDITIONS*COND_BITS]),
    .beat_ok (beat_ok)
  );

  user_match u_user (
    .clk        (clk),
    .rst_n      (rst_n),
    .table_entry (settings[U0 +: 4]),
    .table_words (settings[U0 + 4 +: USER_W/4*CONDITIONS]),
    .table_write (stimulus[S0]),
    .table_hold  (stimulus[S0 + 1]),
    .user        (stimulus[S0 + 2 +: USER_W]),
    .skip        (stimulus[S0 + 2 + USER_W]),
    .user_pass  (user_pass),
    .holding    (holding)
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
    .user_pass   (user_pass),
    .conds       (settings[C0 +: CONDITIONS*COND_BITS]),
    .hit         (hit)
  );

endmodule
