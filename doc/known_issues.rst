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
   * - clocks met on release 2.5, a layout of it
     - no layout of release 2.5's RTL (29e027e) finished (run record Release 2.5). The
       heap placer fails its first legalisation on all four seeds on a flip-flop of a
       small control set (a link FIFO flop or a reset synchronizer stage of port 0 or 2),
       with 10,000 or 1,000,223 tries per cell, with or without the floorplan, and with
       the density limit at 0.8 or 0.7; with nextpnr's own limit of 147,157,896 tries
       it was still in that legalisation after 80 minutes. Release 2.4's netlist passes
       it in 270 s. The count tags add 923 flip-flops to the two largest control sets,
       and the 224 control sets need at least 6,993 of the 10,455 slice tiles (6,878
       before), since nextpnr gives a tile's flip-flops one clock and one reset net. The
       static placer legalises, and its routed seeds 3 and 4 meet every clock but
       ``clk_sdram`` (116.41 and 113.53 MHz, a reset fanout and the trace FIFO's read
       side) and pass hold, but fail the routed crossing bounds of port 1's
       ``eclk_stop`` and ``divider_reset``. Since fe98092 synthesis maps synchronous
       resets and sets into logic, which cuts the control sets from 224 to 57, and every
       seed of full run 36 passes its first legalisation, but none had routed when this
       state was written. The last finished layout is full run 33 of 38e67b3 (release
       2.4)

Release 2
---------

