Context pipeline
================

The context pipeline tracks every outstanding transaction of one port and gives
each beat and completion the state of its own transaction. It takes one event
every core cycle, in record order, and never stalls. The only time it refuses a new
event is while it replays staged W beats behind the AW that owns them, and the
record FIFO absorbs that wait. The rules of Port data path hold throughout, and
the points they leave open are settled here.

This page describes the port core as built (``rtl/portb``). It was built from a stage
plan, and Changes from the stage plan lists where the two differ. The Murphi pipeline
model follows the port core (see Model check). In the port core's own testbench,
removing any one of the three forwarding paths fails cases.

Tables
------

Each port keeps the tables below. A slot is a transaction's place in the pool. The
pool of each direction has 256 slots, exactly the outstanding limit (see Pool size),
so a slot number is 8 bits.

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Storage
   * - ID table
     - per direction and ID: head slot, tail slot, count, beat index of the head
       read (16 bits), skip count, synchronized bit (51 bits)
     - 512 x 51, two DP16KD
   * - pool
     - per direction and slot: address, length, size, burst, user, issue cycle,
       issue sequence number, eligible bit, quiet bit, ID (135 bits)
     - 512 x 135, four DP16KD
   * - next-slot table
     - per direction and slot: the slot after it in its ID list
     - 2 x 256 x 8, distributed RAM
   * - open bits
     - per write slot: set by the AW, cleared by the B
     - 256 x 1, distributed RAM
   * - accumulator
     - per direction and slot: one bit per condition and the highest read response
     - 2 x 256 x 10, distributed RAM
   * - free lists
     - per direction, freed slots waiting to be taken again
     - two queues of 256 x 8 in one DP16KD
   * - AW order queue
     - writes whose data is incomplete, in AW order: placeholder bit, slot (the ID
       for a placeholder), length, first beat, low byte of the issue sequence number
       (33 bits)
     - 256 x 33, one DP16KD, full at 256 entries
   * - W staging
     - W beats that came before any write could take them: data, strobes, last
     - 16 x 73, distributed RAM
   * - counters
     - per direction: held slots, issue sequence number, never-used slots handed
       out, highest completed sequence number; synchronized pairs, AW order queue
       entries, beat count of the queue head, owed beats, deficit, beats to discard
     - registers

That is eight DP16KD a port. The free lists and the AW order queue keep the first two
entries of each queue in registers and the rest in block RAM, so the head is always a
register and a push to an empty queue is at the head in the next cycle. Slots that
have not been used since the last walk are handed out first, in slot order, by a
counter per direction. The free list supplies slots only once all 256 have been used.

Stages
------

An event is accepted into C0 from the event splitter, or from W staging during a
replay. It leaves the pipeline from the C8 register, eight cycles after it entered
C0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - accept
     - W staging, owed beats, deficit and discards (see Front end); an AW starts its
       replay here
   * - C0
     - ID table read address (direction, ID)
   * - C1
     - ID table data out of the block RAM; key compares with the events in C2 and
       C3, and the ID entry for C2 chosen from the read and the entries of those
       events; event kind decoded; settle window compare
   * - C2
     - allocate, append, pop, skip and synchronize on the chosen ID entry;
       next-slot read and write; open bit write; free list pop and push; AW order
       queue head, push and pop; pool write by requests; pool read address; ID table
       write; held slots and other counters; tracking overflow
   * - C3
     - pool data out of the block RAM, registered at the end of C3; open bit read
   * - C4
     - beat address; latency; reorder distance and highest completed sequence
       number; stale W check; last flag check of R and W beats
   * - C5
     - beat tests, first stage (beat_match)
   * - C6
     - beat tests, second stage; accumulator read with forwarding
   * - C7
     - accumulator write; transaction tests (txn_match) take the completion
   * - C8
     - output register, with the hits of txn_match

Every table is read in one stage and written a fixed number of stages later. A read
compares its key with every event in flight between those stages and takes the
newest value, and these forwarding paths are the only hazard mechanism.

