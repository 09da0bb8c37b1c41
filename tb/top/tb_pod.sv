// Pod top level at its pins, against the reference model's expected results
`timescale 1ns/1ps

`ifndef POD_TOP
`define POD_TOP pod_top
`endif

module tb_pod;
  import link_frame_pkg::*;

  localparam int CONTROL       = 16'h0002;
  localparam int STATUS        = 16'h0003;
  localparam int TRIGGER_OUT   = 16'h0005;
  localparam int LOG_COUNT     = 16'h0008;
  localparam int BREAK_COUNT   = 16'h0009;
  localparam int RELEASED_LOW  = 16'h000A;
  localparam int RELEASED_HIGH = 16'h000B;
  localparam int LATE_COUNT     = 16'h000C;
  localparam int DEADLINE_COUNT = 16'h000D;
  localparam int PORT_STATUS   = 16'h0100;

  localparam bit [31:0] RELEASE_STOP = 32'h1;

  // pins
  logic        clk_ref = 0;
  wire  [3:0]  link_clk;
  wire  [31:0] link_data;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  wire         usb_clk, usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  wire  [7:0]  usb_d;
  wire         clk_stop, stop_ack;
  wire  [2:0]  trig_in, trig_out;
  wire         flash_cs_n;
  wire  [3:0]  flash_io;
  wire         proto_clk;
  wire  [39:0] proto_cycle;

  // Board pull-up on MISO, written as an assignment from the flash's own output. A
  // pullup on a net that the RTL also drives with 'z reads 0 in Verilator.
  wire flash_miso;
  assign flash_io[1] = flash_miso === 1'bz ? 1'b1 : flash_miso;

  // reference oscillator, stopped to take PLL0 out of lock
  bit ref_running = 1;
  int reference_stops = 0;
  always #20.0 clk_ref = ref_running ? !clk_ref : 1'b0;
  always @(negedge ref_running) reference_stops++;

  prototype proto (.clk_stop, .stop_ack, .proto_clk, .proto_cycle, .trig_in);

  // Trace SDRAM; rows from 1,024 up are not stored, which no test reaches. The read
  // data comes back late by the board's round trip, 3.0 ns of clock path and 0.6 ns
  // back (trace design notes, SDRAM interface timing), without which the pod samples
  // after the data has gone.
  int sdram_errors;

  sdram_model #(.ROWS_LOG2(10), .T_BOARD(3.6)) sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq), .errors(sdram_errors)
  );

  host_driver host (.*);

  // CCLK is not a port of pod_top, so each build names the net that carries it
  wire flash_sck;
`ifdef FLASH_SCK
  assign flash_sck = `FLASH_SCK;
