// Stand-in for pod_top that plays back a scenario's expected results at the pins.
// It checks the testbench itself: the host protocol on the FT232H pins, the link
// decode, the holds, the stop handling and the comparison. It decodes the links with
// the reference receiver, answers registers from a mirror, reports the expected
// counters, log, capture, trace, histories and latency, and raises clk_stop 800 ns
// after each expected breakpoint cycle has been received on every locked link.
`timescale 1ns/1ps
module oracle_pod (
  input  wire        clk_ref,
  input  wire        link0_clk,
  input  wire [7:0]  link0_data,
  input  wire        link1_clk,
  input  wire [7:0]  link1_data,
  input  wire        link2_clk,
  input  wire [7:0]  link2_data,
  input  wire        link3_clk,
  input  wire [7:0]  link3_data,
  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  output wire [3:0]  sdram_dqm,
  inout  wire [31:0] sdram_dq,
  input  wire        usb_clk,
  inout  wire [7:0]  usb_d,
  input  wire        usb_rxf_n,
  input  wire        usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n,
  output wire        usb_siwu_n,
  output logic       clk_stop,
  input  wire        stop_ack,
  input  wire [2:0]  trig_in,
  output logic [2:0] trig_out,
  output wire        flash_cs_n,
  inout  wire [3:0]  flash_io
);

  assign sdram_clk   = 1'b0;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '0;
  assign usb_siwu_n  = 1'b1;
  assign flash_cs_n  = 1'b1;

  // link decode
  link_rx_check #(.PORT(0), .REPORT(0)) rx0 (.link_clk(link0_clk), .link_data(link0_data));
  link_rx_check #(.PORT(1), .REPORT(0)) rx1 (.link_clk(link1_clk), .link_data(link1_data));
  link_rx_check #(.PORT(2), .REPORT(0)) rx2 (.link_clk(link2_clk), .link_data(link2_data));
  link_rx_check #(.PORT(3), .REPORT(0)) rx3 (.link_clk(link3_clk), .link_data(link3_data));

  wire [3:0] locked = {rx3.locked, rx2.locked, rx1.locked, rx0.locked};

  function automatic longint newest(int port);
    case (port)
      0: return rx0.have_cycle ? longint'(rx0.last_cycle) : -1;
      1: return rx1.have_cycle ? longint'(rx1.last_cycle) : -1;
      2: return rx2.have_cycle ? longint'(rx2.last_cycle) : -1;
      default: return rx3.have_cycle ? longint'(rx3.last_cycle) : -1;
    endcase
  endfunction

  // expected results
  bit [127:0] log_entries[$];
  longint     counter_value[4][8];
  longint     break_cycles[$];
  longint     log_count = 0, break_count = 0;

  // capture, trace, history and latency, played back as the ring and registers hold them
  longint     capture_cycle = -1;
  bit [127:0] trace_records[$];
  bit [143:0] history_entries[$];
  int         history_first[4] = '{0, 0, 0, 0};
  int         history_count[4] = '{0, 0, 0, 0};
  bit [31:0]  latency_words[4][16];
  bit [31:0]  histogram[4][1024];
  bit         trace_stopped = 0;

  initial begin
    string path, line, keyword, name;
    int fd, index;
    bit [127:0] entry;
    bit [143:0] history_entry;
    bit [39:0] value;
    bit [3:0] port;
    bit [31:0] direction, bin, count, minimum, maximum;
    bit [47:0] sum;
    for (int p = 0; p < 4; p++) for (int k = 0; k < 8; k++) counter_value[p][k] = 0;
    for (int p = 0; p < 4; p++) for (int k = 0; k < 16; k++) latency_words[p][k] = 0;
    for (int p = 0; p < 4; p++) for (int k = 0; k < 1024; k++) histogram[p][k] = 0;
    if (!$value$plusargs("oracle=%s", path)) $fatal(1, "oracle_pod needs +oracle=expected file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "oracle_pod cannot open %s", path);
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "%s", keyword) != 1) continue;
      if (keyword == "log" && $sscanf(line, "%s %h %h", keyword, index, entry) == 3) begin
        log_entries.push_back(entry);
        if (entry[3:0] == 4'd1) break_cycles.push_back(longint'(entry[57:18]));
      end else if (keyword == "count" && $sscanf(line, "%s %h %s %h", keyword, port, name, value) == 4) begin
        index = name == "RECORDS" ? 1 : name == "LOSSES" ? 2 : name == "OVERFLOWS" ? 3 :
                name == "UNTRACKED" ? 4 : name == "ANOMALIES" ? 5 : name == "HITS" ? 6 : 7;
        counter_value[port][index] = longint'(value);
      end else if (keyword == "global" && $sscanf(line, "%s %s %h", keyword, name, value) == 3) begin
        if (name == "LOG_COUNT") log_count = longint'(value);
        if (name == "BREAK_COUNT") break_count = longint'(value);
      end else if (keyword == "capture" && $sscanf(line, "%s %h", keyword, value) == 2) begin
        capture_cycle = longint'(value);
      end else if (keyword == "trace" && $sscanf(line, "%s %h %h", keyword, index, entry) == 3) begin
        trace_records.push_back(entry);
      end else if (keyword == "tracedrop" && $sscanf(line, "%s %h %h", keyword, port, count) == 3) begin
        latency_words[port][4'hB] = count;
      end else if (keyword == "bin" && $sscanf(line, "%s %h %h %h %h", keyword, port, direction, bin, count) == 5) begin
        histogram[port][512 * direction + bin] = count;
      end else if (keyword == "latency" && $sscanf(line, "%s %h %h %h %h %h %h", keyword, port, direction,
                                                   count, minimum, maximum, sum) == 7) begin
        latency_words[port][2 + direction] = {maximum[15:0], minimum[15:0]};
        latency_words[port][4 + 2 * direction] = sum[31:0];
        latency_words[port][5 + 2 * direction] = {16'h0, sum[47:32]};
        latency_words[port][8 + direction] = count;
      end
    end
    $fclose(fd);

    // history.txt beside the expected results
    path = {path.substr(0, path.len() - 14), "/history.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "oracle_pod cannot open %s", path);
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "%h %h %h", port, index, history_entry) == 3 && line.substr(0, 1) != "//") begin
        if (index == 0) history_first[port] = history_entries.size();
        history_entries.push_back(history_entry);
        history_count[port]++;
      end
    end
    $fclose(fd);
  end

  // released cycle: the oldest newest cycle over the locked links
  function automatic longint released();
    longint oldest = -1;
    for (int p = 0; p < 4; p++)
      if (locked[p] && newest(p) >= 0 && (oldest < 0 || newest(p) < oldest)) oldest = newest(p);
    return oldest;
  endfunction

  // synchronization: lost on a loss, a flush or the record before an expected resume,
  // and back 8 us after lock
  realtime sync_from[4];
  bit [3:0] synchronized;
  longint   handled_resume[$];
  initial for (int p = 0; p < 4; p++) sync_from[p] = 20000.0;

  bit [127:0] entry_now;
  bit         seen;

  always #100 begin
    for (int p = 0; p < 4; p++) begin
      if (!locked[p]) sync_from[p] = $realtime + 8000.0;
      for (int i = 0; i < log_entries.size(); i++) begin
        entry_now = log_entries[i];
        if (entry_now[3:0] == 4'd3 && entry_now[5:4] == p && newest(p) == longint'(entry_now[57:18]) - 1) begin
          seen = 0;
          foreach (handled_resume[k]) seen |= handled_resume[k] == longint'(i);
          if (!seen) begin
            handled_resume.push_back(longint'(i));
            sync_from[p] = $realtime + 8000.0;
          end
        end
      end
      synchronized[p] = locked[p] && $realtime >= sync_from[p];
    end
  end

  // stop latch and trigger outputs
  bit [31:0] trigger_setting = 0;
  int        next_break = 0;
  initial clk_stop = 0;
  initial trig_out = '0;

  // +oracle_unknown drives trig_out unknown for 1 us, to see the four-state check fail
  initial if ($test$plusargs("oracle_unknown")) begin
    #65000 trig_out = 'x;
    #1000 trig_out = '0;
  end

  always #100 begin
    if (next_break < break_cycles.size() && released() >= break_cycles[next_break]) begin
      next_break++;
      #800;
      clk_stop = 1;
      for (int i = 0; i < 3; i++) if (trigger_setting[i]) trig_out[i] = 1;
      #(13.333 * (trigger_setting[15:8] == 0 ? 1 : trigger_setting[15:8]));
      trig_out = '0;
    end
  end

  // registers
  bit [31:0] mirror[65536];

  function automatic bit [31:0] read_register(int address);
    longint cycle = released();
    int port = (address >> 8) - 1;
    if (address == 0) return 32'h4250_4F44;
    if (address == 1) return 32'h0002_0005;
    if (address == 3) return {10'h0, 2'b11, 4'h0, locked, locked, 7'h0, clk_stop};
    if (address == 8) return 32'(log_count);
    if (address == 9) return 32'(break_count);
    if (address == 10) return cycle < 0 ? 0 : cycle[31:0];
    if (address == 11) return cycle < 0 ? 0 : {24'h0, cycle[39:32]};
    if (port >= 0 && port < 4 && (address & 8'hFF) == 0)
      return {26'h0, synchronized[port], 4'h0, locked[port]};
    if (port >= 0 && port < 4 && (address & 8'hFF) <= 7) return 32'(counter_value[port][address & 8'hFF]);
    if (port >= 0 && port < 4 && (address & 8'hFF) == 8'h90) return history_status(port);
    if (port >= 0 && port < 4 && (address & 8'hF0) == 8'h90) return latency_words[port][address & 8'hF];
    if (address == 16'h30) return {30'h0, frozen(), 1'b0};
    if (address == 16'h31) return capture_cycle < 0 ? 0 : capture_cycle[31:0];
    if (address == 16'h32) return capture_cycle < 0 ? 0 : {24'h0, capture_cycle[39:32]};
    if (address == 16'h33) return {27'h0, frozen(), 1'b0, frozen() || trace_stopped, !(frozen() || trace_stopped), 1'b1};
    if (address == 16'h34) return 32'(trace_records.size());
    return mirror[address];
  endfunction

  // the capture freezes at the first stop
  function automatic bit frozen();
    return capture_cycle >= 0 && next_break > 0;
  endfunction

  function automatic bit [31:0] history_status(int port);
    int entries = history_count[port];
    return {14'h0, frozen(), entries == 2048, 5'h0, 11'(entries % 2048)};
  endfunction

  function automatic bit [31:0] block_word(int space, int word);
    bit [127:0] record;
    bit [159:0] entry;
    if (space == 0) begin
      if (word / 4 < 256 && word / 4 < log_entries.size()) begin
        record = log_entries[word / 4];
        return record[32 * (word % 4) +: 32];
      end
      return 0;
    end
    if (space >= 1 && space <= 4) begin
      if (word / 5 >= history_count[space - 1]) return 0;
      entry = 160'(history_entries[history_first[space - 1] + word / 5]);
      return entry[32 * (word % 5) +: 32];
    end
    if (space >= 5 && space <= 8) return word < 1024 ? histogram[space - 5][word] : 0;
    if (space == 9 && (frozen() || trace_stopped) && word / 4 < trace_records.size()) begin
      record = trace_records[word / 4];
      return record[32 * (word % 4) +: 32];
    end
    return 0;
  endfunction

  task automatic write_register(int address, bit [31:0] data);
    if (address == 2) begin
      if (data[0]) clk_stop = 0;
      if (data[1]) clk_stop = 1;
      for (int p = 0; p < 4; p++) if (data[8 + p]) sync_from[p] = $realtime + 8000.0;
      if (data[4]) trace_stopped = 1;
      return;
    end
    if (address == 5) trigger_setting = data;
    mirror[address] = data;
  endtask

  // host packets
  bit [7:0] command[$];
  bit [7:0] response[$];

  function automatic void push_word(bit [31:0] word);
    for (int i = 0; i < 4; i++) response.push_back(word[8 * i +: 8]);
  endfunction

  task automatic parse();
    int need;
    bit [31:0] start;
    int count;
    if (command.size() == 0) return;
    case (command[0])
      8'h01: need = 7;
      8'h02: need = 3;
      8'h03: need = 8;
      8'h04: need = 1;
      default: need = 1;
    endcase
    if (command.size() < need) return;
    case (command[0])
      8'h01: begin
        write_register({command[2], command[1]}, {command[6], command[5], command[4], command[3]});
        response.push_back(8'h81);
      end
      8'h02: begin
        response.push_back(8'h82);
        push_word(read_register({command[2], command[1]}));
      end
      8'h03: begin
        start = {command[5], command[4], command[3], command[2]};
        count = {command[7], command[6]};
        if (count == 0) count = 65536;
        response.push_back(8'h83);
        for (int i = 0; i < count; i++) push_word(block_word(int'(command[1]), int'(start) + i));
      end
      8'h04: response.push_back(8'h84);
      default: response.push_back(8'hFF);
    endcase
    for (int i = 0; i < need; i++) void'(command.pop_front());
  endtask

  // FT232H synchronous FIFO, FPGA side: read while bytes wait, otherwise write
  logic [7:0] data_out;
  logic       drive = 0;
  assign usb_d = drive ? data_out : 8'bz;

  initial begin
    usb_rd_n = 1;
    usb_wr_n = 1;
    usb_oe_n = 1;
  end

  // +oracle_contention lowers WR# and OE# together for half a clock, to see the
  // FT232H model's contention check fail
  initial if ($test$plusargs("oracle_contention")) begin
    logic oe_was, wr_was;
    #65000 @(posedge usb_clk);
    #2;
    oe_was = usb_oe_n;
    wr_was = usb_wr_n;
    usb_oe_n = 0;
    usb_wr_n = 0;
    @(negedge usb_clk);
    #0.1;
    usb_oe_n = oe_was;
    usb_wr_n = wr_was;
  end

  always @(posedge usb_clk) begin
    if (!usb_rd_n && !usb_rxf_n) command.push_back(usb_d);
    if (!usb_wr_n && !usb_txe_n) void'(response.pop_front());
    parse();

    if (!usb_rxf_n && usb_wr_n && (response.size() == 0 || !usb_oe_n)) begin
      drive    <= 0;
      usb_oe_n <= 0;
      usb_rd_n <= usb_oe_n;
      usb_wr_n <= 1;
    end else if (response.size() > 0 && usb_oe_n) begin
      usb_rd_n <= 1;
      drive    <= 1;
      data_out <= response[0];
      usb_wr_n <= 0;
    end else begin
      usb_rd_n <= 1;
      usb_oe_n <= 1;
      usb_wr_n <= 1;
      drive    <= 0;
    end
  end

endmodule
