// Register bank
//
// Host writes to settings go out on the settings bus and into a block RAM mirror,
// and reads of settings come back from the mirror, so the read multiplexer only
// covers status and counters. After reset the bank walks the mirror once to load
// every reset value and holds the host off until it is done. A register read is
// decoded into select flags, which are registered before they pick the mirror word,
// a status word or a port, so a read answers three clocks after the request, as a
// block word does.
module regbank
  import pod_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // host side
  output logic                   bank_ready,
  input  logic                   reg_write,
  input  logic                   reg_read,
  input  logic [15:0]            reg_address,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   block_read,
  input  logic [7:0]             block_space,
  input  logic [32:0]            block_address,
  output logic                   block_valid,
  output logic [31:0]            block_data,

  // settings bus
  output logic                   set_write,
  output logic [15:0]            set_address,
  output logic [31:0]            set_data,

  // CONTROL pulses
  output logic                   release_stop,
  output logic                   set_stop,
  output logic                   arm,
  output logic                   disarm,
  output logic [PORTS-1:0]       flush,
  output logic                   trace_stop,
  output logic                   trace_restart,

  // status, already in clk_core
  input  logic                   stop_latched,
  input  logic                   armed,
  input  logic [1:0]             active_step,
  input  logic                   stop_ack,
  input  logic [PORTS-1:0]       port_locked,
  input  logic [PORTS-1:0]       port_live,
  input  logic [PORTS-1:0]       port_held_out,
  input  logic [31:0]            log_count,
  input  logic [31:0]            break_count,
  input  logic [31:0]            late_count,
  input  logic [31:0]            deadline_count,
  input  logic [31:0]            drop_count,
  input  logic [CYCLE_W-1:0]     released_cycle,
  input  logic                   capture_waiting,
  input  logic                   capture_frozen,
  input  logic [CYCLE_W-1:0]     capture_end_cycle,
  input  logic [31:0]            trace_status,
  input  logic [31:0]            trace_stored,

  // port reads (registers, history, histograms), answered by the addressed port
  output logic                   port_read,
  output logic [1:0]             port_read_space,
  output logic [1:0]             port_read_port,
  output logic [13:0]            port_read_address,
  input  logic                   port_reply_valid,
  input  logic [31:0]            port_reply_data,

  // trace ring, block space 9
  output logic                   trace_read,
  output logic [32:0]            trace_read_address,
  input  logic                   trace_read_valid,
  input  logic [31:0]            trace_read_data,

  // status from other clocks
  input  logic                   pll0_lock,
  input  logic                   pll1_lock,
  input  logic                   usb_order_fault,

  // flash master
  input  logic [31:0]            flash_control,
  input  logic [31:0]            flash_data,
  input  logic                   flash_busy,

  // breakpoint log read port, data two clocks after the address
  output logic                   log_read,
  output logic [9:0]             log_address,
  input  logic [31:0]            log_data
);

  localparam logic [15:0] A_ID            = 16'h0000;
  localparam logic [15:0] A_VERSION       = 16'h0001;
  localparam logic [15:0] A_CONTROL       = 16'h0002;
  localparam logic [15:0] A_STATUS        = 16'h0003;
  localparam logic [15:0] A_SETTLE        = 16'h0006;
  localparam logic [15:0] A_LOG_COUNT     = 16'h0008;
  localparam logic [15:0] A_BREAK_COUNT   = 16'h0009;
  localparam logic [15:0] A_RELEASED_LOW  = 16'h000A;
  localparam logic [15:0] A_RELEASED_HIGH = 16'h000B;
  localparam logic [15:0] A_LATE_COUNT    = 16'h000C;
  localparam logic [15:0] A_DEADLINES     = 16'h000D;
  localparam logic [15:0] A_SEQ_DROPS     = 16'h000E;
  localparam logic [15:0] A_FLASH_CONTROL = 16'h0020;
  localparam logic [15:0] A_FLASH_DATA    = 16'h0021;
  localparam logic [15:0] A_CAPTURE       = 16'h0030;
  localparam logic [15:0] A_END_LOW       = 16'h0031;
  localparam logic [15:0] A_END_HIGH      = 16'h0032;
  localparam logic [15:0] A_TRACE_STATUS  = 16'h0033;
  localparam logic [15:0] A_TRACE_STORED  = 16'h0034;

  localparam logic [31:0] ID_VALUE      = 32'h42504F44;
  localparam logic [31:0] VERSION_VALUE = 32'h00020005;

  localparam int LOG_WORDS       = 1024;
  localparam int HISTORY_WORDS   = 2048 * 5;
  localparam int HISTOGRAM_WORDS = 1024;

  // address map
  function automatic logic is_port_block(input logic [7:0] block);
    return block >= 8'd1 && block <= 8'(PORTS);
  endfunction

  function automatic logic is_mirrored(input logic [15:0] address);
    if (address[15:8] == 8'd0)
      return (address[7:0] >= 8'h04 && address[7:0] <= 8'h07) ||
             (address[7:0] >= 8'h10 && address[7:0] <= 8'h1F);
    return is_port_block(address[15:8]) &&
           ((address[7:0] >= 8'h08 && address[7:0] <= 8'h0C) ||
            (address[7:0] >= 8'h10 && address[7:0] <= 8'h8F) ||
            address[7:4] == 4'hA);
  endfunction

  // port words answered by the port itself
  function automatic logic is_port_word(input logic [15:0] address);
    return is_port_block(address[15:8]) &&
           (address[7:0] < 8'h08 || (address[7:0] >= 8'h90 && address[7:0] <= 8'h9C));
  endfunction

  function automatic logic is_flash(input logic [15:0] address);
    return address == A_FLASH_CONTROL || address == A_FLASH_DATA;
  endfunction

  // Globals use row 0 and port p row p + 1, each row 128 words from offset 0x10.
  // A port row is full, so the trace and histogram words 0x08 to 0x0C of port p
  // live in row 0 at 0x40 + 8p, and its words 0xA0 to 0xAF in row 5 at 16p.
  function automatic logic [9:0] mirror_index(input logic [7:0] block, input logic [7:0] offset);
    if (block == 8'd0) return {3'd0, offset[6:0]};
    if (offset < 8'h10) return {3'd0, 7'h40 + {block[3:0] - 4'd1, 3'd0} + offset[6:0] - 7'h08};
    if (offset[7:4] == 4'hA) return {3'd5, 1'b0, block[1:0] - 2'd1, offset[3:0]};
    return {block[2:0], offset[6:0] - 7'h10};
  endfunction

  // bits a register holds; the rest read as zero
  function automatic logic [31:0] defined_bits(input logic [15:0] address);
    logic [7:0] offset;
    offset = address[7:0];
    if (address[15:8] == 8'd0) begin
      case (offset)
        8'h04:   return 32'h0000_0003;
        8'h05:   return 32'h0000_FF07;
        8'h20:   return 32'h0000_0007;
        8'h21:   return 32'hFFFF_FFFF;
        default:
          if (offset >= 8'h10 && offset <= 8'h1F)
            case (offset[1:0])
              2'd1:    return 32'h0000_000F;
              2'd2:    return 32'h0000_FFFF;
              2'd3:    return 32'h00FF_FFFF;
              default: return 32'hFFFF_FFFF;
            endcase
          else
            return 32'hFFFF_FFFF;
      endcase
    end
    case (offset)
      8'h08:   return 32'h0000_FF1F;
      8'h09:   return 32'h0000_FFFF;
      8'h0A:   return 32'h03FF_FFFF;
      8'h0B:   return 32'h0000_7F3F;
      8'h0C:   return 32'h0000_0007;
      default: ;
    endcase
    if (offset < 8'h50 || offset[7:3] == 5'b10100)
      return offset[0] ? 32'h0000_00FF : 32'hFFFF_FFFF;
    if (offset[7:3] == 5'b10101)
      return 32'hFFFF_FFFF;
    if (offset < 8'h70)
      return 32'hFFFF_FFFF;
    case (offset[1:0])
      2'd0:    return 32'h0000_0FFF;
      2'd1:    return 32'h0003_FFFF;
      2'd2:    return 32'h0000_FFFF;
      default: return 32'h01FF_FFFF;
    endcase
  endfunction

  // mirror reset walk
  logic [10:0] init_count;
  logic        init_busy;

  assign init_busy  = !init_count[10];
  assign bank_ready = !init_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)         init_count <= '0;
    else if (init_busy) init_count <= init_count + 1'b1;

  // mirror memory
  logic [31:0] mirror [1024];
  logic        mirror_write;
  logic [9:0]  mirror_write_index;
  logic [31:0] mirror_write_data;
  logic [31:0] mirror_q;
  logic [31:0] write_value;

  assign write_value = reg_wdata & defined_bits(reg_address);

  always_comb begin
    if (init_busy) begin
      mirror_write       = 1'b1;
      mirror_write_index = init_count[9:0];
      mirror_write_data  = init_count[9:0] == mirror_index(A_SETTLE[15:8], A_SETTLE[7:0]) ? 32'(SETTLE_DEFAULT) : 32'd0;
    end else begin
      mirror_write       = reg_write && is_mirrored(reg_address);
      mirror_write_index = mirror_index(reg_address[15:8], reg_address[7:0]);
      mirror_write_data  = write_value;
    end
  end

  always_ff @(posedge clk)
    if (mirror_write) mirror[mirror_write_index] <= mirror_write_data;

  // read decode
  // A read is decoded into flags in the clock of the request and selects from the
  // registered flags in the next, because the decode and the selects it drives are
  // spread over the die. Writes are still decoded and taken in one clock.
  typedef enum int {
    S_ID, S_VERSION, S_STATUS, S_LOG_COUNT, S_BREAK_COUNT, S_RELEASED_LOW, S_RELEASED_HIGH,
    S_LATE_COUNT, S_DEADLINES, S_SEQ_DROPS, S_FLASH_CONTROL, S_FLASH_DATA, S_CAPTURE,
    S_END_LOW, S_END_HIGH, S_TRACE_STATUS, S_TRACE_STORED, STATUS_REGISTERS
  } status_register;

  logic [STATUS_REGISTERS-1:0] status_decode;

  always_comb begin
    status_decode = '0;
    case (reg_address)
      A_ID:            status_decode[S_ID]            = 1'b1;
      A_VERSION:       status_decode[S_VERSION]       = 1'b1;
      A_STATUS:        status_decode[S_STATUS]        = 1'b1;
      A_LOG_COUNT:     status_decode[S_LOG_COUNT]     = 1'b1;
      A_BREAK_COUNT:   status_decode[S_BREAK_COUNT]   = 1'b1;
      A_RELEASED_LOW:  status_decode[S_RELEASED_LOW]  = 1'b1;
      A_RELEASED_HIGH: status_decode[S_RELEASED_HIGH] = 1'b1;
      A_LATE_COUNT:    status_decode[S_LATE_COUNT]    = 1'b1;
      A_DEADLINES:     status_decode[S_DEADLINES]     = 1'b1;
      A_SEQ_DROPS:     status_decode[S_SEQ_DROPS]     = 1'b1;
      A_FLASH_CONTROL: status_decode[S_FLASH_CONTROL] = 1'b1;
      A_FLASH_DATA:    status_decode[S_FLASH_DATA]    = 1'b1;
      A_CAPTURE:       status_decode[S_CAPTURE]       = 1'b1;
      A_END_LOW:       status_decode[S_END_LOW]       = 1'b1;
      A_END_HIGH:      status_decode[S_END_HIGH]      = 1'b1;
      A_TRACE_STATUS:  status_decode[S_TRACE_STATUS]  = 1'b1;
      A_TRACE_STORED:  status_decode[S_TRACE_STORED]  = 1'b1;
      default: ;
    endcase
  end

  logic                        read_1;
  logic                        port_word_1;
  logic                        from_mirror_1;
  logic [STATUS_REGISTERS-1:0] status_select_1;
  logic [9:0]                  mirror_index_1;
  logic [9:0]                  port_address_1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_1          <= 1'b0;
      port_word_1     <= 1'b0;
      from_mirror_1   <= 1'b0;
      status_select_1 <= '0;
    end else begin
      read_1          <= reg_read;
      port_word_1     <= is_port_word(reg_address);
      from_mirror_1   <= is_mirrored(reg_address);
      status_select_1 <= status_decode;
    end

  always_ff @(posedge clk) begin
    mirror_index_1 <= mirror_index(reg_address[15:8], reg_address[7:0]);
    port_address_1 <= reg_address[9:0];
  end

  always_ff @(posedge clk)
    mirror_q <= mirror[mirror_index_1];

  // settings bus and CONTROL pulses
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      set_write    <= 1'b0;
      set_address  <= '0;
      set_data     <= '0;
      release_stop <= 1'b0;
      set_stop     <= 1'b0;
      arm          <= 1'b0;
      disarm       <= 1'b0;
      flush        <= '0;
      trace_stop    <= 1'b0;
      trace_restart <= 1'b0;
    end else begin
      set_write   <= reg_write && (is_mirrored(reg_address) || is_flash(reg_address));
      set_address <= reg_address;
      if (reg_write) set_data <= write_value;

      release_stop <= reg_write && reg_address == A_CONTROL && reg_wdata[0];
      set_stop     <= reg_write && reg_address == A_CONTROL && reg_wdata[1];
      arm          <= reg_write && reg_address == A_CONTROL && reg_wdata[2];
      disarm       <= reg_write && reg_address == A_CONTROL && reg_wdata[3];
      flush        <= reg_write && reg_address == A_CONTROL ? reg_wdata[8 +: PORTS] : '0;
      trace_stop    <= reg_write && reg_address == A_CONTROL && reg_wdata[4];
      trace_restart <= reg_write && reg_address == A_CONTROL && reg_wdata[5];
    end

  // status from other clocks
  logic pll0_lock_sync;
  logic pll1_lock_sync;
  logic usb_fault_sync;

  sync_bit pll0_sync  (.clk(clk), .rst_n(rst_n), .d(pll0_lock),       .q(pll0_lock_sync));
  sync_bit pll1_sync  (.clk(clk), .rst_n(rst_n), .d(pll1_lock),       .q(pll1_lock_sync));
  sync_bit fault_sync (.clk(clk), .rst_n(rst_n), .d(usb_order_fault), .q(usb_fault_sync));

  // status and counter multiplexer
  logic [31:0] status_word;
  logic [31:0] status_value;
  logic [7:0]  released_high;
  logic [7:0]  end_high;

  always_comb begin
    status_word = '0;
    status_word[0]     = stop_latched;
    status_word[1]     = armed;
    status_word[3:2]   = active_step;
    status_word[4]     = stop_ack;
    status_word[11:8]  = port_locked;
    status_word[15:12] = port_live;
    status_word[19:16] = port_held_out;
    status_word[20]    = pll0_lock_sync;
    status_word[21]    = pll1_lock_sync;
    status_word[22]    = usb_fault_sync;
  end

  logic [STATUS_REGISTERS-1:0][31:0] status_input;

  assign status_input[S_ID]            = ID_VALUE;
  assign status_input[S_VERSION]       = VERSION_VALUE;
  assign status_input[S_STATUS]        = status_word;
  assign status_input[S_LOG_COUNT]     = log_count;
  assign status_input[S_BREAK_COUNT]   = break_count;
  assign status_input[S_RELEASED_LOW]  = released_cycle[31:0];
  assign status_input[S_RELEASED_HIGH] = {24'd0, released_high};
  assign status_input[S_LATE_COUNT]    = late_count;
  assign status_input[S_DEADLINES]     = deadline_count;
  assign status_input[S_SEQ_DROPS]     = drop_count;
  assign status_input[S_FLASH_CONTROL] = flash_control;
  assign status_input[S_FLASH_DATA]    = flash_data;
  assign status_input[S_CAPTURE]       = {30'd0, capture_frozen, capture_waiting};
  assign status_input[S_END_LOW]       = capture_end_cycle[31:0];
  assign status_input[S_END_HIGH]      = {24'd0, end_high};
  assign status_input[S_TRACE_STATUS]  = trace_status;
  assign status_input[S_TRACE_STORED]  = trace_stored;

  // one-hot AND-OR
  always_comb begin
    status_value = '0;
    for (int k = 0; k < STATUS_REGISTERS; k++)
      status_value |= {32{status_select_1[k]}} & status_input[k];
  end

  // Reading RELEASED_LOW keeps the top byte of the same sample for RELEASED_HIGH,
  // so the host reads a consistent 40-bit cycle as low word then high word.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      released_high <= '0;
    else if (read_1 && status_select_1[S_RELEASED_LOW])
      released_high <= released_cycle[39:32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      end_high <= '0;
    else if (read_1 && status_select_1[S_END_LOW])
      end_high <= capture_end_cycle[39:32];

  // read pipeline
  logic        read_2;
  logic        from_mirror_2;
  logic [31:0] status_2;

  logic port_word_wait;
  logic port_block_wait;
  logic reply_valid;
  logic [31:0] reply_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_2        <= 1'b0;
      from_mirror_2 <= 1'b0;
      status_2      <= '0;
      reg_rdata     <= '0;
    end else begin
      read_2        <= read_1 && !port_word_1;
      from_mirror_2 <= from_mirror_1;
      status_2      <= status_value;
      if (read_2)
        reg_rdata <= from_mirror_2 ? mirror_q : status_2;
      else if (port_word_wait && reply_valid)
        reg_rdata <= reply_data;
    end

  // write completion; a FLASH_DATA write completes when its transfer has ended
  // The flash master registers its bus decode, so flash_busy rises two clocks after
  // set_write, and the bank does not look at it before then.
  logic write_1;
  logic flash_wait;
  logic set_write_1;
  logic flash_done;

  assign flash_done = flash_wait && !set_write && !set_write_1 && !flash_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_1     <= 1'b0;
      flash_wait  <= 1'b0;
      set_write_1 <= 1'b0;
      reg_ack     <= 1'b0;
    end else begin
      write_1     <= reg_write && reg_address != A_FLASH_DATA;
      set_write_1 <= set_write;
      if (reg_write && reg_address == A_FLASH_DATA) flash_wait <= 1'b1;
      else if (flash_done)                          flash_wait <= 1'b0;
      reg_ack <= read_2 || write_1 || flash_done || (port_word_wait && reply_valid);
    end

  // block reads: the log in two clocks, port spaces when the port answers, the trace
  // when its readout has the word
  logic       log_in_range;
  logic       history_read;
  logic       histogram_read;
  logic       zero_read;
  logic [1:0] zero_stage;
  logic [1:0] log_stage;
  logic       trace_wait;

  assign log_in_range   = block_space == 8'd0 && block_address < 33'(LOG_WORDS);
  assign log_read       = block_read && log_in_range;
  assign log_address    = block_address[9:0];
  assign history_read   = block_read && block_space >= 8'd1 && block_space <= 8'd4 &&
                          block_address < 33'(HISTORY_WORDS);
  assign histogram_read = block_read && block_space >= 8'd5 && block_space <= 8'd8 &&
                          block_address < 33'(HISTOGRAM_WORDS);
  assign zero_read      = block_read && !log_in_range && !history_read && !histogram_read &&
                          block_space != 8'd9;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      port_read          <= 1'b0;
      port_read_space    <= '0;
      port_read_port     <= '0;
      port_read_address  <= '0;
      port_word_wait     <= 1'b0;
      port_block_wait    <= 1'b0;
      reply_valid        <= 1'b0;
      reply_data         <= '0;
      trace_read         <= 1'b0;
      trace_read_address <= '0;
      trace_wait         <= 1'b0;
    end else begin
      reply_valid <= port_reply_valid;
      reply_data  <= port_reply_data;

      port_read <= (read_1 && port_word_1) || history_read || histogram_read;
      if (read_1) begin
        port_read_space   <= 2'd0;
        port_read_port    <= port_address_1[9:8] - 2'd1;
        port_read_address <= {6'd0, port_address_1[7:0]};
      end else if (block_read) begin
        port_read_space   <= histogram_read ? 2'd2 : 2'd1;
        port_read_port    <= histogram_read ? 2'(block_space - 8'd5) : 2'(block_space - 8'd1);
        port_read_address <= block_address[13:0];
      end

      if (read_1 && port_word_1) port_word_wait <= 1'b1;
      else if (reply_valid)      port_word_wait <= 1'b0;

      if (history_read || histogram_read) port_block_wait <= 1'b1;
      else if (reply_valid)               port_block_wait <= 1'b0;

      trace_read         <= block_read && block_space == 8'd9;
      trace_read_address <= block_address;
      if (block_read && block_space == 8'd9) trace_wait <= 1'b1;
      else if (trace_read_valid)               trace_wait <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      zero_stage  <= '0;
      log_stage   <= '0;
      block_valid <= 1'b0;
      block_data  <= '0;
    end else begin
      zero_stage  <= {zero_stage[0], zero_read};
      log_stage   <= {log_stage[0], log_read};
      block_valid <= zero_stage[1] || log_stage[1] || (port_block_wait && reply_valid) ||
                     (trace_wait && trace_read_valid);
      if (log_stage[1])
        block_data <= log_data;
      else if (port_block_wait && reply_valid)
        block_data <= reply_data;
      else if (trace_wait && trace_read_valid)
        block_data <= trace_read_data;
      else
        block_data <= '0;
    end

endmodule
