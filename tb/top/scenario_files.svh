// Scenario and expected-result readers for tb_pod

  // scenario contents
  longint first_cycle = -1;
  longint last_cycle  = -1;

  longint setting_cycle[$];
  int     setting_address[$];
  int     setting_data[$];

  // link events: 0 pull, 1 reset, 2 bit error
  int     event_kind[$];
  int     event_port[$];
  longint event_first[$];
  longint event_last[$];
  int     event_word[$];
  int     event_bit[$];

  int     trigger_index[$];
  longint trigger_cycle[$];
  int     override_lines = 0;

  // user-table hold-off lines: port, record cycle, first event covered, events covered
  int     holdoff_port[$];
  longint holdoff_cycle[$];
  int     holdoff_event[$];
  int     holdoff_count[$];

  // expected results
  bit [127:0] expected_log[$];
  longint     expected_log_count   = -1;
  longint     expected_break_count = -1;
  longint     expected_released    = -1;
  int         expected_breaks      = 0;
  int         count_port[$];
  string      count_name[$];
  longint     count_value[$];
  int         count_exact[$];

  // hits, one for every condition that an event fires
  longint     hit_cycle[$];
  int         hit_port[$];
  int         hit_condition[$];
  int         hit_read[$];
  int         hit_id[$];
  longint     hit_addr[$];
  int         hit_latency[$];

  // capture, trace, latency and history
  longint     expected_capture = -1;
  bit [127:0] expected_trace[$];
  longint     expected_dropped[4] = '{-1, -1, -1, -1};
  bit         latency_given[4][2];
  longint     latency_count[4][2];
  longint     latency_minimum[4][2];
  longint     latency_maximum[4][2];
  longint     latency_sum[4][2];
  longint     expected_bins[4][2][512];
  // history.txt lists the ports in order, so each port's entries are one run
  bit [143:0] expected_history[$];
  int         history_first[4] = '{0, 0, 0, 0};
  int         history_count[4] = '{0, 0, 0, 0};
  longint     events_capture = -1;

  int file_errors = 0;

  function automatic void file_error(string what);
    file_errors++;
    $display("FAIL: %s", what);
  endfunction

  // Returns the next line that is not blank or a comment, or "" at the end.
  task automatic next_line(int fd, output string line, inout int number);
    string text;
    int code;
    line = "";
    while (!$feof(fd)) begin
      text = "";
      code = $fgets(text, fd);
      if (code == 0) break;
      number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r"
                                || text[text.len() - 1] == " "))
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0) continue;
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      line = text;
      return;
    end
  endtask

  task automatic load_port(string folder, int port, output int records);
    string path = {folder, "/port", $sformatf("%0d", port), ".txt"};
    string line;
    int fd, number = 0;
    longint cycle, expected_cycle = -1;
    bit [39:0] cycle_field;
    bit [319:0] payload;
    records = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_error({"cannot open ", path});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%h %h", cycle_field, payload) != 2) begin
        file_error($sformatf("%s:%0d: unparsed line", path, number));
        continue;
      end
      cycle = longint'(cycle_field);
      if (expected_cycle >= 0 && cycle != expected_cycle)
        file_error($sformatf("%s:%0d: cycle %0h out of sequence", path, number, cycle));
      expected_cycle = cycle + 1;
      if (first_cycle < 0 || cycle < first_cycle) first_cycle = cycle;
      if (cycle > last_cycle) last_cycle = cycle;
      set_port_record(port, cycle, payload);
      records++;
    end
    $fclose(fd);
  endtask

  task automatic load_settings(string folder);
    string path = {folder, "/settings.txt"};
    string line;
    int fd, number = 0;
    bit [39:0] cycle;
    bit [15:0] address;
    bit [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_error({"cannot open ", path});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%h %h %h", cycle, address, data) != 3) begin
        file_error($sformatf("%s:%0d: unparsed line", path, number));
        continue;
      end
      setting_cycle.push_back(longint'(cycle));
      setting_address.push_back(int'(address));
      setting_data.push_back(int'(data));
    end
    $fclose(fd);
  endtask

  task automatic load_events(string folder);
    string path = {folder, "/events.txt"};
    string line, keyword;
    int fd, number = 0;
    bit [39:0] a, b, c, d;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_error({"cannot open ", path});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%s %h %h %h %h", keyword, a, b, c, d) != 5) begin
        file_error($sformatf("%s:%0d: unparsed line", path, number));
        continue;
      end
      if (keyword == "pull" || keyword == "reset") begin
        event_kind.push_back(keyword == "pull" ? 0 : 1);
        event_port.push_back(int'(a));
        event_first.push_back(longint'(b));
        event_last.push_back(longint'(c));
        event_word.push_back(0);
        event_bit.push_back(0);
      end else if (keyword == "biterror") begin
        event_kind.push_back(2);
        event_port.push_back(int'(a));
        event_first.push_back(longint'(b));
        event_last.push_back(longint'(b));
        event_word.push_back(int'(c));
        event_bit.push_back(int'(d));
      end else if (keyword == "trigger") begin
        trigger_index.push_back(int'(a));
        trigger_cycle.push_back(longint'(b));
      end else if (keyword == "capture") begin
        // the last cycle the prototype runs, which the testbench checks at the stop
        events_capture = longint'(b);
      end else if (keyword == "holdoff") begin
        holdoff_port.push_back(int'(a));
        holdoff_cycle.push_back(longint'(b));
        holdoff_event.push_back(int'(c));
        holdoff_count.push_back(int'(d));
      end else if (keyword == "resume" || keyword == "hitson" || keyword == "sync") begin
        // Timing overrides for the model. The testbench places these points itself,
        // so they are counted and reported.
        override_lines++;
      end else begin
        file_error($sformatf("%s:%0d: unknown event %s", path, number, keyword));
      end
    end
    $fclose(fd);
  endtask

  task automatic load_expected(string path);
    string line, keyword, name;
    int fd, number = 0;
    bit [127:0] entry;
    bit [39:0] value;
    bit [15:0] index;
    bit [3:0] port;
    int exact;
    bit [31:0] direction, bin, count, minimum, maximum;
    bit [39:0] sum;
    for (int p = 0; p < 4; p++)
      for (int d = 0; d < 2; d++) begin
        latency_given[p][d] = 0;
        for (int b = 0; b < 512; b++) expected_bins[p][d][b] = 0;
      end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_error({"cannot open ", path});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%s", keyword) != 1) begin
        file_error($sformatf("%s:%0d: unparsed line", path, number));
        continue;
      end
      if (keyword == "hit") begin
        if ($sscanf(line, "%s %h %h %h %h %h %h %h", keyword, value, port, index, direction, count,
                    sum, minimum) != 8 || port > 3 || index > 7 || direction > 1)
          file_error($sformatf("%s:%0d: unparsed hit line", path, number));
        else begin
          hit_cycle.push_back(longint'(value));
          hit_port.push_back(int'(port));
          hit_condition.push_back(int'(index));
          hit_read.push_back(int'(direction));
          hit_id.push_back(int'(count));
          hit_addr.push_back(longint'(sum));
          hit_latency.push_back(int'(minimum));
        end
      end else if (keyword == "break") begin
        expected_breaks++;
      end else if (keyword == "log") begin
        if ($sscanf(line, "%s %h %h", keyword, index, entry) != 3 || int'(index) != expected_log.size())
          file_error($sformatf("%s:%0d: unparsed log line", path, number));
        else expected_log.push_back(entry);
      end else if (keyword == "count") begin
        if ($sscanf(line, "%s %h %s %h %d", keyword, port, name, value, exact) != 5)
          file_error($sformatf("%s:%0d: unparsed count line", path, number));
        else begin
          count_port.push_back(int'(port));
          count_name.push_back(name);
          count_value.push_back(longint'(value));
          count_exact.push_back(exact);
        end
      end else if (keyword == "global") begin
        if ($sscanf(line, "%s %s %h", keyword, name, value) != 3)
          file_error($sformatf("%s:%0d: unparsed global line", path, number));
        else if (name == "LOG_COUNT") expected_log_count = longint'(value);
        else if (name == "BREAK_COUNT") expected_break_count = longint'(value);
        else if (name == "RELEASED") expected_released = longint'(value);
        else file_error($sformatf("%s:%0d: unknown global %s", path, number, name));
      end else if (keyword == "latency") begin
        if ($sscanf(line, "%s %h %h %h %h %h %h", keyword, port, direction, count, minimum, maximum,
                    sum) != 7 || port > 3 || direction > 1)
          file_error($sformatf("%s:%0d: unparsed latency line", path, number));
        else begin
          latency_given[port][direction]   = 1;
          latency_count[port][direction]   = longint'(count);
          latency_minimum[port][direction] = longint'(minimum);
          latency_maximum[port][direction] = longint'(maximum);
          latency_sum[port][direction]     = longint'(sum);
        end
      end else if (keyword == "bin") begin
        if ($sscanf(line, "%s %h %h %h %h", keyword, port, direction, bin, count) != 5 || port > 3
            || direction > 1 || bin > 511)
          file_error($sformatf("%s:%0d: unparsed bin line", path, number));
        else expected_bins[port][direction][bin] = longint'(count);
      end else if (keyword == "tracedrop") begin
        if ($sscanf(line, "%s %h %h", keyword, port, count) != 3 || port > 3)
          file_error($sformatf("%s:%0d: unparsed tracedrop line", path, number));
        else expected_dropped[port] = longint'(count);
      end else if (keyword == "capture") begin
        if ($sscanf(line, "%s %h", keyword, value) != 2)
          file_error($sformatf("%s:%0d: unparsed capture line", path, number));
        else expected_capture = longint'(value);
      end else if (keyword == "trace") begin
        if ($sscanf(line, "%s %h %h", keyword, count, entry) != 3 || int'(count) != expected_trace.size())
          file_error($sformatf("%s:%0d: unparsed trace line", path, number));
        else expected_trace.push_back(entry);
      end else begin
        file_error($sformatf("%s:%0d: unknown line %s", path, number, keyword));
      end
    end
    $fclose(fd);
    for (int p = 0; p < 4; p++) begin
      if (expected_dropped[p] < 0) file_error($sformatf("%s: no tracedrop line for port %0d", path, p));
      for (int d = 0; d < 2; d++)
        if (!latency_given[p][d])
          file_error($sformatf("%s: no latency line for port %0d %s", path, p, d ? "reads" : "writes"));
    end
    if (expected_log_count < 0) file_error({path, ": no LOG_COUNT line"});
    if (expected_break_count < 0) file_error({path, ": no BREAK_COUNT line"});
    if (expected_released < 0) file_error({path, ": no RELEASED line"});
  endtask

  // empties the expected results before another expected.txt and history.txt are read
  task automatic clear_expected();
    expected_log.delete();
    expected_log_count = -1;
    expected_break_count = -1;
    expected_released = -1;
    expected_breaks = 0;
    count_port.delete();
    count_name.delete();
    count_value.delete();
    count_exact.delete();
    hit_cycle.delete();
    hit_port.delete();
    hit_condition.delete();
    hit_read.delete();
    hit_id.delete();
    hit_addr.delete();
    hit_latency.delete();
    expected_capture = -1;
    expected_trace.delete();
    expected_dropped = '{-1, -1, -1, -1};
    expected_history.delete();
    history_first = '{0, 0, 0, 0};
    history_count = '{0, 0, 0, 0};
  endtask

  // history.txt: port, ring position counted from the oldest, 144-bit entry
  task automatic load_history(string path);
    string line;
    int fd, number = 0;
    bit [3:0] port;
    bit [15:0] index;
    bit [143:0] entry;
    int last_port = -1;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      file_error({"cannot open ", path});
      return;
    end
    forever begin
      next_line(fd, line, number);
      if (line == "") break;
      if ($sscanf(line, "%h %h %h", port, index, entry) != 3 || port > 3
          || int'(index) != history_count[port] || index >= 2048
          || (index == 0 && expected_history.size() != 0 && int'(port) <= last_port))
        file_error($sformatf("%s:%0d: unparsed history line", path, number));
      else begin
        if (index == 0) history_first[port] = expected_history.size();
        expected_history.push_back(entry);
        history_count[port]++;
        last_port = int'(port);
      end
    end
    $fclose(fd);
    if (number == 0) file_error({path, ": empty"});
  endtask
