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
  logic              span_pow2;

  // One sum serves INCR and WRAP, because adding whole beats leaves the bits below
  // the beat size alone.
  always_comb begin
    step_mask = ADDR_W'((1 << size) - 1);
    span_mask = (ADDR_W'(len) << size) | step_mask;
    sum       = addr + (ADDR_W'(beat) << size);

    // A legal WRAP has 2, 4, 8 or 16 beats. Other powers of two follow the same
    // rule, and lengths that are not a power of two are rebuilt as INCR, because
    // their modulo needs a divider.
    span_pow2 = (len & (len + 8'd1)) == '0;

    if (burst == BURST_FIXED || beat == '0)
      beat_addr = addr;
    else if (burst == BURST_WRAP && span_pow2)
      beat_addr = (addr & ~span_mask) | (sum & span_mask);
    else
      beat_addr = sum & ~step_mask;
  end

endmodule
