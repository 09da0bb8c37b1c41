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
   * - timing miss: ``clk_sdram`` on every seed, so the whole image does not meet
       every clock on the committed seed and one of three others
     - not met. The whole image routes on every seed since full run 18 (router1
       without the timing-driven cost, floorplan page, Routing). ``clk_sdram`` reached
       101.94, 99.03, 94.30 and 105.83 MHz on seeds 1 to 4 of full run 21 and 97.73
       MHz in CI's run of seed 2 on commit 1bc8caf, against 125 (best 111.26, run 20
       seed 4). The limits are the trace FIFO's read-valid flag, which still waits for
       the increment and compare of its read pointer after the pop, and the
       controller's own decisions, nine LUT levels from its state flops to its command
       registers (run 21 record). Earlier attempts: registered FIFO head flags, lane
       copies of the write decision, reset copies, readout and record slices, a pop
       flop by the FIFO (runs 14 to 21). Both limits are reworked since (prefetched
       FIFO head and full flag, decisions a cycle ahead, engine and data lanes apart),
       and the trace unit out of context reaches 181.36 to 197.86 MHz on three seeds
       (SDRAM out of context record), but the whole image has not been placed and
       routed with them and the engine and lanes have no floorplan region yet
   * - timing miss: ``clk_core`` on some seeds
     - met on every seed of full run 19 and on seeds 2 to 4 of full run 21 (80.67,
       78.27 and 84.07 MHz against 75), but 71.27 MHz on seed 1 of run 21 (a sequencer
       queue's not-empty flag to its write pointer enable) and 72.70 MHz in CI's run of
       seed 2 on commit 1bc8caf; the heap placer does not repeat a placement exactly,
       so the same seed can meet or miss it
   * - CI packs the image past a listed timing miss
     - ``make test`` places, routes and packs the committed seed with ``TIMING=listed``
       (part ``pack-ci``) and runs the hold and crossing checks on the routed image. A
       clock that misses its target is packed past only when a timing-miss row above
       names it, and both the part and the summary say so in capitals, never as a
       pass. ``make full`` never packs past a miss
   * - CI within its aim of 20 minutes
     - not met. ``.ci/run`` took 40 minutes 7 seconds on commit 1bc8caf, of which the
       place, route and pack of the image took 2,085 s; the other parts end within 13
       minutes (planted faults 685 s, side by side since commit 642dcce)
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

Units over their plan or unit target
------------------------------------

Every unit of the specification is in the image since commit b0775b8.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - trace unit timing out of context
     - met: ``clk_sdram`` 197.86, 188.86 and 181.36 MHz on seeds 1 to 3 against the
       166 MHz unit target, ``clk_core`` 112.28 to 116.13 MHz against 100 (SDRAM out of
       context record, next-state logic split). The SDRAM engine synthesized alone has
       no path of more than four LUT levels, but in the whole trace unit 15 of its
       flip-flop inputs are five or six levels deep, because ABC maps the netlist
       against the deepest path of any clock (the filters' token budget) and lets
       shorter cones grow up to it. Seeds 2 and 3 have such a cone as their critical
       path. ``clk_core`` reached 93.73 MHz on one seed of an earlier netlist in the
       filters' token budget
   * - trace unit size
     - 7,492 LUT sites and 16 block RAMs in the whole-pod synthesis of commit cc37bb1
       (filters 4,907, now beside their ports; merge 1,113; SDRAM controller 1,171;
       readout and clock crossings 301), against the plan's 3,500 and 8. The filters no longer repeat the matchers'
       range comparators (about 5,400 LUT sites before). Each port FIFO holds 512
       records of 128 bits, and a block RAM is at most 36 bits wide at that depth, so
       each takes 4 blocks. Each filter carries a 128-bit record through three
       register stages and a two-entry write queue that also builds gap, overflow and
       loss records (about 1,190 LUT sites a port), and the merge compares the four
       40-bit head cycles and selects among four 128-bit heads. No further breakdown
       was measured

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
   * - flash MISO timing
     - the delay from the SCK register through ``USRMCLK`` to the CCLK ball, the
       flash's output valid and hold times and the MISO input path are assumed (host
       page, MISO timing); nextpnr times none of them
   * - SDRAM drive strength (8 mA) and board termination of the LVDS pairs (100 Ω at
       the balls)
     - assumptions for the board team
   * - Gray property of pointer buses, clock tree skew, I/O cell registers
     - the crossing check takes the Gray property from its waiver list, nextpnr's SDF
       has no clock tree delay, and I/O registers have placeholder timing
   * - DQ7's timing at the SDRAM
     - DQ7's registers are fabric flops beside ball T3, because ecppack cannot configure
       an I/O register in that tile (SDRAM interface timing page). The routed paths
       between those flops and the pad are not bounded against the SDRAM's setup, hold
       and access times, so the read and write margins of DQ7 are not known
   * - output pad delay of ``clk_stop``
     - no run measures it; the stop times at the pin leave it out. At the summary
       queue bound the unit test gives 1,396.7 ns before the pad, so 33 ns remain for
       the pad and the route to ball B9 inside the budget's 1,430 ns and 103 ns against
       the requirement
   * - the first-cycle rule of the asynchronous FIFOs at the top level
     - Clocks and resets says a transfer is accepted in the first cycle in which both
       sides of a FIFO are out of reset. At the top level the logic feeding each FIFO
       is reset with it, so no transfer is offered in that cycle and the reset tests
       see none; the rule is shown only on the trace FIFO in the trace unit testbench
   * - crossing checks at power-up
     - the reset tests judge transfers only after power-up, because a reset that is
       low from time zero leaves Verilator's random start values in place until each
       clock has run; the four-state run covers power-up
   * - reorder distance above 32,767
     - sequence numbers are 16 bits, so such a distance is not defined
   * - an all-zero start in Icarus
     - Icarus starts variables at x and has no option for zero. Set to zero through
       VPI before time 0, the change still reaches the nets as a falling edge, so
       every asynchronous reset acts at time 0 and the unfixed FT232H strobes passed
       (run record Host bridge from an all-zero start). The zero start runs in Verilator
       (``zero_start``), and the four-state run checks the FT232H strobes for x from
       time 0 instead
   * - FT232H data bus driven from both sides at the top level
     - the top-level FT232H model checks WR# against OE# but not the pod's bus
       enable, and Verilator does not resolve two drivers; only the host unit
       testbench's model compares the bus with the byte it drives
   * - timing of the sequencer's flush rule (commit 97e2769)
     - synthesized (20 more LUT4 and 12 more flip-flops) and run on the netlist, not
       placed and routed. The last timing figures are full run 6, on the netlist of
       79d790e. The rule adds one input to each port's admission registers, off the
       release decision path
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
   * - one SDRAM refresh gap per stop of the reference clock
     - waived in ``tb_pod``: the SDRAM clock stops with PLL0, so no controller can
       refresh while the reference clock is stopped, and each such stop leaves one gap
       longer than the controller's own 7.8 µs schedule (17.7 to 24.2 µs in
       ``core_reset``, ``core_reset_stopped`` and ``core_reset_first``). At most one
       tREFI violation per stop is printed as a note and not counted; the 64 ms refresh
       window and every other rule of the model still count. The SDRAM contents are
       lost with the ring anyway
   * - trace figures of ``rates_capacity``
     - that run raises every trace budget beyond the scenario's to measure the SDRAM,
       and the model's expected results do not follow those budgets, so it does not
       compare the trace ring, ``TRACE_STORED``, ``TRACE_DROPPED`` or
       ``TRACE_OVERFLOWS`` with the model (it prints that it does not); ``rates``
       compares them with the specification's budgets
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
     - the test and the model expect the exact cycle of a trigger raised 30 ns into
       its cycle while traffic flows, which no design on these pins can give (see
       Requirements not met). The pod stamps it 3 cycles early. The newest record
       visible is that of the fastest port, port 0, whose records become visible
       about 170 ns after their cycle ends in this testbench, so the stamp is
       1 + ceil((170 - 30) / 100) = 3 cycles early, inside the 2 to 5 of Sequencer
       and stop. ``trigger_window`` checks the stamp against that window and passes.
       The test stays in the list as a miss of the requirement
   * - history unit ``history_post_max`` and ``stop_1mhz`` (``make -C tb/unit/history
       verilator``)
     - the plain case of a scenario with a capture line expects the committed history,
       whose capture ends where the prototype stopped, but the unit testbench stream
       sends no stop for that line, so the capture ends at ``c + POST_COUNT`` (or never,
       with ``POST_COUNT`` at 0xFFFFFFFF) and the histories hold more entries. Sending
       the stop makes the histories match, but then the latency statistics stop short of
       the committed ones, which count every cycle of the scenario. The same two cases
       fail on the history RTL before the loss change. The top-level tests of both
       scenarios pass