.. list-table::
   :header-rows: 1

   * - Table
     - Read
     - Written
     - Forwarding
   * - ID table
     - address in C0, data in C2
     - end of C2
     - from the entries of the events in C3 and C4, C3 first; the key is direction
       and ID
   * - next-slot table
     - C2, asynchronous
     - end of C2
     - none, read and written in the same stage
   * - open bits
     - C3, asynchronous
     - end of C2
     - none, see below
   * - pool
     - address in C2, data in C4
     - end of C2, by the request
     - none, a beat or completion is always behind its request
   * - AW order queue
     - head in C2
     - push and pop at the end of C2
     - none, the head is a register
   * - free lists
     - head in C2
     - pop and push at the end of C2
     - none, a pushed slot can be taken in the next cycle at the earliest
   * - accumulator
     - C6, asynchronous
     - end of C7
     - from the value written by the event in C7; the key is direction and slot
   * - held slots, other counters
     - C2 or C4
     - end of the same stage
     - none

The key compares for the ID table are made in C1, against the events then in C2 and
C3, and the choice is made at the end of C1 as well. The entry register of C2 takes
the new entry that the event in C2 is forming when that event has the same key, else
the entry of the event in C3 when it has, else the block RAM read. C2 therefore
starts from a register, and a pop addresses the next-slot table straight from it.
The forwarding select sits behind the C2 work, on the way back into the register,
not in front of the next-slot read. An event passes its entry on whenever it read
the same key (requests, B, R and count entries), whether or not it wrote the table.
An event that did not write passes on the value it read, so this is harmless. The
held count is read and written in C2, so the overflow check sees every earlier event
without forwarding.

The ID table needs two forwarding paths. The entry read for an event in C0 is
sampled at the same clock edge at which the event then in C2 writes, and a
block RAM read that meets a write to the same address on the other port is not
defined, so the event two ahead (now in C4) is forwarded as well as the event one
ahead (now in C3).

The open bit is written in C2 and read in C3, so a W beat in C3 sees the bit as it
was before the C2 work of the same cycle.

These cases all resolve through the paths above:

* Back-to-back beats of one ID: the second R beat takes the beat index and list
  pointers from the first one in C3.
* An ID reused in the event after its completion: the AR takes the popped entry
  from the R in C3, and a B followed by an AW works the same way.
* A B right behind its last W: the W reads the open bit in C3 in the cycle in which
  the B clears it in C2, so the beat still belongs to its write. The B's
  accumulator read in C6 takes the W's write in C7.
* A W in its AW's cycle: the splitter puts the W right behind the AW, and the AW
  order queue head is a register. The W reads the pool and the open bit one cycle
  after the AW wrote them, and its accumulator read in C6 takes the clear written
  by the AW in C7.
* An R in the cycle after its AR: the R takes the appended entry from the AR in C3
  or C4, and its pool read comes one cycle after the AR's pool write.
* A slot taken right after its free: a slot popped by a B or an RLAST in C2 goes to
  a request in C2 in the next cycle when the free list was empty. The old owner
  read the pool in the cycle of the pop, and the new owner's accumulator clear in
  its C7 comes after the old owner's accumulator write.

Front end
---------

W beats carry no ID, so the decisions that follow their order are made as an event
is accepted, before C0, from three counters that depend on the order of events
alone. The owed count is the number of W beats that the writes in the AW order
queue still wait for. The discard count and the deficit come from the balance at
the resume point (see Resynchronization).

* A W is discarded while the discard count is above zero. Otherwise it goes to the
  AW order queue if the owed count is above zero, and waits in W staging if not.
  A W that finds W staging full (a 17th beat) is a tracking overflow.
* An AW of ``n`` beats first absorbs ``min(deficit, n)`` beats, then owes the
  rest. If W staging holds beats, the AW is followed at once by a replay of
  ``min(staged, owed by the AW)`` staged beats, oldest first, before any new event
  is accepted. Beats that the AW cannot take stay staged.

