Transaction tracking model
==========================

The message model (``formal/murphi/msg.m``) checks how one port keeps track of its
transactions across a link loss, following the rules in Port data path, sections
Transaction tracking and Resynchronization after a flush. It has four parties. The
AXI master and slave issue any legal traffic within the model's bounds. The
transmitter sends every handshake in a record and fills the gaps with idle frames
whose balance and counts it computes from the traffic sent so far. The link can be
lost at any point and locks again later. The pod's tracker keeps the ID lists, the
AW order queue, W staging, the resume point, the owed beat count, the deficit, the
unsynchronized IDs and the skip counts, and acts on each record and control entry in
link order.

Each transaction carries an identity that exists only in the model. The pod copies
the identity of every request it sees, so each W beat and each completion can be
compared with the transaction the pod gives it to.

Size
----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Pod
   * - IDs per direction
     - 2
     - 256
   * - outstanding requests per ID and direction
     - 2
     - up to 256 per direction
   * - burst length
     - 1 or 2 beats
     - 1 to 256 beats
   * - W data ahead of its AW, and W staging
     - 2 beats
     - 16 beats
   * - AW order queue
     - 4 entries
     - not stated (see Found by reasoning)

Two IDs with two requests each is the smallest size at which an old completion can
meet a new request of its own ID while the other ID keeps running. Two single-beat
writes ahead of their AWs are the smallest deficit that spans two AWs. W lead and
staging have the same size, as in the pod, so a staging overflow in legal traffic is
an error of the rules and not of the bounds.

The AXI side obeys these rules: responses of one ID return in request order, W data
follows AW order and may lead or lag its AW, R beats of different IDs interleave
freely, a B follows its write's last W beat, and WLAST and RLAST mark the last beat.
Every handshake travels in a record of its own. The splitter's order (B, R, AW, W,
AR) is always a legal order of a cycle's handshakes, so a record with several
handshakes behaves like a run of single-handshake records with no idle frame
between them, which the model includes.

Checks
------

A message that the pod may drop in legal traffic is one of these: any record before
the resume point, a completion of an unsynchronized ID, a completion covered by its
ID's skip count, and a W beat covered by the owed beat count. Every other message
must go to its own transaction, or the model reports an error.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
     - What it states
   * - pod holds only live transactions, each under its own ID
     - invariant
     - no slot, AW order queue entry or staged beat outlives its transaction
   * - pod tracks each transaction once
     - invariant
     - no identity appears twice in the ID lists or in the AW order queue
   * - staged beats wait only while no write takes data
     - invariant
     - replay empties W staging as soon as an AW can take its beats
   * - owed beats and a deficit never coexist
     - invariant
     - the owed count and the deficit are never both above zero
   * - W beat given to its own write, WLAST at the write's last beat
     - assertion
     - every W beat after the resume point, replayed beats and beats of placeholders
       included, goes to its own write at its own beat number
   * - discarded beat belongs to a write sent before the resume point
     - assertion
     - the owed count discards only beats of writes that the pod never saw
   * - B matched to its own write, R beat matched to its own read, RLAST at the
       read's last beat
     - assertion
     - every completion of a synchronized ID, once its skip count is used up, goes
       to its own transaction
   * - skipped B belongs to an untracked write, skipped R beat belongs to an
       untracked read
     - assertion
     - the skip count drops only completions of requests that the pod never tracked
   * - B after the pod has seen all of the write's data
     - assertion
     - a tracked write leaves the AW order queue before its B arrives
   * - B with no outstanding write, R beat with no outstanding read, on a
       synchronized ID
     - assertion
     - no "no outstanding transaction" anomaly in legal traffic once the ID is
       synchronized
   * - W beat with no write to take it and staging full, list and queue overflows
     - assertion
     - no tracking overflow in legal traffic within the bounds
   * - pod counts the outstanding writes (reads) of a synchronized ID
     - assertion
     - at any kind 1 frame of a synchronized ID, skip count plus list length equals
       the frame's count
   * - pod's write-data balance agrees with the transmitter's
     - assertion
     - at any kind 0 frame after the resume point, owed beats plus beats still due
       to queued writes, less the deficit and the staged beats, equals the balance
   * - port returns to synchronized tracking
     - liveness
     - from every reachable state, a state with the port resumed and every ID
       synchronized can be reached
   * - ten cover points
     - cover
     - the cases that the rules exist for are reached (placeholder in the AW order
       queue, deficit carried past a tracked write, beats staged while a deficit is
       pending, full staging, owed beats while a new write waits, an old completion
       pending while a new request of its ID is tracked, an old read half returned
       when its ID synchronizes, full ID lists)

