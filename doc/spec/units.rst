Units and their boundaries
==========================

The RTL is split into units that are built and timed alone. This page fixes the
signals between them. All widths and field offsets come from ``rtl/pkg/pod_pkg.sv``.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Files
     - Clock
   * - link front end: I/O cells, alignment, framing, CRC, record FIFO write side
     - ``rtl/link/``
     - ``sclk_N``, FIFO read side in ``clk_core``
   * - link manager: start-up sequence, loss detection, drain and flush, retrain
     - ``rtl/link/link_manager.sv``
     - ``clk_core``
   * - port core: event split, context pipeline, W staging, burst rebuild
     - ``rtl/port/``
     - ``clk_core``
   * - beat and transaction tests
     - ``rtl/port/beat_match.sv``, ``rtl/port/txn_match.sv``
     - ``clk_core``
   * - hit collection, sequencer, triggers, stop latch, breakpoint log
     - ``rtl/seq/``
     - ``clk_core``, stop latch on its own power-on reset
   * - host bridge, register bank, settings
     - ``rtl/host/``
     - ``clk_usb`` and ``clk_core``
   * - clocks, resets and top level
     - ``rtl/top/``
     - all

Record FIFO read side
---------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction (from the link unit)
     - Meaning
   * - ``rx_valid``
     - 1
     - out
     - an entry is at the head
   * - ``rx_pop``
     - 1
     - in
     - take the head entry
   * - ``rx_control``
     - 1
     - out
     - the entry is an idle frame's contents, not a record
   * - ``rx_payload``
     - 320
     - out
     - record payload
   * - ``rx_cycle``
     - 40
     - out
     - record cycle number
   * - ``rx_stamp``
     - 16
     - out
     - core cycle at which the entry became visible
   * - ``rx_kind``, ``rx_info``
     - 4, 24
     - out
     - idle frame kind and information field (control entries)
   * - ``rx_newest_cycle``
     - 40
     - out
     - cycle of the last record popped plus the records still in the FIFO
   * - ``rx_locked``
     - 1
     - out
     - the receiver has lock
   * - ``rx_resync``
     - 1
     - in
     - the port is resynchronizing, so the receiver forwards idle frames
   * - ``rx_overflow``
     - 1
     - out
     - pulse: a record found the FIFO full
   * - ``rx_lost``
     - 1
     - out
     - pulse: the link was lost, with ``rx_loss_reason`` (4 bits) and
       ``rx_last_good`` (40 bits)

The link manager asks the port core to flush with ``flush_request`` only after the
FIFO has drained. The port core pulses ``loss_drained`` when the drained events have
left its pipeline and its walk starts, and answers with ``flush_done`` after walking
its tables.

Port core output
----------------

Every event leaves the port core once, in order, with a fixed latency. The fields
below feed the hit collector, and the same stream will feed history, latency and
trace.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``out_valid``
     - 1
     - an event leaves the pipeline
   * - ``out_end_of_cycle``
     - 1
     - last event of its record
   * - ``out_cycle``
     - 40
     - prototype cycle
   * - ``out_stamp``
     - 16
     - stamp of its record
   * - ``out_trigger``
     - 1
     - prototype trigger bit (end-of-cycle event)
   * - ``out_hit``
     - 8
     - conditions fired by this event
   * - ``out_kind``
     - 3
     - event kind
   * - ``out_write``
     - 1
     - direction of the transaction, 1 write
   * - ``out_id``
     - 8
     - transaction ID
   * - ``out_addr``
     - 40
     - transaction start address (beat address for beats)
   * - ``out_latency``
     - 16
     - completion latency, saturated
   * - ``out_anomaly``
     - 2
     - bit 0 no outstanding transaction, bit 1 last flag at the wrong beat
   * - ``out_txn_addr``
     - 40
     - transaction start address (the address logged for a breakpoint)
   * - ``out_len``, ``out_size``, ``out_burst``, ``out_user``
     - 8, 3, 2, 16
     - request fields (AW, AR)
   * - ``out_data``, ``out_strb``, ``out_last``, ``out_resp``
     - 64, 8, 1, 2
     - beat fields (W, R) and response (B, R)
   * - ``out_completion``
     - 1
     - the event completes a transaction (B, RLAST)
   * - ``out_eligible``
     - 1
     - the transaction was requested at or after the hit-enable cycle, so its latency
       is recorded
   * - ``out_dropped``
     - 1
     - tracked without hits, dropped by resynchronization, or a W beat of a
       placeholder or of a write whose B came first (history bit 52)

