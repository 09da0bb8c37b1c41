// Out-of-context timing harness for one port's history and latency with the capture unit
module history_ooc_top
  import pod_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         stream_in,
  input  logic         control_in,

  output logic [31:0]  history_data,
  output logic [10:0]  write_pointer,
  output logic         wrapped,
  output logic         frozen,
  output logic [31:0]  overflows,
  output logic [31:0]  histogram_data,
  output logic [63:0]  minimum_maximum,
  output logic [95:0]  sum,
  output logic [63:0]  count,
  output logic [31:0]  misses,
  output logic         waiting,
  output logic         capture_frozen,
  output logic         capture_end,
  output logic [CYCLE_W-1:0] end_cycle
);

  localparam int EVENT_W   = 3 + 1 + CYCLE_W + ID_W + 1 + ADDR_W + 8 + 3 + 2 + USER_W + DATA_W
                           + STRB_W + 1 + 2 + 1 + 1 + 1 + 16 + 1;
  localparam int CONTROL_W = 4 + CYCLE_W + 3 + 1 + 10 + 14 + 1 + CYCLE_W + 1 + CYCLE_W + 32 + 1
                           + PORTS + PORTS + 1 + 1 + 1;

  logic [EVENT_W-1:0]   stream;
  logic [CONTROL_W-1:0] control;

  ooc_chain #(.WIDTH(EVENT_W)) u_stream (
    .clk (clk), .shift (shift), .serial (stream_in), .value (stream));
  ooc_chain #(.WIDTH(CONTROL_W)) u_control (
    .clk (clk), .shift (shift), .serial (control_in), .value (control));

  // stream fields
  logic               event_valid;
  logic [2:0]         event_kind;
  logic               event_end;
  logic [CYCLE_W-1:0] event_cycle;
  logic [ID_W-1:0]    event_id;
  logic               event_dropped;
  logic [ADDR_W-1:0]  event_addr;
  logic [7:0]         event_len;
  logic [2:0]         event_size;
  logic [1:0]         event_burst;
  logic [USER_W-1:0]  event_user;
  logic [DATA_W-1:0]  event_data;
  logic [STRB_W-1:0]  event_strb;
  logic               event_last;
  logic [1:0]         event_resp;
  logic               event_completion;
  logic               event_eligible;
  logic               event_write;
  logic [15:0]        event_latency;

  assign {event_latency, event_write, event_eligible, event_completion, event_resp, event_last,
          event_strb, event_data, event_user, event_burst, event_size, event_len, event_addr,
          event_dropped, event_id, event_cycle, event_end, event_kind, event_valid} = stream;

  // control fields
  logic [3:0]         loss_reason;
  logic [CYCLE_W-1:0] loss_last_good;
  logic [2:0]         histogram_shift;
  logic               histogram_read;
  logic [9:0]         histogram_address;
  logic [13:0]        history_address;
  logic               released_valid;
  logic [CYCLE_W-1:0] released_cycle;
  logic               break_pulse;
  logic [CYCLE_W-1:0] break_cycle;
  logic [31:0]        post_count;
  logic               stop_ack;
  logic [PORTS-1:0]   record_arrival;
  logic [PORTS-1:0]   port_live;
  logic               loss_valid;
  logic               loss_drained;
  logic               released_forgotten;
  logic               commit_forgotten;

  assign {released_forgotten, loss_drained, loss_valid, port_live, record_arrival, stop_ack, post_count, break_cycle, break_pulse,
          released_cycle, released_valid, history_address, histogram_address, histogram_read,
          histogram_shift, loss_last_good, loss_reason} = control;

  logic               commit_valid;
  logic [CYCLE_W-1:0] commit_cycle;

  capture u_capture (
    .clk, .rst_n,
    .released_valid, .released_cycle, .released_forgotten, .break_pulse, .break_cycle,
    .post_count, .stop_ack,
    .record_arrival, .port_live,
    .restart        (1'b0),
    .commit_valid, .commit_cycle, .commit_forgotten, .waiting,
    .frozen         (capture_frozen),
    .capture_end, .end_cycle
  );

  history u_history (
    .clk, .rst_n,
    .event_valid, .event_kind,
    .event_end_of_cycle (event_end),
    .event_cycle, .event_id, .event_dropped, .event_addr, .event_len, .event_size,
    .event_burst, .event_user, .event_data, .event_strb, .event_last, .event_resp,
    .loss_valid, .loss_reason, .loss_last_good, .loss_drained,
    .commit_valid, .commit_cycle, .commit_forgotten, .capture_frozen,
    .read_address       (history_address),
    .read_data          (history_data),
    .write_pointer, .wrapped, .frozen, .overflows
  );

  latency u_latency (
    .clk, .rst_n,
    .event_valid, .event_completion, .event_eligible, .event_write, .event_latency,
    .histogram_shift,
    .read               (histogram_read),
    .read_address       (histogram_address),
    .read_data          (histogram_data),
    .minimum_maximum, .sum, .count, .misses
  );

endmodule