A replayed beat leaves the pipeline as a W event with the cycle and stamp of the
AW's record. When the AW is the last event of its record, the last replayed beat
takes over its end-of-cycle flag and trigger bit, so the whole replay belongs to the
AW's cycle and an anomaly on a replayed beat is a hit in that cycle. The staged beat
itself left the pipeline when it arrived, as a W event with no transaction (ID 0,
addresses 0, not dropped). A beat that leads its AW therefore leaves the port core
twice, and no output field tells the staging pass from the replay. A replay of 16
beats costs 16 cycles, which the record FIFO cap of Port data path allows for.

Work at C2
----------

.. list-table::
   :header-rows: 1

   * - Event
     - Work
   * - AW, AR
     - Unsynchronized ID: no slot; an AW that owes beats joins the AW order queue
       as a placeholder. Otherwise, with 256 slots held in the direction, a
       tracking overflow. Otherwise take a never-used slot or the free list head,
       write the pool, link the slot after the tail (next-slot write) or make it
       the head, and count it. An AW also sets the slot's open bit and, if it owes
       beats, joins the AW order queue with the low byte of its sequence number.
       Every request takes the next issue sequence number.
   * - W
     - Beat of the AW order queue head at the head's beat count. The last beat by
       count pops the head. A placeholder's beat does no slot work. Any other beat
       reads the slot's pool entry, and C4 decides whether it still belongs to its
       write (see Writes completed before their data).
   * - R
     - Dropped on an unsynchronized ID, or while the skip count is above zero (an
       RLAST lowers it by one). An anomaly on an empty list. Otherwise the beat of
       the head read at the ID's beat index. RLAST pops the head, frees the slot and
       clears the beat index, and any other beat raises the beat index.
   * - B
     - Dropped as for R, one skip per B. An anomaly on an empty list. Otherwise pops
       the head write, clears its open bit, frees its slot and completes it, whether
       or not its data is complete.
   * - SYNC kind 1
     - On an unsynchronized pair: set the synchronized bit, set the skip count to
       the count carried by the entry, and count the pair as synchronized.
   * - SYNC kind 0, NONE
     - nothing

A B, or any R beat, on a synchronized ID with no skip left and an empty list is an
anomaly ("no outstanding transaction"). Every such R beat is flagged, not only the
one with RLAST, so a four-beat read that the port has no record of counts four
anomalies in ``ANOMALIES`` and can fire an anomaly condition on each beat.
``UNTRACKED`` counts only the B and RLAST events that resynchronization drops. The
last flag check ("last flag at the wrong beat") needs the burst length, so it is made
in C4, from the pool entry for R beats and from the AW order queue entry, carried
along from C2, for W beats.

Writes completed before their data
----------------------------------

A B that arrives before the last W beat of its write frees the slot at C2 like any
other B. The write's AW order queue entry stays until its last beat by count, so the
leftover beats still go to that entry. By then the slot may belong to a later
write, so such a beat must not take anything from it. C4 keeps a W beat only if the
open bit it read in C3 is set and the low byte of the pool entry's sequence number
equals the one in the queue entry. Otherwise the beat is discarded. It does no
accumulator work, raises no anomaly and leaves with ID 0, both addresses 0 and the
dropped flag set, whoever holds the slot by then. The beat address is zeroed before
C5, so the beat tests also see address 0.

The two tests together decide exactly whether the B has been seen. While the write
holds the slot its open bit is set and the pool entry is its own. Its B clears the
bit at C2, and a W beat behind the B reads the bit at C3 at least one cycle later
(a beat right ahead of the B reads it in the cycle of the clear and still belongs to
the write). If a later write has taken the slot since, the bit is set again but the
sequence byte differs.

