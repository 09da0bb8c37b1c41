// Configuration flash through the host protocol, selected with +flash_program

  localparam int FLASH_CONTROL = 16'h0020;
  localparam int FLASH_DATA    = 16'h0021;

  // flash opcodes
  localparam bit [7:0] FLASH_PAGE_PROGRAM = 8'h02;
  localparam bit [7:0] FLASH_READ         = 8'h03;
  localparam bit [7:0] FLASH_READ_STATUS  = 8'h05;
  localparam bit [7:0] FLASH_WRITE_ENABLE = 8'h06;
  localparam bit [7:0] FLASH_SECTOR_ERASE = 8'h20;
  localparam bit [7:0] FLASH_JEDEC_ID     = 8'h9F;

  // The sector and page are away from address 0, so every address byte is used.
  localparam bit [23:0] FLASH_SECTOR = 24'h02_3000;
  localparam bit [23:0] FLASH_PAGE   = 24'h02_3A00;

  // Busy limits at the model's TIME_SCALE of 0.01 (erase 450 us, program 4 us),
  // with room for the host's polling.
  localparam realtime FLASH_ERASE_LIMIT   = 2000000.0;
  localparam realtime FLASH_PROGRAM_LIMIT = 200000.0;

  // +flash_wrong_byte=N inverts bit 0 of the expected value of page byte N, and
  // +flash_no_enable leaves out the WRITE ENABLE ahead of the page program.
  int flash_wrong_byte = -1;
  bit flash_no_enable  = 0;

  // old image in the sector and its neighbours, loaded into the model before power-up
  function automatic bit [7:0] old_byte(bit [23:0] address);
    return 8'(address[7:0] * 8'd7 + 8'h35) ^ address[15:8];
  endfunction

  // the new page, with every byte value once
  function automatic bit [7:0] page_byte(int index);
    return 8'(index * 37 + 11);
  endfunction

  // The model keeps its bytes inverted, so that its zero start reads as erased.
  task automatic load_old_image();
    for (int address = FLASH_SECTOR - 256; address < FLASH_SECTOR + 4096 + 256; address++)
      flash.stored[address] = ~old_byte(24'(address));
  endtask

  // register access to the SPI master

  task automatic flash_select(int bytes);
    reg_write(FLASH_CONTROL, 32'(((bytes - 1) << 1) | 1));
  endtask

  task automatic flash_deselect();
    reg_write(FLASH_CONTROL, 32'h0);
  endtask

  task automatic flash_exchange(bit [31:0] send, output bit [31:0] received);
    reg_write(FLASH_DATA, send);
    reg_read(FLASH_DATA, received);
  endtask

  function automatic bit [31:0] command_word(bit [7:0] opcode, bit [23:0] address);
    return {address[7:0], address[15:8], address[23:16], opcode};
  endfunction

  task automatic flash_command(bit [7:0] opcode);
    flash_select(1);
    reg_write(FLASH_DATA, 32'(opcode));
    flash_deselect();
  endtask

  // Reads and expectations are kept here rather than passed, because Icarus 13 stops
  // on a queue as a task argument.
  bit [7:0] flash_got[$];
  bit [7:0] flash_want[$];

  task automatic flash_read(bit [23:0] address, int count);
    bit [31:0] word;
    flash_got.delete();
    flash_select(4);
    reg_write(FLASH_DATA, command_word(FLASH_READ, address));
    for (int i = 0; i < count; i += 4) begin
      flash_exchange(32'h0, word);
      for (int k = 0; k < 4 && i + k < count; k++) flash_got.push_back(word[8 * k +: 8]);
    end
    flash_deselect();
  endtask

  task automatic flash_status(output bit [7:0] status);
    bit [31:0] word;
    flash_select(2);
    flash_exchange({16'h0, 8'h00, FLASH_READ_STATUS}, word);
    status = word[15:8];
    flash_deselect();
  endtask

  // Polls the busy bit with chip select held low, since the status byte repeats and
  // stays current. Each poll is one FLASH_DATA write and one read.
  task automatic flash_wait_ready(string what, realtime limit);
    bit [31:0] word;
    int busy_polls = 0;
    int polls = 0;
    realtime start = $realtime;
    bit ready = 0;
    flash_select(1);
    reg_write(FLASH_DATA, 32'(FLASH_READ_STATUS));
    while (!ready && $realtime - start < limit && host_failures == 0) begin
      flash_exchange(32'h0, word);
      polls++;
      if (word[0]) busy_polls++;
      else ready = 1;
    end
    flash_deselect();
    $display("flash: %s ready after %0.1f us, %0d polls, busy on %0d", what,
             ($realtime - start) / 1000.0, polls, busy_polls);
    check(busy_polls > 0, $sformatf("%s seen busy in the status register", what));
    check(ready, $sformatf("%s ended within %0.0f us", what, limit / 1000.0));
  endtask

  // Compares a read against what it should hold and names the first difference.
  task automatic compare_bytes(string what, bit [23:0] address);
    int differ = 0;
    int first = -1;
    for (int i = 0; i < flash_want.size() && i < flash_got.size(); i++)
      if (flash_got[i] != flash_want[i]) begin
        differ++;
        if (first < 0) first = i;
      end
    if (first >= 0)
      check(0, $sformatf("%s: %0d of %0d bytes differ, first at %06h (read %02h, expected %02h)",
                         what, differ, flash_want.size(), address + 24'(first), flash_got[first],
                         flash_want[first]));
    else
      check(flash_got.size() == flash_want.size(),
            $sformatf("%s: %0d bytes read, %0d expected", what, flash_got.size(), flash_want.size()));
  endtask

  task automatic run_flash_program();
    bit [31:0] word;
    bit [7:0]  status;
    bit [23:0] from;

    void'($value$plusargs("flash_wrong_byte=%d", flash_wrong_byte));
    flash_no_enable = $test$plusargs("flash_no_enable");
`ifndef FLASH_SCK
    check(0, "flash clock reachable in this build (FLASH_SCK not defined)");
    return;
`endif
    load_old_image();
    power_up();

    // JEDEC ID; the first byte is MISO's pull-up while the opcode goes out
    flash_select(4);
    flash_exchange(32'(FLASH_JEDEC_ID), word);
    flash_deselect();
    check(word == 32'h1640_EFFF, $sformatf("JEDEC ID, FLASH_DATA reads %08h, expected 1640efff", word));
    check(flash_cs_n === 1'b1, "flash deselected after the JEDEC ID");

    // old image across the sector's lower boundary
    from = FLASH_SECTOR - 24'd4;
    flash_read(from, 8);
    flash_want.delete();
    for (int i = 0; i < 8; i++) flash_want.push_back(old_byte(from + 24'(i)));
    compare_bytes($sformatf("old image at %06h", from), from);

    // sector erase
    flash_command(FLASH_WRITE_ENABLE);
    flash_status(status);
    check(status == 8'h02, $sformatf("status %02h after WRITE ENABLE, expected 02", status));
    flash_select(4);
    reg_write(FLASH_DATA, command_word(FLASH_SECTOR_ERASE, FLASH_SECTOR));
    flash_deselect();
    flash_wait_ready($sformatf("erase of sector %06h", FLASH_SECTOR), FLASH_ERASE_LIMIT);
    flash_status(status);
    check(status == 8'h00, $sformatf("status %02h after the erase, expected 00", status));

    // The whole sector reads 0xFF and the bytes either side keep the old image.
    flash_read(from, 4104);
    flash_want.delete();
    for (int i = 0; i < 4104; i++)
      flash_want.push_back(i >= 4 && i < 4100 ? 8'hFF : old_byte(from + 24'(i)));
    compare_bytes($sformatf("erased sector %06h", FLASH_SECTOR), from);

    // page program
    if (!flash_no_enable) flash_command(FLASH_WRITE_ENABLE);
    flash_select(4);
    reg_write(FLASH_DATA, command_word(FLASH_PAGE_PROGRAM, FLASH_PAGE));
    for (int i = 0; i < 256; i += 4)
      reg_write(FLASH_DATA, {page_byte(i + 3), page_byte(i + 2), page_byte(i + 1), page_byte(i)});
    flash_deselect();
    flash_wait_ready($sformatf("program of page %06h", FLASH_PAGE), FLASH_PROGRAM_LIMIT);
    flash_status(status);
    check(status == 8'h00, $sformatf("status %02h after the program, expected 00", status));

    // read back with 4 erased bytes either side
    from = FLASH_PAGE - 24'd4;
    flash_read(from, 264);
    flash_want.delete();
    for (int i = 0; i < 264; i++)
      flash_want.push_back(i >= 4 && i < 260 ? page_byte(i - 4) : 8'hFF);
    if (flash_wrong_byte >= 0 && flash_wrong_byte < 256)
      flash_want[flash_wrong_byte + 4] = flash_want[flash_wrong_byte + 4] ^ 8'h01;
    compare_bytes($sformatf("page %06h read back", FLASH_PAGE), from);

    check(flash_cs_n === 1'b1, "flash deselected at the end");
    check(flash.erases == 1 && flash.programs == 1,
          $sformatf("flash model counted %0d erases and %0d programs, expected 1 and 1",
                    flash.erases, flash.programs));
    $display("flash: %0d host commands, ended at %0.1f us", host.commands, $realtime / 1000.0);
  endtask
