// FT232H synchronous FIFO port
//
// Every FT232H pin goes through a register in its I/O cell, so each decision reaches
// the pins one clock after it is made and every status pin is seen one clock late.
// Received bytes are taken whenever RD# and RXF# were both low at an edge, with
// space for the bytes still in flight kept in a four-entry skid buffer. Sent bytes
// stay in a four-entry replay buffer until the TXE# seen at the edge that took them
// shows they were accepted, and a refused byte is sent again. The bus stays in one
// direction while that direction has work, with one idle clock before we drive it
// and one before the FT232H does.
module usb_fifo (
  input  logic       usb_clk,
  input  logic       usb_rst_n,

  inout  wire  [7:0] usb_d,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output logic       usb_siwu_n,

  output logic       rx_valid,
  input  logic       rx_ready,
  output logic [7:0] rx_data,

  input  logic       tx_valid,
  output logic       tx_ready,
  input  logic [7:0] tx_data,

  output logic       order_fault
);

  // I/O cell registers
  //
  // The strobes and the bus enable start released. The reset is already low when
  // configuration ends, so it has no edge, and clk_usb runs only once PLL1 has locked.
  // A simulator that starts these at zero would hold WR# and OE# low together until
  // then, where the device already holds them at their set value.
  (* syn_useioff *) logic [7:0] din_q   = '0;
  (* syn_useioff *) logic [7:0] dout_q  = '0;
  (* syn_useioff *) logic [7:0] hiz_q   = '1;
  (* syn_useioff *) logic       rxf_n_q = 1'b1;
  (* syn_useioff *) logic       txe_n_q = 1'b1;
  (* syn_useioff *) logic       rd_n_q = 1'b1;
  (* syn_useioff *) logic       wr_n_q = 1'b1;
  (* syn_useioff *) logic       oe_n_q = 1'b1;

  logic [7:0] pad_in;
  logic [7:0] dout_next;
  logic       hiz_next;
  logic       rd_n_next;
  logic       wr_n_next;
  logic       oe_n_next;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      din_q   <= '0;
      rxf_n_q <= 1'b1;
      txe_n_q <= 1'b1;
    end else begin
      din_q   <= pad_in;
      rxf_n_q <= usb_rxf_n;
      txe_n_q <= usb_txe_n;
    end

  // Identical enables would be merged into one fabric flop, so keep them apart.
  for (genvar i = 0; i < 8; i++) begin : data_pin
    (* keep *)
    always_ff @(posedge usb_clk or negedge usb_rst_n)
      if (!usb_rst_n) hiz_q[i] <= 1'b1;
      else            hiz_q[i] <= hiz_next;

    (* keep *)
    always_ff @(posedge usb_clk or negedge usb_rst_n)
      if (!usb_rst_n) dout_q[i] <= 1'b0;
      else            dout_q[i] <= dout_next[i];

`ifdef SYNTHESIS
    BB pad (.I(dout_q[i]), .T(hiz_q[i]), .O(pad_in[i]), .B(usb_d[i]));
`else
    assign usb_d[i]  = hiz_q[i] ? 1'bz : dout_q[i];
    assign pad_in[i] = usb_d[i];
