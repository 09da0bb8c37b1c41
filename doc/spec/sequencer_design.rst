Sequencer design notes
======================

The sequencer turns the hits of four ports, which reach the middle of the die at
different times, into one stream of prototype cycles in increasing order. Each port
reduces its events to one summary per cycle, the summaries wait in small queues beside
the sequencer, and a cycle is released once every port we wait for has delivered it or
once a record of it has waited too long. The released cycles drive the four steps, and
the last step stops the prototype and writes the breakpoint to the log. Everything here
runs on ``clk_core`` except the trigger pins and the power-on reset of the stop latch,
which are synchronized on entry.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/port/beat_match.sv``
     - range, mask and direction tests of one beat, two cycles
   * - ``rtl/port/txn_match.sv``
     - transaction and anomaly tests of one completion, one cycle
   * - ``rtl/seq/hit_collect.sv``
     - per-port cycle summary and the three transport stages
   * - ``rtl/seq/sequencer.sv``
     - queues, release, admission, steps, breakpoint entry
   * - ``rtl/seq/seq_queue.sv``
     - queue in distributed RAM used for summaries, trigger edges and log notes
   * - ``rtl/seq/trigger_in.sv``, ``rtl/seq/trigger_out.sv``
     - trigger pins in and out
   * - ``rtl/seq/stop_latch.sv``
     - the clock-stop latch and its output register
   * - ``rtl/seq/bkpt_log.sv``
     - breakpoint log RAM, arbitration, counters and host read port
   * - ``rtl/seq/seq_sync.sv``, ``rtl/seq/seq_pkg.sv``
     - synchronizer and the summary layout

Beat and transaction tests
--------------------------

``beat_match`` has two register stages. The first compares the address with the base
and limit of all 16 ranges (32 comparators of 40 bits on carry chains) and tests the
data against all 8 masks lane by lane with the strobes, then registers 16 range bits
and 8 mask bits. The second stage forms each condition from its range select, its mask
select and its direction, and registers ``beat_ok``. A new beat can enter every cycle.
The condition's enable and kind are left to ``txn_match``, which sees every completion
the beat results feed.

``txn_match`` registers its result once. An event with either anomaly bit set is
tested against the anomaly conditions only, and any other event against the
transaction conditions. Neither module has a valid input, so the port core qualifies
the results with its own pipeline valid. Note that a condition whose response field is
zero accepts no response and never fires as a transaction condition, unlike the range,
latency and reorder fields, where zero accepts everything.

Cycle summaries
---------------

``hit_collect`` ORs the ``out_hit`` bits of every event of a record and emits one
summary when the end-of-cycle event leaves the port core. Idle frame contents (``SYNC``
events) belong to no cycle and are ignored.

A breakpoint logs the transaction of the lowest set bit of the last step's sources in
the breakpoint cycle. Rather than carry the first event of each of the eight
conditions, the collector keeps only the one the log can need: the first event that
fired the lowest condition among those the last step selects for this port
(``select``). For example, with the last step selecting conditions 2 and 5 of a port,
if event 1 of a record fires condition 5 and event 3 fires conditions 2 and 5, the
summary carries event 3 with condition 2. An event replaces the kept one only when
its lowest selected condition is lower than the kept one's, so the kept event is
always the first to fire the final lowest condition. This is exact as long as the
step settings do not change while the sequencer is armed. The interface expects that of
the host for the conditions, and we assume it for the steps too.

The collector registers each event as it arrives and decides there, a cycle ahead,
whether the event replaces the kept one. The test uses the mask of conditions that the
kept event still allows as it will stand once the event before has been handled, so the
registered decision drives the 67 detail flip-flops and the summary's detail
multiplexer. In full run 20 (seed 3), when the decision was still made from the port
core's output, it reached those enables in 13.93 ns.

.. list-table:: Summary layout (``seq_pkg``)
   :header-rows: 1

   * - Bits
     - Field
   * - 39 to 0
     - cycle
   * - 55 to 40
     - stamp of the record
   * - 63 to 56
     - conditions fired in the cycle
   * - 64
     - prototype trigger bit
   * - 65
     - a transaction is kept
   * - 68 to 66
     - its condition
   * - 69, 77 to 70
     - its direction (1 write) and ID
   * - 117 to 78, 133 to 118
     - its address and latency

