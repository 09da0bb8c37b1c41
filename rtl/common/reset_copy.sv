// Local copy of a synchronized reset, one register deeper
//
// Each unit takes its own copy, so its reset net stays inside the unit's region of the
// die instead of spanning it, and every copy releases in the same clock cycle. The
// register is kept, because synthesis would otherwise merge the copies into one.
module reset_copy (
  input  logic clk,
  input  logic rst_n,
  output logic rst_copy_n
);

  logic copy = 1'b0;

  (* keep *) always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) copy <= 1'b0;
    else        copy <= 1'b1;

  assign rst_copy_n = copy;

endmodule