History, latency and trace take the same stream. A ``NONE`` or ``SYNC`` event carries
only the end-of-cycle flag and its cycle. The sequencer gives every port
``released_cycle`` (40 bits) and a ``released_valid`` flag, so events of released
cycles can be committed.

Beat and transaction tests
--------------------------

``beat_match`` takes one beat a cycle (``write``, ``addr``, ``data``, ``strb``) and
the port's settings (``ranges`` 16 x 80 bits, ``masks`` 8 x 128 bits, ``conds``
8 x 69 bits) and gives ``beat_ok[7:0]`` two cycles later: for each condition, the
beat is in a selected range (or no range is selected) and matches the selected data
mask (or none is enabled), and the condition's direction includes the beat's.

``txn_match`` takes one completion a cycle (``write``, ``id``, ``resp``,
``latency``, ``reorder``, the accumulator bits ``accumulated[7:0]``, ``anomaly``)
and the conditions, and gives ``hit[7:0]`` one cycle later. For an anomaly it
applies the anomaly conditions, otherwise the transaction conditions.

Settings bus
------------

The register bank writes settings over one core-domain bus: ``set_write``,
``set_address[15:0]`` (word address) and ``set_data[31:0]``. Each port's settings
flip-flops decode their own block (``0x0100 + 0x100 p``) and present flat vectors.
Register reads come from a mirror memory in the register bank, so no settings
multiplexer is needed. Status and counter registers are read through a small
multiplexer of their own.

Log write port
--------------

Every unit that logs (link managers, port cores, sequencer) presents ``log_valid``
and ``log_entry[127:0]`` and waits for ``log_ready``. The breakpoint log arbitrates
with the breakpoint first, then ports in number order, and writes one entry per
core cycle.

Port core ports
---------------

The top level instantiates one ``port_core`` per port with these ports, besides the
record FIFO read side, the output stream and the log write port above.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - in
     - ``clk_core`` and its reset
   * - ``flush_request``, ``flush_done``
     - 1, 1
     - in, out
     - flush after a link loss (the FIFO has drained)
   * - ``loss_drained``
     - 1
     - out
     - pulse in the first cycle of the walk that answers ``flush_request``, when every
       event of the records received before the loss has left the port core
   * - ``rx_locked``, ``port_live``
     - 1, 1
     - in, out
     - ``port_live`` is high while the link is locked and the port synchronized, and
       after a loss until 4 cycles after ``loss_drained`` (Budgets, Link loss)
   * - ``host_flush``
     - 1
     - in
     - pulse from ``CONTROL``: flush now and resynchronize (the link stays locked)
   * - ``rx_overflow``
     - 1
     - in
     - pulse: a record found the FIFO full, so flush and resynchronize
   * - ``ranges``, ``masks``, ``conds``
     - 1280, 1024, 552
     - in
     - settings from ``port_settings``
   * - ``settle``
     - 32
     - in
     - settle window in prototype cycles
   * - ``port_index``
     - 2
     - in
     - port number, for log entries
   * - ``resynchronizing``, ``settling``, ``all_synced``
     - 1 each
     - out
     - status bits of ``PORT_STATUS``
   * - ``records``, ``overflows``, ``untracked``, ``anomalies``, ``hits``
     - 32 each
     - out
     - counters of the port register block
   * - ``outstanding``
     - 32
     - out
     - ``OUTSTANDING`` register layout
