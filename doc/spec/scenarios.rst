Scenarios and the reference model
=================================

A scenario is a folder of plain text files that describes one run of the pod: what
each port's link carries in every prototype cycle, the register writes the host
makes, the faults injected on the links, and what the pod must do in response. The
traffic generator (``model/gen_traffic.py``) writes the folders in
``tests/cases/traffic/``, and the reference model (``model/run_model.py``) reads a
folder and writes the expected results beside the inputs. The top-level testbench
drives the pod from the same files and compares what it reads back from the pod
with the expected results.

The model works in prototype cycles only. Wherever the pod's behaviour depends on
link latency or clock phase, the testbench holds the prototype at a cycle boundary
until the pod has settled, so that the expected results are exact. The holds are
listed under `Driving a scenario`_.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Contents
   * - ``port0.txt`` to ``port3.txt``
     - generator
     - one record a line for every cycle of the scenario
   * - ``settings.txt``
     - generator
     - register writes and the cycle they precede
   * - ``events.txt``
     - generator
     - link faults, trigger inputs and timing values given to the model
   * - ``counts.txt`` (optional)
     - generator
     - ``port offset`` lines (decimal) for transmitters that send the prototype's
       count plus an offset; the testbench's ``+count_offsetN`` must agree with it
   * - ``expected.txt``
     - model
     - hits, breakpoints, log entries, counters, latency, trace
   * - ``history.txt``
     - model
     - frozen history of each port
   * - ``expected.json``
     - model
     - the contents of ``expected.txt`` as JSON, with the model's resume and
       hits-resumed cycles, for Python tests
   * - ``NAME_expected.txt``, ``NAME_history.txt`` (optional)
     - model
     - ``expected.txt`` and ``history.txt`` for a capture that the testbench starts
       itself (``release`` after a release of the stop latch, ``trace_restart`` after a
       trace restart), from the model's run of the same traffic with a trace restart at
       the cycle that the first line's comment names

Every file is line oriented. Numbers are lowercase hexadecimal without a prefix,
and fields are separated by one space. A line that starts with ``//`` is a comment,
and the first line of every generated file is a comment that names the command that
wrote it. A testbench reads a line with ``$fgets``, skips it if it starts with
``//``, and parses the rest with ``$sscanf``.

Records
~~~~~~~

Each line of ``portN.txt`` holds the cycle number (10 digits) and the 320-bit record
payload (80 digits), laid out as in the link format::

   0000001000 00000000000000000000000000000000000000000000000000000000000000000000000000000000

All four port files list the same consecutive cycles, so one cycle counter serves
them all. A cycle with no handshake has an all-zero payload and is still sent as a
record frame. Records of cycles that an event marks as lost are in the file too,
because the transmitter still counts them in its write-data balance and outstanding
counts (kind 0 and kind 1 idle frames).

Settings
~~~~~~~~

Each line of ``settings.txt`` is ``cycle address data`` (10, 4 and 8 digits). The
write is made after every record before ``cycle`` has been processed and before the
record of ``cycle``. Lines with the first cycle of the scenario are the initial
settings. Writes of one cycle are made in file order. Arming is a write of
``CONTROL`` bit 2, and a host flush is a write of ``CONTROL`` bits 11 to 8.

Events
~~~~~~

Each line of ``events.txt`` is a keyword and four numbers, unused ones zero.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``pull p a b 0``
     - the cable of port ``p`` is pulled: the link clock stops before the record
       frame of cycle ``a``, and the records of cycles ``a`` to ``b`` are never
       received
   * - ``reset p a b 0``
     - the FPGA that holds port ``p``'s transmitter is reset: as ``pull``, and the
       transmitter's balance and outstanding counts restart from zero with cycle
       ``b + 1``
   * - ``biterror p c w k``
     - bit ``k`` of word ``w`` of the record frame of cycle ``c`` is inverted, so
       that record is lost (framing error for bits 31 to 24 of word 0, otherwise a
       CRC error)
   * - ``trigger n c 0 0``
     - a rising edge on trigger input ``n`` counts in cycle ``c``
   * - ``resume p r 0 0``
     - the resume point of port ``p``'s next flush is cycle ``r``
   * - ``hitson p h 0 0``
     - the hit-enable cycle of port ``p`` after its next flush is ``h``
   * - ``sync p i s 0``
     - ID and direction pair ``i`` (writes 0 to 255, reads 256 to 511) of port
       ``p`` is synchronized by a kind 1 idle frame just before the record of cycle
       ``s``
   * - ``capture 0 e 0 0``
     - the capture end of the first breakpoint is cycle ``e``
   * - ``holdoff p c n k``
     - port ``p``'s ``COND_USER`` writes of one settings cycle take effect at event
       ``n`` (from 0) of the record of cycle ``c``, and the user-table hold-off
       covers ``k`` events of the port from there

