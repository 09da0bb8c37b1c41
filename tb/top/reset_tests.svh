// Resets of one clock domain alone in mid-traffic, selected with +reset_test=NAME

  string reset_test = "";
  bit    crossing_checks = 0;

`ifdef POD_PROBES

  // every crossing, both sides, and the pins of the USB and SDRAM domains, from time 0
  crossing_watch #(.NAME("command FIFO, USB side")) watch_command_write (
    .clk(dut.clk_usb), .reset_a_n(dut.u_host.command_fifo.wr_rst_n),
    .reset_b_n(dut.u_host.command_fifo.rd_rst_n), .offered(dut.u_host.command_fifo.wr_valid),
    .taken(dut.u_host.command_fifo.wr_valid && dut.u_host.command_fifo.wr_ready),
    .live(dut.u_host.command_fifo.wr_live_n), .judge(1'b1));
  crossing_watch #(.NAME("command FIFO, core side")) watch_command_read (
    .clk(dut.clk_core), .reset_a_n(dut.u_host.command_fifo.wr_rst_n),
    .reset_b_n(dut.u_host.command_fifo.rd_rst_n), .offered(dut.u_host.command_fifo.rd_valid),
    .taken(dut.u_host.command_fifo.rd_valid && dut.u_host.command_fifo.rd_ready),
    .live(dut.u_host.command_fifo.rd_live_n), .judge(1'b1));
  crossing_watch #(.NAME("response FIFO, core side")) watch_response_write (
    .clk(dut.clk_core), .reset_a_n(dut.u_host.response_fifo.wr_rst_n),
    .reset_b_n(dut.u_host.response_fifo.rd_rst_n), .offered(dut.u_host.response_fifo.wr_valid),
    .taken(dut.u_host.response_fifo.wr_valid && dut.u_host.response_fifo.wr_ready),
    .live(dut.u_host.response_fifo.wr_live_n), .judge(1'b1));
  crossing_watch #(.NAME("response FIFO, USB side")) watch_response_read (
    .clk(dut.clk_usb), .reset_a_n(dut.u_host.response_fifo.wr_rst_n),
    .reset_b_n(dut.u_host.response_fifo.rd_rst_n), .offered(dut.u_host.response_fifo.rd_valid),
    .taken(dut.u_host.response_fifo.rd_valid && dut.u_host.response_fifo.rd_ready),
    .live(dut.u_host.response_fifo.rd_live_n), .judge(1'b1));
  crossing_watch #(.NAME("trace FIFO, core side")) watch_trace_write (
    .clk(dut.clk_core), .reset_a_n(dut.u_trace.trace_fifo.wr_rst_n),
    .reset_b_n(dut.u_trace.trace_fifo.rd_rst_n), .offered(dut.u_trace.trace_fifo.wr_valid),
    .taken(dut.u_trace.trace_fifo.wr_valid && dut.u_trace.trace_fifo.wr_ready),
    .live(dut.u_trace.trace_fifo.wr_live_n), .judge(1'b1));
  crossing_watch #(.NAME("trace FIFO, SDRAM side")) watch_trace_read (
    .clk(dut.clk_sdram), .reset_a_n(dut.u_trace.trace_fifo.wr_rst_n),
    .reset_b_n(dut.u_trace.trace_fifo.rd_rst_n), .offered(dut.u_trace.trace_fifo.rd_valid),
    .taken(dut.u_trace.trace_fifo.head.rd_fire),
    .live(dut.u_trace.trace_fifo.rd_live_n), .judge(1'b1));
  crossing_watch #(.NAME("readout FIFO, SDRAM side")) watch_readout_write (
    .clk(dut.clk_sdram), .reset_a_n(dut.u_trace.readout_fifo.wr_rst_n),
    .reset_b_n(dut.u_trace.readout_fifo.rd_rst_n), .offered(dut.u_trace.readout_fifo.wr_valid),
    .taken(dut.u_trace.readout_fifo.wr_valid && dut.u_trace.readout_fifo.wr_ready),
    .live(dut.u_trace.readout_fifo.wr_live_n), .judge(1'b1));
  crossing_watch #(.NAME("readout FIFO, core side")) watch_readout_read (
    .clk(dut.clk_core), .reset_a_n(dut.u_trace.readout_fifo.wr_rst_n),
    .reset_b_n(dut.u_trace.readout_fifo.rd_rst_n), .offered(dut.u_trace.readout_fifo.rd_valid),
    .taken(dut.u_trace.readout_fifo.rd_valid && dut.u_trace.readout_fifo.rd_ready),
    .live(dut.u_trace.readout_fifo.rd_live_n), .judge(1'b1));

  // The pins take several clocks from a release to their first transfer, so they are
  // watched for transfers in reset only (live tied low).
  crossing_watch #(.NAME("USB pins, bytes in")) watch_usb_in (
    .clk(usb_clk), .reset_a_n(dut.u_host.port_rst_n), .reset_b_n(1'b1), .offered(!usb_rxf_n),
    .taken(!usb_rd_n && !usb_rxf_n), .live(1'b0), .judge(1'b1));
  crossing_watch #(.NAME("USB pins, bytes out")) watch_usb_out (
    .clk(usb_clk), .reset_a_n(dut.u_host.port_rst_n), .reset_b_n(1'b1), .offered(!usb_txe_n),
    .taken(!usb_wr_n && !usb_txe_n), .live(1'b0), .judge(1'b1));
  crossing_watch #(.NAME("SDRAM pins, commands")) watch_sdram_pins (
    .clk(sdram_clk), .reset_a_n(dut.rst_sdram_n), .reset_b_n(1'b1), .offered(1'b0),
    .taken(sdram_cke && !sdram_cs_n && !(sdram_ras_n && sdram_cas_n && sdram_we_n)), .live(1'b0),
    .judge(1'b1));

  // A record is written when its frame is committed, so a commit is both the offer and
  // the transfer. The read side may drain records while the link is in reset (the
  // row for sclk_N in Clocks and resets), so it is checked against its own reset.
  for (p = 0; p < 4; p++) begin : record_watch
    localparam string NAME_IN  = p == 0 ? "record FIFO 0, link side" : p == 1 ? "record FIFO 1, link side" :
                                 p == 2 ? "record FIFO 2, link side" : "record FIFO 3, link side";
    localparam string NAME_OUT = p == 0 ? "record FIFO 0, core side" : p == 1 ? "record FIFO 1, core side" :
                                 p == 2 ? "record FIFO 2, core side" : "record FIFO 3, core side";
    crossing_watch #(.NAME(NAME_IN)) link_side (
      .clk(dut.g_port[p].u_link.sclk), .reset_a_n(dut.g_port[p].u_link.fifo.wr_rst_n),
      .reset_b_n(dut.g_port[p].u_link.fifo.rst_n), .offered(dut.g_port[p].u_link.fifo.commit),
      .taken(dut.g_port[p].u_link.fifo.commit), .live(dut.g_port[p].u_link.fifo.wr_rst_n),
      .judge(1'b1));
    crossing_watch #(.NAME(NAME_OUT)) core_side (
      .clk(dut.clk_core), .reset_a_n(dut.g_port[p].u_link.fifo.rst_n), .reset_b_n(1'b1),
      .offered(dut.g_port[p].u_link.rx_valid),
      .taken(dut.g_port[p].u_link.rx_valid && dut.g_port[p].u_link.rx_pop),
      .live(dut.g_port[p].u_link.fifo.rst_n), .judge(1'b1));

    // After each release of the link reset, the first record frame that passes its
    // checks under lock must be taken into the FIFO.
    realtime released_at[$];
    int      release_to_record[$];
    int      first_refused = 0;
    bit      after_release = 0;
    bit      waiting_record = 0;
    int      sclk_cycles = 0;
    always @(posedge dut.g_port[p].u_link.sclk) begin
      if (!dut.g_port[p].u_link.sclk_rst_n) begin
        after_release  = 1;
        waiting_record = 0;
      end else if (after_release) begin
        after_release  = 0;
        waiting_record = 1;
        sclk_cycles    = 0;
        released_at.push_back($realtime);
      end
      if (waiting_record) begin
        sclk_cycles++;
        if (dut.g_port[p].u_link.rx.record_passed) begin
          waiting_record = 0;
          release_to_record.push_back(sclk_cycles);
          if (!dut.g_port[p].u_link.rx.take_record) begin
            first_refused++;
            $display("%t port %0d: first record frame after the link reset not taken", $realtime, p);
          end
        end
      end
    end
  end

  task automatic crossing_report();
    int taken = 0;
    int refused = 0;
    `define CROSSING_SUM(W) begin $display("  %s", W.summary()); taken += W.taken_in_reset; refused += W.first_refused; end
    $display("clock crossings:");
    `CROSSING_SUM(watch_command_write)
    `CROSSING_SUM(watch_command_read)
    `CROSSING_SUM(watch_response_write)
    `CROSSING_SUM(watch_response_read)
    `CROSSING_SUM(watch_trace_write)
    `CROSSING_SUM(watch_trace_read)
    `CROSSING_SUM(watch_readout_write)
    `CROSSING_SUM(watch_readout_read)
    `CROSSING_SUM(record_watch[0].link_side)
    `CROSSING_SUM(record_watch[0].core_side)
    `CROSSING_SUM(record_watch[1].link_side)
    `CROSSING_SUM(record_watch[1].core_side)
    `CROSSING_SUM(record_watch[2].link_side)
    `CROSSING_SUM(record_watch[2].core_side)
    `CROSSING_SUM(record_watch[3].link_side)
    `CROSSING_SUM(record_watch[3].core_side)
    `CROSSING_SUM(watch_usb_in)
    `CROSSING_SUM(watch_usb_out)
    `CROSSING_SUM(watch_sdram_pins)
    `undef CROSSING_SUM
    check(taken == 0, $sformatf("no transfer accepted while its logic is in reset (%0d taken)", taken));
    check(refused == 0, $sformatf("every transfer offered in the first live cycle accepted (%0d refused)", refused));
  endtask

  // first access on the USB pins: a command reaches the FT232H at the release of the
  // bridge's port reset, so RXF# falls in the first cycle after the reset ends
  localparam int SETTLE_ADDRESS = 16'h0006;

  int      first_take_limit = 8;
  realtime port_released_at = -1.0;
  int      first_take_cycles = -1;
  bit      first_command_done = 0;

  task automatic first_command(bit [15:0] address, output bit [31:0] value, output bit ok);
    int bytes_before;
    bit answered;
    @(posedge dut.u_host.port_rst_n);
    port_released_at = $realtime;
    bytes_before = host.usb.bytes_to_pod;
    host.send_byte(8'h02);
    host.send_field(32'(address), 2);
    first_take_cycles = 0;
    while (host.usb.bytes_to_pod == bytes_before && first_take_cycles < 10000) begin
      @(posedge usb_clk);
      first_take_cycles++;
    end
    host.receive_byte(value[7:0], answered);
    answered = answered && value[7:0] == 8'h82;
    host.receive_field(value, 4, ok);
    ok = ok && answered;
    $display("first command after the reset: released at %0.1f ns, first byte taken in USB cycle %0d",
             port_released_at, first_take_cycles);
    check(first_take_cycles <= first_take_limit,
          $sformatf("first byte after the reset taken within %0d USB cycles (%0d)", first_take_limit,
                    first_take_cycles));
    first_command_done = 1;
  endtask

  // The core reset: PLL0 loses lock when the reference oscillator stops, which takes the
  // core and SDRAM domains and every link into reset. The register read waits for the
  // mirror walk, so it must return SETTLE's reset value.
  bit [31:0] settle_after_reset = 32'h0000_1000;
  realtime   bank_ready_at = -1.0;
  realtime   register_read_at = -1.0;

  always @(posedge dut.clk_core) begin
    if (reset_test == "core" && dut.u_host.bank_ready && bank_ready_at < 0.0 && port_released_at >= 0.0)
      bank_ready_at = $realtime;
    if (reset_test == "core" && dut.u_host.reg_read && register_read_at < 0.0 && port_released_at >= 0.0)
      register_read_at = $realtime;
  end

  task automatic core_reset_first();
    bit [31:0] value;
    bit [31:0] records[4];
    bit ok;
    realtime took;
    realtime reset_at;
    proto.hold_at = -1;
    proto.resume();
    #5000;
    host.lock();
    fork first_command(SETTLE_ADDRESS, value, ok); join_none
    ref_running = 0;
    wait (!dut.rst_core_n);
    reset_at = $realtime;
    #15000;
    ref_running = 1;
    wait (first_command_done);
    host.unlock();
    check(ok, "register read at the first cycle after the core reset answered");
    check(value == settle_after_reset, $sformatf("SETTLE read in the first access after the core reset: %08h, expected %08h",
                                                 value, settle_after_reset));
    $display("core reset at %0.1f ns, bank ready %0.1f ns after the port reset ended, read %0.1f ns after that",
             reset_at, bank_ready_at - port_released_at, register_read_at - bank_ready_at);
    check(bank_ready_at > 0.0 && register_read_at >= bank_ready_at && register_read_at - bank_ready_at < 8 * 13.34,
          "the waiting read runs within 8 core cycles of the end of the mirror walk");

    // every link relocks and takes records again
    poll(STATUS, 32'h0010_0F00, 32'h0010_0F00, 200000.0, took);
    check(took >= 0.0, "PLL0 and all four links locked again after the core reset");
    for (int i = 0; i < 4; i++) reg_read(PORT_STATUS + 16'h100 * i + 1, records[i]);
    #20000;
    for (int i = 0; i < 4; i++) begin
      reg_read(PORT_STATUS + 16'h100 * i + 1, value);
      check(value > records[i], $sformatf("port %0d takes records after the core reset (%0d, then %0d)", i,
                                          records[i], value));
    end
    compare_all = 0;
  endtask

  // The USB reset: CLKOUT stops, PLL1 loses lock and the USB domain is reset while
  // the prototype runs. The rest of the scenario must still match the model.
  task automatic usb_reset_first();
    bit [31:0] value;
    bit ok;
    #3000;
    host.lock();
    host.usb.clock_enabled = 0;
    wait (!dut.u_host.port_rst_n);
    #5000;
    fork first_command(16'h0000, value, ok); join_none
    host.usb.clock_enabled = 1;
    wait (first_command_done);
    host.unlock();
    check(ok && value == 32'h4250_4F44, $sformatf("ID read at the first cycle after the USB reset: %08h", value));
  endtask

  // Link resets come from the scenario's pulls and bit errors.
  task automatic link_reset_report();
    int    events;
    string text;
    `define LINK_REPORT(P) begin \
      events = 0; \
      for (int i = 0; i < event_kind.size(); i++) events += event_port[i] == P; \
      text = ""; \
      for (int i = 0; i < record_watch[P].release_to_record.size(); i++) \
        text = {text, $sformatf(" %0.1f", 0.008 * record_watch[P].release_to_record[i])}; \
      $display("port %0d: link reset released %0d times, first record frame taken (us after each release):%s", \
               P, record_watch[P].released_at.size(), text); \
      check(record_watch[P].released_at.size() == events + 1, \
            $sformatf("port %0d link reset released at power-up and after each of its %0d link events", P, events)); \
      check(record_watch[P].release_to_record.size() == record_watch[P].released_at.size() \
            && record_watch[P].first_refused == 0, \
            $sformatf("port %0d takes the first record frame after every release of its link reset", P)); \
    end
    `LINK_REPORT(0)
    `LINK_REPORT(1)
    `LINK_REPORT(2)
    `LINK_REPORT(3)
    `undef LINK_REPORT
  endtask

  task automatic reset_test_start();
    void'($value$plusargs("reset_test=%s", reset_test));
    crossing_checks = reset_test != "" || $test$plusargs("crossing_checks");
    void'($value$plusargs("settle_after_reset=%h", settle_after_reset));
    void'($value$plusargs("first_take_limit=%d", first_take_limit));
    if (reset_test != "" && reset_test != "core" && reset_test != "usb" && reset_test != "link")
      check(0, $sformatf("known reset test %s", reset_test));
  endtask

  bit reset_test_done = 0;

  task automatic reset_test_pause(longint cycle);
    if (reset_test_done || cycle <= first_cycle + 1) return;
    if (reset_test == "core") begin
      reset_test_done = 1;
      core_reset_first();
    end
    if (reset_test == "usb") begin
      reset_test_done = 1;
      fork usb_reset_first(); join_none
    end
  endtask

  task automatic reset_test_finish();
    if (reset_test == "usb") begin
      wait (host.busy == 0);
      check(port_released_at >= 0.0, "the USB reset ran");
    end
    if (reset_test == "link") link_reset_report();
    if (crossing_checks) crossing_report();
  endtask

`else

  // the tests read the resets inside the pod, which only the RTL build with probes has
  task automatic reset_test_start();
    void'($value$plusargs("reset_test=%s", reset_test));
    if (reset_test != "" || $test$plusargs("crossing_checks"))
      check(0, "reset tests and crossing checks need the RTL build with POD_PROBES");
  endtask

  task automatic reset_test_pause(longint cycle);
  endtask

  task automatic reset_test_finish();
  endtask

`endif
