History, latency and trace
==========================

Every event that leaves a port's context pipeline feeds three consumers that never
push back on it: the pre-trigger history, the latency statistics and the trace
filter. All three work in prototype cycles, so what they keep depends only on the
traffic and the settings, not on link latency or clock phase.

Commit and release
------------------

An event is committed to history and trace only after the sequencer has released
its cycle. A port that runs ahead of the others holds its newest events in a pending
buffer of 64 events, which covers the 960 ns deadline at one event per core cycle.

Capture end
-----------

After a breakpoint at cycle ``c`` the capture ends at the earliest of three points:

* every event of cycle ``c + P`` has been committed (``P`` is ``POST_COUNT``);
* the prototype has stopped: the stop acknowledge input is high and no live port has
  received a record frame for 1,024 core cycles (13.7 µs);
* the sequencer has forgotten its released cycle (Sequencer and stop, Release rule), so
  no later cycle of that count will come.

The second point matters because the stop pin halts the prototype a cycle or two
after ``c``. Without it, a prototype at 1 MHz with ``P = 8`` would never reach
``c + 8`` and the capture would never end. At capture end every pending event of a
released cycle is committed, history freezes, and the trace ring stops after its
last record. The capture end cycle is ``min(c + P, s)``, where ``s`` is the last
cycle the prototype ran (the last released cycle in the two later cases), and it is
readable by the host.

A link loss belongs to the capture when its first lost cycle, the last good cycle
plus one, is at or before the capture end cycle. Its history entry and its trace record
are then both kept, and otherwise neither is. With the capture ending at cycle 0x112c,
a pull whose last good cycle is 0x112b is kept, while a pull whose last good cycle is
0x112c is not, although the port's events of cycle 0x112c are.

A breakpoint can lie in the records that a lost port drains after its loss, the
records it received whole before the loss was seen. Such a port stays in the
sequencer's live set until those records have passed it (Budgets, Link loss), so the
breakpoint is sequenced in cycle order like any other, and the capture ends by the
same rule at ``min(c + P, s)``. Drained records of cycles after the capture end cycle
are not stored, any more than the other ports' records of those cycles, and the loss
itself is kept only if its first lost cycle is at or before the capture end cycle.
For example, with ``P = 2``, a breakpoint in port 1's drained record of cycle 0x2040
and port 1's last good cycle 0x2045, the capture ends at 0x2042. Port 1's drained
records of 0x2043 to 0x2045 and its loss are neither in its history nor in the trace.

A summary that reaches the sequencer after its cycle was released is late and is
processed alone (Sequencer and stop). For a drained record this can only happen when
the record misses its deadline, which the stop latency budget excludes, so in every
test ``LATE_COUNT`` must stay unchanged across a loss.

**Restart of the whole prototype.** Once every port has gone and the sequencer has
forgotten its released cycle, every cycle of the count that ran before has been released,
and the count that follows may start below it. History and trace then take the old count
as ended: all of it comes before all of the new count, whatever the cycle numbers. Each
port's loss entry and loss record of the old count stand after the port's last events of
that count and before its restarted events. With several restarts in a row, each count
comes before the next in the same way, however many wait in the trace at once. A capture that ends in the new count keeps
them, since their first lost cycles lie before its end, and its ring and trace go on from
them with the restarted events up to the capture end cycle. A capture that ends at the
forgetting itself ends at the last released cycle, and a loss whose last good cycle is that
cycle stays out by the rule above. A capture started before the first release of the new
count, by a trace restart or a release of the stop latch, starts with the first cycle of
the new count. Its trace holds nothing of the old count, loss records included, and its
histories commit nothing more of it, loss entries included, while the ring keeps the
entries it already held, as at every restart. For the trace, "before" means before the
merge takes the restart (Interface, section Trace), which a running trace does only
after its stop marker has gone out.
Events of the new count are committed only once the sequencer has released their cycles,
as always. For example, with the old count last released at 0x3AB2BAFEF7, a restart at
0x1BA7 and a breakpoint at 0x1D14 with ``P = 2``, each port's frozen history ends with its
events of 0x1D16, after its loss entry of 0x3AB2BAFEF7 and its events from 0x1BA7, and the
trace holds every kept record of the old count, the four loss records and every kept
record of 0x1BA7 to 0x1D16, in that order.

History
-------

Each port writes every channel event, unfiltered, into a circular buffer of 2,048 entries of
144 bits (16 block RAMs). The frozen history is exactly the 2,048 events that end
with the last event of the capture end cycle. A record with no handshake writes no
entry, and the last entry of a record carries the end-of-cycle flag. A link loss
writes a loss entry with the last good cycle. Every loss writes its own entry, in the
order of the losses and after the port's events before it, also when a second loss
comes before the port has finished flushing after the first. History and trace freeze at the first
breakpoint after arming, and re-arming does not restart them until the host releases
the stop latch. After a restart of the whole prototype the ring goes on past the port's
loss entry with the restarted events, in the order of section Capture end, and no event
waits for a cycle of the old count, so ``HISTORY_OVERFLOWS`` stays zero.

