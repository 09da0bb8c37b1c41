// Line points of function arms that end in return, beside the same arms as assignments
module return_arms;
  function automatic logic [3:0] by_return(input logic [1:0] s);
    case (s)
      2'd0:    return 4'd1;  // never marked
      2'd1:    return 4'd2;  // never marked
      default: return 4'd4;  // never marked
    endcase
  endfunction

  function automatic logic [3:0] by_name(input logic [1:0] s);
    case (s)
      2'd0:    by_name = 4'd1;  // marked
      2'd1:    by_name = 4'd2;  // marked
      default: by_name = 4'd4;  // marked
    endcase
  endfunction

  function automatic logic [3:0] if_return(input logic [1:0] s);
    if (s == 2'd0)
      return 4'd1;  // never marked
    if (s == 2'd1)
      return 4'd2;  // never marked
    return 4'd4;
  endfunction

  logic       clk = 1'b0;
  logic [1:0] s = 2'd0;
  logic [3:0] a, b, c;

  always #1 clk = !clk;

  always @(posedge clk) begin
    s <= s + 2'd1;
    a <= by_return(s);
    b <= by_name(s);
    c <= if_return(s);
  end

  initial begin
    #40 $display("%0d %0d %0d", a, b, c);
    $finish;
  end
endmodule
