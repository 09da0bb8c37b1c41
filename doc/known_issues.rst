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
   * - the Murphi message model with both directions in one run
     - passes five minutes (3.6 million states), so each direction is checked alone;
       read and write events touch disjoint state
   * - SDRAM model figures other than tCK, tAC and the refresh count, and every flash
       model figure (busy times, output valid time)
     - typed as the usual values of such parts and marked assumed; the SDRAM's own AC
       table and a flash data sheet were not at hand
   * - SDRAM tRAS maximum of 100 µs and the 64 ms refresh window at full size
     - the model testbench checks both rules at scaled limits (5 µs, 8 refreshes in
       50 µs); no run lasts long enough to reach the real ones
   * - flash SCK rate and chip select timing
     - the flash model does not check them, and in the RTL simulation the flash clock
       comes straight from the master's register, without the ``USRMCLK`` path to CCLK
   * - flash busy times at the top level
     - ``tb_pod`` runs the flash model's busy times at a hundredth (erase 450 µs,
       program 4 µs), so the host's polling over a 45 ms erase is not run

Failing tests
-------------

.. list-table::
   :header-rows: 1

   * - Test
     - Reason
   * - top-level ``trigger_live``
     - a trigger raised while traffic flows is stamped 3 cycles early; the
       specification allows 2 to 5 cycles early at 10 MHz, but the test and the model
       expect the exact cycle. ``trigger_window`` checks the stamp against the window
       and passes
   * - top-level ``restart_count``
     - the restarted port relocks only after the first breakpoint has stopped the
       prototype, so no record reaches the sequencer to be held out; the test is too
       short for the outage it makes. A port is checked for admission only once all
       512 ID pairs are synchronized, about 4,096 cycles at 10 MHz. ``restart_hold``
       holds the prototype after each lock and passes
   * - ``flash_program`` on the netlist (``make -C tb/top netlist-flash``)
     - every flash read returns 0 (``FAIL: JEDEC ID, FLASH_DATA reads 00000000,
       expected 1640efff``), so the busy polls end at once and the READ after the
       erase reaches the flash while it is busy (``FLASH violation ... busy``); 21
       passed, 8 failed. The netlist ties ``miso`` to x (design weaknesses, flash
       MISO). The same test passes on the RTL in Verilator and in Icarus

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
       drives the flash's MISO pin. Found by reading the netlist, and seen since in
       ``flash_program`` on the netlist (failing tests). A ``BB`` cell with its output disabled on ``flash_io[1]`` and on each
       ``sdram_dq`` bit, as the USB data pins have, passed lint and the host unit
       testbench but made synthesis stop in abc9 ("Visited AIG node more than once"),
       so it was taken out again and the cause is still open
   * - stop times of the netlist run
     - 4.7 ns and 3.3 ns shorter than the RTL's on ``link_events`` and
       ``saturate_stalls``; the cause was not found
   * - the DP16KD simulation model
     - written from the memory usage guide as remembered, not as read; a port in
       reset does not write, and the narrow widths' bit layout is our choice. The
       netlist uses neither narrow nor mixed widths
   * - the RTL run from an all-zero start
     - with every register starting at zero the host bridge never answers and
       ``WR#`` falls while ``OE#`` is low from 25 ns; the netlist from zero passes.
       Not looked into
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
   * - a model violation under Verilator
     - Verilator exits with 0 even when a model's final block calls ``$fatal``, so only
       Icarus turns a model violation into a failing exit status. ``tb_trace``,
       ``tb_host`` and ``tb_pod`` add the models' ``errors`` outputs to their own
       results
   * - pull-ups in Verilator
     - Verilator drops a ``pullup`` on a net that the RTL also drives with ``'z``, and
       the net reads 0. A pull-strength or weak continuous assignment reads 0 too, or
       is not supported on a bit select. Both ``tb_host`` and ``tb_pod`` therefore drive
       ``flash_io[1]`` with the flash's output, or 1 while it floats. With a
       ``pullup`` instead, ``flash_program`` fails on the JEDEC ID (``1640ef00``)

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
     - cannot be caused from the pins (PLL0 also resets the core); needs a unit test.
       The controller does not refresh during its 200 µs power-up wait, so the SDRAM
       model will report ``tREFI`` in such a test although the ring is discarded then;
       the test must expect it or set ``T_REFI`` to 0
   * - runs that end in a failure add no line coverage
     - a Verilator run that ends in ``$fatal`` writes no coverage file, so the 8
       wrong-expectation runs, ``flash_program_no_enable``, ``negative``,
       ``restart_count`` and ``trigger_live`` do not count towards the line coverage.
       The 96.2 % figure predates the flash tests
   * - the 90 % line bar is weak
     - Verilator puts its line points per block, and ``reorder`` alone reaches
       92.5 %; Verilator 5.046 also never marks ``case`` arms that end in ``return``
       inside a function (most of the 24 unhit lines of ``regbank.sv``)
   * - flash access during traffic
     - ``flash_program`` runs with the links idle and the prototype not started
   * - queue tests on the netlist
     - the queue fills are read through probes of the RTL build, so the R6 and R7
       tests cannot run on the synthesized netlist; Verilator's netlist run is
       two-state and has no delays