The low byte is enough. The entry is at the queue head when its beats arrive, and
every write issued after it is in the queue behind it, because the deficit is used up
by the earliest writes after a resume. A later owner of the slot therefore found at
most 255 entries ahead of it, or it would have overflowed, so its sequence number is
1 to 255 above the stale write's. The open bits are not cleared by a walk, because
only slots allocated after the walk reach the AW order queue and the AW sets the bit.

Beat address
------------

C4 rebuilds the address of beat ``n`` from the pool entry as Matchers and
conditions, section Beat address, states. The wrap mask is used only when the burst
type is WRAP and the length field is 1, 3, 7 or 15, so no divider is needed, and
every other WRAP takes the INCR sum. A read that runs past its length without RLAST
keeps counting, and its later beats take the addresses that the same rule gives. The
beat index is 16 bits and wraps after beat 65,535.

Pool size
---------

A popped slot goes back to its free list at C2, in the cycle its completion pops it.
Its pool entry is read in that same cycle, and a later owner clears the accumulator
entry in its own C7, behind every event of the old transaction. A request is given a
slot only if fewer than 256 slots are held in its direction. Held slots, slots on the
free list and slots not yet used since the walk always add up to 256, so such a
request always finds one, and a pool of exactly the outstanding limit never runs
dry. A pushed slot is at the head of an empty free list in the next cycle.

The stage plan returned the slot at the end of C7 instead, because the accumulator
entry is read in C6 and written in C7. Its pool then needs a margin. Let ``k`` of the
five events in C3 to C7 be pops and ``a`` of them allocations, with
``a <= 5 - k``. Before those five events at most 256 slots were held, so now at most
``256 + a - k`` are held, and the slots in use are at most
``min(255 + k, 256 + a) <= min(255 + k, 261 - k)``. The largest value is 258, at
``k = 3``, so that pool needed at least 259 slots, and the plan kept 261. The Murphi
pipeline model checks both at its own size. With the free at C2 a pool of exactly
the outstanding limit never runs dry, and with the free moved to C7 it runs dry.

Latency
-------

The first event of a record reaches the port core output ten core cycles after the
splitter takes the record from the record FIFO: one cycle in the record register,
one in the event register and eight from C0 to C8. That is 133 ns at 75 MHz, inside
the 200 ns that the stop latency budget gives to the event split, context pipeline,
matchers and condition. Each later event of the record adds a cycle, and a replay
delays the events behind its AW by one cycle per replayed beat.

Flush
-----

A flush starts on ``flush_request`` from the link manager, on a host flush, on a
tracking overflow found by the port core, or on ``rx_overflow`` from the record
FIFO. From that cycle no new event enters C0. The splitter goes on taking records,
and their events are dropped without leaving the port core, as Port data path
requires. Events already in C0 to C7 finish their table work and leave as usual,
except after an overflow at C2 (see Tracking overflow).

When the pipeline is empty, from C0 to the output register, the port walks its
tables for 512 cycles. The walk writes every ID table entry to count 0, skip 0 and
unsynchronized, empties both free lists and the AW order queue, resets the counters
of never-used slots so that slots 0 to 255 are handed out in order again, and clears
W staging and every tracking counter. The pool, the next-slot tables, the
accumulators and the open bits keep their contents, since a new owner writes or
clears each of them before it is read.

The link manager holds ``flush_request`` until ``flush_done``, which pulses at the end
of the next walk that runs to completion. A new flush cause during the drain,
the walk or the wait for the balance starts a new drain and walk. A flush request
that comes during a walk started by another cause is therefore answered by the walk
after it, and one that comes while the port waits for the balance makes
``rx_resync`` fall and rise again, so the receiver forwards a fresh balance. An
``rx_overflow`` during a flush restarts it in the same way and is logged and counted
as a tracking overflow. Power-on is treated as a flush, so a walk runs as the core
reset is released.

Resynchronization
-----------------

After the walk the port raises ``rx_resync`` and waits for the balance entry,
dropping every record and every other control entry. ``rx_resync`` stays low during
the drain and the walk so that the receiver's first forwarded frame, the balance,
comes only when the port can use it. ``rx_resync`` falls when every pair is
synchronized.

