// Development testbench for the host bridge, settings blocks and flash master
`timescale 1ns/1ps
module tb_host;
  import pod_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic usb_rst_n = 1'b1;
  logic usb_clk;

  always #6.667 clk = ~clk;

  // FT232H
  wire  [7:0] usb_d;
  logic       usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  ft232h_model ft (
    .clkout (usb_clk),
    .d      (usb_d),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // unit status
  logic [CYCLE_W-1:0] released_cycle;
  logic [CYCLE_W-1:0] capture_end_cycle = 40'hA5_1234_5678;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) released_cycle <= 40'h12_FFFF_F000;
    else        released_cycle <= released_cycle + 1'b1;

  // port readout stand-in
  // Each port takes the broadcast request and answers three clocks later, only when
  // addressed, and sends zero otherwise. The ports stay out of a core reset of the
  // bridge, because in the pod they have resets of their own.
  logic                   port_rst_n = 1'b1;
  logic                   port_read;
  logic [1:0]             port_read_space;
  logic [1:0]             port_read_port;
  logic [13:0]            port_read_address;
  logic [PORTS-1:0]       port_valid;
  logic [PORTS-1:0][31:0] port_data;
  logic [31:0]            port_reply_data;
  int                     port_requests = 0;
  int                     stray_requests = 0;

  function automatic logic [31:0] port_word(input int port_number, input logic [1:0] space,
                                            input logic [13:0] address);
    case (space)
      2'd0:    return {4'h5, 2'(port_number), 12'd0, address};
      2'd1:    return {4'h6, 2'(port_number), 12'd0, address};
      2'd2:    return {4'h7, 2'(port_number), 12'd0, address};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic is_port_register(input logic [13:0] address);
    return address < 14'h08 || (address >= 14'h90 && address <= 14'h9C);
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : responder
    logic [2:0]  pending;
    logic [1:0]  space [3];
    logic [13:0] address [3];

    always @(posedge clk or negedge port_rst_n)
      if (!port_rst_n) begin
        pending       <= '0;
        port_valid[p] <= 1'b0;
        port_data[p]  <= '0;
      end else begin
        pending       <= {pending[1:0], port_read && port_read_port == 2'(p)};
        space[0]      <= port_read_space;
        space[1]      <= space[0];
        space[2]      <= space[1];
        address[0]    <= port_read_address;
        address[1]    <= address[0];
        address[2]    <= address[1];
        port_valid[p] <= pending[2];
        port_data[p]  <= pending[2] ? port_word(p, space[2], address[2]) : 32'd0;
      end
  end

  always_comb begin
    port_reply_data = '0;
    for (int p = 0; p < PORTS; p++) port_reply_data |= port_data[p];
  end

  always @(posedge clk)
    if (port_read) begin
      port_requests++;
      if (port_read_space == 2'd3 ||
          (port_read_space == 2'd0 && !is_port_register(port_read_address))) begin
        stray_requests++;
        $display("%t FAIL port request space %0d port %0d address %h", $time, port_read_space,
                 port_read_port, port_read_address);
      end
    end

  // trace readout stand-in, one word at a time after 1 to 12 clocks
  logic        trace_read;
  logic [32:0] trace_read_address;
  logic        trace_read_valid;
  logic [31:0] trace_read_data;
  logic [32:0] trace_pending_address;
  int          trace_delay = 0;
  int          trace_overlaps = 0;

  // 1,000 records stored, as TRACE_STORED reads
  function automatic logic [31:0] trace_word(input logic [32:0] address);
    return address < 33'd4000 ? {4'h9, address[27:0]} : 32'd0;
  endfunction

  always @(posedge clk or negedge port_rst_n)
    if (!port_rst_n) begin
      trace_read_valid <= 1'b0;
      trace_read_data  <= '0;
      trace_delay      <= 0;
    end else begin
      trace_read_valid <= 1'b0;
      trace_read_data  <= '0;
      if (trace_read) begin
        if (trace_delay != 0) trace_overlaps++;
        trace_pending_address <= trace_read_address;
        trace_delay           <= $urandom_range(1, 12);
      end else if (trace_delay == 1) begin
        trace_read_valid <= 1'b1;
        trace_read_data  <= trace_word(trace_pending_address);
        trace_delay      <= 0;
      end else if (trace_delay != 0) begin
        trace_delay <= trace_delay - 1;
      end
    end

  // breakpoint log, two clocks from address to data
  logic        log_read;
  logic [9:0]  log_address;
  logic [31:0] log_data;
  logic [31:0] log_stage;

  always @(posedge clk) begin
    if (log_read) log_stage <= 32'hC0DE_0000 | 32'(log_address);
    log_data <= log_stage;
  end

  // design
  logic        set_write;
  logic [15:0] set_address;
  logic [31:0] set_data;
  logic        release_stop, set_stop, arm, disarm, trace_stop, trace_restart;
  logic [3:0]  flush;
  logic [31:0] flash_control, flash_data;
  logic        flash_busy, flash_cs_n, flash_clk;
  wire  [3:0]  flash_io;
  wire         flash_miso;
  int          flash_errors;

  // The board pulls MISO up while the flash does not drive it. This is written out
  // because Verilator drops a pullup on a net that the RTL also drives with 'z.
  assign flash_io[1] = flash_miso === 1'bz ? 1'b1 : flash_miso;

  host_bridge dut (
    .usb_clk        (usb_clk),
    .usb_rst_n      (usb_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .usb_d          (usb_d),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .set_write      (set_write),
    .set_address    (set_address),
    .set_data       (set_data),
    .release_stop   (release_stop),
    .set_stop       (set_stop),
    .arm            (arm),
    .disarm         (disarm),
    .flush          (flush),
    .trace_stop     (trace_stop),
    .trace_restart  (trace_restart),
    .stop_latched   (1'b1),
    .armed          (1'b0),
    .active_step    (2'd2),
    .stop_ack       (1'b1),
    .port_locked    (4'b1010),
    .port_live      (4'b0110),
    .port_held_out  (4'b0001),
    .log_count      (32'd77),
    .break_count    (32'd5),
    .late_count     (32'd31),
    .deadline_count (32'd6),
    .drop_count     (32'd2),
    .released_cycle (released_cycle),
    .capture_waiting   (1'b0),
    .capture_frozen    (1'b1),
    .capture_end_cycle (capture_end_cycle),
    .trace_status      (32'h0000_0015),
    .trace_stored      (32'd1000),
    .pll0_lock      (1'b1),
    .pll1_lock      (1'b1),
    .flash_control  (flash_control),
    .flash_data     (flash_data),
    .flash_busy     (flash_busy),
    .log_read       (log_read),
    .log_address    (log_address),
    .log_data       (log_data),
    .port_read         (port_read),
    .port_read_space   (port_read_space),
    .port_read_port    (port_read_port),
    .port_read_address (port_read_address),
    .port_reply_valid  (|port_valid),
    .port_reply_data   (port_reply_data),
    .trace_read         (trace_read),
    .trace_read_address (trace_read_address),
    .trace_read_valid   (trace_read_valid),
    .trace_read_data    (trace_read_data)
  );

  logic [1:0]                    steps_used;
  logic [2:0]                    trigger_select;
  logic [7:0]                    trigger_width;
  logic [31:0]                   settle, post_count;
  logic [STEPS*STEP_BITS-1:0]    steps;
  logic [RANGES*RANGE_BITS-1:0]  ranges [PORTS];
  logic [DATA_MASKS*MASK_BITS-1:0] masks [PORTS];
  logic [CONDITIONS*COND_BITS-1:0] conds [PORTS];

  global_settings globals (
    .clk            (clk),
    .rst_n          (rst_n),
    .set_write      (set_write),
    .set_address    (set_address),
    .set_data       (set_data),
    .steps_used     (steps_used),
    .trigger_select (trigger_select),
    .trigger_width  (trigger_width),
    .settle         (settle),
    .post_count     (post_count),
    .steps          (steps)
  );

  for (genvar p = 0; p < PORTS; p++) begin : port
    port_settings #(.PORT(p)) settings (
      .clk         (clk),
      .rst_n       (rst_n),
      .set_write   (set_write),
      .set_address (set_address),
      .set_data    (set_data),
      .ranges      (ranges[p]),
      .masks       (masks[p]),
      .conds       (conds[p])
    );
  end

  flash_spi flash (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_write     (set_write),
    .set_address   (set_address),
    .set_data      (set_data),
    .flash_control (flash_control),
    .flash_data    (flash_data),
    .flash_busy    (flash_busy),
    .flash_cs_n    (flash_cs_n),
    .flash_io      (flash_io),
    .flash_clk     (flash_clk)
  );

  spi_flash_model flash_chip (
    .cs_n   (flash_cs_n),
    .sck    (flash_clk),
    .mosi   (flash_io[0]),
    .miso   (flash_miso),
    .errors (flash_errors)
  );

  // CONTROL pulses
  int arm_pulses = 0, disarm_pulses = 0, release_pulses = 0, stop_pulses = 0;
  int trace_stop_pulses = 0, trace_restart_pulses = 0;
  logic [3:0] flush_seen = '0;

  always @(posedge clk) begin
    if (arm)           arm_pulses++;
    if (disarm)        disarm_pulses++;
    if (release_stop)  release_pulses++;
    if (set_stop)      stop_pulses++;
    if (trace_stop)    trace_stop_pulses++;
    if (trace_restart) trace_restart_pulses++;
    if (rst_n) flush_seen |= flush;
  end

  // host side
  int errors = 0;
  int seen = 0;
  bit plant_wrong = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $time, what);
    end
  endtask

  // parser request to answer
  // Clocks from the parser's request to the answer it sees, as Interface, Host packet
  // protocol, Response timing gives them. A port word and a FLASH_DATA write wait for
  // the port or the transfer and are only checked for one answer each.
  localparam int READ_ANSWER  = 5;
  localparam int WRITE_ANSWER = 4;

  function automatic logic answered_by_port(input logic [15:0] address);
    return address[15:8] >= 8'd1 && address[15:8] <= 8'(PORTS) && is_port_register(14'(address[7:0]));
  endfunction

  // +read_answer=N is the twin that expects another read time
  int          read_answer = READ_ANSWER;
  initial void'($value$plusargs("read_answer=%d", read_answer));

  int          core_clock = 0;
  bit          request_open = 0;
  bit          request_is_read;
  logic [15:0] request_address;
  int          request_clock;
  int          timed_reads = 0, timed_writes = 0, other_answers = 0;

  always @(posedge clk) begin
    core_clock++;
    if (!dut.proto_rst_n) begin
      request_open = 0;
    end else begin
      if (dut.reg_ack) begin
        if (!request_open) begin
          check(0, "register answer with no request open");
        end else if (request_is_read && !answered_by_port(request_address)) begin
          timed_reads++;
          check(core_clock - request_clock == read_answer,
                $sformatf("read %h answered %0d clocks after the request, expected %0d",
                          request_address, core_clock - request_clock, read_answer));
        end else if (!request_is_read && request_address != 16'h0021) begin
          timed_writes++;
          check(core_clock - request_clock == WRITE_ANSWER,
                $sformatf("write %h answered %0d clocks after the request, expected %0d",
                          request_address, core_clock - request_clock, WRITE_ANSWER));
        end else begin
          other_answers++;
        end
        request_open = 0;
      end
      if (dut.proto_read || dut.proto_write) begin
        check(!request_open, $sformatf("request %h while %h is open", dut.proto_address, request_address));
        request_open    = 1;
        request_is_read = dut.proto_read;
        request_address = dut.proto_address;
        request_clock   = core_clock;
      end
    end
  end

  task automatic send_write(input logic [15:0] address, input logic [31:0] data);
    ft.push(8'h01);
    ft.push(address[7:0]); ft.push(address[15:8]);
    ft.push(data[7:0]); ft.push(data[15:8]); ft.push(data[23:16]); ft.push(data[31:24]);
  endtask

  task automatic send_read(input logic [15:0] address);
    ft.push(8'h02);
    ft.push(address[7:0]); ft.push(address[15:8]);
  endtask

  task automatic send_block(input logic [7:0] space, input logic [31:0] start, input logic [15:0] count);
    ft.push(8'h03);
    ft.push(space);
    ft.push(start[7:0]); ft.push(start[15:8]); ft.push(start[23:16]); ft.push(start[31:24]);
    ft.push(count[7:0]); ft.push(count[15:8]);
  endtask

  task automatic wait_bytes(input int count);
    int waited;
    waited = 0;
    while (ft.from_pod_count < seen + count && waited < 400000) begin
      @(posedge usb_clk);
      waited++;
    end
    if (ft.from_pod_count < seen + count) begin
      errors++;
      $display("%t FAIL timed out waiting for %0d bytes, have %0d", $time, count, ft.from_pod_count - seen);
      $finish;
    end
  endtask

  task automatic take_byte(output logic [7:0] value);
    wait_bytes(1);
    value = ft.from_pod[seen];
    seen++;
  endtask

  task automatic expect_byte(input logic [7:0] value, input string what);
    logic [7:0] got;
    take_byte(got);
    check(got === value, $sformatf("%s: byte %h, expected %h", what, got, value));
  endtask

  task automatic take_word(output logic [31:0] value);
    logic [7:0] b0, b1, b2, b3;
    take_byte(b0); take_byte(b1); take_byte(b2); take_byte(b3);
    value = {b3, b2, b1, b0};
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] got;
    expect_byte(8'h82, $sformatf("read %h reply", address));
    take_word(got);
    check(got === value, $sformatf("read %h gave %h, expected %h", address, got, value));
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    send_write(address, data);
    expect_byte(8'h81, $sformatf("write %h reply", address));
  endtask

  task automatic read_reg(input logic [15:0] address, input logic [31:0] value);
    send_read(address);
    expect_read(address, value);
  endtask

  function automatic logic [31:0] log_word(input longint address);
    return address < 1024 ? 32'hC0DE_0000 | 32'(address) : 32'd0;
  endfunction

  // block space contents, zero past the end of a space and above space 9
  function automatic logic [31:0] block_word(input logic [7:0] space, input longint address);
    if (space == 0)
      return log_word(address);
    if (space >= 1 && space <= 4)
      return address < 10240 ? port_word(space - 1, 2'd1, 14'(address)) : 32'd0;
    if (space >= 5 && space <= 8)
      return address < 1024 ? port_word(space - 5, 2'd2, 14'(address)) : 32'd0;
    if (space == 9)
      return trace_word(33'(address));
    return 32'd0;
  endfunction

  task automatic block_check(input logic [7:0] space, input logic [31:0] start, input int count);
    logic [31:0] got;
    int bad;
    bad = 0;
    send_block(space, start, 16'(count));
    expect_byte(8'h83, "block reply");
    for (int i = 0; i < (count == 0 ? 65536 : count); i++) begin
      take_word(got);
      if (got !== block_word(space, longint'(start) + i)) begin
        if (bad < 4) $display("%t FAIL block %0d word %0d: %h", $time, space, i, got);
        bad++;
      end
    end
    check(bad == 0, $sformatf("block read space %0d from %h, %0d bad words", space, start, bad));
  endtask

  // After a reset the host purges the FT232H and drops whatever was in flight.
  task automatic host_resync;
    repeat (200) @(posedge usb_clk);
    ft.to_pod_head = ft.to_pod_tail;
    seen = ft.from_pod_count;
  endtask

  // stimulus
  logic [31:0] low, high;
  real         start_time, rate;
  int          start_count;
  int          requests_before;

  initial begin
    if ($test$plusargs("plant_wrong")) plant_wrong = 1;

    #1;
    rst_n      = 1'b0;
    usb_rst_n  = 1'b0;
    port_rst_n = 1'b0;
    #100;
    ft.active  = 1;
    usb_rst_n  = 1'b1;
    port_rst_n = 1'b1;
    #150;
    rst_n = 1'b1;

    // TXE# high for single clocks, outside what the FT232H is taken to do
    if ($test$plusargs("txe_pulse")) begin
      ft.txe_high_min = 1;
      send_block(8'd0, 32'd0, 16'd1024);
      repeat (30000) @(posedge usb_clk);
      $display("txe_pulse: %0d of 4097 bytes, order fault %b", ft.from_pod_count, dut.order_fault);
      $finish;
    end

    // random settings traffic, checked against the flat vectors and read back
    for (int i = 0; i < 300; i++) begin
      int          port_number, slot;
      logic [15:0] address;
      logic [31:0] value;
      port_number = $urandom_range(0, PORTS - 1);
      slot        = $urandom_range(0, 47);
      value       = $urandom;
      if (slot < 32) address = 16'h0110 + 16'(port_number * 256) + 16'(4 * (slot / 2) + 2 * (slot % 2));
      else           address = 16'h0150 + 16'(port_number * 256) + 16'(slot - 32);
      write_reg(address, value);
      read_reg(address, value);
      if (slot < 32)
        check(ranges[port_number][(slot / 2) * RANGE_BITS + 40 * (slot % 2) +: 32] == value,
              $sformatf("range word at %h", address));
      else
        check(masks[port_number][((slot - 32) / 4) * MASK_BITS + 32 * ((slot - 32) % 4) +: 32] == value,
              $sformatf("mask word at %h", address));
    end
    @(posedge clk) rst_n <= 1'b0;
    @(posedge clk) rst_n <= 1'b1;

    // fixed registers
    read_reg(16'h0000, plant_wrong ? 32'h4250_4F45 : 32'h4250_4F44);
    read_reg(16'h0001, 32'h0002_0005);
    read_reg(16'h0003, 32'h0031_6A19);
    read_reg(16'h0006, 32'd4096);
    check(settle == 32'd4096, "SETTLE output after reset");
    read_reg(16'h0008, 32'd77);
    read_reg(16'h0009, 32'd5);
    read_reg(16'h0002, 32'd0);
    read_reg(16'h00FF, 32'd0);
    read_reg(16'h000C, 32'd31);
    read_reg(16'h000D, 32'd6);
    read_reg(16'h000E, 32'd2);
    read_reg(16'h0030, 32'h2);
    read_reg(16'h0033, 32'h15);
    read_reg(16'h0034, 32'd1000);
    read_reg(16'h0306, port_word(2, 2'd0, 14'h06));
    read_reg(16'h0400, port_word(3, 2'd0, 14'h00));
    read_reg(16'h0500, 32'd0);

    // CAPTURE_END_HIGH keeps the sample of the last CAPTURE_END_LOW read
    read_reg(16'h0031, 32'h1234_5678);
    capture_end_cycle = 40'h5A_0000_0001;
    read_reg(16'h0032, 32'hA5);
    read_reg(16'h0031, 32'h0000_0001);
    read_reg(16'h0032, 32'h5A);

    // port words, each answered by its own port
    for (int p = 0; p < PORTS; p++)
      for (int offset = 0; offset < 256; offset++)
        if (is_port_register(14'(offset)))
          read_reg(16'(256 * (p + 1) + offset), port_word(p, 2'd0, 14'(offset)));

    // settings and globals never reach the ports
    requests_before = port_requests;
    read_reg(16'h0001, 32'h0002_0005);
    read_reg(16'h0108, 32'd0);
    read_reg(16'h019D, 32'd0);
    read_reg(16'h01FF, 32'd0);
    check(port_requests == requests_before,
          $sformatf("%0d port requests for bank registers", port_requests - requests_before));

    // RELEASED_HIGH comes from the same sample as RELEASED_LOW
    repeat (4) begin
      send_read(16'h000A);
      send_read(16'h000B);
      expect_byte(8'h82, "RELEASED_LOW reply");
      take_word(low);
      expect_byte(8'h82, "RELEASED_HIGH reply");
      take_word(high);
      check(high == (low >= 32'hFFFF_F000 ? 32'h12 : 32'h13), $sformatf("RELEASED %h_%h", high, low));
      repeat (1000) @(posedge clk);
    end

    // settings: write, read back through the mirror, check the flat vectors
    write_reg(16'h0004, 32'hFFFF_FFFE);
    read_reg(16'h0004, 32'h2);
    check(steps_used == 2'd2, "steps_used");
    write_reg(16'h0005, 32'hABCD_1205);
    read_reg(16'h0005, 32'h0000_1205);
    check(trigger_select == 3'd5 && trigger_width == 8'h12, "TRIGGER_OUT fields");
    write_reg(16'h0007, 32'h0000_0100);
    check(post_count == 32'h100, "POST_COUNT");
    write_reg(16'h001D, 32'hFFFF_FFFF);
    write_reg(16'h001E, 32'h0000_1234);
    write_reg(16'h001F, 32'hFF55_6677);
    read_reg(16'h001D, 32'hF);
    read_reg(16'h001F, 32'h0055_6677);
    check(steps[3 * STEP_BITS + 32 +: 4] == 4'hF && steps[3 * STEP_BITS + 36 +: 16] == 16'h1234 &&
          steps[3 * STEP_BITS + 52 +: 24] == 24'h556677, "step 3 fields");

    write_reg(16'h0324, 32'hDEAD_BEEF);
    write_reg(16'h0325, 32'h0000_01A5);
    write_reg(16'h0326, 32'h1234_5678);
    write_reg(16'h0327, 32'hFFFF_FF9C);
    read_reg(16'h0325, 32'hA5);
    read_reg(16'h0327, 32'h9C);
    check(ranges[2][5 * RANGE_BITS +: RANGE_BITS] == {8'h9C, 32'h1234_5678, 8'hA5, 32'hDEAD_BEEF},
          "port 2 range 5");
    check(ranges[1][5 * RANGE_BITS +: RANGE_BITS] == '0, "port 1 range 5 untouched");

    write_reg(16'h016F, 32'h0BAD_F00D);
    check(masks[0][7 * MASK_BITS + 96 +: 32] == 32'h0BAD_F00D, "port 0 value 7 high");
    read_reg(16'h016F, 32'h0BAD_F00D);

    write_reg(16'h048C, 32'hFFFF_FABC);
    write_reg(16'h048D, 32'hFFFF_8001);
    write_reg(16'h048E, 32'hFFFF_F00F);
    write_reg(16'h048F, 32'hFFFF_FFFF);
    read_reg(16'h048C, 32'hABC);
    read_reg(16'h048F, 32'h01FF_FFFF);
    check(conds[3][7 * COND_BITS +: COND_BITS] == {9'h1FF, 16'hFFFF, 8'hF0, 8'h0F, 18'h38001, 12'hABC},
          "port 3 condition 7");

    // read-only and unlisted registers ignore writes
    write_reg(16'h0008, 32'h1111_1111);
    read_reg(16'h0008, 32'd77);
    write_reg(16'h0190, 32'h2222_2222);
    read_reg(16'h0190, port_word(0, 2'd0, 14'h90));
    write_reg(16'h019D, 32'h3333_3333);
    read_reg(16'h019D, 32'd0);

    // CONTROL
    write_reg(16'h0002, 32'h0000_0A0F);
    repeat (4) @(posedge clk);
    check(arm_pulses == 1 && disarm_pulses == 1 && release_pulses == 1 && stop_pulses == 1 &&
          flush_seen == 4'b1010,
          $sformatf("CONTROL pulses %0d %0d %0d %0d %b", arm_pulses, disarm_pulses, release_pulses,
                    stop_pulses, flush_seen));
    write_reg(16'h0002, 32'h0000_0010);
    repeat (4) @(posedge clk);
    check(trace_stop_pulses == 1 && trace_restart_pulses == 0,
          $sformatf("trace stop pulses %0d %0d", trace_stop_pulses, trace_restart_pulses));
    write_reg(16'h0002, 32'h0000_0020);
    repeat (4) @(posedge clk);
    check(trace_stop_pulses == 1 && trace_restart_pulses == 1 && arm_pulses == 1 && release_pulses == 1,
          $sformatf("trace restart pulses %0d %0d", trace_stop_pulses, trace_restart_pulses));

    // pipelined commands, with a nop and an unknown opcode between them
    send_read(16'h0001);
    ft.push(8'h04);
    ft.push(8'h55);
    send_write(16'h0006, 32'd99);
    ft.push(8'h00);
    send_read(16'h0006);
    expect_read(16'h0001, 32'h0002_0005);
    expect_byte(8'h84, "nop reply");
    expect_byte(8'hFF, "unknown opcode reply");
    expect_byte(8'h81, "write reply");
    expect_byte(8'hFF, "zero opcode reply");
    expect_read(16'h0006, 32'd99);

    // block reads: inside, across the end, an unbuilt space
    block_check(8'd0, 32'd0, 16);
    block_check(8'd0, 32'd1020, 9);
    block_check(8'd10, 32'd0, 4);
    block_check(8'd255, 32'd100, 4);
    block_check(8'd0, 32'hFFFF_FFFE, 3);

    // histories, histograms and the trace ring
    requests_before = port_requests;
    block_check(8'd1, 32'd0, 64);
    block_check(8'd4, 32'd5000, 16);
    block_check(8'd2, 32'd10236, 8);
    block_check(8'd3, 32'hFFFF_FFFF, 2);
    block_check(8'd5, 32'd0, 16);
    block_check(8'd8, 32'd500, 24);
    block_check(8'd6, 32'd1020, 8);
    check(port_requests == requests_before + 64 + 16 + 4 + 16 + 24 + 4,
          $sformatf("%0d port requests for the block reads", port_requests - requests_before));
    block_check(8'd9, 32'd0, 32);
    block_check(8'd9, 32'd3996, 8);
    check(trace_overlaps == 0, $sformatf("%0d trace reads while one was waiting", trace_overlaps));

    // throughput: a long block read with the host draining at once
    ft.drain_all = 1;
    start_count = ft.from_pod_count;
    send_block(8'd0, 32'd0, 16'd1024);
    wait_bytes(2);
    start_time = $realtime;
    start_count = ft.from_pod_count;
    block_check_tail();
    rate = (ft.from_pod_count - start_count) * 16.667 / ($realtime - start_time);
    $display("block read: %0d bytes at %0.3f bytes per USB clock", ft.from_pod_count - start_count, rate);
    check(rate > 0.95, "block read rate");
    ft.drain_all = 0;

    // command stream: 300 register writes sent at once
    ft.drain_all = 1;
    start_time = $realtime;
    for (int i = 0; i < 300; i++) send_write(16'h0007, 32'(i));
    for (int i = 0; i < 300; i++) expect_byte(8'h81, "streamed write reply");
    rate = 2400.0 * 16.667 / ($realtime - start_time);
    $display("write stream: 2100 bytes in, 300 out, %0.3f bus bytes per USB clock", rate);
    check(post_count == 32'd299, "last streamed write");
    ft.drain_all = 0;

    // flash JEDEC ID: select, four bytes, command 0x9F
    write_reg(16'h0020, 32'h7);
    read_reg(16'h0020, 32'h7);
    write_reg(16'h0021, 32'h0000_009F);
    read_reg(16'h0021, 32'h1640_EFFF);
    write_reg(16'h0020, 32'h0);
    check(flash_cs_n == 1'b1, "flash deselected");

    // core reset alone, with a read waiting behind it
    @(posedge clk) rst_n <= 1'b0;
    send_read(16'h0006);
    send_read(16'h0324);
    send_read(16'h0207);
    repeat (50) @(posedge clk);
    check(settle == 32'd4096, "SETTLE output in core reset");
    @(posedge clk) rst_n <= 1'b1;
    expect_read(16'h0006, 32'd4096);
    expect_read(16'h0324, 32'd0);
    expect_read(16'h0207, port_word(1, 2'd0, 14'h07));
    check(ranges[2][5 * RANGE_BITS +: RANGE_BITS] == '0, "port 2 range 5 after core reset");

    // core reset alone in the middle of a block read
    send_block(8'd0, 32'd0, 16'd2048);
    wait_bytes(300);
    @(posedge clk) rst_n <= 1'b0;
    repeat (20) @(posedge clk);
    @(posedge clk) rst_n <= 1'b1;
    host_resync();
    read_reg(16'h0001, 32'h0002_0005);

    // USB reset alone in the middle of a block read
    send_block(8'd0, 32'd0, 16'd2048);
    wait_bytes(300);
    @(posedge usb_clk) usb_rst_n <= 1'b0;
    repeat (20) @(posedge usb_clk);
    @(posedge usb_clk) usb_rst_n <= 1'b1;
    host_resync();
    read_reg(16'h0324, 32'd0);
    read_reg(16'h0006, 32'd4096);

    // command bytes waiting when the USB reset ends are taken at once
    @(posedge usb_clk) usb_rst_n <= 1'b0;
    host_resync();
    send_read(16'h0001);
    repeat (10) @(posedge usb_clk);
    @(posedge usb_clk) usb_rst_n <= 1'b1;
    expect_read(16'h0001, 32'h0002_0005);

    repeat (100) @(posedge usb_clk);
    check(ft.errors == 0, $sformatf("%0d bus protocol errors", ft.errors));
    check(flash_errors == 0, $sformatf("%0d flash model violations", flash_errors));
    check(dut.order_fault == 1'b0, "order fault");
    check(stray_requests == 0, $sformatf("%0d stray port requests", stray_requests));
    check(ft.from_pod_count == seen, $sformatf("%0d unexpected bytes", ft.from_pod_count - seen));
    check(!request_open, "register request left open");
    check(timed_reads > 0 && timed_writes > 0, "no register answer timed");
    $display("register answers: %0d reads in %0d clocks, %0d writes in %0d, %0d port words and flash transfers",
             timed_reads, read_answer, timed_writes, WRITE_ANSWER, other_answers);

    if (errors == 0) $display("PASS tb_host");
    else             $display("FAIL tb_host: %0d errors", errors);
    $finish;
  end

  task automatic block_check_tail;
    logic [31:0] got;
    int bad;
    bad = 0;
    expect_byte(8'h83, "long block reply");
    for (int i = 0; i < 1024; i++) begin
      take_word(got);
      if (got !== log_word(i)) bad++;
    end
    check(bad == 0, $sformatf("long block read, %0d bad words", bad));
  endtask

  initial begin
    #50ms;
    $display("FAIL tb_host: time limit");
    $finish;
  end

endmodule
