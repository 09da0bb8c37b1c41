// Record FIFO from sclk to clk_core, reported full at six entries
//
// An entry is five 72-bit rows in block RAM plus a side word (gap marker, control
// flag, cycle bits 39 to 24). The write side fills the rows as words arrive and
// commits the entry by moving a Gray pointer. On the core side committed entries
// become visible one per cycle and are stamped then. A fetch engine copies the next
// visible entry into a staging register one row per cycle, so the head can be
// replaced in the cycle after a pop. A gap marker is never shown: it is dropped at
// the head and turned into the rx_overflow pulse, so the pulse falls exactly between
// the records received before and after the overflow.
module record_fifo
  import pod_pkg::*;
(
  // write side
  input  logic         sclk,
  input  logic         wr_rst_n,
  input  logic         row_write,
  input  logic [2:0]   row_index,
  input  logic [71:0]  row_data,
  input  logic         commit,
  input  logic [17:0]  commit_side,
  input  logic         commit_control,
  output logic         full,
  output logic         control_queued,

  // read side
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic [15:0]  core_cycle,
  output logic         rx_valid,
  input  logic         rx_pop,
  output logic         rx_control,
  output logic [319:0] rx_payload,
  output logic [39:0]  rx_cycle,
  output logic [15:0]  rx_stamp,
  output logic [3:0]   rx_kind,
  output logic [23:0]  rx_info,
  output logic [39:0]  rx_newest_cycle,
  output logic         rx_overflow,
  output logic         empty
);

  localparam int ROWS = 5;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // storage: eight slots of eight rows, rows 5 to 7 unused
  (* ram_style = "block" *) logic [71:0] rows [64];
  logic [17:0] side [8];
  logic [15:0] stamps [8];

  // write side
  logic [3:0] wr_bin  = '0;
  logic [3:0] wr_gray = '0;
  logic [3:0] rd_gray_s;
  logic [3:0] rd_bin_s;
  logic [3:0] occupancy;
  logic [3:0] control_bin;
  logic       control_live;
  logic       control_in_fifo;
  logic [3:0] rd_gray;

  for (genvar i = 0; i < 4; i++) begin : rd_pointer_sync
    sync_bit bit_sync (.clk(sclk), .rst_n(wr_rst_n), .d(rd_gray[i]), .q(rd_gray_s[i]));
  end

  assign rd_bin_s        = from_gray(rd_gray_s);
  assign occupancy       = wr_bin - rd_bin_s;
  assign control_in_fifo = control_live && 4'(control_bin - rd_bin_s) < occupancy;

  // A row written in a commit cycle belongs to the entry after the one committed.
  logic [2:0] fill_slot;

  assign fill_slot = wr_bin[2:0] + 3'(commit);

  always_ff @(posedge sclk)
    if (row_write) rows[{fill_slot, row_index}] <= row_data;

  always_ff @(posedge sclk)
    if (commit) side[wr_bin[2:0]] <= commit_side;

  // Full and control_queued are registered. Commits are at least two sclk cycles
  // apart (an idle frame is two words), so the registered value always includes the
  // last commit.
  always_ff @(posedge sclk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin         <= '0;
      wr_gray        <= '0;
      control_bin    <= '0;
      control_live   <= 1'b0;
      full           <= 1'b0;
      control_queued <= 1'b0;
    end else begin
      if (commit) begin
        wr_bin  <= wr_bin + 4'd1;
        wr_gray <= to_gray(wr_bin + 4'd1);
      end

      if (commit_control) begin
        control_bin  <= wr_bin;
        control_live <= 1'b1;
      end else if (!control_in_fifo) begin
        control_live <= 1'b0;
      end

      full           <= occupancy >= 4'(FIFO_CAP) - 4'(commit);
      control_queued <= control_in_fifo || commit_control;
    end

  // read side pointers
  logic [3:0] wr_gray_s;
  logic [3:0] wr_bin_s;
  logic [3:0] visible_bin;
  logic [3:0] rd_bin;

  for (genvar i = 0; i < 4; i++) begin : wr_pointer_sync
    sync_bit bit_sync (.clk, .rst_n, .d(wr_gray[i]), .q(wr_gray_s[i]));
  end

  assign wr_bin_s = from_gray(wr_gray_s);

  // visibility and stamps, one entry per cycle
  logic advance;
  logic advance_record;

  assign advance        = !clear && visible_bin != wr_bin_s;
  assign advance_record = advance && side[visible_bin[2:0]][17:16] == 2'b00;

  always_ff @(posedge clk)
    if (advance) stamps[visible_bin[2:0]] <= core_cycle;

  // fetch into the staging register
  logic [3:0]  fetch_bin;
  logic [2:0]  fetch_row;
  logic        fetch_live;
  logic        out_live;
  logic [2:0]  out_row;
  logic [2:0]  out_slot;
  logic [71:0] ram_out;
  logic        read_enable;
  logic        store;
  logic        filling;

  logic [71:0] next_rows [ROWS];
  logic        next_valid;
  logic [17:0] next_side;
  logic [15:0] next_stamp;

  logic [71:0] head_rows [ROWS];
  logic        head_valid;
  logic [17:0] head_side;
  logic [15:0] head_stamp;

  logic pop;
  logic transfer;
  logic drop_marker;

  // A gap marker waits for an empty head, so a pop and a drop never meet and the read
  // pointer moves by one Gray step at most.
  assign pop         = rx_pop && head_valid;
  assign transfer    = next_valid && (!head_valid || (pop && !next_side[17]));
  assign drop_marker = transfer && next_side[17];
  assign fetch_live  = fetch_bin != visible_bin;
  assign store       = out_live && (filling || !next_valid || transfer);
  assign read_enable = !out_live || store;

  always_ff @(posedge clk)
    if (read_enable) ram_out <= rows[{fetch_bin[2:0], fetch_row}];

  always_ff @(posedge clk)
    if (store) next_rows[out_row] <= ram_out;

  always_ff @(posedge clk)
    if (transfer && !next_side[17]) begin
      for (int r = 0; r < ROWS; r++) head_rows[r] <= next_rows[r];
      head_side  <= next_side;
      head_stamp <= next_stamp;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      visible_bin <= '0;
      fetch_bin   <= '0;
      fetch_row   <= '0;
      out_live    <= 1'b0;
      out_row     <= '0;
      out_slot    <= '0;
      filling     <= 1'b0;
      next_valid  <= 1'b0;
      next_side   <= '0;
      next_stamp  <= '0;
      head_valid  <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
      rx_overflow <= 1'b0;
    end else if (clear) begin
      visible_bin <= '0;
      fetch_bin   <= '0;
      fetch_row   <= '0;
      out_live    <= 1'b0;
      filling     <= 1'b0;
      next_valid  <= 1'b0;
      head_valid  <= 1'b0;
      rd_bin      <= '0;
      rd_gray     <= '0;
      rx_overflow <= 1'b0;
    end else begin
      if (advance) visible_bin <= visible_bin + 4'd1;

      if (read_enable) begin
        out_live <= fetch_live;
        out_row  <= fetch_row;
        out_slot <= fetch_bin[2:0];
        if (fetch_live) begin
          if (fetch_row == 3'(ROWS - 1)) begin
            fetch_row <= '0;
            fetch_bin <= fetch_bin + 4'd1;
          end else begin
            fetch_row <= fetch_row + 3'd1;
          end
        end
      end

      // A row 0 store can meet a transfer, a row 4 store never can.
      if (transfer) next_valid <= 1'b0;

      if (store) begin
        if (out_row == 3'(ROWS - 1)) begin
          filling    <= 1'b0;
          next_valid <= 1'b1;
          next_side  <= side[out_slot];
          next_stamp <= stamps[out_slot];
        end else begin
          filling <= 1'b1;
        end
      end

      if (transfer) head_valid <= !next_side[17];
      else if (pop) head_valid <= 1'b0;

      rd_bin      <= rd_bin + 4'(pop) + 4'(drop_marker);
      rd_gray     <= to_gray(rd_bin + 4'(pop) + 4'(drop_marker));
      rx_overflow <= drop_marker;
    end

  // Newest cycle: last record popped plus the records still queued. The pop comes late
  // from the splitter, so it is registered with the head's cycle before it counts, and
  // the output applies the registered pop itself. The sum is the same in every cycle as
  // if the pop had counted at once.
  logic [3:0]  records_queued;
  logic [3:0]  queued_before_pop;
  logic [39:0] last_popped;
  logic [39:0] popped_before;
  logic        pop_record;
  logic        popped;
  logic        popped_counts;
  logic [39:0] popped_cycle;

  assign pop_record = pop && head_side[17:16] == 2'b00;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      popped            <= 1'b0;
      popped_counts     <= 1'b0;
      queued_before_pop <= '0;
      popped_before     <= '0;
    end else begin
      popped        <= pop_record;
      popped_counts <= pop_record && !clear;
      if (clear) queued_before_pop <= '0;
      else       queued_before_pop <= records_queued + 4'(advance_record);
      popped_before <= last_popped;
    end

  always_ff @(posedge clk)
    popped_cycle <= rx_cycle;

  assign records_queued  = queued_before_pop - 4'(popped_counts);
  assign last_popped     = popped ? popped_cycle : popped_before;
  assign rx_newest_cycle = last_popped + 40'(records_queued);

  // head fields
  for (genvar r = 0; r < ROWS; r++) begin : payload_rows
    assign rx_payload[64 * r +: 32]      = head_rows[r][31:0];
    assign rx_payload[64 * r + 32 +: 32] = head_rows[r][67:36];
  end

  assign rx_cycle = {head_side[15:0],
                     head_rows[2][71:68], head_rows[2][35:32],
                     head_rows[1][71:68], head_rows[1][35:32],
                     head_rows[0][71:68], head_rows[0][35:32]};

  assign rx_valid   = head_valid;
  assign rx_control = head_side[16];
  assign rx_stamp   = head_stamp;
  assign rx_kind    = head_rows[0][67:64];
  assign rx_info    = head_rows[0][23:0];
  assign empty      = !clear && rd_bin == wr_bin_s;

endmodule
