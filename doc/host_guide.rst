Host software guide
===================

The ``pod`` command drives the breakpoint pod from a Linux host through the board's
FT232H. It loads a settings file, arms the sequencer, waits for the capture and reads
the breakpoint log, the histories, the latency statistics and the trace back as JSON
lines or CSV. This guide takes a new user from installation to a first capture. The
exact behaviour of every command, field and record is given in the Host software
reference, and the registers in the Interface page.

Installation
------------

The package needs Python 3.11 or later. We install it into a virtual environment,
from the top of the repository::

   python3 -m venv ~/pod-venv
   ~/pod-venv/bin/pip install './host[hardware]'
   ~/pod-venv/bin/pod --version

The ``hardware`` extra brings ``pyftdi``, which only the FT232H transport uses. A plain
``pip install ./host`` is enough for the simulation transport.

The FT232H enumerates as USB device ``0403:6014``. By default only root may open it
through libusb, so the host needs a udev rule that matches that vendor and product
and gives a group the user belongs to read and write access (mode 0660). The rule
goes in a file under ``/etc/udev/rules.d/``. After ``udevadm control --reload`` the
cable must be plugged in again for the new permissions to apply. The board's FT232H
EEPROM must select the 245 FIFO interface, which is set once with an EEPROM tool,
since the package never writes the EEPROM. ``pod`` opens ``ftdi://ftdi:232h/1`` unless
``--url`` names another device, for example by its serial number when two FT232H are
plugged in.

Without hardware, ``pod --sim HOST:PORT`` (or the environment variable ``POD_SIM``)
connects to the top-level testbench instead, where a bridge stands in for the FT232H's
USB side. The testbench side is described in Simulation transport, and every
``pod`` command needs its ``+pod_reconnect`` option, since each command opens a data
connection of its own. The testbench runs 11 to 16 µs of pod time a wall second, so the
simulation transport has much longer time-outs (Host software reference, Transports).

Board bring-up
--------------

The first command on a new board is ``pod status``. Every ``pod`` command starts by
resynchronizing the link and reading ``ID`` and ``VERSION``, so a status that prints
at all has already shown that the device holds a release 2 image. A failure at that
point names its cause by the exit code.

.. list-table:: First failures
   :header-rows: 1

   * - Exit
     - Error
     - Points to
   * - 8
     - ``TransportError``
     - no FT232H at the URL, ``pyftdi`` missing, or no permission on the USB device
       (the udev rule)
   * - 4
     - ``ResponseTimeout``, ``ResyncError``
     - the FT232H is there but the pod does not answer: the device is not configured,
       PLL0 (25 MHz reference) or PLL1 (FT232H CLKOUT) is not locked, or the FT232H's
       EEPROM does not select the 245 FIFO interface
   * - 4
     - ``PodIdentityError`` (not a pod of this release)
     - ``ID`` is not ``0x42504F44``, or ``VERSION`` bits 31 to 16 are not ``0x0002``
       (a release 1 image reads ``0x00010000``)

The pod cannot report a PLL fault over USB, because the register bank runs on PLL0's
core clock and the USB port on PLL1, and an unlocked PLL holds its domain in reset.
Both lock bits therefore read yes whenever ``pod status`` prints. PLL1 locks only once
the FT232H drives CLKOUT, which it does in synchronous FIFO mode, and the hardware
transport selects that mode when it opens the device.

With the prototype configured and running, we check the rest in this order: the USB
order fault, the SDRAM, each port's lock and admission, each port's resynchronization,
and then the counters, read twice a few seconds apart. The text output lists the pod's
values first and then each port's. This excerpt shows the format, not a recorded
result::

   pod
     id: 0x42504f44
     version: 0x00020005
     stop latched: no
     armed: no
     ...
     trace ready: yes
   port p0
     locked: yes
     admitted: yes
     held out: no
     ...

``--format jsonl`` writes the same values as one ``status`` record and four
``port_status`` records, with the keys of the tables below. The text output spells
the same keys with spaces.