`else
  assign flash_sck = 1'b0;
`endif

  // configuration flash, busy times at a hundredth to keep runs short
  int flash_errors;

  spi_flash_model #(.TIME_SCALE(0.01)) flash (
    .cs_n(flash_cs_n), .sck(flash_sck), .mosi(flash_io[0]), .miso(flash_miso), .errors(flash_errors)
  );

  `POD_TOP dut (
    .clk_ref,
    .link0_clk (link_clk[0]), .link0_data (link_data[7:0]),
    .link1_clk (link_clk[1]), .link1_data (link_data[15:8]),
    .link2_clk (link_clk[2]), .link2_data (link_data[23:16]),
    .link3_clk (link_clk[3]), .link3_data (link_data[31:24]),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .usb_clk, .usb_d, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .clk_stop, .stop_ack, .trig_in, .trig_out,
    .flash_cs_n, .flash_io
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // Per-port transmitter clocks: offset, and skew of the record behind the prototype
  // edge. A 20 ppm triangle drift rides on each offset, so no clock passes 100 ppm.
  function automatic real port_ppm(int port);
    return port == 0 ? 80.0 : port == 1 ? -80.0 : port == 2 ? 50.0 : -30.0;
  endfunction

  function automatic real default_skew(int port);
    return port == 1 ? 20.0 : port == 2 ? 50.0 : port == 3 ? 10.0 : 0.0;
  endfunction

  real skew_ns[4] = '{0.0, 20.0, 50.0, 10.0};

  function automatic real port_skew(int port);
    return skew_ns[port];
  endfunction

  // +skewN_ns=T sends port N's records T ns after the prototype edge
  task automatic skew_settings();
    real value;
    if ($value$plusargs("skew0_ns=%f", value)) skew_ns[0] = value;
    if ($value$plusargs("skew1_ns=%f", value)) skew_ns[1] = value;
    if ($value$plusargs("skew2_ns=%f", value)) skew_ns[2] = value;
    if ($value$plusargs("skew3_ns=%f", value)) skew_ns[3] = value;
    transmitter[0].tx.skew_ns = skew_ns[0];
    transmitter[1].tx.skew_ns = skew_ns[1];
    transmitter[2].tx.skew_ns = skew_ns[2];
    transmitter[3].tx.skew_ns = skew_ns[3];
    $display("record skew behind the prototype edge: %0.0f %0.0f %0.0f %0.0f ns", skew_ns[0], skew_ns[1],
             skew_ns[2], skew_ns[3]);
  endtask

  `include "scenario_files.svh"

  // link restore requests from the runner, as the last cycle already sent
  longint restore_through[4];
  bit     loaded = 0;

  // set when a directed test drives the transmitters through the scenario's resets
  bit     resets_directed = 0;

  genvar p;
  for (p = 0; p < 4; p++) begin : transmitter
    link_tx #(.PORT(p), .PPM(port_ppm(p)), .DRIFT_PPM(20.0), .DRIFT_PERIOD_NS(37000.0 + 6000.0 * p),
              .SKEW_NS(default_skew(p)), .LEAD_BITS((p + 1) % 4)) tx (
      .proto_clk, .proto_cycle,
      .link_clk (link_clk[p]), .link_data (link_data[8 * p +: 8]));

    // Link events of this port. Bit errors are armed at once. A pull or reset cuts the
    // record frame of its first cycle at word 6 and lasts until the runner has held
    // the prototype after the event's last cycle; they are taken in cycle order.
    bit done[$];
    int next;
    initial begin
      restore_through[p] = -1;
      wait (loaded);
      for (int i = 0; i < event_kind.size(); i++) begin
        done.push_back(event_port[i] != p || event_kind[i] == 2 || (event_kind[i] == 1 && resets_directed));
        if (event_port[i] == p && event_kind[i] == 2)
          tx.corrupt_record(event_first[i], event_word[i], event_bit[i]);
      end
      forever begin
        next = -1;
        for (int i = 0; i < event_kind.size(); i++)
          if (!done[i] && (next < 0 || event_first[i] < event_first[next])) next = i;
        if (next < 0) break;
        done[next] = 1;
        tx.wait_frame(event_first[next], 6);
        if (event_kind[next] == 0) tx.disconnect();
        else tx.power_down();
        wait (restore_through[p] >= event_last[next]);
        if (event_kind[next] == 0) begin
          wait (tx.pending_cycle.size() == 0 && !tx.frame_is_record);
          tx.reconnect();
        end else begin
          tx.power_up(0, 1, 0);
        end
      end
    end
  end

  task automatic set_port_record(int port, longint cycle, bit [319:0] payload);
    case (port)
      0: transmitter[0].tx.set_record(cycle, payload);
      1: transmitter[1].tx.set_record(cycle, payload);
      2: transmitter[2].tx.set_record(cycle, payload);
      default: transmitter[3].tx.set_record(cycle, payload);
    endcase
  endtask

  `include "user_tests.svh"

  // host access
  int host_failures = 0;

  // Every test fails on any unanswered command, so after a few the run stops at once
  // rather than waiting out its time limit on a host bridge that no longer answers.
  localparam int HOST_FAILURE_LIMIT = 4;

  task automatic host_failed();
    host_failures++;
    if (host_failures == HOST_FAILURE_LIMIT) begin
      check(0, $sformatf("host bridge answers (%0d commands unanswered, run stopped)", host_failures));
      finish();
    end
  endtask

  task automatic reg_write(int address, bit [31:0] data);
    bit ok;
    host.write_register(16'(address), data, ok);
    if (!ok) host_failed();
  endtask

  // read_ok stays with the last read, so a compare can tell a reply from a time-out
  bit read_ok = 0;

  task automatic reg_read(int address, output bit [31:0] data);
    host.read_register(16'(address), data, read_ok);
    if (!read_ok) host_failed();
  endtask

  task automatic read_released(output longint cycle);
    bit [31:0] low, high;
    reg_read(RELEASED_LOW, low);
    reg_read(RELEASED_HIGH, high);
    cycle = longint'({high[7:0], low});
  endtask

  task automatic port_status(int port, output bit [31:0] status);
    reg_read(PORT_STATUS + 16'h100 * port, status);
  endtask

  // Polls a register until (value & mask) == want, returning the time it took, or -1.
  task automatic poll(int address, bit [31:0] mask, bit [31:0] want, realtime limit,
                      output realtime took);
    bit [31:0] value;
    realtime start = $realtime;
    took = -1.0;
    while ($realtime - start < limit) begin
      reg_read(address, value);
      if ((value & mask) == want) begin
        took = $realtime - start;
        return;
      end
      #500;
    end
  endtask

  // run settings
  string  folder;
  string  expected_path;
  string  history_path;
  real    period_ns        = 100.0;
  real    sync_limit_ns    = 200000.0;
  string  directed         = "";
  int     directed_port    = 0;
  bit     compare_all      = 1;
  bit     trigger_live     = 0;

  // pause points and the expected resume cycle of each port
  longint pauses[$];
  longint resume_cycle[$];
  int     resume_port[$];

  longint merged[$];

  task automatic add_pause(longint cycle);
    bit placed = 0;
    merged.delete();
    for (int i = 0; i < pauses.size(); i++) begin
      if (pauses[i] == cycle) return;
      if (!placed && pauses[i] > cycle) begin
        merged.push_back(cycle);
        placed = 1;
      end
      merged.push_back(pauses[i]);
    end
    if (!placed) merged.push_back(cycle);
    pauses = merged;
  endtask

  task automatic plan_pauses();
    bit [127:0] entry;
    for (int i = 0; i < setting_cycle.size(); i++)
      if (setting_cycle[i] > first_cycle) add_pause(setting_cycle[i]);
    for (int i = 0; i < trigger_cycle.size() && !trigger_live; i++) add_pause(trigger_cycle[i]);
    for (int i = 0; i < event_kind.size(); i++) add_pause(event_last[i] + 1);
    for (int i = 0; i < expected_log.size(); i++) begin
      entry = expected_log[i];
      if (entry[3:0] == 4'd3 && longint'(entry[57:18]) > first_cycle) begin
        resume_cycle.push_back(longint'(entry[57:18]));
        resume_port.push_back(int'(entry[5:4]));
        add_pause(longint'(entry[57:18]));
      end
    end
    add_pause(last_cycle + 1);
  endtask

  // With +trigger_live each trigger edge goes in 30 ns into its cycle while traffic
  // flows, so its stamp depends on how full the queues are.
  task automatic live_triggers();
    for (int i = 0; i < trigger_cycle.size(); i++) begin
      while (proto.edge_time_of(trigger_cycle[i] - 1) < 0.0) @(posedge proto_clk);
      #30;
      proto.pulse_trigger(trigger_index[i], 100.0);
    end
  endtask

  // stop handling
  task automatic release_stop();
    realtime start;
    #500;
    reg_write(CONTROL, RELEASE_STOP);
    start = $realtime;
    while (clk_stop === 1'b1 && $realtime - start < 20000.0) #100;
    check(clk_stop !== 1'b1, "stop latch released by the host");
  endtask

  // Lets the prototype run until every record before cycle target has gone out.
  task automatic run_to(longint target);
    realtime start = $realtime;
    realtime limit = 200000.0 + 3.0 * period_ns * real'(target - longint'(proto_cycle));
    realtime stopped_at;
    proto.hold_at = target;
    proto.resume();
    while (!(proto.holding && longint'(proto_cycle) == target)) begin
      #100;
      if (clk_stop === 1'b1 && directed_keeps_stop()) begin
        compare_all = 0;
        return;
      end
      // time spent reading back a capture does not count against the limit
      if (clk_stop === 1'b1) begin
        stopped_at = $realtime;
        stop_seen();
        start += $realtime - stopped_at;
      end
      if ($realtime - start > limit) begin
        check(0, $sformatf("prototype reached cycle %0h", target));
        return;
      end
    end
  endtask

  task automatic wait_released(longint global_cycle);
    longint cycle = restarted(global_cycle);
    longint released;
    realtime start = $realtime;
    read_released(released);
    while (released < cycle && $realtime - start < 100000.0) begin
      #1000;
      read_released(released);
    end
    if (released < cycle) check(0, $sformatf("cycle %0h released, newest %0h", cycle, released));
  endtask

  task automatic wait_synchronized(int port);
    realtime took;
    poll(PORT_STATUS + 16'h100 * port, 32'h20, 32'h20, sync_limit_ns, took);
    if (took < 0.0) check(0, $sformatf("port %0d synchronized every ID", port));
  endtask

  // A flush clears PORT_STATUS bit 5 some time after the event that caused it, so the
  // bit is first seen low and then high again.
  task automatic wait_resynchronized(int port);
    realtime took;
    poll(PORT_STATUS + 16'h100 * port, 32'h20, 32'h00, 50000.0, took);
    if (took < 0.0) check(0, $sformatf("port %0d left synchronization after its flush", port));
    wait_synchronized(port);
  endtask

  // With +user_burst, COND_USER writes that follow each other in the file go out
  // back to back.
  task automatic apply_settings(longint cycle);
    for (int i = 0; i < setting_cycle.size(); i++) begin
      if (!(setting_cycle[i] == cycle || (cycle == first_cycle && setting_cycle[i] < first_cycle))) continue;
      if (setting_taken(i)) continue;
      if (user_burst && cond_user_port(setting_address[i]) >= 0) begin
        burst_addresses.push_back(setting_address[i]);
        burst_values.push_back(setting_data[i]);
        continue;
      end
      user_write_burst();
      reg_write(setting_address[i], setting_data[i]);
    end
    user_write_burst();
  endtask

  task automatic at_pause(longint cycle);
    bit busy = 0;
    for (int i = 0; i < 4; i++) restore_through[i] = cycle - 1;
    for (int i = 0; i < trigger_cycle.size(); i++) busy |= trigger_cycle[i] == cycle && !trigger_live;
    for (int i = 0; i < setting_cycle.size(); i++) busy |= setting_cycle[i] == cycle;
    if (busy) wait_released(cycle - 1);

    // The edge is stamped with the newest cycle seen, cycle - 1, which is already
    // released, so it counts in this cycle.
    for (int i = 0; i < trigger_cycle.size(); i++)
      if (trigger_cycle[i] == cycle && !trigger_live) proto.pulse_trigger(trigger_index[i], 100.0);
    if (busy) #300;

    trace_stop_before(cycle);
    apply_settings(cycle);
    trace_stop_after(cycle);
    user_pause(cycle);
    for (int i = 0; i < resume_cycle.size(); i++)
      if (resume_cycle[i] == cycle) wait_resynchronized(resume_port[i]);
    stop_hold_pause(cycle);
  endtask

  // trigger output pulses, checked against the stops
  bit [31:0] trigger_setting = 32'h0000_0307;
  int        pulse_output[$];
  realtime   pulse_rise[$];
  realtime   pulse_width[$];
  // A fall at time 0 is the testbench net's own start value meeting the pod's, so it is
  // not a pulse. The pins are checked at 1 ns for the levels that configuration gives.
  bit pins_low_at_start = 0;
  initial #1 pins_low_at_start = trig_out === 3'b000 && clk_stop === 1'b0;

  for (p = 0; p < 3; p++) begin : trigger_watch
    realtime rise;
    always @(posedge trig_out[p]) rise = $realtime;
    always @(negedge trig_out[p]) if ($realtime > 0.0) begin
      pulse_output.push_back(p);
      pulse_rise.push_back(rise);
      pulse_width.push_back($realtime - rise);
    end
  end

  // Four-state check of the control outputs once reset is over: from the time the
  // pod has answered and shown its PLLs and links locked, and not before 60 us.
  realtime known_after_ns = 60000.0;
  bit      reset_done = 0;
  int      unknown_outputs = 0;
  int      known_samples = 0;
  initial begin
    void'($value$plusargs("known_after_ns=%f", known_after_ns));
    #(known_after_ns);
    wait (reset_done);
    host.usb.check_known = 1;
    forever begin
      known_samples++;
      // Icarus 13 gives false positives for $isunknown on a concatenation, so the
      // reduction XOR, which is X when any bit is X or Z, stands in for it.
      if ((^{clk_stop, trig_out, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, sdram_cke,
             sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, flash_cs_n}) === 1'bx) begin
        unknown_outputs++;
        if (unknown_outputs <= 5)
          $display("%t unknown control output: clk_stop %b trig_out %b usb rd %b wr %b oe %b siwu %b sdram cke %b cs %b ras %b cas %b we %b flash cs %b",
                   $realtime, clk_stop, trig_out, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n,
                   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, flash_cs_n);
      end
      #50;
    end
  end

  // +version=00010000 runs the list against the release 1 RTL
  bit [31:0] expected_version = 32'h0002_0005;
  initial void'($value$plusargs("version=%h", expected_version));

  // power-up: the pod answers, its PLLs lock and every link locks
  task automatic power_up();
    bit [31:0] value;
    realtime took;
    bit ok;
    poll(16'h0000, 32'hFFFF_FFFF, 32'h4250_4F44, 300000.0, took);
    check(took >= 0.0, "ID register reads 42504F44");
    $display("ID read at %0.3f ns", $realtime);
    host.unknown_opcode(8'h55, ok);
    check(ok, "unknown opcode 55 answered with FF");
    host.no_operation(ok);
    check(ok, "no operation answered after the unknown opcode");
    reg_read(16'h0001, value);
    check(value == expected_version, $sformatf("VERSION reads %08h, expected %08h", value, expected_version));
    poll(STATUS, 32'h0030_0F00, 32'h0030_0F00, 200000.0, took);
    check(took >= 0.0, "both PLLs and all four links locked after power-up");
    $display("PLLs and links locked at %0.3f ns", $realtime);
    reset_done = 1;
  endtask

  // readback and compare
  bit [127:0] pod_log[$];

  task automatic read_log(longint count);
    bit ok;
    int at;
    int kept = count > 256 ? 256 : int'(count);
    int oldest = int'(count - longint'(kept));
    pod_log.delete();
    if (kept == 0) return;
    host.block_read(8'd0, 32'd0, 1024, ok);
    check(ok, "breakpoint log block read");
    if (!ok) return;
    for (int k = oldest; k < oldest + kept; k++) begin
      at = 4 * (k % 256);
      pod_log.push_back({host.block_words[at + 3], host.block_words[at + 2],
                         host.block_words[at + 1], host.block_words[at]});
    end
  endtask

  // log entry fields
  function automatic int entry_type(bit [127:0] entry);
    return int'(entry[3:0]);
  endfunction

  function automatic int entry_port(bit [127:0] entry);
    return int'(entry[5:4]);
  endfunction

  function automatic int entry_condition(bit [127:0] entry);
    return int'(entry[8:6]);
  endfunction

  function automatic longint entry_cycle(bit [127:0] entry);
    return longint'(entry[57:18]);
  endfunction

  function automatic string describe(bit [127:0] entry);
    string direction = "write";
    if (entry[9]) direction = "read";
    return $sformatf("type %0d port %0d condition %0d %s id %02h cycle %010h addr %010h latency %0d reason %0h",
                     entry[3:0], entry[5:4], entry[8:6], direction, entry[17:10], entry[57:18],
                     entry[97:58], entry[113:98], entry[127:114]);
  endfunction

  // Entries of different writers interleave in any order, so the log is compared as
  // a set, then in order for the breakpoints and for each port's flush entries.
  bit [127:0] want[$];
  bit [127:0] got[$];
  bit         used[$];

  function automatic bit ordered_kind(bit [127:0] entry, int source);
    int kind = entry_type(entry);
    if (source == 4) return kind == 1;
    return entry_port(entry) == source && (kind == 2 || kind == 3 || kind == 4 || kind == 7 || kind == 8);
  endfunction

  // With +trigger_window a trigger-only breakpoint may carry any stamp that the
  // specification allows for a trigger raised while traffic flows, at 10 MHz 2 to 5
  // cycles before the cycle the model was given. Every other field must match.
  int trigger_early_min = 2;
  int trigger_early_max = 5;
  bit trigger_window = 0;

  function automatic bit trigger_only(bit [127:0] entry);
    return entry_type(entry) == 1 && entry[127:114] != 0 && entry[17:4] == 0 && entry[113:58] == 0;
  endfunction

  function automatic bit same_entry(bit [127:0] want_entry, bit [127:0] got_entry);
    longint early;
    if (want_entry == got_entry) return 1;
    if (!trigger_window || !trigger_only(want_entry)) return 0;
    if ({want_entry[127:58], want_entry[17:0]} != {got_entry[127:58], got_entry[17:0]}) return 0;
    early = entry_cycle(want_entry) - entry_cycle(got_entry);
    return early >= trigger_early_min && early <= trigger_early_max;
  endfunction

  // the pod's cycle of an expected breakpoint, which differs only within the window
  function automatic longint pod_cycle_of(bit [127:0] want_entry);
    for (int j = 0; j < pod_log.size(); j++)
      if (same_entry(want_entry, pod_log[j])) return entry_cycle(pod_log[j]);
    return entry_cycle(want_entry);
  endfunction

  task automatic compare_log_set();
    int skip = expected_log.size() > 256 ? expected_log.size() - 256 : 0;
    bit found;
    int missing = 0;
    used.delete();
    for (int j = 0; j < pod_log.size(); j++) used.push_back(0);
    for (int i = skip; i < expected_log.size(); i++) begin
      found = 0;
      for (int j = 0; j < pod_log.size() && !found; j++)
        if (!used[j] && same_entry(expected_log[i], pod_log[j])) begin
          used[j] = 1;
          found = 1;
        end
      if (!found) begin
        missing++;
        $display("  missing  %s", describe(expected_log[i]));
      end
    end
    for (int j = 0; j < pod_log.size(); j++)
      if (!used[j]) $display("  extra    %s", describe(pod_log[j]));
    check(missing == 0 && pod_log.size() == expected_log.size() - skip,
          $sformatf("log entries as a set: %0d missing, %0d read, %0d expected", missing,
                    pod_log.size(), expected_log.size() - skip));
  endtask

  task automatic compare_log_order(int source);
    int skip = expected_log.size() > 256 ? expected_log.size() - 256 : 0;
    bit same;
    string name = "breakpoint";
    if (source != 4) name = $sformatf("port %0d flush", source);
    want.delete();
    got.delete();
    for (int i = skip; i < expected_log.size(); i++)
      if (ordered_kind(expected_log[i], source)) want.push_back(expected_log[i]);
    for (int i = 0; i < pod_log.size(); i++)
      if (ordered_kind(pod_log[i], source)) got.push_back(pod_log[i]);
    same = want.size() == got.size();
    for (int i = 0; i < want.size() && i < got.size(); i++) same &= same_entry(want[i], got[i]);
    check(same, $sformatf("order of the %s entries (%0d read, %0d expected)", name, got.size(),
                          want.size()));
    if (!same) begin
      for (int i = 0; i < want.size(); i++) $display("  expected %s", describe(want[i]));
      for (int i = 0; i < got.size(); i++)  $display("  got      %s", describe(got[i]));
    end
  endtask

  function automatic int counter_offset(string name);
    return name == "RECORDS" ? 1 : name == "LOSSES" ? 2 : name == "OVERFLOWS" ? 3 :
           name == "UNTRACKED" ? 4 : name == "ANOMALIES" ? 5 : name == "HITS" ? 6 :
           name == "OUTSTANDING" ? 7 : -1;
  endfunction

  task automatic compare_results();
    bit [31:0] value;
    longint released;
    realtime latency, worst = 0.0;
    longint cycle;
    int k;

    reg_read(LOG_COUNT, value);
    check(read_ok && longint'(value) == expected_log_count,
          $sformatf("LOG_COUNT %0d, expected %0d", value, expected_log_count));
    read_log(longint'(value));
    compare_log_set();
    for (int source = 0; source <= 4; source++) compare_log_order(source);

    reg_read(BREAK_COUNT, value);
    check(read_ok && longint'(value) == expected_break_count,
          $sformatf("BREAK_COUNT %0d, expected %0d", value, expected_break_count));
    read_released(released);
    check(read_ok && released == expected_released,
          $sformatf("RELEASED %010h, expected %010h", released, expected_released));

    for (int i = 0; i < count_port.size(); i++) begin
      int offset = counter_offset(count_name[i]);
      if (offset < 0) begin
        check(0, $sformatf("known counter name %s", count_name[i]));
        continue;
      end
      reg_read(PORT_STATUS + 16'h100 * count_port[i] + offset, value);
      if (count_exact[i] != 0)
        check(read_ok && longint'(value) == count_value[i], $sformatf("port %0d %s %0d, expected %0d",
              count_port[i], count_name[i], value, count_value[i]));
      else if (longint'(value) != count_value[i])
        $display("note: port %0d %s %0d, model %0d (timing dependent, not compared)",
                 count_port[i], count_name[i], value, count_value[i]);
    end

    // Stop k belongs to breakpoint k. Its time runs from the edge that ended the
    // breakpoint's cycle.
    k = 0;
    for (int i = 0; i < expected_log.size(); i++) begin
      if (entry_type(expected_log[i]) != 1) continue;
      cycle = entry_cycle(expected_log[i]);
      if (trigger_window && trigger_only(expected_log[i])) begin
        cycle = pod_cycle_of(expected_log[i]);
        $display("trigger-only breakpoint expected at cycle %010h, stamped %0d cycles early (window %0d to %0d)",
                 entry_cycle(expected_log[i]), entry_cycle(expected_log[i]) - cycle,
                 trigger_early_min, trigger_early_max);
      end
      latency = proto.stop_time(k, cycle);
      $display("breakpoint at cycle %010h port %0d condition %0d: stop %0.1f ns after the cycle end",
               cycle, entry_port(expected_log[i]), entry_condition(expected_log[i]), latency);
      check(proto.stop_in_time(k, cycle),
            $sformatf("stop %0d for cycle %010h within 1.5 us (%0.1f ns)", k, cycle, latency));
      if (latency > worst) worst = latency;
      k++;
    end
    check(proto.stop_times.size() == k, $sformatf("%0d stops for %0d breakpoints", proto.stop_times.size(), k));
    $display("worst stop time %0.1f ns over %0d breakpoints", worst, k);

    check_triggers();
    compare_hits();
    holdoff_report();
    holdoff_status_check();
  endtask

  // every stop pulses the selected trigger outputs for the set width
  task automatic check_triggers();
    int width = trigger_setting[15:8] == 0 ? 1 : int'(trigger_setting[15:8]);
    realtime nominal = 13.333 * width;
    int pulses;
    check(pins_low_at_start, "trigger outputs and clk_stop low at 1 ns");
    for (int index = 0; index < 3; index++) begin
      if (!trigger_setting[index]) continue;
      pulses = 0;
      for (int i = 0; i < pulse_output.size(); i++) begin
        if (pulse_output[i] != index) continue;
        if (pulses < proto.stop_times.size()) begin
          check(pulse_rise[i] - proto.stop_times[pulses] < 100.0 && proto.stop_times[pulses] - pulse_rise[i] < 100.0,
                $sformatf("trigger output %0d pulse %0d within 100 ns of its stop", index, pulses));
          check(pulse_width[i] > nominal - 2.0 && pulse_width[i] < nominal + 2.0,
                $sformatf("trigger output %0d pulse %0d width %0.1f ns, set %0.1f ns", index, pulses,
                          pulse_width[i], nominal));
        end
        pulses++;
      end
      check(pulses == proto.stop_times.size(),
            $sformatf("trigger output %0d pulses %0d for %0d stops", index, pulses, proto.stop_times.size()));
    end
  endtask

  `include "directed_tests.svh"
  `include "readout.svh"
`ifdef POD_PROBES
  `include "pod_probes.svh"
`endif
`ifdef TIMING_PROBES
  `include "timing_probes.svh"
