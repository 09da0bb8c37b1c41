module c (input logic clk, input logic [1:0] sel, output logic [3:0] q);
  function automatic logic [3:0] pick(input logic [1:0] s);
    case (s)
      2'd0:    return 4'd1;
      2'd1:    return 4'd2;
      default: return 4'd4;
    endcase
  endfunction

  always_ff @(posedge clk) q <= pick(sel);
endmodule