Release 2.0 (ranges 16 and 17 and the user test, with one fill engine for the four
ports) is closed on seeds 2 and 3 of full run 28 (release 2.0 record). These items
remain.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - LUT bar of release 2, not met
     - ``make lut-bar`` on the release 2.1 RTL (bb5a050) against release 1.1's RTL with
       the same compare form counts 1,016 LUT sites added over the units that grow,
       against a bar of 988, a tenth of the 9,888 that the release 1 matchers measure
       in that synthesis (release 2.1 record, LUT bar). Beside the bar, which counts
       LUT sites only, the user test takes 17 block RAMs (the 16 nibble tables and the
       fill's copy, 3,072 bits used), and the image holds 157 of the 208. The two
       ranges and their range-select bits take 736 sites (640 of them the carry
       chains), the fill engine 95, the ports' lookups 36, the user gates at the beat
       and the completion 88, the settings 36, the trace filter's range set 20 and the
       status bit and wiring 15. Four attempts were made at the user test: three forms
       of the per-port fill's word logic (178, 178 and 242 sites a port) and the shared
       engine with a copy RAM, which took the total from 1,672 to 1,026 in release
       2.0. Release 2.1's closure changes move it to 1,016: the context pipeline's C1
       forwarding choice takes 30 sites off ``ctx_pipeline``, the merge's head
       registers add 20 to ``trace_merge``, and the registered host decodes take 16
       off ``regbank`` and 2 off ``flash_spi``. Nothing was cut to make room
   * - ``clk_core`` missed on seed 2 of full run 33
     - release 2.4 meets every clock on the committed seed 4 (76.0 MHz) and on seeds 1
       and 3 (76.6 and 75.4 MHz), but seed 2, the committed seed of releases 2.0 to 2.3, gives 71.8 MHz
       against 75 (release 2.4 record). On every seed of full runs 32 and 33 the worst
       ``clk_core`` path is the trace merge's compare of the usable cycle with the
       capture end cycle. Two changes were made to it: the compare was registered a stage
       ahead of the limit (full run 32, 74.1, 70.2, 76.3 and 73.9 MHz on seeds 1 to 4),
       and the end cycle was copied into a register in the merge first (full run 33).
       The copy sits with the merge (rows 66 to 72 on seed 2), but the placer puts the
       compare's 40-bit carry chain at row 30, at the edge of the merge's spread, so 10.5
       of seed 2's 13.9 ns are still routing to and from it. A third form, which decides
       the end from a sample of the released cycle taken after the capture ended and needs
       no compare, was not tried
   * - matchers alone out of context after the shared fill
     - the last recorded run of ``make -C tb/unit/seq match-ooc`` is at 2fef0b3 (run
       record Release 2 matchers), before the shared fill changed ``user_match``. The
       port core, which contains the matchers, is timed out of context on four seeds
       (run record Port core out-of-context runs)
   * - user tables in the port core bench
     - ``tb_port_core`` stands in for the fill engine and writes the tables and the
       hold itself, with the walk timing of Matchers, release 2 design, Fill and
       hold-off, so ``user_fill`` is not in the bench. It starts the walk of a
       holdoff line when the line's first event reaches C4, so it shows that the port
       holds off exactly the events the model names, not that the pod's timing puts
       the hold-off there (the top-level user tests show that). A line whose hold-off
       ends between two events of one record cannot be placed this way, and
       ``make_case.py`` stops on it; none of the committed lines does
   * - unit bench of the user fill, not independent
     - ``tb/unit/fill`` was written together with ``user_fill``, from the fill's
       definition, so it is not an independent check. The top-level user tests,
       written apart from the RTL from the interface, are
   * - answer time check of the host bench, not independent
     - the check in ``tb_host`` that times each register answer against the parser's
       request was added with the registered read decode, by its author, from
       Interface, Response timing. It is not an independent check, and the top-level
       tests see the new timing only through their own register traffic
   * - release 2 model unit tests, not independent
     - ``tests/model/test_model_release2.py`` was written together with the release 2
       model, from the specification, not apart from it. Each of its rules fails on a
       planted wrong model in the same file
   * - hold-off of a fill that the model is not told about
     - the model works in prototype cycles, so a ``COND_USER`` write made while
       traffic runs needs a ``holdoff`` line naming the events it covers; without
       one the model applies the write before the record of its settings cycle
       and holds off nothing. The testbench must take the covered events from the
       pod (``PORT_STATUS`` bit 6 or the port's own hold-off signal) or wait for the
       fill to end, as the scenarios do
   * - holdoff lines taken from the pod
     - ``user_w_replay_write`` and ``user_two_ports`` read the events that each
       hold-off covers from ``PORT_STATUS`` bit 6 and run the model again on them, so
       a change of the host path's timing no longer fails them. The hold-off itself
       is checked against the interface from the settings bus, not from the host, and
       a change large enough to move the writes out of the record that the scenario
       aims them at fails the run on that check
   * - the reset walk relies on the bank's quiet bus
     - the fill engine clears its copy with ``set_data``, which holds zero from the
       core reset to the first host write because the bank holds the host off for its
       1,024-cycle mirror walk. Nothing in the engine orders the two: a write on the
       bus during the clear would land in the entry being cleared and put its value in
       every entry cleared after it. An assertion in simulation stops any run that
       puts a write on the bus during the reset walk; it was seen to fire on the fill
       bench before that bench drove ``set_data`` to zero in reset as the bank does.
       ``user_first_write`` shows the first write after a core reset reaching the
       engine after the fill, but a shorter mirror walk or a longer reset fill would
       need a guard in the engine

Units over their plan or unit target
------------------------------------

Every unit of the specification is in the image since commit b0775b8.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - trace unit timing out of context
     - on the release 2.5 RTL (29e027e) both seeds meet the unit targets: ``clk_sdram``
       186.29 and 170.65 MHz against 166, ``clk_core`` 109.31 and 119.70 MHz against 100,
       seed 1 limited by a filter's token budget (run record Release 2.5). The entry stays
       for the earlier misses on the same trace FIFO read path. On the release 2.4 RTL
       (38e67b3) ``clk_sdram`` gave 157.21 and 192.49 MHz on seeds
       1 and 2 against the 166 MHz unit target, and ``clk_core`` 121.70 and 103.70 MHz
       against 100 (on 394d0be, before the end cycle's copy: 160.90 and 169.81, and 120.64
       and 124.75 MHz). Seed 1 misses on the same trace FIFO read path (``valid_next`` to
       ``read_address``), which release 2.4 does not touch, and ``clk_core`` is limited
       by a filter's token budget on both seeds (run record Release 2.4). On the release
       2.3 RTL (6576f84) ``clk_sdram`` gave 174.46, 162.50 and 158.33 MHz
       on seeds 1 to 3 against the 166 MHz unit target, and ``clk_core`` 118.60,
       120.63 and 114.12 MHz against 100. Seeds 2 and 3 are limited by the same trace
       FIFO read path as below (from ``valid_next``), which release 2.3 does not touch;
       on the first form of the mends (ef5da6c) the three seeds gave 171.85, 179.44 and
       172.29 MHz (run record Release 2.3). Before that, ``clk_sdram`` missed on seed 2
       of four with the merge's head registers: 173.25,
       163.83, 170.42 and 178.28 MHz against the 166 MHz unit target, ``clk_core``
       122.88, 123.17, 111.99 and 124.64 MHz against 100. Seed 2 is limited by the
       trace FIFO's read address (``valid_next`` to ``read_address``, 4.45 ns of
       routing in 6.10 ns), which the merge change does not touch and which gives
       170.15 MHz on release 2.0's seed 2 (run record Trace unit out of context with
       the merge's head registers). Earlier, on the release 1.1 RTL, ``clk_sdram``
       gave 161.19, 166.61 and 183.55 MHz on seeds 1 to 3 and ``clk_core`` 107.03,
       105.64 and 107.41 MHz (release 1.1 record). Seed 1 there was
       limited by the readout slice's enables, 5.45 ns of routing in a 6.20 ns path,
       which depends on placement; the same unit reached 172.95 to 185.70 MHz before
       the lanes' reset and the loss changes were merged (run record SDRAM resets on
       clock edges), and the full image meets ``clk_sdram`` with room (release 1.1
       record). ABC maps the trace unit against its deepest path of any clock (the
       filters' token budget), so some SDRAM engine cones grow to five or six LUT
       levels in the whole unit although the engine alone has none above four
   * - trace unit size
     - 7,492 LUT sites and 16 block RAMs in the whole-pod synthesis of commit cc37bb1
       (filters 4,907, now beside their ports; merge 1,113; SDRAM controller 1,171;
       readout and clock crossings 301), against the plan's 3,500 and 8. The filters no longer repeat the matchers'
       range comparators (about 5,400 LUT sites before). Each port FIFO holds 512
       records of 128 bits, and a block RAM is at most 36 bits wide at that depth, so
       each takes 4 blocks. Each filter carries a 128-bit record through three
       register stages and a two-entry write queue that also builds gap, overflow and
       loss records (about 1,190 LUT sites a port), and the merge compares the four
       40-bit head cycles and selects among four 128-bit heads. The merge's head
       registers add 17 LUT sites and 520 flip-flops to it (1,268 to 1,285 sites in a
       hierarchical synthesis of the trace unit alone). No further breakdown was
       measured
   * - placement of the merge's head registers
     - the merge sits in the free area of the floorplan, so only timing-driven
       placement keeps its four 128-bit head registers beside the compare stage. Each
       register bit is a flop fed straight from its port's FIFO head, and its clock
       enable comes from the take. If the placer drew the registers toward a port,
       the take's enable net would cross part of the die again. Out of context the
       take to the enables is 9.41 ns by the path estimate on seed 1; not checked on
       the full image
   * - history unit size
     - about 700 LUTs and 18 block RAMs a port (467 LUT4 and 116 CCU2C, a CCU2C
       counted as two LUT4) in the hierarchical out-of-context synthesis of commit
       758b8f5 (run record History and latency out-of-context runs), against 600 and 16
       in Breakpoint pod architecture, Resources. The pending buffer takes 4 of the
       block RAMs and the queue of two link losses about 64 LUT4 and 48 flip-flops
       (History, latency and capture design notes). Neither was cut to meet the plan

Unchecked or assumed
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - netlist smoke test on the netlist of fe98092's synthesis
     - synthesis maps synchronous resets and sets into logic since fe98092 (Release 2.5
       record). The smoke test passed 6 of 6 on release 2.5's RTL as the earlier flow
       synthesized it (29e027e); on the new netlist its testbench build was stopped after
       20 minutes to leave the machine to the place-and-route runs, so it was not run
   * - release 1.1 from a clean checkout
     - the clean clone's ``make full SEED=1`` of commit c311caf passes every check
       (``clk_core`` 75.5 MHz), but its bitstream differs from the working checkout's
       seed 1 (76.2 MHz), whose placement was routed a second time by hand after a full
       disk cut its outputs short; the cause was not looked into (release 1.1 record)
   * - edge clock paths into ``IDDRX2F`` and lane skew along a bank
     - nextpnr does not time them. External interface timing, Links, budgets the bit
       with assumed figures only (transmitter, cable, ``IDDRX2F`` window, edge clock
       skew), leaving 0.25 ns a side. The input delay mode and the ``IDDRX2F`` bit
       order and slip follow the device documentation as recalled, not as measured
   * - device I/O figures (buffer delays, I/O register clock-to-out, input register
       setup and hold, clock tree skew between fabric and I/O cells)
     - assumed in External interface timing, because nextpnr writes no buffer delay,
       placeholders for I/O cell registers and zero for global clock wires. Every
       interface budget rests on them, and no data sheet table was read for them
   * - link start-up sequence wait counts (8 core cycles a step)
     - chosen by us; the technical note's own counts were not read
   * - FT232H timing figures, and TXE# high for at least two clocks once high
     - typed without the data sheet at hand and marked assumed; the input hold margin
       is 0 ns on those assumptions
   * - flash MISO and MOSI timing
     - the delay from ``USRMCLK`` to the CCLK ball and the flash's own times are
       assumed (Host bridge, MISO timing, and External interface timing, Flash). The
       wires from the SCK register to ``USRMCLK``, from the MOSI register to its pad
       and from the MISO pad to its 33 sampling flops are routed figures of CI's
       image of commit 1bc8caf only
   * - SDRAM drive strength (8 mA) and board termination of the LVDS pairs (100 Ω at
       the balls)
     - assumptions for the board team
   * - Gray property of pointer buses, clock tree skew, I/O cell registers
     - the crossing check takes the Gray property from its waiver list, nextpnr's SDF
       has no clock tree delay, and I/O registers have placeholder timing
   * - output pad delay of ``clk_stop``
     - bounded, not measured. From the stop flop's clock to ball B9 it takes at most
       10.6 ns on CI's image of commit 1bc8caf (4.556 ns routed and the assumed
       slow-slew buffer, External interface timing). At the summary queue bound the
       unit test gives 1,396.7 ns before the pad, so the stop reaches the ball within
       1,407.3 ns, 22.7 ns inside the budget's 1,430 ns and 92.7 ns inside the
       requirement. The clock's own way from PLL0 to the flop is not in the SDF, and
       the stop times at the pin of the testbench leave the pad out
   * - the first-cycle rule of the asynchronous FIFOs at the top level
     - Clocks and resets says a transfer is accepted in the first cycle in which both
       sides of a FIFO are out of reset. At the top level the logic feeding each FIFO
       is reset with it, so no transfer is offered in that cycle and the reset tests
       see none; the rule is shown only on the trace FIFO in the trace unit testbench
   * - flip-flop values at the end of configuration, and the start-value table
     - Clocks and resets, Start values, takes each flip-flop's value at the end of
       configuration to be its ``REGSET`` value, as yosys's ``TRELLIS_FF`` model starts
       it; no device documentation was read for it, and the synthesized netlist has
       ``GSR`` DISABLED on every flip-flop. Which registers need a start value was
       worked out by reading the reset tree and the crossings. ``make start-values``
       checks the start values that are declared, not that the table is complete, and
       147 of the 583 declared start-value bits are not found by name in the mapped
       netlist, so their ``REGSET`` is not compared
   * - a transfer at a clock's first edge
     - the crossing watches judge from the second edge of their clock, because at the
       first edge they read registers that no edge has reached yet. A two-state run
       leaves those at random (the valid registers of the asynchronous FIFOs, the record
       FIFO's commit), where the device holds them at zero from configuration. The
       logic of the pod is in reset at that edge, so no transfer can happen there, but
       no run shows it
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
   * - the pipeline model against release 2.1's C1 forwarding choice
     - the port core now chooses its forwarded ID entry at the end of C1 (commit
       0cb08b9). ``make model`` passes again on 0cc5dc2, but its files were not
       changed and were not read against that commit, so whether the model still
       describes the port core's forwarding was not checked. The port core bench and
       the top-level list pass on the release RTL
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
   * - host hardware transport
     - the build machines have no FT232H, so ``HardwareTransport`` has never opened a
       device. Only its failures to open were run (no ``pyftdi``, and ``pyftdi`` with
       no USB backend, both exit 8). The synchronous FIFO mode set-up, the 1 ms latency
       timer, every hardware time-out and the batch window against the FT232H's buffer
       are untried (Host software reference, What cannot run here)
   * - loads of the acceptance test
     - the end-to-end acceptance test loads its first settings with ``--no-flush``,
       because no transaction is open before the traffic starts, the model expects no
       flush, and a flush would wait for a settle that an idle prototype never reaches.
       Its loads at cycles ``15b5`` and ``166b`` write the whole image where the scripted
       run writes six registers, and are ``--no-flush`` for the same reason. The image
       differs from the scripted run's registers only where the interface makes them
       equal: step registers past ``STEPS`` are written 0, and a ``TRACE_BUDGET``
       resume level of 0 is written as 32. The loader's flush is run by the held-open
       load test only
   * - twins of the end-to-end tests
     - each twin (acceptance, slow stop, held-open load, flash, write order) runs its
       comparisons again on the outputs its test kept, with one expectation changed,
       not a second simulation. The held-open twin checks the run without the flush
       against the flushed run's expectations
   * - times in the bridge's byte log
     - taken when the bridge moves a byte between the socket and the FT232H model's
       FIFOs, not at the pins. The pod's bytes leave the FIFO within a USB clock
       because the host reads far faster than the simulation runs, and the readout
       rates from the log agree with the pin times of the run record Simulation
       transport to 0.1 %
   * - the hold-off bound at the pins
     - the write order test sees the ``COND_USER`` writes and that only
       ``PORT_STATUS`` reads follow them until the hold-off reads clear, but the
       loader polls every 0.2 s of wall time (about 3 µs of pod time), so the
       544-cycle bound itself is not measured. In two runs the wait ended 7.8 and
       6.4 µs after the last write's answer, with one read showing the hold-off set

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
   * - the global settings' decode of the settings bus
     - out of context the worst core path of seeds 1 and 3 runs from ``set_address``
       through 7 LUTs of the global settings' decode to a step register's enable
       (122.90 and 116.54 MHz against 100 MHz, host bridge run record, Release 2.1).
       It passes, so it still decodes and enables in one clock; it is the next host
       path to register if the full image shows it
   * - the DP16KD simulation model
     - written from the memory usage guide as remembered, not as read; a port in
       reset does not write, and the narrow widths' bit layout is our choice. The
       netlist uses neither narrow nor mixed widths
   * - a command in the last SDRAM pin register when PLL0 stops the clock
     - if PLL0 stops the clock within 4 ns after a ``clk_sdram`` edge, the SDRAM never
       sees the command in the last pin register, so after a reset the engine counts
       every bank open and refreshes at once. A refresh lost that way falls in the
       stop's waived gap (one SDRAM refresh gap per stop of the reference clock,
       above). With the clock running no command is cut: the trace unit case
       ``sdram-reset-refresh`` compares the engine's REFRESH count with the SDRAM
       model's (81 against 80 before the change, equal after)
   * - SDRAM watches of the top-level testbench and the pin stages' drain
     - the watches ``SDRAM pins, commands`` and ``trace FIFO, SDRAM side`` judge against
       ``rst_sdram`` itself, while by Clocks and resets the pin stages drain and the
       FIFO's read side may pop for up to three ``clk_sdram`` edges after a reset. The
       PLL0 unlock runs of the top-level list write nothing to the SDRAM, so neither
       happens there and the watches do not see it; the trace unit cases
       ``sdram-reset`` and ``sdram-reset-phase`` run it with the clock going
   * - a second flush walk after every link loss
     - found by reading ``ctx_front.sv``: the link manager lowers ``flush_request`` only
       in the cycle after ``flush_done``, so the port core starts a second walk after
       the first. It sends no event and does not pulse ``loss_drained`` again, and the
       link is down meanwhile, so nothing is lost; not changed
   * - fixed-phase crossing bound
     - ``make cdc-routed`` bounds the ``clk_dq7`` to ``clk_sdram`` crossing by the
       routed wire against the 7.167 ns window worked from the PLL settings, without
       clock skew or setup, and takes both clocks to be on global nets. ``make
       dq7-margin`` adds the assumed 0.3 ns skew and stops if any DQ7 flop's clock comes
       through fabric, which the first routed run of ``clk_dq7`` did (one load, so
       nextpnr left it off the global network; it has a ``DCCA`` now)
   * - link loss drain bound
     - the 70 core cycles from ``rx_lost`` to ``loss_drained`` (Budgets, Link loss) are
       derived, not reached. No run drains a record FIFO at its cap of 6 with a 16-beat
       replay behind it; the longest drain seen is 29 core cycles (``pull_after_hit``,
       port 2), and the port core's simulation check stops a run past the bound
   * - no top-level test of a ``clk_sdram`` reset with the clock running
     - at the top level ``rst_sdram`` comes only with a PLL0 unlock, which stops the
       clock, and ``reset_tests.svh`` counts any SDRAM command while ``rst_sdram`` is
       low as a transfer in reset. The controller's refreshes through such a reset are
       checked on the trace unit only (``sdram-reset``)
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
   * - a breakpoint in the cycle its predecessor's log entry is taken
     - found by reading ``rtl/seq/sequencer.sv``: the breakpoint entry is frozen while
       ``break_pending`` is high, and a breakpoint that fires in the very core cycle in
       which the log takes the previous entry keeps ``break_pending`` high without
       loading its own entry. The previous entry is then written a second time and the
       new one is lost, and ``SEQUENCER_DROPS`` does not count it. It needs an arm
       between a breakpoint and the log taking its entry, a few core cycles, and a
       second breakpoint right after it, which no test makes. Not changed
   * - the loader's settle wait on a paused prototype
     - a flushed port enables hits at the first record after every ID is synchronized
       again, and the IDs are synchronized by idle frames. A prototype that pauses
       without the pod's stop latch (held by the testbench, or its own clock gated)
       sends no record, so ``pod load`` waits out ``settle`` and exits with 6 although
       the flush was done. Found by the held-open load test, whose first run waited
       with the prototype held at one cycle; the test now runs it in steps of 8
       cycles. Not changed in the loader
   * - a load that repeats an interrupted load does not flush
     - the loader flushes a port when the image differs from the registers read at
       the start of the load (Host software reference, Load sequence). A load stopped
       between its writes and its flush, then run again with the same file, finds
       nothing changed, so transactions opened under the settings before the first
       attempt keep their beat results. Found by reading the load sequence. The
       loader prints no warning for it; loading a different file first, or
       ``CONTROL`` flush bits written by hand, clears it
   * - ``pod flash`` trusts the flash registers of any ``VERSION``
     - ``pod flash`` checks ``ID`` only, so a board that holds a release 1 image
       (``VERSION`` ``0x00010000``) can now be moved to this release, while every
       other command still exits with 4 on it. The flash steps drive ``FLASH_CONTROL``
       and ``FLASH_DATA`` at this release's addresses and fields, which were the same
       in release 1. An image that moved them would be driven wrongly,
       and nothing reads the pod's map to catch it. Seen on the fake pod with
       ``VERSION`` ``0x00010000``: ``pod flash`` wrote a good image with exit 0 and
       ``pod status`` exited with 4
   * - ``pod flash`` checks the bitstream header only
     - the image check reads the comment block, the preamble and the VERIFY_ID command
       with the LFE5U-85F's IDCODE, and nothing after them. A bitstream for the right
       device that is cut short or has a damaged frame or CRC16 still programs and
       compares with exit 0, and the device fails at its next configuration. The
       IDCODE names the die, not the board, so an LFE5U-85F image built for other pins
       is written too. Random bytes and an LFE5U-45F IDCODE (``41 11 20 43``) were
       refused with exit 7 on the fake pod before any connection was opened
   * - a host stop right after the prototype is held
     - a host stop taken less than 288 core cycles (3.84 µs) after the last release
       stops the ring at once and leaves out the newest released cycles, because the
       merge cannot tell a held prototype from a slow one before then (Interface,
       Trace). A prototype slower than about 260 kHz is taken for held between its
       cycles, which does no harm
   * - a late record from before a restart
     - the merge drops its restart floor once the usable cycle has passed it and no
       head register holds a record at or before it. A port whose records of a cycle
       before the restart arrive after that (the sequencer gave up waiting for it) has
       them written into the new ring. By reasoning, not run
   * - ``TRACE_STATUS`` after a stop and a restart close together
     - bit 2 can rise again after bit 1 is back at 1, and a stop that follows a stop
       and restart pair can show bit 2 with the earlier capture's ``TRACE_STORED``
       before its own state arrives. The lag bound of the interface holds; a host that
       issues such pairs must wait it out
   * - the trace order at a loss when the next cycle is released by its deadline
     - the merge keeps a loss record ahead of other ports' records of its last good
       cycle ``X`` because ``X + 1`` waits for ``port_live`` to fall. When ``X + 1``
       is released by its deadline instead, the order rests on the ``loss_open`` hold,
       which the Trace design notes argue holds for a port that delivered within its
       deadline. No test releases ``X + 1`` by deadline during a drain (the trace unit
       bench has no deadline, and the top-level drains finish first), and a port that
       was already late is not covered by the argument
   * - 32,768 or more counts waiting in the trace at once
     - by reasoning, not run: the merge's count tags are 16-bit serial numbers (Trace
       design notes, Restart of the whole prototype), so a record that waits in a port
       FIFO while 32,768 restarts of the whole prototype follow would sort as a newer
       count than it is. With at least 814 core cycles from one loss of a port to the
       next, that needs the SDRAM side held in reset for more than 0.35 s through that
       many restarts
   * - records lost to a full port FIFO on both sides of a link loss
     - by reasoning, not run: records lost while the overflow gap waits for room all go
       into one gap, which is written ahead of the loss record that waits behind it. If
       the FIFO stays full through the port's training, past 800 core cycles with the
       SDRAM side stalled, the gap counts records of the restarted count too and carries
       the cycle and count tag of the last of them, so it sorts in the new count and
       the loss record behind it leaves after other ports' records of the new count.
       The counts stay exact. No test fills a port FIFO across a loss
   * - a port whose link stays up while every admitted port goes
     - by reasoning, not run: a port that is live but not admitted (held out, or still
       waiting for admission) sends records across the forgetting, and they take the
       count tag of the time they pass its filter. Records before the forgetting sort
       with the old count and later ones with the new, whose cycles continue the old
       numbers when the admitted ports come back without a restart. In a restart of the
       whole prototype every link drops, so the port cannot stay up then
   * - admitted ports whose counts differ by more than a few cycles
     - by reasoning, not run: the window admits a port within 64 cycles of the newest,
       but a port more than about 4 cycles behind at 5 MHz (the 960 ns deadline) makes
       every cycle wait for its deadline and its summaries arrive late
   * - the user fill's reset-walk check in simulation
     - with ``+verilator+rand+reset+2 +verilator+seed+2`` every top-level run stops at
       1,340 ns on the assertion in ``user_fill`` (settings bus busy during the reset
       walk). The check samples at the first ``clk_core`` edge, while ``rst_host_n`` is
       still low and the registers still hold their random start values, before the
       reset has acted; on the device those flops start at their reset values, and the
       check is left out of synthesis. Guarding the check with ``rst_n`` removes it
       (seed 2 then passes ``reorder`` and ``windows`` in a clone); the change was not
       made in this release, whose lists run on Verilator seed 1

