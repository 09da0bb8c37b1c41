// SDR SDRAM controller for the trace ring, in two instances for the floorplan
//
// The controller writes the records it receives into a ring of 4,194,304 records, one
// burst of four words per record, with consecutive 128-record rows in consecutive
// banks, and refreshes every 960 cycles. A stop marker ends the capture after the
// records ahead of it, and while stopped the controller reads the ring on request,
// oldest record first, into the readout FIFO. A restart marker empties the ring. The
// engine (decisions, command pins, readout) belongs by the command balls on the right
// and the data lanes by the DQ balls on the left.
module sdram_ctrl #(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                 clk,
  input  logic                 clk_dq7,
  input  logic                 rst_n,
  input  logic                 rst_power_n,

  // restart marker, stop marker, record
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [129:0]         in_data,

  // readout, word addresses counted from the oldest record
  input  logic                 stream_start,
  input  logic [RING_LOG2+1:0] stream_word,
  output logic                 word_valid,
  input  logic                 word_ready,
  output logic [RING_LOG2+1:0] word_address,
  output logic [31:0]          word_data,

  output logic                 ready,
  output logic                 stopped,
  output logic                 wrapped,
  output logic [RING_LOG2:0]   stored,

  output logic                 sdram_cke,
  output logic                 sdram_cs_n,
  output logic                 sdram_ras_n,
  output logic                 sdram_cas_n,
  output logic                 sdram_we_n,
  output logic [1:0]           sdram_ba,
  output logic [12:0]          sdram_a,
  output logic [3:0]           sdram_dqm,
  inout  wire  [31:0]          sdram_dq
);

  logic         write_issue;
  logic [3:0]   capture_early;
  logic [127:0] read_words;

  // The lanes see rst_n through a synchronizer of their own and two more edges, so DQ
  // is released on a clock edge and never before the engine has set DQM high, even
  // when the two synchronizers resolve a cycle apart.
  logic       lanes_seen_n;
  logic [1:0] lanes_delay = '0;

  sync_bit lanes_sync (.clk, .rst_n(rst_power_n), .d(rst_n), .q(lanes_seen_n));

  always_ff @(posedge clk or negedge rst_power_n)
    if (!rst_power_n) lanes_delay <= '0;
    else              lanes_delay <= {lanes_delay[0], lanes_seen_n};

  sdram_engine #(
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES)
  ) engine (
    .clk,
    .rst_n,
    .rst_power_n,
    .in_valid,
    .in_ready,
    .in_marker     (in_data[129:128]),
    .write_issue,
    .capture_early,
    .read_words,
    .stream_start,
    .stream_word,
    .word_valid,
    .word_ready,
    .word_address,
    .word_data,
    .ready,
    .stopped,
    .wrapped,
    .stored,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm
  );

  sdram_lanes lanes (
    .clk,
    .clk_dq7,
    .rst_lanes_n   (lanes_delay[1]),
    .write_issue,
    .record        (in_data[127:0]),
    .capture_early,
    .read_words,
    .sdram_dq
  );

endmodule
