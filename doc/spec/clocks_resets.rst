Clocks and resets
=================

The pod runs twelve clocks. The board gives the 25 MHz reference and the FT232H's
60 MHz CLKOUT; each link brings its own forwarded clock. Everything else comes from
two PLLs.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``clk_ref``
     - 25 MHz
     - oscillator on ball A6 (``ULC_GPLL1T_IN``, bank 0)
     - PLL0 input, power-on reset counter
   * - ``clk_core``
     - 75 MHz
     - PLL0 ``CLKOP``, VCO 750 MHz divided by 10
     - record FIFO read sides, port cores, matchers, sequencer, history, latency,
       trace filter and merge, register bank
   * - ``clk_sdram``
     - 125 MHz
     - PLL0 ``CLKOS``, VCO divided by 6
     - SDRAM controller
   * - ``clk_sdram_pin``
     - 125 MHz, shifted
     - PLL0 ``CLKOS2``, VCO divided by 6 with a phase shift
     - SDRAM clock ball through an ``ODDRX1F``
   * - ``clk_dq7``
     - 125 MHz, 0.833 ns behind ``clk_sdram``
     - PLL0 ``CLKOS3``, VCO divided by 6 with a phase shift
     - DQ7's read capture flop only
   * - ``clk_usb``
     - 60 MHz
     - FT232H CLKOUT on ball A19 (``URC_GPLL1T_IN``, bank 1), PLL1 in zero-delay mode
     - USB FIFO interface, packet framing
   * - ``eclk_N``
     - 250 MHz
     - link ``N`` forwarded clock through ``ECLKSYNCB``
     - ``IDDRX2F`` of link ``N`` only
   * - ``sclk_N``
     - 125 MHz
     - ``CLKDIVF`` divide by 2 of ``eclk_N``
     - link ``N`` front end and the write side of its record FIFO

The PLL0 feedback is taken from ``CLKOP``, so ``clk_core`` is the reference for the
SDRAM phase. The SDRAM pin clock phase is set in the SDRAM timing budget.

Each PLL0 output is placed by its divider and its phase, counted in VCO periods
(``CPHASE``) and eighths of one (``FPHASE``). The VCO runs at 750 MHz (1.333 ns).
``CLKOP`` and ``CLKOS`` both have ``CPHASE`` 5, so a ``clk_core`` edge and a
``clk_sdram`` edge coincide every 40 ns (three core cycles, five SDRAM cycles). The
other SDRAM outputs are set against ``CLKOS``:

.. list-table:: PLL0 output settings
   :header-rows: 1

   * - Output
     - Clock
     - ``DIV``
     - ``CPHASE``
     - ``FPHASE``
     - Behind ``clk_sdram``
   * - ``CLKOS``
     - ``clk_sdram``
     - 6
     - 5
     - 0
     - 0
   * - ``CLKOS2``
     - ``clk_sdram_pin``
     - 6
     - 8
     - 0
     - 3 VCO periods, 4.0 ns (180 degrees)
   * - ``CLKOS3``
     - ``clk_dq7``
     - 6
     - 5
     - 5
     - 5/8 VCO period, 0.833 ns (37.5 degrees)

nextpnr takes each output's frequency from the ``FREQUENCY_PIN_*`` attributes of
the PLL instance in ``rtl/top/clocks.sv`` and constrains ``clk_dq7`` at 125 MHz as it
does the others. It does not model the phase, so it leaves the one path from
``clk_dq7`` into ``clk_sdram`` untimed, and ``make cdc`` bounds it instead (Clock
crossings, below). The PLL simulation model (``sim/ecp5/EHXPLLL.v``) places every
output edge at its ``CPHASE`` and ``FPHASE`` against the feedback output, so the
top-level testbench sees ``clk_dq7`` 0.833 ns after ``clk_sdram``.

Reset domains
-------------

Every domain has its own reset, asserted asynchronously and released synchronously
to its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Domain
   * - ``por``
     - power-on counter on ``clk_ref`` (1,024 cycles after configuration)
     - stop latch only
   * - ``rst_core``
     - ``por``, PLL0 unlocked
     - ``clk_core``
   * - ``rst_sdram``
     - ``por``, PLL0 unlocked
     - ``clk_sdram``
   * - ``rst_lanes``
     - ``rst_sdram``, two edges after the engine sees it
     - ``clk_sdram``, the SDRAM data lanes only
   * - ``rst_sdram_power``
     - ``por``
     - ``clk_sdram``, the SDRAM controller's bank state, refresh timer, state machine
       and command, address and CKE pins
   * - ``rst_usb``
     - ``por``, PLL1 unlocked
     - ``clk_usb``
   * - ``rst_link_N``
     - link manager ``N`` (in ``clk_core``), and ``rst_core``
     - ``sclk_N``
   * - ``rst_beat_N``
     - ``por``, PLL0 unlocked
     - ``sclk_N``, the link's beat counter only

