Link receiver design
====================

Each link has its own receiver. The forwarded clock drives an edge clock, a
``CLKDIVF`` halves it into ``sclk_N``, and eight ``IDDRX2F`` turn the data pairs into
one 32-bit word per ``sclk`` cycle. In the ``sclk`` domain we find the word boundary,
check every frame and write the records into the record FIFO. A link manager in
``clk_core`` owns the edge clock controls and the link reset. It brings the link up,
watches the clock, and handles a loss from detection through the port's flush to the
next lock. The link format itself is given in Link format, and the signals towards
the port in Units and their boundaries.

.. list-table:: Files
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``link_receiver``
     - both
     - one link, the unit that the top level instantiates
   * - ``link_io``
     - ``eclk_N``, ``sclk_N``
     - ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYG`` and ``IDDRX2F`` cells
   * - ``link_rx``
     - ``sclk_N``
     - word register, alignment search, frame checks, lock and loss, FIFO row writes
       and commits
   * - ``crc16``
     - none
     - CRC-16/CCITT-FALSE step over any number of bits
   * - ``record_fifo``
     - both
     - record FIFO, its stamps, the head register and ``rx_newest_cycle``
   * - ``link_manager``
     - ``clk_core``
     - start-up sequence, clock monitor, slip grants, loss handling, ``LOSSES``

The synchronizers come from ``rtl/common`` (``sync_bit``, ``reset_sync``).

Input cells
-----------

The clock ball feeds ``ECLKSYNCB`` directly. The LVDS input buffers are not
instantiated. Every link port is declared with ``IO_TYPE=LVDS`` in the constraints,
and nextpnr builds a differential input on the true ball. Each data lane goes through
a ``DELAYG`` in ``ECLK_CENTERED`` mode into an ``IDDRX2F``. Because the transmitter
centers its data on the clock, the delay only has to match the clock's own insertion
delay, which is the factory setting of that mode in the ECP5 High-Speed I/O Interface
technical note. The ``IDDRX2F`` hands over four bits per ``sclk`` with ``Q0`` the
first in time, so lane ``L`` fills word bits ``4L+3`` (``Q0``) down to ``4L``
(``Q3``). The ``IDDRX2F`` reset is the ``CLKDIVF`` reset. ``ALIGNWD`` is driven only
on the ``IDDRX2F``, and the ``CLKDIVF`` input of the same name is tied low.

In the pin plan the data pairs of links 0 and 1 are in bank 7 and those of links 2
and 3 in bank 2, so each side runs both of its links on the two edge clocks of one
bank. nextpnr chose the edge clocks itself, with no location constraint, and chose
the same ones for seeds 1 and 2 of the placement harness
(``tb/unit/link/place.sh``):

.. list-table:: Edge clock placement, pin plan of ``constraints/pod.lpf``
   :header-rows: 1

   * - Link
     - ``ECLKSYNCB``
     - ``CLKDIVF``
   * - 0
     - ``X0/Y46/ECLKSYNC0_BK7``
     - ``X0/Y46/CLKDIV0``
   * - 1
     - ``X0/Y46/ECLKSYNC1_BK7``
     - ``X0/Y46/CLKDIV1``
   * - 2
     - ``X126/Y46/ECLKSYNC0_BK2``
     - ``X126/Y46/CLKDIV0``
   * - 3
     - ``X126/Y46/ECLKSYNC1_BK2``
     - ``X126/Y46/CLKDIV1``

Links 0 and 2 therefore run on edge clock 0 of their side and links 1 and 3 on edge
clock 1. The device has four ``CLKDIVF`` in all, and the links take every one of
them.

Start-up sequence
-----------------

The manager brings the gearing up from ``clk_core`` so that the divider and the
deserializers start on the same edge clock edge. It stops the edge clock, resets the
divider while the clock is stopped, releases the reset, and only then restarts the
edge clock, in the order that the technical note gives for ``ECLKSYNCB`` and
``CLKDIVF``. We could not check the note's cycle counts here, so each step waits 8
core cycles, which is 26 edge clock cycles and well above any count of a few clock
cycles.

