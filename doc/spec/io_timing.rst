External interface timing
=========================

The pod has five interfaces at its balls besides its two clock inputs: the four
links, the SDRAM, the FT232H, the configuration flash, and the trigger and stop pins
to the prototype. Each has a timing budget, worked from a clock edge at the
registers, that ends in a setup and a hold margin or, for the asynchronous pins, in
a latency and a pulse width. This page holds the budgets that no other page holds
and the device figures that all of them share, and points to the rest.

.. list-table:: Interfaces
   :header-rows: 1

   * - Interface
     - Balls
     - Clock at the balls
     - Registers
     - Budget
   * - links 0 to 3
     - 72
     - forwarded ``linkN_clk``, 250 MHz, on the edge clock
     - ``IDDRX2F`` in the I/O cells
     - Links, below
   * - SDRAM
     - 57
     - ``clk_sdram``, ``clk_sdram_pin`` for ``sdram_clk``, ``clk_dq7`` for DQ7's read
     - I/O cells, DQ7 in fabric flops
     - Trace design notes, SDRAM interface timing
   * - FT232H
     - 15
     - ``usb_clk`` through PLL1 in zero-delay mode
     - I/O cells
     - Host bridge, Timing budget
   * - flash
     - 5 and CCLK
     - ``clk_core``, SCK made by the master at a quarter of it
     - fabric flops
     - Flash, below, and Host bridge, MISO timing
   * - trigger and stop
     - 8
     - none (asynchronous to the prototype)
     - fabric flops
     - Trigger and stop pins, below
   * - reference clock
     - 1
     - ``clk_ref``, 25 MHz
     - PLL0 input
     - Clock inputs, below

How nextpnr times the balls
---------------------------

nextpnr-ecp5 writes no delay for a ``TRELLIS_IO`` cell, so no input or output buffer
appears in its SDF. Registers in an I/O cell (``IOLOGIC``, ``SIOLOGIC``) get
placeholder figures (500 ps clock-to-out, 100 ps setup, no hold) and a 50 or 100 ps
wire to the pad, and the global clock wires get zero delay (Crossing and hold
checks, Limits). What the routed image does give is every fabric wire and cell
between a pad and its registers. ``make io-paths`` (``flow/io_paths.py``) lists, for
every port bit, whether its registers sit in the I/O cell, and for fabric registers
the routed delay from the launching flop's clock to the pad or from the pad to the
capturing flop. It finds each ball's I/O cell by its pad net and walks the routed
netlist through LUTs and carry cells, skipping LUT inputs that the truth table
ignores.

So the budgets below take fabric paths from the routed image and everything at the
ball from the device figures, which are assumed. The routed figures come from the
only routed image with DQ7 in fabric flops, CI's place and route of commit 1bc8caf
on seed 2. Full run 21 on seed 1 has the same paths within 0.9 ns of them (run
record External interface paths).

.. list-table:: Device I/O figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - I/O register clock to ball, LVCMOS33 8 mA fast
     - 2.0 to 3.5 ns
     - assumed
   * - I/O register clock to its pad, part of the line above
     - 0.0 to 0.5 ns
     - assumed
   * - output buffer, pad to ball, LVCMOS33 8 mA slow
     - 2.5 to 6.0 ns
     - assumed
   * - input buffer, ball to the pad output
     - 0.2 to 1.0 ns
     - assumed
   * - I/O input register setup and hold at the ball
     - 0.5 ns each
     - assumed
   * - clock tree skew between a fabric flop and an I/O cell
     - 0.3 ns
     - assumed, because the SDF has none

With a fabric register, the output buffer of a fast LVCMOS33 ball is taken as the
first line less the second, 1.5 to 3.5 ns.

Links
-----

Each link's data lanes pass a ``DELAYG`` in ``ECLK_CENTERED`` mode into an
``IDDRX2F`` on the edge clock of their bank, and the forwarded clock goes from its
PCLKT ball straight to the link's ``ECLKSYNCB`` (Link receiver design, Input cells).
The routed image shows exactly that path (``io_paths``: ``link0_clk`` to
``ECLKSYNCB``, no flop), and nextpnr times neither the edge clock nor the
``IDDRX2F`` capture, so this budget is made of assumed figures alone. The
transmitter centers each bit on a clock edge, so the receiver's window must fit in
the bit time of 2.0 ns (500 Mb/s) with what the transmitter, the cable and the board
take from it.

.. list-table:: Link bit budget
   :header-rows: 1

   * - Item
     - Takes (ns)
     - Source
   * - transmitter clock-to-data offset, either way
     - 2 x 0.2
     - assumed, a transmitter obligation
   * - transmitter jitter, peak to peak
     - 0.1
     - assumed, a transmitter obligation
   * - cable and board skew between the clock pair and any data pair, either way
     - 2 x 0.1
     - assumed, a board and cable obligation (about 15 mm of trace)
   * - ``IDDRX2F`` setup and hold at the ball with ``DELAYG`` in ``ECLK_CENTERED``
     - 0.35 + 0.35
     - assumed, to be checked against the device data sheet
   * - edge clock skew across the bank
     - 0.1
     - assumed

The window takes 1.5 ns of the 2.0 ns bit, which leaves 0.25 ns on each side. Lane
skew along a bank is inside the board figure, because ``ALIGNWD`` slips the eight
lanes of a link together, so every lane must capture the same bit.