``rst_core`` does not drive the core logic itself. Each port (its link manager,
settings, port core and hit collection), the sequencer side (sequencer, triggers, core
time) and the host side (register bank, global settings, log, flash) take a copy of it
from a register of their own. The copies release in the same core cycle, one cycle
after ``rst_core``, and each copy's net stays inside its unit's region of the die. A
single ``rst_core`` net spanning the die was the slowest
``clk_core`` path of the whole image (9.1 ns of routing in one hop). The beat counter
takes its reset synchronizer straight from ``por`` and PLL0 lock for the same reason.

``rst_sdram`` is not used as an asynchronous reset by the SDRAM controller. The
engine and the data lanes take it through two-flop synchronizers of their own, so
their registers, and the command, address, mask and data pins, change on ``clk_sdram``
edges only, and the SDRAM never sees a pin move inside its input hold time (Trace
design notes, SDRAM controller).

The data lanes sit by the DQ balls at the bottom left, far from the engine at the
right edge. Their reset leaves the controller's synchronizer two edges after the
engine's and passes one more synchronizer in the lanes (``rst_lanes``), which runs
active high. When the lanes took a copy of ``rst_sdram`` itself, the inverter that
their copies' active-high LSR pins need was merged by synthesis with the engine's
halt synchronizer input (``!rst_n``) into one LUT, which its 43 other loads in the
engine and the trace unit's ``clk_sdram`` side pulled to the right. That LUT's net to
the lanes' copies was the slowest ``clk_sdram`` path on seed 4 of the release 1.0 run
(5.16 ns of routing). ``rst_lanes`` is set while asserted, so synthesis cannot merge it
with ``rst_sdram``, and its flop drives the copies' LSR pins without a LUT. The engine
sends no WRITE or READ until its initialization ends, thousands of cycles after the
release, so the lanes' later release is never seen.

DQ7's capture flop on ``clk_dq7`` has no reset. Its value only reaches the read
buffer when the engine asks for a read word, so it needs none, and no reset has to
cross into ``clk_dq7``.

.. list-table:: What a reset of one domain alone does to the others
   :header-rows: 1

   * - Domain in reset
     - Effect on the other domains
   * - ``clk_core``
     - Every link is held in reset (its manager is reset), so no record FIFO accepts a
       record. Settings return to their reset values and the register bank reloads its
       mirror memory for 1,024 core cycles (13.7 µs) after the reset ends. The USB side
       stops reading the FT232H, so the host's bytes wait in the FT232H. A command cut
       by the reset can leave bytes that are parsed as a command, so after any reset the
       host purges the FT232H buffers, sends no-operation commands until ``0x84``
       returns, and writes its settings again. The trace
       FIFO to the SDRAM stops. Its read side sees the reset on the third ``clk_sdram``
       edge, and the SDRAM controller writes the records it has taken by then,
       finishes its current burst and keeps refreshing. The stop latch holds its
       state, so a stopped prototype stays stopped.
   * - ``clk_sdram``
     - The trace FIFO accepts no record while either side is in reset. The merge holds
       the records in the port FIFOs until the controller has initialized again, so the
       first record after the reset is the one the merge held, and only records that
       find a port FIFO full are counted as trace overflow with a gap record. Core,
       links and USB continue. The ring is emptied. The SDRAM keeps CKE high. The
       commands the controller decided before it saw the reset reach the SDRAM, and
       its bank side, which runs on ``rst_sdram_power``, then closes every bank and
       keeps refreshing through the reset. After the release it loads the mode register again (PRECHARGE ALL, eight
       auto refreshes, mode register) without the 200 µs power-up wait, which only
       follows power-on or a reset during that wait.
   * - ``clk_usb``
     - The USB pins are released, the command and response FIFOs are emptied and the
       parser waits for an opcode. An access already passed to the register bank
       completes and its answer is dropped. Everything else continues.
   * - ``sclk_N``
     - The port sees its link lost: records already in the FIFO are processed, then
       the port is flushed. Other ports lose nothing.

