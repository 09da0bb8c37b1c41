// Trace settings and filter of one port, placed beside its port core
//
// TRACE_FILTER, TRACE_ID, TRACE_RANGES and TRACE_BUDGET of block 1 + PORT are
// registered where they arrive like the port's other settings; the filter keeps its
// stored records in its own FIFO, and only the FIFO head, the open loss and the two
// counters leave the port for the merge and the port readout.
module trace_port
  import pod_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // settings bus
  input  logic                  set_write,
  input  logic [15:0]           set_address,
  input  logic [25:0]           set_data,

  // port core output stream
  input  logic                  out_valid,
  input  logic [CYCLE_W-1:0]    out_cycle,
  input  logic [CONDITIONS-1:0] out_hit,
  input  logic [RANGES-1:0]     out_range_hits,
  input  logic [DATA_MASKS-1:0] out_mask_hits,
  input  logic [2:0]            out_kind,
  input  logic [ID_W-1:0]       out_id,
  input  logic [ADDR_W-1:0]     out_addr,
  input  logic [15:0]           out_latency,
  input  logic [7:0]            out_len,
  input  logic [2:0]            out_size,
  input  logic [1:0]            out_burst,
  input  logic [DATA_W-1:0]     out_data,
  input  logic [STRB_W-1:0]     out_strb,
  input  logic                  out_last,
  input  logic [1:0]            out_resp,

  // link loss
  input  logic                  loss_valid,
  input  logic [CYCLE_W-1:0]    loss_last_good,
  input  logic [3:0]            loss_reason,
  input  logic                  loss_drained,

  // capture end
  input  logic                  end_valid,
  input  logic [CYCLE_W-1:0]    end_cycle,

  // the merge's current count tag
  input  logic [COUNT_W-1:0]    count_now,

  // to the merge
  output logic                  head_valid,
  output logic [127:0]          head_record,
  output logic [COUNT_W-1:0]    head_count,
  input  logic                  head_pop,
  output logic                  loss_open,
  output logic [CYCLE_W-1:0]    loss_open_cycle,
  output logic [COUNT_W-1:0]    loss_open_count,

  output logic [31:0]           dropped,
  output logic [31:0]           overflows
);

  localparam logic [7:0] BLOCK = 8'(1 + PORT);

  // TRACE_FILTER, TRACE_ID, TRACE_RANGES and TRACE_BUDGET, registered where they
  // arrive like the port's other settings
  logic        mine;
  logic [7:0]  offset;
  logic [25:0] data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mine   <= 1'b0;
      offset <= '0;
      data   <= '0;
    end else begin
      mine   <= set_write && set_address[15:8] == BLOCK;
      offset <= set_address[7:0];
      data   <= set_data;
    end

  logic [4:0]            kinds;
  logic [CONDITIONS-1:0] conditions;
  logic [ID_W-1:0]       id_value;
  logic [ID_W-1:0]       id_mask;
  logic [RANGES-1:0]     range_select;
  logic [DATA_MASKS-1:0] mask_select;
  logic [5:0]            rate;
  logic [6:0]            resume;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      kinds        <= '0;
      conditions   <= '0;
      id_value     <= '0;
      id_mask      <= '0;
      range_select <= '0;
      mask_select  <= '0;
      rate         <= '0;
      resume       <= '0;
    end else if (mine) begin
      case (offset)
        8'h08: begin
          kinds      <= data[4:0];
          conditions <= data[15:8];
        end
        8'h09: begin
          id_value <= data[7:0];
          id_mask  <= data[15:8];
        end
        8'h0A: begin
          range_select <= {data[25:24], data[15:0]};
          mask_select  <= data[23:16];
        end
        8'h0B: begin
          rate   <= data[5:0];
          resume <= data[14:8];
        end
        default: ;
      endcase
    end

  trace_filter filter (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_index       (2'(PORT)),
    .kinds            (kinds),
    .conditions       (conditions),
    .id_value         (id_value),
    .id_mask          (id_mask),
    .range_select     (range_select),
    .mask_select      (mask_select),
    .rate             (rate),
    .resume           (resume),
    .out_valid        (out_valid),
    .out_cycle        (out_cycle),
    .out_hit          (out_hit),
    .out_range_hits   (out_range_hits),
    .out_mask_hits    (out_mask_hits),
    .out_kind         (out_kind),
    .out_id           (out_id),
    .out_addr         (out_addr),
    .out_latency      (out_latency),
    .out_len          (out_len),
    .out_size         (out_size),
    .out_burst        (out_burst),
    .out_data         (out_data),
    .out_strb         (out_strb),
    .out_last         (out_last),
    .out_resp         (out_resp),
    .loss_valid       (loss_valid),
    .loss_last_good   (loss_last_good),
    .loss_reason      (loss_reason),
    .loss_drained     (loss_drained),
    .end_valid        (end_valid),
    .end_cycle        (end_cycle),
    .count_now        (count_now),
    .head_valid       (head_valid),
    .head_record      (head_record),
    .head_count       (head_count),
    .head_pop         (head_pop),
    .loss_open        (loss_open),
    .loss_open_cycle  (loss_open_cycle),
    .loss_open_count  (loss_open_count),
    .dropped          (dropped),
    .overflows        (overflows)
  );

endmodule
