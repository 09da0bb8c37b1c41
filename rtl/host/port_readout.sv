// Host reads of one port's registers, history and histograms, placed beside the port
//
// The register bank broadcasts one read request to all four ports, and only the
// addressed port answers, three clocks later, so the counters and memories of a port
// never cross the die in parallel. Register words are delayed to line up with the
// block RAM reads, which return their data two clocks after the address.
module port_readout
  import pod_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // settings bus, for HISTOGRAM_SHIFT
  input  logic               set_write,
  input  logic [15:0]        set_address,
  input  logic [2:0]         set_data,
  output logic [2:0]         histogram_shift,

  // request from the register bank, space 0 registers, 1 history, 2 histograms
  input  logic               read,
  input  logic [1:0]         read_space,
  input  logic [1:0]         read_port,
  input  logic [13:0]        read_address,

  // status and counters
  input  logic [6:0]         port_status,
  input  logic [31:0]        records,
  input  logic [31:0]        losses,
  input  logic [31:0]        overflows,
  input  logic [31:0]        untracked,
  input  logic [31:0]        anomalies,
  input  logic [31:0]        hits,
  input  logic [31:0]        outstanding,
  input  logic [10:0]        history_pointer,
  input  logic               history_wrapped,
  input  logic               history_frozen,
  input  logic [31:0]        history_overflows,
  input  logic [63:0]        latency_minimum_maximum,
  input  logic [95:0]        latency_sum,
  input  logic [63:0]        latency_count,
  input  logic [31:0]        histogram_misses,
  input  logic [31:0]        trace_dropped,
  input  logic [31:0]        trace_overflows,

  // memories
  output logic [13:0]        history_address,
  input  logic [31:0]        history_data,
  output logic               histogram_read,
  output logic [9:0]         histogram_address,
  input  logic [31:0]        histogram_data,

  // answer, zero unless this port was addressed
  output logic               reply_valid,
  output logic [31:0]        reply_data
);

  localparam logic [7:0] BLOCK = 8'(1 + PORT);

  // histogram shift, with the register stage of the other port settings
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      histogram_shift <= '0;
    else if (set_write && set_address == {BLOCK, 8'h0C})
      histogram_shift <= set_data[2:0];

  // request stage
  logic        request;
  logic [1:0]  space;
  logic [13:0] address;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request <= 1'b0;
      space   <= '0;
      address <= '0;
    end else begin
      request <= read && read_port == 2'(PORT);
      space   <= read_space;
      address <= read_address;
    end

  assign history_address   = address;
  assign histogram_read    = request && space == 2'd2;
  assign histogram_address = address[9:0];

  // register words
  logic [31:0] word;
  logic [15:0] write_sum_high;
  logic [15:0] read_sum_high;

  always_comb begin
    case (address[7:0])
      8'h00:   word = 32'(port_status);
      8'h01:   word = records;
      8'h02:   word = losses;
      8'h03:   word = overflows;
      8'h04:   word = untracked;
      8'h05:   word = anomalies;
      8'h06:   word = hits;
      8'h07:   word = outstanding;
      8'h90:   word = {14'd0, history_frozen, history_wrapped, 5'd0, history_pointer};
      8'h91:   word = history_overflows;
      8'h92:   word = latency_minimum_maximum[31:0];
      8'h93:   word = latency_minimum_maximum[63:32];
      8'h94:   word = latency_sum[31:0];
      8'h95:   word = {16'd0, write_sum_high};
      8'h96:   word = latency_sum[79:48];
      8'h97:   word = {16'd0, read_sum_high};
      8'h98:   word = latency_count[31:0];
      8'h99:   word = latency_count[63:32];
      8'h9A:   word = histogram_misses;
      8'h9B:   word = trace_dropped;
      8'h9C:   word = trace_overflows;
      default: word = '0;
    endcase
  end

  // Reading a sum's low word keeps the high bits of the same sample for the next
  // read of its high word.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_sum_high <= '0;
      read_sum_high  <= '0;
    end else if (request && space == 2'd0) begin
      if (address[7:0] == 8'h94) write_sum_high <= latency_sum[47:32];
      if (address[7:0] == 8'h96) read_sum_high  <= latency_sum[95:80];
    end

  // align with the memories
  logic [1:0]  request_delay;
  logic [1:0]  space_1;
  logic [1:0]  space_2;
  logic [31:0] word_1;
  logic [31:0] word_2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      request_delay <= '0;
      reply_valid   <= 1'b0;
      reply_data    <= '0;
    end else begin
      request_delay <= {request_delay[0], request};
      reply_valid   <= request_delay[1];
      if (!request_delay[1])
        reply_data <= '0;
      else
        case (space_2)
          2'd0:    reply_data <= word_2;
          2'd1:    reply_data <= history_data;
          2'd2:    reply_data <= histogram_data;
          default: reply_data <= '0;
        endcase
    end

  always_ff @(posedge clk) begin
    space_1 <= space;
    space_2 <= space_1;
    word_1  <= word;
    word_2  <= word_1;
  end

endmodule