.. list-table:: Status bits shown by ``pod status``
   :header-rows: 1

   * - Key
     - Source
     - Normal
     - Meaning, and what another value points to
   * - ``id``, ``version``
     - ``ID``, ``VERSION``
     - ``0x42504f44``, ``0x0002`` and any minor version
     - checked by every command before its own work (First failures, above)
   * - ``pll0_lock``, ``pll1_lock``
     - ``STATUS`` 20, 21
     - yes
     - see above
   * - ``usb_order_fault``
     - ``STATUS`` 22
     - no
     - sticky until a reset. ``TXE#`` was high for a single USB clock and a response
       byte was dropped, which breaks an assumption of the FT232H port (Host bridge,
       Sending). Treat any output read since then as suspect
   * - ``trace_ready``
     - ``TRACE_STATUS`` 0
     - yes
     - the SDRAM is initialized. No points to the SDRAM or its power-up
   * - ``locked``
     - ``PORT_STATUS`` 0
     - yes
     - the link has trained. The transmitter sends idle frames while the prototype is
       stopped, so a stopped prototype still locks. No points to the forwarded clock
       (cable, prototype FPGA not configured or in reset) or to the pairs and their
       termination
   * - ``live``
     - ``STATUS`` 12 + p
     - yes
     - locked and resynchronized, so the sequencer waits for this port's cycles
   * - ``admitted``, ``held_out``
     - ``PORT_STATUS`` 1, 2
     - yes, no
     - a held out port has a cycle number more than 64 cycles away from the other
       live ports, so its prototype FPGA's count is not the prototype's global count.
       It raises no hit until its count comes back into the window
   * - ``resynchronizing``
     - ``PORT_STATUS`` 3
     - no
     - set from a flush until the port has found its resume point at a balance idle
       frame and every ID is synchronized. Staying yes points to a transmitter that
       sends no kind 0 or kind 1 idle frames
   * - ``ids_synchronized``
     - ``PORT_STATUS`` 5
     - yes
     - each of the 512 ID and direction pairs is synchronized by one kind 1 idle
       frame, and idle frames are rare under dense traffic, so this can take a while
       after a flush. Staying no points to the transmitter
   * - ``settling``
     - ``PORT_STATUS`` 4
     - no
     - the settle window runs after a flush, and the port raises no hit until it ends
       and every ID is synchronized. It counts prototype cycles, so it does not end
       while the prototype is stopped
   * - ``user_holdoff``
     - ``PORT_STATUS`` 6
     - no
     - yes for at most 544 core cycles after a ``COND_USER`` write (Changing settings
       between runs)

   * - ``stop_latched``
     - ``STATUS`` 0
     - no
     - the stop latch holds the prototype's clock, after a breakpoint or a host stop.
       Only ``pod release`` or power-on clears it
   * - ``armed``
     - ``STATUS`` 1
     - no until ``pod arm``
     - a breakpoint and ``pod load`` both disarm
   * - ``active_step``
     - ``STATUS`` 3 to 2
     - 0
     - the step the sequencer waits in. A sequence that stays in a later step never
       meets that step's sources within its window
   * - ``stop_ack``
     - ``STATUS`` 4
     - no
     - the prototype says its clock is stopped. Yes with the latch clear points to the
       acknowledge wiring or to a prototype that stopped on its own
   * - ``capture_waiting``, ``capture_frozen``
     - ``CAPTURE_STATUS`` 0, 1
     - no, no
     - after a breakpoint the capture waits for its end, then freezes. ``capture_end``
       is shown only while frozen
   * - ``trace_running``, ``trace_stopped``
     - ``TRACE_STATUS`` 1, 2
     - yes, no
     - the trace stops at the capture end or on a host stop, and is read while stopped
   * - ``trace_wrapped``, ``trace_at_capture_end``
     - ``TRACE_STATUS`` 3, 4
     -
     - the ring has overwritten its oldest records, and it stopped at the capture end
   * - ``steps``, ``post_count``, ``settle``
     - ``STEPS`` plus 1, ``POST_COUNT``, ``SETTLE``
     - as loaded
     - 1, 0 and 4,096 after a load mean the core was reset (a PLL0 unlock), which
       returns every setting to its reset value. Load the settings again

