// Link transmitter model against the reference receiver, four ports with faults
`timescale 1ns/1ps
module tb_link_loopback;
  import link_frame_pkg::*;

  localparam longint FIRST_CYCLE = 64'h12_34FF_FFC0;
  localparam int     CYCLES      = 5000;

  // per-port clock offset, drift amplitude, skew and word phase
  function automatic real port_ppm(int port);
    return port == 0 ? 80.0 : port == 1 ? -100.0 : port == 2 ? 50.0 : -30.0;
  endfunction

  function automatic real port_drift(int port);
    return port == 0 ? 20.0 : port == 2 ? 50.0 : 0.0;
  endfunction

  function automatic real port_skew(int port);
    return port == 1 ? 30.0 : port == 2 ? 50.0 : port == 3 ? 10.0 : 0.0;
  endfunction

  logic        clk_stop = 0;
  logic        stop_ack;
  logic        proto_clk;
  logic [39:0] proto_cycle;
  logic [2:0]  trig_in;

  prototype #(.PERIOD_NS(100.0), .FIRST_CYCLE(FIRST_CYCLE)) proto (.*);

  bit negative_error  = $test$plusargs("unannounced_error");
  bit negative_record = $test$plusargs("wrong_record");

  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // One record a cycle. Port 0 handshakes on every channel in every cycle.
  function automatic bit [319:0] make_record(int port, longint cycle);
    record_t r;
    bit all = port == 0;
    r.aw_valid = all || $urandom_range(3) == 0;
    r.aw_id    = 8'($urandom_range(15));
    r.aw_addr  = {8'($urandom), 32'($urandom)};
    r.aw_len   = 8'($urandom_range(15));
    r.aw_size  = 3'd3;
    r.aw_burst = 2'($urandom_range(2));
    r.aw_user  = 16'($urandom);
    r.w_valid  = all || $urandom_range(1) == 0;
    r.w_data   = {32'($urandom), 32'($urandom)};
    r.w_strb   = 8'($urandom);
    r.w_last   = 1'($urandom);
    r.b_valid  = all || $urandom_range(3) == 0;
    r.b_id     = 8'($urandom_range(15));
    r.b_resp   = 2'($urandom);
    r.ar_valid = all || $urandom_range(3) == 0;
    r.ar_id    = 8'(128 + $urandom_range(15));
    r.ar_addr  = {8'($urandom), 32'($urandom)};
    r.ar_len   = 8'($urandom_range(15));
    r.ar_size  = 3'($urandom_range(3));
    r.ar_burst = 2'($urandom_range(2));
    r.ar_user  = 16'($urandom);
    r.r_valid  = all || $urandom_range(1) == 0;
    r.r_id     = 8'(128 + $urandom_range(15));
    r.r_data   = {32'($urandom), 32'($urandom)};
    r.r_resp   = 2'($urandom);
    r.r_last   = $urandom_range(3) == 0;
    r.trigger  = $urandom_range(31) == 0;
    return pack_record(r);
  endfunction

  // expected losses per port: CRC, cycle number, framing, clock
  int expect_losses[4][4];
  initial for (int i = 0; i < 16; i++) expect_losses[i / 4][i % 4] = 0;

  genvar p;
  for (p = 0; p < 4; p++) begin : port
    logic       link_clk;
    logic [7:0] link_data;

    link_tx #(.PORT(p), .PPM(port_ppm(p)), .DRIFT_PPM(port_drift(p)), .DRIFT_PERIOD_NS(30000.0),
              .SKEW_NS(port_skew(p)), .LEAD_BITS((p + 1) % 4)) tx (
      .proto_clk, .proto_cycle, .link_clk, .link_data);

    link_rx_check #(.PORT(p)) rx (.link_clk, .link_data);

    initial begin
      bit [319:0] payload;
      for (longint c = FIRST_CYCLE; c < FIRST_CYCLE + longint'(CYCLES); c++) begin
        payload = make_record(p, c);
        rx.set_expected(c, payload);
        if (negative_record && p == 2 && c == FIRST_CYCLE + 100) payload[200] ^= 1'b1;
        tx.set_record(c, payload);
      end
    end

    always @(posedge proto_clk) rx.cycle_end(longint'(proto_cycle));
  end

  // pod_pkg must agree with the link format
  task automatic check_package();
    check(pod_pkg::F_AW_ID == P_AW_ID && pod_pkg::F_AW_ADDR == P_AW_ADDR &&
          pod_pkg::F_AW_LEN == P_AW_LEN && pod_pkg::F_AW_SIZE == P_AW_SIZE &&
          pod_pkg::F_AW_BURST == P_AW_BURST && pod_pkg::F_AW_USER == P_AW_USER &&
          pod_pkg::F_W_DATA == P_W_DATA && pod_pkg::F_W_STRB == P_W_STRB &&
          pod_pkg::F_W_LAST == P_W_LAST && pod_pkg::F_B_ID == P_B_ID &&
          pod_pkg::F_B_RESP == P_B_RESP && pod_pkg::F_AR_ID == P_AR_ID &&
          pod_pkg::F_AR_ADDR == P_AR_ADDR && pod_pkg::F_AR_LEN == P_AR_LEN &&
          pod_pkg::F_AR_SIZE == P_AR_SIZE && pod_pkg::F_AR_BURST == P_AR_BURST &&
          pod_pkg::F_AR_USER == P_AR_USER && pod_pkg::F_R_ID == P_R_ID &&
          pod_pkg::F_R_DATA == P_R_DATA && pod_pkg::F_R_RESP == P_R_RESP &&
          pod_pkg::F_R_LAST == P_R_LAST && pod_pkg::F_TRIGGER == P_TRIGGER &&
          pod_pkg::SYNC_RECORD == SYNC_RECORD && pod_pkg::SYNC_IDLE == SYNC_IDLE,
          "pod_pkg payload offsets and sync bytes match the link format");
  endtask

  task automatic check_crc();
    string text = "123456789";
    bit [15:0] crc = 16'hFFFF;
    for (int i = 0; i < 9; i++) crc = crc_step(crc, {text[i], 24'h0}, 8);
    check(crc == 16'h29B1, $sformatf("CRC check value %04h", crc));
  endtask

  // fault schedule
  initial begin
    check_crc();
    check_package();

    #2000 proto.start(FIRST_CYCLE, 100.0);

    #18000;
    if (negative_error) port[3].tx.corrupt(1, 4, 9);

    #10000;
    expect_losses[1][0]++;
    port[1].tx.corrupt(1, 5, 3);

    #10000;
    expect_losses[2][3]++;
    port[2].tx.cable_pull_in_frame(longint'(proto_cycle) + 2, 6, 3000.0);

    #10000;
    expect_losses[3][3]++;
    port[3].tx.fpga_reset(2000.0, 5, 1, 0);

    #10000;
    expect_losses[1][2]++;
    port[1].tx.kill_lanes(1000.0);

    #10000;
    expect_losses[2][1]++;
    port[2].tx.withhold_records(1000.0);

    #10000;
    expect_losses[0][2]++;
    port[0].tx.corrupt(2, 1, 30);

    // prototype stopped, cable reseated during readout
    #10000;
    clk_stop = 1;
    #2000;
    expect_losses[0][3]++;
    port[0].tx.cable_pull(2000.0);
    #6000;
    clk_stop = 0;

    // restarted cycle count
    #10000;
    expect_losses[3][3]++;
    port[3].rx.cycle_offset = longint'(proto_cycle);
    port[3].tx.fpga_reset(1000.0, 3, 1, longint'(proto_cycle));

    // 10 kHz prototype clock
    #10000;
    proto.set_period(100000.0);
    #30000;
    expect_losses[1][3]++;
    port[1].tx.cable_pull(2000.0);
    #400000;

    port[0].rx.report(expect_losses[0][0], expect_losses[0][1], expect_losses[0][2],
                      expect_losses[0][3], port_ppm(0) - port_drift(0) - 2.0,
                      port_ppm(0) + port_drift(0) + 2.0);
    port[1].rx.report(expect_losses[1][0], expect_losses[1][1], expect_losses[1][2],
                      expect_losses[1][3], port_ppm(1) - port_drift(1) - 2.0,
                      port_ppm(1) + port_drift(1) + 2.0);
    port[2].rx.report(expect_losses[2][0], expect_losses[2][1], expect_losses[2][2],
                      expect_losses[2][3], port_ppm(2) - port_drift(2) - 2.0,
                      port_ppm(2) + port_drift(2) + 2.0);
    port[3].rx.report(expect_losses[3][0], expect_losses[3][1], expect_losses[3][2],
                      expect_losses[3][3], port_ppm(3) - port_drift(3) - 2.0,
                      port_ppm(3) + port_drift(3) + 2.0);
    passed += port[0].rx.passes + port[1].rx.passes + port[2].rx.passes + port[3].rx.passes;
    failed += port[0].rx.fails + port[1].rx.fails + port[2].rx.fails + port[3].rx.fails;
    check(proto.stop_times.size() == 1, "prototype saw one stop");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link loopback failed");
    $finish;
  end

endmodule
