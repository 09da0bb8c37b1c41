// Per-port cycle summary and its transport to the sequencer.
// Each record of the port core output becomes one summary at its end-of-cycle event: the
// conditions fired anywhere in the cycle, the prototype trigger bit, and the first event that
// fired the lowest condition selected by the last step, which is the one a breakpoint logs.
// The summary then crosses the die to the sequencer over plain pipeline registers.
module hit_collect
  import pod_pkg::*;
  import seq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   out_valid,
  input  logic                   out_end_of_cycle,
  input  logic [CYCLE_W-1:0]     out_cycle,
  input  logic [STAMP_W-1:0]     out_stamp,
  input  logic                   out_trigger,
  input  logic [CONDITIONS-1:0]  out_hit,
  input  logic [2:0]             out_kind,
  input  logic                   out_write,
  input  logic [ID_W-1:0]        out_id,
  input  logic [ADDR_W-1:0]      out_addr,
  input  logic [15:0]            out_latency,

  input  logic [CONDITIONS-1:0]  select,

  output logic                   sum_valid,
  output logic [SUM_W-1:0]       sum_data
);

  // Input stage. This unit sits outside its port's region, and the port core's match
  // result drove the clock enables of the kept event here in one cycle (13.93 ns on
  // seed 3 of full run 20).
  logic                   in_event;
  logic                   in_end_of_cycle;
  logic [CYCLE_W-1:0]     in_cycle;
  logic [STAMP_W-1:0]     in_stamp;
  logic                   in_trigger;
  logic [CONDITIONS-1:0]  in_hit;
  logic [CONDITIONS-1:0]  in_selected;
  logic                   in_take;
  logic                   in_write;
  logic [ID_W-1:0]        in_id;
  logic [ADDR_W-1:0]      in_addr;
  logic [15:0]            in_latency;

  logic [CONDITIONS-1:0]  hits;
  logic                   best_valid;
  logic [2:0]             best_cond;
  logic                   best_write;
  logic [ID_W-1:0]        best_id;
  logic [ADDR_W-1:0]      best_addr;
  logic [15:0]            best_latency;

  logic [CONDITIONS-1:0]  allowed;
  logic [CONDITIONS-1:0]  allowed_next;
  logic [CONDITIONS-1:0]  below;
  logic [2:0]             lowest;
  logic                   out_event;
  logic [SUM_W-1:0]       summary;

  // idle frame contents belong to no cycle
  assign out_event = out_valid && out_kind != EV_SYNC;

  // The kept event is replaced when the event fires a selected condition below the kept
  // one, which allowed marks. That test is made here against the allowed mask of the next
  // cycle, so the decision that enables 67 detail flops and steers the summary comes
  // straight from a register (in_take).
  always_comb begin
    allowed_next = allowed;
    if (in_event)
      allowed_next = in_end_of_cycle ? '1 : in_take ? below : allowed;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_event <= 1'b0;
      in_take  <= 1'b0;
    end else begin
      in_event <= out_event;
      in_take  <= out_event && (out_hit & select & allowed_next) != '0;
    end

  always_ff @(posedge clk) begin
    in_end_of_cycle <= out_end_of_cycle;
    in_cycle        <= out_cycle;
    in_stamp        <= out_stamp;
    in_trigger      <= out_trigger;
    in_hit          <= out_hit;
    in_selected     <= out_hit & select;
    in_write        <= out_write;
    in_id           <= out_id;
    in_addr         <= out_addr;
    in_latency      <= out_latency;
  end

  // lowest selected condition of this event
  always_comb begin
    lowest = '0;
    for (int c = CONDITIONS-1; c >= 0; c--)
      if (in_selected[c])
        lowest = 3'(c);
    for (int c = 0; c < CONDITIONS; c++)
      below[c] = (in_selected & CONDITIONS'((2 << c) - 1)) == '0;
  end

  always_comb begin
    summary = '0;
    summary[S_CYCLE +: CYCLE_W]       = in_cycle;
    summary[S_STAMP +: STAMP_W]       = in_stamp;
    summary[S_HITS +: CONDITIONS]     = hits | in_hit;
    summary[S_TRIGGER]                = in_trigger;
    summary[S_DET_VALID]              = in_take || best_valid;
    summary[S_DET_COND +: 3]          = in_take ? lowest     : best_cond;
    summary[S_DET_WRITE]              = in_take ? in_write   : best_write;
    summary[S_DET_ID +: ID_W]         = in_take ? in_id      : best_id;
    summary[S_DET_ADDR +: ADDR_W]     = in_take ? in_addr    : best_addr;
    summary[S_DET_LATENCY +: 16]      = in_take ? in_latency : best_latency;
  end

  // cycle accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits       <= '0;
      best_valid <= 1'b0;
      allowed    <= '1;
    end else begin
      allowed <= allowed_next;
      if (in_event) begin
        if (in_end_of_cycle) begin
          hits       <= '0;
          best_valid <= 1'b0;
        end else begin
          hits <= hits | in_hit;
          if (in_take)
            best_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_take) begin
      best_cond    <= lowest;
      best_write   <= in_write;
      best_id      <= in_id;
      best_addr    <= in_addr;
      best_latency <= in_latency;
    end
  end

  // transport toward the die center; the input stage is the first of its stages
  localparam int SHIFT = TRANSPORT_STAGES - 1;

  logic [SHIFT-1:0] stage_valid;
  logic [SUM_W-1:0] stage_data [SHIFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[SHIFT-2:0], in_event && in_end_of_cycle};
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= summary;
    for (int s = 1; s < SHIFT; s++)
      stage_data[s] <= stage_data[s-1];
  end

  assign sum_valid = stage_valid[SHIFT-1];
  assign sum_data  = stage_data[SHIFT-1];

endmodule
