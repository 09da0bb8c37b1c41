History, latency and capture design notes
=========================================

Each port has a history unit and a latency unit beside its port core, and one capture
unit beside the sequencer serves all four ports. The history keeps the last 2,048
channel events of its port in a ring of block RAM, but only commits an event once the
capture unit says that its cycle may be kept. The capture unit passes on the
sequencer's released cycle until a breakpoint at cycle ``c``, then stops at
``c + POST_COUNT`` and ends the capture, after which every history freezes. The
latency unit counts every eligible completion in per-direction statistics and a
histogram. All three run on ``clk_core`` and never push back on the port core.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/trace/history.sv``
     - entry packing, end-of-cycle tail, pending buffer, ring, freeze, host read port
   * - ``rtl/trace/latency.sv``
     - minimum, maximum, sum and count per direction, histogram with its update queue
   * - ``rtl/trace/capture.sv``
     - commit bound, capture end, stop detection
   * - ``tb/unit/history/``
     - unit testbench, stream generator, out-of-context harness

History
-------

Which events write an entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every event of kind B, R, AW, W or AR writes one entry, packed as in History, latency
and trace, History. ``NONE`` and ``SYNC`` events write nothing. The port core must
present two more things as ``NONE`` events, because neither has an entry: the staging
pass of a W beat that leads its AW (the beat is written when it is replayed, with the
AW's cycle and the write's ID), and every record it drops before the resume point.
Every record, including one cut short by a tracking overflow, must still end with an
end-of-cycle event.

The end-of-cycle bit of an entry marks the last entry of its record, which is not
always the event that carries ``out_end_of_cycle``. For example, a record with a B
and a W beat that goes into staging leaves the port core as the B, then the W's
staging pass with the end-of-cycle flag. The B's entry must carry the bit, but by
then the B has gone by. We therefore keep the newest channel event in a tail
register until the next event arrives. A channel event, or an event of any kind with
the end-of-cycle flag, releases the tail into the pending buffer, and the tail's bit
is set when the releasing event is not a channel event but ends the record. A tail
that carries the flag itself goes on in the next cycle. At most one entry enters the
pending buffer per core cycle.

A link loss writes an entry of kind 7 with the last good cycle and the reason. The
entry is taken from the receiver's loss pulse (``rx_lost``) and written once the port
core reports ``loss_drained`` and the tail is empty, so it always follows the port's
last events. ``loss_drained`` pulses in the first cycle of the flush walk, when the
records received before the loss have left the port core, at most 70 core cycles
after ``rx_lost`` (Budgets, Link loss). The entry cannot commit before a breakpoint in
those records has pulled ``commit_cycle`` back to the capture end, because the port
stays live until 4 cycles after ``loss_drained`` and the sequencer releases no later
cycle before that.

Losses wait in a queue of two in the order they came, and each ``loss_drained``
answers the oldest loss not yet answered. A ``loss_drained`` in the same cycle as a new
loss therefore belongs to the loss before it, never to the new one. For example, a
loss with last good cycle 0x504f is followed by a second one with last good cycle
0x5053 that arrives before the first is answered. The first entry is written at the
first ``loss_drained``, and the second at its own. At the top level the link manager
retrains only after ``flush_done``, so a second loss never comes that early and at
most one loss waits. The second place of the queue keeps the history correct without
relying on that, and costs about 64 LUT4 and 48 flip-flops a port in a synthesis of the
history alone, against about 160 and 136 for a queue of four. A loss that finds two
losses waiting is dropped and counted in ``overflows``.

Stored width and host layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The widest payload, a W beat, ends at bit 125 of the 144-bit entry, so bits 126 to
143 are zero for every kind. The ring stores 126 bits, which takes 14 ``DP16KD`` as
2,048 x 9 blocks, and the read port returns zeros for the rest. The host reads block
space ``1 + p`` for port ``p`` as 32-bit words at ``entry * 5 + word``, 10,240 words
in all.

.. list-table:: Words of one entry
   :header-rows: 1

   * - Word
     - Entry bits
   * - 0
     - 31 to 0
   * - 1
     - 63 to 32
   * - 2
     - 95 to 64
   * - 3
     - 127 to 96 (bits 127 and 126 are zero)
   * - 4
     - 143 to 128 in bits 15 to 0 (zero in this entry format)

