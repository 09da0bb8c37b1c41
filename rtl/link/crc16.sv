// CRC-16/CCITT-FALSE step over WIDTH data bits, most significant bit first
module crc16
  import pod_pkg::*;
#(
  parameter int WIDTH = 32
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  function automatic logic [15:0] step(input logic [15:0] crc, input logic [WIDTH-1:0] bits);
    for (int i = WIDTH - 1; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ bits[i]) ? CRC_POLY : 16'h0000);
    return crc;
  endfunction

  assign crc_out = step(crc_in, data);

endmodule
