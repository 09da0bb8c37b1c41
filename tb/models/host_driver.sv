// Host side of the USB bridge: packet commands through the FT232H model
`timescale 1ns/1ps
module host_driver (
  output wire       usb_clk,
  inout  wire [7:0] usb_d,
  output wire       usb_rxf_n,
  output wire       usb_txe_n,
  input  wire       usb_rd_n,
  input  wire       usb_wr_n,
  input  wire       usb_oe_n,
  input  wire       usb_siwu_n
);

  ft232h_model usb (.*);

  realtime timeout_ns = 100000.0;
  int      errors     = 0;
  int      commands   = 0;

  // One command at a time: a process holds the lock from its first byte sent to its
  // last byte received.
  bit busy = 0;

  task automatic lock();
    while (busy) @(posedge usb_clk);
    busy = 1;
  endtask

  task automatic unlock();
    busy = 0;
  endtask

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) $display("%t host: %s", $realtime, what);
  endfunction

  task automatic send_byte(bit [7:0] value);
    usb.to_pod.push_back(value);
  endtask

  task automatic receive_byte(output bit [7:0] value, output bit ok);
    realtime limit = $realtime + timeout_ns;
    while (usb.from_pod.size() == 0 && $realtime < limit) @(posedge usb_clk);
    ok = usb.from_pod.size() > 0;
    value = ok ? usb.from_pod.pop_front() : 8'h00;
  endtask

  task automatic send_field(bit [31:0] value, int bytes);
    for (int i = 0; i < bytes; i++) send_byte(value[8 * i +: 8]);
  endtask

  task automatic receive_field(output bit [31:0] value, input int bytes, output bit ok);
    bit [7:0] b;
    value = '0;
    ok = 1;
    for (int i = 0; i < bytes && ok; i++) begin
      receive_byte(b, ok);
      value[8 * i +: 8] = b;
    end
  endtask

  task automatic expect_opcode(bit [7:0] expected, string what, output bit ok);
    bit [7:0] b;
    receive_byte(b, ok);
    if (!ok) fail($sformatf("%s: no response", what));
    else if (b != expected) begin
      fail($sformatf("%s: response opcode %02h, expected %02h", what, b, expected));
      ok = 0;
    end
  endtask

  // commands
  task automatic write_register(bit [15:0] address, bit [31:0] data, output bit ok);
    lock();
    commands++;
    send_byte(8'h01);
    send_field(address, 2);
    send_field(data, 4);
    expect_opcode(8'h81, $sformatf("write %04h", address), ok);
    unlock();
  endtask

  task automatic read_register(bit [15:0] address, output bit [31:0] data, output bit ok);
    lock();
    commands++;
    send_byte(8'h02);
    send_field(address, 2);
    expect_opcode(8'h82, $sformatf("read %04h", address), ok);
    data = '0;
    if (ok) receive_field(data, 4, ok);
    if (!ok) fail($sformatf("read %04h: short response", address));
    unlock();
  endtask

  // The words of the last block read stay in block_words.
  bit [31:0] block_words[$];

  task automatic block_read(bit [7:0] space, bit [31:0] start, int count, output bit ok);
    bit [31:0] word;
    lock();
    commands++;
    block_words.delete();
    send_byte(8'h03);
    send_field(space, 1);
    send_field(start, 4);
    send_field(count[15:0], 2);
    expect_opcode(8'h83, $sformatf("block read space %0d", space), ok);
    for (int i = 0; i < (count == 0 ? 65536 : count) && ok; i++) begin
      receive_field(word, 4, ok);
      if (ok) block_words.push_back(word);
    end
    if (!ok) fail($sformatf("block read space %0d: %0d of %0d words", space, block_words.size(), count));
    unlock();
  endtask

  task automatic no_operation(output bit ok);
    lock();
    commands++;
    send_byte(8'h04);
    expect_opcode(8'h84, "no operation", ok);
    unlock();
  endtask

  // An unknown opcode is answered with FF, and the next byte starts a new command.
  task automatic unknown_opcode(bit [7:0] opcode, output bit ok);
    lock();
    commands++;
    send_byte(opcode);
    expect_opcode(8'hFF, $sformatf("unknown opcode %02h", opcode), ok);
    unlock();
  endtask

endmodule
