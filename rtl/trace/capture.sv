// Capture end of the first breakpoint.
// The commit cycle tells the histories how far they may commit. It follows the released cycle
// until a breakpoint at cycle c, and then goes no further than c + POST_COUNT. The capture ends
// when the released cycle reaches c + POST_COUNT, or earlier when the prototype has stopped
// (stop acknowledge high and no record on a live port for 1,024 core cycles), or when the
// sequencer forgets its released cycle, since no later cycle of that count will come; both end
// at the last released cycle. The commit cycle then stays at the capture end cycle until a
// restart. commit_forgotten tells the histories, beside the commit cycle, that the sequencer has
// forgotten it: every cycle of the count that ran before is released, and nothing of a restarted
// count is yet. It is low in a capture that has ended.
module capture
  import pod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               released_valid,
  input  logic [CYCLE_W-1:0] released_cycle,
  input  logic               released_forgotten,
  input  logic               break_pulse,
  input  logic [CYCLE_W-1:0] break_cycle,
  input  logic [31:0]        post_count,
  input  logic               stop_ack,
  input  logic [PORTS-1:0]   record_arrival,
  input  logic [PORTS-1:0]   port_live,
  input  logic               restart,

  output logic               commit_valid,
  output logic [CYCLE_W-1:0] commit_cycle,
  output logic               commit_forgotten,
  output logic               waiting,
  output logic               frozen,
  output logic               capture_end,
  output logic [CYCLE_W-1:0] end_cycle
);

  localparam int QUIET_CYCLES = 1024;

  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  // prototype stopped
  logic [$clog2(QUIET_CYCLES):0] quiet;
  logic                          stopped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if ((record_arrival & port_live) != '0) begin
      quiet <= '0;
    end else if (!quiet[$clog2(QUIET_CYCLES)]) begin
      quiet <= quiet + 1'b1;
    end
  end

  assign stopped = stop_ack && quiet[$clog2(QUIET_CYCLES)];

  // Commit bound. The sequencer pulses break_pulse two cycles after it releases cycle c, and
  // it releases no other cycle in between, so taking c itself in the cycle of the pulse keeps
  // every later cycle out of the histories whatever POST_COUNT is.
  logic [CYCLE_W-1:0] target;
  logic               reached;

  assign reached = !earlier(released_cycle, target);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting      <= 1'b0;
      frozen       <= 1'b0;
      capture_end  <= 1'b0;
      commit_valid <= 1'b0;
      commit_cycle <= '0;
      commit_forgotten <= 1'b0;
      target       <= '0;
      end_cycle    <= '0;
    end else begin
      capture_end <= 1'b0;

      if (restart) begin
        waiting <= 1'b0;
        frozen  <= 1'b0;
      end else if (waiting) begin
        if (reached || stopped || released_forgotten) begin
          waiting     <= 1'b0;
          frozen      <= 1'b1;
          capture_end <= 1'b1;
          end_cycle   <= reached ? target : released_cycle;
        end
      end else if (break_pulse && !frozen) begin
        waiting <= 1'b1;
        target  <= break_cycle + CYCLE_W'(post_count);
      end

      if (!frozen || restart) begin
        commit_valid <= released_valid;
        commit_forgotten <= released_forgotten && (!waiting || restart);
        if (waiting && reached)
          commit_cycle <= target;
        else if (!waiting && break_pulse)
          commit_cycle <= break_cycle;
        else
          commit_cycle <= released_cycle;
      end
    end
  end

endmodule
