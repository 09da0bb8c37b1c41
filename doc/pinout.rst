Pin and bank plan
=================

The pod uses 158 of the 205 user I/O balls of the LFE5U-85F-8BG381 (CABGA381
package). Two links sit on the left edge and two on the right, the SDRAM takes the
bottom edge and the lower halves of both sides, and the USB FIFO, the reference
clock, the stop output and the triggers sit on the top edge at 3.3 V. The board is
laid out from this plan, so no ball moves once it has landed.

The constraints are ``constraints/pod.lpf`` and the bank plan is
``constraints/banks.toml``. ``make pins`` runs ``scripts/check_pins.py``, which
checks both against the port list of ``pod_top``, the package and bank data of the
Trellis device database, and the ball tables at the end of this document.
``make pins-routed`` compares every I/O cell of the last routed image
(``build/<stage>/latest/routed.json``) with the constraints: its ball, I/O standard,
drive, slew, pull, termination and direction. It finds the cells by their pad nets,
which nextpnr names after the port bits, so a ``BB`` from the RTL (``usb_d``,
``sdram_dq``, ``flash_io``) is checked like a cell that nextpnr inserted.

.. list-table::
   :header-rows: 1

   * - Interface
     - Balls
     - Banks
     - Edge
   * - links 0 and 1, 18 LVDS pairs
     - 36
     - data 7, clocks 6
     - left
   * - links 2 and 3, 18 LVDS pairs
     - 36
     - data 2, clocks 3
     - right
   * - SDRAM
     - 57
     - 3, 6, 8
     - lower left, lower right, bottom
   * - USB FIFO
     - 15
     - 1
     - top
   * - stop and triggers
     - 8
     - 0
     - top
   * - reference clock
     - 1
     - 0
     - top
   * - configuration flash (CCLK has its own ball)
     - 5
     - 8
     - bottom
   * - total
     - 158
     -
     -

Banks
-----

CABGA381 bonds banks 0, 1, 2, 3, 6, 7 and 8. Banks 4 and 5 are not bonded. Every
bank runs at 3.3 V, so one rail feeds all VCCIO balls.

.. list-table::
   :header-rows: 1

   * - Bank
     - Edge
     - VCCIO
     - Bonded
     - Used
     - Free
     - Contents
   * - 0
     - top, left half
     - 3.3 V
     - 27
     - 9
     - 18
     - reference clock, stop, triggers
   * - 1
     - top, right half
     - 3.3 V
     - 33
     - 15
     - 18
     - USB FIFO
   * - 2
     - right, upper half
     - 3.3 V
     - 34
     - 32
     - 2
     - data lanes of links 2 and 3
   * - 3
     - right, lower half
     - 3.3 V
     - 33
     - 29
     - 4
     - clocks of links 2 and 3, SDRAM clock, command, address and masks
   * - 6
     - left, lower half
     - 3.3 V
     - 33
     - 28
     - 5
     - clocks of links 0 and 1, SDRAM data bytes 1 to 3
   * - 7
     - left, upper half
     - 3.3 V
     - 32
     - 32
     - 0
     - data lanes of links 0 and 1
   * - 8
     - bottom
     - 3.3 V
     - 13
     - 13
     - 0
     - configuration flash, SDRAM data byte 0
   * - total
     -
     -
     - 205
     - 158
     - 47
     -

Banks 2 and 7 hold nothing but LVDS receivers, which are powered independently of
VCCIO. They still get 3.3 V so that the board has a single I/O rail.

Links
-----

Each link has eight data pairs and a forwarded clock pair at 250 MHz. The clock
enters an ``ECLKSYNCB`` and becomes the edge clock of the bank that holds the
data lanes, where every lane has an ``IDDRX2F``. A ``CLKDIVF`` divides the same edge
clock by 2 for ``sclk_N``. Only the left and right edges have the X2 gearing and the
edge clocks, so the links sit there and the top and bottom edges take the rest.

