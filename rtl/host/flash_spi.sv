// SPI master for the configuration flash
//
// FLASH_CONTROL holds the chip select and a transfer length of one to four bytes.
// A write to FLASH_DATA shifts that many bytes out, low byte first and each byte
// MSB first, in SPI mode 0 at a quarter of the core clock, and keeps the bytes
// shifted in for the next read. The serial clock reaches the CCLK ball through
// USRMCLK, because CCLK is not a user I/O.
module flash_spi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        set_write,
  input  logic [15:0] set_address,
  input  logic [31:0] set_data,

  output logic [31:0] flash_control,
  output logic [31:0] flash_data,
  output logic        flash_busy,

  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_io,
  output logic        flash_clk
);

  localparam logic [15:0] A_FLASH_CONTROL = 16'h0020;
  localparam logic [15:0] A_FLASH_DATA    = 16'h0021;

  logic        select = 1'b0;
  logic [1:0]  length;
  logic [31:0] send_bytes;
  logic [31:0] received;
  logic [6:0]  in_byte;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [1:0]  byte_index;
  logic        sck_q  = 1'b0;
  logic        mosi_q = 1'b0;
  logic        miso;

  assign flash_control = {23'd0, flash_busy, 5'd0, length, select};
  assign flash_data    = received;

  // bus decode
  // The decode is registered before it enables anything, because the enables sit
  // beside the register bank's read multiplexer while the decode shares logic with
  // the global settings. A write therefore takes effect one clock later than a
  // global setting, which the bank allows for before it looks at flash_busy.
  logic        control_write;
  logic        data_write;
  logic [31:0] write_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control_write <= 1'b0;
      data_write    <= 1'b0;
    end else begin
      control_write <= set_write && set_address == A_FLASH_CONTROL;
      data_write    <= set_write && set_address == A_FLASH_DATA;
    end

  always_ff @(posedge clk)
    write_data <= set_data;

  // Phases 0 and 1 hold SCK low with the bit on MOSI, phases 2 and 3 hold it high.
  // MISO is taken at the end of phase 3, just before SCK falls again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      select     <= 1'b0;
      length     <= '0;
      send_bytes <= '0;
      received   <= '0;
      in_byte    <= '0;
      phase      <= '0;
      bit_index  <= '0;
      byte_index <= '0;
      flash_busy <= 1'b0;
      sck_q      <= 1'b0;
      mosi_q     <= 1'b0;
    end else begin
      if (control_write) begin
        select <= write_data[0];
        length <= write_data[2:1];
      end

      if (!flash_busy) begin
        if (data_write) begin
          send_bytes <= write_data;
          received   <= '0;
          flash_busy <= 1'b1;
          phase      <= '0;
          bit_index  <= 3'd7;
          byte_index <= '0;
          mosi_q     <= write_data[7];
        end
      end else begin
        phase <= phase + 1'b1;
        case (phase)
          2'd1: sck_q <= 1'b1;
          2'd3: begin
            sck_q   <= 1'b0;
            in_byte <= {in_byte[5:0], miso};
            if (bit_index == 3'd0) begin
              received[{byte_index, 3'd0} +: 8] <= {in_byte, miso};
              if (byte_index == length) begin
                flash_busy <= 1'b0;
              end else begin
                byte_index <= byte_index + 1'b1;
                mosi_q     <= send_bytes[{byte_index + 2'd1, 3'd7}];
              end
            end else begin
              mosi_q <= send_bytes[{byte_index, bit_index - 3'd1}];
            end
            bit_index <= bit_index - 1'b1;
          end
          default: ;
        endcase
      end
    end

  assign flash_cs_n = ~select;
  assign flash_clk  = sck_q;

  // pin buffers
  //
  // Every ball of the bus has its own buffer. A bit of an inout port driven
  // straight by a register with an asynchronous reset stops synthesis in abc9, and
  // MISO without a buffer would come out as an output that the pod drives.
  BB mosi_pad (.I(mosi_q), .T(1'b0), .O(),     .B(flash_io[0]));
  BB miso_pad (.I(1'b0),   .T(1'b1), .O(miso), .B(flash_io[1]));
  BB wp_pad   (.I(1'b1),   .T(1'b0), .O(),     .B(flash_io[2]));
  BB hold_pad (.I(1'b1),   .T(1'b0), .O(),     .B(flash_io[3]));

`ifdef SYNTHESIS
  USRMCLK cclk (.USRMCLKI(sck_q), .USRMCLKTS(1'b0));
`endif

endmodule
