Interface
=========

The host reaches the pod through the FT232H in synchronous FIFO mode, 8 bits at
60 MHz. Every setting, status bit and counter is a 32-bit register in a 16-bit word
address space, and the larger memories (breakpoint log, histories, histograms,
trace) are read as blocks.

Host packet protocol
--------------------

Every command starts with an opcode byte. Multi-byte fields are little endian. The
pod answers every command, in order, with a response that starts with the opcode
plus ``0x80``. Bytes of an unknown opcode are answered with ``0xFF`` and the pod
resynchronizes at the next byte.

.. list-table::
   :header-rows: 1

   * - Command
     - Bytes sent
     - Response
   * - ``0x01`` write register
     - address (2), data (4)
     - ``0x81``
   * - ``0x02`` read register
     - address (2)
     - ``0x82``, data (4)
   * - ``0x03`` block read
     - space (1), start word (4), word count (2, 0 means 65,536)
     - ``0x83``, then 4 bytes per word
   * - ``0x04`` no operation
     -
     - ``0x84``

A block read past the end of its space returns zeros, and so does a space number
above 9.

.. list-table:: Block spaces
   :header-rows: 1

   * - Space
     - Contents
     - Words
     - Layout
   * - 0
     - breakpoint log
     - 1,024
     - entry ``k mod 256`` at words ``4 (k mod 256)`` to ``4 (k mod 256) + 3``
       (Breakpoint log, below)
   * - 1 + ``p``
     - history of port ``p``
     - 10,240
     - ring position ``n`` at words ``5 n`` to ``5 n + 4``, word 0 holding entry bits
       31 to 0 and word 4 bits 143 to 128 in its bits 15 to 0 (History, below)
   * - 5 + ``p``
     - latency histograms of port ``p``
     - 1,024
     - count of bin ``b`` of writes at word ``b``, of reads at word ``512 + b``
   * - 9
     - trace ring
     - 4 times ``TRACE_STORED``
     - record ``r``, counted from the oldest, at words ``4 r`` to ``4 r + 3``, word 0
       holding record bits 31 to 0 (Trace, below)

A block read of the breakpoint log takes 5 core cycles (67 ns) a word, one of a
history or of the histograms 9 core cycles (120 ns), and one of the trace 6 core
cycles (80 ns) while the SDRAM controller streams the words, after the start word's
wait for the first of them. The words then leave at the rate that the FT232H takes
them, if that is lower.

Response timing
~~~~~~~~~~~~~~~

The pod takes one command at a time and queues its whole response before it reads the
next opcode, so the responses keep the order of the commands whatever each one waits
for. Inside the pod a command becomes one request from the packet parser to the
register bank, and the table gives the core cycles from that request to the answer
that the parser sees. The response bytes then cross to the USB clock and leave at the
rate that the FT232H takes them.

.. list-table:: Request to answer at the packet parser, in core cycles
   :header-rows: 1

   * - Access
     - Core cycles
   * - register read, except the port words
     - 5
   * - register write, except ``FLASH_DATA``
     - 4
   * - block read word from the breakpoint log or past the end of a space
     - 5
   * - port word (port offsets ``0x00`` to ``0x07`` and ``0x90`` to ``0x9C``), history,
       histogram or trace word
     - when the port or the trace readout has the word
   * - ``FLASH_DATA`` write
     - when the SPI transfer has ended

A register read takes one core cycle more than a write, because the bank registers the
decoded read address before it selects a status word, a mirrored setting or a port. A
status or counter register returns the value it holds two core cycles after the
request.

Registers
---------