The summary is formed combinationally from the accumulated bits and the end-of-cycle
event and loaded into the first of three plain register stages, so forming it costs no
cycle beyond the three of the transport. The stages carry no enable and no reset except on the valid bit,
and the floorplan should place the first beside the port and the third beside the
sequencer.

Queues and release
------------------

Each port has a queue of 16 summaries, and the trigger edges have a queue of 16
stamped entries. All queues are distributed RAM with a combinational head. Every
summary of an admitted port goes into its queue, with or without hits, because the
release rule and the step windows need every cycle.

.. list-table:: Queues
   :header-rows: 1

   * - Queue
     - Width
     - Depth
     - Bound
   * - summaries, per port
     - 134
     - 16
     - 11
   * - trigger edges
     - 43
     - 16
     - 12
   * - admission notes for the log
     - 46
     - 16
     - 2 a port per lock

A summary is released no later than 76 core cycles after its record's stamp (see
below), and one port's records become visible at most once per record frame (12 words
at 125 million words a second, 96 ns or 7.2 core cycles). A port queue therefore never
holds more than 76 / 7.2 + 1, so 11 summaries. A summary that finds its queue full is
dropped and counted in ``drop_count``, which the testbench expects to stay zero.

**Which cycle is next.** The oldest held cycle is the smallest head over the four port
queues and the trigger queue. Cycle numbers are compared in serial-number order (the
sign of the 40-bit difference), so a count that wraps at 2^40 keeps its order. The
summaries held at one time come from admitted ports and so lie within the admission
window plus the skew between ports, and a 16-bit comparison would cover them for about
450 fewer logic cells. We keep all 40 bits because a trigger stamp kept from before every
port was lost, or the backlog of a port that was silent for a long time, is not bounded
that way.

**When it is released.** A port is awaited when it is live and not held out, that is
from lock until its first summary is admitted or held out. The oldest cycle ``c`` is
released when every awaited port has a summary in its queue, or when any queue head has
passed its deadline. The first test needs no comparison with ``c``: a port delivers its
cycles in order and its queue is emptied only by releases, so a non-empty queue has a
head no older than ``c`` and has delivered ``c``, while an empty queue holds nothing
newer than the released cycle. The second test is the deadline of the specification
applied to every held record, which keeps the cycle order: a record past its deadline
forces out every older cycle first.

**Deadline arithmetic.** The stamp is the 16-bit core cycle count at which the record
became visible in the receiver, and ``core_time`` must be that same count. The age
``core_time - stamp`` is taken modulo 2^16 and a head is overdue when the age is at least
72. A held record never ages past 2^16 cycles because overdue heads are released at
one cycle every three core cycles, faster than records arrive.

**Decision loop.** The comparisons between heads (ten 40-bit differences), the late
tests against the released cycle and the deadline tests are registered, and the next
cycle decides from them. The decision also counts, for each popped port, its hits that
the active step and step 0 select, so that the step stage only adds five small numbers.
A pop makes the flags stale for one cycle and the step state for two, so no decision is
taken in the two cycles after a pop, and the sequencer releases at most one cycle every
three core cycles. The port and trigger queues use this gap. Their head registers are
loaded from the read pointer alone and show the new head one cycle after the pop, so the
pop drives the five-bit read pointer and not the head multiplexers of 134 bits. In full
run 21 (seed 1) the pop had been placed beside those multiplexers, 30 rows from the
sequencer, and the decision reached the read pointer in 14.03 ns. The flags that a
decision uses were registered from the heads of the cycle before, and the testbenches
stop on a decision whose heads have changed since or on a pop in the cycle after a pop. Ports deliver one record every 7.2 core cycles at most and all four
deliver the same cycles, so the loop runs at less than half its capacity at the
specification's highest prototype clock.

.. list-table:: Release order of one decision
   :header-rows: 1

   * - Priority
     - Condition
     - Action
   * - 1
     - a port head is late (not newer than the released cycle)
     - process it alone at once, count it in ``late_count``
   * - 2
     - the trigger head is late
     - keep its bits to add to the next released cycle
   * - 3
     - the oldest cycle may be released
     - pop every head with that cycle, process them together