.. list-table:: Counters shown by ``pod status``
   :header-rows: 1

   * - Key
     - Source
     - Counts, and what a wrong value points to
   * - ``records``
     - ``RECORDS``
     - record frames received. It rises by the prototype clock while the prototype
       runs, and not rising points to a port that is not locked or a stopped prototype
   * - ``losses``
     - ``LOSSES``
     - link losses. The breakpoint log's ``link_loss`` entries give each reason
       (``crc``, ``cycle_number``, ``framing``, ``clock_stopped``)
   * - ``overflows``
     - ``OVERFLOWS``
     - tracking overflows: more than 256 transactions outstanding in a direction, W
       data more than 16 beats ahead of its AW, or a full record FIFO. The port was
       flushed
   * - ``untracked``
     - ``UNTRACKED``
     - completions dropped because a flush forgot their transaction. It rises after a
       link loss or a flushed load, and for no other reason
   * - ``anomalies``
     - ``ANOMALIES``
     - a B or R beat with no outstanding transaction, or a last flag at the wrong
       beat. Outside a flush this is a protocol fault in the prototype, or a
       transmitter that misses handshakes
   * - ``hits``
     - ``HITS``
     - conditions fired. The port counts them whether or not the sequencer is armed,
       which makes it a good check of a new condition before arming
   * - ``outstanding_writes``, ``outstanding_reads``
     - ``OUTSTANDING``
     - transactions tracked now. A count that stays up with the bus idle points to
       completions the port never sees
   * - ``history_position``, ``history_wrapped``, ``history_frozen``
     - ``HISTORY_STATUS``
     - the ring's write position and state
   * - ``history_overflows``, ``histogram_misses``, ``trace_overflows``
     - ``HISTORY_OVERFLOWS``, ``HISTOGRAM_MISSES``, ``TRACE_OVERFLOWS``
     - zero in normal operation. Anything else means lost history entries, histogram
       counts or trace records, and traffic beyond the specification's rates or a
       fault in the pod
   * - ``trace_dropped``
     - ``TRACE_DROPPED``
     - records dropped by the port's trace budget, each run marked by a gap record
   * - ``log_count``, ``break_count``
     - ``LOG_COUNT``, ``BREAK_COUNT``
     - log entries and breakpoints since reset. Every port logs its resume point and
       its hits resumed entry once its link has locked after power-on, so the log is
       not empty on a running board
   * - ``released_cycle``
     - ``RELEASED_LOW``, ``RELEASED_HIGH``
     - the newest prototype cycle the sequencer has released. It follows the
       prototype's cycle count while any port is live
   * - ``late_count``
     - ``LATE_COUNT``
     - port summaries processed after their cycle was released. Zero in normal
       operation, and a rise points to a link that went silent past the deadline
       without being lost
   * - ``deadline_count``
     - ``DEADLINE_COUNT``
     - cycles released by a record's deadline rather than by every live port, which
       points to a live port that delivers late
   * - ``sequencer_drops``
     - ``SEQUENCER_DROPS``
     - items the sequencer lost because a queue was full. Zero in normal operation

Every counter counts from reset and wraps at 2^32. ``pod read latency`` shows the
latency statistics of each port (Latency statistics and histograms, below).

The settings file
-----------------

A settings file is a TOML file that gives every setting a user makes. ``pod load``
writes all of them, so a setting the file leaves out gets its default, not the value
the pod had before. Every key, its limits, its default and its register bits are
listed in the Host software reference, section Settings file, and we do not repeat
them here. Instead we build one file step by step for a typical debugging task.

Our prototype has a DMA engine on port 1 that rings a doorbell in a mailbox at
``0x00_8000_0000`` by writing ``0xcafe0001`` to offset ``0x40``. The bug shows up when
master 5, which our prototype marks with 5 in the low nibble of ``AWUSER``, rings the
doorbell shortly after a descriptor read on port 2 took 200 cycles or more. We want
the prototype stopped on that doorbell write.