Every left and right bank has two edge clocks, ECLK0 and ECLK1. Each side has two
dividers, and their inputs are fixed by number: ``CLKDIV_L0`` takes ECLK0 of bank 6 or
bank 7, ``CLKDIV_L1`` takes ECLK1 of either, and ``CLKDIV_R0`` and ``CLKDIV_R1``
do the same for banks 2 and 3. The two links of a side must therefore use
different edge clock numbers. We give them both edge clocks of one bank. All 16
data pairs of a side sit in its upper bank (7 on the left, 2 on the right), and
both forwarded clocks sit on the two PCLKT pairs of the lower bank (6 and 3). The
PCLKT balls of both banks of a side reach both ``ECLKSYNCB`` sites of either bank
(Trellis database, tile types ``ECLK_L`` and ``ECLK_R``), and all of them sit
next to the edge clock tile in the middle of the side.

We do not put one link in each bank. nextpnr-ecp5 0.11.1 numbers the edge clocks
itself and gives every bank the lowest free number, so with one link per bank every
link gets ECLK0, both dividers of a side are asked for ``CLKDIV_x0``, and packing
stops with ``failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI``. An
``ECLKBRIDGECS`` in front of a left-side link steers nextpnr to ECLK1, but the
right-side bridge drives ECLK0, so the right edge stays unplaceable. With both links
of a side in one bank, nextpnr assigns ECLK0 and ECLK1 of that bank and places the
matching dividers. The pin check run record (``runs/pins.md``) has the three runs.
Which link of a side gets ECLK0 is nextpnr's choice, and the pin plan does not
depend on it.

The data bank has room for both links and not for their clocks as well. Bank 7 has
exactly 16 pairs and bank 2 has 17, against 18 for two links with their clocks.

.. list-table::
   :header-rows: 1

   * - Link
     - Clock ball (P/N)
     - Clock function
     - Data bank
     - Lanes 0 to 7, P balls (N ball in the ball table)
   * - 0
     - H2/G1
     - PCLKT6_0
     - 7
     - G3, F2, H4, H5, C1, D2, A2, B2
   * - 1
     - G2/F1
     - PCLKT6_1
     - 7
     - F4, E5, E4, C3, C4, A3, A4, B5
   * - 2
     - L19/M19
     - PCLKT3_0
     - 2
     - J19, J20, G19, J18, E20, F20, C20, D20
   * - 3
     - L20/M20
     - PCLKT3_1
     - 2
     - K16, H18, J17, F17, G16, D18, E18, E16

Lanes are taken nearest the clock first. Links 0 and 2 use the lower half of their
data bank and links 1 and 3 the upper half, so the lanes of links 1 and 3 sit
further from the edge clock entry, and the fixed input delay of the receiver is set
per link.

Both pairs of a PIO group are used: A/B and C/D. The sysIO usage guide (ECP5 and
ECP5-5G sysI/O Usage Guide, section sysIO Buffer Overview) describes PIOA/PIOB and
PIOC/PIOD as differential pairs and restricts only the true LVDS driver to the A/B
pair. The Trellis database offers ``INPUT_LVDS`` on both pairs of the left and
right PIOs, and nextpnr placed LVDS inputs with ``IDDRX2F`` on C balls in the pins
run. Only the P ball is located in the constraints, and nextpnr takes the N ball.

The links use dual-function balls whose other function the pod does not need:
PCLKT and GR_PCLK clock inputs as data lanes, the bank reference inputs VREF1_7 (B2)
and VREF1_2 (D20), which only referenced standards use, and the upper-left PLL's
second input pair ULC_GPLL0T_IN/ULC_GPLL0C_IN (A4/A5). That PLL takes
``clk_ref`` on A6.

Termination
~~~~~~~~~~~

The board terminates every pair with 100 Ω across the P and N balls, placed at the
balls. The constraints keep the on-chip differential resistor off
(``DIFFRESISTOR=OFF``). The LVDS receivers do not depend on VCCIO, but we do not rely
on the on-chip termination in a 3.3 V bank. This is an assumption that the board
team must meet.

SDRAM
-----

