// User test of every condition: four nibble tables, one block RAM each, read at C5
// beside the range compares and filled from the COND_USER registers.
//
// Each table entry holds one reject bit per condition, set when that nibble value fails
// the condition's value and mask. A fill writes entries 0 to 15 of all four tables in
// 16 cycles, starting after a core reset and at every COND_USER write, and a write
// during a fill starts it again. Every condition is held off while a fill writes.
module user_match
  import pod_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [CONDITIONS*USER_BITS-1:0]   users,
  input  logic                              user_write,

  // C5
  input  logic [USER_W-1:0]                 user,
  input  logic                              skip,

  // C7
  output logic [CONDITIONS-1:0]             user_pass,

  output logic                              holding
);

  localparam int NIBBLES = USER_W / 4;

  // fill sequence
  logic       reset_fill;
  logic       filling;
  logic [3:0] entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reset_fill <= 1'b1;
      filling    <= 1'b0;
      entry      <= '0;
    end else begin
      reset_fill <= 1'b0;
      if (reset_fill || user_write) begin
        filling <= 1'b1;
        entry   <= '0;
      end else if (filling) begin
        filling <= entry != 4'd15;
        entry   <= entry + 1'b1;
      end
    end

  assign holding = filling;

  // entry words
  logic [NIBBLES-1:0][CONDITIONS-1:0] fill_word;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_word
    for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
      assign fill_word[n][c] = ((entry ^ users[c*USER_BITS + 4*n +: 4])
                                & users[c*USER_BITS + USER_W + 4*n +: 4]) != 4'd0;
    end
  end

  // The lookup output is cleared for an event with no transaction, so it rejects
  // nothing. The table is never read back in the cycle it is written, because that
  // event is held off.
  logic [NIBBLES-1:0][CONDITIONS-1:0] reject;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_table
    (* ram_style = "block", no_rw_check *)
    logic [CONDITIONS-1:0] table_ram [16];

    always_ff @(posedge clk)
      if (filling) table_ram[entry] <= fill_word[n];

    always_ff @(posedge clk)
      if (skip) reject[n] <= '0;
      else      reject[n] <= table_ram[user[4*n +: 4]];
  end

  // C6
  logic held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 1'b1;
    else        held <= filling;

  always_ff @(posedge clk)
    if (held) user_pass <= '0;
    else      user_pass <= ~(reject[0] | reject[1] | reject[2] | reject[3]);

endmodule