**Late summaries.** A summary whose cycle was already released, because its port was
silent past the deadline or was not awaited yet, is processed at once and alone, in
arrival order, and counted in ``late_count``. This is the one place where the sequencer
leaves cycle order, and the reference model must treat a breakpoint from a late
summary as an ordering exception. A late entry never expires a step window, since its
cycle is older than one that was already checked. A port that stays silent without
losing its link costs every cycle its full deadline (``deadline_count`` counts those
releases), and its backlog then arrives late. A lost port holds up later cycles only
until its drain is done and ``port_live`` falls (Admission).

A head is late only while ``released_valid`` is set. The flag falls when no port is
active (live and admitted) and every queue, the trigger queue too, is empty. After
every port has gone and the queues have drained, a count of any value therefore
starts in cycle order, as after reset. ``released`` itself keeps its value for
``RELEASED_LOW`` and ``RELEASED_HIGH`` until the next release.

Admission
---------

When ``port_live`` rises, the port's first summary is compared with the newest cycle
delivered by any live, admitted port. Within 64 cycles either way, or with no other port
live and admitted, the port is admitted and a note (type 6, with the port's cycle) is
logged. Otherwise it is held out and a note (type 5) is logged once. Every later summary
of a held-out port is checked again, and its summaries are dropped until one falls in
the window. A held-out port raises no hit and is not awaited.

The check is registered, so the admission takes effect from the port's next record and
the checked record itself is not queued. After a lock that record falls in the port's
settle window and carries no hit. The newest delivered cycle is a maximum over four
registers, pipelined over two cycles, so after an admission the admitted cycle stands
in for it for four cycles. Only one port is checked per cycle, and none in the cycle
after an admission. A port whose summary arrives in such a cycle waits for its next
record, still awaited, so no cycle is released past it.

The check goes to a port that has not been checked since it went live, the lowest
such port first. Only when there is none does a held-out port get its re-check, and a
pointer (``recheck_next``) that moves past each port re-checked makes them take turns.
For example, with all four links on one forwarded clock and port 1's count 317 ahead,
every summary of the four ports arrives in the same core cycle. Port 0 is checked at
its first record and admitted, port 1 at its next one and held out, then ports 2 and 3
are admitted at the two records after that, and only then does port 1 get re-checked
at every record. If the lowest held-out port always took the check, ports 2 and 3
would never be checked.

``port_live`` must mean that the port delivers a record every prototype cycle, so it
should be low while the link is down, while the port is flushing, and until its resume
point. A port that is live but delivers nothing makes every cycle wait for its deadline.

A link loss is the exception. The port core keeps ``port_live`` high after the loss
until the records received whole before it have passed its pipeline, and lowers it 4
core cycles after ``loss_drained``, the first cycle of its flush walk (Budgets, Link
loss). The last drained summary leaves the port core at least one cycle before
``loss_drained`` and is in its queue 3 cycles after it leaves, so it is queued before the
sequencer's registered ``live_q`` falls. Every drained summary therefore goes into the
queue of a port that is still awaited and is released in cycle order, and one of them
may carry the breakpoint. A flush for any other cause (a host flush or a tracking
overflow) lowers ``port_live`` at once, as before.

A flush ends the port's admission. Once the flush walk has started (``port_synced`` low
for 7 core cycles, which covers the transport of the last drained summary), the port is
neither admitted nor held out, and the summaries it sends while it resynchronizes are
dropped. Before this rule a port that relocked with a restarted
count kept its old admission: its summaries of cycles far ahead of the others filled
its queue, its head was never the oldest, and once overdue it forced every release, so
the other ports' summaries arrived late, a breakpoint was processed alone out of cycle
order and the stop could miss 1.5 µs.

Steps
-----

A processed cycle carries its 36-bit source vector and the per-port counts taken at
the release. In a first stage the step logic adds up the occurrences for the active
step and for step 0, compares both totals with what remains, and tests the window: if
the active step has a window and the cycle is later than the previous step's completion
cycle plus the window, the cycle is evaluated for step 0 with all counts cleared. The
second stage picks one of the two results and updates the step, its remaining count,
its sources and the window limit. For example, with step 0 completing at cycle 25 and
a window of 4 on step 1, a step 1 source at cycle 30 does not count, and a step 0 source
at cycle 30 counts toward a new step 0.