Missing tests
-------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - parts of the sequencer's rule for a restart of the whole prototype
     - the released cycle is forgotten only once no port is live and admitted and
       the port and trigger queues are empty. ``tb_seq_restart`` and ``restart_all``
       bring every port back only after its queue has emptied and send no trigger
       edge across the restart, so neither a summary nor a trigger edge waiting when
       the last port leaves is tested
   * - an event at the user tables in the first core cycle after a core reset
     - the links retrain and the register bank walks its mirror after every core
       reset, so the first access that the pins can make is a host command.
       ``user_reset_mid_fill`` resets the core inside a fill, reads ``COND_USER[0]``
       as that first access and then checks every hit of ``range16_17`` against the
       model, which shows that the fill after the reset ran; no event meets the tables
       while the reset or its hold-off lasts
   * - holdoff lines whose events include a staged W beat
     - the testbench measures the hold-off from the events that pass C0, where a
       staged W beat does not pass, while Scenarios and the reference model counts
       its staging pass as an event. The windows of ``user_w_replay_write`` and
       ``user_two_ports`` hold none, so their lines are exact. Since the measured line
       now goes to the model, a window with a staged W beat would give the model a
       miscounted line and fail the run rather than pass it
   * - placement of the replay write in ``user_w_replay_write``
     - the write is aimed at the replay with the clock phases of the Verilator build
       (FT232H clock at 4/5 of the core clock, port 0's records 12 ns late, write
       70 ns after the frame start). The expected results follow the measured
       hold-off, so a change in the bridge's or the receiver's latency moves which
       replayed beats are held off rather than failing the run. It has run on
       Verilator seed 1 only
   * - every hit on the netlist
     - ``+hit_checks`` reads the port cores' outputs by their RTL names, so the
       netlist smoke run compares ``HITS`` and the breakpoints only
   * - link-loss corner cases under the acceptance traffic
     - the acceptance traffic pulls one cable per run, and port 1's record FIFO held at
       most 2 records (Release acceptance traffic record), so it makes neither a second
       loss before the first flush ends nor a drain longer than 16 core cycles. Both are
       tested on the unit benches only (history ``losses``, trace ``drain``)
   * - same-ID events one and two core cycles apart at the port pipeline
     - the RTL-build probes count them in ``acceptance`` (4 to 16 a port one cycle
       apart) and in each long seed, but the counts are printed, not checked, and a
       netlist run has no such figure
   * - the testbench's own trace stop without a breakpoint
     - the three trace stop tests stop the trace themselves and read an unfrozen
       history. The testbench's default stop 5 µs after the last release, for a
       scenario without a breakpoint and without ``+held_stop_us``, has not run
       against the pod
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
     - a Verilator run that ends in ``$fatal`` writes no coverage file, so a failing
       test (``trigger_live``) adds nothing. ``negative`` and the twins cannot add a
       line either, so the coverage target leaves them out. On the release RTL the
       figures are 97.8 % in all and 94.5 % or more a unit; the target's report step
       was run a second time there after two new files were given their unit (run
       record Line coverage of the top-level list, Release RTL)
   * - the 90 % line bar is weak
     - Verilator puts its line points per block, and ``write_lead`` alone reaches
       91.6 %. Verilator 5.046 also never marks a function's ``if`` or ``case`` arm
       that ends in ``return`` (``make -C tb/top coverage-return-arms``), which leaves
       24 lines of ``regbank.sv`` and 4 of ``host_proto.sv`` unhit whatever runs
   * - line groups that the full list leaves unhit
     - the flush log entry of a tracking overflow (``ctx_front.sv``), a port trace
       FIFO overflow (``trace_filter.sv``, reached only on the trace unit bench's
       ``clk_sdram`` reset run), the SDRAM engine's refresh while held in a long
       ``clk_sdram`` reset (reached on the trace unit), and a block read that sees the
       trace restart while it waits (``trace_core.sv``, no way from the pins seen).
       Each has its reason in ``tb/top/coverage_notes.txt``. On the release 1.1 RTL
       five unhit lines have no note: ``sequencer.sv`` lines 738 to 739 and 841 (841
       is the ``LATE_COUNT`` increment, which no test reaches now that a lost port's
       drained summaries are sequenced in order) and two lines of the host bridge.
       They were not read further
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
   * - trace restart lag with a read in progress and a refresh
     - the 28-cycle bound for a restart of a stopped trace assumes a READ just issued
       and a refresh in the window. ``trace_restart_partial`` restarts with the reader
       waiting on a full readout FIFO and gave 9 core cycles; the worst case was not
       aimed at, and the 67-cycle bound of a restart while running is not run at the
       pins. The lag probe reads the register bank's inputs and exists in the RTL
       build only
   * - trace commands at the pins
     - a release of the stop latch that restarts a stopped trace, a restart written
       while the trace runs, bits 4 and 5 in one write and a stop soon after a restart
       run on the trace unit bench only; at the pins each test stops the trace and
       waits for bit 2 before its restart, and the model knows only a restart written
       with the prototype held
   * - host end-to-end cases without a test
     - ``make host-e2e`` has no test of a link loss seen through ``pod status``, of
       ``pod read`` in CSV, of a wrapped history or trace ring, or of ``pod flash``
       with an image larger than the 5,000 bytes written. A wrapped ring takes 2,048
       events a port or 4,194,304 trace records, which the acceptance traffic does not
       reach
   * - hold-off and settle timing in the host tests
     - the fake pod counts its hold-off and settle window in host commands, not core
       cycles, so the load tests check the order of the writes and the waits, not the
       544-cycle bound of the hold-off or a settle window in prototype cycles
   * - host exit code 1
     - the test plants an exception in ``Pod.resynchronize``. Python also exits with 1
       on an exception that nothing catches, so the test cannot tell a handled package
       fault from an unhandled one
   * - the readout hang at full size
     - the trace unit bench shows the read of word 0 after the last word of a full ring
       with the 2,048-record ring only (``readout``); a full 4,194,304-record ring and
       a block read ending at word 16,777,215 were not simulated
   * - the loss order with a pull inside a running frame
     - ``loss_order`` and ``loss_order_b`` fail on the old merge only where a cable is
       pulled while the testbench holds the prototype between two cycles. With pulls
       inside running frames at 10 MHz the last good cycle was released 3 to 13 core
       cycles after ``rx_lost`` in this testbench, and those losses kept their place on
       the old merge too. The trace unit case ``loss_order`` covers the late loss
       (``loss_valid`` 24 to 44 core cycles after the release)
   * - admission with links apart
     - the model takes every port's records of a cycle to reach the sequencer in one
       core cycle, so it can follow the admission order only with the links in step
       (``+links_in_step``, equal skews). With links apart the pod can check several
       ports in one record's time, and the model's results for held-out ports and for
       hits in the first records after a port goes live could differ. The model
       refuses admitted ports with different count offsets and an offset beside a
       trigger input
   * - ``admit_in_step`` needs equal records on ports 1 to 3
     - a record that carries events delays its port's summary, so with other traffic
       on ports 2 and 3 the old sequencer checked them alone and admitted them. The
       test gives ports 1 to 3 copies of the same records so that the summaries meet
   * - module declarations in the hierarchy check
     - ``flow/hierarchy.py`` finds ``module`` declarations with a pattern, without the
       preprocessor, so a module under an inactive ``ifdef`` would be reported unused
       and one declared through a macro would be missed. It checks the synthesis view
       (``SYNTHESIS`` defined) only. The device model ``DELAYF`` is listed but used by
       nothing; it is not project RTL and is not counted