`endif
  `include "queue_tests.svh"
  `include "loss_tests.svh"
  `include "reset_tests.svh"
  `include "rate_checks.svh"
  `include "flash_tests.svh"
  `include "admission_tests.svh"
  `include "resume_tests.svh"
  `include "trace_stop_tests.svh"
  `include "restart_all_tests.svh"
  `include "restart_capture_tests.svh"
`ifdef HOST_BRIDGE
  `include "host_bridge.svh"
`endif

  // overall time limit
  real limit_us = 20000.0;
  initial begin
    void'($value$plusargs("timeout_us=%f", limit_us));
    #(limit_us * 1000.0);
    check(0, $sformatf("run finished within %0.0f us", limit_us));
    finish();
  end

  task automatic finish();
    int waived_gaps;
    transmitter[0].tx.report();
    transmitter[1].tx.report();
    transmitter[2].tx.report();
    transmitter[3].tx.report();
    if ($test$plusargs("parse_only")) begin
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "tb_pod failed");
      $finish;
    end
    check(host_failures == 0 && host.errors == 0,
          $sformatf("host commands answered (%0d failed)", host_failures + host.errors));
    check(host.usb.violations == 0, $sformatf("FT232H interface timing (%0d violations)", host.usb.violations));
    // The SDRAM clock stops with PLL0, so each stop of the reference clock leaves one
    // refresh gap longer than the controller's 7.8 us schedule. Those gaps are noted and
    // not counted; the 64 ms refresh window and every other rule still count.
    waived_gaps = sdram.refresh_gaps < reference_stops ? sdram.refresh_gaps : reference_stops;
    if (waived_gaps > 0)
      $display("note: %0d SDRAM refresh gap(s) across %0d stop(s) of the reference clock, not counted",
               waived_gaps, reference_stops);
    check(sdram_errors - waived_gaps == 0,
          $sformatf("SDRAM command timing (%0d violations)", sdram_errors - waived_gaps));
    check(flash_errors == 0, $sformatf("flash model rules (%0d violations)", flash_errors));
    check(unknown_outputs == 0 && host.usb.unknown_pins == 0,
          $sformatf("no unknown control output after reset (%0d samples)",
                    unknown_outputs + host.usb.unknown_pins));
    check(host.usb.unknown_strobes == 0,
          $sformatf("FT232H strobes known from time 0 (%0d unknown samples)", host.usb.unknown_strobes));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_pod failed");
    $finish;
  endtask

  int records;
  int stalls = 0;

  initial begin
    if (!$value$plusargs("scenario=%s", folder)) folder = "";
    if (!$value$plusargs("expected=%s", expected_path)) expected_path = {folder, "/expected.txt"};
    if (!$value$plusargs("history=%s", history_path)) history_path = {folder, "/history.txt"};
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("directed=%s", directed));
    resets_directed = directed == "restart_capture";
    void'($value$plusargs("directed_port=%d", directed_port));
    trigger_live = $test$plusargs("trigger_live");
    trigger_window = $test$plusargs("trigger_window");
    void'($value$plusargs("trigger_early_min=%d", trigger_early_min));
    void'($value$plusargs("trigger_early_max=%d", trigger_early_max));
    queue_settings();
    loss_settings();
    readout_settings();
    user_settings();
    skew_settings();
    resume_settings();
    trace_stop_settings();
    if ($value$plusargs("usb_stalls=%d", stalls)) begin
      host.usb.rx_stall_percent = stalls;
      host.usb.tx_stall_percent = stalls;
    end

