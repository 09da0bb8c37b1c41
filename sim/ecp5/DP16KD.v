// Behavioral model of the ECP5 DP16KD block RAM for netlist simulation only
`timescale 1ps/1ps
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter integer WID         = 0,
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is kept as 2,048 bytes of 9 bits, so every width sees the same
  // contents: x9 takes one byte, x18 two and x36 four. Widths 1, 2 and 4 use the
  // 16,384 data bits only, eight to a byte, and never touch bit 8. Narrow data sits
  // on the low DI and DO pins, as yosys connects them.
  reg [8:0] mem [0:2047];

  // Two accesses to one byte on the same clock edge time are a collision: a read
  // returns unknown data and two writes leave the byte unknown. Clocks that are
  // unrelated but close are not flagged.

  // pins
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  csa = {CSA2, CSA1, CSA0};
  wire [2:0]  csb = {CSB2, CSB1, CSB0};

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  // In x36 mode port A writes {DIB, DIA} with byte enables on ADA[3:0] and port B
  // reads onto {DOB, DOA}. The other port loses that direction.
  wire [35:0] write_data_a = DATA_WIDTH_A == 36 ? {dib, dia} : {18'd0, dia};
  wire [35:0] write_data_b = {18'd0, dib};
  wire        write_a      = WEA === 1'b1;
  wire        write_b      = WEB === 1'b1 && DATA_WIDTH_A != 36;
  wire        read_a       = DATA_WIDTH_A != 36 && DATA_WIDTH_B != 36;

  // CSDECODE "0bXYZ": the port is selected when CS[2:0] equals XYZ
  function [2:0] cs_value(input [39:0] setting);
    cs_value = {setting[23:16] == "1", setting[15:8] == "1", setting[7:0] == "1"};
  endfunction

  wire selected_a = csa === cs_value(CSDECODE_A);
  wire selected_b = csb === cs_value(CSDECODE_B);

  // address decode: first byte, bytes covered, and the bit offset for narrow widths
  function [10:0] first_byte(input integer width, input [13:0] address);
    case (width)
      36:      first_byte = {address[13:5], 2'b00};
      18:      first_byte = {address[13:4], 1'b0};
      9:       first_byte = address[13:3];
      4:       first_byte = address[13:3];
      2:       first_byte = address[13:3];
      default: first_byte = address[13:3];
    endcase
  endfunction

  function [2:0] bit_offset(input integer width, input [13:0] address);
    case (width)
      4:       bit_offset = {address[2], 2'b00};
      2:       bit_offset = {address[2:1], 1'b0};
      1:       bit_offset = address[2:0];
      default: bit_offset = 3'd0;
    endcase
  endfunction

  function [3:0] span(input integer width);
    span = width == 36 ? 4'b1111 : width == 18 ? 4'b0011 : 4'b0001;
  endfunction

  // byte enables of a write: ADA[3:0] in x36, AD[1:0] in x18
  function [3:0] byte_enables(input integer width, input [13:0] address);
    byte_enables = width == 36 ? address[3:0] : width == 18 ? {2'b00, address[1:0]} : 4'b0001;
  endfunction

  function [35:0] width_mask(input integer width);
    width_mask = width == 36 ? {36{1'b1}} : width == 18 ? 36'h3FFFF : width == 9 ? 36'h1FF :
                 width == 4 ? 36'hF : width == 2 ? 36'h3 : 36'h1;
  endfunction

  function automatic overlap(input [10:0] first_x, input [3:0] mask_x, input [10:0] first_y, input [3:0] mask_y);
    integer i, j;
    begin
      overlap = 1'b0;
      for (i = 0; i < 4; i = i + 1)
        for (j = 0; j < 4; j = j + 1)
          if (mask_x[i] && mask_y[j] && first_x + i == first_y + j) overlap = 1'b1;
    end
  endfunction

  // memory contents as seen by a port of the given width
  function automatic [35:0] fetch(input integer width, input [13:0] address);
    reg [10:0] first;
    reg [2:0]  offset;
    reg [8:0]  one;
    begin
      first  = first_byte(width, address);
      offset = bit_offset(width, address);
      one    = mem[first];
      case (width)
        36:      fetch = {mem[first + 3], mem[first + 2], mem[first + 1], mem[first]};
        18:      fetch = {18'd0, mem[first + 1], mem[first]};
        9:       fetch = {27'd0, one};
        default: fetch = {28'd0, one[7:0] >> offset} & width_mask(width);
      endcase
    end
  endfunction

  // write data merged into the current contents, in the port's own layout
  function automatic [35:0] merge(input integer width, input [13:0] address, input [35:0] data);
    reg [35:0] old, keep;
    reg [3:0]  enables;
    integer    i;
    begin
      old     = fetch(width, address);
      enables = byte_enables(width, address);
      keep    = 36'd0;
      if (width >= 18)
        for (i = 0; i < 4; i = i + 1)
          if (!enables[i]) keep[9 * i +: 9] = 9'h1FF;
      merge = ((old & keep) | (data & ~keep)) & width_mask(width);
    end
  endfunction

  // memory contents at power-up: INITVAL_nn holds 16 words of 18 bits, each in a
  // 20-bit field. The concatenation is a variable rather than a localparam because
  // synthesis reads this model as a black box, and a localparam would reach the
  // netlist as a parameter that the primitive does not have.
  reg [20479:0] init_all;
  integer word;
  initial begin
    init_all = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};
    for (word = 0; word < 1024; word = word + 1)
      {mem[2 * word + 1], mem[2 * word]} = init_all[20 * word +: 18];
  end

  // Accesses of each port as the other sees them. Each block writes only its own.
  time       write_time_a = {64{1'b1}}, write_time_b = {64{1'b1}};
  time       read_time_a  = {64{1'b1}} - 1, read_time_b = {64{1'b1}} - 1;
  reg [10:0] write_first_a, write_first_b, read_first_a, read_first_b;
  reg [3:0]  write_bytes_a = 4'd0, write_bytes_b = 4'd0, read_bytes_a = 4'd0, read_bytes_b = 4'd0;

  // the time of a read that the other port spoiled by writing the same bytes
  time       spoiled_a_by_b = {64{1'b1}} - 2, spoiled_b_by_a = {64{1'b1}} - 2;
  time       spoiled_a_self = {64{1'b1}} - 2, spoiled_b_self = {64{1'b1}} - 2;

  // output latches and registers
  reg [35:0] latch_a = 36'd0, latch_b = 36'd0;
  reg [35:0] register_a = 36'd0, register_b = 36'd0;
  time       latch_time_a = 0, latch_time_b = 0;

  wire spoiled_a = latch_time_a == spoiled_a_by_b || latch_time_a == spoiled_a_self;
  wire spoiled_b = latch_time_b == spoiled_b_by_a || latch_time_b == spoiled_b_self;
  wire [35:0] seen_a = spoiled_a ? {36{1'bx}} : latch_a;
  wire [35:0] seen_b = spoiled_b ? {36{1'bx}} : latch_b;

  // While RST is asserted the port neither reads nor writes and its outputs are
  // zero. With a synchronous release of an asynchronous reset the first edge after
  // RST falls still counts as reset.
  reg held_a = 1'b0, held_b = 1'b0;

  // port A
  generate
    if (RESETMODE == "ASYNC") begin : async_a
      always @(posedge clock_a or posedge RSTA) port_a_edge;
    end else begin : sync_a
      always @(posedge clock_a) port_a_edge;
    end
  endgenerate

  task automatic port_a_edge;
    reg [35:0] old_data, new_data;
    reg [10:0] first;
    reg [3:0]  enables;
    begin
      if (RSTA === 1'b1 || held_a) begin
        latch_a    <= 36'd0;
        register_a <= 36'd0;
        held_a     <= RSTA === 1'b1 && RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE == "SYNC";
      end else begin
        if (REGMODE_A == "OUTREG" && OCEA === 1'b1) register_a <= seen_a;
        if (CEA === 1'b1 && selected_a) begin
          first  = first_byte(DATA_WIDTH_A, ada);
          old_data = fetch(DATA_WIDTH_A, ada);
          if (write_a) begin
            new_data = merge(DATA_WIDTH_A, ada, write_data_a);
            enables = span(DATA_WIDTH_A) & byte_enables(DATA_WIDTH_A, ada);
            write_time_a  = $time;
            write_first_a = first;
            write_bytes_a = enables;
            store(DATA_WIDTH_A, ada, new_data, enables,
                  write_time_b == $time && overlap(first, enables, write_first_b, write_bytes_b));
            if (read_time_b == $time && overlap(first, enables, read_first_b, read_bytes_b))
              spoiled_b_by_a = $time;
            if (read_a && WRITEMODE_A == "WRITETHROUGH") begin
              latch_a      <= new_data;
              latch_time_a <= $time;
            end else if (read_a && WRITEMODE_A == "READBEFOREWRITE") begin
              latch_a      <= old_data;
              latch_time_a <= $time;
            end
          end else if (read_a) begin
            read_time_a  = $time;
            read_first_a = first;
            read_bytes_a = span(DATA_WIDTH_A);
            latch_a      <= old_data;
            latch_time_a <= $time;
            if (write_time_b == $time && overlap(first, span(DATA_WIDTH_A), write_first_b, write_bytes_b))
              spoiled_a_self = $time;
          end
        end
      end
    end
  endtask

  // port B
  generate
    if (RESETMODE == "ASYNC") begin : async_b
      always @(posedge clock_b or posedge RSTB) port_b_edge;
    end else begin : sync_b
      always @(posedge clock_b) port_b_edge;
    end
  endgenerate

  task automatic port_b_edge;
    reg [35:0] old_data, new_data;
    reg [10:0] first;
    reg [3:0]  enables;
    begin
      if (RSTB === 1'b1 || held_b) begin
        latch_b    <= 36'd0;
        register_b <= 36'd0;
        held_b     <= RSTB === 1'b1 && RESETMODE == "ASYNC" && ASYNC_RESET_RELEASE == "SYNC";
      end else begin
        if (REGMODE_B == "OUTREG" && OCEB === 1'b1) register_b <= seen_b;
        if (CEB === 1'b1 && selected_b) begin
          first  = first_byte(DATA_WIDTH_B, adb);
          old_data = fetch(DATA_WIDTH_B, adb);
          if (write_b) begin
            new_data = merge(DATA_WIDTH_B, adb, write_data_b);
            enables = span(DATA_WIDTH_B) & byte_enables(DATA_WIDTH_B, adb);
            write_time_b  = $time;
            write_first_b = first;
            write_bytes_b = enables;
            store(DATA_WIDTH_B, adb, new_data, enables,
                  write_time_a == $time && overlap(first, enables, write_first_a, write_bytes_a));
            if (read_time_a == $time && overlap(first, enables, read_first_a, read_bytes_a))
              spoiled_a_by_b = $time;
            if (WRITEMODE_B == "WRITETHROUGH") begin
              latch_b      <= new_data;
              latch_time_b <= $time;
            end else if (WRITEMODE_B == "READBEFOREWRITE") begin
              latch_b      <= old_data;
              latch_time_b <= $time;
            end
          end else begin
            read_time_b  = $time;
            read_first_b = first;
            read_bytes_b = span(DATA_WIDTH_B);
            latch_b      <= old_data;
            latch_time_b <= $time;
            if (write_time_a == $time && overlap(first, span(DATA_WIDTH_B), write_first_a, write_bytes_a))
              spoiled_b_self = $time;
          end
        end
      end
    end
  endtask

  // Writes land after every read of the same edge, so a read of the other port sees
  // the old data until the collision check spoils it.
  task automatic store(input integer width, input [13:0] address, input [35:0] data, input [3:0] bytes,
             input collided);
    reg [10:0] first;
    reg [2:0]  offset;
    reg [8:0]  one;
    integer    i;
    begin
      first = first_byte(width, address);
      if (width >= 9) begin
        for (i = 0; i < 4; i = i + 1)
          if (bytes[i]) mem[first + i] <= collided ? 9'bx : data[9 * i +: 9];
      end else begin
        offset = bit_offset(width, address);
        one = mem[first];
        for (i = 0; i < 8; i = i + 1)
          if (i >= offset && i < offset + width) one[i] = collided ? 1'bx : data[i - offset];
        mem[first] <= one;
      end
    end
  endtask

  // outputs
  wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : seen_a;
  wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : seen_b;
  wire [17:0] doa   = DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
  wire [17:0] dob   = DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
