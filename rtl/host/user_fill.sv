// User-table fill, one engine for the four ports
//
// Every COND_USER write on the settings bus also lands in a copy RAM, entry {port,
// condition}, and marks its port pending. A walk rebuilds one port's sixteen table
// words a condition at a time, 128 copy reads in all, and sends each finished word to
// the port, which registers it and writes it into its four tables. A walk takes 136
// cycles, a write to the walking port restarts it, and a port's hold flag stays up from
// its write until its own walk has ended. After a core reset the engine clears the
// copy and writes the all-pass word into every table of every port at once.
module user_fill
  import pod_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // settings bus, straight from the register bank
  input  logic                            set_write,
  input  logic [15:0]                     set_address,
  input  logic [31:0]                     set_data,

  // table writes, registered again in each port
  output logic [3:0]                      table_entry,
  output logic [USER_W/4-1:0][CONDITIONS-1:0] table_words,
  output logic [PORTS-1:0]                table_write,
  output logic [PORTS-1:0]                table_hold
);

  localparam int NIBBLES = USER_W / 4;

  // COND_USER writes, offsets 0xA8 to 0xAF of port blocks 1 to 4
  logic             user_write;
  logic [PORTS-1:0] written;
  logic [1:0]       written_port;

  for (genvar p = 0; p < PORTS; p++) begin : g_written
    assign written[p] = set_write && set_address[15:8] == 8'(p + 1) && set_address[7:3] == 5'b10101;
  end

  assign user_write   = written != '0;
  assign written_port = 2'(set_address[9:8] - 2'd1);

  // walk state
  logic             clearing;
  logic             active;
  logic [1:0]       port;
  logic [7:0]       count;
  logic [PORTS-1:0] pending;

  logic             clearing_next;
  logic             active_next;
  logic [1:0]       port_next;
  logic [7:0]       count_next;
  logic [PORTS-1:0] pending_next;

  logic [PORTS-1:0] walking;
  logic [PORTS-1:0] request;
  logic             restart;
  logic             walk_end;
  logic             clear_end;
  logic             clear_write;

  // The reset walk runs count 0 to 38: copy entries and table entries are written in
  // counts 0 to 31, and the hold flags fall after count 38, which puts the first match
  // stage that can fire in cycle 41 after the reset. A walk runs count 0 to 135, reads
  // in counts 0 to 127, and the last eight counts let its last word reach the tables
  // well inside the hold-off.
  assign clear_write = clearing && !count[5];
  assign clear_end   = clearing && count[5] && count[2] && count[1];
  assign walk_end    = active && count[7] && count[2:0] == 3'd7;

  // A port is held from the cycle after its write is on the bus until its own walk
  // has ended, and the port registers the flag once more.
  assign table_hold  = pending | walking | {PORTS{clearing}};

  always_comb begin
    walking       = active ? PORTS'(1) << port : '0;
    restart       = (written & walking) != '0;
    request       = pending | (written & ~walking);

    clearing_next = clearing && !clear_end;
    active_next   = active;
    port_next     = port;
    count_next    = count + 1'b1;
    pending_next  = request;

    if (restart) begin
      count_next = '0;
    end else if (!clearing && (!active || walk_end)) begin
      active_next = request != '0;
      count_next  = '0;
      for (int p = PORTS - 1; p >= 0; p--)
        if (request[p]) port_next = 2'(p);
      pending_next = request & ~(PORTS'(1) << port_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      clearing   <= 1'b1;
      active     <= 1'b0;
      port       <= '0;
      count      <= '0;
      pending    <= '0;
    end else begin
      clearing   <= clearing_next;
      active     <= active_next;
      port       <= port_next;
      count      <= count_next;
      pending    <= pending_next;
    end

  // copy RAM
  logic [4:0]  copy_write_entry;
  logic [31:0] copy_write_data;
  logic        copy_write;
  logic [4:0]  copy_read_entry;
  logic [31:0] copy_read_data;

  assign copy_write       = user_write || clear_write;
  assign copy_write_entry = clearing ? count[4:0] : {written_port, set_address[2:0]};
  // The bank's set_data keeps its reset value of zero until the first host write,
  // which the bank's 1,024-cycle mirror walk holds off, so the reset walk clears the
  // copy with it and needs no data multiplexer.
  assign copy_write_data  = set_data;
  assign copy_read_entry  = {port, count[2:0]};

  // One DP16KD in its 512 by 36 mode: port A writes {DIB, DIA} with byte enables on
  // ADA[3:0] and port B reads onto {DOB, DOA}, as yosys maps a 36-bit memory.
  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("NOREG"), .REGMODE_B("NOREG"),
    .RESETMODE("SYNC"),
    .WRITEMODE_A("NORMAL"), .WRITEMODE_B("NORMAL")
  ) u_copy (
    // port A, settings bus
    .DIA17(copy_write_data[17]), .DIA16(copy_write_data[16]), .DIA15(copy_write_data[15]),
    .DIA14(copy_write_data[14]), .DIA13(copy_write_data[13]), .DIA12(copy_write_data[12]),
    .DIA11(copy_write_data[11]), .DIA10(copy_write_data[10]), .DIA9(copy_write_data[9]),
    .DIA8(copy_write_data[8]), .DIA7(copy_write_data[7]), .DIA6(copy_write_data[6]),
    .DIA5(copy_write_data[5]), .DIA4(copy_write_data[4]), .DIA3(copy_write_data[3]),
    .DIA2(copy_write_data[2]), .DIA1(copy_write_data[1]), .DIA0(copy_write_data[0]),
    .ADA13(1'b0), .ADA12(1'b0), .ADA11(1'b0), .ADA10(1'b0),
    .ADA9(copy_write_entry[4]), .ADA8(copy_write_entry[3]), .ADA7(copy_write_entry[2]),
    .ADA6(copy_write_entry[1]), .ADA5(copy_write_entry[0]), .ADA4(1'b0),
    .ADA3(1'b1), .ADA2(1'b1), .ADA1(1'b1), .ADA0(1'b1),
    .CEA(copy_write), .OCEA(1'b0), .CLKA(clk), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(copy_read_data[17]), .DOA16(copy_read_data[16]), .DOA15(copy_read_data[15]),
    .DOA14(copy_read_data[14]), .DOA13(copy_read_data[13]), .DOA12(copy_read_data[12]),
    .DOA11(copy_read_data[11]), .DOA10(copy_read_data[10]), .DOA9(copy_read_data[9]),
    .DOA8(copy_read_data[8]), .DOA7(copy_read_data[7]), .DOA6(copy_read_data[6]),
    .DOA5(copy_read_data[5]), .DOA4(copy_read_data[4]), .DOA3(copy_read_data[3]),
    .DOA2(copy_read_data[2]), .DOA1(copy_read_data[1]), .DOA0(copy_read_data[0]),

    // port B, walk
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0),
    .DIB13(copy_write_data[31]), .DIB12(copy_write_data[30]), .DIB11(copy_write_data[29]),
    .DIB10(copy_write_data[28]), .DIB9(copy_write_data[27]), .DIB8(copy_write_data[26]),
    .DIB7(copy_write_data[25]), .DIB6(copy_write_data[24]), .DIB5(copy_write_data[23]),
    .DIB4(copy_write_data[22]), .DIB3(copy_write_data[21]), .DIB2(copy_write_data[20]),
    .DIB1(copy_write_data[19]), .DIB0(copy_write_data[18]),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0),
    .ADB9(copy_read_entry[4]), .ADB8(copy_read_entry[3]), .ADB7(copy_read_entry[2]),
    .ADB6(copy_read_entry[1]), .ADB5(copy_read_entry[0]), .ADB4(1'b0),
    .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clk), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(copy_read_data[31]), .DOB12(copy_read_data[30]),
    .DOB11(copy_read_data[29]), .DOB10(copy_read_data[28]), .DOB9(copy_read_data[27]),
    .DOB8(copy_read_data[26]), .DOB7(copy_read_data[25]), .DOB6(copy_read_data[24]),
    .DOB5(copy_read_data[23]), .DOB4(copy_read_data[22]), .DOB3(copy_read_data[21]),
    .DOB2(copy_read_data[20]), .DOB1(copy_read_data[19]), .DOB0(copy_read_data[18])
  );

  // read tags, one cycle behind the copy address
  logic       read_last;
  logic [3:0] read_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) read_last <= 1'b0;
    else        read_last <= active && !count[7] && count[2:0] == 3'd7;

  always_ff @(posedge clk)
    read_entry <= count[6:3];

  // reject bits of one condition
  logic [15:0] value;
  logic [15:0] mask;
  logic [NIBBLES-1:0] reject;

  assign value = copy_read_data[15:0];
  assign mask  = copy_read_data[31:16];

  for (genvar n = 0; n < NIBBLES; n++) begin : g_reject
    assign reject[n] = ((read_entry ^ value[4*n +: 4]) & mask[4*n +: 4]) != 4'd0;
  end

  // Conditions 0 to 6 shift in every cycle, so after a restart seven fresh reads fill
  // the register again before condition 7 completes a word.
  logic [NIBBLES-1:0][CONDITIONS-2:0] shift;
  logic [NIBBLES-1:0][CONDITIONS-1:0] word;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_shift
    always_ff @(posedge clk)
      shift[n] <= {reject[n], shift[n][CONDITIONS-2:1]};

    assign word[n] = {reject[n], shift[n]};
  end

  // word out, all-pass after reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_entry <= '0;
      table_words <= '0;
      table_write <= '0;
    end else begin
      table_entry <= clearing ? count[3:0] : read_entry;
      table_write <= clear_write ? '1 : read_last ? PORTS'(1) << port : '0;
      if (read_last) table_words <= word;
    end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (clear_write && (set_write || set_data != '0))
      $error("user_fill: settings bus busy during the reset walk");
`endif

endmodule