#. The balance entry ends the wait. A positive balance loads the discard count, and
   a negative one the deficit. The record after it is the resume point, and the
   port logs its cycle (log type 3).
#. Every ID of both directions is unsynchronized after the walk, and the
   synchronized pair count is 0. Each kind 1 entry for an unsynchronized pair,
   including one between the balance entry and the resume record, synchronizes it
   as in Work at C2. Kind 1 entries for synchronized pairs, later balance entries,
   and any ``SYNC`` event while the port is not resynchronizing are ignored.
#. Hits are enabled from the first record whose cycle is at least the resume cycle
   plus the settle window (``SETTLE``) and at which all 512 pairs are synchronized.
   That record's cycle is the hit-enable cycle, and the port logs it (log type 4).
#. A request that passes C2 while hits are enabled marks its slot eligible. A write
   that absorbed any beat of the deficit is marked quiet. Only eligible
   transactions raise hits, give a reorder distance, raise the highest completed
   sequence number and set ``out_eligible`` at completion, and a quiet one raises
   no hit.

Sequence numbers are 16 bits and count every request from the resume point,
tracked or not, per direction.

Tracking overflow
-----------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Found in
   * - a request of a synchronized ID with 256 slots held in its direction
     - C2
   * - an AW that owes beats and finds 256 entries in the AW order queue,
       placeholders included
     - C2
   * - a W that finds W staging full
     - accept
   * - ``rx_overflow`` from the record FIFO
     - accept

The overflowing event and every event after it are dropped until the resume point,
and the events ahead of it leave as usual. An overflow at C2 is acted on one cycle
later. The event then in C2 is held from the tables, and it and the events in C1
and C0 are removed together with the overflowing one. A W that overflows W staging
never enters C0.

The port logs the overflow (log type 7) with the cycle of the overflowing event, or
for ``rx_overflow`` with the cycle of the last record that entered the pipeline,
counts it in ``OVERFLOWS`` and flushes. A staging overflow found in the same cycle as
an overflow at C2 belongs to an event behind it, so it is neither logged nor counted.
A write whose B came before its data holds no slot but keeps its AW order queue
entry, so such writes are bounded by the queue and cannot exhaust the pool.

Anomalies
---------

.. list-table::
   :header-rows: 1

   * - Bit
     - Anomaly
     - Events
   * - 0
     - no outstanding transaction
     - B, or any R beat, on a synchronized ID with no skip left and an empty list
   * - 1
     - last flag at the wrong beat
     - R beat at its read's last beat without RLAST, or with RLAST before it; W beat
       that still belongs to its write and whose WLAST differs from being the
       write's last beat by count

Every event with an anomaly is counted once in ``ANOMALIES``. An anomaly of no
transaction raises hits once hits are enabled, and one of a transaction only when
that transaction is eligible and not quiet.

Output
------

The port core output is the one in Units and their boundaries, section Port core
output, with no further fields. An event that finds no transaction, or a W beat that
no tracked write takes, still leaves with the fields below.

.. list-table::
   :header-rows: 1

   * - Event
     - ``out_id``
     - ``out_addr``, ``out_txn_addr``
     - ``out_dropped``
   * - B or R dropped by resynchronization
     - its own ID
     - 0
     - 1
   * - B or R with no outstanding transaction
     - its own ID
     - 0
     - 0
   * - AW or AR of an unsynchronized ID
     - its own ID
     - the request address
     - 1
   * - W discarded from the balance
     - 0
     - 0
     - 1
   * - staging pass of a W
     - 0
     - 0
     - 0
   * - W beat of a placeholder
     - the placeholder's ID
     - 0
     - 1
   * - W beat of a write whose B came first
     - 0
     - 0
     - 1