.. list-table:: Manager sequence (75 MHz core cycles)
   :header-rows: 1

   * - State
     - ``eclk_stop``
     - ``divider_reset``
     - Link reset
     - Leaves after
   * - ``RESTART``
     - 1
     - 1
     - asserted
     - 9 cycles
   * - ``WAIT_CLOCK``
     - 0
     - 0
     - asserted
     - 256 cycles (3.41 µs) in which the clock monitor never goes quiet
   * - ``STOP_CLOCK``
     - 1
     - 0
     - asserted
     - 9 cycles
   * - ``RESET_DIVIDER``
     - 1
     - 1
     - asserted
     - 9 cycles
   * - ``RELEASE_DIVIDER``
     - 1
     - 0
     - asserted
     - 9 cycles
   * - ``START_CLOCK``
     - 0
     - 0
     - asserted
     - 9 cycles, then the link reset is released
   * - ``TRAIN``
     - 0
     - 0
     - released
     - lock, or 1,024 cycles (13.65 µs) without lock, or a quiet clock
   * - ``RUN``
     - 0
     - 0
     - released
     - a loss

In ``WAIT_CLOCK`` the divider runs free, so the clock monitor sees the link clock
come back while the rest of the link stays in reset. The link reset is asserted at
once and released through a ``reset_sync`` on ``sclk_N``. A timeout in ``TRAIN`` and
a quiet clock before lock both go back to ``RESTART`` without a log entry, because
nothing has been delivered yet.

Alignment search and lock
-------------------------

Before lock, ``link_rx`` hunts for a word whose top byte is a sync byte and checks the
frame it starts. A frame that passes is followed directly by the next one, and four
good frames in a row declare lock. A bad frame, or a word at a frame boundary that is
not a sync, drops the count to zero and hunting goes on from the next word.

A counter of words since the last good frame decides when to slip. Once it reaches 16
and no frame check is under way, the receiver flips ``slip_want``. The manager
answers by flipping ``slip_grant``, the receiver pulses ``ALIGNWD`` for one
``sclk`` cycle, ignores 8 words while the deserializers settle, and starts hunting
again with the counter cleared. A candidate frame that started before the counter
reached 16 is always finished, so a position is given up after at most 16 + 11 words
and never in the middle of a good frame. Four slips bring the boundary back to where
it started, and the search goes round until lock.

For example, if the boundary sits two bits late, no sync byte lines up, the counter
reaches 16 after 16 words, and two slips bring the words into line whichever way the
silicon shifts. The next idle or record header starts the
four frames of the lock.

Frame checks and loss
---------------------

The CRC of a frame is accumulated word by word, 32 bits per ``sclk``. Because the
CRC is linear, the state and word terms are computed apart and the seed is chosen
last. The sync byte is decoded from the ``IDDRX2F`` outputs into two registers beside
the word register, so the frame start and the seed choice do not wait for the decode.
Each CRC bit is built as an explicit XOR of its state and word terms in kept groups of
four, which keeps every CRC register within four LUT levels. Without the kept groups, synthesis of the whole design shares partial sums between the bits and
maps the same loop eight or nine LUTs deep. On the last word the receiver stores the
XOR of the computed and received CRC (the syndrome), the cycle number test or the
idle kind test, and the trailer's cycle bits. The next cycle is
the check stage, where a frame is good when the syndrome is zero and the other test
holds, and where the receiver decides what to commit. The commit itself is
registered and moves the FIFO's write pointer one cycle later. The search, lock and
loss logic act on a registered verdict in that same later cycle, which keeps that
logic out of the CRC path.

Once locked, the first good record frame sets the expected cycle number. After that
a record whose cycle number is not the last good one plus one is a loss, as are a bad
CRC, a word at a frame boundary that is not a sync, and an idle frame of a reserved
kind. The receiver latches ``lost`` with its reason and stops tracking, and it writes
nothing more until the link reset. ``last_good`` keeps the cycle of the last record
that passed its checks. It is updated with the commit, one cycle after the check
stage, so a clock that stops between the two edges never leaves a record reported
good that the FIFO lacks.

.. list-table:: Loss reasons (``rx_loss_reason`` and the log entry)
   :header-rows: 1

   * - Bit
     - Set by
   * - 0
     - bad CRC
   * - 1
     - good CRC, cycle number out of sequence
   * - 2
     - boundary word without a sync byte, or good CRC with a reserved idle kind
   * - 3
     - clock monitor: no ``sclk`` edge seen for 16 core cycles

Bits 0 and 2 can both be set when a bad frame is followed at once by a boundary word
without a sync byte.