The last five keywords carry values that the specification leaves to timing. The
model takes them from the file, or uses the defaults below, and predicts everything
else from them. A testbench that cannot hold the prototype as described writes the
values it read from the pod's log into a copy of ``events.txt`` and reruns the model
with ``--events``.

.. list-table:: Defaults of the timing values
   :header-rows: 1

   * - Value
     - Default
   * - resume point after reset
     - the first cycle of the scenario
   * - resume point after a pull or reset ending at ``b``
     - ``b + 1``
   * - resume point after a bit error at ``c``
     - ``c + 1``
   * - resume point after a tracking overflow in cycle ``c``
     - ``c + 1``
   * - resume point after a host flush written before cycle ``c``
     - ``c``
   * - synchronization of every ID
     - at the resume point, with the counts of the stream after the record before it
   * - hit-enable cycle
     - the resume point plus ``SETTLE``, or the last synchronization if later
   * - capture end
     - the breakpoint cycle plus ``POST_COUNT``
   * - ``COND_USER`` writes
     - take effect before the record of their settings cycle, and the hold-off
       covers no event

A resume, hits-resumed or sync line applies to the flush it follows: at or after the
default's earliest cycle and before the port's next pull, reset, bit error or host
flush. For a hits-resumed line that earliest cycle is the default hit-enable cycle of
the flush, because every transaction requested from the hit-enable cycle on must be
tracked. A resume or hits-resumed line that no flush takes is an error.

A holdoff line takes every ``COND_USER`` write of its port in the latest settings
cycle ``S`` at or before ``c + 1`` (the write cannot reach the port before the record
ahead of ``S`` has been sent), and no two lines may take the same cycle. The events of a port are counted in the order they pass its pipeline: for
each record B, R, AW, the W beats that the AW releases from staging, W and AR, a W
beat counting once when it is staged and once when it is replayed. A record with no
handshake has no event. At most one event a core cycle passes the match stage, so a
line whose writes find the fill engine idle and start one walk covers at most 136
events. A line whose hold-off also takes restarts of its own walk, or waits behind the
walks of other ports, covers at most 544 (Interface, User tables and hold-off). An event
that the hold-off covers sets no accumulator bit and fires no condition (Matchers and
conditions, section User test). The events of the port before event ``n`` of cycle
``c`` are tested with the earlier values. A holdoff line that finds no such writes is
an error, and so is a line with ``k`` above 544, or above 136 when its settings cycle
holds one ``COND_USER`` write of its port and no other port has a holdoff line.

The capture end is ``min(c + P, s)`` (see History, latency and trace, Capture end),
so a capture line later than the breakpoint cycle plus ``POST_COUNT``, or before the
breakpoint cycle, is an error, and so is a capture line in a scenario without a
breakpoint.

Expected results
~~~~~~~~~~~~~~~~

``expected.txt`` lists, in this order:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``hit``
     - cycle, port, condition, direction (1 read), ID, transaction start address,
       latency; one line for every condition that an event fires
   * - ``break``
     - cycle, source (0 to 35), port, condition, direction, ID, transaction start
       address, latency
   * - ``log``
     - position since reset (4 digits), 128-bit entry (32 digits)
   * - ``count``
     - port, register name, value (8 digits), 1 if exact
   * - ``global``
     - ``LOG_COUNT``, ``BREAK_COUNT`` and ``RELEASED`` with their values
   * - ``latency``
     - port, direction, count, minimum, maximum, sum
   * - ``bin``
     - port, direction, bin, count, for every bin that is not zero
   * - ``tracedrop``
     - port, records dropped by the budget up to the capture end
   * - ``capture``
     - capture end cycle of the first breakpoint (absent without a breakpoint)
   * - ``trace``
     - position, 128-bit trace record, in merge order

