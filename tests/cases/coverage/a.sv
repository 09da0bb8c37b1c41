module a (input logic clk, output logic [3:0] q);
  always_ff @(posedge clk) if (q == 4'd1) q <= 4'd2;
  always_ff @(posedge clk) if (q == 4'd2) q <= 4'd3;
  always_ff @(posedge clk) if (q == 4'd3) q <= 4'd4;
  always_ff @(posedge clk) if (q == 4'd4) q <= 4'd5;
  always_ff @(posedge clk) if (q == 4'd5) q <= 4'd6;
  always_ff @(posedge clk) if (q == 4'd6) q <= 4'd7;
  always_ff @(posedge clk) if (q == 4'd7) q <= 4'd8;
  always_ff @(posedge clk) if (q == 4'd8) q <= 4'd9;
  always_ff @(posedge clk) if (q == 4'd9) q <= 4'd10;
  always_ff @(posedge clk) if (q == 4'd10) q <= 4'd11;
endmodule
