// User test of every condition: four nibble tables, one block RAM each, read at C5
// beside the range compares and written by the shared fill beside the register bank.
//
// Each table entry holds one reject bit per condition, set when that nibble value fails
// the condition's value and mask. The fill's words and its hold flag are registered
// here before they reach the tables, so every table write falls inside the hold-off.
module user_match
  import pod_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // table writes from the fill
  input  logic [3:0]                        table_entry,
  input  logic [USER_W/4-1:0][CONDITIONS-1:0] table_words,
  input  logic                              table_write,
  input  logic                              table_hold,

  // C5
  input  logic [USER_W-1:0]                 user,
  input  logic                              skip,

  // C7
  output logic [CONDITIONS-1:0]             user_pass,

  output logic                              holding
);

  localparam int NIBBLES = USER_W / 4;

  // The four ports take the same entry and words from the fill, so the keep stops
  // synthesis from merging these registers across the ports.
  logic [3:0]                         entry;
  logic [NIBBLES-1:0][CONDITIONS-1:0] fill_word;
  logic                               filling;
  logic                               hold;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      filling <= 1'b0;
      hold    <= 1'b1;
    end else begin
      filling <= table_write;
      hold    <= table_hold;
    end

  (* keep *)
  always_ff @(posedge clk) begin
    entry     <= table_entry;
    fill_word <= table_words;
  end

  assign holding = hold;

  // Each table is a DP16KD of its own, 1,024 by 18 on both ports with entries 0 to 15
  // and bits 7 to 0 in use. Port A is the lookup and port B the fill. The lookup
  // output is cleared for an event with no transaction, so it rejects nothing. A
  // lookup of the entry that port B writes at the same edge is undefined, and that
  // event is held off.
  logic [NIBBLES-1:0][CONDITIONS-1:0] reject;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_table
    logic [13:0] read_address;
    logic [13:0] write_address;
    logic [17:0] write_data;
    logic [17:0] read_data;

    // x18 words take address bits 13 to 4, and bits 1 and 0 of a write are its
    // byte enables
    assign read_address  = {6'd0, user[4*n +: 4], 4'd0};
    assign write_address = {6'd0, entry, 4'b0011};
    assign write_data    = {10'd0, fill_word[n]};
    assign reject[n]     = read_data[CONDITIONS-1:0];

    DP16KD #(
      .DATA_WIDTH_A(18), .DATA_WIDTH_B(18),
      .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
      .RESETMODE("SYNC"),
      .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
    ) u_table (
      // port A, lookup
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0),
      .DIA12(1'b0), .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0),
      .DIA6(1'b0), .DIA5(1'b0), .DIA4(1'b0), .DIA3(1'b0), .DIA2(1'b0), .DIA1(1'b0),
      .DIA0(1'b0),
      .ADA13(read_address[13]), .ADA12(read_address[12]), .ADA11(read_address[11]),
      .ADA10(read_address[10]), .ADA9(read_address[9]), .ADA8(read_address[8]),
      .ADA7(read_address[7]), .ADA6(read_address[6]), .ADA5(read_address[5]),
      .ADA4(read_address[4]), .ADA3(read_address[3]), .ADA2(read_address[2]),
      .ADA1(read_address[1]), .ADA0(read_address[0]),
      .CEA(1'b1), .OCEA(1'b1), .CLKA(clk), .WEA(1'b0), .RSTA(skip),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .DOA17(read_data[17]), .DOA16(read_data[16]), .DOA15(read_data[15]),
      .DOA14(read_data[14]), .DOA13(read_data[13]), .DOA12(read_data[12]),
      .DOA11(read_data[11]), .DOA10(read_data[10]), .DOA9(read_data[9]),
      .DOA8(read_data[8]), .DOA7(read_data[7]), .DOA6(read_data[6]),
      .DOA5(read_data[5]), .DOA4(read_data[4]), .DOA3(read_data[3]),
      .DOA2(read_data[2]), .DOA1(read_data[1]), .DOA0(read_data[0]),

      // port B, fill
      .DIB17(write_data[17]), .DIB16(write_data[16]), .DIB15(write_data[15]),
      .DIB14(write_data[14]), .DIB13(write_data[13]), .DIB12(write_data[12]),
      .DIB11(write_data[11]), .DIB10(write_data[10]), .DIB9(write_data[9]),
      .DIB8(write_data[8]), .DIB7(write_data[7]), .DIB6(write_data[6]),
      .DIB5(write_data[5]), .DIB4(write_data[4]), .DIB3(write_data[3]),
      .DIB2(write_data[2]), .DIB1(write_data[1]), .DIB0(write_data[0]),
      .ADB13(write_address[13]), .ADB12(write_address[12]), .ADB11(write_address[11]),
      .ADB10(write_address[10]), .ADB9(write_address[9]), .ADB8(write_address[8]),
      .ADB7(write_address[7]), .ADB6(write_address[6]), .ADB5(write_address[5]),
      .ADB4(write_address[4]), .ADB3(write_address[3]), .ADB2(write_address[2]),
      .ADB1(write_address[1]), .ADB0(write_address[0]),
      .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(filling), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(),
      .DOB9(), .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(),
      .DOB0()
    );
  end

  // C6
  logic held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) held <= 1'b1;
    else        held <= hold;

  always_ff @(posedge clk)
    if (held) user_pass <= '0;
    else      user_pass <= ~(reject[0] | reject[1] | reject[2] | reject[3]);

endmodule