``history.txt`` holds ``port position entry`` lines, the 144-bit entries (36 digits)
of each port's frozen history from oldest to newest, at most 2,048 a port.

Counter lines cover ``RECORDS``, ``LOSSES``, ``OVERFLOWS``, ``UNTRACKED``,
``ANOMALIES``, ``HITS`` and ``OUTSTANDING`` at the end of the scenario. ``RECORDS``
of a port that lost its link is marked not exact, because it includes whatever the
receiver accepted between lock and the resume point. Every other counter is exact
given the resume, synchronization and hits-resumed cycles.

Driving a scenario
------------------

The holds below make every timing value equal to its default.

#. Reset the pod, let the links lock on idle frames, and make the writes of the
   first cycle. Start the prototype only when every port shows ``PORT_STATUS``
   bit 5 (all IDs synchronized).
#. Before the record of a cycle that has settings lines, hold the prototype until
   ``RELEASED`` shows the cycle before, then make the writes. After a host flush,
   also wait for ``PORT_STATUS`` bit 5 of the flushed port. After a ``COND_USER``
   write, also wait until the port's ``PORT_STATUS`` bit 6 reads 0, so that the
   hold-off covers no event.
#. For ``pull`` and ``reset``, stop the link clock before the record frame of cycle
   ``a`` and drop the records up to ``b``. Restore the clock and hold the prototype
   after cycle ``b`` until the port shows bit 5 again, then continue with ``b + 1``.
   For ``biterror``, corrupt the frame and hold after cycle ``c`` in the same way.
   A tracking overflow is found in the expected log, and the prototype is held
   after its cycle in the same way.
#. For ``trigger n c``, hold the prototype until ``RELEASED`` shows ``c - 1`` and
   then raise the input. The edge is stamped with ``c - 1``, a cycle already
   released, so it counts in cycle ``c``.
#. After the first breakpoint, leave the stop latch set until the capture has been
   read back (``CAPTURE_STATUS`` frozen, then the capture end, the trace and the
   histories), because a release starts a new capture. After every breakpoint,
   measure the stop latency, write ``CONTROL`` bit 0 to release the stop latch and let
   the prototype run on.
#. Where the capture end depends on where the prototype stops (``POST_COUNT`` larger
   than the cycles the prototype runs after the breakpoint), hold the prototype after
   the cycle the scenario's ``capture`` line gives, so that this is the last cycle it
   runs whatever the stop time.
#. After the last record, wait for ``RELEASED`` to reach the last cycle, then read
   the counters, the log, the latency statistics and the histograms.

Hits are visible only inside the pod, on each port core's output (``out_hit`` with
``out_cycle``), and as totals in ``HITS``. Breakpoints are compared with the
breakpoint entries of the log and with ``clk_stop``.

The log interleaves entries from the link managers, the port cores and the
sequencer, and the order between different writers depends on timing. The model
lists entries by cycle, then the breakpoint, then ports in number order. The
testbench therefore compares the entries as a set of 128-bit values, then the order
of the breakpoint entries, then for each port the order of its loss, resume,
hits-resumed, overflow and flush entries. ``LOG_COUNT`` and ``BREAK_COUNT`` are
compared directly.

Rules the model applies
-----------------------

Where the other pages leave a choice open, the model behaves as follows.

