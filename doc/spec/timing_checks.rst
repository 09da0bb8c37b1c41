Crossing and hold checks
========================

nextpnr-ecp5 0.11 reports setup only, as a maximum frequency per clock. It ignores
false paths, times no path between unrelated clocks and reports no hold. Two
scripts fill the gap after place and route. ``flow/cdc_check.py`` finds every clock
crossing in the synthesized netlist, sorts it into an accepted scheme or a fault,
and bounds the synchronized and static ones in the routed delays. ``flow/hold_check.py``
checks hold on every register-to-register path inside one clock from the SDF that
nextpnr writes.

Clock-crossing check
--------------------

The check reads the yosys netlist that went into place and route. Each register's
clock is traced back through ``DCCA``, ``ECLKSYNCB`` and edge clock buffers to its
source: a PLL output, a ``CLKDIVF`` or an input ball. Every source is a clock of its
own, so ``eclk_N`` appears under the name of its ball (``link0_clk``) and ``sclk_N``
under its divider output (``g_port[0].u_link.sclk``).

A register input is captured by its own clock. For a ``TRELLIS_FF`` these are
``DI``, ``CE`` and a synchronous ``LSR``, and an asynchronous ``LSR`` is checked as a
reset. ``DP16KD`` and ``TRELLIS_DPR16X4`` write pins belong to the write clock and
``DP16KD`` read pins to the read clock. In 36-bit mode port A writes all the data
pins and port B reads them. The ``SCLK`` pins of the gearing cells and the control
pins of ``CLKDIVF`` and ``ECLKSYNCB`` are captured the same way.

From each captured pin we walk back through LUTs, carry cells and muxes, never
through a register, to the registers, RAM contents, balls and PLL lock outputs that
feed it. A LUT input that its truth table ignores is not followed. A
``TRELLIS_DPR16X4`` output stands for its contents, which belong to the write clock,
and the walk goes on through its read address. When something of another clock
turns up, the capture is sorted as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Accepted when
   * - two-flop synchronizer
     - the only source from the other clock is one register or ball, and the
       capturing flop's only load is the ``DI`` of a flop in its own clock
   * - Gray pointer bus
     - two or more such synchronizers share the base name of their launch bus, and
       that name is declared ``gray`` in ``flow/cdc_waivers.txt``
   * - dual-clock RAM read
     - everything from the other clock is RAM contents, so the read address and
       enables come from the reading clock
   * - static control
     - every source from the other clock reaches the capture through a net named
       in a ``static`` line of ``flow/cdc_waivers.txt``
   * - reset synchronizer
     - an asynchronous reset from elsewhere lands on a flop that loads a constant or
       the previous flop of the same reset chain
   * - synchronous input
     - the ball is declared against this clock in an ``input`` line
   * - fixed phase, one PLL
     - every source from the other clock is a register named in a ``phase`` line,
       and both clocks are outputs of one PLL with one divider

Anything else fails: an unsynchronized crossing, a bus through separate
synchronizers that is not declared Gray, or a reset released without a
synchronizer, and a ``phase`` crossing between clocks that are not outputs of one
PLL with one divider. Bits that synthesis merged with another register still join their
bus, because a Gray pointer's top bit is often the binary counter's. The Gray property itself is not proved, so
a ``gray`` line is a promise made by the FIFO design.

The waiver file holds one crossing per line. Only ``*`` and ``?`` are wildcards, so
``g_port[*]`` matches every port.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``static <net> [edges=N] <reason>``
     - the named net is held still whenever the other clock samples it, and its
       routed path must fit in ``N`` capture periods (one without the field)
   * - ``gray <bus> <reason>``
     - the named launch bus changes in one bit at a time
   * - ``input <ball> <clock> <reason>``
     - the ball is sampled by that clock and timed by its interface budget
   * - ``phase <net> <reason>``
     - the named register launches into another output of its PLL, a fixed phase
       away, without a synchronizer

A waiver needs the net to keep its name through synthesis. yosys drops the names
of some registers, and a crossing through them then fails until the RTL keeps the
name, for example with a ``keep`` attribute on the port that carries it. Lines that
match nothing are listed in the report.

Routed bounds
~~~~~~~~~~~~~

For every two-flop synchronizer, Gray bit and reset synchronizer launched by a
register, the check takes the launch clock-to-out plus the longest routed path to
the first capture flop from the SDF, maximum figures throughout. That delay must not
exceed the capture clock's period, so the first flop always has a full cycle to
settle. For a Gray bus the skew is the latest bit arrival minus the earliest
(maximum against minimum figures), and it must not exceed the period of the faster
of the two clocks, so the reading side never sees two bits of one change in
different cycles. Periods come from the constraints in nextpnr's JSON report.

