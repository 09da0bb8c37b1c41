Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row below is a fault
that a case showed, with its fix and the test or run that covers it. Rows R1 to R12
come from the review of the plan. Rows S1 to S6 come from a second reading of the
plan against the requirements, rows W1 onward came from reading the port core
against the reference model, and rows T1 and V1 onward were found by running the
testbenches. Rows D1 onward come from working cases through the SDRAM side as rebuilt
for 125 MHz (prefetched trace FIFO head, engine and data lanes). Row N3 comes from the review of the plan's
release 1 corrections.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A cable is pulled while AW X (8 beats) is accepted. After retraining the AW
       order queue is empty, so X's beats are staged as leading W data and given to
       the next AW, and every later write takes its predecessor's data.
     - serious
     - Idle frames carry the write-data balance, and after a flush the port resumes
       after a balance frame, discarding owed beats or carrying a deficit (row S4).
     - Murphi message model (write direction, ``msg_no_carry``); top-level
       testbench ``cable_pull`` and ``link_events``; link unit ``order`` (balance
       frame first after every rise of ``rx_resync``)
   * - R2
     - A hit on a port with a full queue waits for a port that failed silently, and
       a hold counted from the hit's arrival passes 1.5 µs. A port whose count
       restarted holds every hit to its limit.
     - serious
     - Each record is stamped at its receiver and a held hit is released 960 ns
       after the stamp. A port whose cycle is outside a 64-cycle window is held out.
       Any unexpected word is a loss.
     - top-level testbench ``two_port_hits``, ``silent``, ``queues_deadline``,
       ``restart_count``, ``restart_live``, ``restart_hold`` and ``restart_all``;
       sequencer unit testbench (deadline release, admission, ``tb_seq_restart``)
   * - R3
     - Lock needed 4 record frames. With the prototype stopped, a reseated cable never
       relocks, and below 40 kHz 4 frames take over 100 µs.
     - serious
     - Idle frames are CRC-protected, lock takes 4 good frames of either kind, and
       the expected cycle comes from the first record frame.
     - link unit testbench (lock 6.6 to 9.1 µs after a pull); link unit ``lock``
       (no lock on three good frames, lock on four, idle and record frames) and
       ``slip``; top-level testbench ``relock_stopped`` and ``relock_slow``
   * - R4
     - With 256 writes outstanding, a B and an AW in one cycle were split AW first, so
       the AW found no slot and the port was flushed.
     - serious
     - Split order B, R, AW, W, AR; one extra slot per stage between allocation and
       free; overflow judged on the outstanding count.
     - port core testbench (256 outstanding, directed); top-level testbench
       ``full_256``
   * - R5
     - Which trace records find a full FIFO depended on clock phase and refresh, so
       two runs of the same traffic kept different records.
     - serious
     - Token budgets in prototype cycles decide drops, the merge follows the released
       cycle, and the ring stops at a set cycle.
     - top-level testbench ``trace_skew_a``, ``trace_skew_b`` and ``trace_skew_c``
       (four saturated ports, every event kept by the filters, three sets of link
       skews up to 300 ns and three SDRAM refresh phases; the same 856 records, equal
       to the model, in each), ``trace_overload`` and ``trace_mix``
   * - R6
     - A record FIFO of 102 records takes 6.8 µs to drain, and the budget left out a
       16-beat replay and the hit's own record.
     - serious
     - The FIFO reports full at 6 records, an overflow flushes the port, and the
       budget counts 50 events (667 ns) for 1,387 ns in all.
     - stop time measured at the pin on every breakpoint of the top-level
       testbench; ``queues_full`` (deepest queues reachable at 10 MHz),
       ``queues_deadline`` (the same with a silent port, released at the deadline)
       and ``queues_cap`` (record FIFO at its cap, reached only with a burst faster
       than the specification); sequencer unit ``tb_seq_bound`` (summary queues at
       their bound of 11, 1,396.7 ns at the pin before the pad)
   * - R7
     - An AW needs two pool writes in one cycle (new entry and old tail's successor)
       but the pool block RAM has one write port.
     - serious
     - The next-slot field lives in its own distributed RAM table.
     - port core testbench, back-to-back AW of one ID (directed); top-level
       testbench ``aw_backlog``
   * - R8
     - A port learns of a breakpoint late and overwrites its oldest pre-trigger
       entries, so the frozen history depends on link latency.
     - serious
     - History commits only released cycles and freezes at the capture end.
     - top-level testbench ``history_lag`` (port 2's records 300 ns behind the
       others, every port saturated and its ring wrapped; every frozen history equal
       to the model) and ``history_ring``
   * - R9
     - Reorder depth as a rank among outstanding transactions cannot be computed by a
       pipeline that reads each table once.
     - serious
     - Reorder distance is the highest completed sequence number minus the
       completion's own.
     - reference model unit tests; top-level testbench ``reorder``
   * - R10
     - A trigger edge had no prototype cycle, so trigger-then-hit sequences depended
       on queue fill.
     - serious
     - Trigger edges are stamped with the newest cycle at any receiver, and the record
       carries a prototype trigger bit.
     - top-level testbench ``trigger_hit``, ``trigger_live`` (fails, see row V1) and
       ``trigger_window``
   * - R11
     - Loss of PLL lock reset the stop register and released a stopped prototype.
     - minor
     - The stop latch has a power-on reset only and is cleared by the host.
     - sequencer unit testbench (latch through a core reset and a stopped clock);
       top-level testbench ``core_reset_stopped``
   * - R12
     - Each CLKDIVF of a side divides only one edge clock number.
     - minor
     - The two links of a side use different edge clock numbers.
     - first full place and route
   * - S1
     - A master keeps four reads of one ID outstanding across a cable pull. After the
       flush each old completion pops the newest tracked request of that ID, the table
       never drains, and after the settle window every completion is judged against
       the request issued three later.
     - serious
     - Kind 1 idle frames carry each ID's outstanding count. After a flush an ID is
       unsynchronized until its count arrives, and then its next ``count``
       completions are dropped. Hits resume only when every ID is synchronized.
     - Murphi message model (read direction, ``msg_no_count``); reference model
       test of four reads outstanding across a pull; link unit ``order`` (each pair's
       count once after every rise of ``rx_resync``)
   * - S2
     - The prototype stops a cycle or two after the breakpoint, so with ``P`` larger
       than that the history and trace wait for cycle ``c + P`` for ever.
     - serious
     - Capture ends at ``c + P`` or when the stop acknowledge is high and no record
       has arrived for 1,024 core cycles, whichever is first.
     - top-level testbench ``stop_1mhz`` (1 MHz, ``P = 8``, the prototype stops in
       cycle ``c``; capture end, history and trace equal to the model) and
       ``history_post_max`` (``P`` = 0xFFFFFFFF)
   * - S3
     - Under sustained overload every token stores one record and one gap record,
       doubling the trace rate into the SDRAM path.
     - serious
     - Gap records are charged to the budget, and storage resumes only after the
       bucket has refilled to 32 records.
     - top-level testbench ``trace_overload`` (four saturated ports for 1,500 cycles
       at 8 sixteenths each; every record and gap record equal to the model,
       ``TRACE_OVERFLOWS`` zero)
   * - S4
     - W leads AW by two single-beat writes at the resume point. A balance of -2
       charged to the first AW alone leaves the second waiting for a beat it already
       sent, and every later write takes its successor's beat.
     - serious
     - The deficit is carried across successive AWs, each absorbing its own beats.
     - Murphi message model (``msg_no_carry``); reference model test of the deficit
       across two writes
   * - S5
     - A good record is in the FIFO when the next frame fails its CRC; flushing at once
       loses a matching completion that was already received.
     - serious
     - On loss the receiver stops writing, the port drains the good records, and only
       then is the port flushed.
     - link unit testbench (flush without drain is caught); top-level testbench
       ``pull_after_hit``
   * - S6
     - A reset prototype FPGA restarts its cycle count at 0; the port relocks but is
       held out of the sequencer for ever.
     - serious
     - A reset transmitter sends only idle frames until it has reloaded the global
       cycle count. A held-out port is rechecked at its records, in turn with any
       other held-out port, and admitted when its count is back inside the window.
     - top-level testbench ``restart_count``, ``restart_live``, ``restart_hold``,
       ``restart_all``, ``admit_in_step`` and ``admit_two_held``;
       sequencer unit testbench (held-out port admitted when its count returns)
   * - W1
     - After a cable pull an AW of a still unsynchronized ID (4 beats at ``0x1040``)
       joins the AW order queue as a placeholder. Its W beats left the port core with
       address 0 and the model gave them ``0x1040`` to ``0x1058``, so a trace filter
       on ranges kept different records.
     - minor
     - A placeholder's beat leaves with the placeholder's ID, address 0 and the
       dropped flag (Context pipeline, section Output), and the model does the same.
     - port core case ``w_placeholder``; reference model test
       ``test_unsynchronized_write_placeholder``; no top-level test, since the pins
       never meet an unsynchronized ID
   * - W2
     - With every slot used since the last walk, write X (ID ``0xC8``, 4 beats) gets
       its B after two beats, and its slot goes at once to write Y (ID ``0xC9``,
       2 beats at ``0x40``). X's last two beats left the port core with Y's ID and the
       addresses ``0x50`` and ``0x58`` from Y's pool entry, while the model gave X's
       own, so history bits 51 to 44 and the trace differed.
     - minor
     - Such a beat leaves with ID 0, address 0 and the dropped flag. The port core
       decides it from the slot's open bit and the sequence byte of the AW order
       queue entry and takes nothing from the slot (Context pipeline, section Writes
       completed before their data), and the model does the same.
     - port core case ``w_after_b``; top-level test ``b_before_data`` (no hit or
       anomaly from those beats); reference model test ``test_b_before_last_w``
   * - W3
     - A WRAP of 32 beats of 8 bytes at ``0x1F8``. The port core wrapped beat 1 to
       ``0x100`` while the model and the Matchers page give ``0x200``, so range tests,
       accumulators and hits could differ. A one-beat WRAP differed in the same way
       on the beats past its end.
     - minor
     - The port core wraps only WRAP bursts of 2, 4, 8 and 16 beats and rebuilds
       every other length as INCR, as the model and Matchers and conditions, section
       Beat address, do.
     - port core case ``wrap_lengths``; top-level test ``wrap_rebuild``; reference
       model test ``test_beat_address``
   * - T1
     - The RTL simulated with every variable starting at zero. The USB reset is low
       from time 0 with no edge and ``clk_usb`` runs only once PLL1 locks (550 ns in
       the model), so RD#, WR# and OE# sit low and the pod drives the data bus until
       then. The FT232H takes 0x00 bytes, and the host never gets an answer. The
       netlist and the device hold these registers at their set value.
     - minor (simulation only)
     - The strobe and bus-enable registers of ``usb_fifo`` carry their reset value as
       power-up value. The netlist is unchanged.
     - top-level testbench ``zero_start``; FT232H model contention and unknown-strobe
       checks from time 0 in every run and in ``make -C tb/top four-state``;
       ``contention-negative`` in the self-test
   * - V1
     - A trigger input cannot be given its exact prototype cycle. At 10 MHz a
       transmitter of 120 ns on a prototype whose edges come 100 ns later than those of
       a second prototype with a 220 ns transmitter puts the same words on the link
       pins at the same times. Both meet the 250 ns budget, but an edge on ``trig_in``
       lies one cycle later for the second, and the pod sees identical pins.
     - serious
     - None on these pins: the pod has no prototype clock input, and the
       transmitter's share of the record latency cannot be seen. The stamp stays 2 to
       5 cycles early at 10 MHz, the prototype trigger bit gives the exact cycle, and
       the requirement is listed as not met for trigger inputs.
     - top-level testbench ``trigger_live`` (fails) and ``trigger_window``
   * - V2
     - An asynchronous reset that is low from time 0 gives the RTL simulation no edge.
       With random start values the USB strobes are random until the USB PLL locks,
       and ``link_events`` fails on seeds 2 to 5 (host bridge stops answering, lost
       commands, a trigger pulse counted at time 0). The netlist run, which starts
       from the configured values, passes.
     - minor
     - Start values equal to the reset values on the reset synchronizers and copies,
       the link controls and levels that clk_core reads before sclk runs, the beat
       counters and the FT232H and flash pin registers (Clocks and resets, Start
       values). ``make start-values`` checks them against the reset values and the
       synthesized ``REGSET``.
     - the top-level full list on Verilator seeds 1 to 3 with ``zero_start`` and
       ``ones_start`` (run record Start values)
   * - V3
     - Port 3's FPGA resets 60 cycles before a breakpoint of port 0 and relocks while
       the prototype runs, with a count near 100,000 against 0x1064. The port kept
       the admission it had before the loss, so the summaries it sent while
       resynchronizing went into its queue. Their head was never the oldest and, once
       overdue, forced every release: port 0's second breakpoint was never taken, with
       1,290 late summaries and 58 deadline releases.
     - serious
     - A flush ends the port's admission. The sequencer clears admitted and held-out
       once the port's synced flag has been low for 7 core cycles, after the last
       drained summary has arrived, so summaries sent while resynchronizing are not
       queued.
     - top-level testbench ``restart_live`` (fails on the RTL before the fix) and
       ``pull_after_hit`` (drained breakpoint still taken)
   * - V4
     - Port 1's cable is pulled two cycles after a breakpoint at 0x1192 with
       ``POST_COUNT`` at 4, so its loss (last good cycle 0x1193) lies inside the
       capture, which ends at 0x1196. The history wrote the loss entry at the port's
       ``flush_done``, 512 core cycles after the walk began, when every ring had
       frozen; the trace kept its loss record and the history lost the entry.
     - serious
     - The history takes the loss at ``rx_lost``, writes the entry at ``flush_done``
       and does not freeze while an entry that belongs to the capture waits. The merge
       does not stop while such a loss record has not left its FIFO.
     - top-level testbench ``pull_capture``; history unit ``pull_capture`` and
       ``cable_pull:inside`` (both fail without the hold)
   * - V5
     - The cable is pulled in the cycle after a breakpoint at 0x112c with
       ``POST_COUNT`` at 0, so the loss record's cycle, its last good cycle, equals the
       capture end. The trace stored the record, the history and the model left it
       out, and the specification did not decide between them.
     - minor
     - A loss belongs to the capture when its first lost cycle is at or before the
       capture end (History, latency and trace, Capture end). At the capture end the
       merge keeps a loss record of the end cycle back.
     - top-level testbench ``pull_after_hit``; model test ``test_loss_at_capture_end``
   * - V6
     - PLL0 unlocks during the SDRAM's 200 µs power-up wait. The controller's reset took
       CKE low, while an SDR SDRAM needs CKE high with NOP or COMMAND INHIBIT from the
       start of the wait to the mode register load.
     - minor
     - CKE is reset by power-on only and stays high through a controller reset, which
       returns the command pins to COMMAND INHIBIT and repeats the whole sequence from
       the power-up wait.
     - trace unit testbench ``sdram-reset`` (reset 100 µs into the wait, fails with the
       old CKE reset); top-level ``core_reset``, ``core_reset_stopped`` and
       ``core_reset_first`` unlock PLL0 after initialization only
   * - V7
     - Port 1's link is lost while seven of its records are still to pass its port
       core, about 65 core cycles of events. The port is no longer live, so the
       sequencer released the other ports' later cycles at once, and while port 1's
       FIFO head was empty between its drained records the merge let the other ports'
       records of 0x10c7 leave ahead of port 1's record of 0x10c3.
     - serious
     - A lost port stays in the merge's order until its loss record has left: while
       its loss is open and its FIFO head is empty, no record leaves and the capture
       does not end (Trace design notes, Merge).
     - trace unit testbench ``drain`` (fails before the fix) and ``drain-wrong``
   * - P1
     - The flash master drove ``'z`` onto ``flash_io[1]`` (MISO) and the top level onto
       every ``sdram_dq`` bit without an I/O buffer, so synthesis made them plain
       outputs: the netlist drove the flash's MISO ball and tied ``miso`` to x, and
       ``flash_program`` on that netlist read every byte as 0. A ``BB`` on MISO alone
       stopped abc9 ("Visited AIG node more than once"), because the inout port's
       other bits were driven straight from a flip-flop with asynchronous reset, whose
       abc9 bypass box output was then both a port input and a box output.
     - serious (board contention)
     - Every flash ball has its own ``BB``, MISO with its output disabled and read
       through the buffer, and the SDRAM data balls are the controller's registered
       ``BB`` cells; no inout bit is driven from fabric. No synthesis option changed.
     - ``make pindir`` on every synthesis (fails on the old netlist with 33 problems,
       and on the planted cases of ``tests/model/test_pin_direction.py``);
       ``flash_program`` on the RTL
   * - D1
     - ``clk_core`` alone is reset 1 ns into the ``clk_sdram`` cycle that decides a
       WRITE, with the trace FIFO full. The FIFO's read side takes both resets, so its
       head register reloads from ``mem[0]`` at the end of that cycle, but the engine
       decides on its copy of the valid flag from the cycle before and the WRITE
       issues. Ring position 49 then holds record 49, which position 48 already holds.
       Clocks and resets says the controller finishes its current burst.
     - minor (the top level asserts ``rst_core`` and ``rst_sdram`` together)
     - The FIFO's read side takes both resets through a ``clk_sdram`` synchronizer
       and two more flops. Its valid flag falls an edge before its pointers and head
       address are cleared, so a head seen valid stays in the head register for the
       two edges in which the engine decides and issues its WRITE, and the engine
       needs no change.
     - trace unit ``core-reset`` (passes, and so does the same reset in the WRITE's
       issue cycle); the FIFO bench's check that a head seen valid stays two edges,
       over 40 resets of either side, catches a copy whose read side is reset at
       once
   * - D2
     - ``rst_sdram`` falls 0.4 ns after the SDRAM clock edge that registers a WRITE
       (bank 1, column 0xEC, 40,016 ns into the oversubscribed stream). The
       asynchronous clear of ``cmd_q``, ``ba_q`` and ``a_q`` changes CS#, CAS#, WE#, BA
       and A inside tIH, and the SDRAM model reports it. PLL0 lock has no relation to
       the clock, so every phase occurs. With the pins clearing in any order the SDRAM
       can register a mix of a command and COMMAND INHIBIT, for example a PRECHARGE
       (0010) read with WE# already high as an ACTIVE to an open bank, or a REFRESH as
       a READ. The controller before this change cleared these pins the same way.
     - minor (the ring is emptied and the SDRAM initialized again after the reset)
     - Clearing CS# alone asynchronously would still move a pin inside tIH. No
       register of the engine takes ``rst_sdram`` as a reset any more. It passes a
       two-flop synchronizer (``halt``), the ring side and DQM are reset an edge later,
       and the command and address stages run on the power-on reset, so the commands
       already decided reach the SDRAM and every pin changes on an edge. The lanes take
       their own synchronizer, two flops longer, so DQ is released on an edge after
       DQM is high. As no command is cut, a REFRESH in the pin stages is no longer
       lost either.
     - trace unit ``sdram-reset-phase`` (passes; the reset now falls 0.4 ns after the
       next SDRAM edge that registers a WRITE) and ``sdram-reset-refresh`` (the reset
       with a REFRESH in the pin stages; the SDRAM must register every REFRESH the
       engine issued, 81 against 80 before the change)
   * - D3
     - Trace design notes, SDRAM controller, put read data in the input register CAS
       latency plus four cycles after the READ is decided, and Command timing puts it
       there after the READ issues. A READ issued in cycle ``r`` leaves ``cmd_q`` on
       the edge that ends ``r + 2``, and its first word is in the input register at the
       end of ``r + 6``, seven cycles after the issue cycle begins and eight after the
       decision, so the first statement is a cycle short.
     - minor (documentation)
     - The figure stays under Command timing only, counted from the issue.
     - every trace unit case reads the ring back through the SDRAM model, which drives
       X outside each word's valid time
   * - D4
     - Command spacing, pin alignment, refresh and rate, worked cycle by cycle from the
       ok flags with decisions on alternate cycles. ACTIVE to WRITE or READ takes at
       least 4 cycles (tRCD 3), PRECHARGE to ACTIVE or REFRESH 4 (tRP 3), ACTIVE to
       PRECHARGE 6 (tRAS 6), ACTIVE to ACTIVE of a bank 10 (tRC 8), of another bank 2
       (tRRD 2), last write word to PRECHARGE 3 (tWR 2), REFRESH to the next command 8
       (tRFC 8), mode register to the next command 4 (tMRD 2). A WRITE and its first
       word leave on the edge that ends ``w + 2``, DQ is driven from ``w + 3`` to
       ``w + 6``, and a WRITE 4 cycles later follows with no gap. A refresh waits at
       most about 10 cycles while writing, so the 960-cycle timer keeps 8,192
       refreshes within 62.9 ms. A refresh costs about 18 cycles, 98.1 % or 30.6
       million records a second against the 20 million required. No fault found.
     - none
     - none needed
     - trace unit ``rate`` (30.64 million records a second) and every trace unit case
       with the SDRAM model's timing checks
   * - N3
     - Port 1's cable is pulled while port 0 stores at its full trace budget. Port 1
       was resynchronizing, so its loss record waited for the flush walk (512 core
       cycles), and until then the merge held every port at port 1's last good cycle:
       port 0 queued about 137 records, and two such losses in a row could overflow
       its FIFO. A breakpoint in port 1's drained records reached the sequencer late,
       and only a 63-cycle hold in the merge kept the capture end ahead of the
       records after it.
     - serious
     - The port stays live until the records received before the loss have passed
       its port core (``loss_drained``, at most 70 core cycles after ``rx_lost``),
       writes its loss record and history entry then, and leaves the live set 4
       cycles later. The walk runs after that. Drained summaries are sequenced in
       cycle order, so the capture end needs no hold (Budgets, Link loss). The trace
       filter queues two losses.
     - top-level testbench ``loss_budget``, ``loss_two_ports``, ``loss_twice`` and
       ``loss_drained_end``, each with its twins; trace unit ``drain`` and ``losses``;
       history unit ``losses``

Release 2
---------

The plan's release 1 corrections and its second release were reviewed once more from
the requirements and the plan alone. Rows N1, N2, N4 and N5 are that review's findings
on the second release; its N3 concerns release 1 and is in the table above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Two ``DP16KD`` gave the four nibble lookups all four of their ports. A
       ``DP16KD`` writes whole words, so a fill cycle either returned the written
       entry to a lookup in flight (a write with ``AWUSER`` ``0x0003`` matched a
       condition set for ``0x0005``) or waited for idle cycles and had no fixed
       length.
     - serious
     - Each nibble table has a ``DP16KD`` of its own, read on port A and written in
       whole words on port B by one fill engine beside the register bank, which works
       each port's words from a copy of all eight conditions' ``COND_USER`` words in a
       136-cycle walk (Matchers, release 2 design).
     - top-level testbench ``user_w_replay_write`` (a ``COND_USER`` write while the
       port drains a 16-beat W replay, every hit checked against the model run on the
       events that ``PORT_STATUS`` bit 6 shows the hold-off covering, and that bit
       checked against the hold-off in every core cycle) with its twin
       ``user_w_replay_write_wrong``; with the shared fill engine the tables are filled
       by its walks (run record User tests on the shared fill)
   * - N2
     - Block RAM keeps its contents through a core reset while the registers return to
       zero, so after a reset a zero mask failed user ``0x0000``, and a fill cut short
       by a reset left a condition matching its old value.
     - serious
     - A fill starts at every ``COND_USER`` write and at the end of the core reset,
       every condition of the port is held off until its tables are written, and a
       write during the port's walk restarts it. The hold-off cycles are in the
       interface (User tables and hold-off).
     - top-level testbench ``user_reset_mid_fill`` (a core reset in mid-walk and a
       register access in the first cycle after it), ``user_reset_pass`` (a zero mask
       passing a transaction whose match stage is cycle 41 after the reset, and
       ``PORT_STATUS`` bit 6 falling in that cycle), ``user_writes_back_to_back`` (eight
       ``COND_USER`` writes back to back) and ``user_two_ports`` (writes to two ports
       back to back, the second hold-off ending one walk after the first), each with
       its twin; model unit tests of the fill engine and hold-off
       (``tests/model/test_model_release2.py``), which fail on the per-port 16-cycle
       fill (run record User tests on the shared fill)
   * - N4
     - Distributed-RAM tables take 48 LUT sites a port, which a count of LUT4 and
       ``CCU2C`` alone counts as zero, and the bar had no fixed figure.
     - serious
     - The bar is 1,188 LUT sites, or a tenth of the release 1 matchers if they
       measure less in the same synthesis, counted with two sites a ``CCU2C`` and six
       a ``TRELLIS_DPR16X4``. The tables and the fill's copy are in block RAM, 157 of
       208 in all.
     - ``make lut-bar``, run record LUT bar of the second release: 1,026 LUT sites
       added against a bar of 988 on release 1.1's base (1,672 with the per-port
       fill), missed and listed in the known issues; the user tables and the copy are
       17 ``DP16KD`` with no LUT RAM
   * - N5
     - A wrong-last anomaly falls on a tracked read, whose slot holds ``ARUSER``, yet
       the anomaly skipped the user test, so a condition set on one master's user
       value fired for another master.
     - minor
     - The wrong-last anomaly takes the user test with its transaction's user field,
       and only a completion with no tracked transaction skips it (Matchers and
       conditions, User test).
     - top-level testbench ``user_wrong_last`` and its twin ``user_wrong_last_wrong``
       (as expected); model unit tests