The read port has the two-cycle latency of the breakpoint log. The entry number is
``address * 13,108 / 65,536``, which equals ``address / 5`` for every address below
10,240, so the divider is three levels of adders and the word is the low three bits
of ``address - 5 * entry``. The block RAM registers the entry, and an output register
selects the word. This port holds the slowest paths of the unit (see the run record).

The write pointer is the ring position of the next entry. Until the ring has wrapped
the entries are positions 0 to ``pointer - 1``, and after that all 2,048 are valid and
the oldest is at the pointer. A read of the position that is written at the same clock
edge returns an undefined value, so the host reads the ring once it is frozen, and
then it does not change.

Commit
~~~~~~

An entry leaves the pending buffer when ``commit_valid`` is high and its cycle is not
after ``commit_cycle``, in serial-number order over 40 bits. A loss entry belongs to
its first lost cycle (History, latency and trace, Capture end), so it needs its last
good cycle to be before ``commit_cycle``. Entries leave in the order they arrived, so
an entry that may not leave yet holds back everything behind it.

A restart of the whole prototype needs one more input. Once the sequencer has forgotten
its released cycle, every cycle of the old count is released, and the restarted count
that follows lies below the loss entries' last good cycles, so a plain compare would keep
each loss entry at the head for good and the restarted events would pile up behind it
until the pending buffer overflows. The capture unit therefore passes
``commit_forgotten`` beside the commit bound, and while it is high a loss entry at the
head leaves whatever its cycle. Events behind a loss entry that left that way belong to
the new count, and so do events that reach a history that was empty or frozen in that
time. A flag (``hold_new``) keeps them back until the first release of the new count
brings ``commit_forgotten`` down and ``commit_cycle`` into the new count. Losses are
taken when the receiver reports them, before the port leaves the sequencer's live set, so
a port that lost its link is never empty before its loss entry is in. With
``commit_forgotten`` low in a capture that has ended, a capture that ends at the
forgetting keeps its loss entries of the end cycle out, as any capture end does.

The pending buffer is 64 entries of 126 bits in four ``DP16KD`` used as 512 x 36
blocks. Its head passes through two stages, the block RAM output and a head register,
so the commit test starts from flip-flops and one entry can still leave every cycle.
A new entry can be fetched in the cycle after it was written, so the RAM never reads
a row that is being written. With the input register and the tail, a port holds at
most 68 events that are not yet committed.

Pending buffer size
~~~~~~~~~~~~~~~~~~~

An event waits from the moment it leaves the port core until the commit bound that
includes its cycle reaches the history. Both ends are fixed to its record's stamp.

.. list-table:: Longest wait of an event, in core cycles after its record's stamp
   :header-rows: 1

   * - Step
     - Core cycles
   * - the sequencer releases the record's cycle (Sequencer design notes, Queues and
       release)
     - at most 75
   * - the capture unit registers the commit bound
     - 1
   * - transport of the bound to the port, register stages
     - 3
   * - commit bound seen, entry committed
     - at most 79
   * - first event of the record leaves the port core (Budgets, Stop latency: event
       split, context pipeline, matchers, condition)
     - at least 15

An event therefore waits at most 64 core cycles, and at one event per core cycle no
more than 64 events (65 counting both ends) are held at once. The 64 rows of the
pending buffer and its four register stages give 68, a margin of three. The margin
rests on two assumptions that the integration must keep: the port core's first event
of a record leaves no earlier than 15 core cycles after the stamp, and the commit
bound reaches the port through at most three register stages. A push into a full
buffer drops the event and counts it in ``overflows``, which must stay zero.

The unit testbench checks this worst case directly: every port sends one event per
core cycle, and each cycle is released 60 core cycles after its first event, with
three transport stages (case ``bound``). At most 65 events were held and nothing
overflowed. Released 72 cycles after the first event instead (case ``overflow``), the
same stream overflows and the count shows it.

Freeze
~~~~~~

When ``capture_frozen`` rises, the commit bound already stands at the capture end
cycle, and the history keeps committing until its head may not leave or the buffer is
empty. It then sets ``frozen``, empties the pending buffer and the tail, and ignores
new events until ``capture_frozen`` falls again. By then every event of the capture
end cycle is in the pending buffer. The history needs at most five core cycles to move
an event to its head, while ``capture_frozen`` arrives at least seven core cycles
after the end-of-cycle event of that cycle has left the port core, since the cycle
is released only once that event has reached the sequencer (Sequencer design notes,
Stop latency through this unit).

