Trace design notes
==================

The trace path keeps a filtered copy of the four ports' events in the SDRAM. Each
port has a filter that tests every event leaving its port core, a token budget that
decides whether a kept event is stored, and a FIFO of 128-bit records. A merge takes
the records of all four FIFOs in order of cycle, port and event once the sequencer
has released their cycle, and an asynchronous FIFO carries them to ``clk_sdram``. The
SDRAM controller writes them into a ring of 4,194,304 records and reads the ring back
for the host when the capture has stopped. The rules that decide what is stored are
in History, latency and trace, section Trace, and this page describes how the RTL
keeps them.

.. list-table:: Files
   :header-rows: 1

   * - File
     - Contents
   * - ``rtl/trace/trace_filter.sv``
     - filter, token budget, write queue and record FIFO of one port
   * - ``rtl/trace/trace_merge.sv``
     - merge in cycle order with a head register a port, capture end, stop and restart
       markers
   * - ``rtl/trace/sdram_ctrl.sv``
     - the SDRAM controller, as an engine and data lanes
   * - ``rtl/trace/sdram_engine.sv``
     - command decisions, bank and refresh bookkeeping, initialization, ring position,
       readout engine, command, address, mask and CKE pins
   * - ``rtl/trace/sdram_lanes.sv``
     - write data and read capture registers and the DQ pins
   * - ``rtl/common/prefetch_fifo.sv``, ``rtl/common/prefetch_fifo_read.sv``
     - the asynchronous FIFO to ``clk_sdram``, with a registered head
   * - ``rtl/trace/trace_port.sv``
     - one port's trace settings (``TRACE_FILTER``, ``TRACE_ID``, ``TRACE_RANGES``,
       ``TRACE_BUDGET``) and its filter; the top level places one in each port's
       hierarchy, beside its port core
   * - ``rtl/trace/trace_core.sv``
     - the merge, both clock crossings, the controller, status and block reads of
       space 9; the top level places it once, as ``u_trace``
   * - ``rtl/trace/trace_top.sv``
     - four ``trace_port`` and one ``trace_core`` as one block, for the trace unit's
       testbench and its out-of-context runs

Filter and budget
-----------------