Shared fill, release 2.1 and host software
------------------------------------------

The shared user-table fill, the release 2.1 closure changes (head registers at the
trace merge, the registered host decode) and the host software were reviewed once
from the requirements and the plan alone. No fault was shown in the closure changes.
H2, H4 and H5 are covered by the host software's tests, the unit tests on the fake pod
and the end-to-end tests of ``make host-e2e`` on the top level, which passed 11 of 11
on 6c4b791 and on f77532d (run record Host end-to-end tests).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - The bar counts LUT sites, so the 16 nibble tables and the fill's copy, 17
       ``DP16KD`` holding 3,072 bits, cost nothing in it, while the matchers they
       extend use no block RAM. Counted as distributed RAM the miss would be 230 LUT
       sites, not 38.
     - serious
     - The bar stays in LUT sites, and every report of it states the 17 block RAMs
       beside it with the image's total. Packing two tables a block would save 8
       blocks but add address multiplexers in LUTs, so it is not done.
     - ``make lut-bar`` prints the block RAMs added beside the bar, per unit
       (``tests/model/test_lut_bar.py``); the README, the release 2.1 record and the
       known issues give both
   * - H2
     - At a 1 MHz prototype clock the stop comes within one or two cycles of the
       breakpoint, so with ``POST_COUNT`` 4 the cycle ``c + P`` never arrives, and a
       host that waits for the freeze waits for ever.
     - serious
     - The capture ends at ``min(c + P, s)`` with ``s`` the last cycle the prototype
       ran (History, latency and trace, Capture end), ``pod wait`` has a time-out, and
       the guide says that P counts only cycles the prototype runs.
     - ``make -C tb/top host-sim-slow-stop`` (1 MHz, ``POST_COUNT`` 100,
       ``CAPTURE_END`` at the last cycle run, twin expecting ``c + P`` fails); the
       host end-to-end test ``slow_stop`` (``pod wait`` at a 1 MHz clock with
       ``POST_COUNT`` 100: capture end at the last cycle run, and the time-out on a
       held prototype, exit 6) and its twin
   * - H3
     - Clearing the 32-word copy after a core reset takes tens of cycles, and a
       ``COND_USER`` write landing in them would be overwritten by the clear while its
       read-back shows the new value. Only the bank's 1,024-cycle mirror walk, which
       holds host commands off for longer, keeps it from happening.
     - serious
     - The dependence is stated in the interface (User tables and hold-off) and the
       matcher design notes; a simulation assertion stops any run that writes during
       the reset walk.
     - top-level testbench ``user_first_write`` (a ``COND_USER`` write as the first
       host command after a core reset, then traffic that matches and traffic that
       the value rejects, both against the model) and its twin
       ``user_first_write_wrong``
   * - H4
     - Thirty-two user writes in condition order, one every 17 cycles, restart port
       0's walk seven times and hold port 3 off for 966 cycles. The bound of 544
       cycles after the last write to any port holds, but a host that keeps writing
       one port holds the higher ports off while it writes.
     - minor
     - The bound is stated per write, as the interface gives it, and the host loader
       writes the ``COND_USER`` words last and port by port.
     - host tests ``tests/host/test_settings_load.py`` (the loader's write order on
       the fake pod's command log); host end-to-end test ``pins`` (the first load's
       bytes at the FT232H model: 32 ``COND_USER`` writes port by port, last, then
       only ``PORT_STATUS`` reads until the hold-off clears) and its twin
   * - H5
     - A write whose beats matched range 0 keeps its accumulator bit while range 0 is
       moved, and once armed its B fires the condition, although the new settings
       would not.
     - minor
     - The loader ends by flushing every port whose match settings changed and waits
       out the settle window, logged as host flushes; ``--no-flush`` skips it and the
       guide states the risk.
     - host tests ``tests/host/test_settings_load.py`` (the flush of exactly the
       changed ports, none with ``--no-flush``); host end-to-end tests
       ``hold_open_flush`` and ``hold_open_no_flush`` (a write held open across a
       load: no hit after the flush, the old result firing without it) and their
       twin

