// Simulation transport: the FT232H model's FIFOs on a TCP socket, with a control port

  import "DPI-C" function int    pod_socket_open(input int data_port, input int control_port, input string port_file);
  import "DPI-C" function void   pod_socket_accept();
  import "DPI-C" function int    pod_socket_receive();
  import "DPI-C" function int    pod_socket_send(input int value);
  import "DPI-C" function void   pod_socket_poll();
  import "DPI-C" function int    pod_socket_closed();
  import "DPI-C" function int    pod_socket_busy();
  import "DPI-C" function string pod_control_read();
  import "DPI-C" function void   pod_control_write(input string line);
  import "DPI-C" function void   pod_socket_wait(input int milliseconds);
  import "DPI-C" function void   pod_socket_close();
  import "DPI-C" function void   pod_socket_reconnect(input int enable);
  import "DPI-C" function int    pod_socket_connections();

  // The FT232H holds 1 KB in each direction. Host bytes are taken from the socket only
  // while the receive FIFO has room, and TXE# rises when the transmit FIFO is full.
  localparam int BRIDGE_FIFO_BYTES = 1024;
  localparam int BRIDGE_FLASH_BYTES = 1 << 22;

  bit bridge_open = 0;
  bit bridge_done = 0;
  bit bridge_idle_wait = 0;
  bit bridge_command_busy = 0;
  int bridge_byte_log = 0;
  int bridge_connections = 0;

  // Pin byte times, taken at the clock edge on which the model counts the byte. An
  // event control on the model's counters is not woken in Verilator, so they are
  // compared here.
  realtime bridge_to_pod_at = 0.0;
  realtime bridge_from_pod_at = 0.0;
  int      bridge_to_pod_seen = 0;
  int      bridge_from_pod_seen = 0;

  always @(posedge usb_clk) begin
    #1;
    if (host.usb.bytes_to_pod != bridge_to_pod_seen) bridge_to_pod_at = $realtime - 1.0;
    if (host.usb.bytes_from_pod != bridge_from_pod_seen) bridge_from_pod_at = $realtime - 1.0;
    bridge_to_pod_seen = host.usb.bytes_to_pod;
    bridge_from_pod_seen = host.usb.bytes_from_pod;
  end

  // traffic
  bit     bridge_loaded = 0;
  bit     traffic_started = 0;
  bit     traffic_done = 0;
  bit     runner_busy = 0;
  longint host_hold = -1;
  longint bridge_pauses[$];
  longint bridge_resume_cycle[$];
  int     bridge_resume_port[$];

  // byte exchange, once every USB clock
  always @(posedge usb_clk) if (bridge_open && !bridge_done) begin : exchange
    int value;
    string to_pod, from_pod;
    to_pod = "";
    from_pod = "";
    while (host.usb.to_pod.size() < BRIDGE_FIFO_BYTES) begin
      value = pod_socket_receive();
      if (value < 0) break;
      host.usb.to_pod.push_back(8'(value));
      if (bridge_byte_log != 0) to_pod = {to_pod, $sformatf("%02x", value)};
    end
    while (host.usb.from_pod.size() > 0 && pod_socket_send(int'(host.usb.from_pod[0])) != 0) begin
      if (bridge_byte_log != 0) from_pod = {from_pod, $sformatf("%02x", host.usb.from_pod[0])};
      void'(host.usb.from_pod.pop_front());
    end
    // The log is flushed as it is written, because tests read it while the run goes on.
    if (to_pod != "") $fdisplay(bridge_byte_log, "%0.3f > %s", $realtime, to_pod);
    if (from_pod != "") $fdisplay(bridge_byte_log, "%0.3f < %s", $realtime, from_pod);
    if (to_pod != "" || from_pod != "") $fflush(bridge_byte_log);
    pod_socket_poll();
    if (pod_socket_connections() != bridge_connections) begin
      bridge_connections = pod_socket_connections();
      $display("%t bridge: data connection %0d open", $realtime, bridge_connections);
      if (bridge_byte_log != 0) $fdisplay(bridge_byte_log, "%0.3f connection %0d", $realtime, bridge_connections);
    end
    if (pod_socket_closed() != 0) begin
      $display("%t bridge: data connection closed", $realtime);
      bridge_done = 1;
    end else if (bridge_idle_wait && bridge_quiet()) begin
      pod_socket_wait(1000);
    end
  end

  // Nothing in flight, no response owed, no command or pause being worked on, and the
  // traffic, if any, waiting for the host (held, stopped or done).
  function automatic bit bridge_quiet();
    return host.usb.to_pod.size() == 0 && host.usb.from_pod.size() == 0 && pod_socket_busy() == 0
           && !bridge_command_busy && !runner_busy && !(traffic_started && traffic_state() == "running");
  endfunction

  function automatic string traffic_state();
    if (clk_stop === 1'b1) return "stopped";
    if (!traffic_started) return "idle";
    if (traffic_done) return "done";
    if (proto.in_gate && host_hold >= 0 && longint'(proto_cycle) == host_hold) return "held";
    return "running";
  endfunction

  function automatic string bridge_status();
    return $sformatf("%0.3f %010h %s", $realtime, proto_cycle, traffic_state());
  endfunction

  task automatic bridge_run();
    int    data_port = 0;
    int    control_port = 0;
    string port_file = "";
    string idle = "run";
    string byte_log = "";
    void'($value$plusargs("pod_socket=%d", data_port));
    void'($value$plusargs("pod_control=%d", control_port));
    void'($value$plusargs("pod_socket_file=%s", port_file));
    void'($value$plusargs("pod_idle=%s", idle));
    bridge_idle_wait = idle == "wait";
    host.usb.tx_buffer_limit = BRIDGE_FIFO_BYTES;
    pod_socket_reconnect($test$plusargs("pod_reconnect") ? 1 : 0);
    if ($value$plusargs("pod_byte_log=%s", byte_log)) begin
      bridge_byte_log = $fopen(byte_log, "w");
      if (bridge_byte_log == 0) begin
        check(0, {"byte log ", byte_log, " opened"});
        return;
      end
    end

    if (pod_socket_open(data_port, control_port, port_file) != 0) begin
      check(0, "bridge sockets opened");
      return;
    end
    pod_socket_accept();
    $display("%t bridge: data connection open, idle %s", $realtime, idle);
    bridge_open = 1;
    fork bridge_control(); join_none
    wait (bridge_done);
    $display("bridge: %0d bytes to the pod, %0d bytes from the pod", host.usb.bytes_to_pod,
             host.usb.bytes_from_pod);
    if (bridge_byte_log != 0) $fclose(bridge_byte_log);
    pod_socket_close();
  endtask

  // Control commands, one line each, answered in order with one line.
  task automatic bridge_control();
    string line;
    forever begin
      @(posedge usb_clk);
      line = pod_control_read();
      if (line == "") continue;
      $display("%t control: %s", $realtime, line);
      bridge_command_busy = 1;
      bridge_command(line);
      bridge_command_busy = 0;
    end
  endtask

  // $sscanf gives -1 when a line has fewer words than its format, so lines are split here.
  function automatic void split_words(string line, ref string words[$]);
    string current = "";
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (current.len() > 0) words.push_back(current);
        current = "";
      end else current = {current, string'(line[i])};
    end
  endfunction

  task automatic bridge_command(string line);
    string words[$];
    string word = "", argument = "", extra = "";
    longint number;
    real value;
    int fields;
    split_words(line, words);
    fields = words.size();
    if (fields > 0) word = words[0];
    if (fields > 1) argument = words[1];
    if (fields > 2) extra = words[2];

    case (word)
      "time": pod_control_write({"ok ", bridge_status()});

      "run": begin
        if (fields != 2 || $sscanf(argument, "%f", value) != 1 || value < 0.0)
          pod_control_write("error run takes a time in ns");
        else begin
          #(value);
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "wait": begin
        if (fields != 3 || $sscanf(extra, "%f", value) != 1 || value < 0.0
            || !(argument == "running" || argument == "held" || argument == "stopped" || argument == "done"))
          pod_control_write("error wait takes running, held, stopped or done and a limit in ns");
        else bridge_wait(argument, value);
      end

      "scenario": begin
        if (fields != 2) pod_control_write("error scenario takes a folder");
        else bridge_scenario(argument);
      end

      "start": begin
        value = 100.0;
        if (fields == 2 && ($sscanf(argument, "%f", value) != 1 || value <= 0.0))
          pod_control_write("error start takes a period in ns");
        else if (!bridge_loaded) pod_control_write("error no scenario loaded");
        else if (traffic_started) pod_control_write("error traffic already started");
        else begin
          traffic_started = 1;
          fork bridge_traffic(value); join_none
          #0;
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "period": begin
        if (fields != 2 || $sscanf(argument, "%f", value) != 1 || value <= 0.0)
          pod_control_write("error period takes a time in ns");
        else begin
          proto.set_period(value);
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "hold": begin
        if (fields != 2 || $sscanf(argument, "%h", number) != 1)
          pod_control_write("error hold takes a cycle in hex");
        else if (traffic_started && number < longint'(proto_cycle))
          pod_control_write($sformatf("error cycle %010h has passed", number));
        else begin
          host_hold = number;
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "resume": begin
        host_hold = -1;
        pod_control_write({"ok ", bridge_status()});
      end

      "pull", "restore": begin
        if (fields != 2 || $sscanf(argument, "%d", number) != 1 || number < 0 || number > 3)
          pod_control_write($sformatf("error %s takes a port 0 to 3", word));
        else begin
          bridge_cable(int'(number), word == "pull");
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "trigger": begin
        if (fields != 2 || $sscanf(argument, "%d", number) != 1 || number < 0 || number > 2)
          pod_control_write("error trigger takes an input 0 to 2");
        else begin
          fork proto.pulse_trigger(int'(number), 100.0); join_none
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "idle": begin
        if (fields != 2 || !(argument == "wait" || argument == "run"))
          pod_control_write("error idle takes wait or run");
        else begin
          bridge_idle_wait = argument == "wait";
          pod_control_write({"ok ", bridge_status()});
        end
      end

      "usb": pod_control_write($sformatf("ok %0d %0d %0.3f %0.3f", host.usb.bytes_to_pod,
                                         host.usb.bytes_from_pod, bridge_to_pod_at, bridge_from_pod_at));

      "flash": begin
        if (fields != 3 || $sscanf(extra, "%d", number) != 1 || number < 0 || number > BRIDGE_FLASH_BYTES)
          pod_control_write("error flash takes a file and a byte count");
        else bridge_flash_dump(argument, int'(number));
      end

      "finish": begin
        pod_control_write($sformatf("ok %0.3f", $realtime));
        bridge_done = 1;
      end

      default: pod_control_write({"error unknown command ", word});
    endcase
  endtask

  // The flash model keeps its bytes inverted, so an erased byte reads 0xFF.
  task automatic bridge_flash_dump(string path, int count);
    int fd = $fopen(path, "w");
    if (fd == 0) begin
      pod_control_write({"error cannot write ", path});
      return;
    end
    for (int i = 0; i < count; i++) $fwrite(fd, "%02x%s", ~flash.stored[i], i % 16 == 15 ? "\n" : "");
    if (count % 16 != 0) $fwrite(fd, "\n");
    $fclose(fd);
    pod_control_write($sformatf("ok %0d", count));
  endtask

  task automatic bridge_wait(string state, real limit);
    realtime start = $realtime;
    while (traffic_state() != state && $realtime - start < limit) #100;
    if (traffic_state() == state) pod_control_write({"ok ", bridge_status()});
    else pod_control_write({"timeout ", bridge_status()});
  endtask

  // Port records and link events of a scenario folder; the settings are the host's.
  task automatic bridge_scenario(string path);
    int count;
    if (bridge_loaded) begin
      pod_control_write("error a scenario is already loaded");
      return;
    end
    file_errors = 0;
    for (int i = 0; i < 4; i++) begin
      load_port(path, i, count);
      if (count == 0) file_error($sformatf("%s: no records for port %0d", path, i));
    end
    load_events(path);
    bridge_resume_points({path, "/expected.txt"});
    if (file_errors != 0) begin
      pod_control_write($sformatf("error %0d errors in the scenario files", file_errors));
      return;
    end
    bridge_plan();
    bridge_loaded = 1;
    loaded = 1;
    pod_control_write($sformatf("ok %010h %010h %0d %0d %0d", first_cycle, last_cycle, event_kind.size(),
                                trigger_cycle.size(), bridge_resume_cycle.size()));
  endtask

  // A port that resumes tracking after a flush does so at the cycle of its resume
  // entry in the model's log, so the prototype is held there until the port is
  // synchronized again. Without an expected.txt there are no such holds.
  task automatic bridge_resume_points(string path);
    string line, keyword;
    int fd, number = 0;
    bit [15:0] index;
    bit [127:0] entry;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%s %h %h", keyword, index, entry) == 3 && keyword == "log" && entry[3:0] == 4'd3
          && longint'(entry[57:18]) > first_cycle) begin
        bridge_resume_cycle.push_back(longint'(entry[57:18]));
        bridge_resume_port.push_back(int'(entry[5:4]));
      end
    end
    $fclose(fd);
  endtask

  function automatic void bridge_add_pause(longint cycle);
    int at = 0;
    foreach (bridge_pauses[i]) if (bridge_pauses[i] == cycle) return;
    while (at < bridge_pauses.size() && bridge_pauses[at] < cycle) at++;
    bridge_pauses.insert(at, cycle);
  endfunction

  // the pause points of the scripted runner, less its settings and stop holds
  function automatic void bridge_plan();
    foreach (trigger_cycle[i]) bridge_add_pause(trigger_cycle[i]);
    foreach (event_kind[i]) bridge_add_pause(event_last[i] + 1);
    foreach (bridge_resume_cycle[i]) bridge_add_pause(bridge_resume_cycle[i]);
    bridge_add_pause(last_cycle + 1);
  endfunction

  task automatic bridge_traffic(real period);
    longint target;
    realtime start;
    proto.hold_at = bridge_pauses[0];
    proto.start(first_cycle, period);
    while (bridge_pauses.size() > 0) begin
      target = bridge_pauses[0];
      if (host_hold >= 0 && host_hold < target) target = host_hold;
      proto.hold_at = target;
      if (!(proto.in_gate && longint'(proto_cycle) == target) || target == host_hold) begin
        #100;
        continue;
      end

      runner_busy = 1;
      for (int i = 0; i < 4; i++) restore_through[i] = target - 1;

      // Trigger edges go in once the cycle before is released, as in the scripted run.
      foreach (trigger_cycle[i]) if (trigger_cycle[i] == target) begin
        start = $realtime;
        while (!(dut.released_any && longint'(dut.released_cycle) >= target - 1) && $realtime - start < 100000.0)
          #100;
        check(dut.released_any && longint'(dut.released_cycle) >= target - 1,
              $sformatf("cycle %010h released before its trigger", target - 1));
        proto.pulse_trigger(trigger_index[i], 100.0);
        #300;
      end

      foreach (bridge_resume_cycle[i]) if (bridge_resume_cycle[i] == target)
        bridge_wait_synchronized(bridge_resume_port[i]);

      void'(bridge_pauses.pop_front());
      runner_busy = 0;
    end
    traffic_done = 1;
    $display("%t bridge: traffic done, prototype held at cycle %010h", $realtime, proto_cycle);
  endtask

  task automatic bridge_wait_synchronized(int port);
    realtime start = $realtime;
    while (dut.port_synced[port] && $realtime - start < 50000.0) #100;
    start = $realtime;
    while (!dut.port_synced[port] && $realtime - start < sync_limit_ns) #100;
    check(dut.port_synced[port], $sformatf("port %0d synchronized again at cycle %010h", port, proto_cycle));
  endtask

  // A pulled cable comes back after the cycle on the wire has gone out.
  task automatic bridge_cable(int port, bit pull);
    case (port)
      0: if (pull) transmitter[0].tx.disconnect();
         else begin
           wait (transmitter[0].tx.pending_cycle.size() == 0 && !transmitter[0].tx.frame_is_record);
           transmitter[0].tx.reconnect();
         end
      1: if (pull) transmitter[1].tx.disconnect();
         else begin
           wait (transmitter[1].tx.pending_cycle.size() == 0 && !transmitter[1].tx.frame_is_record);
           transmitter[1].tx.reconnect();
         end
      2: if (pull) transmitter[2].tx.disconnect();
         else begin
           wait (transmitter[2].tx.pending_cycle.size() == 0 && !transmitter[2].tx.frame_is_record);
           transmitter[2].tx.reconnect();
         end
      default: if (pull) transmitter[3].tx.disconnect();
         else begin
           wait (transmitter[3].tx.pending_cycle.size() == 0 && !transmitter[3].tx.frame_is_record);
           transmitter[3].tx.reconnect();
         end
    endcase
  endtask
