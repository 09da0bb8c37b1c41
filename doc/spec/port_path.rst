Port data path
==============

Each port turns its records into channel events, tracks every outstanding
transaction in its context tables, and evaluates each beat and each completion
against its match conditions. One event enters the context pipeline every core
cycle, and the pipeline never stalls.

Record FIFO
-----------

Records cross from the link clock ``sclk_N`` to ``clk_core`` in a FIFO with Gray
pointers. The FIFO reports full at 6 entries. A record that finds it full is a
tracking overflow, which flushes the port like a lost link. When a record becomes
visible on the core side it is stamped with the free-running 16-bit core cycle
counter. The stamp sets the record's sequencer deadline.

While the port is resynchronizing after a flush, the receiver also writes the
contents of idle frames into the FIFO as control entries, one at a time: an idle
frame is written only when no other control entry is queued. Which frames are
written follows a fixed order, so that every ID pair is reached whatever the round
trip through the FIFO is:

1. When the port's resync level rises, the receiver clears a 512-bit map of pairs
   already forwarded.
2. It first forwards one kind 0 frame (the balance).
3. After that it forwards a kind 1 frame only if its pair's bit in the map is clear,
   and sets the bit. Kind 0 frames are no longer forwarded.

A simpler rule, forwarding any idle frame whenever no control entry is queued, could
stall resynchronization for ever: kinds alternate, so a round trip of an even number
of frames forwards only one kind, and other round trips reach the count frames of
only some pairs. With the map, every free slot takes a pair not yet forwarded, so
all 512 pairs are forwarded within as many rotations as the round trip is long in
count frames. Records count toward the FIFO cap of 6 entries, and a control entry is
written only below it, so at most one control entry is ever ahead of a record.
Control entries are not written while the port is synchronized.

Event split
-----------

The splitter turns each record into at most five channel events in the fixed order
B, R, AW, W, AR. A record with no handshake becomes one ``NONE`` event, so every
record leaves at least one event. The last event of a record carries the
end-of-cycle flag, which tells the sequencer that the port has delivered that cycle.
A control entry becomes one ``SYNC`` event. A control entry can arrive just after
the port has finished resynchronizing, because the receiver sees the end of the
resync mode through a synchronizer, so a ``SYNC`` event is ignored while the port is
not resynchronizing.

.. list-table:: Event fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - kind
     - 3
     - B 0, R 1, AW 2, W 3, AR 4, NONE 5, SYNC 6
   * - id
     - 8
     - channel ID (B, R, AW, AR)
   * - addr, len, size, burst, user
     - 40, 8, 3, 2, 16
     - request fields (AW, AR)
   * - data, strb, last
     - 64, 8, 1
     - beat fields (W, R); R events carry all strobes set
   * - resp
     - 2
     - response (B, R)
   * - cycle
     - 40
     - prototype cycle of the record
   * - stamp
     - 16
     - core cycle at which the record became visible
   * - end_of_cycle
     - 1
     - last event of its record
   * - trigger
     - 1
     - prototype trigger bit of the record, on the end-of-cycle event
   * - sync kind, info
     - 4, 24
     - idle frame contents (SYNC)

Transaction tracking
--------------------

.. list-table::
   :header-rows: 1

   * - Event
     - Table work
   * - AW, AR
     - take a free slot, fill it with the request and its issue cycle and sequence
       number, append it to the ID's list; an AW also joins the AW order queue
   * - W
     - beat of the oldest write whose data is incomplete; with no such write the beat
       waits in W staging
   * - R
     - beat of the head transaction of its ID; RLAST pops the head and frees the slot
   * - B
     - pops the head write of its ID, evaluates the completion, frees the slot

Reads number their beats from the ID table's beat index, writes from the AW order
queue's beat counter. A B, or any R beat, that finds its ID's list empty is an
anomaly ("no outstanding transaction") and is otherwise dropped, so a stray read
burst raises one anomaly a beat. An R beat with RLAST clear
that reaches the transaction's last beat, or an R beat with RLAST set before the last
beat, is an anomaly ("last flag at the wrong beat"); the transaction completes at the
RLAST beat in both cases. The same holds for WLAST against AWLEN on the write side,
where the AW order queue's beat count decides the end of the write's data.

