// Trace unit as one block for its unit testbench and out-of-context runs: the four
// per-port filters (trace_port) and the shared merge, SDRAM and readout (trace_core).
// The pod's top level places each trace_port beside its port core instead.
module trace_top
  import pod_pkg::*;
#(
  parameter int RING_LOG2      = 22,
  parameter int INIT_CYCLES    = 25000,
  parameter int REFRESH_CYCLES = 960
) (
  input  logic                               clk_core,
  input  logic                               rst_core_n,
  input  logic                               clk_sdram,
  input  logic                               clk_dq7,
  input  logic                               rst_sdram_n,
  input  logic                               rst_sdram_power_n,

  // settings bus
  input  logic                               set_write,
  input  logic [15:0]                        set_address,
  input  logic [23:0]                        set_data,

  // port core output streams, port p in slice p
  input  logic [PORTS-1:0]                   out_valid,
  input  logic [PORTS*CYCLE_W-1:0]           out_cycle,
  input  logic [PORTS*CONDITIONS-1:0]        out_hit,
  input  logic [PORTS*RANGES-1:0]            out_range_hits,
  input  logic [PORTS*DATA_MASKS-1:0]        out_mask_hits,
  input  logic [PORTS*3-1:0]                 out_kind,
  input  logic [PORTS*ID_W-1:0]              out_id,
  input  logic [PORTS*ADDR_W-1:0]            out_addr,
  input  logic [PORTS*16-1:0]                out_latency,
  input  logic [PORTS*8-1:0]                 out_len,
  input  logic [PORTS*3-1:0]                 out_size,
  input  logic [PORTS*2-1:0]                 out_burst,
  input  logic [PORTS*DATA_W-1:0]            out_data,
  input  logic [PORTS*STRB_W-1:0]            out_strb,
  input  logic [PORTS-1:0]                   out_last,
  input  logic [PORTS*2-1:0]                 out_resp,

  // link losses
  input  logic [PORTS-1:0]                   loss_valid,
  input  logic [PORTS*CYCLE_W-1:0]           loss_last_good,
  input  logic [PORTS*4-1:0]                 loss_reason,
  input  logic [PORTS-1:0]                   loss_drained,

  // sequencer, capture end and host commands
  input  logic [CYCLE_W-1:0]                 released_cycle,
  input  logic                               released_valid,
  input  logic                               released_forgotten,
  input  logic                               end_valid,
  input  logic [CYCLE_W-1:0]                 end_cycle,
  input  logic                               stop_request,
  input  logic                               restart_request,

  // block space 9
  input  logic                               read_request,
  input  logic [32:0]                        read_address,
  output logic                               read_valid,
  output logic [31:0]                        read_data,

  output logic [31:0]                        trace_status,
  output logic [31:0]                        trace_stored,
  output logic [PORTS*32-1:0]                dropped,
  output logic [PORTS*32-1:0]                overflows,

  output logic                               sdram_cke,
  output logic                               sdram_cs_n,
  output logic                               sdram_ras_n,
  output logic                               sdram_cas_n,
  output logic                               sdram_we_n,
  output logic [1:0]                         sdram_ba,
  output logic [12:0]                        sdram_a,
  output logic [3:0]                         sdram_dqm,
  inout  wire  [31:0]                        sdram_dq
);


  logic [PORTS-1:0]         head_valid;
  logic [PORTS*128-1:0]     head_record;
  logic [PORTS*COUNT_W-1:0] head_count;
  logic [PORTS-1:0]         head_pop;
  logic [PORTS-1:0]         loss_open;
  logic [PORTS*CYCLE_W-1:0] loss_open_cycle;
  logic [PORTS*COUNT_W-1:0] loss_open_count;
  logic [COUNT_W-1:0]       count_now;

  for (genvar p = 0; p < PORTS; p++) begin : port
    trace_port #(.PORT(p)) u_trace_port (
      .clk              (clk_core),
      .rst_n            (rst_core_n),
      .set_write        (set_write),
      .set_address      (set_address),
      .set_data         (set_data),
      .out_valid        (out_valid[p]),
      .out_cycle        (out_cycle[p*CYCLE_W +: CYCLE_W]),
      .out_hit          (out_hit[p*CONDITIONS +: CONDITIONS]),
      .out_range_hits   (out_range_hits[p*RANGES +: RANGES]),
      .out_mask_hits    (out_mask_hits[p*DATA_MASKS +: DATA_MASKS]),
      .out_kind         (out_kind[p*3 +: 3]),
      .out_id           (out_id[p*ID_W +: ID_W]),
      .out_addr         (out_addr[p*ADDR_W +: ADDR_W]),
      .out_latency      (out_latency[p*16 +: 16]),
      .out_len          (out_len[p*8 +: 8]),
      .out_size         (out_size[p*3 +: 3]),
      .out_burst        (out_burst[p*2 +: 2]),
      .out_data         (out_data[p*DATA_W +: DATA_W]),
      .out_strb         (out_strb[p*STRB_W +: STRB_W]),
      .out_last         (out_last[p]),
      .out_resp         (out_resp[p*2 +: 2]),
      .loss_valid       (loss_valid[p]),
      .loss_last_good   (loss_last_good[p*CYCLE_W +: CYCLE_W]),
      .loss_reason      (loss_reason[p*4 +: 4]),
      .loss_drained     (loss_drained[p]),
      .end_valid        (end_valid),
      .end_cycle        (end_cycle),
      .count_now        (count_now),
      .head_valid       (head_valid[p]),
      .head_record      (head_record[p*128 +: 128]),
      .head_count       (head_count[p*COUNT_W +: COUNT_W]),
      .head_pop         (head_pop[p]),
      .loss_open        (loss_open[p]),
      .loss_open_cycle  (loss_open_cycle[p*CYCLE_W +: CYCLE_W]),
      .loss_open_count  (loss_open_count[p*COUNT_W +: COUNT_W]),
      .dropped          (dropped[p*32 +: 32]),
      .overflows        (overflows[p*32 +: 32])
    );
  end

  trace_core #(
    .RING_LOG2      (RING_LOG2),
    .INIT_CYCLES    (INIT_CYCLES),
    .REFRESH_CYCLES (REFRESH_CYCLES)
  ) core (
    .clk_core, .rst_core_n, .clk_sdram, .clk_dq7, .rst_sdram_n,
    .rst_sdram_power_n,
    .head_valid, .head_record, .head_count, .head_pop, .loss_open, .loss_open_cycle,
    .loss_open_count, .count_now,
    .released_cycle, .released_valid, .released_forgotten, .end_valid, .end_cycle, .stop_request,
    .restart_request, .read_request, .read_address, .read_valid, .read_data,
    .trace_status, .trace_stored,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq
  );

endmodule