Addresses are word addresses. Registers not listed read as zero and ignore writes.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x42504F44``
   * - ``0x0001``
     - ``VERSION``
     - R
     - ``0x00020005``, minor 5 for release 2.5 (release 2.4 read ``0x00020004``, release 2.3 read ``0x00020003``, release 2.2 ``0x00020002``, release 2.1 ``0x00020001``, release 2.0 ``0x00020000``, release 1 ``0x00010000``)
   * - ``0x0002``
     - ``CONTROL``
     - W
     - bit 0 release the stop latch (and start a new capture, which restarts a
       stopped trace and leaves a running one as it is), bit 1 set the stop
       latch, bit 2 arm the sequencer, bit 3 disarm, bit 4 stop the trace, bit 5
       restart the trace with an empty ring and start a new capture (with bit 4 in the
       same write, the trace stops first, and a stop written after a restart stops the
       restarted trace however soon it follows), bits 11 to 8 flush port 0 to 3; bits read as
       zero
   * - ``0x0003``
     - ``STATUS``
     - R
     - bit 0 stop latch, bit 1 armed, bits 3 to 2 active step (after a breakpoint or a
       disarm, the step that was active, until the next arm), bit 4 stop
       acknowledge input, bits 11 to 8 port locked, bits 15 to 12 port live
       (locked and synchronized, and after a link loss until the records received
       before it have passed the port), bits 19 to 16 port held out, bit 20 PLL0 lock,
       bit 21 PLL1 lock, bit 22 USB transmit order fault (sticky)
   * - ``0x0004``
     - ``STEPS``
     - RW
     - bits 1 to 0 number of steps in use minus 1
   * - ``0x0005``
     - ``TRIGGER_OUT``
     - RW
     - bits 2 to 0 outputs pulsed on a breakpoint, bits 15 to 8 pulse width in core
       cycles (0 is taken as 1)
   * - ``0x0006``
     - ``SETTLE``
     - RW
     - settle window in prototype cycles, reset value 4,096
   * - ``0x0007``
     - ``POST_COUNT``
     - RW
     - cycles after a breakpoint that history and trace keep (P), reset value 0
   * - ``0x0008``
     - ``LOG_COUNT``
     - R
     - entries written to the breakpoint log since reset
   * - ``0x0009``
     - ``BREAK_COUNT``
     - R
     - breakpoints since reset
   * - ``0x000A``
     - ``RELEASED_LOW``
     - R
     - bits 31 to 0 of the last released cycle
   * - ``0x000B``
     - ``RELEASED_HIGH``
     - R
     - bits 7 to 0: bits 39 to 32 of the last released cycle
   * - ``0x0020``
     - ``FLASH_CONTROL``
     - RW
     - bit 0 chip select asserted, bits 2 to 1 transfer length in bytes minus 1, bit 8
       busy (read only)
   * - ``0x0021``
     - ``FLASH_DATA``
     - RW
     - a write sends 1 to 4 bytes, low byte first and each byte most significant bit
       first, and is answered when the transfer has ended; a read returns the bytes
       received, the first in bits 7 to 0
   * - ``0x000C``
     - ``LATE_COUNT``
     - R
     - port summaries that arrived after their cycle was released and were processed
       at once, out of cycle order. Once no port is live and admitted and the
       sequencer holds nothing, no cycle counts as released until the next release,
       so a prototype restarted as a whole adds nothing here
   * - ``0x000D``
     - ``DEADLINE_COUNT``
     - R
     - cycles released by a record's deadline rather than by every live port
   * - ``0x000E``
     - ``SEQUENCER_DROPS``
     - R
     - items the sequencer lost since reset because their place was taken, added
       together: port summaries that found their port queue full, trigger edges that
       found the trigger queue full (an edge merged into the newest entry is not
       counted), held out (5) and admitted (6) log entries that found the sequencer's
       queue of admission notes full, and breakpoints whose log entry was lost because
       the previous breakpoint's entry was still waiting for the log and was not taken
       in the same core cycle. Up to seven can count in one core cycle
   * - ``0x0030``
     - ``CAPTURE_STATUS``
     - R
     - bit 0 waiting for the capture end, bit 1 frozen (history and trace hold the
       capture)
   * - ``0x0031``
     - ``CAPTURE_END_LOW``
     - R
     - bits 31 to 0 of the capture end cycle, ``min(c + P, s)``; valid while frozen
   * - ``0x0032``
     - ``CAPTURE_END_HIGH``
     - R
     - bits 7 to 0: bits 39 to 32 of the capture end cycle, captured by the last read
       of ``CAPTURE_END_LOW``
   * - ``0x0033``
     - ``TRACE_STATUS``
     - R
     - bit 0 SDRAM initialized, bit 1 trace running, bit 2 stopped (readout possible),
       bit 3 ring wrapped, bit 4 stopped at the capture end
   * - ``0x0034``
     - ``TRACE_STORED``
     - R
     - records in the ring, at most 4,194,304
   * - ``0x0010 + 4s``
     - ``STEP_SOURCES_LOW[s]``
     - RW
     - step ``s`` source bits 31 to 0
   * - ``0x0011 + 4s``
     - ``STEP_SOURCES_HIGH[s]``
     - RW
     - bits 3 to 0: step ``s`` source bits 35 to 32
   * - ``0x0012 + 4s``
     - ``STEP_COUNT[s]``
     - RW
     - bits 15 to 0 occurrence count
   * - ``0x0013 + 4s``
     - ``STEP_WINDOW[s]``
     - RW
     - bits 23 to 0 window in cycles