The clock monitor watches bit 1 of a two-bit counter on ``sclk``, which changes every
32 ns, through a two-flop synchronizer. Sixteen core cycles (213 ns) without a change
is a quiet clock. The counter has its own reset from ``rst_core``, so it runs while
the link is held in reset.

Record FIFO
-----------

An entry is five rows of 72 bits in two ``DP16KD`` used side by side at 512 x 36,
plus an 18-bit side word in distributed RAM. Eight slots of eight rows use 64 of the
512 addresses. The width is what matters, because the read side needs a whole entry
in five reads. Two block RAMs per link is the plan's budget.

.. list-table:: Row ``r`` of an entry (``r`` = 0 to 4)
   :header-rows: 1

   * - Bits
     - Record
     - Control entry (row 0 only)
   * - 31 to 0
     - payload word ``2r``
     - idle word 0 (sync byte, information field)
   * - 35 to 32
     - cycle bits ``8r+3`` to ``8r`` for rows 0 to 2, zero in rows 3 and 4
     - zero
   * - 67 to 36
     - payload word ``2r+1``
     - idle word 1 (kind in bits 67 to 64)
   * - 71 to 68
     - cycle bits ``8r+7`` to ``8r+4`` for rows 0 to 2, zero in rows 3 and 4
     - zero

The side word holds the gap marker (bit 17), the control flag (bit 16) and cycle bits
39 to 24 (bits 15 to 0). It is written in the commit cycle, because the high cycle
bits arrive last, in the trailer.

Rows are written as the words arrive, into the slot after the last committed entry.
A record writes row ``r`` when its frame position is ``2r+2`` (the odd payload word,
with the even one kept from the cycle before), and an idle frame writes row 0 at
position 1. These writes are speculative. The entry only becomes part of the FIFO
when its commit, registered in the check stage, moves the Gray write pointer in the
next cycle. A row written in that commit cycle belongs to the following frame (an
idle frame writes its row 0 there), so the row address is the write pointer plus the
commit. The FIFO reports full at 6 entries, and a slot is never written while the
reader may still hold it, because 6 committed entries plus the slot being filled fit
in eight.

.. list-table:: What the check stage commits
   :header-rows: 1

   * - Good frame
     - Condition
     - Written
   * - record
     - FIFO not full
     - the record
   * - record
     - FIFO full
     - nothing, which is a tracking overflow, and a gap marker is owed
   * - idle
     - ``rx_resync`` high, no control entry queued, FIFO not full, the frame next in
       the forwarding order
     - a control entry
   * - any
     - a gap marker owed and FIFO not full
     - the gap marker, in place of the frame

Nothing is committed before lock, after a loss, or while the manager holds the
receiver. Commits are at least two ``sclk`` cycles apart, since an idle frame is two
words. The full and control-queued flags are therefore registered in the commit
cycle and still include the last commit at the next check stage, which comes at the
earliest one cycle after it.

The forwarding order is the one of the Record FIFO section of Port path: after the
synchronized ``rx_resync`` rises, one balance frame, then the count frame of each
pair not yet forwarded. The receiver keeps a 512-bit map of forwarded pairs and a
balance flag, both cleared on the rise. No control entry is taken in the cycle of
the rise itself, so the first entry always sees the cleared state. The map is read
in two steps, a 32-to-1 selection of each of 16 groups from word 0 of the idle frame
and a 16-to-1 selection on the last word, and a pair is entered one cycle after its
check stage. A lookup can therefore miss the pair forwarded from the frame just
before, or see bits that the rise is clearing in the same cycle. Neither answer is
ever used: the earlier control entry is still queued at the next frame's check
stage, and after a rise no count frame is wanted until a balance frame has been
taken. The unit testbench compares every lookup that decides a commit with a map
written at the check stage.

On the core side each committed entry becomes visible one per cycle, and its stamp is
the core cycle counter at that moment. A fetch engine reads the five rows of the next
visible entry into a staging register, one row per cycle, and moves it to the head
register when the head is empty or popped. A row 0 read waits on the BRAM output
while the staging register is still full, so the next fetch is under way when the
head is popped, and the head changes in the cycle after a pop. The FIFO delivers an
entry every 5 core cycles at most, which is the time the port needs for the five
events of a full record, and well inside the 7.5 core cycles between records at
10 MHz.