Ranges
~~~~~~

Each port has 18 ranges, numbered 0 to 17, each with an inclusive base and limit.
Port 1 gets the whole mailbox as range 0, for the trace, and the doorbell word alone
as range 1, for the condition. Port 2 gets the descriptor ring as range 0. Ranges are
tested on every beat address, so a burst that crosses into a range matches on the
beats inside it.

.. code-block:: toml

   [port.p1.range.0]
   base = 0x0080000000
   limit = 0x0080000fff

   [port.p1.range.1]
   base = 0x0080000040
   limit = 0x0080000043

   [port.p2.range.0]
   base = 0x0100000000
   limit = 0x010000ffff

Data mask
~~~~~~~~~

A data mask compares the beat's data with a value under a mask, byte lane by byte lane,
and only on the lanes whose strobe is set. The doorbell is a 4-byte write at an address
with bit 2 clear, so its data travels on lanes 0 to 3 of the 64-bit bus.

.. code-block:: toml

   [port.p1.mask.0]
   mask = 0x00000000ffffffff
   value = 0x00000000cafe0001

Note that a beat whose strobes miss every masked lane passes the mask. A write of
``0xcafe0001`` to offset ``0x44`` uses lanes 4 to 7, so it would pass this mask with
any data. The narrow range 1 keeps such a beat out, because the range and the mask
must hold on the same beat.

Conditions
~~~~~~~~~~

Condition 0 of port 1 takes writes whose beat lies in range 1 and passes mask 0, from
a request whose ``AWUSER`` has 5 in its low nibble. The user test is
``((user ^ user_value) & user_mask) == 0``, so a zero mask passes every user value.
Condition 0 of port 2 takes reads of the descriptor ring with a latency of at least
200 prototype cycles. Both test their beats on the way and fire at the completion,
the B of the write or the last R beat of the read.

.. code-block:: toml

   [port.p1.condition.0]
   directions = ["write"]
   ranges = [1]
   mask = 0
   user_value = 0x0005
   user_mask = 0x000f

   [port.p2.condition.0]
   directions = ["read"]
   ranges = [0]
   latency_min = 200

The user value and mask land in ``COND_USER[0]`` of port 1 as ``0x000f0005``.

A two-step sequence
~~~~~~~~~~~~~~~~~~~

Steps are an array of tables in order. Step 0 waits for the slow descriptor read on
port 2 (``p2.c0``, source bit 16). Step 1 then waits for the doorbell on port 1
(``p1.c0``, source bit 8) and must complete within 5,000 prototype cycles of step 0,
or the sequencer goes back to step 0. The first step has no window. The sequencer
orders the hits of all ports by prototype cycle, so the two ports' link latencies do
not matter.

.. code-block:: toml

   [[step]]
   sources = ["p2.c0"]

   [[step]]
   sources = ["p1.c0"]
   window = 5000

When the last step completes, that cycle is the breakpoint. The sequencer then
disarms, sets the stop latch and logs the breakpoint with its cycle.

Trigger outputs
~~~~~~~~~~~~~~~

We pulse trigger output 0 on the breakpoint to start a logic analyser. The width is
in core cycles of 13.3 ns, so 8 gives a pulse of 107 ns.

.. code-block:: toml

   [trigger_out]
   outputs = [0]
   width = 8

Trace filter and budgets
~~~~~~~~~~~~~~~~~~~~~~~~

Each port's trace filter keeps the event kinds it names, and only events in its
ranges when it names any (ID, data mask and condition tests can narrow it further).
A token budget then decides which kept records are stored.
The rate is in sixteenths of a record a prototype cycle, and the four ports' rates
must add up to at most 32, two records a cycle (20 million a second at 10 MHz). We
give port 1 one record a cycle for the mailbox writes and port 2 half a record for
the descriptor reads. Ports 0 and 3 keep nothing.

