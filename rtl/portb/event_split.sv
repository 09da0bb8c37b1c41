// Record FIFO entries to channel events, B, R, AW, W, AR, one a cycle
module event_split
  import pod_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // record FIFO head
  input  logic                  rx_valid,
  output logic                  rx_pop,
  input  logic                  rx_control,
  input  logic [RECORD_W-1:0]   rx_payload,
  input  logic [CYCLE_W-1:0]    rx_cycle,
  input  logic [STAMP_W-1:0]    rx_stamp,
  input  logic [3:0]            rx_kind,
  input  logic [23:0]           rx_info,

  // current event, taken with ev_take
  output logic                  ev_valid,
  input  logic                  ev_take,
  output logic [2:0]            ev_kind,
  output logic                  ev_first,
  output logic                  ev_end,
  output logic [ID_W-1:0]       ev_id,
  output logic [ADDR_W-1:0]     ev_addr,
  output logic [7:0]            ev_len,
  output logic [2:0]            ev_size,
  output logic [1:0]            ev_burst,
  output logic [USER_W-1:0]     ev_user,
  output logic [DATA_W-1:0]     ev_data,
  output logic [STRB_W-1:0]     ev_strb,
  output logic                  ev_last,
  output logic [1:0]            ev_resp,
  output logic [CYCLE_W-1:0]    ev_cycle,
  output logic [STAMP_W-1:0]    ev_stamp,
  output logic                  ev_trigger,
  output logic [3:0]            ev_sync_kind,
  output logic [23:0]           ev_info,
  output logic [7:0]            ev_aw_len
);

  logic                 held;
  logic                 control;
  logic                 started;
  logic [RECORD_W-1:0]  payload;
  logic [CYCLE_W-1:0]   cycle;
  logic [STAMP_W-1:0]   stamp;
  logic [3:0]           sync_kind;
  logic [23:0]          info;

  // channels still to split, in split order B, R, AW, W, AR
  logic [4:0]           pending;
  logic [4:0]           first_pending;
  logic [4:0]           rest;
  logic                 done;

  always_comb begin
    first_pending = '0;
    for (int c = 4; c >= 0; c--)
      if (pending[c]) first_pending = 5'(1 << c);
    rest = pending & ~first_pending;
  end

  assign done   = held && ev_take && rest == '0;
  assign rx_pop = rx_valid && (!held || done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held    <= 1'b0;
      pending <= '0;
      started <= 1'b0;
    end else if (rx_pop) begin
      held    <= 1'b1;
      started <= 1'b0;
      pending <= rx_control ? 5'd0 :
                 {rx_payload[F_AR_VALID], rx_payload[F_W_VALID], rx_payload[F_AW_VALID],
                  rx_payload[F_R_VALID], rx_payload[F_B_VALID]};
    end else if (held && ev_take) begin
      if (done) held <= 1'b0;
      pending <= rest;
      started <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rx_pop) begin
      control   <= rx_control;
      payload   <= rx_payload;
      cycle     <= rx_cycle;
      stamp     <= rx_stamp;
      sync_kind <= rx_kind;
      info      <= rx_info;
    end

  // event fields
  always_comb begin
    ev_valid     = held;
    ev_first     = !started && !control;
    ev_end       = !control && rest == '0;
    ev_cycle     = cycle;
    ev_stamp     = stamp;
    ev_trigger   = payload[F_TRIGGER] && !control && rest == '0;
    ev_sync_kind = sync_kind;
    ev_info      = info;
    ev_aw_len    = payload[F_AW_LEN +: 8];

    ev_id    = '0;
    ev_addr  = '0;
    ev_len   = '0;
    ev_size  = '0;
    ev_burst = '0;
    ev_user  = '0;
    ev_data  = '0;
    ev_strb  = '0;
    ev_last  = 1'b0;
    ev_resp  = '0;

    if (control)
      ev_kind = EV_SYNC;
    else if (first_pending[0]) begin
      ev_kind = EV_B;
      ev_id   = payload[F_B_ID +: ID_W];
      ev_resp = payload[F_B_RESP +: 2];
    end else if (first_pending[1]) begin
      ev_kind = EV_R;
      ev_id   = payload[F_R_ID +: ID_W];
      ev_data = payload[F_R_DATA +: DATA_W];
      ev_strb = '1;
      ev_last = payload[F_R_LAST];
      ev_resp = payload[F_R_RESP +: 2];
    end else if (first_pending[2]) begin
      ev_kind  = EV_AW;
      ev_id    = payload[F_AW_ID +: ID_W];
      ev_addr  = payload[F_AW_ADDR +: ADDR_W];
      ev_len   = payload[F_AW_LEN +: 8];
      ev_size  = payload[F_AW_SIZE +: 3];
      ev_burst = payload[F_AW_BURST +: 2];
      ev_user  = payload[F_AW_USER +: USER_W];
    end else if (first_pending[3]) begin
      ev_kind = EV_W;
      ev_data = payload[F_W_DATA +: DATA_W];
      ev_strb = payload[F_W_STRB +: STRB_W];
      ev_last = payload[F_W_LAST];
    end else if (first_pending[4]) begin
      ev_kind  = EV_AR;
      ev_id    = payload[F_AR_ID +: ID_W];
      ev_addr  = payload[F_AR_ADDR +: ADDR_W];
      ev_len   = payload[F_AR_LEN +: 8];
      ev_size  = payload[F_AR_SIZE +: 3];
      ev_burst = payload[F_AR_BURST +: 2];
      ev_user  = payload[F_AR_USER +: USER_W];
    end else
      ev_kind = EV_NONE;
  end

endmodule