The gap marker is never shown to the port. When it reaches the head it is dropped,
and ``rx_overflow`` pulses in the next cycle. The port has then taken every record
received before the overflow and none of those after it. The receiver goes on writing
after the marker, so nothing has to be acknowledged. A marker is dropped only into an
empty head, never in the cycle of a pop, because a pop and a drop together would move
the read pointer by two Gray steps at once.

``rx_newest_cycle`` is the cycle of the last record popped plus the number of
visible records not yet popped. Records within one lock are consecutive, so this is
the newest record cycle the receiver has, except right after an overflow gap and
before the first pop after a relock, where it lags. The pop arrives late in the cycle
from the splitter, so the FIFO registers it, together with the head's cycle, before it
updates the count and the last cycle, and adds the registered pop back in at the
output. The value is the same in every cycle as with the pop applied at once. A
comparison of the two forms in simulation (400,000 core cycles, random commits, pops
and clears) found no difference on any output.

.. list-table:: Record latency, trailer word to ``rx_valid`` with the FIFO empty, counted from the RTL
   :header-rows: 1

   * - Step
     - Time
   * - check stage, then the registered commit
     - 2 ``sclk`` (16 ns)
   * - write pointer through two flops, then visible
     - 3 core cycles (40 ns)
   * - fetch of five rows and move to the head
     - 6 core cycles (80 ns)
   * - total
     - about 136 ns

The registered commit adds one ``sclk`` cycle (8 ns) to the stop latency. The step
for the CRC check, FIFO write and pointer synchronization in the stop latency budget
is 60 ns and now takes 16 + 40 = 56 ns, so the budget's total of 1,387 ns does not
change.

When the FIFO holds a backlog, the fetch of an entry overlaps the port's work on the
entry ahead, so at the cap of 6 entries the hit's record waits only for the entries
ahead and the 80 ns of fetch do not add up.

Loss handling
-------------

A loss is either ``lost`` from the receiver or a quiet clock, and both are acted on
only in ``RUN``. The manager stops the edge clock so that nothing more can be written
even if the clock comes back, raises ``hold`` towards the receiver as a second guard,
and samples the receiver's reason and last good cycle, still in ``RUN``. The reason
is latched before the loss level crosses. The last good cycle can still move once,
one ``sclk`` cycle after the loss level rises, because its commit is registered, or it
is still because the clock has been still for 16 cycles, so it arrives well inside
the core cycle in which it is sampled.

.. list-table:: After a loss
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - ``LOSS``
     - ``rx_lost`` pulses with ``rx_loss_reason`` and ``rx_last_good``, and
       ``LOSSES`` counts
     - next cycle
   * - ``DRAIN``
     - the port keeps popping the records received before the loss
     - every committed entry has been popped, split into events and its staged W
       beats replayed (``rx_drained``)
   * - ``FLUSH``
     - ``flush_request`` held high. Once the port core's pipeline is empty it starts
       its walk and pulses ``loss_drained``, and ``port_live`` falls 4 cycles later
     - ``flush_done``
   * - ``LOG``
     - ``log_valid`` with a type 2 entry (last good cycle, reason)
     - ``log_ready``
   * - ``RESTART``
     - link reset, FIFO cleared on both sides, then ``WAIT_CLOCK``
     -

The port stays live from the loss to 4 cycles after ``loss_drained``, so its drained
records are sequenced in cycle order, and its loss record and history entry are written
at ``loss_drained``. Budgets, Link loss, bounds these times (``loss_drained`` at most
70 core cycles after ``rx_lost``).

The FIFO is cleared only after it has drained, so both pointers are equal when the
write side is reset and the read side is cleared. ``rx_last_good`` keeps its last
value when no record passed since the lock, and it is zero after ``rst_core``. A
record whose trailer was still in the deserializers when the clock stopped is never
committed, because its frame cannot reach the check stage once the edge clock is
stopped.

Retraining time
---------------

.. list-table:: From the clock's return to lock
   :header-rows: 1

   * - Step
     - Time
   * - rest of the drain (up to 70 cycles), flush walk (512 cycles) and log, if the
       clock returns during them
     - up to 7.5 µs
   * - clock seen steady in ``WAIT_CLOCK``
     - 256 cycles, 3.41 µs, plus up to 16 cycles of the monitor
   * - ``RESTART`` and the start-up sequence
     - 45 cycles, 0.60 µs
   * - link reset release
     - 2 ``sclk``
   * - alignment, 4 positions of at most 27 words, 8 settling words and the slip
       handshake (about 6 core cycles)
     - 1.5 µs
   * - lock, 4 frames of up to 12 words
     - 0.4 µs
   * - total
     - 13.6 µs against the requirement of 100 µs