.. code-block:: toml

   [port.p1.trace]
   kinds = ["aw", "w", "b"]
   ranges = [0]
   rate = 16

   [port.p2.trace]
   kinds = ["ar", "r"]
   ranges = [0]
   rate = 8
   resume = 16

A port that runs out of tokens drops records until its bucket has refilled to the
resume level, then stores one gap record and goes on. The default level is 32
records. Port 2 resumes at 16, which gives shorter gaps and more gap records. The
image has ``TRACE_BUDGET`` of port 1 at ``0x00002010`` and of port 2 at
``0x00001008``.

We also set port 2's histogram shift to 2, so each latency bin is 4 cycles wide and
the last of the 512 bins holds everything from 2,044 cycles up.

.. code-block:: toml

   [port.p2]
   histogram_shift = 2

POST_COUNT and the settle window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``post_count`` is the number of prototype cycles after the breakpoint that the
history and the trace keep. It counts only cycles the prototype runs, and the stop
pin holds the prototype's clock within 1.5 µs of the matching completion. A 10 MHz
prototype runs at most 15 cycles past the breakpoint, and a 1 MHz one a cycle or two,
so a larger count ends the capture at the stop instead (A session, below). We keep 8.

``settle`` is the settle window in prototype cycles. After a flush a port raises no
hit until the window has passed and every ID is synchronized, and ``pod load`` waits
for it. The default of 4,096 cycles takes 41 ms at 100 kHz, so we shorten it to
1,024 to keep loads short on a slow prototype.

.. code-block:: toml

   format = 1
   post_count = 8
   settle = 1024

The complete file
~~~~~~~~~~~~~~~~~

The file is committed as ``tests/cases/host/guide_example.toml``. The host tests load
it through the package's settings checker and check the register values quoted
above, so it cannot go stale.

.. literalinclude:: ../tests/cases/host/guide_example.toml
   :language: toml

``pod load`` checks the whole file before it opens the connection and reports every
violation, one a line, with exit code 3. Raising port 2's rate to 24, for example,
gives::

   pod: settings guide_example.toml: port.*.trace.rate: rates add up to 40 sixteenths, above 32

A session
---------

A capture takes five commands. The outputs in this section are examples of each
format, written for this guide, not results recorded on a pod.

``pod load FILE`` disarms the sequencer, writes all 616 registers of the image, waits
for the user-table hold-off, reads every register back and flushes the ports whose
match settings changed (Changing settings between runs). It prints one line::

   loaded guide_example.toml: 616 registers written, 616 compared, flushed p1 p2, settled p1 p2

``pod arm`` arms the sequencer and prints nothing. It warns when the capture is still
frozen, because a frozen capture is kept until ``pod release``. While we wait, the
``hits`` counters of ``pod status`` show whether the conditions fire at all.

Waiting for the capture
~~~~~~~~~~~~~~~~~~~~~~~

``pod wait`` polls ``CAPTURE_STATUS`` until the capture is frozen and prints the
breakpoint cycle and the capture end. It exits with 9 at once if the sequencer is not
armed and no capture is running. ::

   capture frozen: breakpoint cycle 0x000013ff38, post count 8, capture end 0x000013ff40, ended by post count

The capture ends at ``min(c + P, s)``, with ``c`` the breakpoint cycle, ``P`` the
``POST_COUNT`` and ``s`` the last cycle the prototype ran. ``P`` counts only cycles
that the prototype runs. Take a 1 MHz prototype with ``P = 4``. The stop comes a cycle
or two after ``c``, so ``c + 4`` never arrives. The capture then ends once the stop
acknowledge has been high with no record on any live link for 1,024 core cycles
(13.7 µs), and ``pod wait`` reports ``ended by prototype stop`` with the capture end
at the last cycle that ran.

A time-out (exit 6, after 600 s on hardware unless ``--timeout`` says otherwise) means
the capture did not freeze. ``pod status`` tells the cases apart:

* ``stop_latched`` no and ``armed`` yes: no breakpoint yet. Check ``hits`` and
  ``active_step``.