The step settings are registered in the sequencer, because the register bank is far
away, and the host changes them only while the sequencer is disarmed. Arming restarts
at step 0, also in the cycle of a breakpoint. A cycle released in the cycle of the arm
command or the one before is not counted, since it was counted against the old step.
Arming is asynchronous to the traffic anyway, so the first counted cycle is never
exact.

Breakpoint
----------

When the last step completes in cycle ``c`` the sequencer disarms and pulses
``break_pulse`` for one core cycle, three cycles after the release decision. The pulse
sets the stop latch and starts the trigger output pulses, and ``break_cycle`` is valid
in the same cycle for the history and trace units. The log entry takes the lowest set bit of the cycle's vector ANDed with the last
step's sources. For a port bit it names the port, the condition, and the kept
transaction of that port (direction, ID, address, latency). When only trigger bits
remain, the port, condition and transaction fields are zero and bits 117 to 114 hold
source bits 35 to 32 of that intersection. This use of the otherwise zero field is an
addition to the log entry table of Interface, Breakpoint log.

Trigger inputs
--------------

Each pin passes two flip-flops and an edge register. Its rising edge is stamped with
the largest ``rx_newest_cycle`` over the live, admitted ports, registered and reduced
over two more stages because the receivers sit on both sides of the die. The
synchronizer and these stages take about the same time, three core cycles. With no such port
the last stamp is kept. An edge whose input already sent an entry with the same stamp
is dropped, and an edge with the same stamp as the newest queued entry is merged into
it, so the queue holds one entry per stamp. No trigger entry is popped in a cycle in
which an edge arrives, so the merge never races a release.

A trigger entry is released with its cycle like a summary. If its cycle has already
been released, its bits are added to the next released cycle. This keeps cycle order and
matches the physics: an edge stamped with a cycle that the ports have already delivered
happened after that cycle ended.

**Stamp uncertainty.** Let the prototype period be ``P``, the trigger change in cycle
``T``, and the record of a cycle become visible at the receiver a time ``L`` after the
cycle ends. The stop latency budget of Breakpoint pod architecture, Sequencer and stop,
gives ``L`` at most 370 ns (250 ns transmitter, assumed, 60 ns cable and gearing, 60 ns
CRC and FIFO), and a frame alone takes 96 ns, so ``L`` is at least about 150 ns. The
edge is stamped with the newest record visible within about one core cycle of the moment
``t`` at which it changes, so the stamp ``S`` is the largest ``k`` with
``(k + 1) P + L <= t``. That gives

``T - 1 - ceil(L_max / P)  <=  S  <=  T - 1``

and the stamp is never late. At 10 MHz the stamp is 2 to 5 cycles early, and at 1 MHz 1
or 2 cycles early, as Sequencer and stop, Trigger inputs and outputs, states. No design
on these pins can do better for every edge, because the part of ``L`` spent in the
transmitter cannot be seen at the pod's pins (the arithmetic is in Known issues). A
trigger joined to the next released cycle moves toward ``T``. It could pass ``T`` only by waiting in the
queue longer than a record takes from the prototype to the sequencer, which we have not
found a case for. The prototype trigger bit in the record gives the exact cycle.

Trigger outputs
---------------

A breakpoint drives the selected outputs high for the set width in core cycles (1 to
255, 0 taken as 1), starting in the cycle after ``break_pulse``. A new breakpoint during
a pulse restarts it.

Stop latch
----------

