// Behavioural 32-Mbit SPI NOR flash, mode 0, single I/O
//
// The flash takes MOSI on rising SCK and shifts MISO out after falling SCK. It answers
// JEDEC ID, READ, READ STATUS, WRITE ENABLE and WRITE DISABLE, and runs PAGE PROGRAM and
// SECTOR ERASE with a busy time. Program and erase start when chip select rises. A
// violation is printed with its time and rule, counted in `errors`, and makes the final
// block print a FAIL line.
`timescale 1ns/1ps
module spi_flash_model #(
  parameter int          SIZE_LOG2  = 22,

  // manufacturer, memory type, capacity (2^22 bytes)
  parameter logic [23:0] JEDEC_ID   = 24'hEF4016,

  // assumed: typical page program and 4 KB sector erase times, clock low to output valid
  parameter real         T_PP       = 400000.0,
  parameter real         T_SE       = 45000000.0,
  parameter real         T_V        = 7.0,

  // busy times are multiplied by this, so a testbench can keep them short
  parameter real         TIME_SCALE = 1.0,

  parameter int          PRINT_LIMIT = 20
) (
  input  logic cs_n,
  input  logic sck,
  input  logic mosi,
  output wire  miso,
  output int   errors
);

  localparam int SIZE = 1 << SIZE_LOG2;

  localparam logic [7:0] OP_PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] OP_READ          = 8'h03;
  localparam logic [7:0] OP_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] OP_READ_STATUS   = 8'h05;
  localparam logic [7:0] OP_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] OP_SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] OP_JEDEC_ID      = 8'h9F;

  // rules
  localparam int R_WRITE_ENABLE = 0;
  localparam int R_BUSY         = 1;
  localparam int R_CHIP_SELECT  = 2;
  localparam int R_OPCODE       = 3;
  localparam int RULES          = 4;

  function automatic string rule_name(input int rule);
    case (rule)
      R_WRITE_ENABLE: return "write enable";
      R_BUSY:         return "busy";
      R_CHIP_SELECT:  return "chip select";
      R_OPCODE:       return "opcode";
      default:        return "unknown rule";
    endcase
  endfunction

  // Bytes are kept inverted, so the zero-initialized array reads as erased.
  bit [7:0] stored [SIZE];

  int rule_count [RULES];
  int programs;
  int erases;

  logic        busy;
  logic        write_enable;
  real         busy_time;

  // transfer state
  int          bits;
  logic [7:0]  in_byte;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic        ignored;
  logic [7:0]  out_byte;
  logic        out_active;
  logic        out_bit;
  logic        driving;
  bit   [7:0]  page [256];
  bit          page_written [256];
  int          data_bytes;

  assign miso = driving ? out_bit : 1'bz;

  task automatic violation(input int rule, input string text);
    errors++;
    rule_count[rule]++;
    if (rule_count[rule] <= PRINT_LIMIT)
      $display("FLASH violation at %.3f ns: %s: %s", $realtime, rule_name(rule), text);
  endtask

  function automatic logic [7:0] read_byte(input logic [23:0] byte_address);
    return ~stored[byte_address[SIZE_LOG2-1:0]];
  endfunction

  function automatic logic [7:0] status();
    return {6'd0, write_enable, busy};
  endfunction

  function automatic logic known(input logic [7:0] code);
    return code == OP_PAGE_PROGRAM || code == OP_READ || code == OP_WRITE_DISABLE ||
           code == OP_READ_STATUS || code == OP_WRITE_ENABLE || code == OP_SECTOR_ERASE ||
           code == OP_JEDEC_ID;
  endfunction

  initial begin
    errors       = 0;
    programs     = 0;
    erases       = 0;
    busy         = 1'b0;
    write_enable = 1'b0;
    busy_time    = 0.0;
    bits         = 0;
    ignored      = 1'b1;
    out_active   = 1'b0;
    out_bit      = 1'b1;
    driving      = 1'b0;
    for (int rule = 0; rule < RULES; rule++) rule_count[rule] = 0;
  end

  // transfer start
  always @(negedge cs_n) begin
    bits       = 0;
    opcode     = 8'h00;
    address    = '0;
    ignored    = 1'b0;
    out_active = 1'b0;
    data_bytes = 0;
    for (int i = 0; i < 256; i++) page_written[i] = 1'b0;
  end

  // input bits
  always @(posedge sck) if (cs_n === 1'b0 && !ignored) begin
    in_byte = {in_byte[6:0], mosi};
    bits++;
    if (bits % 8 == 0) take_byte(bits / 8);
  end

  task automatic take_byte(input int number);
    if (number == 1) begin
      opcode = in_byte;
      if (^in_byte === 1'bx) begin
        violation(R_OPCODE, "opcode has unknown bits");
        ignored = 1'b1;
      end else if (busy && opcode != OP_READ_STATUS) begin
        violation(R_BUSY, $sformatf("opcode %h while a program or erase runs", opcode));
        ignored = 1'b1;
      end else if (!known(opcode)) begin
        violation(R_OPCODE, $sformatf("opcode %h is not supported", opcode));
        ignored = 1'b1;
      end else if (opcode == OP_JEDEC_ID) begin
        out_byte   = JEDEC_ID[23:16];
        out_active = 1'b1;
      end else if (opcode == OP_READ_STATUS) begin
        out_byte   = status();
        out_active = 1'b1;
      end
    end else if (number <= 4 && (opcode == OP_READ || opcode == OP_PAGE_PROGRAM ||
                                 opcode == OP_SECTOR_ERASE)) begin
      address = {address[15:0], in_byte};
      if (number == 4 && opcode == OP_READ) begin
        out_byte   = read_byte(address);
        out_active = 1'b1;
      end
    end else begin
      case (opcode)
        OP_JEDEC_ID:     out_byte = JEDEC_ID[8 * (2 - (number - 1) % 3) +: 8];
        OP_READ_STATUS:  out_byte = status();
        OP_READ:         out_byte = read_byte(address + 24'(number - 4));

        // the byte address wraps within the page, so the last 256 bytes are kept
        OP_PAGE_PROGRAM: begin
          page[(address[7:0] + data_bytes) % 256]         = in_byte;
          page_written[(address[7:0] + data_bytes) % 256] = 1'b1;
          data_bytes++;
        end

        default: ;
      endcase
    end
  endtask

  // output bits
  always @(negedge sck) if (cs_n === 1'b0 && out_active && !ignored) begin
    #(T_V);
    if (cs_n === 1'b0) begin
      driving = 1'b1;
      out_bit = out_byte[7 - bits % 8];
    end
  end

  // transfer end: program and erase start here
  always @(posedge cs_n) begin
    driving    = 1'b0;
    out_active = 1'b0;
    if (!ignored && bits > 0) finish_transfer();
    ignored = 1'b1;
  end

  task automatic finish_transfer();
    case (opcode)
      OP_WRITE_ENABLE, OP_WRITE_DISABLE:
        if (bits != 8)
          violation(R_CHIP_SELECT, $sformatf("chip select rose after %0d bits of opcode %h, needs 8",
                                             bits, opcode));
        else
          write_enable = opcode == OP_WRITE_ENABLE;

      OP_PAGE_PROGRAM:
        if (bits % 8 != 0 || bits < 40)
          violation(R_CHIP_SELECT, $sformatf("chip select rose after %0d bits of PAGE PROGRAM",
                                             bits));
        else if (!write_enable)
          violation(R_WRITE_ENABLE, "PAGE PROGRAM with the write enable latch clear");
        else begin
          // programming only clears bits
          for (int i = 0; i < 256; i++)
            if (page_written[i])
              stored[{address[SIZE_LOG2-1:8], 8'(i)}] |= ~page[i];
          programs++;
          start_busy(T_PP * TIME_SCALE);
        end

      OP_SECTOR_ERASE:
        if (bits != 32)
          violation(R_CHIP_SELECT, $sformatf("chip select rose after %0d bits of SECTOR ERASE, needs 32",
                                             bits));
        else if (!write_enable)
          violation(R_WRITE_ENABLE, "SECTOR ERASE with the write enable latch clear");
        else begin
          for (int i = 0; i < 4096; i++) stored[{address[SIZE_LOG2-1:12], 12'(i)}] = 8'h00;
          erases++;
          start_busy(T_SE * TIME_SCALE);
        end

      default:
        if (bits < 8)
          violation(R_CHIP_SELECT, $sformatf("chip select rose after %0d bits, inside the opcode",
                                             bits));
    endcase
  endtask

  task automatic start_busy(input real duration);
    busy_time = duration;
    busy      = 1'b1;
  endtask

  // the write enable latch clears when the operation ends
  always @(posedge busy) begin
    #(busy_time);
    busy         = 1'b0;
    write_enable = 1'b0;
  end

  final begin
    $display("FLASH: %0d programs, %0d erases, %0d violations", programs, erases, errors);
    for (int rule = 0; rule < RULES; rule++)
      if (rule_count[rule] > 0)
        $display("FLASH:   %s %0d", rule_name(rule), rule_count[rule]);
    if (errors > 0) begin
      $display("FAIL spi_flash_model: %0d violations", errors);
      // Icarus exits non-zero here; Verilator only prints, so a testbench must also look
      // at `errors` or the FAIL line.
      $fatal(1, "spi_flash_model: %0d violations", errors);
    end
  end

endmodule
