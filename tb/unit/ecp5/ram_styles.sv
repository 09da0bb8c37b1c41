// Memories written the way the pod writes the ones that become DP16KD
module ram_styles (
  input  logic        clk,
  input  logic        write_clk,

  // rows on two clocks, block RAM forced (record FIFO)
  input  logic        rows_write,
  input  logic [5:0]  rows_write_address,
  input  logic [71:0] rows_write_data,
  input  logic        rows_read,
  input  logic [5:0]  rows_read_address,
  output logic [71:0] rows_q,

  // one clock, collisions undefined (breakpoint log)
  input  logic        log_write,
  input  logic [8:0]  log_write_address,
  input  logic [63:0] log_write_data,
  input  logic [8:0]  log_read_address,
  output logic [63:0] log_q,

  // one clock, old data on a collision (register mirror)
  input  logic        mirror_write,
  input  logic [9:0]  mirror_write_address,
  input  logic [31:0] mirror_write_data,
  input  logic [9:0]  mirror_read_address,
  output logic [31:0] mirror_q,

  // one clock with a read enable, collisions undefined (free list)
  input  logic        free_write,
  input  logic [8:0]  free_write_address,
  input  logic [8:0]  free_write_data,
  input  logic        free_read,
  input  logic [8:0]  free_read_address,
  output logic [8:0]  free_q
);

  (* ram_style = "block" *) logic [71:0] rows [64];

  always_ff @(posedge write_clk)
    if (rows_write) rows[rows_write_address] <= rows_write_data;

  always_ff @(posedge clk)
    if (rows_read) rows_q <= rows[rows_read_address];

  (* no_rw_check *) logic [63:0] store [512];

  always_ff @(posedge clk) begin
    if (log_write) store[log_write_address] <= log_write_data;
    log_q <= store[log_read_address];
  end

  logic [31:0] mirror [1024];

  always_ff @(posedge clk) begin
    if (mirror_write) mirror[mirror_write_address] <= mirror_write_data;
    mirror_q <= mirror[mirror_read_address];
  end

  (* no_rw_check *) logic [8:0] free_list [512];

  always_ff @(posedge clk) begin
    if (free_write) free_list[free_write_address] <= free_write_data;
    if (free_read)  free_q <= free_list[free_read_address];
  end

endmodule