A loss can belong to the capture while its entry still waits for ``loss_drained``. The
history therefore does not freeze while a loss waits whose last good cycle is before
``commit_cycle``. Losses queue in cycle order, so only the oldest is compared. The lost
port sends no event after ``loss_drained`` until it resumes, so nothing else enters
meanwhile, and the other histories freeze as before. At the top level the wait ends
at most 73 core cycles after ``rx_lost``. For example, with the capture ending at
0x1196 and a pull whose last good cycle is 0x1193, port 1 freezes once its loss entry
has been committed, a few core cycles after the others.

Capture
-------

The capture unit produces the commit bound for all histories.

.. list-table:: Commit bound
   :header-rows: 1

   * - State
     - ``commit_cycle`` in the next core cycle
   * - no breakpoint yet
     - the released cycle
   * - cycle of ``break_pulse``
     - the breakpoint cycle ``c``
   * - waiting for the capture end
     - the earlier of the released cycle and ``c + POST_COUNT``
   * - frozen
     - unchanged (the capture end cycle)

Taking ``c`` itself in the cycle of the pulse matters. The sequencer pulses
``break_pulse`` two core cycles after it releases ``c``, and it can release the next
cycle exactly then, so a bound that followed the released cycle for one more cycle
would let the histories commit a cycle after ``c`` with ``POST_COUNT`` at 0.
``break_pulse`` and the released cycle must therefore reach the capture unit through
the same number of register stages. The unit testbench releases the next cycle in the
same core cycle as the pulse, and the run record lists the cases that fail when the
bound is taken from the released cycle instead.

The capture ends, and ``frozen`` rises with a one-cycle ``capture_end`` pulse, when
the released cycle reaches ``c + POST_COUNT``, when the prototype has stopped, or when
the sequencer forgets its released cycle (``released_forgotten``). ``end_cycle`` then
holds ``c + POST_COUNT`` in the first case and the released cycle in the others. The prototype counts as stopped when ``stop_ack`` (already
synchronized) is high and no live port has taken a record from its record FIFO for
1,024 core cycles. By then every record the prototype sent has long been released,
because the sequencer's deadline is 72 core cycles.

Only the first breakpoint after reset or after ``restart`` starts a capture. A
breakpoint while waiting or frozen is ignored, as the model does. ``restart`` clears
both states, and the histories then start again with an empty pending buffer, their
ring contents and write pointers kept.

Two cases give a history that the model does not predict. A breakpoint from a late
summary names a cycle older than the released cycle, so the histories may already
hold a few cycles past ``c + POST_COUNT``. A live port that the sequencer released by
its deadline may deliver events of released cycles after the capture has ended, and
those are not kept.

Latency
-------

Every event with ``out_completion`` and ``out_eligible`` set updates its direction
(0 writes, 1 reads) in the cycle after it arrives: the count (32 bits), the sum (48
bits, enough for 2^32 completions of 65,535 cycles), and the minimum and maximum. The
latency is the port core's, already saturated at 65,535. The first completion of a
direction sets both the minimum and the maximum, and before it both read as zero. The
statistics never freeze.

Histogram
~~~~~~~~~

The bin is the latency shifted right by ``HISTOGRAM_SHIFT``, saturated at 511, and the
count lives at ``direction * 512 + bin`` of a 1,024 x 32 memory in two ``DP16KD``.
The host reads block space ``5 + p`` at the same word address, with the two-cycle
latency of the other block spaces.

The RAM has one write port and one read port, and the read port is shared. A host
read takes it in the cycle it arrives, so the update of that cycle waits in a
16-entry queue in distributed RAM. An update then runs through three cycles.

.. list-table:: One histogram update, started in cycle t
   :header-rows: 1

   * - Cycle
     - Step
   * - t
     - queue head addresses the RAM read port (no host read in this cycle)
   * - t + 1
     - RAM data registered; the bin is compared with the two updates ahead of it
   * - t + 2
     - forwarded or read count plus one written back