The requirement puts the SDRAM on the bottom edge, and that is not met. CABGA381
bonds no bank 4 or 5, so the bottom edge offers only bank 8 with 13 balls. The
flash takes 5 of them (R2 CSSPIN, W2 MOSI/IO0, V2 MISO/IO1, Y2 IO2, W1 IO3), which
leaves 8 against 57 SDRAM signals. The SDRAM takes those 8 and the balls of banks 6
and 3 nearest the bottom edge (package rows H to V), which is as close to the
bottom as the package allows. No SDRAM signal is in the upper half of a side,
because the link data moved there.

.. list-table::
   :header-rows: 1

   * - Bank
     - Balls
     - Signals
   * - 8
     - 8
     - ``sdram_dq[7:0]``
   * - 6
     - 24
     - ``sdram_dq[31:8]``
   * - 3
     - 25
     - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``, ``sdram_ba[1:0]``, ``sdram_a[12:0]``, ``sdram_dqm[3:0]``
   * - total
     - 57
     -

The free balls of banks 6 and 3 (J3, J4, J5, K3 and L16, L17, L18, M18) are the row
next to the link clock pairs, so no SDRAM output switches beside a forwarded clock.
``sdram_clk`` leaves U18 through an ``ODDRX1F``, which every PIO has.

Configuration balls in bank 8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free balls of bank 8 double as configuration pins: R1 (D7), T1 (D6), U1
(D5/MISO2), V1 (D4/MOSI2), T2 (SN/CSN), U2 (CS1N), R3 (DOUT/CSON) and T3 (WRITEN).
The pod boots in SPI master mode, which uses CCLK, CSSPIN, MOSI and MISO, and IO2
and IO3 in quad mode. D4 to D7, SN, CS1N and WRITEN belong to the slave SPI and
slave parallel modes, and DOUT/CSON to daisy chains. We put SDRAM data byte 0 on
them because the SDRAM drives DQ only after the pod has initialised it and issued
a read, so nothing contends with the configuration logic, and the SDRAM ignores DQ
without a write command. This rests on three assumptions for the board team:

* the CFG pins are strapped for SPI master boot;
* nothing on the board pulls SN (T2) or CS1N (U2) low;
* the bitstream does not keep the slave ports after configuration, so the balls are
  user I/O once DONE is high (``ecppack`` is run without any option that keeps
  them).

Drive strength
~~~~~~~~~~~~~~

The SDRAM outputs share banks 6 and 3 with the link clocks, so they use the lowest
drive that switches an SDRAM input on the first incident wave. We take the driver's
output resistance as at most 0.4 V divided by the drive current, from the usual
Lattice single-ended DC figures (VOL at most 0.4 V and VOH at least VCCIO − 0.4 V
at the rated current). We have not re-read the ECP5 data sheet for these figures, so
they are assumed. That bound is 100 Ω at 4 mA and 50 Ω at 8 mA. With a
point-to-point 50 Ω trace and one SDRAM input at its open end, the first wave there
is 2 × 3.3 V × 50 / (50 + R):

.. list-table::
   :header-rows: 1

   * - Drive
     - R at most
     - Rising edge reaches
     - Falling edge reaches
     - Both edges switch on the first wave (VIH 2.0 V, VIL 0.8 V)
   * - 4 mA
     - 100 Ω
     - 2.2 V
     - 1.1 V
     - no, the falling edge needs a second round trip
   * - 8 mA
     - 50 Ω
     - 3.3 V
     - 0 V
     - yes

A stronger driver than the bound only raises the first wave. We use 8 mA with fast
slew for every SDRAM output, since 12 and 16 mA would add overshoot and ground
bounce beside the link clocks. The 50 Ω trace without series resistors, the single
load and the LVTTL thresholds are assumed figures for the SDRAM timing budget. The
USB and flash outputs use the same 8 mA and fast slew. The stop and trigger outputs
drive a cable to the prototype with 8 mA and slow slew, because the stop budget
leaves 100 ns for transport, sequencing, the output register and the pad.

Top edge
--------

