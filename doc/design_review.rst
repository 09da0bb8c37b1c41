Design review
=============

The plan was reviewed before design work by working concrete cases through it:
rates, buffer depths, clock crossings, resources and pins. Each row below is a fault
that a case showed, with its fix and the test or run that covers it. Rows R1 to R12
come from the review of the plan. Rows S1 to S6 come from a second reading of the
plan against the requirements, and rows W1 onward were found while writing this
specification.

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
       testbench ``cable_pull`` and ``link_events``
   * - R2
     - A hit on a port with a full queue waits for a port that failed silently, and
       a hold counted from the hit's arrival passes 1.5 µs. A port whose count
       restarted holds every hit to its limit.
     - serious
     - Each record is stamped at its receiver and a held hit is released 960 ns
       after the stamp. A port whose cycle is outside a 64-cycle window is held out.
       Any unexpected word is a loss.
     - top-level testbench ``two_port_hits``, ``silent``, ``queues_deadline``,
       ``restart_count`` (fails, see Known issues) and ``restart_hold``; sequencer unit
       testbench (deadline release, admission)
   * - R3
     - Lock needed 4 record frames. With the prototype stopped, a reseated cable never
       relocks, and below 40 kHz 4 frames take over 100 µs.
     - serious
     - Idle frames are CRC-protected, lock takes 4 good frames of either kind, and
       the expected cycle comes from the first record frame.
     - link unit testbench (lock 6.6 to 9.1 µs after a pull); top-level testbench
       ``relock_stopped`` and ``relock_slow``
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
       than the specification)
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
     - top-level testbench ``trigger_hit``, ``trigger_live`` (fails, see Known
       issues) and ``trigger_window``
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
       test of four reads outstanding across a pull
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
       cycle count. A held-out port is rechecked at every record and admitted when
       its count is back inside the window.
     - top-level testbench ``restart_count`` (fails, see Known issues) and
       ``restart_hold``; sequencer unit testbench (held-out port admitted when its
       count returns)
