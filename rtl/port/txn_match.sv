// Transaction tests applied at a completion or an anomaly
module txn_match
  import pod_pkg::*;
(
  input  logic                               clk,

  input  logic                               write,
  input  logic [ID_W-1:0]                    id,
  input  logic [1:0]                         resp,
  input  logic [15:0]                        latency,
  input  logic [8:0]                         reorder,
  input  logic [CONDITIONS-1:0]              accumulated,
  input  logic [1:0]                         anomaly,
  input  logic [CONDITIONS-1:0]              user_pass,

  input  logic [CONDITIONS*COND_BITS-1:0]    conds,

  output logic [CONDITIONS-1:0]              hit
);

  always_ff @(posedge clk) begin
    logic [COND_BITS-1:0] cond;
    logic                 direction_pass;
    logic                 id_pass;
    logic                 transaction_pass;
    logic                 anomaly_pass;

    for (int c = 0; c < CONDITIONS; c++) begin
      cond           = conds[c*COND_BITS +: COND_BITS];
      direction_pass = write ? cond[C_DIRS] : cond[C_DIRS + 1];
      id_pass        = ((id ^ cond[C_ID_VALUE +: ID_W]) & cond[C_ID_MASK +: ID_W]) == '0;

      transaction_pass = !cond[C_KIND] && anomaly == 2'b00 && accumulated[c]
                         && cond[C_RESP + int'(resp)]
                         && latency >= cond[C_LATENCY +: 16]
                         && reorder >= cond[C_REORDER +: 9];

      // either anomaly kind fires an anomaly condition
      anomaly_pass = cond[C_KIND] && anomaly != 2'b00;

      hit[c] <= cond[C_ENABLE] && direction_pass && id_pass && user_pass[c]
                && (transaction_pass || anomaly_pass);
    end
  end

endmodule