Design weaknesses
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - the DP16KD simulation model
     - written from the memory usage guide as remembered, not as read; a port in
       reset does not write, and the narrow widths' bit layout is our choice. The
       netlist uses neither narrow nor mixed widths
   * - port core out of context on seed 1
     - 98.67 MHz against 100 MHz after the W beat address change (run record Port
       core out-of-context runs, run 9), on the ID table loop, which that change did
       not touch. Seeds 2 to 4 give 107.37, 109.19 and 107.52 MHz. The loop has about
       5 % margin on a good placement. The pod runs the port core at 75 MHz
   * - a second link loss before the first loss's flush ends, in the history
     - found by reading ``rtl/trace/history.sv``: the history keeps one pending loss
       entry. A new ``loss_valid`` replaces a pending one and clears its flush flag,
       and a ``flush_done`` in the same cycle as a new ``loss_valid`` is not counted,
       so the first loss's entry is then lost from the history and the second is
       written after the second flush. A second loss needs the link to lock again
       (the start-up sequence) before the first flush ends, which the port's drain and
       flush (tens of core cycles) make unlikely but the RTL does not exclude. No test
       makes it
   * - ``check_pins.py --placed``
     - finds only the I/O cells that nextpnr inserts (``<bit>$tr_io``), so every ball
       with a ``BB`` from the RTL (``usb_d``, ``sdram_dq``, ``flash_io``) is reported as
       having no I/O cell, and the routed comparison cannot pass on the real image
   * - a REFRESH cut out of the SDRAM pin stages by a ``clk_sdram`` reset
     - ``rst_sdram`` clears the command pin stages at once, so that a command held
       there while PLL0 stops the clock does not reach the SDRAM twice. If a REFRESH
       was among them, the controller's refresh at the start of the reset comes about
       12 cycles after it, and the gap since the refresh before can pass the 7.8 µs
       schedule (976 cycles) by a few cycles when that one came early. Found by reading
       the RTL; the ``sdram-reset`` case does not hit it. The data sheet bounds only
       the average, which one late refresh does not break
   * - no top-level test of a ``clk_sdram`` reset with the clock running
     - at the top level ``rst_sdram`` comes only with a PLL0 unlock, which stops the
       clock, and ``reset_tests.svh`` counts any SDRAM command while ``rst_sdram`` is
       low as a transfer in reset. The controller's refreshes through such a reset are
       checked on the trace unit only (``sdram-reset``)
   * - order of a lost port's last records in the trace
     - after ``rx_lost`` the port is no longer live, so the sequencer releases later
       cycles without waiting for the records the port still drains (up to 6 records
       and their W replays) or for the loss record, which the filter writes after the
       drain. The merge uses a released cycle at least 16 core cycles old, so a drain
       that takes longer lets other ports' records of later cycles leave first, and the
       lost port's last records and its loss record then leave out of cycle order, as
       late records do. Found by reading the merge and the release rule; no test shows
       it (the drain of ``pull_capture`` is shorter, and ``pull_after_hit`` keeps no
       trace records). The histories are not affected, because each ring holds one
       port. When the breakpoint came from the lost port's drained records (a late
       summary, as in ``pull_after_hit``), a loss record of the breakpoint cycle could
       leave before the capture end reached the merge, against the loss rule;
       ``pull_after_hit`` failed so after commit b11d509 moved its timing. Since commit
       7999693 the merge holds every record for 63 core cycles while a loss record is
       new at a FIFO head, which covers the loss record; the 63 cycles are a margin
       over the late summary's way through the sequencer and the capture end, not a
       proven bound, and the drained records before the loss record are not held
   * - Clocks and resets, ``clk_sdram`` row
     - says that records that find the trace FIFO in reset are counted as trace
       overflow. The RTL and the trace design notes hold them in the port FIFOs until
       the controller is ready, and count only records that find a port FIFO full
       (167 of 2,240 in the ``sdram-reset`` case). The test checks the design notes'
       rule; the two pages disagree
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