The two consistency checks on idle frames are checks of the model only. The pod
ignores a kind 0 frame after the resume point and a kind 1 frame of an ID that is
already synchronized.

The data checks start at the resume point for W beats and at synchronization for
completions. This is earlier than the point where hits resume, because the rules are
exact from there on. The settle window is a timer that no message depends on, so the
model leaves it out and the checks are stronger than hit suppression needs.

Results
-------

``make model`` runs the Murphi models outside CI, each under a five-minute limit with
two threads. The two directions share only the link and the resume point, since
every read event touches read state alone and every write event write state alone.
Checked together they did not finish in five minutes, so the Makefile checks each
direction alone (``msg_write`` and ``msg_read``), and the liveness check holds for
both together because each direction reaches synchronization by its own kind 1
frames. The figures below come from the ``make model`` run in the Murphi message
model run record.

.. list-table::
   :header-rows: 1

   * - Run
     - Rules
     - States
     - Time (s)
     - Verdict
   * - ``msg_write``
     - all on, writes only
     - 129,618
     - 19
     - no error, every cover reached, liveness holds
   * - ``msg_read``
     - all on, reads only
     - 5,100
     - under 1
     - no error, every cover reached, liveness holds
   * - both directions
     - all on
     - over 3.6 million explored, 1.1 million queued
     - 300
     - not finished, cut as described above

Each rule is switched off in turn and must give a counterexample that matches its
committed test case. The model finds the shortest trace first, with one thread so
that the trace does not change between runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule switched off
     - Check that fails
   * - ``msg_no_count``
     - skip count from the kind 1 frame (every ID synchronized at the resume point)
     - R beat matched to its own read
   * - ``msg_no_count_anomaly``
     - the same
     - R beat with no outstanding read on a synchronized ID
   * - ``msg_no_carry``
     - deficit carried across AWs (the first AW takes the deficit alone)
     - W beat given to its own write
   * - ``msg_replay_first``
     - deficit applied before staged beats are replayed
     - W beat given to its own write
   * - ``msg_no_placeholder``
     - placeholder AWs absorb the deficit
     - W beat given to its own write
   * - ``msg_queue_first``
     - owed beats discarded before the AW order queue takes beats
     - W beat given to its own write
   * - ``msg_skip_beats``
     - skip count drops one completion per RLAST (it drops one per R beat instead)
     - R beat matched to its own read

Without the per-ID count, an old read that is still owed after the loss takes the
place of the first new read of its ID. The master below keeps a read of ID 0
outstanding, so the offset would last for as long as it does so::

   ar R0 id=0 len=1
   loss
   lock
   idle kind=0 balance=0
   ar R1 id=0 len=1
   r R0 id=0 beat=0 last=1      (the pod takes R0's data as R1's)

With the rule, ID 0 is unsynchronized at the resume point, R1 gets no slot and R0's
completion is counted and dropped. The next kind 1 frame for reads of ID 0 carries a
count of 1, so R1's completion is skipped as well and the ID is exact from then on.