The reference clock is on A6 (ULC_GPLL1T_IN), the dedicated input of the upper-left
PLL, and the FT232H clock is on A19 (URC_GPLL1T_IN), the dedicated input of the
upper-right PLL. In the pins run nextpnr routed both through the PLL's own input
path. Their N balls (B6, B20) are left free, so no signal toggles next to a
single-ended PLL input. The USB signals take the balls nearest A19. ``clk_stop`` and
the trigger outputs take the balls of bank 0 nearest the middle of the top edge,
close to the sequencer, and the trigger inputs, which pass two-flop synchronizers,
sit further left.

.. list-table::
   :header-rows: 1

   * - Signals
     - Balls
   * - ``usb_clk``
     - A19
   * - ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``,
       ``usb_siwu_n``
     - A18, B19, A17, B18, B17, C17
   * - ``usb_d[7:0]``, bit 0 first
     - C16, D16, A16, B16, D15, E15, B15, C15
   * - ``clk_stop``, ``stop_ack``
     - B9, C10
   * - ``trig_out[2:0]``, bit 0 first
     - D10, E10, C9
   * - ``trig_in[2:0]``, bit 0 first
     - D9, E9, A7
   * - ``clk_ref``
     - A6

Directions
----------

The table gives the direction of every ball as the board sees it, with the
complement ball of an LVDS pair going the way of its true ball. Each bit of an
inout port of ``pod_top`` has its own ``BB`` buffer in the RTL, and the table says
how that buffer is used. The flash bus is one inout port because the board wires
IO0 to IO3 of a quad flash, but the master runs single-bit SPI. MOSI, ``WP#`` and
``HOLD#`` are outputs, and MISO is an input whose buffer output is never enabled.
The SDRAM data buffers stay disabled until the controller is in the top level.

No inout bit may be driven from fabric. yosys 0.69 stops in abc9 when one is driven
straight by a register with an asynchronous reset or by a carry output, and a bit
that the RTL only sets to ``'z`` comes out of synthesis as a plain output (pin
direction run record, ``runs/pin_direction.md``).

====================  =============
Signal                Direction
====================  =============
clk_ref               input
link0_clk             input
link0_data[7:0]       input
link1_clk             input
link1_data[7:0]       input
link2_clk             input
link2_data[7:0]       input
link3_clk             input
link3_data[7:0]       input
sdram_clk             output
sdram_cke             output
sdram_cs_n            output
sdram_ras_n           output
sdram_cas_n           output
sdram_we_n            output
sdram_ba[1:0]         output
sdram_a[12:0]         output
sdram_dqm[3:0]        output
sdram_dq[31:0]        bidirectional
usb_clk               input
usb_d[7:0]            bidirectional
usb_rxf_n             input
usb_txe_n             input
usb_rd_n              output
usb_wr_n              output
usb_oe_n              output
usb_siwu_n            output
clk_stop              output
stop_ack              input
trig_in[2:0]          input
trig_out[2:0]         output
flash_cs_n            output
flash_io[0]           output
flash_io[1]           input
flash_io[3:2]         output
====================  =============

``make pindir`` compares this table with the latest synthesized netlist
(``flow/pin_direction.py``), since the netlist rather than the RTL shows what a
ball has become. It fails when

* an input or bidirectional ball is a plain output, is tied to a constant, or is
  driven by anything other than its own I/O buffer;
* an input ball has a buffer whose output enable is not tied off, or sits on an
  inout port without a buffer;
* a bidirectional ball has no ``BIDIR`` buffer;
* an output ball is missing, undriven, or behind a buffer that is never enabled;
* a port bit has no row in the table, or a row names a ball the netlist lacks.

It exits with 1 on a problem, and with 2 when the netlist or this table cannot be
read or a row cannot be parsed, so neither passes.

Pull resistors
--------------

The pull settings in the constraints apply once the device is configured. Inputs
that may float have a pull: the trigger inputs and ``stop_ack`` pull down, so an
unplugged cable reads inactive, and ``usb_rxf_n`` and ``usb_txe_n`` pull up, so
an unpowered FT232H reads not ready. The bidirectional buses (``sdram_dq``,
``usb_d``, ``flash_io``) pull up, so they rest at a defined level while nobody
drives them. Outputs have no pull.

We make no assumption about the level a ball takes before configuration ends. The
board places its own resistors where that level matters:

