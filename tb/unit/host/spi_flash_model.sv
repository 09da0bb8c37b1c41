// SPI NOR flash, mode 0, answering only the JEDEC ID command
`timescale 1ns/1ps
module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID = 24'h1840EF
) (
  input  logic cs_n,
  input  logic sck,
  input  logic mosi,
  output logic miso
);

  logic [7:0]  command;
  int          bits;
  logic [23:0] reply;
  logic        replying;

  initial miso = 1'b1;

  always @(negedge cs_n) begin
    bits     = 0;
    command  = 8'h00;
    replying = 1'b0;
    miso     = 1'b1;
  end

  always @(posedge cs_n) miso = 1'b1;

  always @(posedge sck) if (!cs_n) begin
    if (bits < 8) command = {command[6:0], mosi};
    bits++;
    if (bits == 8 && command == 8'h9F) begin
      replying = 1'b1;
      reply    = JEDEC_ID;
    end
  end

  // ID bytes go out low byte first, each MSB first, after the falling edge
  always @(negedge sck) if (!cs_n && replying) begin
    #5;
    miso  = reply[7 - ((bits - 8) % 8) + 8 * ((bits - 8) / 8)];
  end

endmodule