A training that finds no lock in 1,024 cycles costs 13.65 µs and starts over from
``RESTART`` (another 4.0 µs before the search), so five attempts fit in the 100 µs.
Lock is reached in one attempt in every run of the testbench. It can take longer
when false sync bytes keep landing at word starts, because each one costs up to 12
words of a bad frame. Idle frames, which come every few records at 10 MHz and
continuously while the prototype is stopped, end such a run.

The testbench measured 6.6 to 9.1 µs from the clock's return to lock after a cable
pull, and 4.4 to 5.7 µs after power-up, over seeds 1 to 12 in Verilator.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - ``wr_gray[3:0]``
     - ``sclk_N``, ``clk_core``
     - Gray pointer, two flops a bit, one step a cycle at most
   * - ``rd_gray[3:0]``
     - ``clk_core``, ``sclk_N``
     - Gray pointer, two flops a bit, one step a cycle at most
   * - FIFO rows (``DP16KD``)
     - ``sclk_N`` write, ``clk_core`` read
     - rows written before the commit, read only after the pointer shows them
   * - FIFO side words (LUT RAM)
     - ``sclk_N`` write, ``clk_core`` read
     - written on the commit edge, read only after the pointer shows them
   * - ``locked``, ``lost``
     - ``sclk_N``, ``clk_core``
     - levels, two flops
   * - ``slip_want``
     - ``sclk_N``, ``clk_core``
     - toggle, two flops
   * - clock monitor beat
     - ``sclk_N``, ``clk_core``
     - changes every 32 ns, two flops
   * - ``loss_reason``, ``have_good``, ``last_good``
     - ``sclk_N``, ``clk_core``
     - still or settled when sampled (Loss handling), bounded in the routed delays
   * - ``slip_grant``
     - ``clk_core``, ``sclk_N``
     - toggle, two flops
   * - ``hold``, ``rx_resync``
     - ``clk_core``, ``sclk_N``
     - levels, two flops
   * - link reset, beat counter reset
     - ``clk_core``, ``sclk_N``
     - asserted at once, released through ``reset_sync``
   * - ``eclk_stop``, ``divider_reset``
     - ``clk_core``, ``ECLKSYNCB``, ``CLKDIVF``, ``IDDRX2F``
     - levels of at least 8 core cycles, set and released in the start-up sequence
       (``eclk_stop`` also on a loss in ``RUN``), bounded in the routed delays

The placement harness runs ``flow/cdc_check.py`` on its routed netlist. In run
``place-seed1`` every crossing above passed, the longest routed path into a first
synchronizer flop was 1.66 ns, and the largest Gray pointer skew was 0.46 ns against
the 8 ns ``sclk`` period. The harness waives the static signals by their net names in
``link_receiver`` (``eclk_stop``, ``divider_reset``, ``last_good``, ``have_good``,
``loss_reason``).

Resets
------

``rst_core`` resets the manager, which holds the link in reset with the edge clock
stopped, clears the FIFO and restarts the start-up sequence. ``LOSSES`` and
``rx_last_good`` go to zero. Apart from that, only the manager asserts the link
reset, after each loss and once the FIFO has drained. In the first core cycle
after ``rst_core`` ends, ``rx_valid`` and ``rx_locked`` are low, as the testbench
checks.

Points the link format leaves open
----------------------------------

* The slip rule is read as "at least 16 words without a good frame, and never in the
  middle of a frame check".
* A loss before lock is not logged or counted. Training restarts.
* ``rx_lost`` pulses when the loss is seen, before the drain, while ``flush_request``
  waits for the drain. Records popped between the two were received whole.
* ``rx_resync`` reaches the receiver through two flops, so one control entry can be
  committed just after it falls. The port should treat a ``SYNC`` event outside
  resynchronization as nothing.
* Bits 27 to 16 of idle word 1 are covered by the CRC but not checked to be zero.
* Reserved payload bits 319 and 318 are passed through as received.

Verification
------------