* a pull-down on ``clk_stop`` and on ``trig_out[2:0]``, so the prototype is not
  stopped or triggered while the pod configures (the trigger outputs pulse high,
  and we take ``clk_stop`` as asserted high);
* a pull-up on ``sdram_cs_n``, so the SDRAM sees no command before the pod drives
  it;
* pull-ups on ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n`` and ``usb_siwu_n``, so the
  FT232H sees no transfer;
* a pull-up on ``flash_cs_n`` and on ``flash_io[3:2]`` (HOLD and WP of a single-I/O
  flash).

Board assumptions
-----------------

Everything the board team must provide for this plan:

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - VCCIO
     - 3.3 V on banks 0, 1, 2, 3, 6, 7 and 8
   * - LVDS pairs
     - 100 Ω differential termination at the balls, P and N as in the ball table
   * - configuration
     - CFG pins strapped for SPI master boot, no pull-down on T2 or U2
   * - SDRAM traces
     - point-to-point 50 Ω, no series resistors, one load per net
   * - pull resistors
     - as listed under Pull resistors

Ball tables
-----------

The table lists every used ball, with both balls of each LVDS pair. A blank drive,
slew or pull means the setting does not apply (an input, or an LVDS pair).
``check_pins.py`` compares this table and the free ball table with the constraints.