For example, a write of four beats whose B arrives after its second beat completes at
the B, and its third and fourth beats each leave as a W event with ID 0, address 0
and ``out_dropped`` set. They do so whether the slot is still free or a later write
has taken it (see Writes completed before their data).

.. list-table:: Counters of the port register block
   :header-rows: 1

   * - Register
     - Counts
   * - ``RECORDS``
     - records taken from the record FIFO, control entries not included
   * - ``OVERFLOWS``
     - tracking overflows
   * - ``UNTRACKED``
     - completions after the resume point dropped on an unsynchronized ID or by a
       skip count
   * - ``ANOMALIES``
     - events after the resume point with an anomaly
   * - ``HITS``
     - conditions fired, summed over ``out_hit``
   * - ``OUTSTANDING``
     - slots held per direction

Changes from the stage plan
---------------------------

The stage plan is the design that the Murphi pipeline model first checked. The port
core departs from it as below. Most changes were made to meet timing with fewer block
RAMs, as the run record Port core out-of-context runs describes. Dropping the
events after a flush follows Port data path, and flagging every R beat on an empty
list follows the reference model.

.. list-table::
   :header-rows: 1

   * - Item
     - Stage plan
     - Port core
   * - slot free
     - end of C7; 261 slots a direction, 9-bit slot numbers, eight pool DP16KD
     - C2, by the pop itself; 256 slots, 8-bit slot numbers, four pool DP16KD
   * - free lists
     - one DP16KD each, refilled by the walk with slots 0 to 260
     - two queues in one DP16KD, emptied by the walk; never-used slots handed out
       by a counter first
   * - queue heads
     - three entries in registers
     - two entries in registers
   * - ID table entry
     - 46 bits; the beat index stops at 511
     - 51 bits; a 16-bit beat index that wraps after 65,535
   * - C3 forwarding
     - the entry of the event in C3 when it wrote
     - the new entry of the event one ahead whenever it read the same key, chosen at
       the end of C1 while that event is still in C2
   * - C4 forwarding
     - chosen in C2
     - chosen at the end of C1, with the C3 forwarding, so C2 starts from a register
   * - held count
     - written at the end of C3, with the change of the event in C3 added in C2
     - read and written in C2
   * - settle window compare
     - C0
     - C1
   * - B before its write's data
     - a two-bit write state per slot (idle, data pending, B seen); the slot freed
       by the write's last W beat
     - the slot freed by the B; leftover beats recognised in C4 from a one-bit open
       flag and the low byte of the sequence number, kept in the pool entry and the
       AW order queue entry; the pool entry also holds the ID
   * - W last flag check
     - C2
     - C4
   * - overflow at C2
     - acted on at once
     - one cycle later, with the event then in C2 held from the tables
   * - events after a flush
     - passed through the pipeline as passive events
     - dropped before C0
   * - R beat on an empty list
     - an anomaly only with RLAST; other beats dropped silently
     - an anomaly on every beat
   * - output
     - C7
     - C8, after txn_match, ten core cycles after the record FIFO pop
   * - output fields
     - ``out_replay`` and ``out_latency_valid`` added
     - neither; ``out_eligible`` marks a completion of an eligible transaction, and
       a replay is not marked
   * - flush causes during a flush
     - a request during a walk answered by that walk; ``flush_done`` after every
       walk; ``rx_overflow`` ignored
     - any new cause starts a new drain and walk; ``flush_done`` only after a walk
       that follows ``flush_request``; ``rx_overflow`` restarts the flush

Model check
-----------

The Murphi pipeline model (``formal/murphi/pipeline.m``) runs the port core's
pipeline cycle by cycle against a reference of the AXI stream, with every table the
port core keeps for tracking and only its forwarding paths. It follows the RTL, not
the stage plan above, where the two differ:

