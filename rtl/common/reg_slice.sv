// Register slice of a valid and ready stream, two entries deep
//
// in_ready, out_valid and out_data all come straight from flops, so neither side's
// logic reaches the other's in one cycle. The second entry takes a word offered in
// the cycle the output stalls, so the slice passes a word every cycle.
module reg_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (out_free)                           out_data   <= spare_valid ? spare_data : in_data;
    if (!out_free && in_valid && !spare_valid) spare_data <= in_data;
  end

endmodule
