// Completion latency statistics of one port.
// Each direction keeps the minimum, maximum, sum and count of the latencies of eligible
// completions, and a 512-bin histogram in one shared block RAM. Histogram updates wait in a
// short queue whenever the host takes the RAM read port, and the read-modify-write loop forwards
// the two newest counts so that back-to-back updates of one bin are all counted. A walk clears
// the histogram after reset.
module latency
  import pod_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         event_valid,
  input  logic         event_completion,
  input  logic         event_eligible,
  input  logic         event_write,
  input  logic [15:0]  event_latency,
  input  logic [2:0]   histogram_shift,

  input  logic         read,
  input  logic [9:0]   read_address,
  output logic [31:0]  read_data,

  // direction 0 writes in the low half, 1 reads in the high half
  output logic [63:0]  minimum_maximum,
  output logic [95:0]  sum,
  output logic [63:0]  count,
  output logic [31:0]  misses
);

  localparam int QUEUE = 16;

  // input register
  logic        update;
  logic        direction;
  logic [15:0] value;
  logic [8:0]  bin;
  logic [15:0] shifted;

  assign shifted = event_latency >> histogram_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
    end else begin
      update <= event_valid && event_completion && event_eligible;
    end
  end

  always_ff @(posedge clk) begin
    direction <= !event_write;
    value     <= event_latency;
    bin       <= shifted[15:9] != '0 ? 9'h1FF : shifted[8:0];
  end

  // minimum, maximum, sum and count
  logic        seen    [2];
  logic [15:0] minimum [2];
  logic [15:0] maximum [2];
  logic [47:0] total   [2];
  logic [31:0] number  [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        seen[d]    <= 1'b0;
        minimum[d] <= '0;
        maximum[d] <= '0;
        total[d]   <= '0;
        number[d]  <= '0;
      end
    end else if (update) begin
      seen[direction]   <= 1'b1;
      number[direction] <= number[direction] + 1'b1;
      total[direction]  <= total[direction] + 48'(value);
      if (!seen[direction] || value < minimum[direction])
        minimum[direction] <= value;
      if (!seen[direction] || value > maximum[direction])
        maximum[direction] <= value;
    end
  end

  assign minimum_maximum = {maximum[1], minimum[1], maximum[0], minimum[0]};
  assign sum             = {total[1], total[0]};
  assign count           = {number[1], number[0]};

  // update queue in distributed RAM
  logic [9:0]                 queue [QUEUE];
  logic [$clog2(QUEUE):0]     queue_in;
  logic [$clog2(QUEUE):0]     queue_out;
  logic                       queue_full;
  logic                       queue_empty;
  logic [9:0]                 queue_head;
  logic                       clearing;
  logic                       launch;

  assign queue_full  = queue_in - queue_out == ($clog2(QUEUE)+1)'(QUEUE);
  assign queue_empty = queue_in == queue_out;
  assign queue_head  = queue[queue_out[$clog2(QUEUE)-1:0]];
  assign launch      = !queue_empty && !read && !clearing;

  always_ff @(posedge clk)
    if (update && !queue_full)
      queue[queue_in[$clog2(QUEUE)-1:0]] <= {direction, bin};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_in  <= '0;
      queue_out <= '0;
      misses    <= '0;
    end else begin
      if (update && !queue_full)
        queue_in <= queue_in + 1'b1;
      if (update && queue_full)
        misses <= misses + 1'b1;
      if (launch)
        queue_out <= queue_out + 1'b1;
    end
  end

  // Read-modify-write loop. A count is read in one cycle, registered in the next and written
  // in the third. The two writes that the read cannot see, the one in flight and the one at the
  // same clock edge as the read, are compared during the data cycle and forwarded.
  (* no_rw_check *) logic [31:0] histogram [1024];
  logic [31:0] stored;
  logic [9:0]  read_bin;

  logic        data_valid;
  logic [9:0]  data_bin;
  logic        write_valid;
  logic [9:0]  write_bin;
  logic [31:0] write_base;
  logic        from_last;
  logic        from_before;
  logic [31:0] next_count;

  logic        last_valid;
  logic [9:0]  last_bin;
  logic [31:0] last_count;
  logic [31:0] before_count;

  logic [9:0]  clear_bin;
  logic        ram_write;
  logic [9:0]  ram_bin;
  logic [31:0] ram_count;

  assign read_bin = read ? read_address : queue_head;

  always_ff @(posedge clk)
    stored <= histogram[read_bin];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid  <= 1'b0;
      write_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      data_valid  <= launch;
      write_valid <= data_valid;
      last_valid  <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_bin     <= queue_head;
    write_bin    <= data_bin;
    write_base   <= stored;
    from_last    <= write_valid && write_bin == data_bin;
    from_before  <= last_valid && last_bin == data_bin;
    last_bin     <= write_bin;
    last_count   <= next_count;
    before_count <= last_count;
  end

  assign next_count = (from_last ? last_count : from_before ? before_count : write_base) + 1'b1;

  // clear walk after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing  <= 1'b1;
      clear_bin <= '0;
    end else if (clearing) begin
      clear_bin <= clear_bin + 1'b1;
      if (clear_bin == '1)
        clearing <= 1'b0;
    end
  end

  assign ram_write = clearing || write_valid;
  assign ram_bin   = clearing ? clear_bin : write_bin;
  assign ram_count = clearing ? '0 : next_count;

  always_ff @(posedge clk)
    if (ram_write)
      histogram[ram_bin] <= ram_count;

  // Host read port, two cycles. A read of the bin written at the same clock edge takes the
  // written count, because the block RAM gives no defined value for that case.
  logic        collide;
  logic [31:0] collide_count;

  always_ff @(posedge clk) begin
    collide       <= ram_write && ram_bin == read_address;
    collide_count <= ram_count;
    read_data     <= collide ? collide_count : stored;
  end

endmodule
