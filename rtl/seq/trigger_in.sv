// Trigger input edges, stamped with the newest cycle seen at any live receiver.
// Each pin is synchronized and its rising edges are stamped with the largest cycle visible at a
// live port's record FIFO. An edge whose input already sent an entry with the same stamp is
// dropped, because a source counts once per cycle, and this bounds the sequencer's queue.
module trigger_in
  import pod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [TRIGGERS-1:0]        trig_pin,
  input  logic [PORTS*CYCLE_W-1:0]   rx_newest_cycle,
  input  logic [PORTS-1:0]           live,

  output logic                       trig_valid,
  output logic [TRIGGERS-1:0]        trig_bits,
  output logic [CYCLE_W-1:0]         trig_cycle
);

  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  // pin synchronizers and edges
  logic [TRIGGERS-1:0] level;
  logic [TRIGGERS-1:0] level_q;
  logic [TRIGGERS-1:0] rising;

  for (genvar t = 0; t < TRIGGERS; t++) begin : g_sync
    seq_sync #(.STAGES(2)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (trig_pin[t]),
      .q     (level[t])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      level_q <= '0;
    else
      level_q <= level;
  end

  assign rising = level & ~level_q;

  // newest cycle over the live ports; the receivers are far apart, so their counts are
  // registered here first
  logic [CYCLE_W-1:0] port_cycle [PORTS];
  logic [PORTS-1:0]   port_live;
  logic [CYCLE_W-1:0] pair_cycle [2];
  logic [1:0]         pair_live;
  logic [CYCLE_W-1:0] newest;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      port_cycle[p] <= rx_newest_cycle[p*CYCLE_W +: CYCLE_W];

    for (int k = 0; k < 2; k++) begin
      if (port_live[2*k] && (!port_live[2*k+1] || !earlier(port_cycle[2*k], port_cycle[2*k+1])))
        pair_cycle[k] <= port_cycle[2*k];
      else
        pair_cycle[k] <= port_cycle[2*k+1];
    end
  end

  // with no live port the last stamp is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_live <= '0;
      pair_live <= '0;
      newest    <= '0;
    end else begin
      port_live <= live;
      pair_live <= {port_live[3] | port_live[2], port_live[1] | port_live[0]};
      if (pair_live[0] && (!pair_live[1] || !earlier(pair_cycle[0], pair_cycle[1])))
        newest <= pair_cycle[0];
      else if (pair_live[1])
        newest <= pair_cycle[1];
    end
  end

  // stamp and drop repeats
  logic [CYCLE_W-1:0]  sent_cycle;
  logic [TRIGGERS-1:0] sent_bits;
  logic [TRIGGERS-1:0] fresh_bits;
  logic                same_stamp;

  assign same_stamp = sent_cycle == newest;
  assign fresh_bits = rising & ~(same_stamp ? sent_bits : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_cycle <= '0;
      sent_bits  <= '0;
      trig_valid <= 1'b0;
      trig_bits  <= '0;
      trig_cycle <= '0;
    end else begin
      trig_valid <= fresh_bits != '0;
      trig_bits  <= fresh_bits;
      trig_cycle <= newest;
      if (fresh_bits != '0) begin
        sent_cycle <= newest;
        sent_bits  <= (same_stamp ? sent_bits : '0) | fresh_bits;
      end
    end
  end

endmodule
