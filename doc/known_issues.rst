Known issues
============

This is the one list of misses, failing tests, unchecked items and unbuilt parts.
Each entry gives its reason. An entry leaves the list only when the run or test that
closes it has landed.

Requirements not met
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - SDRAM on the bottom edge
     - CABGA381 bonds no bank 4 or 5, so the bottom edge has only bank 8, with 8 free
       balls after the flash against 57 SDRAM signals. The SDRAM takes bank 8 and the
       lower banks 6 and 3 (pin plan).
   * - each link's forwarded clock on a PCLKT ball of its own bank
     - nextpnr-ecp5 gives every bank its lowest free edge clock, so with one link per
       bank both links of a side ask for the same divider and packing fails. Both links
       of a side put their data in one bank and their clocks on the PCLKT balls of the
       other bank of that side; the two links still use edge clocks 0 and 1 (pin plan).
   * - exact prototype cycle of a breakpoint whose last source is a trigger input
     - no design on these pins can name it. The trigger pins are asynchronous to the
       prototype and the pod has no prototype clock pin, so it learns where a cycle
       ends only from that cycle's record, a time ``L`` later. Budgets, Stop latency,
       bounds the transmitter's share of ``L`` at 250 ns (assumed) and the 12-word
       frame alone takes 96 ns (8 ns a word), which leaves 154 ns that the pod cannot
       see. Take a transmitter with 120 ns on a prototype whose edges come 100 ns later
       than those of a second prototype with a 220 ns transmitter. Both meet the
       budget, and both put the same words on the link pins at the same times, but at
       10 MHz an edge on ``trig_in`` at a given time lies one cycle later for the
       second. The pod sees identical pins and must give both the same cycle, so it is
       wrong for one of them, whatever the edge's time. At slower clocks an edge is
       ambiguous when it falls within 154 ns before a prototype edge, and with a known
       transmitter still within one sampling period of it. What Sequencer and stop
       promises instead is a stamp that is never late and, at 10 MHz, 2 to 5 cycles
       early (``L`` from 150 to 370 ns), and the exact cycle through the prototype
       trigger bit of the record (source bit 35)

Not built
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - history, latency statistics and histograms, capture end
     - built and tested alone against the reference model (unit testbench, 22 cases)
       and timed alone; not yet in the top level, so block spaces 1 to 8 read as zero
   * - trace filter, token budget, merge, SDRAM controller
     - built and tested alone against the model's trace records (unit testbench with
       an SDRAM model); not yet in the top level, so the SDRAM pins are held deselected
       and block space 9 reads as zero
   * - trace unit timing out of context
     - ``clk_sdram`` 129 to 136 MHz against the 166 MHz unit target (125 MHz working
       clock met on the real balls), ``clk_core`` 95.8 MHz on one of three seeds
   * - trace unit size
     - 14,527 LUT sites and 16 block RAMs against the plan's 3,500 and 8; about 5,400
       LUT sites are range comparators that repeat the matchers', which a range-hit
       vector from the port core would remove

Unchecked or assumed
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - edge clock paths into ``IDDRX2F`` and lane skew along a bank
     - nextpnr does not time them; the input delay mode and the ``IDDRX2F`` bit order
       and slip follow the device documentation as recalled, not as measured
   * - link start-up sequence wait counts (8 core cycles a step)
     - chosen by us; the technical note's own counts were not read
   * - FT232H timing figures, and TXE# high for at least two clocks once high
     - typed without the data sheet at hand and marked assumed; the input hold margin
       is 0 ns on those assumptions
   * - SDRAM drive strength (8 mA) and board termination of the LVDS pairs (100 Ω at
       the balls)
     - assumptions for the board team
   * - Gray property of pointer buses, clock tree skew, I/O cell registers
     - the crossing check takes the Gray property from its waiver list, nextpnr's SDF
       has no clock tree delay, and I/O registers have placeholder timing
   * - receiver forwarding order while resynchronizing (balance first, each pair
       once), the 4-frame lock count and the 16-word slip rule
     - implemented; no directed test yet
   * - reorder distance above 32,767
     - sequence numbers are 16 bits, so such a distance is not defined
   * - timing of the sequencer's flush rule (commit 97e2769)
     - synthesized (20 more LUT4 and 12 more flip-flops) and run on the netlist, not
       placed and routed. The last timing figures are full run 6, on the netlist of
       79d790e. The rule adds one input to each port's admission registers, off the
       release decision path
   * - the Murphi message model with both directions in one run
     - passes five minutes (3.6 million states), so each direction is checked alone;
       read and write events touch disjoint state

Failing tests
-------------

.. list-table::
   :header-rows: 1

   * - Test
     - Reason
   * - top-level ``trigger_live``
     - the test and the model expect the exact cycle of a trigger raised 30 ns into
       its cycle while traffic flows, which no design on these pins can give (see
       Requirements not met). The pod stamps it 3 cycles early. The newest record
       visible is that of the fastest port, port 0, whose records become visible
       about 170 ns after their cycle ends in this testbench, so the stamp is
       1 + ceil((170 - 30) / 100) = 3 cycles early, inside the 2 to 5 of Sequencer
       and stop. ``trigger_window`` checks the stamp against that window and passes.
       The test stays in the list as a miss of the requirement

