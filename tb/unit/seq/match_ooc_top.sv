// Out-of-context timing harness for one port's beat and transaction tests
module match_ooc_top
  import pod_pkg::*;
(
  input  logic                  clk,
  input  logic                  shift,
  input  logic                  setting_in,
  input  logic                  event_in,
  output logic [CONDITIONS-1:0] beat_ok,
  output logic [CONDITIONS-1:0] hit
);

  localparam int MATCH_SETTINGS = RANGES*RANGE_BITS + DATA_MASKS*MASK_BITS + CONDITIONS*COND_BITS;
  localparam int BEAT_IN = 1 + ADDR_W + DATA_W + STRB_W;
  localparam int TXN_IN  = 1 + ID_W + 2 + 16 + 9 + CONDITIONS + 2;
  localparam int M0 = RANGES*RANGE_BITS;
  localparam int C0 = M0 + DATA_MASKS*MASK_BITS;

  logic [MATCH_SETTINGS-1:0]  settings;
  logic [BEAT_IN+TXN_IN-1:0]  stimulus;

  ooc_chain #(.WIDTH(MATCH_SETTINGS)) u_settings (
    .clk (clk), .shift (shift), .serial (setting_in), .value (settings));
  ooc_chain #(.WIDTH(BEAT_IN + TXN_IN)) u_stimulus (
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

  txn_match u_txn (
    .clk         (clk),
    .write       (stimulus[BEAT_IN]),
    .id          (stimulus[BEAT_IN + 1 +: ID_W]),
    .resp        (stimulus[BEAT_IN + 9 +: 2]),
    .latency     (stimulus[BEAT_IN + 11 +: 16]),
    .reorder     (stimulus[BEAT_IN + 27 +: 9]),
    .accumulated (stimulus[BEAT_IN + 36 +: CONDITIONS]),
    .anomaly     (stimulus[BEAT_IN + 44 +: 2]),
    .conds       (settings[C0 +: CONDITIONS*COND_BITS]),
    .hit         (hit)
  );

endmodule