A fixed-phase crossing gets no full period. Its window runs from the launch edge to
the next capture edge, worked from the two outputs' ``CPHASE`` and ``FPHASE`` and
the capture output's ``FREQUENCY_PIN`` attribute in the synthesized netlist, and the
routed path must fit in it. For ``clk_dq7`` into ``clk_sdram`` that is 43 eighths of
the 1.333 ns VCO period, 7.167 ns. The window leaves out the capture flop's setup
and the skew between the two clock trees, and the check does not look at clock wires,
so it relies on both clocks being on global nets (``make dq7-margin`` checks that for
DQ7's flops).

For example, the record FIFO's write pointer runs from ``sclk_N`` (125 MHz) into
``clk_core`` (75 MHz). Each first stage may take up to 13.33 ns and the four bits may
skew by up to 8 ns.

A static crossing is bounded from each launching register to its capture pins: the
data, clock enable and synchronous ``LSR`` pins, or the reset pin when the crossing is
an asynchronous reset, with the ``IDDRX2F`` reset found on the ``LSR`` of the I/O cell
that nextpnr names after the ball. The limit is one capture period, or ``N`` periods
for a waiver line with ``edges=N``. ``N`` must be the number of capture edges that the
guarding handshake lets pass between the launch and the earliest load, counting the
handshake synchronizer's first stage as catching the toggle on the first capture edge
after the launch (Clocks and resets, Clock crossings). The value applies to every
capture through the named net. nextpnr does not time the edge clocks, so the period at
``ECLKSYNCB`` and ``CLKDIVF`` is the constraint of the divided clock over the
``CLKDIVF`` ratio (4 ns for a 125 MHz ``sclk_N``). A static crossing from a ball or a
PLL lock output has no launching register, and the report lists it by name under Not
checked. A launch or capture register without a routed path in the SDF stops the check
as an error, and a bad ``edges=`` field is refused with its line number. The results
are in the report's Routed static crossings table, and a path over its limit is a
fault.

Hold check
----------

The hold check reads the SDF only. Pins are nodes, and ``INTERCONNECT`` entries
and combinational ``IOPATH`` entries are edges. An ``IOPATH`` that starts at a pin
used as the clock of a timing check of the same cell type is a clock-to-out arc and
starts a path. For every clock source and edge we search for the earliest arrival at
every pin:

* arrival = launch clock arrival + clock-to-out + shortest path, all minimum figures
* required = capture clock arrival (maximum) + hold (maximum of the rise and fall figures)
* slack = arrival - required

Clock arrival is traced from the clock pin back through the clock buffers to the
source. The part shared by launch and capture, up to the pin that drives the clock
net, cancels, so a slow ``TRELLIS_IO`` to ``DCCA`` wire costs no pessimism. The report
gives the worst slack, the number of endpoints and of violations per clock, and the
worst path. Any violation fails the check.

The check fails, rather than passes, when the SDF has no ``TIMESCALE``, no
``INTERCONNECT``, no ``IOPATH`` or no hold figures, when its parentheses do not
balance, when it uses ``INCREMENT`` delays or an entry the reader does not know, and
when a clock pin has no driver or passes a cell with more than one input.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Treatment
   * - global clock network
     - nextpnr writes zero delay on global clock wires, so launch and capture see no
       skew on ``DCCA`` clocks; the real spine skew is not in the SDF and not checked
   * - ``IOLOGIC`` registers (``IDDRX2F``, ``ODDRX1F``, I/O flip-flops)
     - nextpnr writes placeholders (500 ps clock-to-out, 100 ps setup, 0 hold), so
       their checks and the fabric endpoints they feed are listed as unchecked. Their
       timing at the balls is in External interface timing
   * - ``eclk_N`` paths into ``IDDRX2F``
     - not in the SDF at all; External interface timing, Links, budgets them
   * - paths between clocks
     - left to the crossing check
   * - half-cycle paths between rising and falling edges of one clock
     - listed as unchecked
   * - slice flip-flop hold figures
     - taken as nextpnr writes them from the ECP5 timing data (for ``DI``, 0 setup
       and 213 to 232 ps hold); should the data have the two swapped, our hold
       figure is the pessimistic one

Running them
------------

Both checks take the latest place and route of ``SEED`` (``build/pnr-seed$(SEED)/latest``)
and the latest synthesis. Place and route must write ``routed.sdf`` into that folder
(``nextpnr-ecp5 --sdf``). The targets live in ``flow/checks.mk``.

.. code-block:: sh

   make cdc SEED=1
   make hold SEED=1

Each writes a markdown report (``cdc.md``, ``hold.md``) into the stage folder and
prints it. The exit code is 0 on a pass, 1 on a fault and 2 when the check cannot
run: a missing or unreadable input, a missing section, an unknown cell type, a
routed netlist whose flip-flops differ from the synthesized one, or a crash. The
checks do not start place and route themselves.

``tests/model/test_cdc.py`` synthesizes ``tests/cases/cdc/crossings.sv``, which has
one crossing of each accepted kind, and routes it. It must pass as is and fail with
an unsynchronized bit (``UNSYNCED``), with a binary pointer (``BINARY_POINTER``),
without its static waiver, with a clock too fast for its first stages or its Gray
skew, and on bad inputs. ``tests/model/test_hold.py`` runs the hold check on the
hand-written SDF files in ``tests/cases/hold``, one of them with a 482 ps violation,
on incomplete ones that must fail, and on the routed test design.