Design weaknesses
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - WRAP bursts of other than 2, 4, 8 or 16 beats
     - illegal AXI, but the port core wraps any power of two while the reference model
       and the Matchers page rebuild them as INCR, so beat addresses of 32 to 256-beat
       WRAP bursts differ from the model. Found by reading, not by a test
   * - W beat addresses in two corner cases
     - a placeholder's W beat leaves the port core with address 0, where the model
       gives the burst address, and a W beat of a write whose B came first takes its
       ID and address from the pool entry, which a later write may own by then. No
       test reaches either case (every unit case synchronizes all IDs before the
       resume point); history and trace records would differ from the model there
   * - flash MISO and SDRAM data pins in the netlist
     - the RTL drives ``'z`` onto ``flash_io[1]`` and ``sdram_dq`` without an I/O
       buffer, so synthesis turns them into outputs, ties ``miso`` to x and the pod
       drives the flash's MISO pin. Found by reading the netlist; no test would catch
       it today. A ``BB`` cell with its output disabled on ``flash_io[1]`` and on each
       ``sdram_dq`` bit, as the USB data pins have, passed lint and the host unit
       testbench but made synthesis stop in abc9 ("Visited AIG node more than once"),
       so it was taken out again and the cause is still open
   * - the DP16KD simulation model
     - written from the memory usage guide as remembered, not as read; a port in
       reset does not write, and the narrow widths' bit layout is our choice. The
       netlist uses neither narrow nor mixed widths
   * - RTL runs from start values other than those of seed 1
     - an asynchronous reset that is low from time 0 gives Verilator no edge, so in the
       RTL run a register keeps its random start value until the first edge of its
       clock, and for good if that clock does not run before the reset rises.
       Configuration and the netlist run give every register its reset value at once.
       ``link_events`` passes on seed 1 only of seeds 1 to 5. The USB strobes are random
       until the USB PLL locks, so on seeds 2 and 3 the FT232H model reports ``WR#`` low
       while ``OE#`` is low, or ``RD#`` low without ``OE#``, from 25 ns and the host
       bridge stops answering, and seed 4 loses three commands. On seed 5 a trigger
       output register falls from a random 1 to its start value at time 0, which the
       testbench counts as a pulse. From an all-zero start the host bridge never answers
       either. In the RTL run the beat counters of the link clock monitors and their
       reset synchronizers keep their random start values, because no ``sclk`` edge
       comes before ``por_n`` rises, and this moved a relock's divider phase and two
       stops of ``link_events`` by one core cycle against the netlist (run record Smoke
       test on the synthesized netlist, Stop times of the netlist run). Every test of
       the list runs on seed 1. In hardware the registers start from configuration, so
       we see no fault in the device, but the RTL does not state the start values it
       relies on. Start values on the reset synchronizers and on the USB output
       registers, as the stop and trigger pins have, would remove it; the RTL is
       unchanged
   * - ``SEQUENCER_DROPS`` counts more than Interface says
     - Interface, Registers, describes it as sequencer log entries dropped because
       the log queue was full. The sequencer also adds port summaries dropped at a
       full port queue, trigger edges dropped at a full trigger queue, and a
       breakpoint that finds the previous one still pending. Found by reading while
       tracing ``restart_live``, where the counter reached 659 before the flush rule.
       Neither the register nor its description was changed
   * - timing on a second seed
     - full run 6 meets every clock on seed 2 (``clk_core`` 76.4 MHz against 75,
       link clocks 146 to 167 MHz against 125); on seeds 1 and 3 router2 did not
       converge (overused wires rising after 54 and 215 iterations). A release needs
       the committed seed and one of three others. The worst path is the sequencer's
       release decision in the middle columns, with 2 % margin
   * - CI time
     - ``.ci/run`` took 29 minutes in a clean clone with an empty HOME (commit c0b1a18)
       against an aim of 20. The checks run side by side, so the time is that of the
       longest chain: synthesis (10 minutes on the loaded machine) and place and route
       of the whole image on seed 2 (about 19 minutes)
   * - router2 convergence
     - router1 does not converge on the whole image at all, and router2 converges on
       some seeds only (full runs 5 and 6)

Missing tests
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - trace and history runs with skew between ports (R5) and a port lagging by
       300 ns (R8)
     - scenarios not generated yet
   * - the record FIFO at its cap of 6 within the specification's rates (R6)
     - at 10 MHz a record takes 7.2 core cycles on the link and the port takes it in
       5, so only a W replay builds a backlog (4 entries at most seen). The test that
       reaches the cap (``queues_cap``) drives the links at three times their rate
   * - the sequencer's queue bound of 11
     - the queues held 8 at most with a silent port: a summary enters its queue about
       38 core cycles after its stamp and leaves at the 72-cycle deadline
   * - SDRAM clock domain reset alone
     - cannot be caused from the pins (PLL0 also resets the core); needs a unit test
   * - runs that end in a failure add no line coverage
     - a Verilator run that ends in ``$fatal`` writes no coverage file, so the
       wrong-expectation runs, ``negative`` and ``trigger_live`` do not count. The
       96.2 % comes from the coverage run on 00e81c7, in which ``restart_count``
       failed and did not count either; coverage has not been run since
   * - the 90 % line bar is weak
     - Verilator puts its line points per block, and ``reorder`` alone reaches
       92.5 %; Verilator 5.046 also never marks ``case`` arms that end in ``return``
       inside a function (most of the 24 unhit lines of ``regbank.sv``)
   * - flash reads and writes at the top level
     - no test drives a SPI transfer to a flash model, so ``flash_spi.sv`` has 47.7 %
       of its lines covered
   * - an access in the first core cycle after a reset
     - the testbench cannot aim one from the pins. It queues a command during the
       core and USB resets and checks the answer, and the first record after each
       relock is compared as part of its scenario
   * - queue tests on the netlist
     - the queue fills are read through probes of the RTL build, so the R6 and R7
       tests cannot run on the synthesized netlist; Verilator's netlist run is
       two-state and has no delays
