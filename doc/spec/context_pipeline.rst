Context pipeline
================

The context pipeline tracks every outstanding transaction of one port and gives
each beat and completion the state of its own transaction. It takes one event
every core cycle, in record order, and never stalls. The only time it refuses a new
event is while it replays staged W beats behind the AW that owns them, and the
record FIFO absorbs that wait. The rules of Port data path hold throughout, and
the points they leave open are settled here.

This page is the stage plan. The port core in the image (``rtl/portb``) follows it
with five changes, made to meet timing and recorded in the port core's timing
record:

1. A slot returns to the free list at C2, in the cycle its completion pops it, so each
   pool has exactly 256 slots in four DP16KD. The pool entry is read in that same
   cycle, and a later owner clears the accumulator entry in its own C7, behind every
   event of the old transaction.
2. The C3 forwarding path passes the entry of the event one stage ahead whenever it
   read the same key, whether or not it wrote.
3. The C4 forwarding choice is made while the event is in C1 and kept in a register,
   so C2 sees a single two-way choice.
4. A tracking overflow is acted on one cycle later, and the event then in C2 is kept
   out of the tables.
5. Events leave at C8, after the transaction tests, ten core cycles after the record
   FIFO pop.

The Murphi pipeline model follows the port core, changes included (see Model check).
In the port core's own testbench, removing any one of the three forwarding paths
fails cases.

Tables
------

Each port keeps the tables below. A slot is a transaction's place in the pool, and
the pool of each direction has 261 slots (see Pool size).

.. list-table::
   :header-rows: 1

   * - Table
     - Contents
     - Storage
   * - ID table
     - per direction and ID: head slot, tail slot, count, beat index of the head
       read, skip count, synchronized bit (46 bits)
     - 512 x 46, two DP16KD
   * - pool
     - per direction and slot: address, length, size, burst, user, issue cycle,
       issue sequence number, eligible bit, quiet bit (127 bits)
     - 1,024 x 127, eight DP16KD
   * - next-slot table
     - per direction and slot: the slot after it in its ID list
     - 2 x 261 x 9, distributed RAM
   * - write state
     - per write slot: idle, data pending, or B seen
     - 261 x 2, distributed RAM
   * - accumulator
     - per direction and slot: one bit per condition and the highest read response
     - 2 x 261 x 10, distributed RAM
   * - free lists
     - per direction, the slots not in use
     - FIFO of 512 x 9, one DP16KD each
   * - AW order queue
     - writes whose data is incomplete, in AW order: slot or placeholder, ID,
       length, first beat
     - FIFO of 512 x 34, one DP16KD, full at 256 entries
   * - W staging
     - W beats that came before any write could take them: data, strobes, last
     - 16 x 73, distributed RAM
   * - counters
     - outstanding slots and issue sequence number per direction, highest completed
       sequence number per direction, unsynchronized pairs, owed beats, deficit,
       beats to discard
     - registers

The three FIFOs keep their newest entries in block RAM and their oldest three in
registers, so the head is always a register and a push to an almost empty FIFO is
at the head on the next cycle.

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
     - ID table read address (direction, ID); settle window compare
   * - C1
     - ID table data out of the block RAM, registered at the end of C1
   * - C2
     - ID entry with forwarding; allocate, append, pop, skip and synchronize;
       next-slot read and write; write state read and write; AW order queue head,
       push and pop; pool write by requests; pool read address; ID table write;
       counters; tracking overflow
   * - C3
     - pool data out of the block RAM, registered at the end of C3
   * - C4
     - beat address; latency; reorder distance and highest completed sequence
       number; last flag check of R beats
   * - C5
     - beat tests, first stage (beat_match)
   * - C6
     - beat tests, second stage; accumulator read with forwarding
   * - C7
     - accumulator write; transaction tests (txn_match) take the completion; slot
       pushed to its free list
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
     - from the entries written by the events in C3 and C4, C3 first; the key is
       direction and ID
   * - next-slot table, write state
     - C2, asynchronous
     - end of C2
     - none, read and written in the same stage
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
     - pop at the end of C2, push at the end of C7
     - none, a slot in flight is owned by its event (see Pool size)
   * - accumulator
     - C6, asynchronous
     - end of C7
     - from the value written by the event in C7; the key is direction and slot
   * - held slots
     - C2
     - end of C3
     - C2 adds the change of the event in C3
   * - other counters
     - C2 or C4
     - end of the same stage
     - none

The key compares for the ID table are made in C1, against the events then in C2
and C3, and registered, so that C2 starts from two select bits. The held slot count
of an event is written at the end of C3 rather than C2, so that the write state read
in C2 is off the path to the count. The overflow check in C2 adds the change made by
the event in C3, so it sees every earlier event exactly.

