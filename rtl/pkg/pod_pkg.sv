// Shared widths, link framing constants and record layout
package pod_pkg;

  localparam int PORTS        = 4;
  localparam int ID_W         = 8;
  localparam int ADDR_W       = 40;
  localparam int DATA_W       = 64;
  localparam int STRB_W       = 8;
  localparam int USER_W       = 16;
  localparam int CYCLE_W      = 40;
  localparam int RECORD_W     = 320;
  localparam int STAMP_W      = 16;
  // trace count tag: which restart of the whole prototype a trace record belongs to
  localparam int COUNT_W      = 16;

  // link framing
  localparam logic [7:0] SYNC_RECORD = 8'hD8;
  localparam logic [7:0] SYNC_IDLE   = 8'h27;
  localparam int RECORD_WORDS = 12;
  localparam int IDLE_WORDS   = 2;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [3:0] IDLE_KIND_BALANCE = 4'd0;
  localparam logic [3:0] IDLE_KIND_COUNT   = 4'd1;

  // record payload fields, bit 0 is bit 0 of frame word 1
  localparam int F_AW_VALID = 0;
  localparam int F_W_VALID  = 1;
  localparam int F_B_VALID  = 2;
  localparam int F_AR_VALID = 3;
  localparam int F_R_VALID  = 4;

  localparam int F_AW_ID    = 5;     // 8
  localparam int F_AW_ADDR  = 13;    // 40
  localparam int F_AW_LEN   = 53;    // 8
  localparam int F_AW_SIZE  = 61;    // 3
  localparam int F_AW_BURST = 64;    // 2
  localparam int F_AW_USER  = 66;    // 16

  localparam int F_W_DATA   = 82;    // 64
  localparam int F_W_STRB   = 146;   // 8
  localparam int F_W_LAST   = 154;   // 1

  localparam int F_B_ID     = 155;   // 8
  localparam int F_B_RESP   = 163;   // 2

  localparam int F_AR_ID    = 165;   // 8
  localparam int F_AR_ADDR  = 173;   // 40
  localparam int F_AR_LEN   = 213;   // 8
  localparam int F_AR_SIZE  = 221;   // 3
  localparam int F_AR_BURST = 224;   // 2
  localparam int F_AR_USER  = 226;   // 16

  localparam int F_R_ID     = 242;   // 8
  localparam int F_R_DATA   = 250;   // 64
  localparam int F_R_RESP   = 314;   // 2
  localparam int F_R_LAST   = 316;   // 1

  localparam int F_TRIGGER  = 317;   // 1, bits 318 and 319 reserved (zero)

  // channel event kinds, in split order
  localparam logic [2:0] EV_B    = 3'd0;
  localparam logic [2:0] EV_R    = 3'd1;
  localparam logic [2:0] EV_AW   = 3'd2;
  localparam logic [2:0] EV_W    = 3'd3;
  localparam logic [2:0] EV_AR   = 3'd4;
  localparam logic [2:0] EV_NONE = 3'd5;   // record with no handshake, carries the end of its cycle
  localparam logic [2:0] EV_SYNC = 3'd6;   // idle frame contents forwarded while resynchronizing

  // AXI burst types and responses
  localparam logic [1:0] BURST_FIXED = 2'd0;
  localparam logic [1:0] BURST_INCR  = 2'd1;
  localparam logic [1:0] BURST_WRAP  = 2'd2;

  // matcher sizes
  localparam int RANGES     = 18;
  localparam int DATA_MASKS = 8;
  localparam int CONDITIONS = 8;
  localparam int STEPS      = 4;
  localparam int TRIGGERS   = 3;

  // context tables
  localparam int OUTSTANDING = 256;
  localparam int STAGING     = 16;
  localparam int FIFO_CAP    = 6;

  // per-port settings, flat vectors
  localparam int RANGE_BITS = 80;    // base 39:0, limit 79:40
  localparam int MASK_BITS  = 128;   // mask 63:0, value 127:64
  localparam int COND_BITS  = 71;
  localparam int C_ENABLE   = 0;
  localparam int C_KIND     = 1;     // 1 anomaly
  localparam int C_DIRS     = 2;     // 2 bits, bit 0 writes, bit 1 reads
  localparam int C_MASK_EN  = 4;
  localparam int C_MASK_IDX = 5;     // 3
  localparam int C_RESP     = 8;     // 4
  localparam int C_RANGES   = 12;    // 18
  localparam int C_ID_VALUE = 30;    // 8
  localparam int C_ID_MASK  = 38;    // 8
  localparam int C_LATENCY  = 46;    // 16
  localparam int C_REORDER  = 62;    // 9
  localparam int USER_BITS  = 32;    // value 15:0, mask 31:16

  // sequencer step settings
  localparam int SOURCES    = 36;    // 32 port conditions, 3 trigger inputs, prototype trigger
  localparam int STEP_BITS  = 76;    // sources 35:0, count 51:36, window 75:52

  // breakpoint log entry
  localparam int LOG_W = 128;
  localparam logic [3:0] LOG_BREAK    = 4'd1;
  localparam logic [3:0] LOG_LOSS     = 4'd2;
  localparam logic [3:0] LOG_RESUME   = 4'd3;
  localparam logic [3:0] LOG_HITS_ON  = 4'd4;
  localparam logic [3:0] LOG_HELD_OUT = 4'd5;
  localparam logic [3:0] LOG_ADMITTED = 4'd6;
  localparam logic [3:0] LOG_OVERFLOW = 4'd7;
  localparam logic [3:0] LOG_FLUSH    = 4'd8;

  // sequencer timing
  localparam int DEADLINE_CYCLES  = 72;
  localparam int ADMIT_WINDOW     = 64;
  localparam int SETTLE_DEFAULT   = 4096;

endpackage