No side of a crossing accepts a transfer while the other side is in reset. Each
asynchronous FIFO holds its write side full and its read side empty until both of its
resets have been released, so the first transfer after a reset ends is accepted in the
first cycle in which both sides are out of reset. The trace and readout FIFOs
(``prefetch_fifo``) take a reset into their read side through a synchronizer, so the
read side may still pop records already written for up to three read clock edges after
either reset asserts (Trace design notes, Clock crossings).

Start values
------------

At the end of configuration every flip-flop holds its set or reset value (its
``REGSET`` setting), which is also how yosys's cell model starts it in the netlist run.
A register with an asynchronous reset therefore holds its reset value.
A register with a synchronous reset or none holds its start value where the RTL
declares one, and otherwise zero or its synchronous reset value, whichever synthesis
maps, so no logic may depend on it. Memories are not covered by this rule.

Every reset is low from the end of configuration, before either PLL has locked, so
each domain's clock first runs with its reset already asserted and no reset edge
comes before it. A simulator applies an asynchronous reset only at an edge of the
reset or of the clock, so in simulation a register keeps its random start value until
its clock's first edge. The RTL therefore declares a start value, equal to the reset
value, on every register that is seen before that edge:

.. list-table::
   :header-rows: 1

   * - Registers
     - Start value
     - Seen before their first clock edge by
   * - reset synchronizers and reset copies (``rst_core``, ``rst_sdram``,
       ``rst_usb``, ``rst_link_N``, ``rst_beat_N``, the unit copies and the
       synchronizers inside each asynchronous FIFO)
     - asserted
     - every register of their domain
   * - power-on counter
     - zero
     - the stop latch and every reset synchronizer
   * - link manager's ``eclk_stop``, ``divider_reset``, link reset, FIFO clear, hold
       and slip grant
     - the reset values (edge clock stopped, divider and link in reset)
     - ``ECLKSYNCB``, ``CLKDIVF`` and the ``sclk_N`` domain
   * - receiver's lock, loss, loss reason, last good cycle and slip request, record
       FIFO write pointer, beat counter
     - zero
     - ``clk_core``, which may leave reset before ``sclk_N`` runs
   * - level and toggle synchronizers
     - zero
     - the domain they feed
   * - ``clk_stop``, ``trig_out``
     - low
     - the prototype
   * - FT232H port registers
     - RD#, WR#, OE# high, data released
     - the FT232H
   * - flash chip select, SCK and MOSI registers
     - deselected (``flash_cs_n`` high), low, low
     - the flash

Every other register with a reset takes its reset value at its clock's first edge,
because its domain releases the reset only after two more edges of that clock, so no
logic and no pin sees it before then. The table comes from reading the reset tree and
the crossings, and no tool checks that it is complete.
Synthesis keeps each start value as the flip-flop's initial value, and for a register
with an asynchronous reset yosys accepts it only when it equals the reset value.
``make start-values`` checks every declared start value against its register's reset
value on the design before mapping, and fails on a register with an asynchronous reset
whose start value differs. It also compares each start value with ``REGSET`` of the
synthesized flip-flop of the same name.

Clock crossings
---------------

