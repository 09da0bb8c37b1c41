// Placement harness: the four link receivers on their pins, each folded to one output
module place_links
  import pod_pkg::*;
(
  input  logic       clk_ref,
  input  logic       link0_clk,
  input  logic [7:0] link0_data,
  input  logic       link1_clk,
  input  logic [7:0] link1_data,
  input  logic       link2_clk,
  input  logic [7:0] link2_data,
  input  logic       link3_clk,
  input  logic [7:0] link3_data,
  output logic [2:0] trig_out,
  output logic       clk_stop
);

  // The reference pin stands in for clk_core, so the core side is timed at 75 MHz
  // without the PLL.
  logic [15:0] core_cycle;
  logic        rst_n;
  logic [3:0]  folded;

  reset_sync core_reset (.clk(clk_ref), .rst_n(1'b1), .rst_sync_n(rst_n));

  always_ff @(posedge clk_ref or negedge rst_n)
    if (!rst_n) core_cycle <= '0;
    else        core_cycle <= core_cycle + 16'd1;

  logic [3:0]       link_clk;
  logic [3:0][7:0]  link_data;

  assign link_clk  = {link3_clk, link2_clk, link1_clk, link0_clk};
  assign link_data = {link3_data, link2_data, link1_data, link0_data};

  for (genvar p = 0; p < 4; p++) begin : links
    logic         rx_valid;
    logic         rx_control;
    logic [319:0] rx_payload;
    logic [39:0]  rx_cycle;
    logic [15:0]  rx_stamp;
    logic [3:0]   rx_kind;
    logic [23:0]  rx_info;
    logic [39:0]  rx_newest_cycle;
    logic         rx_locked;
    logic         rx_overflow;
    logic         rx_lost;
    logic [3:0]   rx_loss_reason;
    logic [39:0]  rx_last_good;
    logic         flush_request;
    logic         flush_done;
    logic         log_valid;
    logic [127:0] log_entry;
    logic [31:0]  losses;

    link_receiver #(.PORT(p)) receiver (
      .clk_core(clk_ref), .rst_core_n(rst_n), .rst_pll_n(rst_n), .core_cycle,
      .link_clk(link_clk[p]), .link_data(link_data[p]),
      .rx_valid, .rx_pop(rx_valid), .rx_control, .rx_payload, .rx_cycle, .rx_stamp,
      .rx_kind, .rx_info, .rx_newest_cycle, .rx_locked, .rx_resync(1'b1), .rx_overflow,
      .rx_lost, .rx_loss_reason, .rx_last_good, .flush_request, .flush_done, .rx_drained(1'b1),
      .log_valid, .log_entry, .log_ready(1'b1), .losses
    );

    always_ff @(posedge clk_ref) begin
      flush_done <= flush_request;
      folded[p]  <= ^{rx_valid, rx_control, rx_payload, rx_cycle, rx_stamp, rx_kind, rx_info,
                      rx_newest_cycle, rx_locked, rx_overflow, rx_lost, rx_loss_reason,
                      rx_last_good, log_valid, log_entry, losses};
    end
  end

  assign trig_out = folded[2:0];
  assign clk_stop = folded[3];

endmodule
