Host bridge
===========

The host bridge connects the FT232H, running in 245 synchronous FIFO mode, to the
register bank. It has four parts: the FT232H port in ``clk_usb``, a command FIFO and
a response FIFO of bytes, the packet parser in ``clk_core``, and the register bank
with its mirror memory, also in ``clk_core``. The settings blocks beside the units
and the flash master hang off the register bank's settings bus.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Job
   * - ``usb_fifo``
     - ``clk_usb``
     - FT232H pins, bus direction, receive skid buffer, transmit replay buffer
   * - ``async_fifo`` (two, 16 bytes each)
     - both
     - command bytes to the core, response bytes to the USB side
   * - ``host_proto``
     - ``clk_core``
     - packet parser, response builder, block read streaming
   * - ``regbank``
     - ``clk_core``
     - address decode, mirror memory, status multiplexer, ``CONTROL`` pulses,
       settings bus, block read ports
   * - ``port_settings`` (one per port), ``global_settings``
     - ``clk_core``
     - settings flip-flops, flat vectors for the units
   * - ``flash_spi``
     - ``clk_core``
     - SPI master on the configuration flash

We put the parser in the core domain. The USB side then only moves bytes, so both
crossings are 8 bits wide, and the parser, the register bank and the block read
ports share one clock, so a register access or a block word needs no handshake
across domains. The core clock (75 MHz) is faster than the USB clock (60 MHz), so a
parser that handles one byte per core clock keeps up with the pins.

FT232H port
-----------