Every crossing below is checked by ``make cdc`` on the routed netlist and SDF, with
the first stage of each synchronizer, the skew of each Gray bus and the path of each
static crossing bounded by the routed delays. The ``clk_dq7`` crossing is declared in
``flow/cdc_waivers.txt`` as a fixed-phase crossing, and the check works its window
from the PLL settings in the netlist (43 eighths of a VCO period, 7.167 ns) and fails
if the two clocks are not outputs of one PLL with one divider or if the routed path is
longer than the window. The release run's figures (seed 2) are in the run record Clock
crossings of the release run: the longest first-stage path is 6.81 ns against 8.0 ns
(``por_n`` into a link clock's reset synchronizer) and the largest Gray bus skew 0.59
ns. That run predates the bound on static crossings; their routed figures are in the
release 2.2 record (section Clock crossings), where the longest is 2.518 ns against
4 ns (``eclk_stop`` into an edge clock sync, seed 3).

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``sclk_N``
     - ``clk_core``
     - record FIFO with Gray pointers; lock and loss as two-flop synchronized levels;
       overflow as a marker inside the FIFO; the loss record (last good cycle and
       reason) as static data, sampled in ``RUN`` two core edges after the loss
       level's first synchronizer stage
   * - ``clk_core``
     - ``sclk_N``
     - reset with synchronized release; alignment slip by toggle handshake; resync
       mode and hold as two-flop synchronized levels; the ``IDDRX2F`` reset
       (``divider_reset``) as a static control
   * - ``clk_core``
     - ``ECLKSYNCB``, ``CLKDIVF``
     - static controls, each level held for at least 8 core cycles by the start-up
       sequence and the loss handling
   * - ``clk_core``
     - ``clk_sdram``
     - trace FIFO with Gray pointers; the readout start word as static data under a
       toggle handshake; ``rst_core`` into the FIFO's read side through a two-flop
       synchronizer and two more flops
   * - ``clk_sdram``
     - ``clk_core``
     - readout FIFO with Gray pointers; ready and stopped as two-flop synchronized
       levels; the ring status snapshot as static data under a toggle handshake;
       ``rst_sdram`` into the FIFO's read side through a two-flop synchronizer and two
       more flops
   * - ``clk_dq7``
     - ``clk_sdram``
     - DQ7's read bit into the read buffer without a synchronizer, because both are
       PLL0 outputs at 125 MHz a fixed 0.833 ns apart; bounded by the 7.167 ns from a
       ``clk_dq7`` edge to the next ``clk_sdram`` edge
   * - ``sdram_dq[7]``
     - ``clk_dq7``
     - DQ7's ball, timed by the SDRAM read budget
   * - PLL0 lock
     - ``clk_sdram``
     - ``rst_sdram`` into the SDRAM engine (``halt``) and into the data lanes through
       two-flop synchronizers
   * - ``clk_usb``
     - ``clk_core``
     - command and response FIFOs with Gray pointers
   * - pins
     - ``clk_core``
     - trigger inputs and stop acknowledge through two-flop synchronizers
   * - ``flash_io[1]`` (MISO)
     - ``clk_core``
     - sampled without a synchronizer at a fixed point of the SCK period that the
       flash master makes, and timed by its MISO budget (host page)
   * - ``clk_core``
     - stop latch
     - the latch is clocked by ``clk_core`` and reset only by ``por``

Every Gray-coded pointer bus is bounded in the routed design: the skew between its
bits must stay under one period of the faster of its two clocks. The flow reports
these paths from the routed netlist, because nextpnr does not honour false paths.

A static crossing has no synchronizer of its own. Its bus is safe only if it settles
before the handshake that guards it lets the capture register load it, so the check
bounds the launch clock-to-out plus the longest routed path to the capture pins by a
whole number of capture periods. That number counts the capture edges from the launch
to the earliest load, taking the guarding synchronizer's first stage to catch the
toggle on the first capture edge after the launch. For example, the start word
(``request_word``) is launched on the core edge that toggles ``request_level``.
``request_sync``'s first stage may take the toggle on the next ``clk_sdram`` edge and
its second stage one edge later, and ``start_word`` loads on the edge after that, so
the word has two ``clk_sdram`` periods (16 ns). Where the handshake gives no more, the
limit is one capture period.

.. list-table:: Static crossings
   :header-rows: 1

   * - Net
     - Capture
     - Load after the first synchronizer stage
     - Limit
   * - ``request_word``
     - ``start_word`` in the SDRAM engine (``clk_sdram``)
     - two edges
     - 2 periods, 16 ns
   * - ``snap_sdram``
     - ``snap_core`` (``clk_core``)
     - two edges
     - 2 periods, 26.667 ns
   * - receiver ``loss_reason``
     - manager ``reason`` (``clk_core``)
     - two edges
     - 2 periods, 26.667 ns
   * - receiver ``last_good``, ``have_good``
     - manager ``loss_cycle``, ``loss_have_good`` (``clk_core``)
     - two edges, but the receiver may move them one ``sclk`` cycle after its loss
       level, which leaves 18.667 ns
     - 1 period, 13.333 ns
   * - ``eclk_stop``
     - ``ECLKSYNCB`` ``STOP`` (``linkN_clk``)
     - no handshake, each level lasts at least 8 core cycles
     - 1 period, 4 ns
   * - ``divider_reset``
     - ``CLKDIVF`` ``RST`` (``linkN_clk``), ``IDDRX2F`` reset (``sclk_N``)
     - no handshake, each level lasts at least 8 core cycles
     - 1 period, 4 ns and 8 ns

``eclk_stop`` also rises in ``RUN`` on a loss, when the link may still be running. By
then the receiver has latched its loss and commits nothing after the record it had
already passed, or the link clock has been still for 16 core cycles. ``divider_reset``
is set in ``RESTART`` and released on the same core edge as ``eclk_stop`` at its end,
so the divider can leave reset while the edge clock restarts. The link reset is
asserted from the first ``RESTART`` edge to the end of ``START_CLOCK``, and the divider
is reset again with the edge clock stopped before the link reset is released. The
reason for each static crossing is given on its line of ``flow/cdc_waivers.txt``.