The ``IDDRX2F`` outputs are timed by nextpnr inside ``sclk_N`` with the placeholder
clock-to-out, and ``sclk_N`` met 125 MHz on the CI image (137.6 to 165.0 MHz over
the four links). The ``CLKDIVF`` phase against the edge clock is set by the start-up
sequence (Link receiver design, Start-up sequence), and the word boundary by the
alignment search, so neither needs a timing figure.

SDRAM
-----

The SDRAM budget, DQ7 included, is in Trace design notes, SDRAM interface timing. It
uses the device figures above and the SDRAM's own. Every ball but DQ7 has its
registers in its I/O cell, so their margins rest on assumed figures alone. DQ7's
three fabric flops are timed from the routed image by ``make dq7-margin``. Its read
is captured on ``clk_dq7``, 0.833 ns after ``clk_sdram``, because on ``clk_sdram``
the routed wire from the pad left the read setup 0.057 ns short on the release run.
The captured bit crosses back into ``clk_sdram`` with 7.167 ns for its wire, which
the same check and ``make cdc`` bound.

FT232H
------

The FT232H budget is in Host bridge, Timing budget. Every USB ball has its registers
in its I/O cell (``io_paths`` lists all of them as I/O registers), so no routed
figure enters it. Its ECP5 figures are the device figures above with an allowance
for PLL1's zero-delay alignment. ``usb_siwu_n`` is held high and has no timing.

Flash
-----

The master runs SCK at a quarter of ``clk_core``, with four core clocks a bit. MOSI
and the falling SCK are launched on the same core clock edge, and SCK rises two core
clocks (26.67 ns) later, so MOSI has two core clocks of setup and two of hold around
the rising edge at which the flash takes it. SCK leaves ``sck_q`` for ``USRMCLK``
over a routed wire, and the way from ``USRMCLK`` to the CCLK ball is not in the SDF.
The master's flops were placed near the middle of the die (``sck_q`` at X65/Y64),
about 30 rows from the flash balls on the bottom edge, so each of its wires takes 4
to 6 ns.

.. list-table:: Flash figures
   :header-rows: 1

   * - Figure
     - Value (ns)
     - Source
   * - ``sck_q`` clock to the ``USRMCLK`` input
     - 4.567 to 5.250
     - routed, CI image
   * - core clock edge to SCK at the CCLK ball
     - 0 to 10.0
     - Host bridge, MISO timing (assumed), of which the routed part above
   * - ``mosi_q`` clock to the pad of ``flash_io[0]``
     - 4.003 to 4.584
     - routed, CI image
   * - ``flash_cs_n`` flop clock to its pad, through one inverter
     - 4.505 to 5.197
     - routed, CI image
   * - flash data setup and hold at SCK rising
     - 2.0, 3.0
     - assumed
   * - board trace, each way
     - 0.5
     - Host bridge, MISO timing (assumed)

.. list-table:: MOSI at the flash
   :header-rows: 1

   * - Check
     - Arithmetic (ns)
     - Margin (ns)
   * - setup
     - 26.67 + 0 + 0.5 - (4.584 + 3.5 + 0.5) - 2.0
     - 16.59
   * - hold
     - 26.67 + (4.003 + 1.5 + 0.5) - (10.0 + 0.5) - 3.0
     - 19.17

Chip select changes only on a write of ``FLASH_CONTROL``, which the host sends as
its own command before and after the ``FLASH_DATA`` writes of a flash command, so
its setup to the first SCK and its hold after the last are whole register accesses
(Host bridge, Register bank), far above any flash's figure. ``WP#`` and ``HOLD#``
are held high. The MISO budget is in Host bridge, MISO timing, and takes its
pad-to-flop path from the routed image.

Trigger and stop pins
---------------------

The trigger inputs and ``stop_ack`` are asynchronous to ``clk_core``. Each ball
feeds the first flop of a two-flop synchronizer directly, so the only timing they
need is a pulse width, which Interface, Prototype pins gives (two core cycles). The
ball's input buffer and the routed wire (0.717 to 1.069 ns on the CI image) delay an
edge by at most 2.1 ns before it is sampled, which is inside the stamp uncertainty
of Sequencer and stop.

``clk_stop`` and the three trigger outputs leave fabric flops through slow-slew
buffers. From the flop's clock to the ball, ``clk_stop`` takes the routed 3.895 to
4.556 ns plus the slow buffer, 6.4 to 10.6 ns, and the trigger outputs take 0.972 to
1.317 ns routed, 3.5 to 7.3 ns in all. The stop flop was placed in the middle of the
die (X75/Y56), 56 rows from ball B9 on the top edge, which is why its wire is long.
Against the stop latency budget (Budgets, Stop latency), the pad step of
``clk_stop`` is then at most 10.6 ns. The trigger outputs are pulses of 1 to 255
core cycles, and a prototype that samples them needs no more than the pulse width,
since they carry no data.

Clock inputs
------------

``clk_ref`` (ball A6) and ``usb_clk`` (ball A19) sit on the PLL input balls of their
banks and reach PLL0 and PLL1 over the dedicated pad paths (Pin and bank plan). The
routed image drives ``clk_ref`` into its global buffer and ``usb_clk`` into PLL1
directly. The reference oscillator's jitter and the FT232H CLKOUT's jitter are
assumed to be within the PLLs' input limits, which were not read.