Each port ``p`` has a block at ``0x0100 + 0x100 p``; offsets below are within it.
Every port register resets to zero.

.. list-table:: Port registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``PORT_STATUS``
     - R
     - bit 0 locked, bit 1 admitted, bit 2 held out, bit 3 resynchronizing, bit 4
       settle window running, bit 5 all IDs synchronized, bit 6 user-table hold-off
   * - ``0x01``
     - ``RECORDS``
     - R
     - records received
   * - ``0x02``
     - ``LOSSES``
     - R
     - link losses
   * - ``0x03``
     - ``OVERFLOWS``
     - R
     - tracking overflows
   * - ``0x04``
     - ``UNTRACKED``
     - R
     - completions dropped without a tracked transaction
   * - ``0x05``
     - ``ANOMALIES``
     - R
     - protocol anomalies
   * - ``0x06``
     - ``HITS``
     - R
     - conditions fired
   * - ``0x07``
     - ``OUTSTANDING``
     - R
     - bits 8 to 0 outstanding writes, bits 24 to 16 outstanding reads
   * - ``0x08``
     - ``TRACE_FILTER``
     - RW
     - bit ``k`` of bits 4 to 0 keeps event kind ``k`` (B 0, R 1, AW 2, W 3, AR 4),
       bits 15 to 8 condition set
   * - ``0x09``
     - ``TRACE_ID``
     - RW
     - bits 7 to 0 ID value, bits 15 to 8 ID mask
   * - ``0x0A``
     - ``TRACE_RANGES``
     - RW
     - bits 15 to 0 range set for ranges 0 to 15, bits 23 to 16 data-mask set,
       bits 25 to 24 range set for ranges 16 and 17
   * - ``0x0B``
     - ``TRACE_BUDGET``
     - RW
     - bits 5 to 0 rate in sixteenths of a record per cycle, bits 14 to 8 resume level
       in records (0 is taken as 32)
   * - ``0x0C``
     - ``HISTOGRAM_SHIFT``
     - RW
     - bits 2 to 0 latency shift for the histogram bins
   * - ``0x90``
     - ``HISTORY_STATUS``
     - R
     - bits 10 to 0 write position (ring position of the next entry), bit 16 ring
       wrapped, bit 17 frozen
   * - ``0x91``
     - ``HISTORY_OVERFLOWS``
     - R
     - events lost because the pending buffer was full, and link losses left out of the
       ring because two were already waiting for their flush (zero in normal operation)
   * - ``0x92``
     - ``WRITE_LATENCY``
     - R
     - write completions: bits 15 to 0 minimum, bits 31 to 16 maximum latency in
       prototype cycles
   * - ``0x93``
     - ``READ_LATENCY``
     - R
     - the same for read completions
   * - ``0x94``, ``0x95``
     - ``WRITE_SUM_LOW``, ``WRITE_SUM_HIGH``
     - R
     - sum of write latencies, bits 31 to 0, then bits 47 to 32 in bits 15 to 0;
       reading the low word captures the high bits of the same sum
   * - ``0x96``, ``0x97``
     - ``READ_SUM_LOW``, ``READ_SUM_HIGH``
     - R
     - the same for reads
   * - ``0x98``
     - ``WRITE_COUNT``
     - R
     - write completions counted
   * - ``0x99``
     - ``READ_COUNT``
     - R
     - read completions counted
   * - ``0x9A``
     - ``HISTOGRAM_MISSES``
     - R
     - completions not counted in the histogram because its update queue was full
       (zero in normal operation)
   * - ``0x9B``
     - ``TRACE_DROPPED``
     - R
     - records dropped by the token budget, not counting drops in cycles past a known
       capture end
   * - ``0x9C``
     - ``TRACE_OVERFLOWS``
     - R
     - records lost to a full port trace FIFO, and link losses dropped because two
       losses of the port were still waiting to be written in its trace filter, which
       takes a full FIFO (zero in normal operation)
   * - ``0x10 + 4r``
     - ``RANGE_BASE_LOW[r]``
     - RW
     - base bits 31 to 0
   * - ``0x11 + 4r``
     - ``RANGE_BASE_HIGH[r]``
     - RW
     - bits 7 to 0: base bits 39 to 32
   * - ``0x12 + 4r``
     - ``RANGE_LIMIT_LOW[r]``
     - RW
     - limit bits 31 to 0
   * - ``0x13 + 4r``
     - ``RANGE_LIMIT_HIGH[r]``
     - RW
     - bits 7 to 0: limit bits 39 to 32
   * - ``0x50 + 4m``
     - ``MASK_LOW[m]``
     - RW
     - mask bits 31 to 0
   * - ``0x51 + 4m``
     - ``MASK_HIGH[m]``
     - RW
     - mask bits 63 to 32
   * - ``0x52 + 4m``
     - ``VALUE_LOW[m]``
     - RW
     - value bits 31 to 0
   * - ``0x53 + 4m``
     - ``VALUE_HIGH[m]``
     - RW
     - value bits 63 to 32
   * - ``0x70 + 4c``
     - ``COND_CONTROL[c]``
     - RW
     - bit 0 enable, bit 1 kind (1 anomaly), bits 3 to 2 directions (bit 2 writes,
       bit 3 reads), bit 4 mask enable, bits 7 to 5 mask index, bits 11 to 8
       responses
   * - ``0x71 + 4c``
     - ``COND_RANGES[c]``
     - RW
     - bits 17 to 0 range select, bit ``r`` for range ``r``
   * - ``0x72 + 4c``
     - ``COND_ID[c]``
     - RW
     - bits 7 to 0 ID value, bits 15 to 8 ID mask
   * - ``0x73 + 4c``
     - ``COND_LIMITS[c]``
     - RW
     - bits 15 to 0 latency minimum, bits 24 to 16 reorder minimum
   * - ``0xA0 + 4(r - 16)``
     - ``RANGE_BASE_LOW[r]``, ``r`` 16 or 17
     - RW
     - base bits 31 to 0
   * - ``0xA1 + 4(r - 16)``
     - ``RANGE_BASE_HIGH[r]``
     - RW
     - bits 7 to 0: base bits 39 to 32
   * - ``0xA2 + 4(r - 16)``
     - ``RANGE_LIMIT_LOW[r]``
     - RW
     - limit bits 31 to 0
   * - ``0xA3 + 4(r - 16)``
     - ``RANGE_LIMIT_HIGH[r]``
     - RW
     - bits 7 to 0: limit bits 39 to 32
   * - ``0xA8 + c``
     - ``COND_USER[c]``
     - RW
     - bits 15 to 0 user value, bits 31 to 16 user mask

