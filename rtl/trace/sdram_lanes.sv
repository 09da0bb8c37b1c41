// SDRAM data lanes beside the DQ balls: write data out, read data in
//
// A plain register pipeline. The WRITE and the read buffer's load enables come from
// the controller's registers and are registered again here before they fan out, so
// no wire from the controller ends in logic on this side of the die. The reset comes
// from the controller's own flop, two edges after the engine sees it, and is
// synchronized once more here.
module sdram_lanes (
  input  logic         clk,
  input  logic         clk_dq7,
  input  logic         rst_lanes_n,

  input  logic         write_issue,
  input  logic [127:0] record,
  input  logic [3:0]   capture_early,
  output logic [127:0] read_words,

  inout  wire  [31:0]  sdram_dq
);

  // reset synchronizer
  // It runs active high, unlike reset_sync, so it drives the copies' LSR pins straight
  // from its flop. When the lanes took rst_n, synthesis merged the inverter those pins
  // need with the engine's, and that net crossed the die.
  (* async_reg = "true" *) logic [1:0] rst_stage = '1;
  logic rst_n;
  logic rst_lane_n;

  always_ff @(posedge clk or negedge rst_lanes_n)
    if (!rst_lanes_n) rst_stage <= '1;
    else              rst_stage <= {rst_stage[0], 1'b0};

  assign rst_n = !rst_stage[1];

  reset_copy u_rst_lane (.clk, .rst_n, .rst_copy_n(rst_lane_n));

  //--------------------------------------------------------------------------
  // write data

  // The WRITE reaches this side a cycle after it issues, together with the record it
  // took, and has one register fewer than the command on the way out, so data and
  // command reach the balls on the same edge. The data registers load every cycle
  // rather than on an enable, which would be a net of 128 loads. The WRITE is kept
  // once a 32-bit lane.
  logic         write_go;
  logic [3:0]   write_go_lane;
  logic [127:0] held_record;
  logic [95:0]  data_rest;
  logic [1:0]   data_left;
  logic [31:0]  dq_stage;
  logic         hiz_stage;

  always_ff @(posedge clk) held_record <= record;

  for (genvar lane = 0; lane < 4; lane++) begin : write_lane
    (* keep *)
    always_ff @(posedge clk or negedge rst_lane_n)
      if (!rst_lane_n) write_go_lane[lane] <= 1'b0;
      else             write_go_lane[lane] <= write_issue;
  end

  always_ff @(posedge clk or negedge rst_lane_n)
    if (!rst_lane_n) begin
      write_go  <= 1'b0;
      data_left <= '0;
      hiz_stage <= 1'b1;
    end else begin
      write_go <= write_issue;
      if (write_go)             data_left <= 2'd3;
      else if (data_left != '0) data_left <= data_left - 1'b1;
      hiz_stage <= !write_go && data_left == '0;
    end

  always_ff @(posedge clk) begin
    dq_stage <= write_go_lane[0] ? held_record[31:0] : data_rest[31:0];
    for (int lane = 1; lane < 4; lane++)
      data_rest[32*(lane-1) +: 32] <= write_go_lane[lane] ? held_record[32*lane +: 32] :
                                      lane < 3 ? data_rest[32*lane +: 32] : 32'd0;
  end

  //--------------------------------------------------------------------------
  // read data

  logic [3:0]  capture_now;
  logic [31:0] read_buffer [4];
  logic [31:0] dq_in_all;

  always_ff @(posedge clk or negedge rst_lane_n)
    if (!rst_lane_n) capture_now <= '0;
    else             capture_now <= capture_early;

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (capture_now[i]) read_buffer[i] <= dq_in_all;

  for (genvar i = 0; i < 4; i++) begin : read_word
    assign read_words[32*i +: 32] = read_buffer[i];
  end

  //--------------------------------------------------------------------------
  // pin registers

  (* syn_useioff *) logic [31:0] dq_out_q;
  (* syn_useioff *) logic [31:0] hiz_q;
  (* syn_useioff *) logic [31:0] dq_in_q;

  logic [31:0] pad_in;

  // DQ7 is on ball T3, whose I/O tile the bitstream tool's device database knows only as
  // a plain I/O, with no I/O cell register settings, so its three registers are fabric
  // flops beside the ball (full run 21, CI pack step). Its read data is captured on
  // clk_dq7, 0.833 ns after clk_sdram, because the routed wire from the pad costs the
  // fabric flop the setup time that an I/O register would have.
  localparam int FABRIC_DQ = 7;

  // Each byte's pin registers take a reset copy of their own, so no reset net has to
  // reach all 32 balls from one flop.
  logic [3:0] rst_byte_n;

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : byte_reset
    reset_copy u_rst_byte (.clk, .rst_n, .rst_copy_n(rst_byte_n[byte_lane]));
  end

  for (genvar i = 0; i < 32; i++) begin : data_pin
    logic pad_out;
    logic pad_hiz;
    logic rst_pin_n;

    assign rst_pin_n = rst_byte_n[i / 8];

    if (i == FABRIC_DQ) begin : fabric
      logic hiz_f;
      logic out_f;
      logic in_f;

      // kept, or the enable flop would be merged with another ball's
      (* keep *)
      always_ff @(posedge clk or negedge rst_pin_n)
        if (!rst_pin_n) begin
          hiz_f <= 1'b1;
          out_f <= 1'b0;
        end else begin
          hiz_f <= hiz_stage;
          out_f <= dq_stage[i];
        end

      // The capture flop has no reset, so no clk_sdram reset crosses into clk_dq7. The
      // read buffer takes its output on the next clk_sdram edge, 7.167 ns later.
      always_ff @(posedge clk_dq7)
        in_f <= pad_in[i];

      assign pad_hiz      = hiz_f;
      assign pad_out      = out_f;
      assign dq_in_all[i] = in_f;
    end else begin : io_cell
      (* keep *)
      always_ff @(posedge clk or negedge rst_pin_n)
        if (!rst_pin_n) hiz_q[i] <= 1'b1;
        else             hiz_q[i] <= hiz_stage;

      // An I/O cell has one reset line for its three registers, so the data registers
      // of the ball take the same reset as its enable register.
      (* keep *)
      always_ff @(posedge clk or negedge rst_pin_n)
        if (!rst_pin_n) dq_out_q[i] <= 1'b0;
        else             dq_out_q[i] <= dq_stage[i];

      always_ff @(posedge clk or negedge rst_pin_n)
        if (!rst_pin_n) dq_in_q[i] <= 1'b0;
        else             dq_in_q[i] <= pad_in[i];

      assign pad_hiz      = hiz_q[i];
      assign pad_out      = dq_out_q[i];
      assign dq_in_all[i] = dq_in_q[i];
    end

`ifdef SYNTHESIS
    BB pad (.I(pad_out), .T(pad_hiz), .O(pad_in[i]), .B(sdram_dq[i]));
`else
    assign sdram_dq[i] = pad_hiz ? 1'bz : pad_out;
    assign pad_in[i]   = sdram_dq[i];
`endif
  end

endmodule