.. list-table:: History entry
   :header-rows: 1

   * - Bits
     - Field
   * - 2 to 0
     - kind (B 0, R 1, AW 2, W 3, AR 4, loss 7)
   * - 3
     - end of cycle
   * - 43 to 4
     - cycle
   * - 51 to 44
     - ID (the transaction's, and for W beats the ``out_id`` that Context pipeline,
       section Output, gives)
   * - 52
     - tracked without hits or dropped
   * - 143 to 53
     - AW, AR: address, length, size, burst, user (40, 8, 3, 2, 16); W: data, strobes,
       last (64, 8, 1); R: data, response, last (64, 2, 1); B: response (2); loss:
       last good cycle (40) and reason (4)

A loss entry has the end-of-cycle bit, the ID and bit 52 clear.

Latency
-------

Each port and direction keeps the minimum, maximum and sum of completion latencies
and a histogram of 512 bins in block RAM. The bin is the latency shifted right by a
host-set amount (0 to 7), saturated at 511. Back-to-back updates of one bin are
forwarded, so every completion is counted. Only completions of eligible transactions
(requested at or after the port's hit-enable cycle) are recorded, including writes
tracked without hits, and a dropped completion is never recorded.

Trace
-----

Trace records are 128 bits. A per-port filter keeps an event when its kind is
selected and it passes an ID value and mask, a range set (the event's address lies in
one of the selected ranges 0 to 17 of the port, or the set is empty), a data-mask set (the
event is not a W or R beat, or its data passes one of the selected data masks of the
port with its byte strobes, or the set is empty), and a condition set (the event fired
one of the selected conditions, or the set is empty). The range and data-mask results
are the port's own matchers' results for the event, so the filter adds no comparator.

A per-port token budget then decides whether a kept record is stored. The bucket
gains the port's rate (0 to 32 sixteenths of a record) every prototype cycle, up to
64 records. A stored record costs one record of tokens. The bucket starts empty after reset and
gains its rate once for every record the port processes, before that record's
events are filtered. Loss records bypass the filter and the budget. When a record finds too few
tokens it is dropped and counted, and the port stops storing until the bucket has
refilled to the resume level (host-set, 32 records by default). At that point the
port stores one gap record, which is charged like any other record, with the count
of records dropped and the first cycle dropped, stamped with the cycle in which it is
stored, and then resumes. Because gap
records are charged and storage resumes only in bursts of the resume level, a port
under sustained overload stores at most its rate in records including gaps, and at
least 31 of every 32 stored records are events.

Kept events of cycles past a known capture end are charged to the bucket as usual;
only ``TRACE_DROPPED`` leaves their drops out. A flush or a link loss leaves the
bucket's level as it is.

The four rates must sum to at most 32 sixteenths (2 records a cycle at 10 MHz, 20
million a second). The per-port FIFOs hold 512 records. A port can store one record per core cycle while
the merge serves ports in cycle order, so one port's FIFO can reach about 290 records
(141 were seen in the trace unit testbench with skewed budgets), and 512 is the depth of
the four block RAMs a 128-bit port FIFO needs anyway. An overflow
there is a fault, logged with a gap record of its own kind.

The merge releases records in order of cycle, port and event position, each cycle
once the sequencer has released a later one or it is the capture end, at most one every second core cycle, and an asynchronous
FIFO carries them to the SDRAM domain. It keeps the next record of each port in a head
register of its own and decides the order and the capture end on those. A port whose link is lost keeps its place in that order until its loss record
has left. The records it drains after the loss and the loss record, which sorts after
the port's events of its last good cycle, therefore leave in cycle order. The SDRAM controller writes full pages with bank interleave and refreshes
every 7.8 µs. Its raw rate is 500 MB/s, so at 70 % efficiency it stores 21.9
million records a second against the 20 million the budgets allow. The 64 MB ring
holds 4,194,304 records.

.. list-table:: Trace record
   :header-rows: 1

   * - Bits
     - Field
   * - 2 to 0
     - kind (B 0, R 1, AW 2, W 3, AR 4, gap 5, overflow gap 6, loss 7)
   * - 4 to 3
     - port
   * - 44 to 5
     - cycle
   * - 52 to 45
     - ID
   * - 127 to 53
     - AW, AR: address, length, size, burst (40, 8, 3, 2); W: data, strobes, last
       (64, 8, 1); R: data, response, last (64, 2, 1); B: response, latency (2, 16);
       gap: records dropped (32) and first cycle dropped (40); loss: last good cycle
       (40) and reason (4)

Gap, overflow gap and loss records carry ID 0. A loss record's cycle field holds its
last good cycle, and an overflow gap record carries the cycle of the last event that
the port's filter took before writing it.