.. list-table::
   :header-rows: 1

   * - Subject
     - Rule
   * - start after reset
     - every port starts as after a flush: a resume entry and an admitted entry at
       the first record, and the hit-enable cycle at the first record plus
       ``SETTLE``
   * - admission
     - every port's records of a cycle are taken to reach the sequencer in one core
       cycle, so one port is checked a record: first checks lowest port first, then
       re-checks of held-out ports in turn, with none in the record after an
       admission; a port that is not checked waits for its next record, and the
       checked record is not queued. Entries carry the port's own count. An admitted
       port whose count differs from another admitted port's, or an offset beside a
       trigger input, is refused as a scenario the model cannot follow
   * - synchronization
     - kind 1 idle frames between the first kind 0 frame and the resume record
       synchronize their IDs with the counts at that point
   * - end of a write's data
     - the AW's beat count decides it; WLAST only raises the anomaly
   * - wrong last flag
     - one anomaly for RLAST before the last beat, one for RLAST missing at the
       last beat; beats past the last keep counting with no further anomaly
   * - replayed W beat
     - processed as part of its AW's record, so its hits and its history and
       trace entries carry the AW's cycle and the write's ID; the staging pass is
       not recorded
   * - B before the last W beat
     - the write completes; its remaining beats are counted and discarded, and each
       leaves with ID 0, addresses 0 and the dropped flag
   * - W beat of a placeholder
     - the placeholder's ID, addresses 0 and the dropped flag
   * - overflow
     - the overflowing event and every later event of the port are dropped until
       the resume point; the log entry carries the overflowing record's cycle
   * - host flush
     - the log entry carries the last cycle processed before the flush
   * - counting
     - ``UNTRACKED`` counts dropped B and RLAST beats; ``ANOMALIES`` counts events
       with an anomaly, also before the hit-enable cycle; ``HITS`` adds one for every
       condition an event fires
   * - breakpoint fields
     - the transaction start address, and the latency of a completion (0 for other
       events); a breakpoint on trigger sources alone has port, condition and
       transaction zero and the trigger sources (bits 35 to 32) in the reason field
   * - prototype trigger
     - counts from records that a port processes, not from dropped or lost ones
   * - history
     - channel events only (no entry for a record without a handshake); the last
       of a record's entries carries end of cycle; a loss entry carries the last
       good cycle
   * - latency
     - a write tracked without hits still counts when it was requested at or after
       the hit-enable cycle; the statistics are never frozen
   * - trace budget
     - the bucket starts empty at reset and gains the rate once for every record
       the port processes; a gap record is stored ahead of the events of the cycle
       in which the bucket reaches the resume level, and carries that cycle
   * - trace loss records
     - stored whatever the filter and budget, in the merge at the last good cycle
   * - capture
     - history and trace freeze at the capture end of the first breakpoint, and
       arming again does not restart them; a loss entry and its trace record are kept
       by the rule of History, latency and trace, Capture end
   * - user test
     - tested directly as ``((user ^ value) & mask) == 0`` on every beat, the
       completion and a wrong-last anomaly, which is what filled tables give; the
       reset fill and any fill whose hold-off no holdoff line names cover no event
   * - trace settings
     - the interface has no trace or histogram registers, so the model and the
       generator use port block offsets ``0x08`` (bits 4 to 0 kinds, 15 to 8
       conditions), ``0x09`` (ID value and mask), ``0x0A`` (ranges), ``0x0B`` (bits 5
       to 0 rate, 14 to 8 resume level, 0 taken as 32) and ``0x0C`` (histogram
       shift)

Python package
--------------

``model/podmodel`` uses the standard library only.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``frames``
     - ``Record`` with ``pack_payload`` and ``unpack_payload``; ``crc16``,
       ``crc16_bits`` and ``frame_crc``; ``record_frame``, ``idle_frame`` and
       ``decode_frame`` (raises ``FrameError`` with the loss reason); ``balance_info``,
       ``count_info`` and their decoders; ``word_to_lanes`` and ``lanes_to_word``;
       ``StreamCounts``, the transmitter's balance and outstanding counts
   * - ``traffic``
     - ``Txn`` and ``PortTraffic``, which schedules transactions into records under
       the AXI ordering rules; ``random_request``, ``burst_fits``, ``beat_lanes``;
       ``check_axi``, which lists protocol faults in a record stream
   * - ``matchers``
     - ``beat_address``; ``PortMatch`` with the port's register decode, ``beat_ok``,
       ``completion_hits``, ``anomaly_hits`` and ``user_hits``, and ``schedule`` and
       ``advance``, which place a ``COND_USER`` write and its hold-off at an event
   * - ``usertables``
     - ``FillEngine``, the copy of the ``COND_USER`` registers, the pending ports, the
       walks and the nibble tables of all four ports with their hold-off, core cycle by
       core cycle; ``held_cycles``, the held-off cycles of each port after given
       ``COND_USER`` writes and a core reset, counted as in the interface's table
   * - ``tracker``
     - ``PortTracker``: ``process(cycle, record)`` returns the ``PortEvent`` list of
       one record and raises ``Overflow``; ``flush``, ``resume(balance)`` and
       ``sync(read, id, count)`` drive resynchronization, and ``hits_from`` holds
       the hit-enable cycle
   * - ``sequencer``
     - ``Sequencer`` (``arm``, ``disarm``, ``process(cycle, sources)``) and
       ``LogEntry`` with ``pack`` and ``unpack``
   * - ``history``
     - ``Capture``: history, latency statistics, trace filter, budget and merge
   * - ``pod``
     - ``Pod`` and ``predict(scenario)``, which returns the results as plain data
       and the ``Pod`` it ran; ``initial_resync=False`` starts every port
       synchronized instead
   * - ``registers``
     - register addresses and the writes for ranges, masks, conditions and steps
   * - ``scenario``
     - ``Scenario``, ``read_scenario``, ``write_scenario``, ``write_expected`` and
       ``read_expected``

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 model/gen_traffic.py [name ...] [--seed n]``
     - writes the scenarios and their expected results into ``tests/cases/traffic``
   * - ``python3 model/run_model.py folder [--events file] [--out folder]``
     - writes the expected results of a scenario
   * - ``python3 model/check_expected.py``
     - reruns the model on every committed scenario and fails on any difference
   * - ``python3 model/gen_traffic.py --list``
     - lists the scenarios with their seeds