Simulation transport
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - the transport on the synthesized netlist
     - the traffic runner reads ``port_synced`` and ``released_cycle`` of the RTL top
       level to place its holds, so ``host-sim`` is built from the RTL only
   * - a full trace ring read in simulation
     - the simulation gives 11 to 15 µs of simulated time a wall second, so a ring of
       4,194,304 records (16,777,216 words, 1.34 s at the pins) would take more than a
       day. The time for a full ring is worked out from the measured rate of a ring of
       1,220 records (Simulation transport, Readout rate), not run
   * - flow control against a real FT232H
     - the kernel socket buffers hold a few kilobytes beyond the model's 1 KB transmit
       FIFO, so a host that stops reading stalls the pod's writes some kilobytes later
       than the FT232H alone would. The pod's side of the handshake is the same
   * - idle ``wait`` mode
     - each blocking wait gives up after one wall second and lets one USB clock pass,
       so a host that is silent for a minute moves simulated time by about 1 µs
   * - control commands without a test
     - ``pull``, ``restore`` and ``trigger`` were tried once by hand (Simulation
       transport record), and no committed test runs them. ``period`` is run by the
       end-to-end slow-stop test
   * - ``pod flash`` in simulation
     - the end-to-end flash test writes a made-up image of 5,000 bytes (two sectors,
       19 pages) in about 500 s of wall time for 6.2 ms of pod time, with the flash
       model's busy times at a hundredth. A bitstream-sized image was not written
   * - one scenario a run
     - the transmitters keep the records of the first scenario loaded, so a second
       ``scenario`` command is refused, and a test that needs other traffic starts a
       new simulation
