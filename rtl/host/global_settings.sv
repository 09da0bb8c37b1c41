// Sequencer, trigger and capture settings from the global register block
module global_settings
  import pod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       set_write,
  input  logic [15:0]                set_address,
  input  logic [31:0]                set_data,

  output logic [1:0]                 steps_used,
  output logic [TRIGGERS-1:0]        trigger_select,
  output logic [7:0]                 trigger_width,
  output logic [31:0]                settle,
  output logic [31:0]                post_count,
  output logic [STEPS*STEP_BITS-1:0] steps
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      steps_used     <= '0;
      trigger_select <= '0;
      trigger_width  <= '0;
      settle         <= 32'(SETTLE_DEFAULT);
      post_count     <= '0;
      steps          <= '0;
    end else if (set_write && set_address[15:8] == 8'd0) begin
      case (set_address[7:0])
        8'h04: steps_used <= set_data[1:0];
        8'h05: begin
          trigger_select <= set_data[TRIGGERS-1:0];
          trigger_width  <= set_data[15:8];
        end
        8'h06: settle     <= set_data;
        8'h07: post_count <= set_data;
        default: ;
      endcase

      // step s at 0x10 + 4s: sources low, sources high, count, window
      for (int s = 0; s < STEPS; s++) begin
        if (set_address[7:0] == 8'(8'h10 + 4 * s))
          steps[s * STEP_BITS +: 32] <= set_data;
        if (set_address[7:0] == 8'(8'h11 + 4 * s))
          steps[s * STEP_BITS + 32 +: 4] <= set_data[3:0];
        if (set_address[7:0] == 8'(8'h12 + 4 * s))
          steps[s * STEP_BITS + 36 +: 16] <= set_data[15:0];
        if (set_address[7:0] == 8'(8'h13 + 4 * s))
          steps[s * STEP_BITS + 52 +: 24] <= set_data[23:0];
      end
    end

endmodule