====  ====  =================  ========  =====  ====  ====  ===========  ========================
Ball  Bank  Signal             Standard  Drive  Slew  Pull  Termination  Ball function
====  ====  =================  ========  =====  ====  ====  ===========  ========================
A6    0     clk_ref            LVCMOS33               none  none         ULC_GPLL1T_IN
A7    0     trig_in[2]         LVCMOS33               down  none
B9    0     clk_stop           LVCMOS33  8 mA   slow  none  none
C9    0     trig_out[2]        LVCMOS33  8 mA   slow  none  none
C10   0     stop_ack           LVCMOS33               down  none
D9    0     trig_in[0]         LVCMOS33               down  none
D10   0     trig_out[0]        LVCMOS33  8 mA   slow  none  none
E9    0     trig_in[1]         LVCMOS33               down  none
E10   0     trig_out[1]        LVCMOS33  8 mA   slow  none  none
A16   1     usb_d[2]           LVCMOS33  8 mA   fast  up    none
A17   1     usb_rd_n           LVCMOS33  8 mA   fast  none  none
A18   1     usb_rxf_n          LVCMOS33               up    none
A19   1     usb_clk            LVCMOS33               none  none         URC_GPLL1T_IN
B15   1     usb_d[6]           LVCMOS33  8 mA   fast  up    none
B16   1     usb_d[3]           LVCMOS33  8 mA   fast  up    none
B17   1     usb_oe_n           LVCMOS33  8 mA   fast  none  none
B18   1     usb_wr_n           LVCMOS33  8 mA   fast  none  none
B19   1     usb_txe_n          LVCMOS33               up    none
C15   1     usb_d[7]           LVCMOS33  8 mA   fast  up    none
C16   1     usb_d[0]           LVCMOS33  8 mA   fast  up    none
C17   1     usb_siwu_n         LVCMOS33  8 mA   fast  none  none
D15   1     usb_d[4]           LVCMOS33  8 mA   fast  up    none
D16   1     usb_d[1]           LVCMOS33  8 mA   fast  up    none
E15   1     usb_d[5]           LVCMOS33  8 mA   fast  up    none
C20   2     link2_data[6] (P)  LVDS                         100 Ω board
D18   2     link3_data[5] (P)  LVDS                         100 Ω board
D19   2     link2_data[6] (N)  LVDS                         100 Ω board
D20   2     link2_data[7] (P)  LVDS                         100 Ω board  VREF1_2
E16   2     link3_data[7] (P)  LVDS                         100 Ω board
E17   2     link3_data[5] (N)  LVDS                         100 Ω board
E18   2     link3_data[6] (P)  LVDS                         100 Ω board
E19   2     link2_data[7] (N)  LVDS                         100 Ω board
E20   2     link2_data[4] (P)  LVDS                         100 Ω board
F16   2     link3_data[7] (N)  LVDS                         100 Ω board
F17   2     link3_data[3] (P)  LVDS                         100 Ω board
F18   2     link3_data[6] (N)  LVDS                         100 Ω board
F19   2     link2_data[4] (N)  LVDS                         100 Ω board
F20   2     link2_data[5] (P)  LVDS                         100 Ω board
G16   2     link3_data[4] (P)  LVDS                         100 Ω board
G18   2     link3_data[3] (N)  LVDS                         100 Ω board
G19   2     link2_data[2] (P)  LVDS                         100 Ω board  GR_PCLK2_1
G20   2     link2_data[5] (N)  LVDS                         100 Ω board
H16   2     link3_data[4] (N)  LVDS                         100 Ω board
H17   2     link3_data[1] (N)  LVDS                         100 Ω board
H18   2     link3_data[1] (P)  LVDS                         100 Ω board
H20   2     link2_data[2] (N)  LVDS                         100 Ω board
J16   2     link3_data[2] (N)  LVDS                         100 Ω board
J17   2     link3_data[2] (P)  LVDS                         100 Ω board
J18   2     link2_data[3] (P)  LVDS                         100 Ω board  GR_PCLK2_0
J19   2     link2_data[0] (P)  LVDS                         100 Ω board  PCLKT2_1
J20   2     link2_data[1] (P)  LVDS                         100 Ω board  PCLKT2_0
K16   2     link3_data[0] (P)  LVDS                         100 Ω board
K17   2     link3_data[0] (N)  LVDS                         100 Ω board
K18   2     link2_data[3] (N)  LVDS                         100 Ω board
K19   2     link2_data[0] (N)  LVDS                         100 Ω board  PCLKC2_1
K20   2     link2_data[1] (N)  LVDS                         100 Ω board  PCLKC2_0
L19   3     link2_clk (P)      LVDS                         100 Ω board  PCLKT3_0
L20   3     link3_clk (P)      LVDS                         100 Ω board  PCLKT3_1
M17   3     sdram_dqm[1]       LVCMOS33  8 mA   fast  none  none
M19   3     link2_clk (N)      LVDS                         100 Ω board  PCLKC3_0
M20   3     link3_clk (N)      LVDS                         100 Ω board  PCLKC3_1
N16   3     sdram_dqm[0]       LVCMOS33  8 mA   fast  none  none
N17   3     sdram_a[9]         LVCMOS33  8 mA   fast  none  none
N18   3     sdram_dqm[2]       LVCMOS33  8 mA   fast  none  none
N19   3     sdram_a[4]         LVCMOS33  8 mA   fast  none  none
N20   3     sdram_a[5]         LVCMOS33  8 mA   fast  none  none
P16   3     sdram_a[10]        LVCMOS33  8 mA   fast  none  none         VREF1_3
P17   3     sdram_dqm[3]       LVCMOS33  8 mA   fast  none  none
P18   3     sdram_a[7]         LVCMOS33  8 mA   fast  none  none
P19   3     sdram_a[6]         LVCMOS33  8 mA   fast  none  none
P20   3     sdram_a[0]         LVCMOS33  8 mA   fast  none  none
R16   3     sdram_a[11]        LVCMOS33  8 mA   fast  none  none
R17   3     sdram_a[12]        LVCMOS33  8 mA   fast  none  none
R18   3     sdram_we_n         LVCMOS33  8 mA   fast  none  none
R20   3     sdram_a[1]         LVCMOS33  8 mA   fast  none  none
T16   3     sdram_a[8]         LVCMOS33  8 mA   fast  none  none
T17   3     sdram_ras_n        LVCMOS33  8 mA   fast  none  none         LRC_GPLL0C_IN
T18   3     sdram_ba[1]        LVCMOS33  8 mA   fast  none  none
T19   3     sdram_cas_n        LVCMOS33  8 mA   fast  none  none
T20   3     sdram_a[2]         LVCMOS33  8 mA   fast  none  none
U16   3     sdram_cs_n         LVCMOS33  8 mA   fast  none  none         LRC_GPLL0T_IN
U17   3     sdram_cke          LVCMOS33  8 mA   fast  none  none
U18   3     sdram_clk          LVCMOS33  8 mA   fast  none  none
U19   3     sdram_ba[0]        LVCMOS33  8 mA   fast  none  none
U20   3     sdram_a[3]         LVCMOS33  8 mA   fast  none  none
F1    6     link1_clk (N)      LVDS                         100 Ω board  PCLKC6_1
G1    6     link0_clk (N)      LVDS                         100 Ω board  PCLKC6_0
G2    6     link1_clk (P)      LVDS                         100 Ω board  PCLKT6_1
H1    6     sdram_dq[31]       LVCMOS33  8 mA   fast  up    none
H2    6     link0_clk (P)      LVDS                         100 Ω board  PCLKT6_0
J1    6     sdram_dq[30]       LVCMOS33  8 mA   fast  up    none
K2    6     sdram_dq[29]       LVCMOS33  8 mA   fast  up    none
K4    6     sdram_dq[25]       LVCMOS33  8 mA   fast  up    none
K5    6     sdram_dq[26]       LVCMOS33  8 mA   fast  up    none         VREF1_6
L1    6     sdram_dq[14]       LVCMOS33  8 mA   fast  up    none
L2    6     sdram_dq[19]       LVCMOS33  8 mA   fast  up    none
L3    6     sdram_dq[18]       LVCMOS33  8 mA   fast  up    none
L4    6     sdram_dq[27]       LVCMOS33  8 mA   fast  up    none
L5    6     sdram_dq[28]       LVCMOS33  8 mA   fast  up    none
M1    6     sdram_dq[13]       LVCMOS33  8 mA   fast  up    none
M3    6     sdram_dq[17]       LVCMOS33  8 mA   fast  up    none
M4    6     sdram_dq[20]       LVCMOS33  8 mA   fast  up    none
M5    6     sdram_dq[24]       LVCMOS33  8 mA   fast  up    none
N1    6     sdram_dq[15]       LVCMOS33  8 mA   fast  up    none
N2    6     sdram_dq[12]       LVCMOS33  8 mA   fast  up    none
N3    6     sdram_dq[16]       LVCMOS33  8 mA   fast  up    none
N4    6     sdram_dq[22]       LVCMOS33  8 mA   fast  up    none
N5    6     sdram_dq[21]       LVCMOS33  8 mA   fast  up    none
P1    6     sdram_dq[8]        LVCMOS33  8 mA   fast  up    none
P2    6     sdram_dq[9]        LVCMOS33  8 mA   fast  up    none
P3    6     sdram_dq[10]       LVCMOS33  8 mA   fast  up    none         LLC_GPLL0T_IN
P4    6     sdram_dq[11]       LVCMOS33  8 mA   fast  up    none         LLC_GPLL0C_IN
P5    6     sdram_dq[23]       LVCMOS33  8 mA   fast  up    none
A2    7     link0_data[6] (P)  LVDS                         100 Ω board
A3    7     link1_data[5] (P)  LVDS                         100 Ω board
A4    7     link1_data[6] (P)  LVDS                         100 Ω board  ULC_GPLL0T_IN
A5    7     link1_data[6] (N)  LVDS                         100 Ω board  ULC_GPLL0C_IN
B1    7     link0_data[6] (N)  LVDS                         100 Ω board
B2    7     link0_data[7] (P)  LVDS                         100 Ω board  VREF1_7
B3    7     link1_data[5] (N)  LVDS                         100 Ω board
B4    7     link1_data[4] (N)  LVDS                         100 Ω board
B5    7     link1_data[7] (P)  LVDS                         100 Ω board
C1    7     link0_data[4] (P)  LVDS                         100 Ω board
C2    7     link0_data[7] (N)  LVDS                         100 Ω board
C3    7     link1_data[3] (P)  LVDS                         100 Ω board
C4    7     link1_data[4] (P)  LVDS                         100 Ω board
C5    7     link1_data[7] (N)  LVDS                         100 Ω board
D1    7     link0_data[4] (N)  LVDS                         100 Ω board
D2    7     link0_data[5] (P)  LVDS                         100 Ω board
D3    7     link1_data[3] (N)  LVDS                         100 Ω board
D5    7     link1_data[2] (N)  LVDS                         100 Ω board
E1    7     link0_data[5] (N)  LVDS                         100 Ω board
E2    7     link0_data[1] (N)  LVDS                         100 Ω board  PCLKC7_0
E3    7     link1_data[0] (N)  LVDS                         100 Ω board
E4    7     link1_data[2] (P)  LVDS                         100 Ω board
E5    7     link1_data[1] (P)  LVDS                         100 Ω board
F2    7     link0_data[1] (P)  LVDS                         100 Ω board  PCLKT7_0
F3    7     link0_data[0] (N)  LVDS                         100 Ω board  PCLKC7_1
F4    7     link1_data[0] (P)  LVDS                         100 Ω board
F5    7     link1_data[1] (N)  LVDS                         100 Ω board
G3    7     link0_data[0] (P)  LVDS                         100 Ω board  PCLKT7_1
G5    7     link0_data[2] (N)  LVDS                         100 Ω board
H3    7     link0_data[3] (N)  LVDS                         100 Ω board
H4    7     link0_data[2] (P)  LVDS                         100 Ω board  GR_PCLK7_1
H5    7     link0_data[3] (P)  LVDS                         100 Ω board  GR_PCLK7_0
R1    8     sdram_dq[0]        LVCMOS33  8 mA   fast  up    none         D7/IO7
R2    8     flash_cs_n         LVCMOS33  8 mA   fast  up    none         HOLDN/DI/BUSY/CSSPIN/CEN
R3    8     sdram_dq[6]        LVCMOS33  8 mA   fast  up    none         DOUT/CSON
T1    8     sdram_dq[1]        LVCMOS33  8 mA   fast  up    none         D6/IO6
T2    8     sdram_dq[4]        LVCMOS33  8 mA   fast  up    none         SN/CSN
T3    8     sdram_dq[7]        LVCMOS33  8 mA   fast  up    none         WRITEN
U1    8     sdram_dq[2]        LVCMOS33  8 mA   fast  up    none         D5/MISO2/IO5
U2    8     sdram_dq[5]        LVCMOS33  8 mA   fast  up    none         CS1N
V1    8     sdram_dq[3]        LVCMOS33  8 mA   fast  up    none         D4/MOSI2/IO4
V2    8     flash_io[1]        LVCMOS33  8 mA   fast  up    none         D1/MISO/IO1
W1    8     flash_io[3]        LVCMOS33  8 mA   fast  up    none         D3/IO3
W2    8     flash_io[0]        LVCMOS33  8 mA   fast  up    none         D0/MOSI/IO0
Y2    8     flash_io[2]        LVCMOS33  8 mA   fast  up    none         D2/IO2
====  ====  =================  ========  =====  ====  ====  ===========  ========================

The 47 free balls:

====  ====  =============
Ball  Bank  Ball function
====  ====  =============
A8    0
A9    0     GR_PCLK0_1
A10   0     PCLKT0_1
A11   0     PCLKC0_1
B6    0     ULC_GPLL1C_IN
B8    0
B10   0     GR_PCLK0_0
B11   0     PCLKT0_0
C6    0
C7    0
C8    0
C11   0     PCLKC0_0
D6    0
D7    0
D8    0
E6    0
E7    0
E8    0
A12   1
A13   1
A14   1
A15   1
B12   1     PCLKT1_0
B13   1
B20   1     URC_GPLL1C_IN
C12   1     PCLKC1_0
C13   1
C14   1
D11   1     PCLKT1_1
D12   1     GR_PCLK1_0
D13   1
D14   1
E11   1     PCLKC1_1
E12   1     GR_PCLK1_1
E13   1
E14   1
C18   2     URC_GPLL0T_IN
D17   2     URC_GPLL0C_IN
L16   3     GR_PCLK3_0
L17   3
L18   3     GR_PCLK3_1
M18   3
J3    6     GR_PCLK6_1
J4    6     GR_PCLK6_0
J5    6
K1    6
K3    6
====  ====  =============