Latency statistics count every completion of an eligible transaction (requested at or
after the port's hit-enable cycle), writes tracked without hits included, and never
freeze. A flush or a link loss leaves the latency statistics and histograms as they
are. Before the first completion of a direction its minimum and maximum read as
zero. The histogram bin of a completion is its latency shifted right by
``HISTOGRAM_SHIFT``, saturated at 511.

Counters count from reset and wrap at 2^32. ``UNTRACKED`` counts only completions
dropped by resynchronization after a flush (skip counts and unsynchronized IDs). A
B, or an R beat, with no outstanding transaction counts in ``ANOMALIES`` only (once a
beat), also while the settle window runs. ``HITS`` adds one for every condition fired. ``RECORDS`` is
not exact across a link loss, because records cut by the loss are not counted.

``TRACE_STATUS`` bit 1 follows the merge in the core clock, while bits 2 and 3 and
``TRACE_STORED`` come from the SDRAM side through a handshake, so they lag bit 1. After
a stop they show the stopped ring at most 68 core cycles (904 ns) after bit 1 falls,
or 77 when a stop and a restart given just before are still ahead of it. After a
restart they show the empty ring at most 67 core cycles after bit 1 rises, and at
most 28 when the trace was stopped. Until then they show the previous state, so a
host that restarts and stops again quickly must wait that long before it trusts bit
2. The bounds are worked from the SDRAM controller's timing (run record Trace status
lag).