The generator checks each scenario's traffic with ``check_axi`` and its results
against what the scenario is meant to show, and stops with an error if either
fails. Only ``anomalies``, ``b_before_data`` and ``wrap_rebuild`` carry protocol faults,
on purpose, and the generator checks that they carry no other.

Most ports are scheduled by ``PortTraffic``. A few tests need handshakes in exact
cycles, such as a record that carries all five channels and an AW releasing 16
staged W beats, and the scheduler cannot be steered that closely. For such a port
the generator places every handshake itself (``HandPort`` in the generator), and
the records go through ``check_axi`` like any other.

Committed scenarios
-------------------

Every scenario writes ``SETTLE`` as 32 cycles, so the hit-enable cycle after reset
is 32 cycles after the first record. The ``resume_*`` scenarios then write 8 before
their cable pull. Every planned hit is on a transaction requested
at or after the hit-enable cycle of its port, and an absorbing write that must not
fire is requested after it too, so that only the absorbed beats keep it quiet.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Cycles
     - What it shows
   * - ``ooo_reads``
     - 1,001
     - out-of-order reads across eight IDs with interleaved beats, back-to-back beats
       and transactions of one ID, IDs reused in the cycle of their completion and
       the cycle after; reorder, range, ID and latency conditions, one reorder
       threshold set above the deepest distance, two breakpoints
   * - ``write_lead``
     - 1,109
     - W in the AW's cycle, W lagging by up to 40 cycles and W leading by up to
       exactly 16 beats; narrow beats, strobe holes and a data mask; a range that
       only a replayed beat hits
   * - ``bursts``
     - 946
     - INCR, WRAP and FIXED of every size, INCR up to 256 beats and unaligned;
       ranges on a wrapped beat, the last beat of 256, one past it, and an
       unaligned FIXED address
   * - ``full_256``
     - 801
     - port 3 at exactly 256 outstanding reads and writes, with a completion and a
       new request in the same cycle on both sides; no overflow
   * - ``saturate``
     - 461
     - every channel of every port in every cycle, across the roll-over of the
       header's 24 cycle bits; a four-step sequence over all ports
   * - ``two_port_hits``
     - 621
     - hits on a saturated and a quiet port in one cycle (the breakpoint names the
       lower port), a step that must ignore an earlier hit of the lagging port, and
       a window missed by one cycle
   * - ``cable_pull``
     - 1,401
     - two pulls of port 1 mid-burst, the first with W data owed, the second with W
       data ahead of an AW sent after it; a breakpoint on port 0 during the pull;
       writes, reads and the absorbing write that must not fire; trace with a loss
       record
   * - ``trigger_hit``
     - 1,001
     - trigger input then hit within a window, a hit before the trigger that must
       not count, the prototype trigger bit with a second hit outside its window,
       and a breakpoint on a trigger input alone
   * - ``reorder``
     - 451
     - reads and writes completed in reverse order, distances 0 to 8, thresholds at
       and above the deepest distance
   * - ``anomalies``
     - 901
     - B and R with no transaction, early and missing RLAST and WLAST, burst type
       3, a 257th outstanding read (overflow and flush of port 3) and a 17th staged
       W beat (overflow of port 1), whose write then absorbs every beat and must
       not fire
   * - ``windows``
     - 901
     - a step completed exactly at its window and one cycle late, three sources in
       one cycle, a source fired twice in one cycle counted once, a count of 0
   * - ``link_events``
     - 1,201
     - a bit error on port 2, an FPGA reset on port 3 and a host flush of port 0,
       each with a transaction across it that must not fire and a breakpoint after
       hits resume
   * - ``trace_budget``
     - 361
     - trace filters on kind, ID and range, budgets summing to 32 sixteenths,
       oversubscribed so that gap records appear, and a histogram shift
   * - ``queues_full``
     - 261
     - every port carries all five channels from 80 cycles before the hit, and
       each port's hit-cycle record holds an AW that releases 16 staged W beats,
       the deepest queue a port reaches at 10 MHz; the hit is a B on port 0
   * - ``queues_cap``
     - 307
     - port 0 carries all five channels in the seven records that end with the
       hit, the first releasing 16 staged W beats and each later one replaying the
       beat that led its AW by a cycle (six events a record); the testbench sends
       these records faster than the specification allows, so that the record FIFO
       reaches its cap
   * - ``aw_backlog``
     - 345
     - four times a record that releases 16 staged W beats, followed by two
       records that each carry only an AW of ID 0x5A, so that the two AW events
       meet back to back behind queued records; a four-step sequence on four of
       those writes
   * - ``pull_after_hit``
     - 801
     - a matching B in the last record before a cable pull (port 1) and before a
       record with a CRC error (port 2), each in a record that releases 16 staged W
       beats, so that it is still queued when the loss is seen
   * - ``restart_hold``
     - 1,301
     - background traffic on every port and breakpoints on port 0 at 500 and 1,100
       cycles, for the directed test of a transmitter that restarts its cycle count
   * - ``b_before_data``
     - 626
     - on port 0, two writes whose B comes after their first W beat, the second
       while 255 writes are held, so that the next AW takes its slot before the
       leftover beats arrive; those beats carry the data that condition 1 matches,
       and only a later write may fire it
   * - ``wrap_rebuild``
     - 145
     - on port 0, a 16-beat WRAP write that hits range 0 only with its wrapped beat,
       then a 32-beat WRAP write that hits range 1 only when rebuilt as INCR, as a
       two-step sequence; a 3-beat WRAP write rebuilt as INCR by both rules
   * - ``history_ring``
     - 901
     - mixed bursts on every port, then every channel of every port busy, and a
       breakpoint on a read of port 2 while all four are saturated, after more than
       2,148 events on each port, so every history ring has wrapped
   * - ``history_post_max``
     - 901
     - the traffic of ``history_ring`` with ``POST_COUNT`` at 0xFFFFFFFF and a capture
       line two cycles after the breakpoint, where the prototype is held
   * - ``stop_1mhz``
     - 241
     - background traffic kept by the trace filters on every port, ``POST_COUNT`` at 8
       and a capture line at the breakpoint cycle, for a 1 MHz prototype that stops
       in that cycle
   * - ``latency_mix``
     - 1,701
     - out-of-order completions of reads and writes on every port, read beats
       interleaved across IDs, latencies of 2 to 700 cycles, histogram shifts of 0, 2,
       0 and 7, and completions in the saturated bin 511
   * - ``trace_mix``
     - 941
     - trace filters on a data mask, an ID value and mask, a range set and condition
       sets, budgets oversubscribed on ports 0 and 1 (gap records), a CRC error on
       port 3 (loss record) and more than 512 stored records
   * - ``trace_skew``
     - 501
     - every channel of every port busy for 420 cycles, every event kept by the
       filters, budgets of 12, 8, 8 and 4 sixteenths with resume levels of 32, 16, 8
       and 40 records, and ``POST_COUNT`` at 4
   * - ``trace_overload``
     - 1,581
     - the same for 1,500 cycles with budgets of 8 sixteenths on every port, so gap
       records are written and charged all along
   * - ``pull_capture``
     - 601
     - light traffic kept in full by the trace, a breakpoint on port 0 with
       ``POST_COUNT`` at 4, and port 1's cable pulled two cycles after it, inside a
       16-beat read and a 16-beat write
   * - ``loss_budget``
     - 521
     - port 0 busy on every channel with every event kept at 24 sixteenths, and
       port 1's cable pulled for 60 cycles right after a record that releases 16
       staged W beats, so that port 1 still drains when the loss is seen; a
       breakpoint on port 0 after port 1 has resumed, ``POST_COUNT`` at 4
   * - ``loss_two_ports``
     - 523
     - the same with port 1's cable pulled and, two cycles later, a CRC error in
       port 2's record behind its own 16-beat replay (4 sixteenths each)
   * - ``loss_twice``
     - 612
     - the traffic of ``loss_budget``, then a second loss on port 1, a CRC error 30
       cycles after its resume point behind a new 16-beat replay
   * - ``loss_drained_end``
     - 521
     - port 1's breakpoint is the B in a record that releases 16 staged W beats, the
       next record follows whole and the one after it fails its CRC, so the hit and
       one more record are drained after the loss; ``POST_COUNT`` at 0 and every event
       of every port kept at 8 sixteenths
   * - ``acceptance``
     - 2,001
     - the release acceptance traffic on all four ports, described below
   * - ``range16_17``
     - 205
     - on port 0, reads and writes at the first and last beat of ranges 16 and 17,
       one beat outside on each side, and a burst that enters range 16 on its third
       beat; conditions on range 16 alone, range 17 alone, both with range 0, and
       every release 1 range; port 0's trace keeps range 17 only
   * - ``user_match``
     - 269
     - on port 0, writes and reads whose user field matches, misses by one nibble in
       each nibble, falls in a nibble that the mask ignores, or meets a zero mask, and
       a user test joined with range 16 on the same beat; user conditions on ports 1
       to 3 over background traffic whose user fields come from a small set
   * - ``user_wrong_last``
     - 303
     - early and missing RLAST and early WLAST on transactions whose user field the
       anomaly condition accepts or rejects, and a B and an R with no transaction,
       which skip the user test
   * - ``user_w_replay``
     - 133
     - a ``COND_USER`` write while port 0 replays 16 staged W beats of a write with
       ``AWUSER`` 0x0003, with a holdoff line over the last 12 replayed beats and the
       write's B after the hold-off; a condition set for 0x0005 must never fire on it,
       and a held-off beat sets no accumulator bit even at mask zero
   * - ``user_writes_back_to_back``
     - 293
     - eight ``COND_USER`` writes back to back on port 2 between two phases of
       traffic, each condition firing on its old value before them and on its new
       value after
   * - ``user_two_ports``
     - 143
     - ``COND_USER`` writes to ports 2 and 1 back to back while every port completes a
       one-beat read or write in every cycle; port 1 waits for port 2's walk, so its
       holdoff line covers about twice the events of port 2's, and ports 0 and 3 are
       not held off
   * - ``user_random``
     - 901
     - random traffic on every port with user fields from a small set, random user
       values and masks, ranges 16 and 17 in random conditions and trace range sets
   * - ``resume_deficit``, ``resume_deficit_late``, ``resume_balanced``
     - 189
     - on port 0, three W beats of a write whose AW is not yet sent, a cable pull
       with the prototype paused, then reads at the hit-enable cycle (or 2 later) and
       a write that absorbs the deficit; both reads must hit and only the write is
       quiet. ``resume_balanced`` has no early beats and gives three hits
   * - ``admit_in_step``, ``admit_two_held``
     - 601
     - all four links on one clock with equal records on ports 1 to 3 at 5 MHz, port
       1's count 317 ahead (and port 2's 400 ahead in the second), so ports 2 and 3
       must be admitted while port 1 is held out; the second pulls port 3 and flushes
       port 0 so that a held-out port's re-check is seen
   * - ``loss_order``, ``loss_order_b``
     - 901
     - random traffic on all four ports with every kind kept, all four cables pulled
       within 10 cycles and port 0 pulled again at another port's resume point, while
       the prototype is held; every loss record must follow its port's events of its
       last good cycle and precede the other ports' records of that cycle