An event passes three register stages before it can be stored. The first registers
the event, tests kind, ID, ranges, data masks and conditions and builds the 75-bit
payload. The filter has no comparators of its own: the port core carries each event's
range results (``out_range_hits``, the 18 range tests of the event's ``out_addr``) and
data-mask results (``out_mask_hits``, the 8 mask tests of its data with its strobes)
from the matchers' beat stage to its output, and the filter selects from them and from
``out_hit``. The mask results mean something only for W and R beats, so other kinds
pass the data-mask set. The second stage notes whether the event starts a new record
and whether its cycle lies past a known capture end. The third runs the token
budget. A new record starts at the first event whose cycle differs from the event
before it, so a record cut short by an overflow flush, which may lack its end-of-cycle
event, still counts once. ``SYNC`` events are ignored, and ``NONE`` events refill the
bucket but are never stored. The port core must therefore send nothing but ``SYNC``
for records it drops while resynchronizing, since the model does not refill for them.

The budget keeps the token count (sixteenths, 0 to 1,024) together with its refilled
value and four flags: tokens at least 16, refilled value at least 16 and at least 32,
and refilled value at the resume level. All of them are computed a cycle ahead from
the next token count and thresholds that the settings give (16, 32, the resume level
and 1,024, each less the rate). The decision for an event is then only a choice among
registered values, and the next count is one of the token count, the refilled value,
or either of them less one or two records. This keeps the loop at one carry chain.

A gap record and the first event of the same record can both be stored in one core
cycle, but the RAM takes one write a cycle. A write queue of two entries sits in
front of it. Two are enough because a gap record needs a dropped record before the
next one, and a cycle with a dropped record adds nothing to the queue. The testbench
checks this with an assertion.

Loss records bypass filter and budget. The filter takes a loss from ``loss_valid``
and keeps it in a queue of two, in the order the losses came, until its record is
written. From then on a counter of loss records in the FIFO keeps the loss open until
its record has left the FIFO head, so the number of open losses is bounded by the FIFO
and not by the queue. Like the overflow gap record, a loss record waits for room in the
RAM rather than being lost to a full FIFO. Each ``loss_drained`` pulse from
the port core answers the oldest loss not yet answered, and never a loss that arrives
in the same cycle. An answered loss is written in the first cycle in which the write
queue is empty and no event is in the budget stage, which is at most 4 core cycles
after its ``loss_drained``. The port core sends no event between ``loss_drained`` and
its resume point, so nothing can overtake the loss record, and an assertion checks
this in simulation. For example, a loss with last good cycle 0x504f and a second
loss with last good cycle 0x5053 that arrives before the first is answered each get
their own record, the first at the first ``loss_drained`` and the second at the next.
A loss that finds two losses of the port still waiting to be written is dropped and
counted in ``TRACE_OVERFLOWS``. Since a loss is written within 4 core cycles of its drain
unless the RAM is full, that takes a full FIFO. At the top level a port cannot have a
second loss within about 814 core cycles of the first (Budgets, Link loss), so the second
place is needed there only while the FIFO stays full, but the filter does not rely on it. The same
idle cycle writes an overflow gap record (kind 6) after records were lost to a full
FIFO. Records that arrive while an overflow gap is pending are lost and counted too,
so the gap's count is exact. The budget itself runs as if every stored record fitted,
so which records are kept never depends on the FIFO.

Record FIFO
-----------

Each port's FIFO is 512 words of 144 bits in four DP16KD (512 x 36), a record of 128
bits and its count tag of 16 (Restart of the whole prototype, below), plus the RAM's
output register and a head register in fabric, 514 places in all. The merge keeps one
more record of each port in its own head register (Merge, below), so a port holds at
most 515 records between its filter and the merge. The specification
asks for 96. We keep the RAM's whole depth because 96 does not cover the case below,
and the four block RAMs are needed for the width anyway, since a port can store a
record every core cycle.

The merge serves records in cycle order, so a port's records wait behind every
earlier record of the other ports. Take full buckets on all ports, rates of 29, 1, 1
and 1 sixteenths, and every channel handshaking every cycle. All four ports burst 64
records and more within the same few prototype cycles, about 280 records. The SDRAM
works through them at about 3 records a prototype cycle while port 0 goes on storing
1.8 a cycle behind them, so port 0's FIFO grows well past 96. The ``skewed`` case of
the testbench is this traffic. Port 0's FIFO peaked at 141 records with the release
2.0 merge and at 140 with the merge of head registers, which holds the port's next
record itself (``make -C tb/unit/trace verilator``).

A bound that holds for any traffic: the ports together store at most
4 x 64 + 2 n records in any n prototype cycles, because gap records are charged and
the rates sum to at most 2 records a cycle. The SDRAM removes records at the measured
3.07 a cycle at 10 MHz, starting at most L cycles after they are stored, where L
covers the release of the next cycle (one prototype cycle and the 960 ns deadline),
the merge's sampling of the released cycle (up to 32 core cycles) and one refresh,
about 16 prototype cycles. The backlog of all ports together is then at most
256 + 2 L, about 290 records. One port can hold at most
all of it, so 512 places leave 222 to spare. A link loss stops the merge for the lost
port's drain, at most 80 core cycles, and Budgets, Link loss, gives the bound for
one loss and for losses in a row (at most 374 records, with a loss on every port). The
asynchronous FIFO adds 16 more places in front of the SDRAM.

The merge's head registers leave this bound as it is. The merge still takes one record
every second core cycle, 37.5 million a second against the SDRAM's 30.7 million, so
the SDRAM stays the rate that drains the backlog. A record now reaches the merge's
head register one core cycle after its FIFO head, at most 9 core cycles after its
event, which is inside the 16 core cycles by which the released cycle the merge uses
is old. A record therefore waits in the head register for its release, not the other
way round, and L does not grow. The wait on a lost port grows by the same core cycle,
from 77 to 78 core cycles after ``rx_lost`` against its bound of 80 (Budgets, Link
loss). The depth stays at 512.

Merge
-----

The merge sits in the middle of the die and the port FIFOs beside their ports, so it
does not compare the FIFO heads themselves. It keeps one record of each port in a
head register of its own and compares those. A head register is loaded from its FIFO
head when it is empty or when its record is taken, and the pop goes to the FIFO one
cycle later from a flop beside the merge. In that cycle the FIFO head still shows the
record that was just loaded, so the head register is not loaded again, and the FIFO
refills its head at the end of the pop cycle. The take thus reaches only the head
registers' clock enables and the pop flops, and nothing runs from the winner,
``stop_now`` or the usable cycle to a port FIFO in the same cycle.

A head may leave once the sequencer has released a later cycle (the limit, below). The merge samples
``released_cycle`` every 16 core cycles and uses the sample taken before, so the cycle
it uses is at least 16 cycles old. An event's record reaches its FIFO head within 8
core cycles and the merge's head register one cycle later, and the sequencer cannot
release a cycle before the port core has sent its end-of-cycle event, so every record
of a usable cycle is already in its head register or behind an earlier one. A port
that delivers a cycle after the sequencer gave up waiting for it (a late record) has
its records leave as soon as they arrive, out of order.

One cycle compares the four head registers (six cycle comparisons and four against
the limit) and registers the result, and the next cycle takes the winner, so a record
leaves every second core cycle (37.5 million a second). One head register a port is
enough for one port alone to fill every take, because the FIFO's refill comes back
before the next take:

.. list-table:: One port alone, record n taken at core cycle t
   :header-rows: 1

   * - Core cycle
     - Merge
     - Port FIFO
   * - t
     - takes n, loads n + 1 from the FIFO head
     - shows n + 1
   * - t + 1
     - compares n + 1
     - pops n + 1, refills its head with n + 2
   * - t + 2
     - takes n + 1, loads n + 2
     - shows n + 2

A take every cycle would need a second head register a port. The record bits are
loaded even when the FIFO head is empty and only the valid flag follows
``head_valid``, so the valid line that crosses the die reaches two flops and none of
the 128 clock enables.

The limit is the cycle before the usable released cycle, so the records of a cycle
leave once a later cycle has been released (the loss rule below needs that). Once the
usable cycle has reached the capture end, the limit is the capture end itself. When the
usable cycle has reached the capture end and no head register at or before it is left,
the merge sends a stop marker and stops. While stopped it discards released heads.
Eligibility, the capture end and the loss rules below are all decided on the head
registers.

With the prototype held nothing more is released, so the newest cycle's records stay
in their head registers. They matter only when the host stops the trace, because a
capture end or a restart handles them anyway, so the host stop handles them too. The
merge counts the usable cycle as settled once it has not changed for 16 sample
periods, which for a cycle released at core cycle ``r`` is 273 to 288 cycles later. A
host stop taken while the usable cycle is settled sets ``stop_drain``: the limit
becomes that usable cycle, ``at_end`` is set as at a capture end, and the capture ends
there by the capture end's rules below, after which the stop marker goes out with
``ended`` clear. A stop taken sooner goes out at once as before. Holding the cycle
until the stop, rather than letting it leave once settled, keeps the loss order for a
cable pulled at any time during the hold.

A lost port needs one more rule. The port stays live, and the sequencer goes on
waiting for it, until the records it received whole before the loss have passed its
port core (Budgets, Link loss). Its drained records therefore reach the merge in
cycle order like those of any live port. Its loss record is written right behind
them, within 4 core cycles of ``loss_drained``, and ``port_live`` falls 4 core cycles
after ``loss_drained``. The loss record reaches the merge's head register within 9
core cycles of ``loss_drained``. Its cycle is the last good cycle ``X``, which the
sequencer may well have released while the port was still delivering. That is why a
cycle's records wait for a later release: the sequencer releases ``X + 1`` only once
``port_live`` has fallen, and the merge uses that release at least 16 core cycles
later, so the loss record is in its head register before any other port's record of
``X`` may leave. Holding on ``loss_open`` alone would not do, because the loss is seen
up to 21 core cycles after the last ``sclk`` edge (Budgets), later than the merge can
take a cycle released while the port was live.

When ``X + 1`` is released by its deadline instead, the merge uses it at least 88 core
cycles after the first summary of ``X + 1`` reached the sequencer. A port that was
delivering within its deadline had its last ``sclk`` edge less than 67 core cycles
after that summary, so its loss is open by then, and the ``loss_open`` rule below
holds the merge until the loss record is in its head register.

The filter raises ``loss_open`` with the loss and drops it once every loss it holds has
left its FIFO for the merge's head register. While a port's ``loss_open`` is high and
its head register is empty, nothing leaves the merge and the capture does not end.
This matters for a loss on a port that is not live, for example one that was
resynchronizing, since the sequencer does not wait for such a port. The wait lasts
until the loss record is in the head register, at most 80 core cycles after
``rx_lost``. Once there, the loss record keeps its port's place like any other head.

For example, take port 1 with the last good cycle 0x10c8 and its records of 0x10c2 to
0x10c8 still to pass its port core when the loss is seen, while the other ports have
delivered up to 0x10c8 and go on. The sequencer releases 0x10c2 to 0x10c8 as port 1's
summaries arrive, and 0x10c9 only once ``port_live`` of port 1 has fallen. Port 1 keeps
only AR, so its drained records reach its FIFO head about one every 5 core cycles,
and each leaves in its place. The records of 0x10c8 wait for the release of 0x10c9:
port 0's, then port 1's drained records of 0x10c8 and its loss record, then those of
ports 2 and 3, then 0x10c9 and later. The ``drain`` case of the trace unit testbench is harder on the
merge: its released cycle jumps to 0x10c8 at once, as if the sequencer did not wait
for port 1, and the ``loss_open`` rule alone keeps every record in the model's
order.

Two rules apply the loss rule of History, latency and trace, Capture end. With the
limit at the capture end, a loss record of the end cycle itself may not leave, since
its first lost cycle lies after the end. And the merge does not stop while a filter
holds a loss record that belongs to the capture and has not yet left its FIFO
(``loss_open``, with ``loss_open_cycle`` and ``loss_open_count`` the last good cycle and
count tag of the newest open loss). A loss record that has reached the head register and
belongs to the capture is at or before the limit, so it, or a record ahead of it, is
eligible and the merge does not stop either. The newest open loss is enough. An older
open loss that belongs to the capture has a record of the capture, or nothing, ahead of it
in the head register, because a filter writes no event of a later cycle ahead of a loss
record (an assertion checks it). Such a record is eligible, and an empty head register
with a loss open holds the merge anyway.

A breakpoint can also come from a lost port's drained records. Because the port is
still live, the sequencer processes that summary in cycle order, and the capture end
``c + P`` is known before any cycle after ``c`` is released. The merge then needs no
hold of its own. A released cycle that it uses is at least 16 core cycles old, and the
capture end reaches it a few core cycles after the release of ``c + P``.

The host's stop command sends the stop marker at once, or after the drain above with
the prototype held, and a restart command, or the
capture end falling when the host releases the stop latch, sends a restart marker. The
capture end restarts only a stopped trace, so a release of the stop latch while a
restarted trace is already running leaves its ring as it is. A capture end that was
already set at a restart belongs to the old capture and does not stop the new one.

With the restart marker the merge loads a floor, the ``released_cycle`` of that core
cycle. While the floor is set, every head register at or before it is discarded in
each take cycle, running or stopped, so no record made before the restart reaches the
new ring, even one that was still in a port FIFO or not yet usable. While any head
waits to be discarded, no record leaves and the capture does not end, because that
port's records of later cycles are still behind it. The floor is
dropped once the usable cycle is past it and every head register holds a later record
or is empty with its FIFO empty. Each FIFO is in cycle order, so nothing at or before
the floor can follow, apart from a late record, which then leaves out of order as
usual.

The commands keep their order however close together they come. A stop is held until
its stop marker goes out. A stop that arrives while a restart is pending is held
apart from it and becomes a new stop once the restart marker has gone out, so a
restart followed by a stop always ends with the trace stopped and the ring empty. A
restart that follows cancels such a held stop, since a restart, a stop and a restart
leave the same running, empty ring as one restart. A write with both bits gives the
stop first.

Restart of the whole prototype
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every compare above is a serial-number compare over 40 bits, which is right as long as
one count runs. When every port has gone, the sequencer forgets its released cycle
(``released_forgotten``), and the whole prototype may come back with a count below the
old one. Without more, each port's loss record of the old count would stay in its head
register for good, since the limit never passes its last good cycle again, and every
restarted record would queue behind it.

The merge therefore numbers the counts. ``count_now`` is a 16-bit count tag that steps on
by one in the core cycle after ``released_forgotten`` rises, and the filters copy it and
write it beside every record in their FIFOs (Record FIFO). An event's record takes the tag
of the core cycle its event passes the budget stage, a gap record likewise, an overflow gap
the tag of the last event the filter took, and a loss record the tag of the cycle its loss
came. Every cycle the merge compares carries a tag, and two cycles with different tags
are ordered by their tags, again as serial numbers, whatever their cycle numbers. A
record of an older count thus comes before every record of a newer one, for any number of
counts waiting in the FIFOs at once, up to 32,767.

An event of the old count leaves the port core by the port's ``loss_drained`` and passes
the budget stage 2 core cycles later, and its loss came earlier still. ``released_forgotten``
rises only after every port's ``port_live`` has fallen, 4 core cycles after its drain, and
the filters see the new tag 2 core cycles after that. A record of a restarted count comes
after its port's training, more than 800 core cycles after the loss (Budgets, Link loss).
So each record gets the tag of its own count. A port whose
link stayed up, for example one held out of the sequencer, gets the new tag for its later
records too, and they sort in the new count, which they are.

.. list-table:: Count tags
   :header-rows: 1

   * - Cycle
     - Tag
   * - a port's head register
     - the record's own tag, from its FIFO
   * - an open loss (the capture's loss wait)
     - the tag of the time the loss came
   * - usable cycle and the limit from it
     - the count before ``count_now``, at its end, while ``released_forgotten`` is in the
       sample, else ``count_now``
   * - capture end
     - the released cycle's count when the capture end rose
   * - draining host stop
     - the usable cycle's tag at the stop
   * - restart floor
     - the end of the count before ``count_now`` when the restart is taken with
       ``released_forgotten`` high, else ``released_cycle`` in ``count_now``

Until the new count's first release the usable cycle is the end of the count before it,
after every cycle of it and of every older count, so their records, their loss records and
the records of the last released cycle all leave in count, cycle, port and event order,
and nothing of the new count does. A restart or a release of the stop latch before the
first release of the new count thus discards every record of the older counts, loss
records included, and the floor clears once the usable cycle is in the new count. A
capture that ended at the forgetting has an end in the old count, which the new count has
passed, so its records leave up to the end and the loss records of the end cycle stay out
as usual. The released cycle belongs to the count before ``count_now`` while
``released_forgotten`` is high, so a capture end that the capture unit raises one core
cycle after the forgetting takes the old count's tag. The capture end cycle is copied into
a register of the merge, compared with the usable cycle a stage ahead of the limit, and
used only once it has stood for two cycles.

For example, with the SDRAM side in reset, counts A, B and C may all wait in the FIFOs
with tags 5, 6 and 7 (``count_now`` 7 once C runs). A's records and loss records leave
first in cycle order, whatever their cycle numbers against B's or C's, then B's, and C's
as their cycles are released.

Tags are serial numbers of 16 bits, so 32,768 or more counts waiting at once would alias.
Each count needs the port's training between two losses, at least 814 core cycles, so
that takes the SDRAM side held in reset for more than 0.35 s while the whole prototype
restarts 32,768 times (Known issues).

SDRAM controller
----------------

Record ``k`` of the ring lies in bank ``k[8:7]``, row ``k[21:9]`` and columns
``4 k[6:0]`` to ``4 k[6:0] + 3``, with record bits ``32 i + 31`` to ``32 i`` in column
``4 k[6:0] + i``, so one row holds 128 records and consecutive rows go to consecutive
banks. The mode register sets burst length 4, and each record is
one WRITE. WRITEs four cycles apart in an open row give an unbroken stream of data,
and the controller can stop at any record. While a row is written, the next bank's
row is opened and the bank before it is closed in the cycles between WRITEs, so a
row change costs nothing.

Every 960 cycles (7.68 µs) all banks are closed for one auto refresh, which
keeps 8,192 refreshes within 64 ms with room for the wait for a burst to end. The
request comes from a free-running counter, so an occasional late refresh does not
move the later ones. The first refresh is counted from the last of the eight at
initialization.

Initialization follows power-on: the 200 µs power-up wait with NOP, PRECHARGE ALL,
eight auto refreshes and the mode register. CKE is reset by ``rst_sdram_power``, the
power-on reset on ``clk_sdram``, and first rises when ``rst_sdram`` is released after
power-on. An SDR SDRAM must see CKE high with NOP or COMMAND INHIBIT from the start of
the power-up wait to the mode register load.

The engine keeps its bank state, timers, refresh timer, state machine and the
command, address and CKE pins on ``rst_sdram_power``. ``rst_sdram`` can fall at any
point of a cycle, so no register of the engine sees it directly. It passes a two-flop
synchronizer (``halt``), and the ring position, the FIFO handshake, the readout and
DQM are reset one edge after ``halt`` rises. Every input of a pin register therefore
changes on a ``clk_sdram`` edge, and no pin moves inside the SDRAM's input hold time.
The data lanes take ``rst_sdram`` through a synchronizer of their own in
``sdram_ctrl``, two flops longer than the engine's, so DQ is released on an edge too,
and never before DQM is high, even when the two synchronizers resolve a cycle apart.
A reset of ``clk_sdram`` alone (a PLL0 unlock, or ``rst_sdram`` with the clock running
in the unit testbench) then goes as follows:

#. Every command decided before ``halt`` was seen issues and passes the pin stages to
   the SDRAM in order. No REFRESH, PRECHARGE or burst is cut, so the bank side's
   timers hold tRFC, tRP, tWR and tRAS for all of them.
#. In the first cycle of ``halt`` every bank counts as open, and the engine closes
   them with PRECHARGE ALL once tRAS and write recovery allow, then gives an auto
   refresh at once. An end of CLOSE decided in that cycle is dropped, because it was
   decided before every bank counted as open.
#. One edge later the ring side is reset and DQM goes high, which masks the rest of
   a burst in flight. The lanes release DQ one or two edges after that.
#. While the reset lasts the engine refreshes every 960 cycles and issues nothing else.
#. When ``halt`` falls it runs PRECHARGE ALL, eight auto refreshes and the mode
   register without the power-up wait, and reports the SDRAM initialized again about
   77 cycles later (611 ns after the release in the ``sdram-reset`` case).

A reset during the power-up wait, before the mode register was first loaded, starts
the wait again from the release instead. The ring is empty after any such reset.

Only the first flop of each synchronizer samples ``rst_sdram`` as data. It can go
metastable when ``rst_sdram`` falls inside its setup and hold window, and it has a
whole cycle to settle before the second flop takes it, as in every two-flop
synchronizer of the pod. Clearing only the stages in front of the pin registers
asynchronously would not do: a pin register would then take an input that moves
between edges and could go metastable itself, at the ball.

A PLL0 unlock stops ``clk_sdram`` and the SDRAM's clock together, because both come
from PLL0, so the SDRAM sees no edge while the pins keep their values. The pin stages
keep their commands and pass them on when the clock returns. At the restart the first
``clk_sdram`` edge comes 4.0 ns before the first SDRAM clock edge (``CLKOS2``
follows ``CLKOS`` by three VCO periods), so no command reaches the SDRAM twice. When
the clock stops within the 4 ns between a ``clk_sdram`` edge and the SDRAM clock edge,
the command in the last pin register is never seen, which is why every bank counts as
open and a refresh comes at once. Nothing can be refreshed while the clock is stopped.

All pin registers are in the I/O cells but the three of DQ7. Its ball T3 lies in a
bottom tile that the Trellis database describes only as a plain pad, with no I/O
register settings, so ecppack cannot configure a register there, and DQ7's output,
enable and input registers are fabric flops beside the ball. Because the balls lie on both sides and the
bottom of the die, each command and address bit passes two fabric registers first,
and the write data takes a registered copy of the WRITE decision and has one register
of its own, so command and data reach the balls on the same edge. When read data
reaches the input register is given under Command timing.

The command and address balls are on the right side and three data bytes on the left,
so the controller is split in two instances. The engine (``controller.engine``)
makes the decisions, keeps the bank state and drives the command, address, mask and
CKE pins, and belongs beside the command balls together with the trace FIFO's read
side (``trace_fifo.head``, which holds the FIFO's RAM) and the readout slices. The data
lanes (``controller.lanes``) are a plain register pipeline beside the DQ balls. The
WRITE decision and the read buffer's four load enables leave the engine from registers
and are registered again in the lanes before they fan out, each byte's DQ pin registers
take a reset copy of their own, the record goes from the
FIFO's head register to the lanes' write data register, and the four words read go
from the lanes' read buffer to the engine's push buffer a cycle after the last
arrives. Every wire between the two sides therefore starts and ends at a flop.

Command timing
--------------

A command is decided in one cycle and issued in the next. The decision stage reads
registers only: the state, the registered copy of the FIFO head's valid flag and
marker bits, the row tests and the plan, and one ok flag per bank and rule (tRAS,
tRCD, tRP, write recovery, tRRD, tRFC). Each ok flag is registered from the next
value of its age counter and already allows for the cycle between decision and issue.
The stage picks at most one command into a one-hot set of decision registers. In the
issue cycle the pin values are ANDed and ORed from those registers and the bank state
and ages are updated. Decisions are made on every other cycle only, so a decision
always sees the state after the command before it. The ACTIVE or PRECHARGE that the
plan asks for is checked again against the bank's open flag and ok flags when it is
decided.

The controller's state is one hot, and each of its transitions is a state bit ANDed
with registered flags. A transition that follows a command (the end of CLOSE, the
REFRESH, the initialization commands, a restart marker while stopped) is decided with
that command into a register of its own and takes effect in the issue cycle, so the
next decision sees it and no command moves. The start of a readout stream is decided
the same way. An assertion checks in simulation that the state stays one hot, and
``make -C tb/unit/trace onehot`` runs a copy that breaks it, which must trip it. Counters that end a wait (the power-up wait, the short waits after
PRECHARGE ALL, REFRESH and the mode register, the refresh interval, the ring's last
position) are compared with their constants a cycle early into flags, and the head
flags (record, stop marker, restart marker) are registered from the FIFO's valid flag
and marker bits. The plan is kept one hot per bank, so a decision tests the planned
bank's open and ok flags with an AND-OR instead of a multiplexer on the bank number.
Synthesized alone, the engine then has no path of more than four LUT levels (SDRAM
out of context record).

Each bank's row is compared with the write and read rows into registers, and bank 0's
row also with the row after the write row, because that is the next row of bank 0
only. The row tests and the plan are registered from those comparisons, so the plan is
two cycles behind a bank's row. It can then only propose a PRECHARGE of a bank opened in
the last two cycles, which tRAS holds back. The plan waits three cycles after the
write position enters a new row or restarts, and the reader waits two after its
position moves.

.. list-table:: Streaming writes, cycle by cycle (WRITE issued in cycle 0)
   :header-rows: 1

   * - Cycle
     - Decision stage
     - Issued
   * - 0
     - none (issue cycle)
     - WRITE, record taken
   * - 1
     - ACTIVE or PRECHARGE of the plan, if any (not after a row change)
     - the FIFO head is popped
   * - 2
     - none
     - that ACTIVE or PRECHARGE
   * - 3
     - next WRITE (head valid again, burst done in cycle 4)
     - none
   * - 4
     - none
     - WRITE

Command and write data reach the balls on the edge that ends cycle 2: the command
passes the early, stage and I/O cell registers, and the lanes take the WRITE at the
end of cycle 0, load the first word at the end of cycle 1 and drive it from the I/O
cell register from cycle 3. Read data is in the input register CAS latency plus four
cycles after the READ issues.

.. list-table:: SDRAM timing, in 125 MHz cycles
   :header-rows: 1

   * - Parameter
     - Figure
     - Cycles
     - Source
   * - organization
     - 4 banks, 8,192 rows, 512 columns of 32 bits
     -
     - IS42S32160C 16Mx32 512Mb Synchronous DRAM data sheet, features and address
       table
   * - CAS latency, tCK at CL 3
     - 3, 6.0 ns (-6 grade)
     - 3
     - same data sheet, key timing parameters
   * - tAC at CL 3
     - 5.4 ns
     -
     - same data sheet, key timing parameters
   * - refresh
     - 8,192 rows in 64 ms (7.81 µs average)
     - 960
     - same data sheet, address table
   * - tRCD, tRP
     - 18 ns each
     - 3
     - assumed
   * - tRAS, tRC
     - 42 ns, 60 ns
     - 6, 8 (through tRAS + tRP)
     - assumed
   * - tWR, tRRD
     - 12 ns each
     - 2
     - assumed
   * - tRFC
     - 60 ns
     - 8
     - assumed
   * - tMRD
     - 2 clocks
     - 2
     - assumed
   * - tIS, tIH, tOH
     - 1.5 ns, 0.8 ns, 2.5 ns
     -
     - assumed
   * - power-up wait, refreshes before the mode register
     - 200 µs, 8
     - 25,000
     - assumed

The assumed figures are typical of a -6 grade part. The SDRAM model in the testbench
checks every one of them.

Efficiency
----------

The requirements assume 70 % of the SDRAM's raw rate, 21.9 million records a second.
The controller's own figure follows from its schedule. A record takes 4 of the 125
million data cycles a second, 31.25 million records at most. In each 960-cycle
refresh interval the controller loses the end of the burst in flight, tWR, the
precharge, tRP, the refresh, tRFC, the activate and tRCD: about 15 cycles. Row changes
cost nothing with the interleave. Decisions on every other cycle round tRP and tRFC
up to whole pairs of cycles, which adds about three. That leaves about 942 of 960
cycles, 98.1 %, or 30.6 million records a second, against the 20 million the budgets
can send. The trace unit testbench (``make -C tb/unit/trace rate``) measured 30.64
million records a second over 120 µs with every port's budget at its maximum.

SDRAM interface timing
----------------------

``sdram_clk`` leaves an ``ODDRX1F`` clocked by ``clk_sdram_pin`` with D0 high and D1
low, so it follows ``clk_sdram_pin``. ``clk_sdram_pin`` is PLL0's ``CLKOS2``, three
VCO periods (4.0 ns, 180 degrees) after ``clk_sdram``. The clock and every other
SDRAM output but DQ7 leave through the same kind of I/O register and buffer over
traces of equal length, so their delays cancel but for the skew between two I/O
cells. Every time below is taken from a ``clk_sdram`` edge at the registers, where
nextpnr's SDF puts every clock, since it writes zero delay on the global clock wires.
The I/O cell, buffer and clock tree figures are the device figures of External
interface timing, and the table below adds those of this interface.

.. list-table:: SDRAM interface figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``clk_sdram`` period
     - 8.0 ns
     - Clocks and resets
   * - ``sdram_clk`` behind ``clk_sdram`` at the registers
     - 4.0 ns
     - PLL0 ``CLKOS2``, three VCO periods
   * - read data capture, cycles after the READ leaves its register
     - 4 cycles
     - controller, CAS latency plus one
   * - ``clk_dq7`` behind ``clk_sdram``
     - 0.833 ns
     - PLL0 ``CLKOS3``, five eighths of a VCO period
   * - skew between ``clk_dq7`` and ``clk_sdram`` at fabric flops
     - 0.3 ns
     - assumed
   * - skew between two SDRAM output buffers, clock included
     - 0.5 ns
     - assumed
   * - board trace, each way
     - 0.4 to 0.6 ns
     - assumed

Commands, addresses and write data are launched on a ``clk_sdram`` edge and taken on
the SDRAM clock edge 4.0 ns later.

.. list-table:: Command and write data at the SDRAM
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - setup
     - 4.0 - 0.5 skew - 1.5 tIS
     - 2.0 ns
   * - hold
     - 8.0 - 4.0 - 0.5 skew - 0.8 tIH
     - 2.7 ns

For a read, take the edge ``E`` on which the READ leaves its I/O register. The SDRAM
sees it at ``E + 4.0`` plus the clock's path (2.4 to 4.1 ns), drives the first word
from its second edge after that plus tAC, and holds it until its third edge plus tOH.
The input register takes it on ``E + 32 ns``, four ``clk_sdram`` cycles later.

.. list-table:: Read data at the pod
   :header-rows: 1

   * - Check
     - Arithmetic
     - Margin
   * - setup
     - 32 - (4.0 + 4.1 + 16 + 5.4 + 0.6) - 0.5
     - 1.4 ns
   * - hold
     - (4.0 + 2.4 + 24 + 2.5 + 0.4) - 32 - 0.5
     - 0.8 ns

Both margins rest on the assumed I/O figures, and the read window is the narrower. The
testbench models a 3.0 ns clock path and 0.6 ns back, near the middle of the window,
and the SDRAM model drives X outside each word's valid time, so a wrong capture cycle
fails the readback.

DQ7
~~~

DQ7's three registers are fabric flops (SDRAM controller), so its output leaves
through the flop's clock-to-out and a routed wire to the pad instead of an I/O
register, and its input reaches a flop over a routed wire. The output and enable
flops run on ``clk_sdram``. The capture flop runs on ``clk_dq7``, 0.833 ns later, and
the four read buffer flops of bit 7 take its output back on the next ``clk_sdram``
edge. ``flow/dq7_margin.py`` finds the ball's I/O cell by its pad net
(``sdram_dq[7]``), the flops that drive the pad's data and enable pins, the flop that
its output feeds and the flops that one feeds through the routed netlist, and takes
their delays from the SDF. The other figures it reads from the SDRAM timing and
interface tables above and the device figures of External interface timing. It fails
on a negative margin, and stops on a missing delay or on a flop whose clock does not
come from a global net. ``make dq7-margin`` runs it on the last routed image.

For the write, the data or enable path ``Tout`` (clock to Q plus wire to the pad,
the later of the two for setup and the earlier for hold) replaces the I/O register's
own 0.0 to 0.5 ns, and the fabric clock may be 0.3 ns off the I/O cell's:

* setup = 4.0 + 0.0 - ``Tout`` (max) - 0.5 skew - 0.3 tree - 1.5 tIS
* hold = 8.0 - 4.0 + ``Tout`` (min) - 0.5 - 0.5 skew - 0.3 tree - 0.8 tIH

For the read, the word reaches the ball as in the table above and then passes the
input buffer and the wire ``Tin`` to the capture flop, which takes it on the
``clk_dq7`` edge 32.833 ns after ``E``:

* setup = 32.833 - (4.0 + 4.1 + 16 + 5.4 + 0.6 + 1.0 + ``Tin`` (max)) - 0.3 tree -
  flop setup
* hold = (4.0 + 2.4 + 24 + 2.5 + 0.4 + 0.2 + ``Tin`` (min)) - 32.833 - 0.3 tree -
  flop hold

The captured bit then goes to the read buffer over the path ``Tback`` (clock to Q
plus wire), launched on ``clk_dq7`` and taken on ``clk_sdram`` 7.167 ns later:

* setup = (8.0 - 0.833) - ``Tback`` (max) - 0.3 clock skew - flop setup
* hold = 0.833 + ``Tback`` (min) - 0.3 clock skew - flop hold

The 0.3 ns skew between the two PLL0 outputs at the flops is assumed, as nextpnr
writes zero delay on global clock wires.

Why 0.833 ns
^^^^^^^^^^^^

On ``clk_sdram`` the read missed setup by 0.057 ns on the release run (seed 2) and
had 1.558 ns of hold, with ``Tin`` at 0.657 ns. The input flop already sat in the
slice tile beside the ball, so placement could not win the 0.06 ns back, and the
budget's assumed input buffer (up to 1.0 ns) and tree skew carry the miss. A later
capture edge moves margin from hold to setup one for one. PLL0 steps its outputs
in eighths of a VCO period (0.167 ns), and five eighths balances the two best with
that ``Tin``: 0.776 ns of setup and 0.725 ns of hold, against 0.610 and 0.891 ns at
four eighths and 0.943 and 0.558 ns at six. ``clk_dq7`` is PLL0's fourth output,
``CLKOS3``, with ``CLKOS``'s divider and ``CPHASE`` and an ``FPHASE`` of 5 (Clocks
and resets, PLL0 output settings). It reaches its one flop through a ``DCCA``,
because nextpnr puts a clock on a global net by itself only when it has five or
more flip-flop loads. The first place and route of this design had no ``DCCA`` and
routed ``clk_dq7`` from the PLL through the fabric in 5.3 to 6.1 ns, which is why
the check now stops on a clock that does not come from a global net (run record
DQ7 capture clock and lane reset).

In simulation the SDRAM model holds each read word valid from 13.0 to 18.1 ns after
the ``clk_sdram`` edge that precedes its capture edge (the testbenches' 3.6 ns board
round trip), so ``clk_dq7`` at 16.833 ns takes it with 2.2 ns to spare. The trace
unit testbench reads its ring back correctly in Icarus with ``clk_dq7`` up to 2.0 ns
behind ``clk_sdram`` and fails from 2.3 ns, and ``make -C tb/unit/trace dq7-late``
moves it to 4.833 ns and must see the readback fail in DQ7's bits alone.

Routed figures
^^^^^^^^^^^^^^

The release run of this design is commit d728fe4 on seeds 2 and 4 (run record DQ7
capture clock and lane reset), with the output and enable flops at X18/Y93 and the
capture flop at X18/Y92. ``make dq7-margin`` passes on both.

.. list-table:: DQ7 on the routed images of commit d728fe4
   :header-rows: 1

   * - Path (ns)
     - Seed 2
     - Seed 4
   * - data flop clock to Q plus wire to pad I (``Tout``)
     - 0.907 to 1.106
     - 0.907 to 1.106
   * - pad O to the capture flop (``Tin``)
     - 0.590 to 0.659
     - 0.892 to 1.043
   * - capture flop to the read buffer (``Tback``)
     - 0.770 to 1.105
     - 0.640 to 0.947

.. list-table:: DQ7 margins on those images (ns)
   :header-rows: 1

   * - Check
     - Seed 2
     - Seed 4
   * - write setup, hold
     - 0.594, 2.703
     - 0.594, 2.703
   * - read setup, hold
     - 0.774, 0.726
     - 0.390, 1.028
   * - crossing setup, hold (worst of four flops)
     - 5.762, 1.072
     - 5.920, 0.942

On seed 4 the router took a longer way from the pad to the capture flop, one row from
it, so that seed keeps 0.39 ns of read setup. Every figure at the ball is still the
assumed one of External interface timing.

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme and bound
   * - ``clk_core``
     - ``clk_sdram``
     - records and markers, 130 bits
     - ``prefetch_fifo`` of 16 entries, Gray pointers
   * - ``clk_sdram``
     - ``clk_core``
     - readout words with their address, 56 bits
     - ``async_fifo`` of 16 entries, Gray pointers
   * - ``clk_core``
     - ``clk_sdram``
     - readout request level, start word (24 bits)
     - level through ``sync_bit``, and the start word is held from the toggle until
       the acknowledge returns, so its path must stay under two ``clk_sdram`` periods
       (16 ns)
   * - ``clk_sdram``
     - ``clk_core``
     - readout acknowledge level
     - ``sync_bit``
   * - ``clk_sdram``
     - ``clk_core``
     - initialized, stopped
     - ``sync_bit`` each
   * - ``clk_sdram``
     - ``clk_core``
     - snapshot of stopped, wrapped and the stored count (25 bits)
     - toggle through ``sync_bit`` and back, and the snapshot is held from the toggle
       until ``clk_core`` acknowledges it, so its path must stay under two
       ``clk_core`` periods (26.7 ns)
   * - ``clk_dq7``
     - ``clk_sdram``
     - DQ7's captured read bit
     - straight into the four read buffer flops of bit 7, which load on the next
       ``clk_sdram`` edge, 7.167 ns after the ``clk_dq7`` edge (DQ7, above)

Both FIFOs hold their write side full and their read side empty until both resets
have been released, as every ``async_fifo`` does. ``prefetch_fifo`` has the same
pointers, but its read side keeps the head word and its valid flag in registers. It
keeps the read pointer and the pointer after it, each also in Gray code, works out the
next valid flag and RAM address for a pop and for no pop, and a pop only selects
between them.

The write side of ``prefetch_fifo`` takes either reset at once. The read side takes
both through a two-flop synchronizer of the read clock and two more flops, so its
registers change on read clock edges only. Its valid flag falls on the edge after the
synchronizer's output, and its pointers and RAM address are cleared one edge later.
A head seen valid therefore stays in the head register for two more edges unless it
is popped, and that is as long as the engine acts on it: the head flags register the
valid flag, the WRITE is decided in the next cycle and issued in the one after, when
the lanes take the word. Before this a ``clk_core`` reset that fell in the cycle that
decides a WRITE cleared the read side at once, the head register took ``mem[0]`` at
the end of that cycle, and the lanes wrote that stale word to the ring (design review
row D1). The read side goes on popping for up to three read clock edges after either
reset asserts, and the records it pops then are written.

The trace FIFO is built with ``POP_AHEAD``. There ``rd_ready`` asks for the pop of the
next cycle, so the engine's take goes to the FIFO straight from its decision
registers, the pop flop sits by the FIFO's RAM, and the RAM address of the head word
is a register worked out a cycle ahead. The address net to the 33 RAM blocks then
starts at a flop, and the take reaches only the last multiplexer in front of it.

A reset of ``clk_sdram`` alone empties both FIFOs and the ring, keeps CKE high, closes
the banks and keeps refreshing, and loads the mode register again after the release
(SDRAM controller). The merge then holds
its records in the port FIFOs until the controller has initialized again, and records
that find a port FIFO full are counted as overflow with a gap record. A reset of
``clk_core`` alone leaves the controller writing the records it takes in the three
``clk_sdram`` cycles before the trace FIFO's read side sees the reset, and refreshing,
and the ring keeps its position.

Readout
-------

Block space 9 word ``w`` is word ``w mod 4`` (bits ``32 (w mod 4) + 31`` to
``32 (w mod 4)``) of record ``w / 4``, counted from the oldest record in the ring. The
oldest record is record 0 until the ring has wrapped, and after that the record at
the write position. A read answers zero while the capture runs, and for words at or
past four times the stored count.

The first read, and any read that does not follow the one before it, sends a start
word to the controller, which streams words of the ring from there into the readout
FIFO and stops when the FIFO is full or at the end of the stored records. Each word
carries its address, so ``clk_core`` drops words of an earlier stream by comparing
addresses, and no FIFO needs clearing across the clock boundary. A word read ahead is
always the ring's content, because the ring does not change while the capture is
stopped. When the host stops reading, the reader waits with a word for a full FIFO.
A restart marker at the controller's head ends that wait, and the stream ends there,
so a restart after a partial read takes effect as after any other. While the ring
cannot be read, ``clk_core`` pops every word that reaches the readout FIFO, so words
of the old ring are gone before the new one can be read.

Ports and registers
-------------------

The top level wires each port core's stream to the ``trace_port`` in the same port
hierarchy, and each ``trace_port`` sends ``trace_core`` only its FIFO head (128 bits
and a valid line), its open-loss line and cycle (41 bits), and takes a pop line from a
flop of the merge and
the capture end (41 bits) back; its ``TRACE_DROPPED`` and ``TRACE_OVERFLOWS`` counters
go to the port's own host read port. So about 171 wires a port cross to the merge in
the middle of the die instead of the whole event stream (about 276) and the two
counters (64). ``trace_top`` joins the same modules for the unit testbench. It takes the port core streams (``out_*`` of every port but
``out_end_of_cycle``, port ``p`` in slice ``p``, with ``out_range_hits`` and
``out_mask_hits``), ``rx_lost`` with ``rx_last_good`` and
``rx_loss_reason`` as ``loss_valid``, ``loss_last_good`` and ``loss_reason``, each port
core's ``loss_drained``, the settings bus, ``released_cycle`` with ``released_valid``,
the capture end (``end_valid``, ``end_cycle``) and two host command pulses. It decodes
``TRACE_FILTER``, ``TRACE_ID``, ``TRACE_RANGES`` and ``TRACE_BUDGET`` from the
settings bus itself, with the same register stage as the other port settings. Its
settings data input is ``set_data[23:0]``, narrower than the 32-bit settings bus of
Units, so in the unit testbench ``TRACE_RANGES`` bits 25 and 24 (the range set for
ranges 16 and 17) stay zero.

Block space 9 is read through ``trace_top``'s readout port, one read at a time. The
reader must wait for ``read_valid`` before it sends the next request.

.. list-table:: Readout port of ``trace_top``
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``read_request``
     - in
     - high for one core cycle to read one word
   * - ``read_address[32:0]``
     - in
     - word address in block space 9, valid with ``read_request``
   * - ``read_valid``
     - out
     - high for one core cycle when the word is ready
   * - ``read_data[31:0]``
     - out
     - the word, valid with ``read_valid`` (zero while the trace runs or past four
       times the stored count)

.. list-table:: Registers the trace adds
   :header-rows: 1

   * - Register
     - Access
     - Contents
   * - ``CONTROL`` (``0x0002``)
     - W
     - bit 4 stops the trace, bit 5 restarts it with an empty ring, and a write with
       both stops and then restarts
   * - ``TRACE_STATUS`` (``0x0033``)
     - R
     - bit 0 SDRAM initialized, bit 1 capture running, bit 2 stopped (readout
       possible), bit 3 ring wrapped, bit 4 stopped at the capture end
   * - ``TRACE_STORED`` (``0x0034``)
     - R
     - records in the ring, at most 4,194,304
   * - ``TRACE_DROPPED`` (port offset ``0x9B``)
     - R
     - records dropped by the budget, not counting drops in cycles past a known
       capture end
   * - ``TRACE_OVERFLOWS`` (port offset ``0x9C``)
     - R
     - records lost to a full port FIFO, and losses dropped because two losses of the
       port were still waiting to be written

``TRACE_DROPPED`` matches the model's count when the capture end is known before the
port has processed a cycle past it, which holds when ``POST_COUNT`` covers the port's
lead over the released cycle (at most the 960 ns deadline, 10 cycles at 10 MHz).