Unused bits of RW registers read as zero. Reading ``RELEASED_LOW`` captures bits 39
to 32 of the same cycle number for the next read of ``RELEASED_HIGH``. The flash
master runs SPI mode 0 at a quarter of the core clock, with the clock on CCLK through
``USRMCLK``.

A global setting takes its new value in the second core cycle after the register bank
sees the write, and a port setting in the third, because each port's settings have a
register stage of their own on the way across the die. The flash master also acts on
a write to ``FLASH_CONTROL`` or ``FLASH_DATA`` in the third.
A setting changed while traffic flows applies from some event in that core cycle;
the host is expected to change conditions with the sequencer disarmed.

Ranges 16 and 17 and the user test
----------------------------------

Release 2 gives every port two more address ranges and a test on the request's
16-bit user field. Their registers take port offsets ``0xA0`` to ``0xAF``, which
release 1 left unused, and their select bits take bits that release 1 left undefined
(``COND_RANGES`` bits 17 and 16, ``TRACE_RANGES`` bits 25 and 24). No release 1
field moves, and release 1 settings, which leave all of these zero, behave as before.

Ranges 16 and 17 test the beat address exactly as ranges 0 to 15 do, and a condition
or the trace filter selects them like any other range. Condition ``c`` passes the
user test on an event when ``((user ^ value) & mask) == 0``, with ``value`` and
``mask`` from ``COND_USER[c]`` and ``user`` the ``AWUSER`` (writes) or ``ARUSER``
(reads) of the event's transaction. A zero mask passes every event. Which events take
the test is given in the Matchers and conditions page of the specification, section
User test.

.. list-table:: Release 2 port registers, reset value zero
   :header-rows: 1

   * - Offset
     - Register
     - Bits held
   * - ``0xA0``, ``0xA1``, ``0xA2``, ``0xA3``
     - base low, base high, limit low, limit high of range 16
     - 32, 8 (bits 7 to 0), 32, 8 (bits 7 to 0)
   * - ``0xA4``, ``0xA5``, ``0xA6``, ``0xA7``
     - the same for range 17
     - 32, 8, 32, 8
   * - ``0xA8`` to ``0xAF``
     - ``COND_USER[0]`` to ``COND_USER[7]``
     - 32 (value 15 to 0, mask 31 to 16)
   * - ``0x71 + 4c``
     - ``COND_RANGES[c]``, now 18 bits
     - bits 17 and 16 select ranges 17 and 16
   * - ``0x0A``
     - ``TRACE_RANGES``, now 26 bits
     - bits 25 and 24 select ranges 17 and 16

User tables and hold-off
~~~~~~~~~~~~~~~~~~~~~~~~

The user test reads four tables in each port, one for each nibble of the user field,
whose entries say which conditions accept that nibble value. One fill engine beside the
register bank rewrites the tables of all four ports. It keeps a copy of the 32
``COND_USER`` registers, and a walk of one port works every entry of that port's four
tables from all eight of its conditions. A walk takes 136 core cycles, and the engine
runs one walk at a time.

A write to a ``COND_USER`` register of port ``p``, whatever the value, marks port ``p``
pending. When the engine is idle it starts the walk of a pending port at once. When a
walk ends, the next walk starts in the following cycle with the lowest-numbered port
pending in the walk's last cycle, a write that reaches the engine in that cycle
included (a write reaches the engine in the cycle after the register bank sees it). A write to the port whose walk runs restarts that walk from its first entry,
so the tables always end on the registers' current values. This holds for a write
that reaches the engine in the walk's last cycle too, and the restart then goes ahead
of every pending port. A write to any other port only marks that port pending, and a
further write to a pending port changes only the copy, which the walk reads when it
runs. The release of the core reset starts a fill of its own, which sets the tables
of all four ports at once.