* ``stop_latched`` yes and ``capture_waiting`` yes, with ``stop_ack`` no: the
  prototype stopped short of ``c + P`` without raising its stop acknowledge, so the
  pod cannot tell that it stopped. Wire the acknowledge, or keep ``post_count`` below
  the cycles the prototype runs after the stop pin rises.

Reading the results
~~~~~~~~~~~~~~~~~~~

``pod read log|history|latency|trace`` writes JSON lines to standard output, or CSV
with ``--format csv``, and ``--out FILE`` writes a file. History needs the capture
frozen and trace needs the trace stopped, and both read the log too, to fill in the
spans of link losses.

``pod read log`` gives the newest 256 entries of the breakpoint log. Four entries of
our session follow. The load flushed port 1 (``host_flush``), the port found its
resume point (``resume``) and raised hits again 1,024 cycles later
(``hits_resumed``). The breakpoint names the port, the condition, the transaction's
ID and start address, and its latency. ``sources`` lists trigger inputs that fired in
the last step, empty here. ::

   {"record": "log", "index": 14, "position": 14, "type": "host_flush", "port": "p1", "cycle": 1204000}
   {"record": "log", "index": 16, "position": 16, "type": "resume", "port": "p1", "cycle": 1204019}
   {"record": "log", "index": 18, "position": 18, "type": "hits_resumed", "port": "p1", "cycle": 1205043}
   {"record": "log", "index": 21, "position": 21, "type": "breakpoint", "port": "p1", "cycle": 1310520, "condition": 0, "direction": "write", "id": 3, "addr": "0x0080000040", "latency": 12, "sources": []}

``pod read history --port p1`` gives port 1's frozen ring, oldest first, up to 2,048
events ending with the capture end cycle. Every channel event is there, unfiltered,
with the request's user field on AW and AR. These are the doorbell write's AW, W and
B. ::

   {"record": "aw", "port": "p1", "index": 2041, "position": 1017, "cycle": 1310508, "end_of_cycle": true, "id": 3, "without_hits": false, "addr": "0x0080000040", "len": 0, "size": 2, "burst": "incr", "user": "0x0005"}
   {"record": "w", "port": "p1", "index": 2042, "position": 1018, "cycle": 1310509, "end_of_cycle": true, "id": 3, "without_hits": false, "data": "0x00000000cafe0001", "strb": "0x0f", "last": true}
   {"record": "b", "port": "p1", "index": 2046, "position": 1022, "cycle": 1310520, "end_of_cycle": true, "id": 3, "without_hits": false, "resp": "okay"}

``index`` counts from the oldest entry and ``position`` is the ring slot.
``without_hits`` marks a transaction that was tracked without hits or dropped after a
flush.

``pod read latency --port p2`` gives a ``latency`` record per direction, with the
count, minimum, maximum and sum in prototype cycles, then a ``bin`` record for every
histogram bin above zero. With a shift of 2, bin 50 holds latencies 200 to 203, and
bin 511 holds everything from 2,044 up. ::

   {"record": "latency", "port": "p2", "direction": "read", "count": 1890, "minimum": 41, "maximum": 388, "sum": 170211}
   {"record": "bin", "port": "p2", "direction": "read", "count": 1402, "bin": 10, "low": 40, "high": 43}
   {"record": "bin", "port": "p2", "direction": "read", "count": 3, "bin": 50, "low": 200, "high": 203}

The statistics never freeze, so a read taken while traffic runs is a snapshot over
some microseconds.

``pod read trace`` gives the trace ring between a ``start`` and a ``stop`` record,
which the host writes (Reading a trace, below). ::

   {"record": "start", "stored": 3120, "wrapped": false}
   {"record": "aw", "index": 3101, "port": "p1", "cycle": 1310508, "id": 3, "addr": "0x0080000040", "len": 0, "size": 2, "burst": "incr"}
   {"record": "w", "index": 3102, "port": "p1", "cycle": 1310509, "id": 3, "data": "0x00000000cafe0001", "strb": "0x0f", "last": true}
   {"record": "gap", "index": 3104, "port": "p2", "cycle": 1310512, "id": 0, "dropped": 37, "span_first": 1310470, "span_last": 1310511}
   {"record": "b", "index": 3110, "port": "p1", "cycle": 1310520, "id": 3, "resp": "okay", "latency": 12}
   {"record": "stop", "at_capture_end": true, "capture_end": 1310528}