`ifdef HOST_BRIDGE
    bridge_run();
`else
    if (folder == "") check(0, "a scenario is named with +scenario=");
    else begin
      load_scenario();
      if ($test$plusargs("four_state")) run_four_state();
      else if ($test$plusargs("flash_program")) run_flash_program();
      else if (!$test$plusargs("parse_only")) run_scenario();
    end
`endif
    finish();
  end

  task automatic load_scenario();
    for (int i = 0; i < 4; i++) begin
      load_port(folder, i, records);
      check(records > 0, $sformatf("port %0d records loaded", i));
    end
    load_settings(folder);
    load_events(folder);
    load_expected(expected_path);
    load_history(history_path);
    plan_holdoffs();
    check(file_errors == 0, $sformatf("scenario files read (%0d errors)", file_errors));
    if (override_lines > 0)
      $display("note: %0d resume, hitson or sync lines ignored; the testbench holds the prototype at those points",
               override_lines);
    for (int i = 0; i < setting_cycle.size(); i++)
      if (setting_address[i] == TRIGGER_OUT) trigger_setting = setting_data[i];
    plan_pauses();
    plan_stop_hold();
    loaded = 1;
    $display("scenario %s: cycles %0h to %0h, %0d settings, %0d link events, %0d triggers, %0d pause points",
             folder, first_cycle, last_cycle, setting_cycle.size(), event_kind.size(),
             trigger_cycle.size(), pauses.size());
  endtask

  task automatic run_scenario();
    realtime took;
    power_up();
    if (user_reset_test) user_reset_mid_fill();
    if (first_write_test) user_first_write();
    reg_write(TRIGGER_OUT, 32'h0000_0307);
    apply_settings(first_cycle);
    user_pause(first_cycle);
    if (walk_tie_test) user_walk_tie();
    for (int i = 0; i < 4; i++) wait_synchronized(i);

    // Records wait in the port trace FIFOs until the SDRAM has been initialized, and
    // the start delay moves the refresh phase against the traffic.
    poll(TRACE_STATUS, 32'h1, 32'h1, 400000.0, took);
    check(took >= 0.0, "TRACE_STATUS shows the SDRAM initialized");
    if (start_delay_ns > 0.0) #(start_delay_ns);
    $display("prototype starts %0.1f ns after the SDRAM's last refresh", $realtime - sdram.last_refresh);

    proto.hold_at = first_cycle + 1;
    proto.start(first_cycle, period_ns);
    if (trigger_live) fork live_triggers(); join_none
    queue_start();
    directed_start();
    reset_test_start();
    rate_start();
    trace_edges_start();
    for (int i = 0; i < pauses.size() && compare_all; i++) begin
      run_to(pauses[i]);
      if (!compare_all) break;
      at_pause(pauses[i]);
      directed_pause(pauses[i]);
      reset_test_pause(pauses[i]);
    end

    if (compare_all && !directed_checks_only()) begin
      wait_released(last_cycle);
      wait_holdoff_model();
      compare_results();
      rate_finish();
      if (readout_applies()) begin
        if (!readout_done) capture_readout();
        latency_readout();
      end
    end else begin
      directed_finish();
    end
    queue_finish();
    loss_finish();
    reset_test_finish();
  endtask

  // Short run for the four-state simulator: reset, register access and a few cycles
  // of traffic while the control outputs are watched.
  task automatic run_four_state();
    bit [31:0] value;
    int cycles = 40;
    void'($value$plusargs("four_state_cycles=%d", cycles));
    power_up();
    reg_write(16'h0110, 32'hA5A5_0F0F);
    reg_read(16'h0110, value);
    check(read_ok && value == 32'hA5A5_0F0F, $sformatf("port 0 RANGE_BASE_LOW reads back %08h", value));
    reg_read(STATUS, value);
    check(read_ok && !$isunknown(value), $sformatf("STATUS reads %08h", value));
    apply_settings(first_cycle);
    for (int i = 0; i < 4; i++) wait_synchronized(i);
    proto.start(first_cycle, period_ns);
    run_to(first_cycle + cycles);
    wait_released(first_cycle + cycles - 1);
    if ($realtime < known_after_ns + 10000.0) #(known_after_ns + 10000.0 - $realtime);
    check(known_samples > 100, $sformatf("control outputs sampled %0d times after reset", known_samples));
  endtask

endmodule
