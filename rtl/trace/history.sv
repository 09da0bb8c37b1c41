// Pre-trigger history of one port.
// Every channel event waits in a pending buffer until the capture unit's commit cycle has
// reached its cycle, and is then written in order into a ring of 2,048 entries. Once the capture
// has ended, the port commits what is left up to the capture end cycle and freezes until the
// capture restarts. The host reads the ring as 32-bit words at entry * 5 + word.
//
// While the sequencer has forgotten its released cycle (commit_forgotten), every cycle of the
// count that ran before is released, so a loss entry at the head may go whatever its last good
// cycle; what follows it is of a count not yet released and waits for the next release, as do
// the events that follow an empty or frozen history in that time. A restarted count therefore
// never compares against a cycle of the old one.
module history
  import pod_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               event_valid,
  input  logic [2:0]         event_kind,
  input  logic               event_end_of_cycle,
  input  logic [CYCLE_W-1:0] event_cycle,
  input  logic [ID_W-1:0]    event_id,
  input  logic               event_dropped,
  input  logic [ADDR_W-1:0]  event_addr,
  input  logic [7:0]         event_len,
  input  logic [2:0]         event_size,
  input  logic [1:0]         event_burst,
  input  logic [USER_W-1:0]  event_user,
  input  logic [DATA_W-1:0]  event_data,
  input  logic [STRB_W-1:0]  event_strb,
  input  logic               event_last,
  input  logic [1:0]         event_resp,

  input  logic               loss_valid,
  input  logic [3:0]         loss_reason,
  input  logic [CYCLE_W-1:0] loss_last_good,
  input  logic               loss_drained,

  input  logic               commit_valid,
  input  logic [CYCLE_W-1:0] commit_cycle,
  input  logic               commit_forgotten,
  input  logic               capture_frozen,

  input  logic [13:0]        read_address,
  output logic [31:0]        read_data,

  output logic [10:0]        write_pointer,
  output logic               wrapped,
  output logic               frozen,
  output logic [31:0]        overflows
);

  // Entry bits 126 to 143 are zero for every kind (the widest payload, a W beat, ends at
  // bit 125), so they are not stored and read back as zero.
  localparam int ENTRY_W  = 126;
  localparam int PENDING  = 64;
  localparam logic [2:0] KIND_LOSS = 3'd7;

  function automatic logic earlier(input logic [CYCLE_W-1:0] a, input logic [CYCLE_W-1:0] b);
    logic [CYCLE_W-1:0] difference;
    difference = a - b;
    return difference[CYCLE_W-1];
  endfunction

  // entry of a channel event
  logic [ENTRY_W-1:0] event_entry;
  logic [72:0]        payload;

  always_comb begin
    payload = '0;
    case (event_kind)
      EV_AW, EV_AR: payload[68:0] = {event_user, event_burst, event_size, event_len, event_addr};
      EV_W:         payload       = {event_last, event_strb, event_data};
      EV_R:         payload[66:0] = {event_last, event_resp, event_data};
      EV_B:         payload[1:0]  = event_resp;
      default:      payload       = '0;
    endcase
    event_entry = {payload, event_dropped, event_id, event_cycle, event_end_of_cycle, event_kind};
  end

  // input register
  logic               input_valid;
  logic               input_recorded;
  logic               input_end;
  logic [ENTRY_W-1:0] input_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= event_valid && !frozen;
    end
  end

  always_ff @(posedge clk) begin
    input_recorded <= (event_kind <= EV_AR);
    input_end      <= event_end_of_cycle;
    input_entry    <= event_entry;
  end

  // Tail: the newest channel event waits here until the next event shows whether it ends its
  // record. The staging pass of a W beat and a record with no handshake arrive as NONE events,
  // which write no entry, so the end-of-cycle flag may belong to the event before them.
  logic               tail_valid;
  logic [ENTRY_W-1:0] tail_entry;
  logic               tail_push;
  logic               tail_end;

  assign tail_end  = tail_entry[3] || (input_valid && !input_recorded && input_end);
  assign tail_push = tail_valid && (tail_entry[3] || input_valid && (input_recorded || input_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else if (frozen) begin
      tail_valid <= 1'b0;
    end else if (input_valid && input_recorded) begin
      tail_valid <= 1'b1;
    end else if (tail_push) begin
      tail_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (input_valid && input_recorded)
      tail_entry <= input_entry;

  // Loss queue. A loss is taken when the receiver reports it and written once the port has
  // drained the events received before it. Each loss_drained answers the oldest loss not yet
  // answered, never one that arrives in the same cycle, so losses that come before the drain
  // ahead of them is done wait their turn. Entry 0 is the head.
  localparam int LOSSES = 2;

  logic [CYCLE_W-1:0] loss_good [LOSSES];
  logic [3:0]         loss_why  [LOSSES];
  logic [1:0]         loss_count;
  logic [1:0]         loss_answered;
  logic               loss_take;
  logic               loss_drop;
  logic               loss_answer;
  logic               loss_push;
  logic [ENTRY_W-1:0] loss_entry;

  assign loss_take   = loss_valid && loss_count != 2'(LOSSES);
  assign loss_drop   = loss_valid && loss_count == 2'(LOSSES) && !frozen;
  assign loss_answer = loss_drained && loss_answered != loss_count;
  assign loss_push   = loss_answered != '0 && !input_valid && !tail_valid;
  assign loss_entry  = {29'd0, loss_why[0], loss_good[0], 9'd0, loss_good[0], 1'b0, KIND_LOSS};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_count   <= '0;
      loss_answered <= '0;
    end else if (frozen) begin
      loss_count   <= '0;
      loss_answered <= '0;
    end else begin
      loss_count   <= loss_count + 2'(loss_take) - 2'(loss_push);
      loss_answered <= loss_answered + 2'(loss_answer) - 2'(loss_push);
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < LOSSES; i++)
      if (loss_take && 2'(i) == loss_count - 2'(loss_push)) begin
        loss_good[i] <= loss_last_good;
        loss_why[i]  <= loss_reason;
      end else if (loss_push && i < LOSSES - 1) begin
        loss_good[i] <= loss_good[i < LOSSES - 1 ? i + 1 : i];
        loss_why[i]  <= loss_why[i < LOSSES - 1 ? i + 1 : i];
      end

  // A loss that belongs to the capture holds the freeze until its entry is in the pending
  // buffer, which can be the rest of the port's drain after the other ports have frozen.
  // Losses queue in cycle order, so only the head needs the compare.
  logic loss_holds;

  assign loss_holds = loss_count != '0 && commit_valid && earlier(loss_good[0], commit_cycle);

  // pending buffer
  logic               push;
  logic [ENTRY_W-1:0] push_entry;
  logic [6:0]         push_index;
  logic [6:0]         fetch_index;
  logic [6:0]         stored;
  logic               full;

  assign push       = tail_push || loss_push;
  assign push_entry = tail_push ? {tail_entry[ENTRY_W-1:4], tail_end, tail_entry[2:0]} : loss_entry;
  assign stored     = push_index - fetch_index;
  assign full       = stored[6];

  (* ram_style = "block", no_rw_check *) logic [ENTRY_W-1:0] pending [PENDING];

  always_ff @(posedge clk)
    if (push && !full)
      pending[push_index[5:0]] <= push_entry;

  // Head of the pending buffer in two stages: the block RAM output and a head register. The
  // commit test then starts from flip-flops, and one entry can still leave every cycle.
  logic               fetched_valid;
  logic [ENTRY_W-1:0] fetched;
  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic               fetch;
  logic               advance;
  logic               ready;
  logic               commit;
  logic               drained;

  // A loss entry carries its last good cycle and belongs after it, so it waits for the next,
  // or for the sequencer to forget its released cycle. hold_new keeps the events of a new count
  // back until its first release.
  logic hold_new;
  logic empty;
  logic loss_passed;

  assign loss_passed = earlier(head[43:4], commit_cycle);
  assign ready   = commit_valid && (head[2:0] == KIND_LOSS
                                      ? (loss_passed || commit_forgotten)
                                      : (!earlier(commit_cycle, head[43:4]) && !hold_new));
  assign commit  = head_valid && ready && !frozen;
  assign advance = fetched_valid && (!head_valid || commit);
  assign fetch   = stored != '0 && (!fetched_valid || advance);
  assign drained = head_valid ? !ready : !fetched_valid && stored == '0;

  // Empty: no event, loss or entry anywhere in the history, so while the sequencer has forgotten
  // its released cycle the next one is of a new count. So is whatever follows a loss entry that
  // leaves only because the cycle was forgotten.
  assign empty = !input_valid && !tail_valid && loss_count == '0 && stored == '0 &&
                 !fetched_valid && !head_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      hold_new <= 1'b0;
    else
      hold_new <= commit_forgotten &&
                  (hold_new || frozen || empty || (commit && head[2:0] == KIND_LOSS && !loss_passed));

  always_ff @(posedge clk)
    if (fetch)
      fetched <= pending[fetch_index[5:0]];

  always_ff @(posedge clk)
    if (advance)
      head <= fetched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index    <= '0;
      fetch_index   <= '0;
      fetched_valid <= 1'b0;
      head_valid    <= 1'b0;
      overflows     <= '0;
    end else if (frozen) begin
      fetch_index   <= push_index;
      fetched_valid <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (push && !full)
        push_index <= push_index + 1'b1;
      if (push && full || loss_drop)
        overflows <= overflows + 32'(push && full) + 32'(loss_drop);
      if (fetch)
        fetch_index <= fetch_index + 1'b1;
      if (fetch)
        fetched_valid <= 1'b1;
      else if (advance)
        fetched_valid <= 1'b0;
      if (advance)
        head_valid <= 1'b1;
      else if (commit)
        head_valid <= 1'b0;
    end
  end

  // ring and freeze
  (* no_rw_check *) logic [ENTRY_W-1:0] ring [2048];

  always_ff @(posedge clk)
    if (commit)
      ring[write_pointer] <= head;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
      frozen        <= 1'b0;
    end else begin
      if (commit) begin
        write_pointer <= write_pointer + 1'b1;
        if (write_pointer == '1)
          wrapped <= 1'b1;
      end
      if (!capture_frozen)
        frozen <= 1'b0;
      else if (drained && !loss_holds)
        frozen <= 1'b1;
    end
  end

  // Host read port, two cycles. The entry is address * 13,108 / 2^16, which equals
  // address / 5 for every address below 10,240, so only shifts and adds are needed.
  logic [15:0] triple;
  logic [29:0] scaled;
  logic [10:0] read_entry;
  logic [2:0]  read_word;
  logic [2:0]  word;
  logic [ENTRY_W-1:0] row;

  assign triple     = {2'b00, read_address} + {1'b0, read_address, 1'b0};
  assign scaled     = ({2'd0, triple, 12'd0} + {6'd0, triple, 8'd0})
                    + ({10'd0, triple, 4'd0} + {14'd0, read_address, 2'b00});
  assign read_entry = 11'(scaled >> 16);
  assign read_word  = read_address[2:0] - {read_entry[0], 2'b00} - read_entry[2:0];

  always_ff @(posedge clk) begin
    row  <= ring[read_entry];
    word <= read_word;
    case (word)
      3'd0:    read_data <= row[31:0];
      3'd1:    read_data <= row[63:32];
      3'd2:    read_data <= row[95:64];
      3'd3:    read_data <= {2'b00, row[125:96]};
      default: read_data <= '0;
    endcase
  end

endmodule
