// SDRAM controller on its balls, for the check that every pin register is in its I/O cell
module sdram_pins (
  input  logic        clk_ref,
  input  logic        stop_ack,
  output logic        clk_stop,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clk_ref stands in for clk_sdram and clk_sdram_pin, and stop_ack for the reset
  logic rst_n;

  reset_sync reset (.clk(clk_ref), .rst_n(stop_ack), .rst_sync_n(rst_n));

  ODDRX1F clock_pin (.SCLK(clk_ref), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // records from a counter, with a stop marker and a restart now and then
  logic [31:0] count;

  always_ff @(posedge clk_ref or negedge rst_n)
    if (!rst_n) count <= '0;
    else        count <= count + 1'b1;

  // registered like the FIFO's read data and the request synchronizer that feed it
  logic         in_ready;
  logic [129:0] in_data;
  logic         start;

  always_ff @(posedge clk_ref) begin
    in_data <= {count[20:19] == 2'b11 && count[18:0] == '0, count[20:19] == 2'b10,
                count ^ 32'h5A5A_5A5A, ~count, count, {count[15:0], count[31:16]}};
    start   <= count[12:0] == '0;
  end

  logic        word_valid;
  logic [23:0] word_address;
  logic [31:0] word_data;
  logic        ready;
  logic        stopped;
  logic        wrapped;
  logic [22:0] stored;

  sdram_ctrl controller (
    .clk          (clk_ref),
    .clk_dq7      (clk_ref),
    .rst_n        (rst_n),
    .rst_power_n  (rst_n),
    .in_valid     (1'b1),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .stream_start (start),
    .stream_word  (count[31:8]),
    .word_valid   (word_valid),
    .word_ready   (1'b1),
    .word_address (word_address),
    .word_data    (word_data),
    .ready        (ready),
    .stopped      (stopped),
    .wrapped      (wrapped),
    .stored       (stored),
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

  // everything the controller returns folds into one pin
  always_ff @(posedge clk_ref)
    clk_stop <= ^{in_ready, word_valid, word_address, word_data, ready, stopped, wrapped, stored};

endmodule