The read at the end of cycle ``t`` misses two writes: the one at the same clock edge,
for which the block RAM gives no defined value, and the one at the end of ``t + 1``.
If either is to the same bin, the update takes that write's count instead, the newer
one first. For example, three completions into bin 37 in consecutive cycles, with
the bin at 0, all read 0 or an undefined value from the RAM, but write 1, 2 and 3.
A host read of a bin that is written at the same clock edge returns the written
count. A host read otherwise returns the count as written by then, without updates
still in the queue or in the loop.

Completions reach the unit at most once per core cycle, and in bursts only from a
record FIFO backlog (two completions a record, six records queued, then one record
every 7.2 core cycles). Host reads come at most once every four core cycles, the rate
of a block read. A burst of 16 completions in 16 cycles therefore loses about four
cycles to the host and leaves about as many updates queued, and the queue drains
between records. The testbench's ``burst`` case sends such bursts back to back with
host reads every four cycles, and at most five updates were queued. A completion that
finds the queue full is counted in ``misses``, which must stay zero.

Block RAM is not cleared by reset, so after every core reset a walk writes zero to all
1,024 counts, which takes 1,024 core cycles. Updates wait in the queue meanwhile. No
eligible completion can arrive that early, since hits and latency start a settle
window after the port's first record, and the host cannot shorten the window before
the register bank's own walk has ended.

Ports
-----

.. list-table:: ``history`` (one per port)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connection
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``clk_core`` and its reset
   * - ``event_valid``, ``event_kind``, ``event_end_of_cycle``, ``event_cycle``
     - 1, 3, 1, 40
     - in
     - ``out_valid``, ``out_kind`` (the staging pass as ``NONE``), ``out_end_of_cycle``,
       ``out_cycle``
   * - ``event_id``, ``event_dropped``, ``event_addr``
     - 8, 1, 40
     - in
     - ``out_id``, ``out_dropped``, ``out_addr``
   * - ``event_len``, ``event_size``, ``event_burst``, ``event_user``
     - 8, 3, 2, 16
     - in
     - ``out_len``, ``out_size``, ``out_burst``, ``out_user``
   * - ``event_data``, ``event_strb``, ``event_last``, ``event_resp``
     - 64, 8, 1, 2
     - in
     - ``out_data``, ``out_strb``, ``out_last``, ``out_resp``
   * - ``loss_valid``, ``loss_reason``, ``loss_last_good``
     - 1, 4, 40
     - in
     - the receiver's loss pulse (``rx_lost``) with its reason and last good cycle
   * - ``loss_drained``
     - 1
     - in
     - the port core's pulse in the first cycle of the flush walk after a loss
   * - ``commit_valid``, ``commit_cycle``, ``capture_frozen``
     - 1, 40, 1
     - in
     - from ``capture``, through the same at most three register stages
   * - ``read_address``, ``read_data``
     - 14, 32
     - in, out
     - block space ``1 + p``, data two cycles after the address
   * - ``write_pointer``, ``wrapped``, ``frozen``
     - 11, 1, 1
     - out
     - history status
   * - ``overflows``
     - 32
     - out
     - events dropped because the pending buffer was full, and losses dropped because
       two were waiting

.. list-table:: ``latency`` (one per port)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connection
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``clk_core`` and its reset
   * - ``event_valid``, ``event_completion``, ``event_eligible``, ``event_write``
     - 1 each
     - in
     - ``out_valid``, ``out_completion``, ``out_eligible``, ``out_write``
   * - ``event_latency``
     - 16
     - in
     - ``out_latency``
   * - ``histogram_shift``
     - 3
     - in
     - ``HISTOGRAM_SHIFT``
   * - ``read``, ``read_address``, ``read_data``
     - 1, 10, 32
     - in, in, out
     - block space ``5 + p``, data two cycles after ``read``
   * - ``minimum_maximum``
     - 64
     - out
     - per direction (writes in bits 31 to 0): minimum in the low 16 bits, maximum in
       the high 16
   * - ``sum``, ``count``
     - 96, 64
     - out
     - 48 and 32 bits per direction, writes in the low half
   * - ``misses``
     - 32
     - out
     - completions not counted in the histogram