The ID table needs two forwarding paths. The entry read for an event in C0 is
sampled at the same clock edge at which the event then in C2 writes, and a
block RAM read that meets a write to the same address on the other port is not
defined, so the event two ahead (now in C4) is forwarded as well as the event one
ahead (now in C3).

These cases all resolve through the paths above:

* Back-to-back beats of one ID: the second R beat takes the beat index and list
  pointers from the first one in C3.
* An ID reused in the event after its completion: the AR takes the popped entry
  from the R in C3, and a B followed by an AW works the same way.
* A B right behind its last W: the W cleared the write state in C2 one cycle
  earlier, and the write state is read and written in C2.
* A W in its AW's cycle: the splitter puts the W right behind the AW, the AW
  order queue head is a register, and the W's accumulator read in C6 takes the
  clear written by the AW in C7.
* An R in the cycle after its AR: the R takes the appended entry from the AR in C3
  or C4, and its pool read comes one cycle after the AR's pool write.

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

A replayed beat leaves the pipeline as a W event with ``out_replay`` set and the
cycle and stamp of the AW's record. When the AW is the last event of its record,
the last replayed beat takes over its end-of-cycle flag and trigger bit, so the
whole replay belongs to the AW's cycle and an anomaly on a replayed beat is a hit
in that cycle. The staged beat itself left the pipeline when it arrived, with no
transaction, so that history and trace see every handshake once in record order. A replay of 16
beats costs 16 cycles, which the record FIFO cap of Port data path allows for.

Work at C2
----------

.. list-table::
   :header-rows: 1

   * - Event
     - Work
   * - AW, AR
     - Unsynchronized ID: no slot; an AW joins the AW order queue as a placeholder.
       Otherwise, with 256 slots held in the direction, a tracking overflow.
       Otherwise take the free list head, write the pool, link the slot after the
       tail (next-slot write) or make it the head, count it, and for an AW join
       the AW order queue and mark the write state pending. Every request takes the
       next issue sequence number.
   * - W
     - Beat of the AW order queue head at the head's beat count. A placeholder's
       beat, or a beat of a write whose B has come, is discarded. The last beat by
       count pops the head and clears the write state. A write whose B has come
       frees its slot with its last beat.
   * - R
     - Dropped on an unsynchronized ID, or while the skip count is above zero (an
       RLAST lowers it by one). Otherwise the beat of the head read at the ID's beat
       index; RLAST pops the head, frees the slot and clears the beat index, and
       any other beat raises the beat index, which stops at 511.
   * - B
     - Dropped as for R, one skip per B. Otherwise pops the head write, completes
       it and marks its write state as B seen. If the state was idle the B frees
       the slot. If it was still pending, the slot is freed by the write's last W
       beat instead, and its remaining beats are discarded.
   * - SYNC kind 1
     - On an unsynchronized pair: set the synchronized bit, set the skip count to the
       outstanding count of the entry, and count the pair as synchronized.
   * - SYNC kind 0, NONE
     - nothing
   * - any event after a tracking overflow
     - nothing, the event passes as untracked

A completion on a synchronized ID with no skip left and an empty list is an anomaly
("no outstanding transaction"). Only B and R with RLAST are completions, so R beats
of a missing read are dropped silently until their RLAST. The last flag check
("last flag at the wrong beat") needs the burst length, so it is made in C4 for R
beats and in C2 for W beats, whose length is in the AW order queue entry.

Beat address
------------

C4 rebuilds the address of beat ``n`` from the pool entry as Matchers and
conditions, section Beat address, states, with one exception. A WRAP burst whose
length is not 2, 4, 8 or 16 beats (or another power of two) has a wrap boundary
that needs a division by the length, and the port has no divider, so it is rebuilt
as INCR. AXI does not allow such a burst, and no anomaly is raised for it. A read
that runs past its length without RLAST keeps counting up to beat 511, and later
beats take beat 511's address.

Pool size
---------

A popped slot stays owned by its event until C7, because the accumulator entry is
read in C6 and written in C7, and a new owner clears it in its own C7. The slot
returns to the free list at the end of C7 and can be taken by a request in C2 in
the next cycle. A request is given a slot only if fewer than 256 slots are held in
its direction, so at most 255 are held when it allocates.

Let ``k`` of the five events in C3 to C7 be pops and ``a`` of them allocations,
with ``a <= 5 - k``. Before those five events at most 256 slots were held, so now
at most ``256 + a - k`` are held, and the slots in use are at most
``min(255 + k, 256 + a) <= min(255 + k, 261 - k)``. The largest value is 258, at
``k = 3``, so a pool of 259 slots never runs dry. We keep 261 (256 plus one per
stage from C3 to C7), which costs nothing in block RAM and leaves two slots of
margin. The port core frees the slot at C2 instead, so its pool needs no margin at
all, and the Murphi pipeline model checks both at its own size. With the free at C2
a pool of exactly the outstanding limit never runs dry, and with the free moved to
C7 it runs dry.

