// CRC-16/CCITT-FALSE step over WIDTH data bits, most significant bit first
//
// Every output bit is the XOR of some of the state and data bits. The terms of each
// bit are found at elaboration and XORed in kept groups of four, two levels deep, so
// up to 64 terms map into three LUT levels. Left to itself, synthesis shares partial
// sums between the output bits and, in the full device, builds chains of eight or
// nine LUTs.
module crc16
  import pod_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  localparam int TERMS = 16 + WIDTH;

  function automatic logic [15:0] step(input logic [15:0] crc, input logic [WIDTH-1:0] bits);
    for (int i = WIDTH - 1; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? CRC_POLY : 16'h0000);
    return crc;
  endfunction

  // terms of one output bit, state bits first and then data bits
  function automatic logic [TERMS-1:0] terms_of(input logic [3:0] output_bit);
    logic [TERMS-1:0] unit;
    logic [15:0]      response;
    logic [TERMS-1:0] mask;

    for (int t = 0; t < TERMS; t++) begin
      unit     = TERMS'(1) << t;
      response = step(unit[15:0], unit[TERMS-1:16]);
      mask[t]  = response[output_bit];
    end
    return mask;
  endfunction

  function automatic int count_of(input logic [TERMS-1:0] mask);
    int count = 0;
    for (int t = 0; t < TERMS; t++)
      if (mask[t]) count++;
    return count;
  endfunction

  function automatic int position_of(input logic [TERMS-1:0] mask, input int rank);
    int seen = 0;
    for (int t = 0; t < TERMS; t++)
      if (mask[t]) begin
        if (seen == rank) return t;
        seen++;
      end
    return 0;
  endfunction

  logic [TERMS-1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar out = 0; out < 16; out++) begin : output_bits
    localparam logic [TERMS-1:0] MASK = terms_of(4'(out));
    localparam int COUNT  = count_of(MASK);
    localparam int FIRST  = (COUNT + 3) / 4;
    localparam int SECOND = (FIRST + 3) / 4;

    logic [4 * FIRST - 1:0]  picked;
    logic [4 * SECOND - 1:0] first_wide;

    (* keep *) logic [FIRST - 1:0]  first;
    (* keep *) logic [SECOND - 1:0] second;

    for (genvar k = 0; k < 4 * FIRST; k++) begin : pick
      if (k < COUNT) begin : term
        // a parameter, so every simulator folds the search at elaboration
        localparam int POSITION = position_of(MASK, k);
        assign picked[k] = inputs[POSITION];
      end else begin : pad
        assign picked[k] = 1'b0;
      end
    end

    for (genvar g = 0; g < FIRST; g++) begin : first_level
      assign first[g] = ^picked[4 * g +: 4];
    end

    assign first_wide = (4 * SECOND)'(first);

    for (genvar g = 0; g < SECOND; g++) begin : second_level
      assign second[g] = ^first_wide[4 * g +: 4];
    end

    assign crc_out[out] = ^second;
  end

endmodule