Release 2.3 trace mends
-----------------------

The first form of the release 2.3 changes to the trace merge and the SDRAM reader (a
settled limit that let a held cycle leave, the restart floor, the stop held behind a
pending restart and the reader leaving a full readout FIFO) was reviewed once from the
documents and the RTL by working cases on a bench of the merge alone. Rows M1 to M6
are its findings. Row M7 is what the trace unit's ``loss_held`` and the top-level
``loss_order`` tests then showed, which replaced the settled limit by a draining host
stop. All were fixed before the full run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - A restart while port 0 holds 40 records of the floor cycle, with cycles
       released every 8 core cycles: port 0's old heads are discarded one every second
       cycle, and meanwhile ports 1 to 3 write cycles 11 to 15 ahead of port 0's
       cycle 11.
     - serious
     - While any head waits to be discarded below the floor, nothing leaves
       (``floor_hold``).
     - trace unit ``merge-restart`` (``backlog``, and its copy without the hold fails
       on the order check), ``restart_running`` and ``restart_end``
   * - M2
     - The same backlog with a capture end at cycle 13 of the new capture: the merge
       sees no eligible head while port 0's heads wait to be discarded, stops with
       ``ended`` set, and port 0's records of 11 to 13 never reach the ring.
     - serious
     - The capture does not end while ``floor_hold`` is set.
     - trace unit ``merge-restart`` (``backlog_end``)
   * - M3
     - Prototype held at cycle 20 with the capture end there, known only after 1,024
       quiet core cycles. Port 1's link drops 100 core cycles after the release, and
       under the settled limit of the first mend its loss record of cycle 20 leaves,
       although its first lost cycle lies past the end.
     - moderate
     - The settled limit is gone (row M7). A held cycle is written only by a capture
       end or by a host stop that drains, and both keep a loss record of their last
       cycle out.
     - trace unit ``merge-restart`` (``held_loss``, a capture end at 20, a host stop,
       and the prototype running on)
   * - M4
     - Running, output busy: restart, a stop 9 core cycles later and a restart 9 after
       that end with the trace stopped; so does a restart followed by a write with
       both bits.
     - moderate
     - A restart cancels a stop held behind a pending restart.
     - trace unit ``merge-restart`` (``rsr``, four sequences, and its copy without
       the cancel fails) and ``restart_stop``
   * - M5
     - After a partial read of words 0 to 3 the readout FIFO holds old words 4 to
       about 23. After a restart and a new stop, a first read of word 4 is answered
       with the old ring's word 4.
     - moderate
     - ``clk_core`` pops every word of the readout FIFO while the ring cannot be read.
     - by reasoning; trace unit ``restart_partial`` reads the new ring from word 0, not
       from a word that the old stream had fetched
   * - M6
     - A release of the newest cycle at each of the 17 phases of the merge's sample
       timer: under the settled limit its first record reached the output register 277
       to 292 core cycles later, while the Interface gave 288.
     - minor
     - With the drain (row M7) the figure that matters is when the usable cycle counts
       as settled, 273 to 288 core cycles after the release, which the Interface and
       the Trace design notes give.
     - trace unit ``merge-restart`` (``bound``, 34 release phases, a stop before and
       after the settle time)
   * - M7
     - Any limit that lets a held cycle ``X`` leave before ``X + 1`` is released lets a
       loss record of ``X`` come after it: the top-level ``loss_order`` and
       ``loss_order_b`` pull port 0's cable while the testbench holds the prototype,
       and port 0's loss record was written after the other ports' records of its last
       good cycle (also with the first fix for M3, which held only the loss record
       back, in the trace unit's ``loss_held``).
     - serious
     - The limit stays at the cycle before the usable one. The held cycle is written
       by a host stop taken with the usable cycle settled, which drains up to it as a
       capture end there would (``stop_drain``).
     - ``loss_order``, ``loss_order_b`` and trace unit ``loss_held`` fail on c72a8b0
       and 5036b16 and pass on 6576f84; ``stop_ended`` and ``trace_stop_held`` show the
       drain