Acceptance traffic
------------------

The release is accepted on one scenario that puts every kind of table work that the
context pipeline resolves by forwarding into the same run as a link loss, the
cross-port sequencer and the trace filters. ``acceptance`` is 2,000 cycles long and
committed. ``acceptance_long`` is the same traffic over 10,400 cycles. It is written
for each generator seed of a release run into the build folder (``make -C tb/top
acceptance-long SEEDS="1 2 3 4 5"``), because one seed takes about 5 MB. Positions
below are given as a share of the length ``L`` after the first cycle, so the two
scenarios differ only in how much background traffic they carry.

Every port carries mixed traffic from the fourth cycle to 60 cycles before the end.
A request comes every 6 cycles on average, 60 % of them reads (50 % on port 2), with
IDs 1 to 8 and INCR, WRAP and FIXED bursts of 1 to 8 beats. Each completion comes
2 to 60 cycles after its request at the earliest, B and R pick any ready ID, and a
read beat moves to another ready read with a probability of 0.4. On ports 0, 2
and 3, 15 % of the requests wait for the completion of the previous request of their
ID and direction and go out in that cycle or the next, so the ID table entry is
emptied and taken again at once. On port 3, 15 % of the writes send their data up
to 16 cycles ahead of the AW.

.. list-table:: Directed parts of the acceptance traffic
   :header-rows: 1

   * - Part
     - Traffic and settings
   * - cable pull
     - port 1's cable is pulled from ``0.35 L`` for 61 cycles, during a 16-beat read
       (an idle cycle between beats) and a 16-beat write. A write on range 1 owes its
       data across the pull, and a read on range 0 completes after it. Neither may
       fire its condition (port 1 conditions 1 and 0)
   * - first breakpoint
     - a three-step sequence: two read completions on port 2 with a reorder distance
       of at least 2 (condition 0), then port 1's read on range 0 (condition 0),
       requested after hits resume and completing near ``0.70 L``, then within 100
       cycles a write on port 3 whose beat carries the marker data 0xACCE55ED in its
       upper half, on range 1 (condition 0). A write with the same marker completes
       60 cycles before the port 1 read and must not end the sequence
   * - capture
     - ``POST_COUNT`` is 4, so the trace and the histories freeze at ``c + 4`` of the
       first breakpoint. The testbench holds the prototype after ``c + 4``
       (``+stop_hold=4``), which makes the capture end and ``TRACE_DROPPED`` exact
   * - second breakpoint
     - armed 20 cycles after the first, a read of ID 0x44 on port 0's range 0,
       requested in the cycle after the completion that left ID 0x44 with nothing
       outstanding, near ``0.82 L``
   * - third breakpoint
     - armed 20 cycles after the second, one step that counts two hits of port 2
       condition 2 or port 3 condition 1: a write of ID 0x45 on port 2's range 0
       that takes its ID in the cycle after the previous write of that ID completed,
       and a read on port 3's range 0, near ``0.92 L``. The later of the two ends it
   * - other conditions
     - reorder, ID and latency conditions on every port that fire on the mixed
       traffic and count only in ``HITS``. The histogram shift of each port is its
       port number