``tb/unit/link/run.sh`` runs ``tb_link_unit`` and ``tb_ecp5_models`` in Icarus and
Verilator and ``tb_link_rules`` in Icarus. ``tb_link_unit`` drives one
``link_receiver`` at its pins from its own transmitter (``link_source``), which sends
record and idle frames with their CRC on a 250 MHz clock with a 100 ppm offset and,
later, a 150 ppm triangle drift, starts each connection with up to three
stray bits, and takes a port model that pops at random, flushes in 512 cycles and
accepts log entries at random. It checks lock within 100 µs, every popped record
against what was sent (payload, cycle, never a corrupted one, consecutive within a
lock), control entries against the idle frames sent, at most one control entry
queued, stamps, ``rx_newest_cycle``, the loss reason, log entry and ``rx_last_good``
for each fault, that the FIFO drained before the flush and nothing arrived during it,
exactly 6 entries ahead of an overflow and the gap after it, ``LOSSES``, a core reset
in mid-traffic, and no unknown control output after reset. The faults are a flipped
payload bit, a cycle number out of sequence, a reserved idle kind, a lost sync byte,
a cable pull in word 6 of a record frame, and a pull while the prototype is stopped.
After the overflow the port takes each entry only once the next one is staged, so the
record ahead of the gap marker is popped while the marker waits behind it. Both Gray
pointers are checked to move by one step a cycle at most.

A directed phase checks the forwarding order with the prototype stopped, so that only
idle frames arrive. The port holds ``rx_resync`` high until every one of the 512
pairs has been forwarded, and checks that the balance frame comes first, that no
second balance frame follows and that no pair comes twice. It then raises
``rx_resync`` eight more times for about 2 µs each, at different phases of the idle
frames, and checks the same order each time with the map started afresh, which also
shows that the rise clears it. Every map lookup that decides a commit is compared
with a map written at the check stage.
``tb_ecp5_models`` checks the primitive models: PLL periods, phase and lock, the
start-up sequence, one-bit slips, no runt pulse from ``ECLKSYNCB``, the ``DELAYG``
delay and ``ODDRX1F`` halves.

The run with ``+wrong_crc``, where the transmitter seeds its CRC with zero, must fail
and does. So must the run with ``+wrong_order``, whose port model expects the map to
be kept across a resync rise, and it fails on the first pair forwarded again. Five mutants of the RTL were each caught by the testbench: CRC result
ignored, FIFO full at 7, flush without drain, cycle number not checked, and clock
monitor ignored.

``tb_link_rules`` holds one directed test for each of three receiver rules. It drives
the receiver from the top-level transmitter model (``tb/models/link_tx.sv``), which
starts two bits off the word boundary, and runs in Icarus with ``+test=`` naming the
test.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus and pass criterion
     - Planted copy of ``link_rx`` that must fail
   * - ``order``
     - prototype stopped, so only idle frames arrive; after each of two rises of
       ``rx_resync`` the first control entry is a balance frame, then every one of the
       512 pairs comes exactly once, and nothing follows while ``rx_resync`` stays high
     - the map test left out of ``forward_wanted``, so a pair is forwarded again
   * - ``lock``
     - one frame in four has a bad CRC for 45 µs, so runs of three good frames must
       never lock the receiver over several training attempts; then one frame in five,
       with records among the idle frames, and the receiver must lock on a run of four
       and lose the link with a CRC error on the bad frame right behind it
     - lock after three good frames
   * - ``slip``
     - lanes held low with the clock running, so no sync byte ever lines up; every
       ``slip_want`` change must come 17 ``sclk`` cycles after the link reset is
       released (16 words and the request register) or 25 cycles after an
       ``ALIGNWD`` pulse (the pulse register, 8 settling words, 16 words and the
       request register)
     - a slip after 15 words

``run.sh`` fails unless each test passes on the RTL and fails on its planted copy with
the message of its rule. In the run on commit a9080f7 the order test saw the balance
frame and 512 pairs in 98.8 µs after each rise, the lock test saw 3 training attempts
without lock on runs of three and a lock and CRC loss on runs of four, and the slip
test measured 3 requests after a link reset and 107 after a slip, all at the count
above. The copies failed on "pair 250 forwarded twice", "locked 9 times on runs of
three good frames" and "slip asked 16 cycles after the link reset, expected 17". The
behavior of the silicon cells is not checked, since only the models stand in for
them.
