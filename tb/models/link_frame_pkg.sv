// Link frame layout and CRC for the testbench, written from the link format
`timescale 1ns/1ps
package link_frame_pkg;

  localparam logic [7:0] SYNC_RECORD = 8'hD8;
  localparam logic [7:0] SYNC_IDLE   = 8'h27;

  // payload bit positions
  localparam int P_AW_VALID = 0;
  localparam int P_W_VALID  = 1;
  localparam int P_B_VALID  = 2;
  localparam int P_AR_VALID = 3;
  localparam int P_R_VALID  = 4;
  localparam int P_AW_ID    = 5;
  localparam int P_AW_ADDR  = 13;
  localparam int P_AW_LEN   = 53;
  localparam int P_AW_SIZE  = 61;
  localparam int P_AW_BURST = 64;
  localparam int P_AW_USER  = 66;
  localparam int P_W_DATA   = 82;
  localparam int P_W_STRB   = 146;
  localparam int P_W_LAST   = 154;
  localparam int P_B_ID     = 155;
  localparam int P_B_RESP   = 163;
  localparam int P_AR_ID    = 165;
  localparam int P_AR_ADDR  = 173;
  localparam int P_AR_LEN   = 213;
  localparam int P_AR_SIZE  = 221;
  localparam int P_AR_BURST = 224;
  localparam int P_AR_USER  = 226;
  localparam int P_R_ID     = 242;
  localparam int P_R_DATA   = 250;
  localparam int P_R_RESP   = 314;
  localparam int P_R_LAST   = 316;
  localparam int P_TRIGGER  = 317;

  typedef struct packed {
    bit         aw_valid;
    bit [7:0]   aw_id;
    bit [39:0]  aw_addr;
    bit [7:0]   aw_len;
    bit [2:0]   aw_size;
    bit [1:0]   aw_burst;
    bit [15:0]  aw_user;
    bit         w_valid;
    bit [63:0]  w_data;
    bit [7:0]   w_strb;
    bit         w_last;
    bit         b_valid;
    bit [7:0]   b_id;
    bit [1:0]   b_resp;
    bit         ar_valid;
    bit [7:0]   ar_id;
    bit [39:0]  ar_addr;
    bit [7:0]   ar_len;
    bit [2:0]   ar_size;
    bit [1:0]   ar_burst;
    bit [15:0]  ar_user;
    bit         r_valid;
    bit [7:0]   r_id;
    bit [63:0]  r_data;
    bit [1:0]   r_resp;
    bit         r_last;
    bit         trigger;
  } record_t;

  // Fields of a channel without a handshake go out as zeros.
  function automatic bit [319:0] pack_record(record_t r);
    bit [319:0] p = '0;
    p[P_AW_VALID] = r.aw_valid;
    p[P_W_VALID]  = r.w_valid;
    p[P_B_VALID]  = r.b_valid;
    p[P_AR_VALID] = r.ar_valid;
    p[P_R_VALID]  = r.r_valid;
    if (r.aw_valid) begin
      p[P_AW_ID    +: 8]  = r.aw_id;
      p[P_AW_ADDR  +: 40] = r.aw_addr;
      p[P_AW_LEN   +: 8]  = r.aw_len;
      p[P_AW_SIZE  +: 3]  = r.aw_size;
      p[P_AW_BURST +: 2]  = r.aw_burst;
      p[P_AW_USER  +: 16] = r.aw_user;
    end
    if (r.w_valid) begin
      p[P_W_DATA +: 64] = r.w_data;
      p[P_W_STRB +: 8]  = r.w_strb;
      p[P_W_LAST]       = r.w_last;
    end
    if (r.b_valid) begin
      p[P_B_ID   +: 8] = r.b_id;
      p[P_B_RESP +: 2] = r.b_resp;
    end
    if (r.ar_valid) begin
      p[P_AR_ID    +: 8]  = r.ar_id;
      p[P_AR_ADDR  +: 40] = r.ar_addr;
      p[P_AR_LEN   +: 8]  = r.ar_len;
      p[P_AR_SIZE  +: 3]  = r.ar_size;
      p[P_AR_BURST +: 2]  = r.ar_burst;
      p[P_AR_USER  +: 16] = r.ar_user;
    end
    if (r.r_valid) begin
      p[P_R_ID   +: 8]  = r.r_id;
      p[P_R_DATA +: 64] = r.r_data;
      p[P_R_RESP +: 2]  = r.r_resp;
      p[P_R_LAST]       = r.r_last;
    end
    p[P_TRIGGER] = r.trigger;
    return p;
  endfunction

  function automatic record_t unpack_record(bit [319:0] p);
    record_t r;
    r.aw_valid = p[P_AW_VALID];
    r.w_valid  = p[P_W_VALID];
    r.b_valid  = p[P_B_VALID];
    r.ar_valid = p[P_AR_VALID];
    r.r_valid  = p[P_R_VALID];
    r.aw_id    = p[P_AW_ID    +: 8];
    r.aw_addr  = p[P_AW_ADDR  +: 40];
    r.aw_len   = p[P_AW_LEN   +: 8];
    r.aw_size  = p[P_AW_SIZE  +: 3];
    r.aw_burst = p[P_AW_BURST +: 2];
    r.aw_user  = p[P_AW_USER  +: 16];
    r.w_data   = p[P_W_DATA   +: 64];
    r.w_strb   = p[P_W_STRB   +: 8];
    r.w_last   = p[P_W_LAST];
    r.b_id     = p[P_B_ID     +: 8];
    r.b_resp   = p[P_B_RESP   +: 2];
    r.ar_id    = p[P_AR_ID    +: 8];
    r.ar_addr  = p[P_AR_ADDR  +: 40];
    r.ar_len   = p[P_AR_LEN   +: 8];
    r.ar_size  = p[P_AR_SIZE  +: 3];
    r.ar_burst = p[P_AR_BURST +: 2];
    r.ar_user  = p[P_AR_USER  +: 16];
    r.r_id     = p[P_R_ID     +: 8];
    r.r_data   = p[P_R_DATA   +: 64];
    r.r_resp   = p[P_R_RESP   +: 2];
    r.r_last   = p[P_R_LAST];
    r.trigger  = p[P_TRIGGER];
    return r;
  endfunction

  // CRC-16/CCITT-FALSE over the top bits of a word, most significant first
  function automatic bit [15:0] crc_step(bit [15:0] crc, bit [31:0] word, int bits);
    bit feedback;
    for (int i = 31; i > 31 - bits; i--) begin
      feedback = crc[15] ^ word[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // A frame is packed with word k in bits 32k+31 to 32k.
  function automatic bit [15:0] record_crc(bit [383:0] frame);
    bit [15:0] crc = 16'hFFFF;
    for (int k = 0; k < 11; k++) crc = crc_step(crc, frame[32 * k +: 32], 32);
    return crc_step(crc, frame[352 +: 32], 16);
  endfunction

  function automatic bit [15:0] idle_crc(bit [63:0] frame);
    bit [15:0] crc = 16'hFFFF;
    crc = crc_step(crc, frame[31:0], 32);
    return crc_step(crc, frame[63:32], 16);
  endfunction

  function automatic bit [383:0] record_frame(bit [39:0] cycle, bit [319:0] payload);
    bit [383:0] frame;
    frame[31:0]    = {SYNC_RECORD, cycle[23:0]};
    frame[351:32]  = payload;
    frame[383:352] = {cycle[39:24], 16'h0000};
    frame[367:352] = record_crc(frame);
    return frame;
  endfunction

  function automatic bit [63:0] idle_frame(bit [3:0] kind, bit [23:0] info);
    bit [63:0] frame;
    frame[31:0]  = {SYNC_IDLE, info};
    frame[63:32] = {kind, 12'h000, 16'h0000};
    frame[47:32] = idle_crc(frame);
    return frame;
  endfunction

  function automatic bit [23:0] count_info(int pair, int count);
    bit [23:0] info = '0;
    info[17]    = pair[8];
    info[16:9]  = pair[7:0];
    info[8:0]   = count[8:0];
    return info;
  endfunction

endpackage
