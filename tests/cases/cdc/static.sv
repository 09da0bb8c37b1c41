// A settings word loaded in clk_a and sampled in clk_b while it is held, and a pin
// sampled in clk_b with no register before it
module static_crossings (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_n,
  input  logic       load,
  input  logic [7:0] setting_in,
  input  logic       hold_in,
  output logic [7:0] applied,
  output logic       hold_seen
);

  // resets
  logic [1:0] reset_a;
  logic [1:0] reset_b;

  always_ff @(posedge clk_a or negedge rst_n)
    if (!rst_n) reset_a <= '0;
    else        reset_a <= {reset_a[0], 1'b1};

  always_ff @(posedge clk_b or negedge rst_n)
    if (!rst_n) reset_b <= '0;
    else        reset_b <= {reset_b[0], 1'b1};

  // settings word
  logic [7:0] setting;

  always_ff @(posedge clk_a or negedge reset_a[1])
    if (!reset_a[1])  setting <= '0;
    else if (load)    setting <= setting_in;

  // sampling side
  always_ff @(posedge clk_b or negedge reset_b[1])
    if (!reset_b[1]) begin
      applied   <= '0;
      hold_seen <= 1'b0;
    end else begin
      applied   <= setting;
      hold_seen <= hold_in;
    end

endmodule