Every FT232H pin goes through a register in its I/O cell (``IREG``, ``OREG`` and
``TSREG`` of the pin's ``IOLOGIC``), so a decision reaches the pins one clock after
it is made and every status pin is seen one clock late. The data pins are
instantiated as ``BB`` cells in synthesis. ``SIWU#`` is held high. ``RD#``, ``WR#`` and
``OE#`` start high and the data pins released from configuration, because
``clk_usb`` runs only once PLL1 has locked (see Reset domains in Clocks and resets).

Receiving
~~~~~~~~~

The port lowers ``OE#`` one clock before it lowers ``RD#``. A byte is taken at every
rising edge at which both ``RD#`` and ``RXF#`` were low, and only those bytes are
kept. Because the port sees ``RXF#`` one clock late, it may hold ``RD#`` low at an
edge where the FT232H has nothing left, which the FT232H ignores. A byte asked for
in one clock arrives two clocks later, so ``RD#`` is only lowered while the
four-byte skid buffer has room for that byte and for the two before it. The skid
buffer empties into the command FIFO at one byte per clock.

Sending
~~~~~~~

The port drives a byte with ``WR#`` low only if the ``TXE#`` it sampled one edge
earlier was low. The FT232H takes the byte only if ``TXE#`` is still low at the edge
that ends that clock, and the port learns this one clock later from the ``TXE#`` it
samples at the same edge. Every byte
therefore stays in a four-entry replay buffer until it is seen accepted. A refused
byte is sent again, and so is every byte sent after it.

The scheme is exact as long as ``TXE#``, once high, stays high for at least two
clocks (assumed). The FT232H raises ``TXE#`` when its transmit buffer is full and
lowers it when a USB packet has left, which should take far longer than two clocks,
but no minimum high time has been taken from the data sheet. If ``TXE#`` were high
for a single clock, the byte after the refused one could be accepted out of order.
The port detects this, drops the missed byte so that no byte is sent twice, and
sets ``STATUS`` bit 22, which only a reset clears.

Bus direction
~~~~~~~~~~~~~

The bus stays in one direction while that direction has work. A switch to sending
happens when the port has a byte to send, ``TXE#`` is low, and nothing can be read.
A switch to receiving happens when nothing can be sent and ``RXF#`` is low with
room in the skid buffer. From idle, sending goes first.

.. list-table:: Direction changes
   :header-rows: 1

   * - Change
     - Clock 1
     - Clock 2
     - Clock 3
   * - receive to send
     - ``OE#`` and ``RD#`` high, FT232H releases the bus
     - pod drives the bus, first ``WR#`` low
     -
   * - send to receive
     - ``WR#`` high, pod releases the bus
     - ``OE#`` low, FT232H drives the bus
     - first ``RD#`` low

We take the FT232H's bus release time after ``OE#`` rises as less than one clock
(assumed).

Timing budget
~~~~~~~~~~~~~

PLL1 runs in zero-delay mode on CLKOUT, so the I/O registers are clocked in phase
with CLKOUT at the pod's ball. The FT232H figures are those of the FT232H data
sheet (FT245 synchronous FIFO interface timing). They were entered without the data
sheet at hand and must be checked against it before release. The ECP5 I/O register
figures and the board delays are assumed.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - CLKOUT period
     - 16.67
     - data sheet
   * - CLKOUT to ``RXF#``, ``TXE#`` and read data, minimum and maximum
     - 1.0, 7.15
     - data sheet, to be checked
   * - write data and ``WR#`` setup, hold
     - 8.0, 0
     - data sheet, to be checked
   * - ``OE#`` and ``RD#`` setup, hold
     - 8.0, 0
     - data sheet, to be checked
   * - ECP5 output register to pad, zero-delay PLL clock
     - 5.0
     - assumed, the device figure (External interface timing) and 1.5 for PLL1's
       alignment
   * - ECP5 input register setup, hold at the pad
     - 1.0, 1.0
     - assumed, the device figure (External interface timing) and 0.5 for PLL1's
       alignment
   * - board trace, each signal and CLKOUT
     - 0.5
     - assumed

.. list-table:: Budget
   :header-rows: 1

   * - Path
     - Arithmetic (ns)
     - Margin (ns)
   * - pod to FT232H, setup
     - 16.67 - (0.5 CLKOUT trace + 5.0 + 0.5) - 8.0
     - 2.67
   * - pod to FT232H, hold
     - 0.5 + (minimum clock to pad, above 0) + 0.5 - 0
     - above 1.0
   * - FT232H to pod, setup
     - (16.67 + 0.5) - 1.0 - (7.15 + 0.5)
     - 8.52
   * - FT232H to pod, hold
     - (1.0 + 0.5) - (0.5 + 1.0)
     - 0

The input hold margin rests entirely on the assumed ECP5 hold figure. If the data
sheet gives a larger hold time, the input registers' fixed input delay or a small
PLL1 phase shift moves the capture edge earlier, at the cost of the 8.5 ns setup
margin.

Throughput
~~~~~~~~~~

The port moves one byte per clock in either direction while the FT232H allows it.
In the development testbench (``tb/unit/host/run.sh``, FT232H model draining at
once) a 1,024-word block read left the pod at 1.000 bytes per USB clock over its
last 4,095 bytes, and a stream of 300 register writes sent at once (2,100 bytes in,
300 out) moved 0.71 bytes per clock, the rest being direction changes and the clocks
of the request and response stages between the parser and the register bank in every
write (0.83 without either stage, 0.77 with the request stage alone).

Command and response FIFOs
--------------------------

Both FIFOs are ``async_fifo`` instances, 8 bits wide and 16 deep, with Gray-coded
pointers through two-flop synchronizers and the array in LUT RAM. Each side works
under a reset that is asserted while either side's reset is asserted and released on
its own clock, so a reset of either domain empties the FIFO and neither side
transfers until both are out of reset.

.. list-table:: Crossings in the bridge
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``clk_usb``
     - ``clk_core``
     - command bytes
     - ``async_fifo`` write pointer, 5-bit Gray, two flops
   * - ``clk_core``
     - ``clk_usb``
     - command FIFO read pointer
     - 5-bit Gray, two flops
   * - ``clk_core``
     - ``clk_usb``
     - response bytes
     - ``async_fifo`` write pointer, 5-bit Gray, two flops
   * - ``clk_usb``
     - ``clk_core``
     - response FIFO read pointer
     - 5-bit Gray, two flops
   * - both resets
     - ``clk_usb``, ``clk_core``
     - FIFO, port and parser resets
     - ``reset_sync`` on the AND of the two resets
   * - ``clk_usb``
     - ``clk_core``
     - out-of-order flag (``STATUS`` bit 22)
     - ``sync_bit``, level
   * - PLL lock outputs
     - ``clk_core``
     - ``STATUS`` bits 20 and 21
     - ``sync_bit``, level

The bits of a Gray pointer may be skewed by up to one period of the faster clock
(12.5 ns at 80 MHz) without a wrong count. In the out-of-context runs of the host
bridge (see the host bridge run record) the longest route from a pointer register
to its first synchronizer flop was 1.35 ns.

Packet parser
-------------

The parser takes an opcode, then its operands, makes the access and queues the whole
response before it takes the next opcode, so responses come back in command order.
A write is answered once the settings bus has carried it (for ``FLASH_DATA``, once
the SPI transfer has ended), so a read that follows a write returns the new value.
An unknown opcode, including ``0x00``, is answered with ``0xFF`` and the next byte is
taken as an opcode.

Requests to the register bank and its answers each pass a register stage beside the
parser, because the bank's decoders and read multiplexers are spread over the die.
Each adds a clock to every answer, and the times that result at the parser are those
of Interface, Host packet protocol, Response timing.

A block read keeps one word in the byte serializer and up to two words ahead of it.
The bank serves one block word at a time, so one fetch is in flight, and the next
fetch goes out in the clock in which the answer arrives if no other word is waiting.
The fetch is decided from the parser's own registers and the response stage, never
from the response FIFO's ready. Log words therefore come every five core clocks, 60
Mbyte/s at 75 MHz, which matches the FT232H at one byte per USB clock. The start word
and the count are added in 33 bits, so a block that runs past word ``0xFFFFFFFF``
reads zeros instead of wrapping to word 0.

Register bank
-------------

.. list-table:: Host access timing in core clocks
   :header-rows: 1

   * - Access
     - Answer
   * - register read
     - 3 clocks after the request, the first taken by the registered decode
   * - register write
     - on the settings bus 1 clock after the request, answered 2 clocks after
   * - ``FLASH_DATA`` write
     - answered when the transfer has ended
   * - block read word
     - 3 clocks after the request

Mirror memory
~~~~~~~~~~~~~

Every RW register is stored in a 1,024 x 32 mirror (two ``DP16KD``) when it is
written, and reads of RW registers come from the mirror. Row 0 (words 0 to 127)
holds the global registers at their own word address. Row ``p + 1`` holds port
``p``, with port offset ``0x10`` at word 0 of the row, so offsets ``0x10`` to
``0x8F`` fill 128 words. The release 2 registers of port ``p``, offsets ``0xA0`` to
``0xAF``, are stored in row 5 at words ``16p`` to ``16p + 15``. A written value is
masked to the bits the register defines before it is stored and sent on the settings
bus, so undefined bits of an RW register read as zero.

Block RAM is not cleared by a reset. After every core reset the bank therefore walks
all 1,024 words and writes each reset value (4,096 in ``SETTLE``, zero elsewhere),
which takes 1,024 core clocks (13.7 µs at 75 MHz). The parser takes no opcode
during the walk.

Status registers
~~~~~~~~~~~~~~~~

The R registers come through a multiplexer of their own, selected by one registered
flag each. Inputs are sampled in the clock after the request, when the flags are
ready, so a counter that increments in that clock reads its value before the
increment. A read of ``RELEASED_LOW`` also keeps bits 39 to 32 of the same
sample, and ``RELEASED_HIGH`` returns the kept byte, so the pair reads one 40-bit
value when read low word first. The port status and counter words arrive as one
flat vector, ``port_registers``, in which word ``8p + o`` is port ``p``'s register at
offset ``o``.

Settings bus and CONTROL
~~~~~~~~~~~~~~~~~~~~~~~~

A host write to any RW register, the flash registers included, drives
``set_write``, ``set_address`` and the masked ``set_data`` for one clock. Writes to
R or unlisted registers do not reach the bus. Each ``port_settings`` registers the
bus where it arrives, because the ports sit on the far sides of the die. A global
setting therefore holds its new value from the second core clock after the bank
sees the write, and a port setting from the third. A write to ``CONTROL`` gives one-clock pulses on ``release_stop``,
``set_stop``, ``arm``, ``disarm`` and ``flush[3:0]``, one clock after the request.

Block spaces
~~~~~~~~~~~~

Space 0 reads the breakpoint log through its read port (``log_read``,
``log_address[9:0]``, data two clocks later). Spaces 1 to 8 go to the ports' readout
(``port_read``, with ``port_read_space`` naming history or histograms and
``port_read_port`` the port), which answers a word when it has it, and space 9 goes to
the trace readout on the SDRAM side (``trace_read``, ``trace_read_address``). A word
past the end of its space, and every space above 9, reads as zero. The spaces and
their layouts are in the interface (Host packet protocol, Block spaces).

Flash master
------------

The SPI master drives ``flash_cs_n`` and ``flash_io[0]`` (MOSI), reads
``flash_io[1]`` (MISO) and holds ``flash_io[2]`` (``WP#``) and ``flash_io[3]``
(``HOLD#``) high. The serial clock reaches the CCLK ball through ``USRMCLK``. It
runs SPI mode 0 at a quarter of the core clock (18.75 MHz), and MISO is sampled in
the last core clock before SCK falls, two core clocks after it rose. The host drives
the flash command by command through two registers.

The master registers its decode of the settings bus before the decode enables any of
its registers, because those registers sit beside the bank's read multiplexer while
the decode shares logic with the global settings. It therefore acts on a write one
clock after a global setting would, and the bank ignores ``flash_busy`` for one more
clock before it answers a ``FLASH_DATA`` write.

.. list-table:: Flash registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0020``
     - ``FLASH_CONTROL``
     - RW
     - bit 0 chip select (1 drives ``flash_cs_n`` low), bits 2 to 1 transfer length
       in bytes minus 1; bit 8 transfer running (read only)
   * - ``0x0021``
     - ``FLASH_DATA``
     - RW
     - a write sends 1 to 4 bytes, bits 7 to 0 first and each byte MSB first; a read
       returns the bytes received by the last transfer, the first in bits 7 to 0

For example, the JEDEC ID is read by writing ``0x7`` to ``FLASH_CONTROL``, ``0x9F``
to ``FLASH_DATA``, reading ``FLASH_DATA`` (the ID is in bits 31 to 8) and writing
``0`` to ``FLASH_CONTROL``.

Each flash ball has its own ``BB`` buffer, and MISO's output enable is tied off, so
the pod never drives that ball (pin plan, Directions).

MISO timing
~~~~~~~~~~~

MISO enters the core clock domain without a synchronizer, because the master makes
SCK itself and samples at a fixed point in the SCK period. The flash changes MISO
after a falling SCK edge, and the pod samples it at the core clock edge that starts
the next falling edge, four core clocks (53.33 ns) later. The flash and board figures
are assumed, as is the delay from the SCK register through ``USRMCLK`` to the CCLK
ball, of which nextpnr reports only the wire to ``USRMCLK`` (External interface
timing, Flash). The MISO path from the pad to the flops that sample it is routed, and
the ball's input buffer is the device figure of External interface timing.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - core clock edge to SCK at the CCLK ball, maximum
     - 10.0
     - assumed
   * - flash SCK low to MISO valid, maximum
     - 8.0
     - assumed
   * - flash MISO hold after SCK low, minimum
     - 0
     - assumed
   * - MISO pad to the sampling flip-flops (``in_byte`` and ``received``, 33 flops)
     - 4.023 to 6.397
     - routed, CI's place and route of commit 1bc8caf, seed 2 (``make io-paths``)
   * - board trace, each way
     - 0.5
     - assumed
   * - slice flip-flop setup, hold
     - 0, 0.23
     - ECP5 timing data in nextpnr

.. list-table:: Budget
   :header-rows: 1

   * - Path
     - Arithmetic (ns)
     - Margin (ns)
   * - MISO setup
     - 53.33 - (10.0 + 0.5 + 8.0 + 0.5 + 1.0 + 6.397) - 0
     - 26.93
   * - MISO hold
     - (0 + 0.5 + 0 + 0.5 + 0.2 + 4.023) - 0.23, with SCK's own delay taken as 0
     - 4.99

The crossing check accepts MISO by an ``input`` line for ``clk_core`` in
``flow/cdc_waivers.txt``.

Resets
------

The USB reset is released by PLL1 lock and the core reset by PLL0 lock. The FT232H
port and the parser run under resets taken from both, so after either reset ends the
bridge holds no stale byte and the parser starts at an opcode.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Domain in reset
     - Effect
   * - ``clk_usb``
     - The FT232H pins are released (``OE#``, ``RD#``, ``WR#`` high, data pins in
       high impedance), both FIFOs are held empty, and the parser returns to its
       opcode state. A register access already passed to the bank completes and its
       answer is dropped. The register bank, the mirror, every setting and the flash
       master keep their state.
   * - ``clk_core``
     - The register bank, the mirror, every setting and the flash master return to
       their reset values, and the mirror walk runs after the reset. The FT232H port
       is held in reset too, so it stops reading and the host's bytes wait in the
       FT232H. Bytes already in the bridge are lost, and so is the answer in
       progress. ``CONTROL`` pulses are not given during the reset.

The first command the host sends after a reset is taken as soon as both resets and
the mirror walk are over. Bytes that were in the FT232H when the reset began are
parsed from an opcode boundary, so a command cut by the reset can leave operand
bytes that are parsed as commands. After a reset (seen as a missing answer or in
``STATUS``) the host purges the FT232H buffers, sends no-operation commands until it
reads ``0x84`` back, and writes its settings again.