.. list-table:: ``capture`` (one)
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Connection
   * - ``released_valid``, ``released_cycle``
     - 1, 40
     - in
     - the sequencer's released cycle
   * - ``break_pulse``, ``break_cycle``
     - 1, 40
     - in
     - the sequencer's breakpoint, with as many register stages as the released cycle
   * - ``post_count``
     - 32
     - in
     - ``POST_COUNT``
   * - ``stop_ack``
     - 1
     - in
     - the synchronized stop acknowledge input
   * - ``record_arrival``, ``port_live``
     - 4, 4
     - in
     - a record taken from each port's record FIFO, and the live ports
   * - ``restart``
     - 1
     - in
     - pulse that starts a new capture
   * - ``commit_valid``, ``commit_cycle``, ``frozen``
     - 1, 40, 1
     - out
     - to every history (``frozen`` to ``capture_frozen``)
   * - ``waiting``, ``capture_end``, ``end_cycle``
     - 1, 1, 40
     - out
     - capture status, the end pulse and the capture end cycle

Clock crossings and timing exceptions
-------------------------------------

The three units run on ``clk_core`` only and contain no crossing. ``stop_ack`` comes
through the two-flop synchronizer of the prototype pins. No path in these units is a
multicycle or false path.

Resources
---------

One port's history and latency take 20 block RAMs: 14 for the ring, 4 for the pending
buffer and 2 for the histogram. Breakpoint pod architecture, Resources, gives them 16
and 2, with the ring in all 16 and no room for a pending buffer. In distributed RAM
the pending buffer alone took 1,151 LUT sites and 128 RAM write cells in a trial
synthesis, against a history budget of 600 LUTs a port, so it stays in block RAM. The
four ports then use 80 block RAMs instead of 72, and the design's total rises from 142
to 150 of 208. The LUT and flip-flop counts are in the out-of-context run record.

Checks run
----------

The unit testbench (``tb/unit/history``, ``make verilator``, ``make icarus``, ``make
wrong``, ``make ooc``) drives four histories, four latency units and one capture unit
from event streams. The stream generator runs the reference model over a committed
scenario and writes, port by port, every event that would leave the port core, every
link loss and every change of the histogram shift.

The testbench sends each port's stream with random gaps, at most one record every 7.2
core cycles with a six-record backlog, and a few cycles of skew between ports. It
stands in for the sequencer: a cycle is released once every port has delivered it and
a set time has passed since its first event, at most one cycle every two core cycles,
and the breakpoint pulse follows two core cycles after its cycle is released. With
``+batch`` above 1, releases come in bursts as after a slow port, and the breakpoint
cycle waits until the next cycle can be released together with the pulse. For every
loss it runs one flush walk of 512 to 575 core cycles (or the case's fixed length),
starting at the loss or at the end of the walk before it, pulses ``loss_drained`` at
the end of each walk (a far longer drain than the port core's, which is the harder case
for the freeze), and holds the port's channel events until four cycles after the
last, as the port core does. At the end
it reads every ring and histogram through the host read ports and compares them, the
statistics and the capture end cycle with the model.

Plain scenario cases compare with the committed ``history.txt`` and ``expected.txt``.
A scenario with a capture line (``history_post_max``, ``stop_1mhz``) is sent as the
top-level testbench sends it. The stream stops after the capture line's cycle and the
stop acknowledge rises, the histories are read once the capture has frozen, and then a
restart, which the host's release of the stop latch gives at the top level, comes
ahead of the rest of the scenario. The statistics, which never freeze, are read after
the last cycle.
Variants with ``POST_COUNT`` at 5, with the capture ending exactly at a loss's last
good cycle (``cable_pull:edge``) or one cycle later (``cable_pull:inside``, where the
history must wait for the flush before it freezes), and with the prototype stopping three cycles after the breakpoint are
compared with a model run of the changed scenario. Synthetic cases cover histogram
bursts with host reads (``burst``), the pending buffer's worst case (``bound`` and
``overflow``), a restart between two captures (``restart``), and losses that come
before the flush of the loss ahead of them is done (``losses``, with walks of 600 core
cycles). In ``losses`` port 0 loses its link a second time 300 core cycles into the
first walk, port 1 a second time in the cycle of the first ``loss_drained``, and port 2
twice just before the capture end, so that it freezes only after two walks.
``loss_queue`` sends three losses on every port before the first walk is done, and
expects the first two in the history and one overflow. The results are in the
out-of-context run record and the history losses run record.
