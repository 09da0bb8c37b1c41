// Trigger output pulses on a breakpoint
module trigger_out
  import pod_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                fire,
  input  logic [TRIGGERS-1:0] select,
  input  logic [7:0]          width,

  output logic [TRIGGERS-1:0] trig_out
);

  // The pins must be low from configuration, before the core clock and its reset run.
  logic [7:0]          remaining = '0;
  logic [TRIGGERS-1:0] pulse = '0;

  assign trig_out = pulse;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
      pulse     <= '0;
    end else begin
      if (fire) begin
        remaining <= width == 8'd0 ? 8'd0 : width - 8'd1;
        pulse     <= select;
      end else if (remaining != 8'd0) begin
        remaining <= remaining - 8'd1;
      end else begin
        pulse <= '0;
      end
    end
  end

endmodule
