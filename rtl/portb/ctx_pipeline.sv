// Context pipeline of one port, stages C0 to C8, one event a cycle and never stalled.
// The ID table is read at C0 and written at C2. The entry that C2 works on is chosen at
// the end of C1 from the read and the new entries of the events one and two stages
// ahead, the only writes that the read can miss. Slots are taken and given back at C2,
// where the pool is also written and read, so 256 slots serve 256 outstanding
// transactions. Beat addresses follow at C4, beat_match and the user tables at C5, and
// the accumulator is read at C6 with the C7 write forwarded.
module ctx_pipeline
  import pod_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // stage C0
  input  logic                              c0_valid,
  input  logic [2:0]                        c0_kind,
  input  logic                              c0_read,
  input  logic [ID_W-1:0]                   c0_id,
  input  logic [ADDR_W-1:0]                 c0_addr,
  input  logic [7:0]                        c0_len,
  input  logic [2:0]                        c0_size,
  input  logic [1:0]                        c0_burst,
  input  logic [USER_W-1:0]                 c0_user,
  input  logic [DATA_W-1:0]                 c0_data,
  input  logic [STRB_W-1:0]                 c0_strb,
  input  logic                              c0_last,
  input  logic [1:0]                        c0_resp,
  input  logic [CYCLE_W-1:0]                c0_cycle,
  input  logic [STAMP_W-1:0]                c0_stamp,
  input  logic                              c0_end,
  input  logic                              c0_trigger,
  input  logic                              c0_first,
  input  logic                              c0_work,
  input  logic [7:0]                        c0_start,
  input  logic                              c0_queue,
  input  logic                              c0_no_hits,
  input  logic                              c0_dropped,
  input  logic [8:0]                        c0_count,

  // flush and resume
  input  logic                              walking,
  input  logic [8:0]                        walk_index,
  input  logic                              resumed,
  input  logic [CYCLE_W-1:0]                settle_end,
  output logic                              kill,
  output logic                              pipe_empty,
  output logic                              all_synced,
  output logic                              hits_enabled,
  output logic [8:0]                        outstanding_writes,
  output logic [8:0]                        outstanding_reads,
  output logic                              log_request,
  output logic [3:0]                        log_type,
  output logic [CYCLE_W-1:0]                log_cycle,

  // settings
  input  logic [RANGES*RANGE_BITS-1:0]      ranges,
  input  logic [DATA_MASKS*MASK_BITS-1:0]   masks,
  input  logic [CONDITIONS*COND_BITS-1:0]   conds,
  input  logic [3:0]                        table_entry,
  input  logic [USER_W/4-1:0][CONDITIONS-1:0] table_words,
  input  logic                              table_write,
  input  logic                              table_hold,
  output logic                              user_holding,

  // output stream
  output logic                              out_valid,
  output logic                              out_end_of_cycle,
  output logic [CYCLE_W-1:0]                out_cycle,
  output logic [STAMP_W-1:0]                out_stamp,
  output logic                              out_trigger,
  output logic [CONDITIONS-1:0]             out_hit,
  output logic [2:0]                        out_kind,
  output logic                              out_write,
  output logic [ID_W-1:0]                   out_id,
  output logic [ADDR_W-1:0]                 out_addr,
  output logic [15:0]                       out_latency,
  output logic [1:0]                        out_anomaly,
  output logic [ADDR_W-1:0]                 out_txn_addr,
  output logic [7:0]                        out_len,
  output logic [2:0]                        out_size,
  output logic [1:0]                        out_burst,
  output logic [USER_W-1:0]                 out_user,
  output logic [DATA_W-1:0]                 out_data,
  output logic [STRB_W-1:0]                 out_strb,
  output logic                              out_last,
  output logic [1:0]                        out_resp,
  output logic                              out_completion,
  output logic                              out_eligible,
  output logic                              out_dropped,
  output logic                              out_untracked,
  output logic [RANGES-1:0]                 out_range_hits,
  output logic [DATA_MASKS-1:0]             out_mask_hits
);

  localparam int POOL   = OUTSTANDING;
  localparam int SLOT_W = 8;
  localparam int ENTRY  = 51;
  localparam int TXN    = 135;
  localparam int ORDER  = 33;

  localparam logic [2:0] OP_NONE    = 3'd0;
  localparam logic [2:0] OP_CLEAR   = 3'd1;
  localparam logic [2:0] OP_BEAT    = 3'd2;
  localparam logic [2:0] OP_FIN     = 3'd3;
  localparam logic [2:0] OP_BEATFIN = 3'd4;

  // event fields carried to the output
  localparam int CARRY = 3 + 1 + ID_W + ADDR_W + 8 + 3 + 2 + USER_W + DATA_W + STRB_W + 1 + 2
                         + CYCLE_W + STAMP_W + 1 + 1;

  function automatic logic [CARRY-1:0] pack_carry(
    input logic [2:0] kind, input logic read, input logic [ID_W-1:0] id,
    input logic [ADDR_W-1:0] addr, input logic [7:0] len, input logic [2:0] size,
    input logic [1:0] burst, input logic [USER_W-1:0] user, input logic [DATA_W-1:0] data,
    input logic [STRB_W-1:0] strb, input logic last, input logic [1:0] resp,
    input logic [CYCLE_W-1:0] cycle, input logic [STAMP_W-1:0] stamp, input logic end_flag,
    input logic trigger);
    return {kind, read, id, addr, len, size, burst, user, data, strb, last, resp, cycle, stamp,
            end_flag, trigger};
  endfunction

  // field offsets in the carried vector, from the low end
  localparam int K_TRIGGER = 0;
  localparam int K_END     = 1;
  localparam int K_STAMP   = 2;
  localparam int K_CYCLE   = K_STAMP + STAMP_W;
  localparam int K_RESP    = K_CYCLE + CYCLE_W;
  localparam int K_LAST    = K_RESP + 2;
  localparam int K_STRB    = K_LAST + 1;
  localparam int K_DATA    = K_STRB + STRB_W;
  localparam int K_USER    = K_DATA + DATA_W;
  localparam int K_BURST   = K_USER + USER_W;
  localparam int K_SIZE    = K_BURST + 2;
  localparam int K_LEN     = K_SIZE + 3;
  localparam int K_ADDR    = K_LEN + 8;
  localparam int K_ID      = K_ADDR + ADDR_W;
  localparam int K_READ    = K_ID + ID_W;
  localparam int K_KIND    = K_READ + 1;

  // ID table entry: head, tail, count, beat index, skip count, synchronized
  localparam int E_HEAD  = 0;
  localparam int E_TAIL  = 8;
  localparam int E_COUNT = 16;
  localparam int E_BEAT  = 25;
  localparam int E_SKIP  = 41;
  localparam int E_SYNC  = 50;

  // pool entry
  localparam int P_ADDR     = 0;
  localparam int P_LEN      = 40;
  localparam int P_SIZE     = 48;
  localparam int P_BURST    = 51;
  localparam int P_USER     = 53;
  localparam int P_CYCLE    = 69;
  localparam int P_SEQ      = 109;
  localparam int P_ELIGIBLE = 125;
  localparam int P_NO_HITS  = 126;
  localparam int P_ID       = 127;

  // AW order queue entry: placeholder, slot (the ID for a placeholder), length, beats
  // absorbed from the deficit, low byte of the issue sequence
  localparam int Q_HOLDER = 0;
  localparam int Q_SLOT   = 1;
  localparam int Q_LEN    = 9;
  localparam int Q_START  = 17;
  localparam int Q_SEQ    = 25;

  // C0 and C1

  logic [CARRY-1:0]  c1_carry, c2_carry, c3_carry, c4_carry, c5_carry, c6_carry, c7_carry;
  logic              c1_valid, c2_valid, c3_valid, c4_valid, c5_valid, c6_valid, c7_valid;
  logic              c1_work;
  logic              c1_first, c2_first;
  logic [7:0]        c1_start, c2_start;
  logic              c1_queue, c2_queue;
  logic              c1_no_hits, c2_no_hits;
  logic              c1_dropped, c2_dropped;
  logic [8:0]        c1_count, c2_count;
  logic              c2_work_request, c2_work_w, c2_work_b, c2_work_r, c2_work_count, c2_aw;
  logic              c2_settled;

  (* no_rw_check *) logic [ENTRY-1:0] id_table [512];
  logic [ENTRY-1:0]  id_read;
  logic [ENTRY-1:0]  c2_entry;
  logic              id_write;
  logic [8:0]        id_write_address;
  logic [ENTRY-1:0]  id_write_data;

  // ID table, read at C0
  always_ff @(posedge clk) begin
    if (id_write) id_table[id_write_address] <= id_write_data;
    id_read <= id_table[{c0_read, c0_id}];
  end

  logic [8:0] c2_key, c3_key;
  logic       c2_keyed, c3_keyed;
  logic [ENTRY-1:0] c3_entry;
  logic [ENTRY-1:0] entry_new;

  always_ff @(posedge clk) begin
    c1_carry   <= pack_carry(c0_kind, c0_read, c0_id, c0_addr, c0_len, c0_size, c0_burst,
                             c0_user, c0_data, c0_strb, c0_last, c0_resp, c0_cycle, c0_stamp,
                             c0_end, c0_trigger);
    c1_work    <= c0_work;
    c1_first   <= c0_first;
    c1_start   <= c0_start;
    c1_queue   <= c0_queue;
    c1_no_hits <= c0_no_hits;
    c1_dropped <= c0_dropped;
    c1_count   <= c0_count;

    c2_carry   <= c1_carry;
    c2_first   <= c1_first;
    c2_start   <= c1_start;
    c2_queue   <= c1_queue;
    c2_no_hits <= c1_no_hits;
    c2_dropped <= c1_dropped;
    c2_count   <= c1_count;
    // kind decoded one stage early
    c2_work_request <= c1_work && (c1_carry[K_KIND +: 3] == EV_AW || c1_carry[K_KIND +: 3] == EV_AR);
    c2_work_w       <= c1_work && c1_carry[K_KIND +: 3] == EV_W;
    c2_work_b       <= c1_work && c1_carry[K_KIND +: 3] == EV_B;
    c2_work_r       <= c1_work && c1_carry[K_KIND +: 3] == EV_R;
    c2_work_count   <= c1_work && c1_carry[K_KIND +: 3] == EV_SYNC;
    c2_aw           <= c1_carry[K_KIND +: 3] == EV_AW;
    // Forwarding, chosen before C2. An event ahead that read the same entry passes on
    // its updated copy, written to the table or not. The new entry of the event in C2
    // goes straight into the register, so no select sits between the register and
    // the next-slot read in the C2 loop.
    if (c1_carry[K_READ -: 1+ID_W] == c2_key && c2_keyed)
      c2_entry <= entry_new;
    else if (c1_carry[K_READ -: 1+ID_W] == c3_key && c3_keyed)
      c2_entry <= c3_entry;
    else
      c2_entry <= id_read;
    c2_settled <= c1_carry[K_CYCLE +: CYCLE_W] >= settle_end;
  end

  // C2

  logic [2:0]  c2_kind;
  logic        c2_read;
  logic [ID_W-1:0] c2_id;
  logic        c2_last;
  logic [CYCLE_W-1:0] c2_cycle;

  assign c2_kind  = c2_carry[K_KIND +: 3];
  assign c2_read  = c2_carry[K_READ];
  assign c2_id    = c2_carry[K_ID +: ID_W];
  assign c2_last  = c2_carry[K_LAST];
  assign c2_cycle = c2_carry[K_CYCLE +: CYCLE_W];
  assign c2_key   = {c2_read, c2_id};

  // An overflow at C2 kills the events behind it one cycle later, so the event
  // then in C2 is held from the tables here.
  logic c2_live;
  assign c2_live  = c2_valid && !kill;
  assign c2_keyed = c2_live && (c2_work_request || c2_work_b || c2_work_r || c2_work_count);

  // free lists: slots never used since the walk first, then the queue
  logic [8:0]       fresh [2];
  logic             free_push;
  logic             free_push_lane;
  logic [SLOT_W-1:0] free_push_slot;
  logic             free_pop;
  logic [2*SLOT_W-1:0] free_heads;
  logic [SLOT_W-1:0] free_head;
  logic             take_fresh;

  ctx_queue #(.WIDTH(SLOT_W), .DEPTH(POOL), .LANES(2), .LANE_W(1)) u_free (
    .clk, .rst_n, .clear(walking),
    .push(free_push), .push_lane(free_push_lane), .push_data(free_push_slot),
    .pop(free_pop), .pop_lane(c2_read),
    .head(free_heads), .count()
  );

  // AW order queue
  logic             order_push;
  logic [ORDER-1:0] order_data;
  logic             order_pop;
  logic [ORDER-1:0] order_head;
  logic [8:0]       order_count;
  logic [8:0]       order_beats;

  ctx_queue #(.WIDTH(ORDER), .DEPTH(256), .LANES(1), .LANE_W(1)) u_order (
    .clk, .rst_n, .clear(walking),
    .push(order_push), .push_lane(1'b0), .push_data(order_data),
    .pop(order_pop), .pop_lane(1'b0),
    .head(order_head), .count()
  );

  // next-slot tables, pool, write slots still open
  // The next-slot read address comes straight from a register, so yosys would fold
  // that register into a block RAM read port. Distributed RAM is forced to keep the
  // tables out of block RAM.
  (* ram_style = "distributed" *) logic [SLOT_W-1:0] next_write [POOL];
  (* ram_style = "distributed" *) logic [SLOT_W-1:0] next_read  [POOL];
  (* no_rw_check *) logic [TXN-1:0] pool [2*POOL];
  logic [TXN-1:0]   pool_read;
  (* ram_style = "distributed" *) logic open_write [POOL];

  logic [8:0]  outstanding [2];
  logic [15:0] next_seq [2];
  logic [9:0]  synced;
  logic        hit_enable;

  logic [SLOT_W-1:0] e_head, e_tail;
  logic [8:0]  e_count, e_skip;
  logic [15:0] e_beat;
  logic        e_sync;
  logic [SLOT_W-1:0] successor;
  (* keep *) logic [SLOT_W-1:0] head_kept;
  (* keep *) logic              head_moves;

  logic is_request, is_w, is_b, is_r, is_count;
  logic overflow, alloc, drop_unsynced, drop_skip, no_transaction, found, pop_head;
  logic skip_used, take_sync, hit_now, settle_now, untracked;
  logic [SLOT_W-1:0] slot;
  logic [2:0]  op;
  logic [15:0] beat;
  logic [8:0]  order_index;
  logic        order_last;
  logic [SLOT_W:0] pool_read_address;

  always_comb begin
    e_head  = c2_entry[E_HEAD +: SLOT_W];
    e_tail  = c2_entry[E_TAIL +: SLOT_W];
    e_count = c2_entry[E_COUNT +: 9];
    e_beat  = c2_entry[E_BEAT +: 16];
    e_skip  = c2_entry[E_SKIP +: 9];
    e_sync  = c2_entry[E_SYNC];

    successor  = c2_read ? next_read[e_head] : next_write[e_head];
    take_fresh = !fresh[c2_read][SLOT_W];
    free_head  = take_fresh ? fresh[c2_read][SLOT_W-1:0] : free_heads[c2_read*SLOT_W +: SLOT_W];

    is_request = c2_live && c2_work_request;
    is_w       = c2_live && c2_work_w;
    is_b       = c2_live && c2_work_b;
    is_r       = c2_live && c2_work_r;
    is_count   = c2_live && c2_work_count;

    // counts never pass 256, so bit 8 marks a full direction or AW order queue
    overflow = is_request && ((e_sync && outstanding[c2_read][8])
                              || (c2_aw && c2_queue && order_count[8]));
    alloc    = is_request && e_sync && !overflow;

    drop_unsynced  = (is_b || is_r) && !e_sync;
    drop_skip      = (is_b || is_r) && e_sync && e_skip != '0;
    no_transaction = (is_b || is_r) && e_sync && e_skip == '0 && e_count == '0;
    found          = (is_b || is_r) && e_sync && e_skip == '0 && e_count != '0;
    pop_head       = found && (is_b || c2_last);
    skip_used      = drop_skip && (is_b || c2_last);
    untracked      = (drop_unsynced || drop_skip) && (is_b || c2_last);
    take_sync      = is_count && !e_sync;

    settle_now = c2_live && c2_first && resumed && all_synced && c2_settled;
    hit_now    = hit_enable || settle_now;

    // W beat of the oldest write with data outstanding
    order_index = 9'(order_head[Q_START +: 8]) + order_beats;
    order_last  = order_index[7:0] == order_head[Q_LEN +: 8] && !order_index[8];

    slot = free_head;
    op   = OP_NONE;
    beat = '0;
    if (alloc) op = OP_CLEAR;
    if (found) begin
      slot = e_head;
      beat = e_beat;
      op   = is_b ? OP_FIN : c2_last ? OP_BEATFIN : OP_BEAT;
    end
    if (is_w) begin
      slot = order_head[Q_SLOT +: SLOT_W];
      beat = 16'(order_index);
      op   = order_head[Q_HOLDER] ? OP_NONE : OP_BEAT;
    end
    pool_read_address = {c2_read, slot};

    // The successor is the last signal of the loop, so the head is chosen in one
    // step right before the table write, with the walk's zero folded into the
    // kept head. The two kept nets stop the mapper from moving logic behind it.
    head_kept  = walking ? '0 : alloc && e_count == '0 ? free_head : e_head;
    head_moves = pop_head && !walking;

    entry_new = c2_entry;
    if (alloc) begin
      entry_new[E_TAIL +: SLOT_W] = free_head;
      entry_new[E_COUNT +: 9] = e_count + 1'b1;
    end
    if (skip_used) entry_new[E_SKIP +: 9] = e_skip - 1'b1;
    if (pop_head) entry_new[E_COUNT +: 9] = e_count - 1'b1;
    if (found && !is_b) entry_new[E_BEAT +: 16] = c2_last ? '0 : e_beat + 1'b1;
    if (take_sync) begin
      entry_new[E_SYNC]      = 1'b1;
      entry_new[E_SKIP +: 9] = c2_count;
    end

    id_write         = walking || (alloc || skip_used || found || take_sync);
    id_write_address = walking ? walk_index : c2_key;
    id_write_data    = walking ? '0 : entry_new;
    entry_new[E_HEAD +: SLOT_W]     = head_moves ? successor : head_kept;
    id_write_data[E_HEAD +: SLOT_W] = entry_new[E_HEAD +: SLOT_W];

    free_pop   = alloc && !take_fresh;

    // A popped slot is free again at once. Its pool entry was read in this cycle,
    // and a later owner clears the accumulator at its own C7, behind every event of
    // the old transaction.
    free_push      = pop_head;
    free_push_lane = c2_read;
    free_push_slot = e_head;
    order_push = c2_aw && c2_queue && is_request && !overflow;
    order_data = '0;
    order_data[Q_HOLDER]    = !e_sync;
    order_data[Q_SLOT +: SLOT_W] = e_sync ? free_head : c2_id;
    order_data[Q_LEN +: 8]  = c2_carry[K_LEN +: 8];
    order_data[Q_START +: 8] = c2_start;
    order_data[Q_SEQ +: 8]  = next_seq[0][7:0];
    order_pop  = is_w && order_last;
  end

  logic [TXN-1:0] pool_entry;

  always_comb begin
    pool_entry = '0;
    pool_entry[P_ADDR +: ADDR_W]   = c2_carry[K_ADDR +: ADDR_W];
    pool_entry[P_LEN +: 8]         = c2_carry[K_LEN +: 8];
    pool_entry[P_SIZE +: 3]        = c2_carry[K_SIZE +: 3];
    pool_entry[P_BURST +: 2]       = c2_carry[K_BURST +: 2];
    pool_entry[P_USER +: USER_W]   = c2_carry[K_USER +: USER_W];
    pool_entry[P_CYCLE +: CYCLE_W] = c2_cycle;
    pool_entry[P_SEQ +: 16]        = next_seq[c2_read];
    pool_entry[P_ELIGIBLE]         = hit_now;
    pool_entry[P_NO_HITS]          = c2_no_hits;
    pool_entry[P_ID +: ID_W]       = c2_id;
  end

  // C2 table writes
  always_ff @(posedge clk) begin
    if (alloc && e_count != '0) begin
      if (c2_read) next_read[e_tail] <= free_head;
      else         next_write[e_tail] <= free_head;
    end
    if (alloc)
      pool[{c2_read, free_head}] <= pool_entry;
    pool_read <= pool[pool_read_address];

    // A write slot is open from its AW to its B. It needs no clearing at a flush,
    // because only slots allocated after the flush reach the AW order queue.
    if (alloc && !c2_read)
      open_write[free_head] <= 1'b1;
    else if (pop_head && is_b)
      open_write[e_head] <= 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fresh[0]       <= '0;
      fresh[1]       <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
      next_seq[0]    <= '0;
      next_seq[1]    <= '0;
      synced         <= '0;
      hit_enable     <= 1'b0;
      order_beats    <= '0;
      order_count    <= '0;
      log_request    <= 1'b0;
      log_type       <= '0;
      log_cycle      <= '0;
    end else if (walking) begin
      fresh[0]       <= '0;
      fresh[1]       <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
      next_seq[0]    <= '0;
      next_seq[1]    <= '0;
      synced         <= '0;
      hit_enable     <= 1'b0;
      order_beats    <= '0;
      order_count    <= '0;
      log_request    <= 1'b0;
    end else begin
      log_request <= 1'b0;
      if (alloc && take_fresh) fresh[c2_read] <= fresh[c2_read] + 1'b1;
      if (is_request && !overflow) next_seq[c2_read] <= next_seq[c2_read] + 1'b1;
      outstanding[c2_read] <= outstanding[c2_read] + 9'(alloc) - 9'(pop_head);
      if (take_sync) synced <= synced + 1'b1;
      if (is_w) order_beats <= order_last ? '0 : order_beats + 1'b1;
      order_count <= order_count + 9'(order_push) - 9'(order_pop);
      if (settle_now && !hit_enable) begin
        hit_enable  <= 1'b1;
        log_request <= 1'b1;
        log_type    <= LOG_HITS_ON;
        log_cycle   <= c2_cycle;
      end
      if (overflow) begin
        log_request <= 1'b1;
        log_type    <= LOG_OVERFLOW;
        log_cycle   <= c2_cycle;
      end
    end

  // C2 to C3

  logic [SLOT_W-1:0] c3_slot;
  logic [2:0]  c3_op;
  logic [15:0] c3_beat;
  logic        c3_request, c3_eligible, c3_no_hits, c3_dropped, c3_no_transaction;
  logic        c3_untracked, c3_hit_now, c3_holder;
  logic [7:0]  c3_order_seq;
  logic [7:0]  c3_order_len;
  logic [ID_W-1:0] c3_holder_id;

  always_ff @(posedge clk) begin
    c3_carry          <= c2_carry;
    c3_key            <= c2_key;
    c3_entry          <= entry_new;
    c3_slot           <= slot;
    c3_op             <= op;
    c3_beat           <= beat;
    c3_request        <= is_request;
    c3_eligible       <= hit_now;
    c3_no_hits        <= c2_no_hits;
    c3_dropped        <= c2_dropped || (is_request && !e_sync) || (c2_kind == EV_AW && c2_no_hits)
                         || drop_unsynced || drop_skip;
    c3_no_transaction <= no_transaction;
    c3_untracked      <= untracked;
    c3_hit_now        <= hit_now;
    c3_holder         <= is_w && order_head[Q_HOLDER];
    c3_holder_id      <= order_head[Q_SLOT +: ID_W];
    c3_order_seq      <= order_head[Q_SEQ +: 8];
    c3_order_len      <= order_head[Q_LEN +: 8];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kill     <= 1'b0;
      c1_valid <= 1'b0;
      c2_valid <= 1'b0;
      c3_valid <= 1'b0;
      c3_keyed <= 1'b0;
    end else begin
      kill     <= overflow;
      c1_valid <= c0_valid && !kill;
      c2_valid <= c1_valid && !kill;
      c3_valid <= c2_live && !overflow;
      c3_keyed <= c2_keyed;
    end

  // C3 to C4

  logic [TXN-1:0] c4_pool;
  logic        c4_live;
  logic [SLOT_W-1:0] c4_slot;
  logic [2:0]  c4_op;
  logic [15:0] c4_beat;
  logic        c4_request, c4_eligible, c4_no_hits, c4_dropped, c4_no_transaction;
  logic        c4_untracked, c4_hit_now, c4_holder;
  logic [7:0]  c4_order_seq;
  logic [7:0]  c4_order_len;
  logic [ID_W-1:0] c4_holder_id;

  always_ff @(posedge clk) begin
    c4_carry          <= c3_carry;
    c4_pool           <= pool_read;
    c4_live           <= open_write[c3_slot];
    c4_slot           <= c3_slot;
    c4_op             <= c3_op;
    c4_beat           <= c3_beat;
    c4_request        <= c3_request;
    c4_eligible       <= c3_eligible;
    c4_no_hits        <= c3_no_hits;
    c4_dropped        <= c3_dropped;
    c4_no_transaction <= c3_no_transaction;
    c4_untracked      <= c3_untracked;
    c4_hit_now        <= c3_hit_now;
    c4_holder         <= c3_holder;
    c4_holder_id      <= c3_holder_id;
    c4_order_seq      <= c3_order_seq;
    c4_order_len      <= c3_order_len;
  end

  // C4

  logic        c4_read;
  logic [2:0]  c4_kind;
  logic        c4_last;
  logic [CYCLE_W-1:0] c4_cycle;
  logic [ADDR_W-1:0]  t_addr;
  logic [7:0]  t_len;
  logic [2:0]  t_size;
  logic [1:0]  t_burst;
  logic [ID_W-1:0] t_id;
  logic        t_eligible, t_no_hits;
  logic [15:0] t_seq;
  logic        tracked, alive, completion, wrong_last;
  logic [2:0]  op4;
  logic [ADDR_W-1:0] beat_address;
  logic [CYCLE_W-1:0] latency_full;
  logic [15:0] latency;
  logic [15:0] distance;
  logic [8:0]  reorder;
  logic [15:0] highest_write, highest_read;
  logic [1:0]  have_highest;
  logic        raise;

  assign c4_read  = c4_carry[K_READ];
  assign c4_kind  = c4_carry[K_KIND +: 3];
  assign c4_last  = c4_carry[K_LAST];
  assign c4_cycle = c4_carry[K_CYCLE +: CYCLE_W];

  burst_addr u_burst (
    .addr(t_addr), .size(t_size), .len(t_len), .burst(t_burst), .beat(c4_beat),
    .beat_addr(beat_address)
  );

  always_comb begin
    tracked = (c4_kind == EV_B || c4_kind == EV_R) && c4_op != OP_NONE;

    t_addr     = c4_request ? c4_carry[K_ADDR +: ADDR_W] : c4_pool[P_ADDR +: ADDR_W];
    t_len      = c4_request ? c4_carry[K_LEN +: 8]       : c4_pool[P_LEN +: 8];
    t_size     = c4_request ? c4_carry[K_SIZE +: 3]      : c4_pool[P_SIZE +: 3];
    t_burst    = c4_request ? c4_carry[K_BURST +: 2]     : c4_pool[P_BURST +: 2];
    t_eligible = c4_request ? c4_eligible : c4_pool[P_ELIGIBLE];
    t_no_hits  = c4_request ? c4_no_hits  : c4_pool[P_NO_HITS];
    t_seq      = c4_pool[P_SEQ +: 16];

    // A W beat still belongs to its write while the slot is open and holds the write's
    // sequence byte. A beat behind an early B takes neither ID nor address from the
    // slot, because a later write may own it by then.
    alive = c4_kind == EV_W && c4_op == OP_BEAT && c4_live && t_seq[7:0] == c4_order_seq;

    if (c4_kind != EV_W)
      t_id = c4_carry[K_ID +: ID_W];
    else if (c4_holder)
      t_id = c4_holder_id;
    else if (alive)
      t_id = c4_pool[P_ID +: ID_W];
    else
      t_id = '0;
    op4   = c4_kind == EV_W && !alive ? OP_NONE : c4_op;

    completion = tracked && (c4_op == OP_FIN || c4_op == OP_BEATFIN);

    if (c4_kind == EV_R)
      wrong_last = tracked && ((c4_last && c4_beat < 16'(t_len))
                               || (!c4_last && c4_beat == 16'(t_len)));
    else
      wrong_last = alive && ((c4_last && c4_beat[7:0] < c4_order_len)
                             || (!c4_last && c4_beat[7:0] == c4_order_len));

    latency_full = c4_cycle - c4_pool[P_CYCLE +: CYCLE_W];
    latency      = latency_full[CYCLE_W-1:16] != '0 ? 16'hFFFF : latency_full[15:0];

    distance = (c4_read ? highest_read : highest_write) - t_seq;
    raise    = !have_highest[c4_read] || distance[15];
    reorder  = raise ? '0 : distance[15:9] != '0 ? 9'h1FF : distance[8:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      have_highest <= '0;
    else if (walking)
      have_highest <= '0;
    else if (c4_valid && completion && t_eligible && raise)
      have_highest[c4_read] <= 1'b1;

  always_ff @(posedge clk)
    if (c4_valid && completion && t_eligible && raise) begin
      if (c4_read) highest_read <= t_seq;
      else         highest_write <= t_seq;
    end

  // C4 to C5

  logic [ADDR_W-1:0] c5_beat_address, c6_beat_address, c7_beat_address;
  logic [USER_W-1:0] c5_user;
  logic [ADDR_W-1:0] c5_txn_addr, c6_txn_addr, c7_txn_addr;
  logic [ID_W-1:0]   c5_id, c6_id, c7_id;
  logic [SLOT_W-1:0] c5_slot, c6_slot, c7_slot;
  logic [2:0]        c5_op, c6_op, c7_op;
  logic [15:0]       c5_latency, c6_latency, c7_latency;
  logic [8:0]        c5_reorder, c6_reorder, c7_reorder;
  logic [1:0]        c5_anomaly, c6_anomaly, c7_anomaly;
  logic              c5_gate_txn, c6_gate_txn, c7_gate_txn;
  logic              c5_completion, c6_completion, c7_completion;
  logic              c5_eligible, c6_eligible, c7_eligible;
  logic              c5_dropped, c6_dropped, c7_dropped;
  logic              c5_untracked, c6_untracked, c7_untracked;

  always_ff @(posedge clk) begin
    c5_carry        <= c4_carry;
    c5_beat_address <= alive || (c4_kind == EV_R && tracked)
                       ? beat_address : (c4_request || tracked) ? t_addr : '0;
    c5_txn_addr     <= c4_request || tracked || alive ? t_addr : '0;
    c5_user         <= c4_pool[P_USER +: USER_W];
    c5_id           <= t_id;
    c5_slot         <= c4_slot;
    c5_op           <= op4;
    c5_latency      <= completion ? latency : '0;
    c5_reorder      <= completion && t_eligible ? reorder : '0;
    c5_anomaly      <= {wrong_last, c4_no_transaction};
    c5_gate_txn     <= c4_no_transaction ? c4_hit_now
                     : (completion || wrong_last) && t_eligible && !t_no_hits;
    c5_completion   <= completion;
    c5_eligible     <= completion && t_eligible;
    c5_dropped      <= c4_dropped || ((c4_kind == EV_W) && c4_op != OP_NONE && !alive)
                       || c4_holder || ((tracked || alive) && t_no_hits);
    c5_untracked    <= c4_untracked;

    c6_carry        <= c5_carry;
    c6_beat_address <= c5_beat_address;
    c6_txn_addr     <= c5_txn_addr;
    c6_id           <= c5_id;
    c6_slot         <= c5_slot;
    c6_op           <= c5_op;
    c6_latency      <= c5_latency;
    c6_reorder      <= c5_reorder;
    c6_anomaly      <= c5_anomaly;
    c6_gate_txn     <= c5_gate_txn;
    c6_completion   <= c5_completion;
    c6_eligible     <= c5_eligible;
    c6_dropped      <= c5_dropped;
    c6_untracked    <= c5_untracked;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c5_valid <= 1'b0;
      c6_valid <= 1'b0;
      c7_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
      c5_valid <= c4_valid;
      c6_valid <= c5_valid;
      c7_valid <= c6_valid;
    end

  // C5: beat tests

  logic [CONDITIONS-1:0] beat_ok;
  logic [RANGES-1:0]     c6_range_hits;
  logic [DATA_MASKS-1:0] c6_mask_hits;
  logic [RANGES-1:0]     c7_range_hits;
  logic [DATA_MASKS-1:0] c7_mask_hits;

  beat_match u_beat (
    .clk,
    .write(!c5_carry[K_READ]), .addr(c5_beat_address), .data(c5_carry[K_DATA +: DATA_W]),
    .strb(c5_carry[K_STRB +: STRB_W]),
    .ranges, .masks, .conds,
    .beat_ok, .range_hits(c6_range_hits), .mask_hits(c6_mask_hits)
  );

  logic [CONDITIONS-1:0] user_pass;

  user_match u_user (
    .clk, .rst_n, .table_entry, .table_words, .table_write, .table_hold,
    .user(c5_user), .skip(c5_anomaly[0]),
    .user_pass, .holding(user_holding)
  );

  // C6: accumulator read

  localparam int ACC = CONDITIONS + 2;

  (* ram_style = "distributed" *) logic [ACC-1:0] acc_write_table [POOL];
  (* ram_style = "distributed" *) logic [ACC-1:0] acc_read_table  [POOL];
  logic [ACC-1:0] acc_read;
  logic [ACC-1:0] c7_acc;

  assign acc_read = c6_carry[K_READ] ? acc_read_table[c6_slot] : acc_write_table[c6_slot];

  logic [ACC-1:0] acc_new;
  logic           acc_store;

  always_ff @(posedge clk) begin
    if (acc_store) begin
      if (c7_carry[K_READ]) acc_read_table[c7_slot] <= acc_new;
      else                  acc_write_table[c7_slot] <= acc_new;
    end
    if (acc_store && c7_carry[K_READ] == c6_carry[K_READ] && c7_slot == c6_slot)
      c7_acc <= acc_new;
    else
      c7_acc <= acc_read;

    c7_carry        <= c6_carry;
    c7_range_hits   <= c6_range_hits;
    c7_mask_hits    <= c6_mask_hits;
    c7_beat_address <= c6_beat_address;
    c7_txn_addr     <= c6_txn_addr;
    c7_id           <= c6_id;
    c7_slot         <= c6_slot;
    c7_op           <= c6_op;
    c7_latency      <= c6_latency;
    c7_reorder      <= c6_reorder;
    c7_anomaly      <= c6_anomaly;
    c7_gate_txn     <= c6_gate_txn;
    c7_completion   <= c6_completion;
    c7_eligible     <= c6_eligible;
    c7_dropped      <= c6_dropped;
    c7_untracked    <= c6_untracked;
  end

  // C7: accumulate, free, test

  logic                  c7_read;
  logic [1:0]            c7_resp;
  logic [CONDITIONS-1:0] beat_bits;
  logic [1:0]            resp_high;
  logic [1:0]            txn_resp;

  assign c7_read = c7_carry[K_READ];
  assign c7_resp = c7_carry[K_RESP +: 2];

  always_comb begin
    beat_bits = c7_op == OP_BEAT || c7_op == OP_BEATFIN ? beat_ok & user_pass : '0;
    resp_high = c7_read && c7_resp > c7_acc[CONDITIONS +: 2] ? c7_resp : c7_acc[CONDITIONS +: 2];
    acc_new   = c7_op == OP_CLEAR ? '0 : {resp_high, c7_acc[CONDITIONS-1:0] | beat_bits};
    acc_store = c7_valid && (c7_op == OP_CLEAR || c7_op == OP_BEAT);
    txn_resp  = c7_read ? resp_high : c7_resp;

  end

  logic [CONDITIONS-1:0] txn_hit;

  txn_match u_txn (
    .clk,
    .write(!c7_read), .id(c7_id), .resp(txn_resp), .latency(c7_latency),
    .reorder(c7_reorder), .accumulated(acc_new[CONDITIONS-1:0]), .anomaly(c7_anomaly),
    .user_pass, .conds,
    .hit(txn_hit)
  );

  // C8: output

  logic c8_gate;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= c7_valid;

  always_ff @(posedge clk) begin
    c8_gate          <= c7_gate_txn;
    out_end_of_cycle <= c7_carry[K_END];
    out_cycle        <= c7_carry[K_CYCLE +: CYCLE_W];
    out_stamp        <= c7_carry[K_STAMP +: STAMP_W];
    out_trigger      <= c7_carry[K_TRIGGER];
    out_kind         <= c7_carry[K_KIND +: 3];
    out_write        <= !c7_read;
    out_id           <= c7_id;
    out_addr         <= c7_beat_address;
    out_latency      <= c7_latency;
    out_anomaly      <= c7_anomaly;
    out_txn_addr     <= c7_txn_addr;
    out_len          <= c7_carry[K_LEN +: 8];
    out_size         <= c7_carry[K_SIZE +: 3];
    out_burst        <= c7_carry[K_BURST +: 2];
    out_user         <= c7_carry[K_USER +: USER_W];
    out_data         <= c7_carry[K_DATA +: DATA_W];
    out_strb         <= c7_carry[K_STRB +: STRB_W];
    out_last         <= c7_carry[K_LAST];
    out_resp         <= c7_carry[K_RESP +: 2];
    out_completion   <= c7_completion;
    out_eligible     <= c7_eligible;
    out_dropped      <= c7_dropped;
    out_untracked    <= c7_untracked;
    out_range_hits   <= c7_range_hits;
    out_mask_hits    <= c7_mask_hits;
  end

  assign out_hit = c8_gate ? txn_hit : '0;

  // status
  assign pipe_empty = !(c0_valid || c1_valid || c2_valid || c3_valid || c4_valid || c5_valid
                        || c6_valid || c7_valid || out_valid);
  assign all_synced         = synced == 10'd512;
  assign hits_enabled       = hit_enable;
  assign outstanding_writes = outstanding[0];
  assign outstanding_reads  = outstanding[1];

endmodule
