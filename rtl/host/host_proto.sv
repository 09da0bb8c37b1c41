// Host packet parser and response builder
//
// Runs in clk_core between the two byte FIFOs. It takes one command at a time:
// opcode, operands, then the register or block access, and it does not read the
// next opcode until the whole response has been queued, so answers come back in
// order. A block read keeps one word in the byte serializer and up to two fetched
// ahead, and a fetch is decided from registers alone, never from the response FIFO.
module host_proto (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [7:0]  rx_data,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,

  input  logic        bank_ready,
  output logic        reg_write,
  output logic        reg_read,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,

  output logic        block_read,
  output logic [7:0]  block_space,
  output logic [32:0] block_address,
  input  logic        block_valid,
  input  logic [31:0] block_data
);

  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ  = 8'h02;
  localparam logic [7:0] OP_BLOCK = 8'h03;
  localparam logic [7:0] OP_NOP   = 8'h04;
  localparam logic [7:0] REPLY    = 8'h80;
  localparam logic [7:0] UNKNOWN  = 8'hFF;

  typedef enum logic [2:0] {
    TAKE_OPCODE, TAKE_OPERANDS, ACCESS, WAIT_ACK, REPLY_BYTES, STREAM
  } proto_state;

  proto_state state;

  logic [7:0]  opcode;
  logic [55:0] operands;
  logic [2:0]  operands_left;

  // reply shift register, low byte goes first
  logic [39:0] reply;
  logic [2:0]  reply_left;

  // block read
  logic [16:0] words_to_fetch;
  logic [16:0] words_to_send;
  logic        fetch_busy;
  logic [31:0] ahead_word [2];
  logic [1:0]  ahead_valid;
  logic [31:0] out_word;
  logic        out_valid;
  logic [1:0]  out_byte;
  logic        out_last_byte;
  logic        out_take;

  function automatic logic [2:0] operand_count(input logic [7:0] code);
    case (code)
      OP_WRITE: return 3'd6;
      OP_READ:  return 3'd2;
      OP_BLOCK: return 3'd7;
      default:  return 3'd0;
    endcase
  endfunction

  function automatic logic known(input logic [7:0] code);
    return code == OP_WRITE || code == OP_READ || code == OP_BLOCK || code == OP_NOP;
  endfunction

  assign rx_ready = (state == TAKE_OPCODE && bank_ready) || state == TAKE_OPERANDS;

  assign reg_address = operands[15:0];
  assign reg_wdata   = operands[47:16];
  assign block_space = operands[7:0];

  // byte output
  assign out_last_byte = out_byte == 2'd3;
  assign out_take      = state == STREAM && out_valid && tx_ready;

  always_comb begin
    if (state == REPLY_BYTES) begin
      tx_valid = 1'b1;
      tx_data  = reply[7:0];
    end else begin
      tx_valid = state == STREAM && out_valid;
      tx_data  = out_word[8*out_byte +: 8];
    end
  end

  // One fetch is in flight at a time, because the bank serves one block word at a time.
  // The next one goes out in the clock the answer arrives if no other word is waiting,
  // so the words ahead and in flight never pass two. Leaving the serializer's move out of
  // the test keeps the response FIFO's ready off the fetch and the 33-bit address.
  logic ahead_moves;
  logic fetch;

  assign ahead_moves = ahead_valid[0] && (!out_valid || (out_take && out_last_byte));
  assign fetch       = state == STREAM && words_to_fetch != 0 && !ahead_valid[1] &&
                       (fetch_busy ? block_valid && !ahead_valid[0] : 1'b1);
  assign block_read  = fetch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= TAKE_OPCODE;
      opcode         <= '0;
      operands       <= '0;
      operands_left  <= '0;
      reply          <= '0;
      reply_left     <= '0;
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      block_address  <= '0;
      words_to_fetch <= '0;
      words_to_send  <= '0;
      fetch_busy     <= 1'b0;
      ahead_word[0]  <= '0;
      ahead_word[1]  <= '0;
      ahead_valid    <= '0;
      out_word       <= '0;
      out_valid      <= 1'b0;
      out_byte       <= '0;
    end else begin
      reg_write <= 1'b0;
      reg_read  <= 1'b0;

      case (state)
        TAKE_OPCODE:
          if (rx_valid && bank_ready) begin
            opcode        <= rx_data;
            operands_left <= operand_count(rx_data);
            if (!known(rx_data)) begin
              reply      <= {32'd0, UNKNOWN};
              reply_left <= 3'd1;
              state      <= REPLY_BYTES;
            end else if (rx_data == OP_NOP) begin
              reply      <= {32'd0, OP_NOP | REPLY};
              reply_left <= 3'd1;
              state      <= REPLY_BYTES;
            end else begin
              state <= TAKE_OPERANDS;
            end
          end

        TAKE_OPERANDS:
          if (rx_valid) begin
            operands      <= {rx_data, operands[55:8]};
            operands_left <= operands_left - 1'b1;
            if (operands_left == 3'd1) state <= ACCESS;
          end

        // Operands shift in from the top, so a command with fewer than seven operand
        // bytes is moved down to bit 0 here.
        ACCESS: begin
          case (opcode)
            OP_WRITE: begin
              operands  <= {8'd0, operands[55:8]};
              reg_write <= 1'b1;
              state     <= WAIT_ACK;
            end
            OP_READ: begin
              operands <= {40'd0, operands[55:40]};
              reg_read <= 1'b1;
              state    <= WAIT_ACK;
            end
            default: begin
              block_address  <= {1'b0, operands[39:8]};
              words_to_fetch <= operands[55:40] == 16'd0 ? 17'h10000 : {1'b0, operands[55:40]};
              words_to_send  <= operands[55:40] == 16'd0 ? 17'h10000 : {1'b0, operands[55:40]};
              reply          <= {32'd0, OP_BLOCK | REPLY};
              reply_left     <= 3'd1;
              state          <= REPLY_BYTES;
            end
          endcase
        end

        WAIT_ACK:
          if (reg_ack) begin
            reply      <= opcode == OP_READ ? {reg_rdata, OP_READ | REPLY} : {32'd0, OP_WRITE | REPLY};
            reply_left <= opcode == OP_READ ? 3'd5 : 3'd1;
            state      <= REPLY_BYTES;
          end

        REPLY_BYTES:
          if (tx_ready) begin
            reply      <= {8'd0, reply[39:8]};
            reply_left <= reply_left - 1'b1;
            if (reply_left == 3'd1) begin
              if (opcode == OP_BLOCK) state <= STREAM;
              else                    state <= TAKE_OPCODE;
            end
          end

        STREAM: begin
          if (block_valid) fetch_busy <= 1'b0;

          if (fetch) begin
            fetch_busy     <= 1'b1;
            block_address  <= block_address + 1'b1;
            words_to_fetch <= words_to_fetch - 1'b1;
          end

          // words ahead, the first moving to the serializer
          if (ahead_moves) begin
            ahead_word[0] <= ahead_word[1];
            ahead_valid   <= {1'b0, ahead_valid[1]};
          end

          if (block_valid) begin
            if (ahead_valid[0] && !ahead_moves) begin
              ahead_word[1]  <= block_data;
              ahead_valid[1] <= 1'b1;
            end else begin
              ahead_word[0]  <= block_data;
              ahead_valid[0] <= 1'b1;
            end
          end

          if (out_take) out_byte <= out_byte + 1'b1;

          if (ahead_moves) begin
            out_word  <= ahead_word[0];
            out_valid <= 1'b1;
            out_byte  <= '0;
          end else if (out_take && out_last_byte) begin
            out_valid <= 1'b0;
          end

          if (out_take && out_last_byte) begin
            words_to_send <= words_to_send - 1'b1;
            if (words_to_send == 17'd1) state <= TAKE_OPCODE;
          end
        end

        default: state <= TAKE_OPCODE;
      endcase
    end

endmodule