.. list-table:: Trace settings of the acceptance traffic
   :header-rows: 1

   * - Port
     - Kinds kept
     - Other filters
     - Rate (sixteenths)
     - Resume level
   * - 0
     - R, AR
     - none
     - 4
     - 16
   * - 1
     - all
     - none
     - 6
     - 32
   * - 2
     - all
     - conditions 0 and 2
     - 4
     - 32
   * - 3
     - all
     - ID value 0x02, mask 0x06
     - 8
     - 32

The generator stops unless the traffic shows what the scenario is for: both bursts
cut by the pull and the owed data and the late read after it; at least four
out-of-order completions of each direction, four interleaved read beats and one pair
of R beats of one ID from different reads in successive cycles on every port; an ID
taken again in the cycle after the completion that emptied it, for reads and for
writes on ports 0, 2 and 3, and in the same cycle somewhere; no overflow or anomaly;
the three breakpoints on the transactions named above; port 1's loss and resume
entries at the pull's ends; trace records of every port in cycle order with port 1's
loss record and gap records of at least two ports. In ``acceptance`` port 1's frozen
history holds its loss entry, and in ``acceptance_long`` every history ring has
wrapped.

   * - ``disarm``
     - 461
     - a two-step sequence disarmed after its first step, so the second step's hit
       raises no breakpoint; armed again, it starts at step 0 and breaks only once
       both steps have fired again