Releasing the prototype
~~~~~~~~~~~~~~~~~~~~~~~

``pod release`` clears the stop latch, so the prototype runs on, and starts a new
capture. The frozen history is then overwritten and the trace ring emptied, so every
read must come first. If a new breakpoint sets the latch in the same core cycle as the
release, the set wins, and ``pod release`` says so and asks for another release.

Changing settings between runs
------------------------------

The usual loop is read, ``pod release``, ``pod load`` with the changed file, and
``pod arm``. Loading after the release lets the load wait for the flushed ports to
settle. A load while the prototype is stopped still flushes, but cannot wait, and
says that the ports will settle once the prototype runs.

A transaction open across a load keeps the beat results it took under the old
settings. For example, a write whose beats matched range 0 keeps its accumulator bit
while range 0 is moved away, and once the sequencer is armed its B fires the condition
although the new settings would not. The load therefore ends by flushing every port
whose ranges, data masks, conditions or user values changed. The flush forgets every
open transaction of the port and is logged as a ``host_flush`` entry. Records are
then dropped up to the port's resume point, completions of the forgotten transactions
count in ``untracked``, and the port raises no hit until its settle window has
passed. Only transactions requested at or after that point take part in hits. A load
that changes only global registers, trace settings or histogram shifts flushes
nothing.

``pod load --no-flush`` skips the flush and prints a warning naming the ports whose
match settings changed. Their open transactions can then fire on results of the old
settings. It is safe only when those ports had no transaction open during the load,
for example while the prototype is held in reset.

The user values need care of their own. A ``COND_USER`` write makes the fill engine
rewrite that port's user tables, and the port is held off while it does. An event in a
held-off cycle fires no condition and sets no accumulator bit. A write to a port whose
walk is running restarts the walk, so a host that keeps writing one port holds the
higher-numbered ports off for as long as it writes. ``pod load`` therefore writes all
32 user words last, port by port in one batch, so every port's hold-off ends at most
544 core cycles (7.3 µs) after the last write, and it reads ``PORT_STATUS`` bit 6 until
all four ports are clear before it compares the registers (Interface, User tables and
hold-off). Change user values only through ``pod load``.

A load that was stopped between its writes and its flush (an interrupt, or a settle
time-out) leaves the new settings in place without the flush. Loading the same file
again then finds nothing changed and flushes nothing (Known issues). Load a file
with ``format = 1`` alone first, then the real one, so both loads see a change and
flush.

Reading a trace
---------------

The trace ring holds records in the order of cycle, port and event, oldest first. The
``start`` record gives ``TRACE_STORED`` and whether the ring has wrapped. A wrapped ring
has overwritten its oldest records without a mark, so its first record is not the
start of the run. The ``stop`` record says whether the ring stopped at the capture end,
and gives the capture end cycle if the capture is frozen. The ring itself holds no
start or stop marker, which is why the host writes these two.

Three kinds of record stand for records that are not there, and each carries the span
of prototype cycles it covers as ``span_first`` and ``span_last``, both inclusive.

.. list-table::
   :header-rows: 1

   * - Record
     - Cause
     - Span
   * - ``gap``
     - the port's budget dropped ``dropped`` records
     - from the first cycle dropped to the gap's own cycle minus 1, because the gap is
       stored ahead of the events of its own cycle
   * - ``overflow_gap``
     - a full port trace FIFO, a fault
     - from the first cycle dropped to the gap's own cycle
   * - ``loss``
     - a link loss (``reason`` as in the log)
     - from the last good cycle plus 1 to the cycle before the port's next resume
       point, taken from the log, or ``null`` when the log no longer holds it