The free list head must be valid whenever the list holds a slot. A slot pushed at
the end of C7 goes straight into the head registers when they have room, and the
block RAM part is used only when all three are full.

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

A flush starts on ``flush_request`` from the link manager, on a tracking overflow
found by the port core, or on ``rx_overflow`` from the record FIFO. From that
point the port is passive: every event still passes through the pipeline and leaves
it in order, but it does no table work, raises no hit and counts toward no counter
but ``RECORDS``. An overflow found in C2 also makes the events then in C0 and C1
passive. ``rx_overflow`` while the port is passive is ignored, because its records
are dropped anyway.

When no tracked event is left in C0 to C7, the port walks its tables for 512 cycles.
The walk writes every ID table entry to count 0, skip 0 and unsynchronized, refills
both free lists with slots 0 to 260, and clears the AW order queue, W staging and
every counter. ``flush_done`` pulses at the end of every walk. A flush request that
comes during a walk is answered by that walk. One that comes while the port waits
for the balance starts a new walk, so that ``rx_resync`` falls and rises again and
the receiver forwards a fresh balance. Power-on is treated as a flush, so a
walk runs as the core reset is released.

Resynchronization
-----------------

After the walk the port raises ``rx_resync`` and waits for the balance entry,
passing every event as untracked. ``rx_resync`` stays low during the walk so that
the receiver's first forwarded frame, the balance, comes only when the port can use
it. ``rx_resync`` falls when every pair is synchronized.

#. The balance entry ends the wait. A positive balance loads the discard count, and
   a negative one the deficit. The record after it is the resume point, and the
   port logs its cycle (log type 3).
#. Every ID of both directions is unsynchronized at the resume point, and the
   unsynchronized pair count is 512. Each kind 1 entry for an unsynchronized pair
   synchronizes it as in Work at C2, and kind 1 entries for synchronized pairs,
   later balance entries, and any ``SYNC`` event while the port is not
   resynchronizing are ignored.
#. Hits are enabled from the first record whose cycle is at least the resume cycle
   plus the settle window (``SETTLE``) and at which no pair is unsynchronized. That
   record's cycle is the hit-enable cycle, and the port logs it (log type 4).
#. A request that passes C2 while hits are enabled marks its slot eligible. A write
   that absorbed any beat of the deficit is marked quiet. Only eligible
   transactions raise hits, give a latency, give a reorder distance and raise the
   highest completed sequence number, and a quiet one raises no hit.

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
   * - an AW that finds 256 entries in the AW order queue, placeholders included
     - C2
   * - a W that finds W staging full
     - accept
   * - ``rx_overflow`` from the record FIFO
     - accept

The overflowing event and every event after it are passive until the resume point.
The port logs the overflow (log type 7) with the cycle of the overflowing event
(for ``rx_overflow``, of the event at the splitter's output), pulses ``overflow``,
and flushes. Slots held by writes whose B came before their
data count toward the 256, so such writes cannot exhaust the pool.

Anomalies
---------

.. list-table::
   :header-rows: 1

   * - Bit
     - Anomaly
     - Events
   * - 0
     - no outstanding transaction
     - B, or R with RLAST, on a synchronized ID with no skip left and an empty list
   * - 1
     - last flag at the wrong beat
     - R beat at its read's last beat without RLAST, or with RLAST before it; W beat
       whose WLAST differs from being its write's last beat by count

Every anomaly after the resume point is counted in ``ANOMALIES``. An anomaly of no
transaction raises hits once hits are enabled, and one of a transaction only when
that transaction is eligible and not quiet.

Output
------

The port core output of Units and their boundaries carries two more fields.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_replay``
     - 1
     - a staged W beat replayed behind its AW
   * - ``out_latency_valid``
     - 1
     - completion of an eligible transaction, so ``out_latency`` counts

For a passive or dropped event ``out_id`` is the event's own ID (0 for a W), and
``out_addr`` the request address of an AW or AR and 0 otherwise.

.. list-table:: Counters of the port register block
   :header-rows: 1

   * - Register
     - Counts
   * - ``RECORDS``
     - records taken from the record FIFO, control entries not included
   * - ``UNTRACKED``
     - completions after the resume point dropped on an unsynchronized ID or by a
       skip count
   * - ``ANOMALIES``
     - events after the resume point with an anomaly
   * - ``HITS``
     - conditions fired, summed over ``out_hit``
   * - ``OUTSTANDING``
     - slots held per direction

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
  key, whether or not it wrote.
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