Port ``p`` is held off from cycle 3 of a write that finds it neither pending nor
walking until the end of the walk that takes its newest write. An event whose match stage falls in a
held-off cycle of its port fires no condition and sets no accumulator bit, whatever it
is (an anomaly with no transaction included). The match stage is the core cycle in
which the port's matchers compare the event's address with the ranges, and the table
read takes its address at the end of that cycle. Other ports are not held off by a
write to port ``p``. ``PORT_STATUS`` bit 6 of the port reads 1 in every held-off
cycle and 0 in every other, and a host read samples it with the bank's usual read
latency.

.. list-table:: Hold-off, in core cycles
   :header-rows: 1

   * - Start
     - Cycle 0
     - Events held off in cycles
     - First match stage that can fire
   * - write to ``COND_USER[c]`` of port ``p``, engine idle
     - the register bank sees the write
     - 3 to 138 (port ``p`` only)
     - 139
   * - write to ``COND_USER[c]`` of port ``p`` that restarts port ``p``'s running walk
     - the bank sees the write that started the walk
     - 3 to ``W`` + 138
     - ``W`` + 139
   * - write to ``COND_USER[c]`` of port ``p`` while another port's walk runs
     - the register bank sees the write
     - 3 to the end of the walks ahead of it plus 136
     - the cycle after that
   * - core reset
     - the first cycle with ``rst_core`` released
     - every cycle of the reset, and 0 to 40 (all ports)
     - 41

In the restart row the bank sees the restarting write in cycle ``W``, and the write
restarts the walk when its cycle ``W`` + 3 lies inside the port's hold-off or is the
first cycle after it. The hold-off then runs without a gap to ``W`` + 138. A write one
cycle later finds the walk ended, so the port is free in exactly one cycle, ``W`` + 2,
in which an event is tested against the tables of the walk that ended, and it is held
off again from ``W`` + 3. For example, after a write in cycle 0 with the engine idle, a
second write to the same port in cycle 136 holds it off in cycles 3 to 274, while one
in cycle 137 leaves cycle 139 free and holds it off from 140 to the end of its own
walk. Events whose match stage is in cycles 0 to 2 of a write are tested against the
old tables. A port that waits behind other walks holds off from cycle 3 of its write
until its own walk has ended, and its hold-off ends exactly 136 cycles after the
hold-off end of the walk before it. For example, writes to port 2 in
cycle 0 and to port 1 in cycle 9, with the engine idle, hold off port 2 in cycles 3 to
138 and port 1 in cycles 12 to 274. Had port 0 been written in cycle 20 as well, port 0
would walk next (cycles 139 to 274) and port 1 after it, to cycle 410. Every port's
hold-off ends at most 4 x 136 = 544 cycles after cycle 3 of the last ``COND_USER``
write to any port.

The pipeline passes one event a core cycle, so a write that finds the engine idle
holds off at most 136 events of its port (1.81 µs). A write command is seven bytes,
117 ns at the full USB rate, so writes sent back to back reach the bank about nine
core cycles apart. Eight writes to one port sent that way restart its walk each time
and hold the port off without a gap from cycle 3 of the first to cycle 138 of the
last.

After a core reset the copy of the ``COND_USER`` registers is zero and every table
entry accepts every value, so every condition passes every user field until the next
``COND_USER`` write. A core reset abandons any walk and any pending port, and the reset
fill rewrites every table. The reset fill clears the copy in its first 32 cycles, and a
``COND_USER`` write that reached the engine in those cycles would not be kept: the
register would read back the new value while the tables passed every user field. No
such write can arrive, but only because the register bank holds every host command
off for its 1,024-cycle mirror walk after each core reset, far longer than the reset
fill's 40 cycles. The fill depends on that order. The first ``COND_USER`` write after a
core reset therefore always lands after the reset fill, and from then on the rules
above apply. Links also retrain after a core reset, so no port sees an event during
the reset fill either.

The reference model works in prototype cycles. It takes the events that a hold-off
covers from the scenario (Scenarios and the reference model, section Events).

History
-------