A gap in our example says that port 2 dropped 37 records in cycles 1,310,470 to
1,310,511 and stored again from 1,310,512. A loss looks like this::

   {"record": "loss", "index": 2750, "port": "p3", "cycle": 1290211, "id": 0, "last_good": 1290211, "reason": ["clock_stopped"], "span_first": 1290212, "span_last": 1290387}

A tracking overflow also drops a port's records up to its resume point, but leaves no
trace record. Only the log shows it (``tracking_overflow``).

The trace stops at the capture end. To read it without a breakpoint, ``pod read trace
--stop`` stops it first. With the prototype held, the stop writes every record of the
cycles the prototype ran once 4 µs have passed since the last cycle was released.

A full ring holds 4,194,304 records of 16 bytes, 64 MB, read in 256 block reads of
65,536 words. The SDRAM streams words far faster than USB, so the FT232H sets the
pace. At one byte per 60 MHz USB clock, the Interface page's rate, the data alone
take 1.12 s. The FT232H's sustained rate on a real host is lower, about 40 Mbyte/s
(assumed), which gives 1.7 s. Each block read waits for the whole answer of the one
before, which adds one USB round trip each. If the short last packet of every answer
waits out the FT232H's 1 ms latency timer (assumed), that adds 0.26 s. These figures
are worked out, not measured. Decoding takes far longer than the transfer. On the
project's build machine the package decoded and wrote a trace record as a JSON line
in 12 to 14 µs, so a full ring takes about a minute and writes about 550 MB of JSON
lines or 260 MB of CSV (run record Host trace decode rate).

Flash update
------------

``pod flash IMAGE`` writes a bitstream to the configuration flash from address 0, for
example the ``pod_top.bit`` of a ``make full`` run. It reads the file first, then
checks the pod's identity, and then works in four steps, printing its progress.

#. It reads the flash's JEDEC ID. The manufacturer must be neither ``0x00`` nor
   ``0xFF``, and the capacity must hold the image.
#. It erases every 4 KB sector the image covers, each after a write enable whose
   latch it reads back, and polls the busy bit.
#. It programs every 256-byte page that holds a byte other than ``0xFF``.
#. It reads the whole image back and compares it with the file.

The new image loads at the next configuration of the device, which ``pod`` cannot
start. Until then the device runs the image it has, so a failed update can be run
again. Any failure exits with 7 and names the step and the flash address.

* Identify fails: the flash does not answer on its pins, or it is too small for the
  image. No flash update will work until that is found.
* Erase or program times out: the part is busier than the hardware time-outs allow
  (1 s a sector, 50 ms a page, both the host's choice and untried).
* Compare fails: run the update again. A second failure at the same address points to
  a worn or protected sector.

Never reconfigure the device until an update has passed, because it would load the
broken image and the pod could no longer be reached over USB. ``pod flash`` does not
check that the file is a bitstream for this device, and it refuses a pod that holds a
release 1 image (Known issues).

What was run
------------

The package's tests (``make host-tests``) run against a byte-level fake pod written
from the Interface page, in the same process or through the simulation transport's
socket. They cover the protocol with its faults, the settings limits and the load
order, the register map against the RTL, the decoders on hand-built words, the flash
update on a fake SPI flash and every exit code. The fake counts the hold-off and the
settle window in host commands, not in core or prototype cycles. The example file of
this guide is checked by ``test_guide_example.py`` there. Its log, history, latency
and trace lines were made from hand-built words with the package's decoders, and the
``pod load`` and ``pod wait`` lines by the command on the fake pod.

The end-to-end tests (``make host-e2e``, run record Host end-to-end tests) run the
``pod`` command on the top-level testbench through the simulation bridge: the
acceptance settings and traffic with every decoded output against the reference
model, a slow prototype with ``POST_COUNT`` beyond the stop, a write held open across a
load with and without the flush, the load's write order in the bytes the pod received,
a flash update and the readout rates. The hardware transport has never run, because
the project's build machines have no FT232H. The udev rule, the FT232H EEPROM
setting, every hardware time-out, the USB rate of a full trace read and the flash
timing on a real part are untried.