A port tracks at most 256 outstanding transactions per direction. The 257th
outstanding request, a 17th W beat waiting in staging, or an AW that finds the AW
order queue full (256 entries, placeholders included) is a tracking overflow and
flushes the port.

Issue sequence numbers are 16 bits and count requests per port and direction from
0 after each flush. The reorder distance of a completion is the highest sequence number that has
completed so far in that port and direction (before this completion) minus the
completion's own, floored at 0 and saturated at 511. The subtraction is made modulo
2^16, so a distance above 32,767 is not defined; it needs a transaction to stay
outstanding while 32,768 later requests of its direction complete.

A B that arrives before its write's last W beat completes the write, and the write's
remaining beats are discarded. A W beat replayed from staging takes the cycle of the
AW that released it. After a tracking overflow the overflowing event and everything
after it are dropped until the resume point.

Latency is the completion's cycle minus its request's cycle, in prototype cycles.

Resynchronization after a flush
-------------------------------

A flush (link loss, tracking overflow, or host command) empties every table of the
port in 512 core cycles. Transactions that were outstanding at the loss are then
unknown to the pod, and two things must be recovered from the transmitter before any
hit is trusted: which W beats belong to writes the pod never saw, and how many
completions of each ID belong to requests the pod never saw.

1. The port drops records until the first control entry of kind 0 (balance). The
   record after that entry is the resume point, and its cycle is logged.
2. A positive balance ``n`` means the next ``n`` W beats belong to writes sent before
   the resume point, so they are discarded. A negative balance ``-n`` means ``n``
   beats of writes not yet sent have already gone by. The deficit is carried across
   successive AWs: each new AW absorbs as many of its beats as the deficit still
   holds, the deficit drops by that number, and a write that absorbed any beat is
   tracked without hits.
   The deficit is applied before staged W beats are replayed, and owed beats are
   discarded before the AW order queue takes any beat.
3. At the resume point every ID of both directions is unsynchronized. A request of
   an unsynchronized ID is not given a slot. An AW still joins the AW order queue as
   a placeholder, so its W beats are counted and discarded, and each of them leaves
   the port core with the placeholder's ID, addresses 0 and the dropped flag. Each AW
   order queue entry holds its own length and beat count, because a placeholder has
   no slot to hold them, and a placeholder absorbs the deficit like any other AW. A
   completion of an unsynchronized ID is counted and dropped.
4. A control entry of kind 1 for an unsynchronized ID (including one that arrives
   between the balance entry and the resume record) and direction synchronizes it.
   Every transaction it counts was sent before that point and is untracked, so the
   ID's skip count is set to the outstanding count. From then on requests of the ID
   are tracked, and its next ``skip`` completions are dropped (for reads, the R
   beats up to and including each RLAST, one skip per RLAST) before completions are
   matched again. A kind 1 entry before the balance entry is ignored, and after the
   resume point a kind 0 entry, or a kind 1 entry for an ID already synchronized, is
   ignored.
5. Hits resume at the hit-enable cycle: the first record at which every ID is
   synchronized and the settle window (a host setting in prototype cycles, 4,096 by
   default) has passed since the resume point. The hit-enable cycle is logged.
6. Only transactions whose request was handshaked at or after the hit-enable cycle
   take part in hits, in the reorder distance and in latency statistics. Such a
   transaction is always tracked, because every ID is synchronized by then. A
   transaction requested earlier may or may not be tracked, depending on when its ID
   synchronized, so it is never matched.

Issue sequence numbers count every request from the resume point, tracked or not,
and only completions of eligible transactions raise the highest completed sequence
number. The same rules apply after power-on, which the port treats as a flush.

The resume point and the hit-enable cycle depend on where the receiver locked and
which idle frames it forwarded, so they are timing dependent. Everything else is
not: given the two logged cycles, every hit, reorder distance and latency follows
from the traffic alone. The reference model takes both cycles from the pod's
breakpoint log. Counters of dropped and untracked completions between the resume
point and the hit-enable cycle are not predicted exactly.
