// Breakpoint log: 256 entries of 128 bits in two block RAMs.
// Sources are granted one at a time, lowest index first, and each entry is written as two
// 64-bit halves in consecutive cycles, so a new entry can start every second cycle. The host
// reads 32-bit words at entry * 4 + word with a fixed latency of two cycles.
module bkpt_log
  import pod_pkg::*;
#(
  parameter int INPUTS = 9
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [INPUTS-1:0]       log_valid,
  input  logic [INPUTS*LOG_W-1:0] log_entry,
  output logic [INPUTS-1:0]       log_ready,

  input  logic [9:0]               read_address,
  output logic [31:0]              read_data,

  output logic [31:0]              log_count,
  output logic [31:0]              break_count
);

  // grant, registered one cycle ahead of the transfer
  logic [INPUTS-1:0] grant;
  logic [INPUTS-1:0] pick;
  logic               write_low;
  logic               write_high;

  always_comb begin
    pick = '0;
    for (int s = INPUTS-1; s >= 0; s--)
      if (log_valid[s]) begin
        pick    = '0;
        pick[s] = 1'b1;
      end
  end

  assign write_low = grant != '0;
  assign log_ready = grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant      <= '0;
      write_high <= 1'b0;
    end else begin
      write_high <= write_low;
      grant      <= write_low ? '0 : pick;
    end
  end

  // granted entry
  logic [LOG_W-1:0] entry;
  logic [63:0]      high_half;
  logic             high_break;

  always_comb begin
    entry = '0;
    for (int s = 0; s < INPUTS; s++)
      if (grant[s])
        entry = entry | log_entry[s*LOG_W +: LOG_W];
  end

  always_ff @(posedge clk) begin
    if (write_low) begin
      high_half  <= entry[127:64];
      high_break <= entry[3:0] == LOG_BREAK;
    end
  end

  // storage; the host never reads the entry being written, see the design notes
  (* no_rw_check *) logic [63:0] store [512];
  logic [8:0]  write_address;
  logic [63:0] write_data;

  assign write_address = {log_count[7:0], write_high};
  assign write_data    = write_high ? high_half : entry[63:0];

  always_ff @(posedge clk)
    if (write_low || write_high)
      store[write_address] <= write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_count   <= '0;
      break_count <= '0;
    end else if (write_high) begin
      log_count <= log_count + 1'b1;
      if (high_break)
        break_count <= break_count + 1'b1;
    end
  end

  // host read port
  logic [63:0] read_pair;
  logic        read_upper;

  always_ff @(posedge clk) begin
    read_pair  <= store[read_address[9:1]];
    read_upper <= read_address[0];
    read_data  <= read_upper ? read_pair[63:32] : read_pair[31:0];
  end

endmodule