Missing tests
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - readout of a capture without a breakpoint
     - the testbench stops the trace with ``CONTROL`` bit 4 and reads an unfrozen
       history when a scenario has no breakpoint, but every committed scenario has one,
       so that path has not run against the pod
   * - ``TRACE_DROPPED`` with ``POST_COUNT`` below the port's lead
     - the interface makes the count exact only when the capture end is known before a
       port processes a cycle past it; with ``POST_COUNT`` at 0 and the prototype
       running on to its stop, the testbench only checks that the count is at least the
       model's (``trace_budget``: 1,018, 143 and 248 against 1,011, 142 and 245)
   * - capture end when the stop comes before the held cycle
     - ``+stop_hold`` makes the last prototype cycle exact only if the stop comes after
       the held edge; every stop of a port hit in the full run came 561 ns or more
       after its cycle (five cycles at 10 MHz), and the tests hold at most four cycles
       after the breakpoint. The testbench fails the run if the prototype stopped
       elsewhere than the scenario's capture line says
   * - SDRAM read timing at other board delays
     - the top-level testbench models one board round trip (3.6 ns, the trace design's
       assumed clock path and trace), so only that point of the read window is run
   * - the record FIFO at its cap of 6 within the specification's rates (R6)
     - at 10 MHz a record takes 7.2 core cycles on the link and the port takes it in
       5, so only a W replay builds a backlog (4 entries at most seen). The test that
       reaches the cap (``queues_cap``) drives the links at three times their rate
   * - the sequencer's queue bound of 11 with real latencies
     - the unit test ``tb_seq_bound`` reaches 11 only with each summary stamped in the
       cycle it enters its queue, the premise of the bound. With real latencies a
       summary enters its queue about 38 core cycles after its stamp, and the
       top-level queues held 8 at most with a silent port
   * - W beat fields at the pins
     - ``b_before_data`` and ``wrap_rebuild`` compare hits, breakpoints, the log and
       the counters, so they check the rules through hits, not through a beat's ID
       or address
   * - W beats of a placeholder at the pins
     - the testbench holds the prototype at every resume point until all 512 pairs
       are synchronized, so no AW can meet an unsynchronized ID and no top-level
       test exists for that rule; ``w_placeholder`` at the port core is the check
   * - runs that end in a failure add no line coverage
     - a Verilator run that ends in ``$fatal`` writes no coverage file, so the
       wrong-expectation twins, ``negative`` and every failing test do not count
       towards the line coverage. The 96.2 % figure predates the flash and readout
       tests, and the coverage target has not been run on the list since
   * - the 90 % line bar is weak
     - Verilator puts its line points per block, and ``reorder`` alone reaches
       92.5 %; Verilator 5.046 also never marks ``case`` arms that end in ``return``
       inside a function (most of the 24 unhit lines of ``regbank.sv``)
   * - PLL0 unlock during the SDRAM power-up wait at the top level
     - the top-level testbench starts the prototype only once ``TRACE_STATUS`` shows the
       SDRAM initialized, so every PLL0 unlock of the reset tests comes after
       initialization. CKE through a reset in the power-up wait is checked on the trace
       unit only (``sdram-reset``, third run)
   * - flash access during traffic
     - ``flash_program`` runs with the links idle and the prototype not started
   * - an access in the first core cycle after a reset
     - the testbench cannot aim one from the pins. It queues a command during the
       core and USB resets and checks the answer, and the first record after each
       relock is compared as part of its scenario
   * - queue tests on the netlist
     - the queue fills are read through probes of the RTL build, so the R6 and R7
       tests cannot run on the synthesized netlist; Verilator's netlist run is
       two-state and has no delays
