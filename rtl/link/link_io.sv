// Link input cells: forwarded clock, edge clock gearing and 1:4 deserializers
//
// The forwarded clock drives an edge clock through ECLKSYNCB, and CLKDIVF halves it
// into sclk. Each data lane passes a fixed input delay into an IDDRX2F, whose four
// bits per sclk form the lane's nibble, first bit in time as the most significant.
module link_io (
  input  logic        link_clk,
  input  logic [7:0]  link_data,

  input  logic        eclk_stop,
  input  logic        divider_reset,
  input  logic        alignwd,

  output logic        sclk,
  output logic [31:0] lanes
);

  logic eclk;

  ECLKSYNCB edge_sync (
    .ECLKI (link_clk),
    .STOP  (eclk_stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) divider (
    .CLKI    (eclk),
    .RST     (divider_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : lane_cells
    logic delayed;

    // The transmitter centers data on the clock, so the delay only tracks the
    // clock's insertion delay to the edge clock.
    DELAYG #(.DEL_MODE("ECLK_CENTERED")) delay (
      .A (link_data[lane]),
      .Z (delayed)
    );

    IDDRX2F deserializer (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (divider_reset),
      .ALIGNWD (alignwd),
      .Q0      (lanes[4 * lane + 3]),
      .Q1      (lanes[4 * lane + 2]),
      .Q2      (lanes[4 * lane + 1]),
      .Q3      (lanes[4 * lane])
    );
  end

endmodule
