// Beat address of an AXI burst
module burst_addr
  import pod_pkg::*;
(
  input  logic [ADDR_W-1:0]  addr,
  input  logic [2:0]         size,
  input  logic [7:0]         len,
  input  logic [1:0]         burst,
  input  logic [15:0]        beat,
  output logic [ADDR_W-1:0]  beat_addr
);

  logic [ADDR_W-1:0] step_mask;
  logic [ADDR_W-1:0] span_mask;
  logic [ADDR_W-1:0] sum;
  logic              wrap_legal;

  // One sum serves INCR and WRAP, because adding whole beats leaves the bits below
  // the beat size alone.
  always_comb begin
    step_mask = ADDR_W'((1 << size) - 1);
    span_mask = (ADDR_W'(len[3:0]) << size) | step_mask;
    sum       = addr + (ADDR_W'(beat) << size);

    // Only the legal WRAP lengths of 2, 4, 8 and 16 beats wrap. Every other length,
    // other powers of two included, is rebuilt as INCR, which needs no divider.
    wrap_legal = len == 8'd1 || len == 8'd3 || len == 8'd7 || len == 8'd15;

    if (burst == BURST_FIXED || beat == '0)
      beat_addr = addr;
    else if (burst == BURST_WRAP && wrap_legal)
      beat_addr = (addr & ~span_mask) | (sum & span_mask);
    else
      beat_addr = sum & ~step_mask;
  end

endmodule