`endif
  end

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      rd_n_q <= 1'b1;
      wr_n_q <= 1'b1;
      oe_n_q <= 1'b1;
    end else begin
      rd_n_q <= rd_n_next;
      wr_n_q <= wr_n_next;
      oe_n_q <= oe_n_next;
    end

  assign usb_rd_n   = rd_n_q;
  assign usb_wr_n   = wr_n_q;
  assign usb_oe_n   = oe_n_q;
  assign usb_siwu_n = 1'b1;

  // An I/O cell register can only drive its pin, so the logic keeps its own copy
  // of what RD# and WR# hold now and held during the last clock.
  logic       read_now;
  logic       write_now;
  logic       read_prev;
  logic       write_prev;
  logic [2:0] sent_index;
  logic [2:0] sent_index_prev;

  (* keep *)
  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      read_now  <= 1'b0;
      write_now <= 1'b0;
    end else begin
      read_now  <= ~rd_n_next;
      write_now <= ~wr_n_next;
    end

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      read_prev       <= 1'b0;
      write_prev      <= 1'b0;
      sent_index_prev <= '0;
    end else begin
      read_prev       <= read_now;
      write_prev      <= write_now;
      sent_index_prev <= sent_index;
    end

  // receive skid buffer
  logic [7:0] skid [4];
  logic [2:0] skid_head;
  logic [2:0] skid_tail;
  logic [2:0] skid_count;
  logic       byte_taken;
  logic       credit;

  assign byte_taken = read_prev & ~rxf_n_q;
  assign skid_count = skid_tail - skid_head;
  assign rx_valid   = skid_count != 0;
  assign rx_data    = skid[skid_head[1:0]];

  // A byte asked for now lands two clocks later, behind the one landing now and the
  // one asked for in the current clock.
  assign credit = skid_count + 3'(byte_taken) + 3'(read_now) < 3'd4;

  always_ff @(posedge usb_clk)
    if (byte_taken) skid[skid_tail[1:0]] <= din_q;

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      skid_head <= '0;
      skid_tail <= '0;
    end else begin
      if (byte_taken)          skid_tail <= skid_tail + 1'b1;
      if (rx_valid && rx_ready) skid_head <= skid_head + 1'b1;
    end

  // transmit replay buffer
  logic [7:0] replay [4];
  logic [2:0] fill_index;
  logic [2:0] ack_index;
  logic [2:0] send_index;
  logic [2:0] send_base;
  logic       accepted;
  logic       refused;
  logic       out_of_order;
  logic       have_byte;
  logic       send;

  assign accepted     = write_prev & ~txe_n_q;
  assign refused      = write_prev & txe_n_q;
  assign out_of_order = accepted && sent_index_prev != ack_index;
  assign tx_ready     = fill_index - ack_index < 3'd4;

  // A refused byte is sent again from the oldest one not yet taken. A byte taken
  // out of order means TXE# rose for a single clock, which the FT232H should never
  // do; we then skip the byte it missed so the stream at least stays in order.
  always_comb
    if (out_of_order)  send_base = sent_index_prev + 1'b1;
    else if (refused)  send_base = ack_index;
    else               send_base = send_index;

  assign have_byte = send_base != fill_index;

  always_ff @(posedge usb_clk)
    if (tx_valid && tx_ready) replay[fill_index[1:0]] <= tx_data;

  // bus direction
  typedef enum logic [1:0] {BUS_IDLE, BUS_READ, BUS_TURN, BUS_WRITE} bus_state;
  bus_state state;
  bus_state state_next;

  logic want_read;
  logic want_write;

  assign want_read  = ~rxf_n_q & credit;
  assign want_write = have_byte & ~txe_n_q;

  always_comb begin
    state_next = state;
    case (state)
      BUS_IDLE:  if (want_write)                  state_next = BUS_WRITE;
                 else if (want_read)              state_next = BUS_READ;
      BUS_READ:  if (!want_read && want_write)    state_next = BUS_TURN;
      BUS_TURN:                                   state_next = BUS_WRITE;
      BUS_WRITE: if (!want_write && want_read)    state_next = BUS_IDLE;
      default:                                    state_next = BUS_IDLE;
    endcase
  end

  // OE# leads RD# by a clock, so RD# only falls while OE# is already low.
  assign send      = state_next == BUS_WRITE && want_write;
  assign oe_n_next = state_next != BUS_READ;
  assign rd_n_next = !(state == BUS_READ && state_next == BUS_READ && want_read);
  assign wr_n_next = !send;
  assign hiz_next  = state_next != BUS_WRITE;
  assign dout_next = replay[send_base[1:0]];

  always_ff @(posedge usb_clk or negedge usb_rst_n)
    if (!usb_rst_n) begin
      state       <= BUS_IDLE;
      fill_index  <= '0;
      ack_index   <= '0;
      send_index  <= '0;
      sent_index  <= '0;
      order_fault <= 1'b0;
    end else begin
      state <= state_next;

      if (tx_valid && tx_ready) fill_index <= fill_index + 1'b1;

      if (out_of_order)  ack_index <= sent_index_prev + 1'b1;
      else if (accepted) ack_index <= ack_index + 1'b1;

      send_index <= send ? send_base + 1'b1 : send_base;
      if (send) sent_index <= send_base;

      if (out_of_order) order_fault <= 1'b1;
    end

endmodule