The latch is one flip-flop on ``clk_core`` whose only reset is the power-on reset. The
output register that drives ``clk_stop`` (high means stop) is a second flip-flop that
applies the same set and release to its own state, so it equals the latch in every
cycle. A plain copy of the latch's next state would be merged into the latch by
synthesis. Set (``break_pulse`` or the host's stop command) wins
over the host's release in the same cycle.

We keep it on ``clk_core`` because every source of set and release is a core register.
A loss of PLL0 lock asserts the core reset asynchronously, which forces all three
sources low, and from then on the latch's next state is its present state. If the
clock stops, the flip-flop holds. If the clock keeps running at a wrong frequency, the
hold path is a single LUT from Q to D and meets timing at any frequency the PLL's VCO
range can produce. We assume that the PLL output gives no runt pulse while it loses
lock. That is not checked here, and it is the reason a later revision might move the
latch to ``clk_ref`` with an asynchronous set, at the cost of a synchronizer on release.
The power-on reset is asserted asynchronously and released through two flip-flops on
``clk_core`` that no other reset touches.

Breakpoint log
--------------

The log is a 512 x 64 memory in two DP16KD blocks used as 512 x 36 pseudo dual port
RAMs. Entry ``k`` occupies addresses ``2k`` (bits 63 to 0) and ``2k + 1`` (bits 127 to
64), and its position is ``LOG_COUNT mod 256``. The arbiter registers a one-hot grant to
the lowest-numbered valid source, and in the next cycle it asserts that source's
``log_ready``, writes the low half and keeps the high half, which it writes one cycle
later while ``LOG_COUNT`` increments. A new grant is made in the high-half cycle, so one
entry is written every two core cycles. A source must hold ``log_valid`` and its entry
until the edge at which ``log_ready`` is high. ``BREAK_COUNT`` counts breakpoint entries
as their second half is written.

The host reads word ``entry * 4 + word`` with a fixed latency of two cycles: the RAM
registers the address, and an output register selects the 32-bit half. A read of a
position that is being overwritten, 256 entries later, may return old or new halves,
so the host checks ``LOG_COUNT`` before and after a block read.

The sequencer is a single log source: a pending breakpoint entry goes first and the
admission notes queue behind it. The breakpoint entry is built from every processed
cycle and frozen while a breakpoint is pending, so the breakpoint decision drives no
wide enable.

Stop latency through this unit
------------------------------

.. list-table:: From the end-of-cycle event leaving the port core (cycle ``e``)
   :header-rows: 1

   * - Cycle
     - Step
   * - ``e``
     - summary formed and loaded into transport stage 1
   * - ``e + 1``, ``e + 2``
     - transport stages 2 and 3
   * - ``e + 3``
     - summary stored in the port queue
   * - ``e + 4``
     - release flags registered
   * - ``e + 5``
     - release decision, processed cycle registered (up to two cycles later after a pop)
   * - ``e + 6``
     - step counts registered
   * - ``e + 7``
     - step update, ``break_pulse`` registered
   * - ``e + 8``
     - stop latch and output register loaded, ``clk_stop`` changes at the end

That is 9 to 11 core cycles (120 to 147 ns at 75 MHz) plus the output pad, against the
100 ns that the architecture's stop budget gives transport, sequencing, stop register
and pad. With the other lines of that budget the total is at most 1,434 ns plus the pad
delay, inside the requirement's 1.5 µs. The second step stage costs the extra cycle and
is there for timing (see the run record). When a port is silent the deadline governs
instead: a head becomes overdue 72 cycles after its stamp and ``clk_stop`` changes 5 to
7 cycles later, 1,027 to 1,053 ns after the stamp, so 1,397 to 1,423 ns after the cycle
ends with the budget's 370 ns ahead of the stamp. The hit's own record reaches its queue
at most about 69 cycles after its stamp (667 ns of queue, 200 ns of pipeline, 4 cycles
of transport), so it is held when its deadline passes.

Clock crossings and timing exceptions
-------------------------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - trigger pins
     - ``clk_core``
     - two flip-flops (``seq_sync``), then edge detection
   * - power-on reset
     - stop latch
     - asynchronous assertion, release through two flip-flops on ``clk_core``

No path in this unit is a multicycle or false path. The registered step settings and
release flags look like two-cycle paths but are timed as single-cycle paths.

Checks run
----------

The development testbenches are in ``tb/unit/seq`` (``make verilator``, ``make
icarus``, ``make wrong``, ``make ooc``). Their results and the out-of-context timing are
recorded in the sequencer run record in ``runs``. They are not the project's official
tests.

``tb_seq_bound`` is a directed test of the summary queue bound. It feeds three ports a
record every 7.2 core cycles, each stamped in the cycle its summary enters the queue,
with the fourth port live and silent, and holds all three queues at 11 (``make
verilator icarus``). The stop time of a hit at the bound and its conversion to the pin
are in Verification, Directed unit tests. ``make planted`` runs it on three copies of
the RTL, with a deadline of 80 cycles, queues of 8, and a queue that loses its eleventh
entry without counting it, and fails unless each copy fails.