Without carrying the deficit, W data leading AW by two single-beat writes at the
resume point leaves the second write waiting for a beat that has already gone by::

   w W0 beat=0 last=1
   w W1 beat=0 last=1
   loss
   lock
   idle kind=0 balance=-2
   aw W0 id=0 len=1
   aw W1 id=0 len=1
   w W2 beat=0 last=1           (the pod gives W2's beat to W1)

With the rule, W0 and W1 each absorb one beat of the deficit, and W2's beat waits in
staging for its own AW.

Test cases
----------

Each counterexample is kept in ``tests/cases/murphi/`` as a list of link events, one
a line, in link order. ``formal/murphi/trace_to_case.py`` writes them from the
verifier's trace (``make -C formal/murphi cases``), and ``make model`` fails when a
fresh counterexample differs from the committed one. A line that starts with ``//``
is a comment. The first names the command and the switched-off rule, and the last
names the check that fails at the last event.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``aw W0 id=0 len=2``
     - AW handshake of write ``W0``
   * - ``w W0 beat=1 last=1``
     - W handshake carrying beat 1 of ``W0`` (the name ties the beat to its AW)
   * - ``b W0 id=0``
     - B handshake of ``W0``
   * - ``ar R0 id=1 len=1``
     - AR handshake of read ``R0``
   * - ``r R0 id=1 beat=0 last=1``
     - R handshake carrying beat 0 of ``R0``
   * - ``loss``
     - the link clock stops, and the port is flushed
   * - ``lock``
     - the link is locked again, and the port waits for a balance frame
   * - ``idle kind=0 balance=-2``
     - balance frame that the port takes as a control entry
   * - ``idle kind=1 dir=read id=0 count=1``
     - count frame that the port takes as a control entry

Every handshake sits in a record of its own, and any number of empty records may
come between lines. Idle frames not listed are ones the receiver did not forward.
Handshakes between ``loss`` and ``lock`` are made by the prototype but never reach
the pod. With the rules in place, the pod must give every W beat and completion
that it does not drop to its own transaction and report no anomaly, whatever other
idle frames the receiver forwards.

Decisions
---------

The rules in Port data path leave some of these points open and state others only
in passing. The model needed an answer for each. For the first two and the last two,
the model was also run with the other answer and found the counterexample named.

* The deficit is applied before staged beats are replayed. Deficit beats went by
  before the resume point and staged beats after it, and W data follows AW order,
  so the oldest AWs own the deficit (``msg_replay_first`` shows the other order).
* A placeholder AW of an unsynchronized ID absorbs the deficit like any other AW,
  because its beats are part of the same W stream (``msg_no_placeholder``).
* A kind 1 frame before the balance frame is ignored, since every ID is
  unsynchronized at the resume point. One between the balance frame and the resume
  record counts, as rule 4 states, because both frames describe the stream at the
  same point. After the resume point a kind 0 frame, and a kind 1 frame of an ID
  that is already synchronized, are ignored.
* An AW order queue entry keeps its own length and beat count, because a placeholder
  has no slot to keep them in.
* The owed beat count is served before the AW order queue, so a new AW that arrives
  while old beats are still owed waits for them (``msg_queue_first``).
* A skip count drops R beats up to and including each RLAST, so an old read that
  had returned part of its data when its ID synchronized is skipped whole
  (``msg_skip_beats``).

What the model leaves out
-------------------------

* Hits, matchers, sequence numbers, latency, the settle window and the rule that
  only requests from the hit-enable cycle on take part in hits. None of them changes
  which transaction a message is given to.
* Power-on. The port treats it as a flush, and the model reaches the same states
  through a loss in its first step, since it starts with a quiet, synchronized port.
* The idle frame rotation. The receiver forwards a frame only while no other
  control entry waits in the record FIFO, so the pod can see any subsequence of the
  rotation, and the model lets any frame arrive at any point. Safety holds for every
  such sequence. The liveness check shows only that synchronization can be reached,
  not how long it takes or that the forwarded frames will include the ones needed.
* Tracking overflow. The bounds keep legal traffic under the staging and list
  sizes, so any overflow is reported as an error of the rules.
* Illegal AXI traffic, bit errors, more than one port, and host flushes while the
  link stays up. A host flush sees the same message sequence as a loss followed at
  once by a lock.

Found by reasoning
------------------

Two weaknesses were found by reasoning rather than by the model.

Placeholders take AW order queue entries but no slots, so the limit of 256
outstanding tracked writes does not bound the queue when the master keeps more
writes outstanding than that. An AW that finds the AW order queue full should be a
tracking overflow, like a 257th tracked request.

The receiver writes a control entry only when the FIFO holds no other one, and the
round trip from writing an entry to seeing it popped spans several idle frames (a
pointer synchronizer each way and a pop, which we estimate at 70 to 90 ns against
16 ns a frame). If the round trip is a fixed even number of frames, every forwarded
entry is of the same kind, because the kinds alternate, and the port either never
resumes or never synchronizes an ID. A repeating pattern of round trips does harm as
well. Round trips of 3 and 5 frames in turn forward kind 1 frames for only one pair
in four. ``sclk_N`` and ``clk_core`` come from separate oscillators, so their phase
drifts, but slowly enough that one pattern can last through a whole rotation of
1,024 idle frames (16 µs on an idle link). The rules do not exclude this, and the
message model cannot see it. Forwarding every idle frame while the port
resynchronizes, and dropping one only when the FIFO is close to full, would remove
the fixed pattern. We have not worked out what that does to the FIFO occupancy that
the write side sees through its pointer synchronizer. Holding a refused entry back
for later is no fix, because a control entry must keep its place among the records.