* The ID table is read at C0 and written at the end of C2. A read that meets the C2
  write of the same entry on the same edge gives an undefined value, as the block
  RAM does. In C1 the entry left by the event in C3 replaces the read when that
  event read the same key, and a match with the event in C2 is registered. C2 then
  picks one of two, so an entry is passed on whenever the event ahead read the
  key, whether or not it wrote. The port core makes that second pick at the end of
  C1 from the new entry of the event then in C2, which is the value the model's C2
  takes from the event in C3, so the two agree cycle by cycle.
* A popped slot goes back to the free list at C2. The free list is a FIFO that the
  walk fills in slot order, which is the order in which the port core hands out
  never-used slots and then its queue. Each direction has exactly as many slots as
  its outstanding limit.
* The held count changes at C2, and a request that finds the limit reached
  overflows there. The overflowing event leaves the pipeline. In the next cycle the
  event in C2 is held from the tables, and it and the events in C1 and C0 leave
  too.
* A W beat reads its slot's open bit at C3, before the C2 work of the same cycle, so
  a B right behind the last beat has not closed it yet. The model leaves the bit
  undefined after a walk, as the port core leaves it stale.
* The accumulator is read at C6, with the C7 write forwarded, and written at C7.

The accept step and C0 are one model step. C4, C5 and C8 touch no table of the
model, so its third stage stands for C3 and C6 and its fourth for C7. Every table
keeps its distance from read to write.

The model has two IDs and, per direction, two slots and an outstanding limit of two
in place of 256, at most two transactions per ID, bursts of one or two beats, one W
staging entry and two W beats of lead. A pool of two behaves as one of 256 because
the slot logic depends on the size only through the compare of the held count with
the limit and through the free list FIFO. Four runs share one search:

* writes alone, and reads alone, each from power-on with link loss and
  resynchronization
* both directions from a synchronized start, with two-beat bursts, two events in
  flight and no W lead
* three two-beat reads from power-on with link loss, so that the third overflows at
  C2 with events behind it

It leaves out addresses, data, cycles, sequence numbers, latency, reorder distance,
matchers, hits, the settle window, eligibility and the quiet bit. Only legal
traffic is sent, so the path that discards the W beats of a write whose B came
first and the anomalies are not reached, and the sequence number compare at C4 is
reduced to the pool entry's transaction name checked at C2. The AW order queue never
fills, so that overflow cause is not reached. A host flush and ``rx_overflow``
behave as a link loss, the 512-cycle walk is one step, and the log entries and
counters (among them the guard that counts an overflow once) are not modeled.

.. list-table:: Model results (run record Murphi pipeline model on the port core)
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - ``pipeline``, four runs in one search, two threads
     - 2,518,903
     - 132 s
     - no error
   * - ``pipeline_fwd_c3``, no C3 forwarding
     - 943
     - 0 s
     - slots owned once, none leaked
   * - ``pipeline_fwd_c4``, no C4 forwarding
     - 4,621
     - 0 s
     - read of an undefined ID table entry
   * - ``pipeline_fwd_acc``, no accumulator forwarding
     - 4,630
     - 0 s
     - read of an undefined accumulator entry
   * - ``pipeline_pool_size``, slot freed at C7
     - 99,170
     - 5 s
     - allocation finds the free list empty
   * - ``pipeline_no_kill``, C2 not held after an overflow
     - 236,889
     - 14 s
     - event after the overflow tracked

``make model`` runs each switch turned off, one thread, and checks that the first
counterexample fails its check and that its cycles match the committed case in
``tests/cases/murphi/``. ``formal/murphi/pipeline_case.py`` writes the case from
the verifier's trace. A case file lists one core cycle a line: ``start
synchronized`` or ``start power-on``, then events (``aw``, ``w``, ``b``, ``ar``,
``r`` with the transaction's name, ID, length in beats and beat number), ``idle``
for a cycle with no event, ``loss``, ``balance n`` and ``count dir=D id=I n=N`` for
control entries. Lines before ``balance`` are records the port drops while it waits,
and lines starting with ``//`` are comments. The overflow case is also a port core
test (``tests/cases/portb/overflow_257``), at full size with an AW as the 257th
request.