Each port keeps the latest 2,048 channel events in a ring, one 144-bit entry each, in
the format of the History entry table (History, latency and trace page of the
specification). An event is written once the sequencer has released its cycle. After
the first breakpoint since the capture was started, at cycle ``c``, the capture ends at
``min(c + P, s)``, where ``P`` is ``POST_COUNT`` and ``s`` is the last cycle the
prototype ran (seen as the stop acknowledge high and no record on any live link for
1,024 core cycles). The ring then holds exactly the 2,048 events that end with the last
event of the capture end cycle and stops. A link loss is in the ring, and its record in the
trace, when it belongs to the capture (History, latency and trace page of the
specification, section Capture end). Until the ring has wrapped its entries are
positions 0 to ``HISTORY_STATUS`` position minus 1; after that every position is valid
and the oldest is at the write position. The host reads a port's ring once
``CAPTURE_STATUS`` shows the capture frozen and the port's ``HISTORY_STATUS`` shows its
ring frozen. The two differ only on a port whose link loss belongs to the capture, which
freezes once its loss entry is in, within about 80 core cycles (1.07 µs) of the loss
being seen (the drain of the records received before the loss, specification page Budgets,
section Link loss).

A capture starts at reset, at a release of the stop latch and at a trace restart.
Re-arming the sequencer alone does not start one.

After a restart of the whole prototype (every port gone, then back with a count below
``RELEASED``) the old count ends the ring: each port's loss entry of the old count follows
its last events of that count, and its restarted events follow the loss entry. A capture
waiting for ``c + P`` when the last port goes ends at the last released cycle. A capture
started before the first release of the new count commits only events of the new count,
after the entries that the ring already held.

Trace
-----

Each port's trace filter keeps an event when all of these hold:

