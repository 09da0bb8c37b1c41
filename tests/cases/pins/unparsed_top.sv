// Bad case for the pin check: two port declarations on one line
module pod_top (
  input  wire        clk_ref,
  input  wire        stop_ack, input wire [2:0] trig_in,
  output wire        clk_stop
);

endmodule
