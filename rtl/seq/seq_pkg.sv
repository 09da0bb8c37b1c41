// Cycle summary carried from the hit collectors to the sequencer
package seq_pkg;

  import pod_pkg::*;

  // summary fields
  localparam int S_CYCLE       = 0;     // 40
  localparam int S_STAMP       = 40;    // 16
  localparam int S_HITS        = 56;    // 8
  localparam int S_TRIGGER     = 64;    // 1
  localparam int S_DET_VALID   = 65;    // 1
  localparam int S_DET_COND    = 66;    // 3
  localparam int S_DET_WRITE   = 69;    // 1
  localparam int S_DET_ID      = 70;    // 8
  localparam int S_DET_ADDR    = 78;    // 40
  localparam int S_DET_LATENCY = 118;   // 16
  localparam int SUM_W         = 134;

  // transaction detail alone, as kept beside a released cycle
  localparam int DET_W = SUM_W - S_DET_VALID;

  // breakpoint log entry fields
  localparam int L_TYPE    = 0;     // 4
  localparam int L_PORT    = 4;     // 2
  localparam int L_COND    = 6;     // 3
  localparam int L_DIR     = 9;     // 1
  localparam int L_ID      = 10;    // 8
  localparam int L_CYCLE   = 18;    // 40
  localparam int L_ADDR    = 58;    // 40
  localparam int L_LATENCY = 98;    // 16
  localparam int L_REASON  = 114;   // 14

  localparam int TRANSPORT_STAGES = 3;
  localparam int SUMMARY_DEPTH    = 16;
  localparam int TRIGGER_DEPTH    = 16;

endpackage