* its kind is selected in ``TRACE_FILTER`` bits 4 to 0;
* its ID matches ``TRACE_ID`` under the ID mask;
* the range set is empty, or the event's address lies in one of the selected ranges
  (the port's own ranges ``RANGE_BASE`` and ``RANGE_LIMIT``, tested by the port's
  matchers on the same address as the event's record);
* the data-mask set is empty, or the event is not a W or R beat, or its data passes
  one of the selected data masks with the beat's byte strobes (R beats use every byte);
* the condition set is empty, or the event fired one of the selected conditions.

The token budget of ``TRACE_BUDGET`` then decides which kept records are stored, and a
gap record marks every run of records it drops (History, latency and trace page of the
specification, section Trace). Records are 128 bits in the format of the Trace record
table there. The merge writes the four ports' records to the SDRAM ring in order of
cycle, port and event, and the ring stops after the records of the capture end cycle,
or at a trace stop. A cycle's records are written once a later cycle has been
released, or at the capture end, at one record every second core cycle. A trace stop
taken while the prototype is held ends the ring like a capture end at the newest
released cycle: the merge writes every kept record up to that cycle (a loss record of
that cycle itself stays out, as at the capture end), then stops. It counts the
prototype as held from 273 to 288 core cycles after the last release (3.84 µs at
most), depending on where the release falls in its 16-cycle sampling. A trace stop
taken sooner, or with the prototype running, stops the ring at once and leaves out the
records of the newest released cycles.

A trace restart empties the ring and starts a new capture with the cycle after the
newest released one, as ``RELEASED_LOW`` shows it when the merge takes the restart.
For a stopped trace that is at most 3 core cycles after the register bank takes the
``CONTROL`` write, and a running trace sends its stop marker first. Records of that
cycle and earlier are dropped, also those still on their way, so the new ring holds
only cycles run after the restart. The same holds for the new capture that a release
of the stop latch starts. After a restart of the whole prototype, the records of the old
count, each port's loss record included, come before every record of the restarted
count, whatever the cycle numbers, and with several restarts in a row each count comes
before the next, however long the records wait in the port FIFOs. A trace restart or a release of the stop latch that
the merge takes before the first release of the new count drops every record of the old
count, so that capture starts with the first restarted cycle. One that it takes after
that release starts after the released cycle, as above. The host reads block space 9 when ``TRACE_STATUS`` shows the trace stopped;
while it runs, reads return zeros. A restart may follow any partial read of the ring.

Prototype pins
--------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Meaning
   * - ``clk_stop``
     - out
     - high while the stop latch is set; the prototype holds its clock while it is high
   * - ``stop_ack``
     - in
     - high while the prototype's clock is stopped
   * - ``trig_in[2:0]``
     - in
     - trigger inputs, a rising edge is an event
   * - ``trig_out[2:0]``
     - out
     - high pulses on a breakpoint, of the width set in ``TRIGGER_OUT``

All four are 3.3 V LVCMOS. Trigger and acknowledge inputs pass two-flop synchronizers,
so a pulse must be high for at least two core cycles (27 ns) to be seen.

Breakpoint log
--------------

The breakpoint log holds the latest 256 entries of 128 bits, read as four words
each (word 0 holds bits 31 to 0). Entry ``k`` since reset is at log position
``k mod 256``, and ``LOG_COUNT`` gives the number written, so the host can tell
which entries have been overwritten.

.. list-table:: Log entry
   :header-rows: 1

   * - Bits
     - Field
   * - 3 to 0
     - type: 1 breakpoint, 2 link loss, 3 resume point, 4 hits resumed, 5 held out,
       6 admitted, 7 tracking overflow, 8 host flush
   * - 5 to 4
     - port
   * - 8 to 6
     - condition (breakpoint)
   * - 9
     - direction, 0 write, 1 read (breakpoint)
   * - 17 to 10
     - ID (breakpoint)
   * - 57 to 18
     - cycle: breakpoint cycle, last good cycle (loss), resume cycle, hit-enable
       cycle, or the port's cycle when held out or admitted
   * - 97 to 58
     - transaction start address (breakpoint)
   * - 113 to 98
     - latency in cycles, saturated at 65,535 (breakpoint)
   * - 127 to 114
     - link loss: reason (bit 0 CRC, bit 1 cycle number, bit 2 framing, bit 3 clock
       stopped); breakpoint: bits 3 to 0 of the last step's sources that fired among
       the trigger inputs and the prototype trigger (source bits 35 to 32); otherwise
       zero

The logged address of a breakpoint is the transaction's start address, and its
latency is zero unless the firing event is a completion. A breakpoint fired by trigger
sources alone logs port 0, condition 0, ID 0 and address 0, with the sources in bits
127 to 114. A tracking overflow logs the cycle of the record that overflowed, and a record
FIFO overflow the cycle of the last record taken before the gap. A host flush logs the
cycle of the last record of which the port had taken an event when its flush began. The
flush begins one core cycle after the register bank takes the ``CONTROL`` write, so
that is the last record the port took in or before the cycle of the write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - stop latch
     - sequencer sets, host releases in the same core cycle
     - set wins; the host must release again
   * - breakpoint log
     - breakpoint and loss entries of the same core cycle
     - one entry a core cycle; the breakpoint goes first, then ports in number order
   * - ``CONTROL`` flush and link loss on one port
     - both in one cycle
     - one flush, logged as link loss
   * - ID table entry
     - events of one ID back to back
     - each event sees the update of the one before it
   * - pool slot
     - a slot freed and allocated in the same cycle
     - the allocation takes another free slot; the freed slot can be allocated from
       the next cycle, once the never-used slots are gone
   * - counters
     - host read and hardware increment in one cycle
     - the read returns the value before the increment
   * - user table entry
     - fill write and lookup of the same entry in one core cycle
     - the lookup's result is not used, because the event is held off
   * - user tables
     - a ``COND_USER`` write to the port being walked, in cycle ``W``, while its walk
       runs or in the walk's last cycle
     - the walk restarts at entry 0, ahead of any pending port, and the port's
       hold-off ends in cycle ``W`` + 138
   * - user tables
     - a ``COND_USER`` write to another port while a walk runs
     - the written port is pending, walks when the engine takes it (lowest-numbered
       pending port first), and its hold-off ends 136 cycles after that of the walk
       before its own
   * - user tables
     - core reset while a fill runs
     - the fill is abandoned, and the fill after the reset writes every entry
   * - user table copy
     - the reset fill's clear and a ``COND_USER`` write
     - cannot meet: the register bank takes no host command during its 1,024-cycle
       mirror walk after the reset, and the clear ends in cycle 32
