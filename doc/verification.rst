Verification
============

The top-level testbench drives ``pod_top`` at its pins. Four link transmitters send
the records of a scenario, a prototype model supplies the global cycle count and
takes the clock-stop pin, an SDRAM model sits on the trace SDRAM pins, and an FT232H
model carries the host's commands. The testbench writes the scenario's settings
through the host protocol, runs the traffic, reads back the breakpoint log, the
counters, the capture end, every port's history, the trace ring, the latency
statistics and the histograms, and compares them with the reference model's
expected results. It runs in Verilator for the test list and in
Icarus for a short four-state run. Scenarios, their file format and the holds that
make the model's timing values exact are described in Scenarios and the reference
model.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Role
   * - testbench top
     - ``tb/top/tb_pod.sv``, ``scenario_files.svh``, ``directed_tests.svh``,
       ``flash_tests.svh``, ``readout.svh``
     - loads a scenario, drives the holds, reads back and compares, runs the
       directed tests and the flash test
   * - SDRAM
     - ``tb/models/sdram_model.sv``
     - 512-Mbit x32 SDR SDRAM with the timing checks of the trace design notes, read
       data late by a board round trip of 3.6 ns
   * - link transmitter
     - ``tb/models/link_tx.sv``, ``link_frame_pkg.sv``
     - record and idle frames, CRC, its own drifting clock, faults and cable events
   * - prototype
     - ``tb/models/prototype.sv``
     - prototype clock and cycle count, holds, clock-stop input, stop time, triggers
   * - FT232H
     - ``tb/models/ft232h_model.sv``
     - 245 synchronous FIFO with CLKOUT on ``usb_clk``, byte queues, timing checks
   * - host
     - ``tb/models/host_driver.sv``
     - register write, register read, block read, no operation, unknown opcode
   * - configuration flash
     - ``tb/models/spi_flash_model.sv``
     - SPI NOR flash on ``flash_cs_n``, ``flash_io[1:0]`` and the master's clock, with
       busy times at a hundredth
   * - reference receiver
     - ``tb/top/link_rx_check.sv``
     - decodes a link from the pins, written from the link format, for the loopback
   * - stand-in pod
     - ``tb/top/oracle_pod.sv``
     - plays back a scenario's expected results at the pins to check the testbench

Link transmitter
~~~~~~~~~~~~~~~~

The transmitter samples the global cycle count at each rising prototype edge and
queues that cycle's record from the scenario. Whenever its frame ends it sends the
oldest queued record, or else an idle frame, so a record never waits for more than
one idle frame. Idle frames alternate between kind 0 and kind 1, and kind 1 steps
through the 512 ID and direction pairs. The balance and the outstanding counts are
computed from the records as they are framed. A completion for an ID with nothing
outstanding leaves its count at zero, as the model does.

Each bit is driven half a bit time before its clock edge, so the forwarded clock is
center aligned. The bit time follows the transmitter's own clock, which has a fixed
offset and a slow triangle drift, and edge times are accumulated in real time so
the offset does not round away.

.. list-table:: Transmitter clocks in ``tb_pod``
   :header-rows: 1

   * - Port
     - Offset (ppm)
     - Drift (ppm, triangle period)
     - Record skew behind the prototype edge (ns)
     - Bits before the first word
   * - 0
     - +80
     - ±20, 37 µs
     - 0
     - 1
   * - 1
     - −80
     - ±20, 43 µs
     - 20
     - 2
   * - 2
     - +50
     - ±20, 49 µs
     - 50
     - 3
   * - 3
     - −30
     - ±20, 55 µs
     - 10
     - 0

``+skewN_ns=T`` sets port ``N``'s record skew to ``T`` ns. Records queue behind each
other in cycle order, so a skew may be longer than the prototype period (300 ns at
10 MHz puts a port three records behind).

.. list-table:: Transmitter events
   :header-rows: 1

   * - Task
     - Effect
   * - ``corrupt``, ``corrupt_record``
     - inverts one bit of the next frame of a kind, or of one cycle's record frame
   * - ``disconnect``, ``reconnect``, ``cable_pull``
     - the pins stop (clock and lanes held low) while the transmitter runs on; on
       reconnection the stream resumes wherever it is, often mid-frame
   * - ``power_down``, ``power_up``
     - FPGA reset: the frame in flight and the queued records are lost, the clock
       stops, and after power-up only idle frames go out until the count is
       reloaded; the counts restart when the AXI side was reset too
   * - ``kill_lanes``
     - the lanes go low at a frame start while the clock keeps running
   * - ``withhold_records``
     - records are dropped and only idle frames go out, a port that is silent
       without losing its clock
   * - ``power_up`` with an offset
     - record frames carry the global count minus the offset, a restarted count

Prototype
~~~~~~~~~

The prototype clock runs at a set period, 100 ns (10 MHz) by default and down to
100 µs (10 kHz). The cycle count moves on at the falling edge, so it is stable at
every rising edge whichever order the simulator wakes its samplers in. A rising
edge is withheld while ``clk_stop`` is high, and while the testbench holds the
prototype at a cycle boundary. ``stop_ack`` is high while ``clk_stop`` holds the
clock.

The prototype keeps the time of every rising edge and of every rise of
``clk_stop``. The stop time of breakpoint ``k`` runs from the edge that ended the
breakpoint's cycle to the ``k``-th rise of ``clk_stop``, and it must be under
1.5 µs. This is stricter than measuring from the transmitter, because it includes
each transmitter's skew.

FT232H
~~~~~~

The model follows the FT245 synchronous FIFO interface timing of the FT232H data
sheet. Every figure below is assumed from that table. Outputs change at the maximum
delay and inputs are checked at the minimum setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - CLKOUT period
     - 16.667
   * - CLKOUT to RXF#, TXE# and read data
     - 7.15
   * - OE# low to read data driven
     - 7.15
   * - RD#, WR#, OE# and write data setup before CLKOUT
     - 8.0

A byte moves to the pod at every CLKOUT edge with RD# and RXF# low, and from the
pod at every edge with WR# and TXE# low. The model flags RD# low without OE# low on
the edge before, unknown write data and every setup violation. At every falling
CLKOUT edge from time 0 it also flags WR# low while OE# is low, whatever TXE# shows,
and an unknown RD#, WR# or OE#, because the FT232H runs before the pod leaves reset. With ``+usb_stalls=N`` a stall of RXF# or TXE# starts on N % of the edges
and lasts 2 to 6 clocks, because the bridge assumes that TXE# stays high for at least
two clocks once it rises. The model drives its outputs at the maximum delay only, so
the pod's input hold is not exercised.

Running a scenario
------------------

The testbench reads the four port files, ``settings.txt``, ``events.txt`` and
``expected.txt``. Its hold points are the cycles with settings, the trigger cycles,
the cycle after each link event, and every resume point in the expected log. It
then runs as follows.

#. Wait for the ``ID`` register, check ``VERSION``, an unknown opcode and a no
   operation, and wait for both PLLs and all four links in ``STATUS``.
#. Set ``TRIGGER_OUT`` to pulse all three outputs for 3 core cycles, make the
   first cycle's writes, and wait for ``PORT_STATUS`` bit 5 on every port.
#. Wait for ``TRACE_STATUS`` bit 0 (SDRAM initialized, about 200 µs after PLL0
   lock), since records wait in the port trace FIFOs until then, and wait
   ``+start_delay_ns`` more if given.
#. Run the prototype from hold point to hold point. At each, restore any link whose
   event has ended, wait for ``RELEASED`` where settings or a trigger need it,
   raise the trigger inputs of that cycle, make the writes, and for a resume point
   wait for the port's bit 5 to fall and rise again.
#. At the first rise of ``clk_stop``, read back the capture (below). Whenever
   ``clk_stop`` rises, wait 500 ns and release the stop latch through ``CONTROL``.
#. After the last record, wait for ``RELEASED`` to reach the last cycle, read
   ``LOG_COUNT``, the whole log, ``BREAK_COUNT``, ``RELEASED`` and the counters, then
   the latency registers and both histograms of every port, and compare.

A pull or reset cuts the record frame of its first lost cycle at word 6, so the
link clock stops mid-frame rather than before the frame. With ``+trigger_live``
the trigger inputs go in 30 ns into their cycle while traffic flows, instead of at
a hold.

Capture readout
~~~~~~~~~~~~~~~

A release of the stop latch starts a new capture, so the first capture is read
while the prototype is stopped at the first breakpoint. The testbench waits for
``stop_ack``, notes the last cycle the prototype ran, waits up to 200 µs for
``CAPTURE_STATUS`` to show the capture frozen and for ``TRACE_STATUS`` to show the
trace stopped, and then reads:

.. list-table::
   :header-rows: 1

   * - What
     - Read through
     - Compared with
   * - capture end
     - ``CAPTURE_END_LOW``, then ``CAPTURE_END_HIGH``
     - the ``capture`` line
   * - trace status
     - ``TRACE_STATUS``
     - initialized, not wrapped, stopped at the capture end
   * - trace ring
     - ``TRACE_STORED``, block space 9 in reads of 4,096 words
     - the ``trace`` lines, record by record in ring order
   * - histories
     - ``HISTORY_STATUS`` (frozen, wrapped, write position), block spaces 1 to 4
     - ``history.txt``, entry by entry from the oldest, all 160 bits of the five
       words
   * - trace and history counters
     - ``TRACE_DROPPED``, ``TRACE_OVERFLOWS``, ``HISTORY_OVERFLOWS`` of every port
     - the ``tracedrop`` lines, zero, zero

The latency statistics never freeze, so ``WRITE_LATENCY`` to ``READ_COUNT``,
``HISTOGRAM_MISSES`` (zero) and block spaces 5 to 8 are read after the last cycle
and compared with the ``latency`` and ``bin`` lines, every one of the 1,024 bins of
a port. A scenario without a breakpoint is read at the end too, after the host has
stopped the trace with ``CONTROL`` bit 4; no committed scenario takes that path.

Each compare prints its first six differences (``differs``, ``missing`` or ``extra``
with the position, the expected and the read value) and counts as one check.
``TRACE_DROPPED`` is compared exactly when the prototype ran no cycle past the capture
end, or when the end lies at least a release deadline (960 ns, 10 cycles at 10 MHz)
after the breakpoint (Trace design notes, Ports and registers). Otherwise a port may
have processed a few cycles past the end before it was known, so the count must be at
least the model's and the difference is printed as a note.

``+stop_hold=N`` holds the prototype after cycle ``c + N`` of the first breakpoint
and waits there for the stop. The last cycle the prototype runs is then ``c + N``
whatever the stop time, provided the stop comes later than the edge that would end
``c + N + 1``. At 10 MHz every stop of a port hit in the full run came 561 ns or more
after its cycle ended, after the edge of ``c + 5``, so the tests hold at most four
cycles after the breakpoint. Where ``events.txt`` has a ``capture`` line, the
testbench also checks that the prototype's last cycle before the stop is that cycle.
``+readout_stalls=N`` sets the USB stall rate for the readouts alone.

Pass criteria
~~~~~~~~~~~~~

Every check adds one to the passed or the failed count, and the run ends with
``N passed, M failed`` on its own line and a non-zero exit on any failure. A check
that cannot be made, for example a register read that times out after 100 µs, is a
failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - scenario files
     - every line of the expected results and ``history.txt`` parses, and every port
       has its ``latency`` and ``tracedrop`` lines
   * - log as a set
     - every expected entry is read back once and there is no other entry
   * - log order
     - the breakpoint entries, and each port's loss, resume, hits-resumed, overflow
       and flush entries, come in the expected order
   * - globals
     - ``LOG_COUNT``, ``BREAK_COUNT`` and ``RELEASED`` equal the model's
   * - counters
     - every counter the model marks exact is equal; the others are printed
   * - stop time
     - one ``clk_stop`` rise per breakpoint, each under 1.5 µs after its cycle
   * - trigger outputs
     - one pulse per stop on each selected output, within 100 ns of it, of the set
       width within 2 ns
   * - capture and trace
     - ``CAPTURE_END`` and ``TRACE_STORED`` equal the model's, every trace record
       equal, ``TRACE_OVERFLOWS`` zero
   * - histories
     - every port's ring frozen, of the model's length, every entry equal,
       ``HISTORY_OVERFLOWS`` zero
   * - latency and histograms
     - count, minimum, maximum and sum of each port and direction, and every bin,
       equal; ``HISTOGRAM_MISSES`` zero
   * - host and FT232H
     - every command answered, no interface timing violation
   * - memory models
     - no violation of the SDRAM or the flash model's rules
   * - four-state
     - no X or Z on ``clk_stop``, ``trig_out``, the USB strobes, the SDRAM
       control and ``flash_cs_n`` from 60 µs on, and none on RD#, WR# and OE# from
       time 0 (Icarus only)

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash test drives the configuration flash through ``FLASH_CONTROL`` and
``FLASH_DATA`` alone, with the links idle and the prototype not started. CCLK is not a
port of ``pod_top`` and the RTL simulation leaves ``USRMCLK`` out, so the flash model is
clocked by the master's ``flash_clk``, which the build names with the ``FLASH_SCK``
define. The netlist build names the pin net of the ``USRMCLK`` model instead, and
``make -C tb/top netlist-flash`` runs the test on the netlist that ``netlist-smoke``
built. A build without the define fails the test at once, as the stand-in pod's build
did.

The board's pull-up on MISO is written as an assignment that drives ``flash_io[1]``
with the flash's output, or 1 while the flash leaves it floating. Verilator 5.046 reads
0 on a net with a ``pullup`` or a weak assignment when the RTL drives it with ``'z``,
whereas Icarus reads 1. The JEDEC ID check sees the difference, because the first byte
of that transfer is clocked in while the opcode goes out and must read 0xFF.

Before power-up the testbench loads an old image into the model's array from 256 bytes
below sector 0x023000 to 256 bytes above it. After step 1 of the scenario run it goes
through these steps, each answered over the host protocol:

#. Read the JEDEC ID with a 4-byte transfer. ``FLASH_DATA`` must read ``0x1640EFFF``.
#. Read 8 bytes from 0x022FFC, across the sector's lower boundary, and compare them
   with the old image.
#. Send WRITE ENABLE and read the status, which must be 0x02. Erase the sector and
   poll the busy bit with chip select held low, one byte a poll, since the status byte
   repeats. Then the status must read 0x00.
#. Read 4,104 bytes from 0x022FFC. The sector must read 0xFF and the 4 bytes on either
   side must keep the old image.
#. Send WRITE ENABLE, program page 0x023A00 with byte ``i`` set to ``(37 i + 11) mod
   256``, which takes every value once, and poll as before.
#. Read 264 bytes from 0x0239FC. The page must hold the pattern and the 4 bytes on
   either side must read 0xFF.

Each poll must see the busy bit at least once, and must see it clear within 2 ms for
the erase (450 µs at the model's scaled time) and 200 µs for the program (4 µs).
Chip select must be high after the JEDEC ID and at the end, and the model must count
one erase, one program and no violation. The run takes about 2,970 host commands and
3.6 ms of simulated time. ``+flash_wrong_byte=N`` changes the expected value of page
byte ``N``, and ``+flash_no_enable`` leaves out the WRITE ENABLE before the program.

Test plan
---------

Every test runs a committed scenario, with options where given. The review row
names the finding in the design review that the test covers. The status is that of
``make -C tb/top full`` on commit d383faf (Verilator, seed 1, three at a time), where 73
of the 74 runs passed in 48 minutes. Each test with a ``_wrong`` twin also runs once with a
wrong expectation, and that run passes only by failing on the line it names.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 22 8 8

   * - Test
     - Scenario and options
     - What it shows
     - Pass criterion
     - Review row
     - Status
   * - ``ooo_reads``
     - ``ooo_reads``
     - out-of-order completions, read beats interleaved across IDs, back-to-back
       beats of one ID, ID reuse in and after the completion cycle
     - full compare
     - R9
     - pass
   * - ``write_lead``
     - ``write_lead``
     - W in the AW cycle, W lagging, W leading by up to 16 beats
     - full compare
     - R1
     - pass
   * - ``bursts``
     - ``bursts``
     - burst address rebuild for every type and size
     - full compare
     -
     - pass
   * - ``full_256``
     - ``full_256``
     - a port held at exactly 256 outstanding reads and writes, completing and
       issuing in one cycle; back-to-back AW of one ID in consecutive cycles
     - full compare, no overflow
     - R4, R7 (partly)
     - pass
   * - ``saturate``
     - ``saturate``
     - all four ports at 10 MHz with every channel handshaking every cycle, across
       the 24-bit roll-over of the header
     - full compare
     - R6 (partly)
     - pass
   * - ``saturate_stalls``
     - ``saturate``, ``+usb_stalls=30``
     - the same with the USB FIFO stalling both ways
     - full compare
     -
     - pass
   * - ``two_port_hits``
     - ``two_port_hits``
     - hits on a saturated and a quiet port, at different queue fills
     - full compare
     - R2
     - pass
   * - ``cable_pull``
     - ``cable_pull``
     - a cable pull mid-burst on one port while the others run, with W lagging and
       W leading across the pulls and reads outstanding
     - full compare
     - R1, S1, S4
     - pass
   * - ``trigger_hit``
     - ``trigger_hit``
     - trigger input then hit, prototype trigger bit, window missed
     - full compare
     - R10
     - pass
   * - ``trigger_live``
     - ``trigger_hit``, ``+trigger_live``
     - the same with triggers raised while the queues hold traffic
     - full compare
     - R10
     - fail
   * - ``reorder``
     - ``reorder``
     - every reorder distance from 0 to 8 against thresholds on both sides
     - full compare
     - R9
     - pass
   * - ``anomalies``
     - ``anomalies``
     - protocol anomalies, a 257th outstanding read, a 17th staged W beat
     - full compare
     - R4
     - pass
   * - ``windows``
     - ``windows``
     - step windows met and missed by one cycle, counts
     - full compare
     -
     - pass
   * - ``link_events``
     - ``link_events``
     - a bit error, an FPGA reset with restarted counts, a host flush, each in
       mid-traffic and each followed by a breakpoint in the first cycles hits allow
     - full compare
     - S6
     - pass
   * - ``trace_budget``
     - ``trace_budget``
     - trace filters on kind, ID and range, budgets summing to 32 sixteenths with gap
       records, a histogram shift
     - full compare (``TRACE_DROPPED`` as a bound, ``POST_COUNT`` is 0)
     - S3 (partly)
     - pass
   * - ``silent``
     - ``two_port_hits``, port 3 withholds records 3 cycles before the first
       breakpoint
     - a port that goes silent without losing its clock cannot delay a stop
     - first breakpoint equal, stop under 1.5 µs
     - R2
     - pass
   * - ``dead_lanes``
     - ``two_port_hits``, port 3's lanes go low with its clock running
     - the same, and the framing loss is logged
     - as ``silent``, and a loss entry for port 3
     - R2
     - pass
   * - ``restart_count``
     - ``two_port_hits``, port 3's FPGA resets 60 cycles before the first breakpoint
       and comes back with a count that reads 100,000 at that breakpoint; the
       prototype is held 20 cycles before it until port 3 has relocked and
       synchronized, so 18 records with the restarted count arrive first
     - a relocked port with a restarted count is held out and holds up no stop
     - first breakpoint equal and in time, held-out entry and status bit for port 3;
       the ``_wrong`` twin brings port 3 back with the global count
     - R2, S6
     - pass
   * - ``restart_live``
     - as ``restart_count``, but the prototype runs on as soon as port 3 has
       relocked, so port 3 resynchronizes with its restarted count while the other
       ports deliver
     - a port that is not live neither holds up nor forces a release
     - every breakpoint in order and under 1.5 µs, ``LATE_COUNT`` and
       ``DEADLINE_COUNT`` zero
     - R2, V3
     - pass
   * - ``restart_all``
     - ``restart_hold``, ``+directed=restart_all +restart_at=1287``. The prototype
       is held after 0x1286, all four FPGAs reset together and count from the hold
       (0x1514 arrives as 0x28d), and the hold lasts until every port has relocked
       and synchronized. The records resume at 0x1289, where no port owes W beats of
       an earlier write, because the scenario's traffic does not abandon its
       transactions as a reset prototype would
     - a prototype restarted as a whole is sequenced in cycle order from its first
       admitted cycle, although every restarted count lies below the last cycle
       released before the restart
     - ``RELEASED`` 0x1286 before the restart and while held after it, exactly 0x28d
       at the end; ``LATE_COUNT`` and ``DEADLINE_COUNT`` unchanged; the first
       breakpoint as the model gives it and the second with its restarted count
       0x1c5, each stop under 1.5 µs; a loss at 0x1286 and an admission with a
       restarted count for every port. The ``_wrong`` twin expects ``LATE_COUNT`` to
       rise by 1 and must fail on ``FAIL: LATE_COUNT rose by 0 across the restart,
       expected 1``. In a copy of the tree whose sequencer keeps its released cycle
       after the last port has gone, the test failed with ``RELEASED 0000001286 at
       the end`` and ``LATE_COUNT`` up by 1,679
     - R2, S6
     - pass on the RTL of ce63f6f in 21 to 25 s, and the twin fails on its line
   * - ``restart_capture``
     - ``restart_capture``, ``+directed=restart_capture +stop_hold=4
       +restart_count=1ba7``. At 10 MHz with B, AW and AR kept on every port at 8
       sixteenths, every FPGA resets after 0x3ab2bafef7 with transactions open, and
       once all four ports are back (``PORT_STATUS`` 0x21) the cycles from
       0x3ab2bafefa go out counted from 0x1ba7. Breakpoints on port 0's prototype
       trigger bit at 0x1c01 and 0x1c2e, ``POST_COUNT`` 2, the stop latch released
       at 0x1c05
     - history and trace carry on through a restart of the whole prototype: the old
       count, each port's loss and the restarted cycles in that order, and a capture
       after the release of the cycles after the released one
     - at both capture ends ``CAPTURE_END``, ``TRACE_STORED``, the whole trace ring,
       every port's ``HISTORY_STATUS`` and frozen ring against the model's results
       with every cycle from 0x3ab2bafefa on moved to the restarted count, and
       ``HISTORY_OVERFLOWS`` zero; ``RELEASED`` 0x3ab2bafef7 once every port has gone;
       both breakpoints in the log with their restarted counts and a loss at
       0x3ab2bafef7 for every port. The ``_wrong`` twin expects the first loss record
       one place early and must fail on ``differs  trace record 000063``. On the RTL
       of 506d795 the first ring held 99 of 206 records and the second none, and
       ``HISTORY_OVERFLOWS`` read 24 and 3 on ports 0 and 2
     - R5, R8, S6
     - pass on the RTL of 394d0be in 56 s alone and up to 143 s with eight runs at once,
       and the twin fails on its line
   * - ``restart_capture_trace``
     - as ``restart_capture``, with ``+restart_trace_gone``: the host restarts the
       trace once every port has gone and before the clocks return
     - a trace restart before the first release of the new count drops every record of
       the old count
     - as ``restart_capture``, with a first ring of the restarted cycles alone (100
       records) and ``TRACE_STATUS`` 0x3 with ``TRACE_STORED`` 0 after the restart. The
       ``_wrong`` twin expects the four loss records at the head of that ring and must
       fail on ``differs  trace record 000000``. On 506d795 the first ring was empty
     - R5, R8, S6
     - pass on the RTL of 394d0be in 54 to 95 s, and the twin fails on its line
   * - ``restart_release``
     - ``restart_release`` with the options of ``restart_capture``: the first
       breakpoint at 0x3ab2bafef3 ends its capture at 0x3ab2bafef5, the prototype is
       held after 0x3ab2bafef7, and the host releases the stop latch once every port
       has gone, before the clocks return. The second breakpoint is at 0x1c01
     - a release of the stop latch while every port is gone starts a capture of the
       restarted count alone, with neither loss entries nor loss records
     - both captures as in ``restart_capture``, and ``TRACE_STATUS`` 0x3 with
       ``TRACE_STORED`` 0 after the release. The ``_wrong`` twin expects port 0's
       loss entry after the entries of the first capture and must fail on
       ``FAIL: port 0 history holds 157 entries, expected 158``. On 506d795 the second
       ring was empty (``TRACE_STORED 0, expected 106``)
     - R5, R8, S6
     - pass on the RTL of 394d0be in 43 to 72 s, and the twin fails on its line
   * - ``restart_forget``
     - ``restart_forget``, ``+directed=restart_capture +stop_hold=1
       +restart_count=1ba7 +restart_forget``: the first breakpoint at 0x3ab2bafef6
       with ``POST_COUNT`` 2, the prototype held after 0x3ab2bafef7 and every FPGA
       reset there, so the capture still waits for 0x3ab2bafef8 when the last port
       goes. The second breakpoint is at 0x1c01
     - a capture waiting for ``c + P`` ends once the sequencer has forgotten its
       released cycle, at that cycle, and the losses of that cycle stay out
     - ``CAPTURE_STATUS`` frozen within 13 µs of the hold (the stopped-prototype rule
       needs 13.7 µs without a record) and ``CAPTURE_END`` 0x3ab2bafef7, then both
       captures as in ``restart_capture``. The ``_wrong`` twin expects the first
       capture end one cycle later and must fail on ``FAIL: CAPTURE_END 3ab2bafef7,
       expected 3ab2bafef8``. On 506d795 the capture froze 14.6 µs after the hold and
       the second ring was empty
     - R5, R8, S6
     - pass on the RTL of 394d0be in 63 to 68 s, and the twin fails on its line
   * - ``admit_in_step``
     - ``admit_in_step`` at 5 MHz, ``+links_in_step`` with equal skews (every
       transmitter on port 0's clock offset and drift, all powered up together so the
       word boundaries match), port 1 sending the count plus 317
       (``+count_offset1=317``, as the scenario's ``counts.txt`` gives). Ports 1 to 3
       carry the same records, so their summaries reach the sequencer in one core cycle
     - ports checked for the first time go ahead of a held-out port's re-checks, so
       ports 2 and 3 are admitted beside a held-out port 1 and their conditions count
     - ``PORT_STATUS`` 0x23, 0x25, 0x23, 0x23 and the admission and hold-out entries
       read at a hold after 500 records, then the full compare without the capture
       readout (breakpoints on ports 2 and 3 at their cycles); the ``_wrong`` twin
       expects port 1 admitted. On 36c0c7b ports 2 and 3 read 0x21 and both
       breakpoints are missing
     - S6
     - pass on 19f4a40 in ``make -C tb/top admission-tests``, seeds 1 and 3
   * - ``admit_two_held``
     - as ``admit_in_step``, with ports 1 and 2 sending the count plus 317 and 400.
       Port 3 breaks at 0x10c8 and its cable is out from 0x112c to 0x1231, and the
       host flushes port 0 at 0x1209, with its resume point 20 cycles later
     - two held-out ports take their re-checks in turn. With no port admitted, the
       one whose turn it is at 0x1209 (port 2) is admitted alone, and the returning
       ports 0 and 3 are held out against it
     - ``PORT_STATUS`` and the admission entries after 500 and 580 records against
       the model, then the full compare without the capture readout (``RELEASED``
       follows port 2's count). On 36c0c7b port 2 is never checked before the flush
       and port 1 is admitted in its place
     - S6
     - pass on 19f4a40 in ``make -C tb/top admission-tests``, seeds 1 and 3
   * - ``relock_stopped``
     - ``reorder``, port 1's cable out for 20 µs after the first stop
     - reconnect while the prototype is stopped
     - lock within 100 µs of the clock's return, ``clk_stop`` held, stop latch and
       stop acknowledge in ``STATUS``
     - R3
     - pass
   * - ``relock_slow``
     - ``reorder``, prototype at 10 kHz, port 1's cable out for 20 µs
     - relock with records 100 µs apart
     - lock within 100 µs, loss entry for port 1
     - R3
     - pass
   * - ``core_reset_stopped``
     - ``reorder``, reference clock stopped for 20 µs after the first stop
     - a PLL0 unlock and the core reset it causes leave a stopped prototype stopped
     - ``clk_stop`` never falls, ``STATUS`` bit 0 set afterwards, ``LOG_COUNT`` back
       to 0
     - R11
     - pass
   * - ``core_reset``
     - ``reorder``, reference clock stopped for 20 µs in mid-traffic
     - the core domain alone in reset; a command sent during the reset
     - the command answered after the reset, PLL0 and all links locked again
     - clocks and resets
     - pass
   * - ``usb_reset``
     - ``reorder``, USB clock stopped for 5 µs in mid-traffic
     - the USB domain alone in reset; a command queued during it
     - the command answered, and the full compare still passes
     - clocks and resets
     - pass
   * - ``queues_full``
     - ``queues_full``
     - every queue on the hit path at its fill for legal traffic when the matching
       completion arrives (16 staged W replays ahead)
     - full compare, stop under 1.5 µs
     - R6
     - pass
   * - ``queues_deadline``
     - ``queues_full``, port 3 silent 12 cycles ahead
     - the same, with the release waiting for the deadline
     - first breakpoint equal, stop under 1.5 µs
     - R6, R2
     - pass
   * - ``queues_cap``
     - ``queues_cap``, records at three times the link rate
     - the record FIFO at its cap of 6 ahead of the hit (beyond the specified rate)
     - full compare, stop under 1.5 µs, and rebuilt from the stamp
     - R6
     - pass
   * - ``aw_backlog``
     - ``aw_backlog``
     - back-to-back AW of one ID while records wait in the FIFO
     - full compare
     - R7
     - pass
   * - ``pull_after_hit``
     - ``pull_after_hit``
     - a cable pull and a CRC error right after a matching completion
     - full compare (the breakpoint is taken), no loss record in the trace and no
       loss entry in port 1's history, since the loss starts after the capture end
     - S5, V5
     - pass
   * - ``resume_deficit``
     - ``resume_deficit``, ``+hit_checks +resume_hits=2``
     - port 0 resumes after a cable pull with a balance of -3 and ``SETTLE`` at 8; a
       read at the hit-enable cycle, the absorbing write six cycles later and a second
       read after it
     - full compare, every hit, ``HITS`` up by 2 from the resume point
     - R1
     - pass on 19f4a40, fails on 36c0c7b
   * - ``resume_deficit_late``
     - ``resume_deficit_late``, ``+hit_checks +resume_hits=2``
     - the same with the first read two cycles after the hit-enable cycle
     - as ``resume_deficit``
     - R1
     - pass on 19f4a40, fails on 36c0c7b
   * - ``resume_balanced``
     - ``resume_balanced``, ``+hit_checks +resume_hits=3``
     - the same traffic without the early W beats (balance 0, AWLEN 0)
     - full compare, every hit, ``HITS`` up by 3
     - R1
     - pass
   * - ``trigger_window``
     - ``trigger_hit``, ``+trigger_live``
     - a trigger raised while traffic flows is stamped inside its 2 to 5 cycle window
     - full compare with the window
     - R10
     - pass
   * - ``restart_hold``
     - ``restart_hold``, port 3 restarts and the prototype is held after each lock
     - a relocked port with a restarted count is held out, then admitted
     - held-out and admitted entries, first breakpoint equal
     - R2, S6
     - pass
   * - ``flash_program``
     - ``reorder``, ``+flash_program``, no traffic
     - JEDEC ID, read, sector erase, page program and read back of the configuration
       flash through the host protocol
     - as in Configuration flash
     -
     - pass
   * - ``flash_program_no_enable``
     - ``reorder``, ``+flash_program +flash_no_enable``
     - a flash model violation fails the run under Verilator, which ignores the
       model's own ``$fatal``
     - the run fails on the model's violation count
     -
     - pass
   * - ``history_ring``
     - ``history_ring``
     - every port's ring wrapped and frozen by a breakpoint with ``POST_COUNT`` at 0,
       all four ports saturated around it
     - full compare
     - R8
     - pass
   * - ``history_post_max``
     - ``history_post_max``, ``+stop_hold=2``
     - ``POST_COUNT`` at 0xFFFFFFFF, so the capture ends at the prototype stop two
       cycles after the breakpoint
     - full compare, ``CAPTURE_END`` at ``c + 2``
     - S2
     - pass
   * - ``history_lag``
     - ``history_ring``, ``+skew2_ns=300``
     - port 2's records 300 ns (three cycles) behind the others at the breakpoint
     - full compare, every frozen history equal
     - R8
     - pass
   * - ``stop_1mhz``
     - ``stop_1mhz``, ``+period_ns=1000``
     - a 1 MHz prototype with ``POST_COUNT`` at 8 stops in the breakpoint's cycle;
       history and trace freeze there
     - full compare, ``CAPTURE_END`` at ``c``
     - S2
     - pass
   * - ``latency_mix``
     - ``latency_mix``
     - out-of-order completions, interleaved read beats, latencies up to 700 cycles,
       four histogram shifts, the saturated bin 511
     - full compare, every bin
     - R9
     - pass
   * - ``trace_mix``
     - ``trace_mix``, ``+stop_hold=3``
     - trace filters on a data mask, IDs, ranges and conditions, gap records on two
       ports, a CRC loss record, 583 records over every SDRAM bank
     - full compare
     - R5
     - pass
   * - ``trace_skew_a``
     - ``trace_skew``, ``+stop_hold=4``
     - four saturated ports, every event kept by the filters, budgets of 12, 8, 8 and
       4 sixteenths; record skews 0, 20, 50, 10 ns, prototype started 664 ns after an
       SDRAM refresh
     - full compare
     - R5
     - pass
   * - ``trace_skew_b``
     - ``trace_skew``, skews 250, 0, 120, 60 ns, ``+start_delay_ns=2600``
     - the same, started 3,264 ns after a refresh
     - full compare
     - R5
     - pass
   * - ``trace_skew_c``
     - ``trace_skew``, skews 40, 300, 0, 180 ns, ``+start_delay_ns=5300``
     - the same, started 5,964 ns after a refresh
     - full compare
     - R5
     - pass
   * - ``trace_overload``
     - ``trace_overload``, ``+stop_hold=4``
     - sustained overload: four saturated ports for 1,500 cycles at 8 sixteenths each
     - full compare, ``TRACE_OVERFLOWS`` zero
     - S3, R5
     - pass
   * - ``pull_capture``
     - ``pull_capture``, ``+stop_hold=4``
     - port 1's cable pulled mid-burst two cycles after the breakpoint, inside the
       capture; every event of the other ports kept
     - full compare, loss record in the trace and loss entry in port 1's history
     - R1, S5, V4
     - pass
   * - ``loss_budget``
     - ``loss_budget``, ``+stop_hold=4``, bounds of Budgets, Link loss
     - a cable pull beside a port at its full trace budget (review row N3)
     - full compare; after ``rx_lost``, ``port_live`` low and the loss record written
       within 74 core cycles, and the merge no longer waiting on the port (its loss
       open and its head register in the merge empty) within 80; the other ports'
       cycles released within 80 of ``rx_lost`` over their usual latency; port 0's
       trace FIFO and the merge's head register at most 310 records; ``LATE_COUNT``
       unchanged across the loss
     - N3
     - fails on 90a2891, listed
   * - ``loss_two_ports``
     - ``loss_two_ports``, ``+stop_hold=4``
     - losses on two ports two cycles apart
     - as ``loss_budget``, with a hold of at most 160 and a FIFO bound of 331
     - N3
     - fails on 90a2891, listed
   * - ``loss_twice``
     - ``loss_twice``, ``+stop_hold=4``
     - one port lost twice in a row, the second time after its resume point
     - as ``loss_budget`` for each loss
     - N3
     - fails on 90a2891, listed
   * - ``loss_drained_end``
     - ``loss_drained_end``
     - a breakpoint in a lost port's drained records with ``POST_COUNT`` shorter than
       the rest of the drain
     - full compare, capture end at the breakpoint, no stored record past it,
       ``port_live`` low within 74 core cycles, ``LATE_COUNT`` unchanged
     - N3
     - fails on 90a2891, listed
   * - ``loss_order``
     - ``loss_order``, ``+stop_hold=4 +order_checks``
     - random traffic on all four ports with every event kept, the four cables pulled
       three cycles apart, and port 0 pulled again at port 3's resume point
     - full compare; the ring in cycle and port order with each loss record after its
       port's records of its last good cycle, five loss records
     - R5, V7
     - pass on 9edbb4e, fails on 36c0c7b
   * - ``loss_order_b``
     - ``loss_order_b``, ``+stop_hold=4 +order_checks``
     - the same with the pulls in the port order 0, 3, 1, 2 two cycles apart, and port
       0 pulled again at port 1's resume point
     - as ``loss_order``
     - R5, V7
     - pass on 9edbb4e, fails on 36c0c7b
   * - ``trace_stop_held``
     - ``trace_stop_held``, ``+held_stop_us=12``
     - light random traffic on all four ports at 10 MHz, every event kind kept, budgets
       of 16 sixteenths on port 0 and 5 on the others, no condition; the prototype is
       held after cycle 0x11a4, in which port 0 has a B, and the host stops the trace
       12 µs later
     - ``RELEASED_LOW`` reads 0x11a4 before the stop; full compare, 470 trace records
       with port 0's B of 0x11a4 last, an unfrozen history on every port
     -
     - pass on c72a8b0 and ef5da6c, fails on 2be57f9 (469 records, the B of 0x11a4
       missing)
   * - ``trace_restart_held``
     - ``trace_restart_held``, ``+held_stop_us=37 +restart_lag_bound=28``
     - the same traffic shape to cycle 0x12d0; at the hold after 0x1190 the host stops
       the trace 37 µs in, reads the ring whole and writes ``CONTROL`` bit 5, then the
       prototype runs on and the trace is stopped again at the hold after 0x12d0
     - first ring equal to the model's 486 records up to 0x1190; ``TRACE_STATUS`` 0x03
       and ``TRACE_STORED`` 0 within 28 core cycles of bit 1 rising and at the next
       host read; full compare of the new ring, 489 records of 0x1191 to 0x12d0
     -
     - pass on c72a8b0 and ef5da6c, fails on 2be57f9 (first ring 484 records without
       cycle 0x1190,
       new ring 490 records starting with 0x1190)
   * - ``trace_restart_partial``
     - ``trace_restart_partial``, ``+held_stop_us=25 +restart_stop_latch
       +partial_read=1558 +partial_words=257 +restart_lag_bound=28``
     - at the hold after 0x1208 the host sets the stop latch, stops the trace 25 µs in,
       reads 257 words of the 737-record ring from word 1,558, writes ``CONTROL`` bit 5
       and releases the stop latch; the prototype runs 300 more cycles
     - ``STATUS`` shows the stop latch and the acknowledge, no trigger output pulse for
       that stop; the words read equal the model's; ``TRACE_STATUS`` 0x03 and
       ``TRACE_STORED`` 0 within 28 core cycles, at the next host read and again after
       the release; full compare of the new ring, 376 records of 0x1209 to 0x1334
     -
     - pass on c72a8b0 and ef5da6c, fails on 2be57f9 (``TRACE_STATUS`` stays 0x07 with
       ``TRACE_STORED`` 735, and the first ring lacks cycle 0x1208)
   * - ``acceptance``
     - ``acceptance``, ``+stop_hold=4 +hit_checks``
     - the release acceptance traffic: out-of-order completions, interleaved and
       same-ID read beats, IDs reused right after their completion and a cable pulled
       mid-burst on all four ports, a three-port sequence and two more breakpoints,
       every trace filter set, gap and loss records, and conditions 4 to 7 on ranges
       16 and 17 and user values on every port
     - full compare, 1,220 trace records, four frozen histories and 472 hits
     - R1, R5, R9
     - pass on the release 2 merge (run record Range 16 and 17 and user tests at
       the top level); fails on the release 1 RTL, which has neither
   * - ``negative``
     - ``reorder`` against ``tests/cases/tb_negative/reorder_expected.txt``
     - the testbench fails on a wrong expectation (first breakpoint one cycle late)
     - the run fails and names the moved entry
     -
     - pass
   * - ``b_before_data``
     - ``b_before_data``
     - W beats left over after their write's B, with the slot free and with the slot
       taken by the next write, raise no hit and no anomaly
     - full compare
     - W2
     - pass
   * - ``wrap_rebuild``
     - ``wrap_rebuild``
     - a 16-beat WRAP is wrapped and a 32-beat WRAP is rebuilt as INCR
     - full compare
     - W3
     - pass
   * - ``zero_start``
     - ``reorder``, every variable starting at zero (``+verilator+rand+reset+0``)
     - the pod comes up from the start a two-state simulator gives, with every reset
       already low at time 0 and no reset edge before the first clock
     - full compare, no FT232H violation
     - T1
     - pass
   * - ``disarm``
     - ``disarm``
     - a hit of a two-step sequence's second step while the sequencer is disarmed
       raises no breakpoint, and arming again starts at step 0
     - full compare
     -
     - pass
   * - ``trace_edges``
     - ``trace_mix``, ``+stop_hold=3 +trace_edges``
     - a read of block space 9 while the capture runs, eight words at four times
       ``TRACE_STORED`` and six records read out of order, each a new start word
     - full compare, zeros for the first two reads, the model's records for the rest
     -
     - pass
   * - ``core_reset_first``
     - ``reorder``, ``+reset_test=core``
     - the core domain alone in reset (reference clock stopped for 15 µs, 5 µs into
       traffic), and a register read that reaches the FT232H as the bridge's port
       reset ends
     - as in Resets of one domain alone
     - clocks and resets
     - pass
   * - ``usb_reset_first``
     - ``reorder``, ``+reset_test=usb``
     - the USB domain alone in reset (CLKOUT stopped for 5 µs), and an ``ID`` read
       that reaches the FT232H as the reset ends
     - as in Resets of one domain alone, and the full compare
     - clocks and resets
     - pass
   * - ``link_reset_first``
     - ``link_resets``, ``+reset_test=link``
     - every link domain reset twice in mid-traffic, by a cable pull and by its
       manager after a bit error, each followed by a breakpoint on that port
     - as in Resets of one domain alone, and the full compare
     - clocks and resets
     - pass

The two tests compare hits, breakpoints, the log and the counters, so neither sees a
beat's ID or address directly. ``b_before_data`` checks that no leftover beat is
credited to the write that took the slot (it would fire condition 1 at that write's B)
and that none raises an anomaly. ``wrap_rebuild`` sees the rule through a range that
only the INCR beats of the 32-beat write reach. It failed on commit 30330be, before the
port core followed the rule (no breakpoint, ``HITS`` 2 against 3), and passes with it.
No top-level test exists for the W beats of a placeholder,
because the testbench holds the prototype at every resume point until all 512 pairs
are synchronized (Scenarios and the reference model, Driving a scenario), so no AW can
meet an unsynchronized ID at the pins. The port core tests below are the check of all
three rules.

The three resume tests place port 0's handshakes by hand, and the other ports stay
idle. Three W beats of a four-beat write go out before the cable is pulled, and the
write's AW comes six cycles after the hit-enable cycle together with its last beat, so
it absorbs the whole deficit. The reads around it must still hit, because only a write
that absorbs beats is tracked without hits (Port data path, Resynchronization, steps 2
and 6). The generator checks in the model's results that both reads fire condition 0,
that condition 1 (writes) fires only in ``resume_balanced``, and that from the resume
point on the quiet bit (bit 52) of a history entry is set exactly on the entries of the
write's ID 7. The breakpoint needs two hits of condition 0, so the frozen history holds
every event up to the second read. ``+resume_hits=N`` reads ``HITS`` while the
prototype is held at the resume point and again at the stop, or after the last cycle
if no stop comes, and fails unless it rose by ``N``. On 36c0c7b, where stage C0 marked every request quiet while a deficit
remained, ``resume_deficit`` and ``resume_deficit_late`` failed with ``HITS`` 1 against
2, no breakpoint, and bit 52 set in the first read's R entry, while ``resume_balanced``
passed. The twin ``resume_deficit_wrong`` expects a rise of 1 and must fail on ``FAIL:
port 0 HITS rose by 2 from the resume point, expected 1``, which it did on 19f4a40.

The three trace stop tests run the readout of a capture without a breakpoint. The
scenarios come from ``model/gen_traffic.py trace_stop_held trace_restart_held
trace_restart_partial``, which draws random bursts of up to 16 beats on all four ports
(26 to 55 on port 0 and 10 to 22 on each other port), keeps every event kind with
budgets of 16 sixteenths on port 0 and 5 on ports 1 to 3, and places a one-beat write
of port 0 so that its B lands in the cycle after which the prototype is held. In the
restart scenarios a second write puts a B of port 1 in the first cycle after the
restart, and a third one a B of port 0 in the last cycle. The generator checks in the
model's results that those B records are kept, that the first ring ends with the
cycle before the restart and that the new ring starts with the cycle after it.

With ``+held_stop_us=T`` the testbench takes the time at which the prototype is held.
``T`` µs later it reads ``RELEASED_LOW``, which must show the held cycle, writes
``CONTROL`` bit 4 and polls ``TRACE_STATUS`` until bit 2 is set. The run fails unless
that stop lies 10 to 40 µs after the hold. At the hold after the last cycle the
readout then goes on as for every other test, with ``TRACE_STORED`` and the whole
ring compared with the model.

A ``CONTROL`` write with bit 5 in ``settings.txt`` is a trace restart. The model
keeps the ring it ends in ``rings.txt`` beside the expected results and starts the new
ring after the newest released cycle, which is the cycle before the write because the
testbench holds the prototype there. At that hold the testbench stops the trace as
above and compares ``TRACE_STORED`` and the ring, whole or the words of
``+partial_read`` and ``+partial_words``, with the model's first ring. It then sends the
restart. ``+restart_lag_bound=C`` samples ``TRACE_STATUS`` and ``TRACE_STORED`` as the
register bank takes them (pod_top's ``trace_status`` and ``trace_stored``) at every
falling edge of ``clk_core``, and fails unless they read 0x03 and 0 within ``C``
samples of the first one with bit 1 set. The probe needs the build with
``POD_PROBES``, and without it the option fails the run. The first host reads after
the restart must also show 0x03 and 0. With ``+restart_stop_latch`` the host sets the
stop latch at the start of the hold and releases it after those reads. That stop has
no breakpoint, so the testbench takes it out of the stop times, and the trigger
outputs must not pulse for it.

On 2be57f9 ``trace_stop_held`` stored 469 records against 470, without port 0's B of
0x11a4. ``trace_restart_held`` stored 484 records up to 0x1190, without both records
of that cycle, and its new ring held 490 records that began with those two records of
0x1190. In ``trace_restart_partial`` the restart never took effect: ``TRACE_STATUS``
stayed 0x07 and ``TRACE_STORED`` 735, the probe saw no empty ring within 2,000 core
cycles, and the final stop read 392 records of zeros. After the mends the restarted
ring showed empty 11 (``trace_restart_held``) and 9 (``trace_restart_partial``) core
cycles after bit 1 rose, against the Interface's 28 for a stopped trace.

Each of the three has a ``_wrong`` twin, and there are five more:

.. list-table::
   :header-rows: 1

   * - Twin
     - Wrong expectation
     - Fails on
   * - ``trace_stop_held_wrong``
     - port 0's B of the held cycle left out of the ring (``+trace_remove=469``), which
       is the ring that 2be57f9 stores
     - ``extra    trace record 0001d5``
   * - ``trace_restart_held_wrong``
     - the new ring's first two records swapped (``+trace_swap=0``)
     - ``differs  trace record 000000``
   * - ``trace_restart_held_ring_wrong``
     - port 0's B of 0x1190 left out of the first ring (``+ring_remove=484``)
     - ``differs  ring 0 word 000790 (record 0001e4)``
   * - ``trace_restart_partial_wrong``
     - the new ring's first record left out (``+trace_remove=0``)
     - ``differs  trace record 000000``
   * - ``trace_restart_partial_read_wrong``
     - record 400 left out of the first ring, so the partial read is expected one
       record late from word 1,600 on (``+ring_remove=400``)
     - ``differs  ring 0 word 000640 (record 000190)``
   * - ``trace_restart_partial_lag_wrong``
     - a lag bound of 2 core cycles (``+restart_lag_bound=2``, given first)
     - ``FAIL: restarted ring shown empty``
   * - ``trace_stop_held_early_wrong``
     - the host stop 5 µs after the hold (``+held_stop_us=5``, given first)
     - ``FAIL: host stop 10 to 40 us after the hold (5000.0 ns)``
   * - ``trace_restart_held_rings_wrong``
     - the first ring read from a file that does not exist (``+rings=``, given first)
     - ``FAIL: cannot open`` and the file's name

The two ``loss_order`` tests pull every cable within about 1 µs in random traffic and
check where each loss record lands in the ring. ``model/gen_traffic.py loss_order
loss_order_b`` draws 40 random bursts a port between cycles 0x1078 and 0x135c, keeps
every event kind with budgets of 8 sixteenths a port, and pulls the four cables for 61
cycles each, starting between 0x112c and 0x1135. Port 0 is pulled once more at another
port's resume point (port 3's at 0x1172 in ``loss_order``, port 1's at 0x116d in
``loss_order_b``). The runner holds the prototype there until that port has
resynchronized, so port 0's last good cycle is released several microseconds before
its ``rx_lost``, and the other ports' records of that cycle reach the merge long before
the loss is seen. The generator checks in the model's results that a higher port
stores a record of that cycle (port 1's R and port 2's W of 0x1171, port 3's R of
0x116c), so the loss record has records of its own cycle on both sides. With
``+order_checks`` the testbench reads the ring once more without the model. Each record
must sort after the one before it by cycle, then port, with a loss record after its
port's other records of the same cycle, and the ring must hold as many loss records as
the model (five).

On 36c0c7b, where a record could leave as soon as its own cycle was released, both
tests failed the full compare and the order check. Port 0's loss record of 0x1171 was
stored behind port 1's R and port 2's W of that cycle, and that of 0x116c behind port
3's R. The four losses of the first group were in place in the same runs. In three
earlier runs of 36c0c7b with the same pull cycles, other traffic seeds and a debug
print in the testbench (not kept), their last good cycles were released 3 to 13 core
cycles after ``rx_lost``, so the loss was open before the merge could take those
cycles. A pull inside a running record frame at 10 MHz therefore does not show the
fault in this testbench, and both tests rely on the held prototype. Every port loses
its link, so the bounds of ``+loss_checks``, which compare the lost ports with one that
keeps its link, are not checked.

Ranges 16 and 17 and the user test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests run with ``+hit_checks``. The testbench then records every hit that a
port core gives (``out_hit`` with the event's cycle, direction, ID, transaction
address and latency) and compares them as a set with the ``hit`` lines of the
expected results, printing each difference as ``missing`` (the model's hit that the
pod did not give) or ``extra``. Breakpoints, ``HITS``, the log, the trace and the
histories are compared as in every other test, so a hit is checked both inside the
pod and at the pins. The hit check reads RTL names and needs the build with
``POD_PROBES``.

After a settings cycle with ``COND_USER`` writes the testbench waits until the port's
``PORT_STATUS`` bit 6 reads 0 before it lets the prototype run. With ``+user_burst``
the ``COND_USER`` writes that follow each other in ``settings.txt`` are sent without
waiting for each answer, and the run checks that each reaches the settings bus fewer
than 136 core cycles (one walk) after the one before, so that every write after the
first restarts the walk of the one before.

The testbench works out the hold-off of every port in every core cycle from the
``COND_USER`` writes on the settings bus (``set_write``) and from ``rst_core``, by the
rules of the interface. Cycle 3 of a write is its bus cycle plus two, a walk holds its
port for 136 cycles, pending ports walk lowest first, a write to the walked port
restarts it, and the reset fill holds every port to cycle 40 after the release. With
``+holdoff_checks`` the run compares ``PORT_STATUS`` bit 6 of every port, as the
register bank takes it (the ``port_status`` input of ``port_readout``), with that
hold-off in every core cycle except the cycles of a core reset and its release cycle,
in which the status register is itself in reset.

A ``holdoff`` line in ``events.txt`` takes the port's ``COND_USER`` writes of its
settings cycle out of the pause. The testbench sends them ``+holdoff_delay_ns`` after
the port's transmitter starts the record frame of the line's cycle, and lines that
take the same settings cycle are sent together, back to back in the order of
``settings.txt``. A line's hold-off runs from cycle 3 of its port's first write to
the end of the held-off span that the rules give. An event is covered when it entered
the context pipeline at C0 five cycles before a hold-off cycle, because the match stage
is C5. Events are numbered per record in C0 order, leaving out records with no
handshake. The run fails unless the measured cycle, first event and count equal the
line, and for lines sent together unless each one's hold-off, read from ``PORT_STATUS``
bit 6, ends 136 cycles (``+holdoff_gap``) after the one before. For each line the run
also prints the line that the port's own walk alone would give. Note that a staged W
beat does not pass C0 in the pod, while the model counts its staging pass as an event,
so a holdoff line whose events include a staging pass cannot be measured this way.
``user_w_replay`` and ``user_two_ports`` have none.

``user_reset_mid_fill`` runs before the scenario starts. Port 0's eight ``COND_USER``
registers are written back to back with value ``0x7777`` and mask ``0xFFFF``, and
once that walk is over one more write goes out. The reference clock is stopped in the
core cycle in which that write appears on the settings bus, so PLL0's lock and the
core reset fall inside its walk (the run measures how far in). A read of
``COND_USER[0]`` sent during the reset is the first access after it and must return
zero. The scenario, ``range16_17``, then runs from the reset state, and its
conditions all have a zero user mask, so every hit that it expects needs the fill
that the end of the reset starts.

``user_reset_pass`` is the same run with ``+user_reset_pass``. From the release of
``rst_core`` the testbench forces port 0's C5 user field to ``0x1234`` and its
no-transaction flag to 0, which no link can deliver that early, and samples the user
test output (``user_pass``, C7) for match stages 2 to 55 and ``PORT_STATUS`` bit 6 of
every port in cycles 1 to 55. The stale tables reject ``0x1234`` in every condition, so
the output shows all eight conditions passing only once the reset fill has ended. The
run passes when match stages up to 40 give zero and every stage from 41 gives all ones,
and bit 6 reads 1 in cycles 1 to 40 and 0 from cycle 41. ``+reset_held`` moves the
expected last held cycle, which the twin uses.

.. list-table::
   :header-rows: 1
   :widths: 14 18 30 22 8 8

   * - Test
     - Scenario and options
     - What it shows
     - Pass criterion
     - Review row
     - Status
   * - ``range16_17``
     - ``range16_17``, ``+hit_checks``
     - reads and writes at the first and last beat of ranges 16 and 17 and one beat
       outside each, a burst entering range 16 on its third beat, conditions on range
       16, range 17, both with range 0 and every release 1 range, and port 0's trace
       kept by range 17 alone
     - full compare and every hit
     -
     - pass (run record User tests on the shared fill)
   * - ``user_match``
     - ``user_match``, ``+hit_checks``
     - user values under full and partial masks on writes and reads, a near miss in
       each nibble, a zero mask, and a user test joined with range 16 on one beat
     - full compare and every hit
     -
     - pass (run record User tests on the shared fill)
   * - ``user_wrong_last``
     - ``user_wrong_last``, ``+hit_checks``
     - early and missing RLAST and early WLAST on transactions that the user test
       accepts or rejects, and a B and an R with no transaction, which skip it
     - full compare and every hit
     - N5
     - pass (run record User tests on the shared fill)
   * - ``user_w_replay_write``
     - ``user_w_replay``, ``+hit_checks +holdoff_checks +skew0_ns=12 +holdoff_delay_ns=70
       +measured_holdoffs``
     - a ``COND_USER`` write that reaches port 0 while it replays 16 staged W beats
       of a write with ``AWUSER`` 0x0003, the hold-off covering the last of them
     - full compare and every hit against the model run again on the holdoff line
       read from ``PORT_STATUS`` bit 6, that span equal to the interface's hold-off
       from the settings bus and covering events of the scenario's record, and
       ``PORT_STATUS`` bit 6 equal to the hold-off in every core cycle
     - N1
     - pass (run record User tests: measured hold-off, walk ties and the first write
       after a core reset)
   * - ``user_writes_back_to_back``
     - ``user_writes_back_to_back``, ``+hit_checks +holdoff_checks +user_burst``
     - eight ``COND_USER`` writes of port 2 back to back between two phases of
       traffic, each condition firing on its old value before them and its new value
       after
     - full compare, every hit, each write within 135 core cycles of the one before,
       ``PORT_STATUS`` bit 6 in every core cycle
     - N2
     - pass (run record User tests on the shared fill)
   * - ``user_random``
     - ``user_random``, ``+hit_checks``
     - random traffic with user fields from a small set, random user values and
       masks, ranges 16 and 17 in conditions and trace range sets on every port
     - full compare and every hit
     -
     - pass (run record User tests on the shared fill)
   * - ``user_reset_mid_fill``
     - ``range16_17``, ``+hit_checks +holdoff_checks +user_reset_test``
     - a core reset inside a walk after the tables were filled with a stale value,
       and a register read as the first access after it
     - the reset inside the walk, the read returning zero, full compare, every hit,
       ``PORT_STATUS`` bit 6 in every core cycle
     - N2
     - pass (run record User tests on the shared fill)
   * - ``user_two_ports``
     - ``user_two_ports``, ``+hit_checks +holdoff_checks +measured_holdoffs``
     - ``COND_USER`` writes to ports 2 and 1 back to back while every port completes a
       transaction in every cycle; port 1 waits for port 2's walk
     - full compare and every hit against the model run again on both holdoff lines
       read from ``PORT_STATUS`` bit 6, port 1's hold-off ending 136 cycles after port
       2's, ``PORT_STATUS`` bit 6 in every core cycle
     - N2
     - pass (run record User tests: measured hold-off, walk ties and the first write
       after a core reset)
   * - ``user_reset_pass``
     - ``range16_17``, ``+hit_checks +holdoff_checks +user_reset_test +user_reset_pass``
     - after a core reset in mid-walk, a tracked transaction with user ``0x1234``
       forced into port 0's match stage in every cycle from the release
     - match stages up to 40 held off and every stage from 41 passing all eight
       conditions, ``PORT_STATUS`` bit 6 of every port falling in cycle 41
     - N2
     - pass (run record User tests on the shared fill)
   * - ``user_walk_tie``
     - ``user_match``, ``+hit_checks +holdoff_checks +user_walk_tie``
     - before the traffic, a stale write to port 1's ``COND_USER[0]`` with the engine
       idle, a write of port 0 behind it, and the scenario's value written again 137,
       135 and finally 136 cycles after the stale one on the settings bus (the last
       cycle of its walk), each distance tried until it lands
     - port 1 held without a gap to 137 cycles after the last write at 135 and 136,
       free for exactly one cycle at 137, port 0 walking after port 1's restart and
       before port 1's new walk, ``PORT_STATUS`` bit 6 in every core cycle, full
       compare and every hit with the scenario's value in the tables
     - N2
     - pass (run record User tests: measured hold-off, walk ties and the first write
       after a core reset)
   * - ``user_first_write``
     - ``user_match``, ``+hit_checks +holdoff_checks +user_first_write``
     - a core reset, with port 0's ``COND_USER[0]`` write queued during it as the
       first host command after it; the scenario's own write of that register is
       left out
     - the write reaching the engine after the reset fill, its read-back, and full
       compare and every hit, port 0's condition 0 firing on the matching user value
       and rejecting the others
     -
     - pass (run record User tests: measured hold-off, walk ties and the first write
       after a core reset)

Each of these has a ``_wrong`` twin. ``tb/top/user_twins.py`` writes the twins'
expected results with the reference model from a copy of the scenario with one
setting or event changed, and prints the hit line on which each twin must fail. The
twins of the two tests with measured holdoff lines make that change to the events that
their run measured, and the testbench runs the script itself:

.. list-table::
   :header-rows: 1

   * - Twin
     - Change in the copy
     - Fails on
   * - ``range16_17_wrong``
     - range 16 based 8 bytes lower
     - the beat just below range 16 expected to hit condition 0
   * - ``user_match_wrong``
     - condition 1's mask ignoring nibble 2 as well
     - a read one nibble off expected to hit
   * - ``user_wrong_last_wrong``
     - condition 0's user mask zero, as if a wrong last flag skipped the user test
     - an early RLAST of a rejected master expected to hit
   * - ``user_w_replay_write_wrong``
     - the measured holdoff line left out, so the write applies before the replay
       record
     - condition 1 expected on the replayed write, whose range 16 beat the copy
       tests with the new value
   * - ``user_writes_back_to_back_wrong``
     - the last of the eight writes left out
     - condition 7 expected on its old value
   * - ``user_random_wrong``
     - port 0 condition 0's user mask zero
     - a write that the mask rejects expected to hit
   * - ``user_reset_mid_fill_wrong``
     - ``+user_after_reset=ffff7777``
     - the stale value expected from the first access after the reset
   * - ``user_two_ports_wrong``
     - port 1's measured holdoff line as its own walk alone would give it (46 events,
       not 87, in the run recorded)
     - an event of port 1 after that walk expected to hit condition 0 (the run
       matches only ``missing  hit port 1 condition 0``, since the event moves with
       the hold-off)
   * - ``user_reset_pass_wrong``
     - ``+reset_held=16``, the reset fill of the per-port design
     - match stage 17 expected to pass user ``0x1234``
   * - ``user_walk_tie_wrong``
     - port 1's ``COND_USER[0]`` left on the stale value, as if the write in the last
       cycle of the walk had been lost
     - a read of port 1 that the scenario's value accepts, expected not to hit
   * - ``user_first_write_wrong``
     - port 0's ``COND_USER[0]`` zero, as if the reset fill had cleared the first
       write after the reset
     - a write of port 0 that the written value rejects, expected to hit

The acceptance traffic carries conditions 4 to 7 on every port on top of its release 1
settings (``tests/cases/acceptance_user/settings.txt``): range 16 with user nibble 0
equal to 5, reads in range 16 or 17, user nibble 3 equal to A in any range, and writes
in range 0 or 17 with user nibble 1 equal to 3. ``tb/top/acceptance_user.py`` builds
the acceptance scenarios with them, checks that each added condition fires at least
three times and that one of them fires on every port, and writes the scenario and
the model's results. ``acceptance`` and ``acceptance-long`` run with ``+hit_checks``.
The added conditions are not step sources and the trace settings are unchanged, so
the breakpoints, the log and the trace are those of the release 1 acceptance traffic
and only the hits and ``HITS`` grow.

Port core bench
---------------

``tb/unit/portb/tb_port_core.sv`` drives ``port_core`` alone from a record FIFO
model and compares every event, log entry and counter with the reference model.
``make_case.py`` turns one port of a scenario into FIFO entries and expectations, so
every traffic scenario runs at each of the four ports, and the directed cases of
``tests/cases/portb`` at port 0.

Since release 2 the port's user tables are written by the fill engine beside the
register bank, so the bench drives the table write port and the hold as that engine
does. The ``COND_USER`` writes of a settings cycle become one walk of the port's eight
user words, made once the port is quiet. It holds off no event, which is what the
model assumes for a write that no holdoff line takes. The writes that a holdoff line
takes become a walk that starts as the line's first event reaches C4, so the hold at
the match stage begins with that event, and the record after the line's last event
waits until the walk has ended. A walk holds the port for 136 cycles and sends the four
words of entry ``k`` in its cycle ``9 + 8k``, the engine's cycles in Matchers, release
2 design, Fill and hold-off. If the line's last event has not reached C4 by the end
of the walk, the walk restarts, as a ``COND_USER`` write to the walking port restarts
the engine. Every word is worked from the user test, ``((v ^ value) & mask) != 0`` for
each condition and nibble, and written as reject bits, the form the tables hold.
After reset the bench sends the all-pass word to every entry under a 39-cycle hold, as
the reset walk does, and starts the traffic only then. At C5 it checks against
``user_holding`` that every event of a holdoff line is held off and that no other
event the model counts is.

.. list-table:: ``make -C tb/unit/portb all`` on commit 0577c06
   :header-rows: 1

   * - Part
     - Runs
     - Result
   * - ``verilator``
     - 179 cases: 42 scenarios at four ports and 11 directed cases
     - all pass, ``acceptance`` and the seven user scenarios included
   * - ``gaps``
     - 8 cases with 40 % of the FIFO cycles held back, and ``user_two_ports_p1`` with 80 %
     - all pass; the 80 % run restarts its walk twice and holds off the line's 87 events
   * - ``icarus``
     - 20 cases, ``user_match_p0``, ``user_w_replay_p0`` and ``user_two_ports_p1`` among them
     - all pass
   * - ``tables``
     - one table word written wrong on ``user_match_p0``, ``acceptance_p0`` and
       ``user_random_p0``; the hold-off started one event late and one early on
       ``user_w_replay_p0`` and ``user_two_ports_p2``
     - every twin fails: on 1, 3 and 5 events that lose a hit, and on the hold-off
       check's own message at the line's first event or the one before it
   * - ``wrong``, ``mutants``, ``rules``, ``queue``
     - the edited expectation, the four pipeline copies without a forwarding path, the
       W beat rules and their twins, the queue and its copy
     - as before, each copy and twin fails

From an empty build folder with ``-j3`` the whole target took 2 min 1 s on commit
91d1b1d and 3 min 9 s on 0577c06, the second with the machine's load average at 24 on
15 cores. As part ``portb-unit`` of ``make test``, run alone with three jobs, it took
137 s on 91d1b1d. That is under four minutes, so the full bench runs in CI rather than
a subset.

Directed unit tests
-------------------

Some rules are checked at the unit that implements them, because the pins cannot
reach them exactly. Each test also runs on a copy of the RTL with a planted fault, or
with a twin whose expectation is edited, and its target fails unless the test passes
on the RTL and the copy or twin fails on the rule's own message. Copies are made at
run time under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 24 22 10

   * - Test and target
     - What it shows
     - Planted fault or twin
     - Result
     - Review row
   * - ``order``, ``tb/unit/link/run.sh``
     - after each rise of ``rx_resync`` the balance frame first, then each of the
       512 pairs once, then nothing
     - the forwarded-pair test left out
     - pass, 512 pairs in 98.8 µs; copy fails on a pair forwarded twice
     - R1, S1
   * - ``lock``, same
     - no lock on runs of three good frames, lock on a run of four
     - lock after three frames
     - pass; copy locked 9 times on runs of three
     - R3
   * - ``slip``, same
     - a slip asked after exactly 16 words without a sync byte
     - slip after 15 words
     - pass, 110 requests at the count; copy asks after 15
     - R3
   * - ``tb_seq_bound``, ``make -C tb/unit/seq verilator icarus planted``
     - summary queues held at their bound of 11 with a silent port, and the stop time
       of a hit at the bound
     - deadline of 80 cycles (bound 12), queues of 8, a queue that loses its eleventh
       entry without counting it, a decision loop that waits one cycle after a pop
       where the lagging queue heads need two, and one that waits only the second
     - pass, fill 11, 1,396.7 ns at the pin before the pad; all five copies fail
     - R6, R2
   * - ``tb_seq_restart``, same
     - a run from reset and two restarts of the whole prototype, every port gone for
       a flush walk and back with a count below the last released cycle: every queued
       cycle released once and in order, ``late_count``, ``deadline_count`` and
       ``drop_count`` unchanged, ``released_cycle`` at the old cycle until the first
       release after the restart, and a two-step breakpoint at its cycle with its log
       entry
     - ``released_valid`` kept set once every port has gone and the queues are empty
     - pass, 53 checks; the copy counts 134 summaries late after the first restart
     - none
   * - ``tb_history_restart``, ``make -C tb/unit/history restart planted``
     - four histories and the capture unit through a restart of the whole prototype:
       every port lost at 0x3AB2BAFEF7 with events still waiting for their commit,
       the released cycle forgotten and the count back at 0x1BA7. Every frozen ring
       holds exactly the old events, the loss entry and the restarted events up to the
       capture end 0x1D16, with no overflow; also with two ports lost a few cycles
       earlier, so one history is empty when the sequencer forgets; a capture waiting
       for its end at the forgetting ends at the last released cycle without the loss
       entries, and a release of the stop latch while forgotten takes only restarted
       events; a breakpoint on the first restarted cycle with ``POST_COUNT`` 0 while
       the ports run ahead of its release; two restarts in a row
     - a history that ignores ``commit_forgotten``; one whose new count commits
       before its first release; a capture that ignores ``released_forgotten``; one
       that passes the flag on in the cycle the capture ends
     - pass, five cases in Icarus and Verilator; the copies fail on 504 pending
       buffer overflows on port 0, 279 ring entries against 248, a capture that never
       ends, and a first capture of 276 entries against 275
     - none
   * - ``tb_merge_count``, ``make -C tb/unit/trace merge-count``
     - four trace filters and the merge through the same restart: the old count in
       order of cycle, port and event, the four loss records behind their ports'
       records of 0x3AB2BAFEF7, then the new count up to a capture end in it; every
       old record out and no new one before the new count's first release; the same
       with the crossing stalled until after that release and a forgetting of 7 core
       cycles; a restart command while forgotten with 92 old records queued, and with
       13 new records queued as well; a release of the stop latch while forgotten and
       after the first release; port 3 live, held out and without a loss; a capture
       end at the forgetting, which keeps the loss records out; two restarts in a row
     - the merge without counts (``FAIL whole: 218 of the 225 records``); the count
       tag narrowed to two bits in the package (``FAIL twice_backlog: 132 items
       written, expected 545``); the restart floor's tag taken as ``count_now``
       (``FAIL restart, after the restart marker: item 0 is the stop marker``); the
       capture end's tag taken as ``count_now`` (``FAIL ended: item 219 is the loss
       record of port 0``); a loss record written with the tag of its write
       (``late_drain``, below); twin: the capture end at the forgetting reaching the
       merge 24 core cycles late
     - pass, ten cases in Verilator and 76 Icarus runs over the merge's sampling
       phases; each copy and the twin fail on their own whole line
     - none
   * - ``twice_backlog``, in ``make -C tb/unit/trace merge-count``, also alone as
       ``merge-count-twice-backlog``
     - two restarts in a row with the crossing stalled from before the first losses
       until after the first release of the third count, so records of all three
       counts wait in the port FIFOs together, each count before the next
     - the two-bit tag above
     - pass at phases 0, 4, 8 and 12 and in Verilator; fails on eae2234, the merge of
       one-bit tags, at every phase, for example ``FAIL twice_backlog: item 132 is the
       stop marker, expected the record of port 1, cycle 3ab2bafede``
     - none
   * - ``late_drain``, in ``make -C tb/unit/trace merge-count``
     - port 3 held out of the sequencer loses its link with the others and drains in
       60 core cycles against their 8, so the sequencer forgets and the merge opens the
       new count 49 core cycles before port 3's loss record is written; that record
       must still end the old count
     - the filter writing a loss record with ``count_here`` in place of the tag of its
       loss, ``FAIL late_drain: item 224 is the record of port 0, cycle 0000001ba7,
       address 0000000054, expected the loss record of port 3, cycle 3ab2bafef7``
     - pass at phases 0, 4, 8 and 12 and in Verilator. It also passes on eae2234,
       whose merge kept a lost port in the old count until its loss record had left,
       so it guards the filter's tag and not the fault that eae2234 had
     - none
   * - ``w_placeholder``, ``w_after_b``, ``wrap_lengths``,
       ``make -C tb/unit/portb rules``
     - W beat fields of the three settled rules, in the port core and in the model
     - twin with the dropped flag of the first rule beat flipped
     - see below
     - W1, W2, W3
   * - answer times, ``tb/unit/host/run.sh``
     - every register read other than a port word answered 5 core cycles after the
       parser's request and every write other than ``FLASH_DATA`` in 4 (Interface,
       Response timing), with exactly one answer to each request
     - twin with ``+read_answer=4``, the read time of release 2.0
     - pass, 352 reads and 624 writes timed, 89 port words and flash transfers
       answered once each; the twin fails on read timing alone
     - none

The link tests ran in Icarus on commit a9080f7: ``order`` 19.8 s, ``lock`` 5.0 s,
``slip`` 2.4 s, and the whole of ``run.sh`` took 5 minutes from an empty build folder
on a loaded machine, Verilator builds included, of which the rule tests and their
three copies take about 45 seconds. ``tb_seq_bound`` runs 9 µs of simulated time, well under a second in either
simulator, and the three planted copies take 2 seconds together in Icarus. The port
core rule target takes 12 seconds with its Verilator build.

**Restart of the whole prototype.** Sequencer and stop, Release rule, says that the
sequencer forgets its last released cycle once no port is live and admitted and nothing
waits in it. ``tb_seq_restart`` drives the sequencer's ports directly. Each port sends
one record every 8 core cycles, and port 0 runs 22 core cycles behind the others, so its
hit for step 1 at offset 9 arrives after port 3's hit at offset 10 that completes step
0 and counts only if the cycles are taken in order. The bench runs cycles 5000 to 5039
from reset, then lowers every ``port_live`` (and ``port_synced`` for a flush walk of
512 cycles) and brings the ports back at cycle 0, and then does the same again at cycle
38, one below the last released cycle. Each run releases its cycles in order from the
one after the admission record and breaks at offset 25, with nothing counted late, at
the deadline or dropped, and ``released_cycle`` does not move while the ports are gone.
On the copy with ``released_valid`` kept set, 134 summaries after the first restart
are counted late and 21 dropped, no cycle is released and the breakpoint is lost. The
bench takes 1.2 s in Icarus and 13 s in Verilator with its build, and the copy 1.4 s
(``make -C tb/unit/seq all`` on ce63f6f with the bench added). It drives no trigger
edge, so the part of the rule that waits for the trigger queue to empty is not reached
here, and every port lowers ``port_live`` only after its queue has emptied.

**Histories and trace after a restart of the whole prototype.** ``tb_history_restart``
and ``tb_merge_count`` check the rules of History, latency and trace, section Capture
end, and the Interface, sections History and Trace, for a prototype restarted as a
whole. Each bench has its own stand-in for the sequencer: a cycle is released once
every live port has delivered it a set number of core cycles ago, and the released cycle is
forgotten once no port is live and no delivered cycle waits, with
``released_forgotten`` high until the first release of the new count, as the sequencer
gives it. The history bench stages the commit bound, ``commit_forgotten`` and the
freeze through three registers to the four histories, reads every ring through the
host port and compares it with the events it sent. The merge bench drives four
``trace_filter`` instances from port core streams and compares everything the merge
sends, markers included. Its stand-in raises the capture end six core cycles after the
release of the end cycle, except in ``ended``, where the end comes one core cycle after
``released_forgotten`` as the capture unit raises it. Neither bench models admission,
deadlines or trigger edges, and the restart is not run at the top level here.

The merge's usable cycle becomes the end of the old count 17 to 32 core cycles after
``released_forgotten`` rises. A capture end at the forgetting must reach the merge
before then, or a loss record of the end cycle leaves ahead of it (223 items against 222
in the twin). At the top level the end comes one core cycle after the flag. On the merge
of one-bit tags the end was handled at every phase when it came 16 core cycles late, and
was missed at phases 3 and 4 from 17 and at every phase from 24. On the merge of 16-bit
tags a probe at phases 0, 3, 4 and 8 passed with the end 16 and 17 core cycles late and
failed at phases 3 and 4 with 20, and the twin at 24 fails. ``live`` starts port 3's
new count 40 core cycles after the first release. On commit 2dfbfc9, with the machine at
a load of about 14, ``make -C tb/unit/history restart planted`` took 1 min 40 s from an empty
build folder and ``make -C tb/unit/trace merge-count`` 1 min 25 s, both run alone. On
0d117e7, at a load of about 12, ``make -C tb/unit/trace all -j4`` took 5 min 40 s from an
empty build folder, ``merge-count`` alone 2 min 2 s with its Verilator build in place,
and the four backlog targets 12 s.

**Queue bound and stop time.** The bound of the Sequencer design notes, section
Queues and release, assumes that a summary waits in its queue from its stamp until it
is released, at most 76 core cycles later, while its port delivers one record every
7.2 core cycles. ``tb_seq_bound`` drives exactly that premise through the hit
collectors of ports 0 to 2, one record every 7, 7, 7, 7 and 8 cycles, each stamped
with the cycle in which its summary enters the queue. Port 3 is live and silent, so
every cycle is released at its deadline. All three queues reach 11 and no more, no
summary is dropped, and every summary is released once, in cycle order. A real
summary reaches its queue at least about 25 cycles after its stamp, so real fills
stay lower (8 at most in the top-level runs).

The hit is in the summary that fills port 0's queue to 11. Its stop time at the pin
is the time ahead of the stamp, as the first three lines of Budgets, Stop latency give
it, plus the time ``T`` from the start of the stamp cycle to ``clk_stop`` at the stop
latch's output register, plus the output pad:

``250 ns (transmitter, assumed) + 60 ns (cable, pins, gearing) + 60 ns (CRC, FIFO
write, pointer synchronization) + T + pad``

The test measured ``T`` = 77 core cycles = 1,026.7 ns (72 cycles of deadline, then
the release decision, the two step stages and the latch), so 370 + 1,026.7 = 1,396.7 ns
before the pad. The test requires this to stay within the 1,430 ns that the budget
gives a release at the deadline, whose last line of 100 ns also holds the pad, and so
under the 1,500 ns of the requirement. That leaves 33 ns for the pad and the route to
ball B9 inside the budget, and 103 ns against the requirement. No run measures the
pad delay.

**W beat rules.** ``gen_directed.py`` writes the three cases and, for each, a
``beats.txt`` with the fields that every W and R beat of the case must carry by the
rules (ID, ``out_addr``, ``out_txn_addr``, ``out_dropped``), computed from the
specification rather than from the model. ``tb_port_core`` checks the port core
against it with ``+beats=``, ``check_beats.py`` checks the model's events against it,
and the usual comparison of the port core with the model runs as well. A placeholder
needs an ID that is still unsynchronized after the resume point, so ``make_case.py``
now honours the scenario's ``sync`` lines and sends such a pair's count entry just
before the record of its cycle. In the run on commit c8d597b:

.. list-table::
   :header-rows: 1

   * - Case
     - Port core against the rule
     - Model against the rule
     - Port core against the model
     - Twins
   * - ``w_placeholder``
     - pass, 12 beats, 7 under the rule
     - fail, all 7 rule beats carry the burst address
     - fail, the same 7 events
     - both fail on the edited beat
   * - ``w_after_b``
     - fail, all 6 leftover beats carry the pool entry's ID and addresses
     - fail, all 6 carry the write's own ID and burst address
     - fail, 3 events where a later write owns the slot
     - both fail on the edited beat
   * - ``wrap_lengths``
     - fail, 20 of 555 rule beats: the wrapped beats of 32 to 256-beat WRAP writes and
       a 32-beat WRAP read, and beats past the end of a one-beat WRAP read
     - pass
     - fail, the same 20 events
     - both fail on the edited beat

The two new traffic scenarios also run at the port core, four ports each, under
``make -C tb/unit/portb verilator``: ``b_before_data_p0`` fails on 3 events where
the leftover beats of write 0xc8 leave with the ID 0xc9 and the addresses of the write
that took the slot, and ``wrap_rebuild_p0`` fails on 25 events of the 32-beat write.
With the three rule cases above, 5 of the target's 91 cases fail and 86 pass. All
five pass on commit 0577c06 (Port core bench).

The three ``*_reset_first`` tests and their ``_wrong`` runs were added later and were
run with ``make -C tb/top reset-tests`` on commit 9875d06 (Resets of one domain
alone).

Resets of one domain alone
--------------------------

Clocks and resets states what a reset of each clock domain alone does, and that no
side of a crossing accepts a transfer while the other side is in reset. These tests
reset one domain while the prototype runs and watch every crossing from inside the
RTL build. ``tb/top/crossing_watch.sv`` watches one side of a crossing and
``tb/top/reset_tests.svh`` places it and runs the tests, so both need
``POD_PROBES``. Without the probes a reset test fails at once.

A watched side counts every transfer it takes while either of its two resets is
asserted, and checks that a transfer offered in the first cycle in which the side is
live again is taken in that cycle. The watched sides are:

* both sides of the command, response, trace and readout FIFOs;
* both sides of the four record FIFOs, where the core side is judged against its own
  reset only, because it drains the records already received while the link is in
  reset;
* the USB data pins in both directions (a byte moves at an edge with ``RD#`` and
  ``RXF#``, or ``WR#`` and ``TXE#``, low) against the bridge's port reset;
* the SDRAM command pins against ``rst_sdram_n``.

Judging starts at time 0, so the release of every reset at power-up is judged too.
This holds in the two-state run because the reset synchronizers and copies start
asserted (Clocks and resets, Start values), so each watched side is in reset from
time 0 and not only from its clock's first edge. The four-state run covers the
power-up as well.

.. list-table::
   :header-rows: 1

   * - Test
     - Domain, and how it is reset
     - First access after the reset
     - Passes when
   * - ``core_reset_first``
     - ``clk_core``: the reference oscillator stops, PLL0 drops lock, and the core
       and SDRAM domains and every link go into reset
     - a read of ``SETTLE`` is put into the FT232H in the cycle the bridge's port
       reset ends, so ``RXF#`` falls in the first cycle after it
     - the first byte is taken within 8 USB cycles (the I/O registers, and ``OE#``
       a clock ahead of ``RD#``); the read runs within 8 core cycles of the end of
       the mirror walk and returns ``SETTLE``'s reset value, 4,096, although the
       scenario wrote 32; PLL0 and every link lock again and every port counts records
       again; nothing is taken in reset
   * - ``usb_reset_first``
     - ``clk_usb``: CLKOUT stops for 5 µs, PLL1 drops lock
     - an ``ID`` read put into the FT232H in the cycle the port reset ends
     - the first byte within 8 USB cycles, ``ID`` returned, nothing taken in reset,
       and the whole scenario still matches the model
   * - ``link_reset_first``
     - each ``sclk_N`` twice: a cable pull of 60 cycles, which stops the link clock,
       and a bit error, after which the manager holds the link in reset with its
       clock running
     - the first record frame that passes its checks under lock after each release
     - that frame is committed to the record FIFO, the link reset is released once
       at power-up and once after each event, nothing is taken in reset, and the whole
       scenario matches the model, including each resume point and the breakpoint 80
       cycles after each event
   * - ``sdram-reset`` in ``tb/unit/trace``
     - ``clk_sdram`` alone, for 10 µs, 40 µs into the flood of the ``oversubscribed``
       case; the clock keeps running
     - the record the merge holds while the trace FIFO is in reset
     - nothing is taken by the trace FIFO in reset; the held record is the next of the
       model's stream and is taken in the first cycle the FIFO's write side is live;
       the ring after the reset equals what the FIFO took after it; each port's
       records follow the model with every run lost to a full port FIFO replaced by
       one overflow gap record that counts it, and ``TRACE_OVERFLOWS`` agrees
   * - ``sdram-reset`` third run
     - ``clk_sdram`` alone, for 10 µs, 100 µs into the SDRAM's power-up wait
       (``+init_reset``, ``filters`` case)
     - the power-up wait, which must start again at the release
     - no SDRAM model violation (CKE high throughout), the SDRAM initialized at least
       200 µs after the release, and the whole ring equal to the model

A reset of ``clk_sdram`` alone cannot be caused from the pins, because PLL0 also
resets the core, so it is tested on ``trace_top`` alone. The third run passed on
commit 3987ec6 with the SDRAM initialized 200,585 ns after the release; built with the
controller's old CKE reset it fails on ``power-up wait: CKE 0 before initialization
completed``. The top-level reset tests stop the reference clock only after the SDRAM
has initialized, and each such stop leaves one refresh gap that the testbench notes
and does not count (Known issues, Unchecked or assumed). The ``link_resets``
scenario is written by ``model/gen_traffic.py link_resets`` (seed 30).

Each test has a run that must fail on the line named in the makefile:

.. list-table::
   :header-rows: 1

   * - Run
     - Wrong expectation
     - Fails on
   * - ``core_reset_first_wrong``
     - ``SETTLE`` keeps the scenario's value through the core reset
     - the ``SETTLE`` read after the core reset
   * - ``usb_reset_first_wrong``
     - every reset lasts 300 ns longer than it does (``+reset_hold_ns=300``)
     - transfers taken in reset, the bytes of the first command among them
   * - ``link_reset_first_wrong``
     - every reset lasts 20 µs longer (``+reset_hold_ns=20000``)
     - transfers taken in reset, the record FIFO commits after each relock among them
   * - ``sdram-reset``, second run
     - the record held by the merge is lost in the reset
     - the first record after the reset

.. list-table:: Results on commit 9875d06, ``make -C tb/top reset-tests`` (Verilator, seed 1, three at a time, 1 min 22 s for the six runs) and ``make -C tb/unit/trace sdram-reset`` (2.6 s)
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``core_reset_first``
     - pass, 25 checks
     - first byte taken in USB cycle 5 after the port reset ends; the mirror walk ends
       13.6 µs later and the read runs 53.3 ns (4 core cycles) after it; ``SETTLE``
       reads 4,096; all links lock again
   * - ``usb_reset_first``
     - pass, 76 checks
     - first byte taken in USB cycle 5; both breakpoints match, worst stop 576.4 ns
   * - ``link_reset_first``
     - pass, 125 checks
     - every link reset released 3 times; all 8 breakpoints match, worst stop
       594.2 ns. The first record frame after each release is taken 102 to 104 µs
       later, because the runner holds the prototype until the port has
       resynchronized, and it is taken at once when it comes
   * - ``sdram-reset``
     - pass
     - 700 records taken before the reset; the held record taken in the first live
       cycle, 35.2 ns after the release; 2,240 records after it, of which 40, 40, 41
       and 46 were lost to full port FIFOs, each run counted by one overflow gap and
       by ``TRACE_OVERFLOWS``
   * - the four wrong expectations
     - each fails on its line
     - ``SETTLE`` read ``00001000``; 9 transfers within 300 ns of a release; 1,221
       within 20 µs, 222 of them on each record FIFO's link side; the first record
       after the SDRAM reset

No watched side took a transfer in reset in a passing run. At the top level none was
offered a transfer in its first live cycle (see Misses and open points). The SDRAM
model reports 27,916 timing errors while the trace unit's controller is in reset and
initializing, which Known issues lists; it reports none outside that window.

Stated rates
------------

``make -C tb/top rates`` runs all four ports at 10 MHz with every channel
handshaking every cycle for 10,400 cycles, and fails if any figure below is missed.
It is not part of CI. The scenario is written by ``model/gen_traffic.py rates``
(seed 29) into ``build/tb/cases`` because it is 5.7 MB. Every trace filter keeps every
event and each port's budget is 8 sixteenths, so the budgets sum to 2 records a
cycle, the specification's limit. The two breakpoints come after the busy stretch, so
the trace of the whole stretch is one capture. The traffic starts once
``TRACE_STATUS`` shows the SDRAM initialized.

``rates`` checks that no port counts a tracking overflow, that every breakpoint
matches the model (the full compare), that the records written at the SDRAM pins are
exactly the model's trace of the first capture, in order, that no port FIFO
overflows, and that the SDRAM stores at least 20 million records a second. The
stored rate is measured per port between its second and its last gap record. A gap
record is stored in the cycle whose refill brings the bucket back to the resume
level, so at both ends the bucket holds the same count, and the records stored in
between are exactly what the budget allowed. The figure therefore cannot exceed 2
records a cycle, and any record lost on the way to the pins lowers it. The same
figure with one stored record taken out must fail, and does.

``rates_capacity`` runs the same traffic with every budget at 32 sixteenths, 8
records a cycle in all, which is beyond the specification's sum, so the SDRAM is the
limit. It counts the WRITE commands at the pins between cycles 1,000 and 9,000 after
the first, checks that a record waited for the controller in every SDRAM cycle of
that window, and that the rate is at least 70 % of the raw 31.25 million records a
second (one record takes 4 of the 125 million data cycles). The same window with
every third write left out must fail, and does. Breakpoints are compared with the
model in this run too.

.. list-table:: Results on commit 9875d06, ``make -C tb/top rates`` (Verilator, seed 1, both runs side by side, 57 s; the scenario takes 24 s to write the first time)
   :header-rows: 1

   * - Figure
     - ``rates``
     - ``rates_capacity``
   * - budgets
     - 8 sixteenths on each port
     - 32 sixteenths on each port
   * - tracking overflows
     - none on any port
     - none on any port
   * - breakpoints
     - 2 of 2 match, worst stop 623.2 ns
     - 2 of 2 match, worst stop 615.5 ns
   * - trace at the SDRAM pins
     - 20,304 of 20,304 records equal the model's
     - not compared (the open budgets overflow the port FIFOs)
   * - stored rate between gap records
     - 20.000 million records a second (0.5000 a cycle on each port over 10,010
       cycles)
     -
   * - SDRAM writes from cycle 1,000 to 9,000 (800 µs)
     - 16,020: 20.025 million a second, 64.1 % of the raw rate
     - 24,609: 30.761 million a second, 98.4 % of the raw rate
   * - SDRAM cycles in that window with no record waiting
     -
     - 0
   * - planted copy
     - one record removed: 19.999 million, fails
     - every third write removed: 65.6 %, fails

With the specification's budgets the SDRAM stores every record they pass, 20.0
million a second, and that figure is set by the budgets. Its efficiency as the trace
design notes define it, records stored per second over the raw 31.25 million while it
always has a record waiting, is 98.4 %, against the 70 % that the requirements
assume. Each run takes about 57 s of wall time for its 10,500 prototype cycles.

Acceptance at full length
~~~~~~~~~~~~~~~~~~~~~~~~~

``make -C tb/top acceptance-long SEEDS="1 2 3 4 5"`` writes ``acceptance_long`` for
each seed into ``build/tb/cases`` and runs it with ``+stop_hold=4``, four at a time.
Each run is the full compare of ``acceptance`` over 10,401 cycles: three breakpoints,
the whole trace ring of the first capture, all four wrapped histories, the counters,
the latency statistics and the histograms. It is not part of CI.

.. list-table:: ``make -C tb/top JOBS=4 acceptance-long SEEDS="1 2 3 4 5"`` on commit 26f79ae (9 min 5 s)
   :header-rows: 1

   * - Seed
     - Result
     - Trace records compared
     - Worst stop (ns)
   * - 1
     - pass, 129 checks
     - 6,431
     - 591.4
   * - 2
     - pass, 129 checks
     - 6,587
     - 580.7
   * - 3
     - pass, 129 checks
     - 6,430
     - 591.4
   * - 4
     - pass, 129 checks
     - 6,591
     - 580.7
   * - 5
     - pass, 129 checks
     - 6,550
     - 580.7

Wrong expectations
~~~~~~~~~~~~~~~~~~

The readout tests have twins that run the same scenario and options against a copy
of the expected results with one value changed. ``model/wrong_expectations.py``
writes the copies into ``tests/cases/tb_negative`` and prints the line each twin
must fail on.

.. list-table::
   :header-rows: 1

   * - Twin
     - Changed value
     - Must fail on
   * - ``history_ring_wrong``
     - port 3's newest history entry without its end-of-cycle flag
     - ``differs  port 3 history entry 7ff``
   * - ``history_post_max_wrong``
     - capture end one cycle after the prototype stopped
     - ``FAIL: CAPTURE_END 00000012bb, expected 00000012bc``
   * - ``history_lag_wrong``
     - port 2's newest history entry one cycle later
     - ``differs  port 2 history entry 7ff``
   * - ``stop_1mhz_wrong``
     - capture end at ``c + 8``, as if the prototype had not stopped
     - ``FAIL: CAPTURE_END 00000010c8, expected 00000010d0``
   * - ``latency_mix_wrong``
     - one more write completion in port 2's bin 511
     - ``differs  port 2 write histogram bin 1ff: expected 12, read 11``
   * - ``trace_mix_wrong``
     - one more dropped record in port 1's first gap record
     - ``differs  trace record 000008``
   * - ``trace_skew_wrong`` (options of ``trace_skew_c``)
     - port 2's first gap record starting a cycle earlier
     - ``differs  trace record 000062``
   * - ``trace_overload_wrong``
     - one dropped record fewer in port 1's first gap record
     - ``differs  trace record 000066``
   * - ``pull_capture_wrong``
     - port 1's loss record giving a CRC error instead of a stopped clock
     - ``differs  trace record 000223``
   * - ``loss_budget_wrong``
     - port 1's loss record after the record that follows it
     - ``differs  trace record 00020f``
   * - ``loss_two_ports_wrong``
     - the loss records of ports 1 and 2 in each other's place
     - ``differs  trace record 00020a``
   * - ``loss_twice_wrong``
     - port 1's second loss record after the record that follows it
     - ``differs  trace record 000297``
   * - ``loss_drained_end_wrong``
     - the capture end one cycle after the breakpoint, in the drained record
     - ``FAIL: CAPTURE_END 000000112c, expected 000000112d``
   * - ``loss_drained_end_past_wrong``
     - the capture end one cycle before the breakpoint, so the check for stored
       records past it must fire
     - ``FAIL: no stored record past the capture end``
   * - ``loss_budget_fifo_wrong``, ``loss_two_ports_hold_wrong``,
       ``loss_twice_drain_wrong``
     - no expected file changed; a trace FIFO bound of 16, a hold bound of 2 and a
       loss record bound of 1 core cycle, which no run can meet
     - ``FAIL: port 0 trace FIFO peak``, ``FAIL: hold of 2 losses: merge waits``,
       ``FAIL: port 1 loss 1: loss record written``
   * - ``loss_order_wrong``
     - port 0's second loss record after port 1's record of the same cycle
     - ``differs  trace record 0001a4``
   * - ``loss_order_b_wrong``
     - port 0's second loss record after port 3's record of the same cycle, the order
       that 36c0c7b stored
     - ``differs  trace record 000168``
   * - ``loss_order_check_wrong``
     - no expected file changed; ``+order_swap=420`` exchanges ring records 0x1a4 and
       0x1a5 (port 0's second loss record and port 1's R) before the order check, which
       alone must fail
     - ``FAIL: trace order: 1 of 1291 records out of cycle and port order``
   * - ``acceptance_wrong``
     - the breakpoint on port 0's reused read ID one cycle later
     - ``missing  type 1 port 0 condition 0 read id 44 cycle 0000001658``
   * - ``acceptance_trace_wrong``
     - port 1's loss record naming the cycle before its last good cycle
     - ``differs  trace record 00025c``

Every twin failed on its line in the run above. The two ``acceptance`` twins were
added later and failed on their lines in ``make -C tb/top full`` on commit 26f79ae,
where 76 of the 77 runs passed and ``trigger_live`` failed as listed (run record
Release acceptance traffic).

The three ``loss_order`` twins failed on their lines in ``make -C tb/top
loss-order-tests`` on 9edbb4e, whose merge is that of 50fb36b, and both tests passed
there. On 36c0c7b ``loss_order_b_wrong`` passed the full compare, because its expected
order is the one that commit stored, and failed on the order check alone.

``disarm_wrong`` runs ``disarm`` against the results that the model predicts for the
same traffic without the ``DISARM`` write (``model/gen_traffic.py --twin disarm``), and
must fail on ``missing  type 1 port 0 condition 1 write id 32 cycle 0000001096``.
``trace_edges_wrong`` expects ones where ``trace_edges`` expects zeros
(``+edge_fill=1``) and must fail on ``FAIL: trace ring past the stored count: 8 of 8
words differ from 00000001``. Both failed on their lines in the coverage run of
``runs/coverage.md``, and their tests passed there.

Self-checks of the testbench
----------------------------

The models and the harness are checked against themselves with ``make -C tb/top
self-test``, which took 7.1 minutes with three jobs on a loaded machine, most of it
building the stand-in pod. The
figures below come from that run.

The loopback (``tb_link_loopback``) runs the four transmitters into four reference
receivers for 560 µs with bit errors, a cable pull mid-frame, FPGA resets, dead
lanes, withheld records, a pull while the prototype is stopped, a restarted count
and a 10 kHz prototype clock. It checks every record against its source, every
idle frame's counts against counts rebuilt from the received records, the
alternation of kinds and pairs, the loss reasons, lock after every loss, the frame
delay and the measured clock offset.

.. list-table:: Loopback, ``make -C tb/top loopback``
   :header-rows: 1

   * - Port
     - Records
     - Losses (CRC, cycle, framing, clock)
     - Longest lock (ns)
     - Longest frame delay (ns)
     - Measured offset (ppm)
   * - 0
     - 1,163
     - 0, 0, 1, 1
     - 384
     - 111
     - 86.7 (set 80 ± 20)
   * - 1
     - 1,149
     - 1, 0, 1, 1
     - 1,384
     - 141
     - −100.0 (set −100)
   * - 2
     - 1,119
     - 0, 1, 0, 1
     - 340
     - 161
     - 66.7 (set 50 ± 50)
   * - 3
     - 1,126
     - 0, 0, 0, 2
     - 302
     - 121
     - −30.0 (set −30)

The run ends ``51 passed, 0 failed``. With ``+unannounced_error`` (a bit error the
receiver is not told of) it fails on port 3's CRC loss count, and with
``+wrong_record`` (one record differing from its source) on port 2's payload check.

``oracle_pod`` stands in for the pod: it decodes the links with the reference
receiver, answers the host protocol over the FT232H pins, returns the scenario's
expected log, counters, capture end, trace, histories, latency statistics and
histograms, and raises ``clk_stop`` 800 ns after each expected breakpoint cycle has
arrived on every locked link. With 20 % USB stalls, ``reorder``, ``cable_pull``,
``link_events`` and ``trigger_hit`` passed against it (119, 126, 125 and 127 checks),
the edited expectation failed on exactly the moved breakpoint (``117 passed, 2
failed`` with the old and new entry named), and an edited history
(``tests/cases/tb_negative/reorder_history.txt``) failed on exactly the changed
entry (``118 passed, 1 failed``). The readout scenarios passed against it too, but
for ``stop_1mhz``, where its 800 ns stop lets a 1 MHz prototype run one cycle
further than the capture line says, and the testbench failed it on that line. This
checks the holds, the stop handling and the comparison, not the pod. The directed
tests were run against it only to see that their sequences complete, because it does
not model held-out ports, deadlines or resets. With ``+oracle_contention`` the stand-in pod lowers WR# and OE# together for half a
clock at 65 µs, and the run failed on that one violation (``71 passed, 1 failed`` on
commit 164d1ee).

The four-state run was checked the same way in Icarus: ``reorder`` with
``+four_state`` gave ``17 passed, 0 failed``, and with ``+oracle_unknown``, which
drives ``trig_out`` unknown for 1 µs, it failed on the unknown control outputs
(``16 passed, 1 failed``). Against the RTL, ``make -C tb/top four-state`` gave ``17
passed, 0 failed``.

Memory models
-------------

The trace unit testbench runs the SDRAM controller against
``tb/models/sdram_model.sv``, and the host unit testbench and ``tb_pod`` run the flash
master against ``tb/models/spi_flash_model.sv``. Each model prints every violation as a line such as
``SDRAM violation at 200676.000 ns: tRCD: ...`` (``FLASH violation`` for the flash),
counts it in its ``errors`` output, and prints a ``FAIL`` line from its final block when
the count is not zero. Under Icarus the final block also ends the run with a non-zero
exit status. Verilator runs the final block but still exits with 0, so a testbench that
uses a model must add the model's ``errors`` to its own result, as ``tb_trace``,
``tb_host`` and ``tb_pod`` do.

SDRAM model
~~~~~~~~~~~

The model is a 512-Mbit x32 SDR SDRAM with 4 banks of 8,192 rows of 512 columns. It
stores only the first ``2^ROWS_LOG2`` rows of each bank, which keeps the memory small in
simulation. A command is registered at a rising clock edge when CKE was high at the edge
before, and CKE low with no burst running is taken as power-down. The mode register may
select a CAS latency of 2 or 3, a burst of 1, 2, 4 or 8 in sequential or interleaved
order, and programmed or single-location write bursts. Any other value is a violation,
and so are the features the model does not have: full-page bursts, auto precharge,
BURST TERMINATE, self refresh and clock suspend.

For a READ at edge ``n`` with CAS latency CL, word ``i`` is meant to be sampled at edge
``n + CL + i``. The model drives it from tAC after the edge before that one until tOH
after it, both moved by the board round trip ``T_BOARD``, and the bus is X or high
impedance outside that window. DQM high masks a read word two edges later and a write
byte at once. A new READ or WRITE ends the burst before it, and a PRECHARGE of the bank
lets a read run on for CL − 1 more words. The model cannot see when the controller
samples, so a controller that samples at another latency reads X or the neighbouring
word and fails its own readback compare.

The model takes its figures from the SDRAM timing table in Trace design notes, SDRAM
controller, where each is marked with its source or as assumed, and adds these:

.. list-table:: Further SDRAM model figures
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - tCK and tAC at CAS latency 2
     - 10.0 ns, 6.5 ns
     - IS42S32160C data sheet, key timing parameters (-6)
   * - tRAS maximum
     - 100 µs
     - assumed
   * - longest gap between two refreshes
     - 7.8125 µs
     - the controller's schedule (rule ``tREFI``)

The IS42S32160C data sheet's AC table was not at hand. The -6 column of the AC table in
the AS4C32M16SB data sheet has the same values as the assumed figures, except tRAS
maximum, which it gives as 120 µs, and the model keeps the smaller 100 µs.

.. list-table:: SDRAM model rules
   :header-rows: 1

   * - Rule
     - Violation
   * - ``tCK``
     - a clock period under the minimum for the CAS latency in the mode register (CAS
       latency 3 before it is loaded)
   * - ``tIS``, ``tIH``
     - a command, address, DQM or write data input that changes inside the setup or
       hold time of an edge that registers it
   * - ``power-up wait``
     - a command other than NOP or COMMAND INHIBIT within the power-up wait after the
       first edge with CKE high, or CKE low again before the mode register is loaded
   * - ``init order``
     - a single-bank PRECHARGE or an AUTO REFRESH before the first PRECHARGE ALL, a LOAD
       MODE REGISTER before it or after fewer refreshes than the figure, an ACTIVE, READ
       or WRITE before the mode register is loaded
   * - ``mode register``
     - a value the model does not support, or a non-zero bank address
   * - ``tMRD``
     - any command within tMRD of LOAD MODE REGISTER
   * - ``bank state``
     - ACTIVE to an open bank, READ or WRITE to a closed bank, AUTO REFRESH or LOAD MODE
       REGISTER with a bank open
   * - ``tRCD``, ``tRP``, ``tRAS``, ``tRC``, ``tWR``, ``tRRD``
     - two commands closer than the figure; tRP also applies before AUTO REFRESH and
       LOAD MODE REGISTER, and tWR runs from the last write word of the bank
   * - ``tRFC``
     - any command within tRFC of AUTO REFRESH
   * - ``tRAS max``
     - a row open for longer than tRAS maximum
   * - ``tREF``
     - fewer than 8,192 refreshes in the 64 ms after any refresh
   * - ``tREFI``
     - a longer gap than the figure between two refreshes after initialization
   * - ``command``
     - unknown control inputs, or a feature the model does not have
   * - ``DQ contention``
     - write data at an edge while the model drives DQ
   * - ``write data``
     - an unknown write byte with its DQM low
   * - ``model size``
     - a READ or WRITE to a row the model does not store
   * - ``board delay``
     - tOH plus ``T_BOARD`` reaching the clock period, where the read window closes

The data sheet bounds only the average refresh interval, so ``tREFI`` is stricter than
the part. It holds the controller to its own schedule of one refresh every 7.68 µs, and
``T_REFI = 0`` turns it off. ``tREF`` counts the 8,192 refreshes from the first refresh,
the initialization refreshes included.

Flash model
~~~~~~~~~~~

The flash model is a 32-Mbit (4 MB) SPI NOR flash in mode 0 with single I/O, which
holds the image's bitstream (1.71 MB from ``ecppack`` in full run 28) with room to spare. It takes MOSI on rising SCK, drives MISO
7 ns after falling SCK (assumed), and leaves MISO at high impedance otherwise, so the
testbench supplies the board's pull-up. It reads as erased (0xFF) at the start.

.. list-table:: Flash commands
   :header-rows: 1

   * - Opcode
     - Command
     - Behaviour
   * - ``0x9F``
     - JEDEC ID
     - ``EF 40 16`` (manufacturer, memory type, capacity of 2^22 bytes), repeated
   * - ``0x03``
     - READ
     - 24-bit address, then the data from there on, wrapping at the end of the array
   * - ``0x05``
     - READ STATUS
     - the status byte, repeated and kept up to date: bit 0 busy, bit 1 write enable
       latch
   * - ``0x06``, ``0x04``
     - WRITE ENABLE, WRITE DISABLE
     - sets or clears the write enable latch when chip select rises after 8 bits
   * - ``0x02``
     - PAGE PROGRAM
     - 24-bit address and at least one data byte; the byte address wraps within the
       256-byte page, so the last 256 bytes sent are kept, and programming only clears
       bits. It starts when chip select rises on a byte boundary
   * - ``0x20``
     - SECTOR ERASE
     - 24-bit address; the 4 KB sector becomes 0xFF. Chip select must rise right after
       the address

A page program keeps the flash busy for 0.4 ms and a sector erase for 45 ms, both
assumed typical figures, multiplied by the ``TIME_SCALE`` parameter (0.001 in the unit
testbench, 0.01 in ``tb_pod``). The write enable latch clears when the operation ends. A command that
breaks a rule is ignored, as the part ignores it.

.. list-table:: Flash model rules
   :header-rows: 1

   * - Rule
     - Violation
   * - ``write enable``
     - PAGE PROGRAM or SECTOR ERASE with the write enable latch clear
   * - ``busy``
     - any opcode but READ STATUS while a program or erase runs
   * - ``chip select``
     - chip select rising inside the opcode, after other than 8 bits of WRITE ENABLE or
       WRITE DISABLE, inside a byte or before the first data byte of PAGE PROGRAM, or
       after other than 32 bits of SECTOR ERASE
   * - ``opcode``
     - an opcode with unknown bits or one the model does not have

The model checks no SCK rate and no chip select setup, hold or high time, and has no
status register write, protection bits, WP# or HOLD#, and no fast, dual or quad read.

Model testbenches
~~~~~~~~~~~~~~~~~

``make -C tb/unit/models test`` builds a testbench for each model in Icarus, in which
the testbench plays the controller or the SPI master, and runs every case of
``tests/cases/models/sdram.txt`` and ``flash.txt``, three at a time. Each line of a
table names a case, its build and the one rule it must fail on, or ``pass``. A passing
case must exit 0 with its PASS line and no violation. A failing case must exit non-zero
with a FAIL line and name its own rule and no other, so each sequence is shown to break
only its own rule. The target fails as well when a table and its
testbench list different cases, or when ``vvp`` is missing.

The SDRAM case ``good`` runs at CAS latency 3 and 125 MHz: the trace controller's
interleaved writes, reads cut short by reads and by PRECHARGE, byte masks, a read turned
into a write behind DQM, power-down, a burst of 8 in interleaved order from an unaligned
column, and refreshes 5.5 µs apart. ``good_cl2`` runs at CAS latency 2 and 100 MHz with
single-location writes, and ``good_board`` repeats ``good`` with the trace testbench's
3.6 ns round trip. ``cas_sampling`` samples one edge early and fails on the testbench's
own read compare (``read data``), which is how a controller with the wrong latency shows
up. The good flash case erases, programs across a page wrap and over programmed bytes,
sends 260 bytes to one page, reads across the end of the array, and polls the status.

The SDRAM testbench changes four model figures so that a short run reaches each rule
on its own: 4 rows per bank, tRC 80 ns, tRAS maximum 5 µs and a refresh window of 8
refreshes in 50 µs. At the figures above tRAS plus tRP is exactly tRC, so the tRC check
could not fail alone. No run reaches the 100 µs and 64 ms limits themselves.

.. list-table:: ``make -C tb/unit/models test`` on commit 1bfe97d
   :header-rows: 1

   * - Model
     - Cases
     - Passing as listed
     - Failing on their rule as listed
   * - SDRAM
     - 32
     - 3
     - 29
   * - flash
     - 8
     - 1
     - 7

The target took 18 s of wall time on three cores, and 32 s in a fresh clone on a
busier machine. With the model of that commit the
trace unit runs (``make -C tb/unit/trace all icarus``) and the host unit runs
(``tb/unit/host/run.sh``) pass, with no violation.

CI and release runs
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
   * - ``make -C tb/top self-test``
     - loopback and its two negatives, the stand-in pod on four scenarios, the edited
       expectation, the edited history and WR# lowered with OE# low, and the
       four-state run against the stand-in pod, clean and with an unknown output
   * - ``make -C tb/top smoke``
     - ``reorder``, ``link_events``, ``saturate_stalls``, ``negative``,
       ``restart_all`` and ``restart_capture`` against the RTL, two at a time, with
       drifting transmitter clocks on every run. The smoke list reads its captures with
       ``+readout_stalls=0``, because ``saturate_stalls`` reads four wrapped history
       rings (40,960 words) and took 458 s with the USB FIFO stalling 30 % of the time
       through the readout, and 166 s without. The list took 2.8 minutes with three
       jobs, and with ``restart_all`` added 3.0 minutes with four jobs on the RTL of
       ce63f6f. With ``restart_capture`` added the list took 5.7 minutes with two jobs
       on the RTL of 394d0be, on a machine loaded by other jobs (load about 13), where
       ``restart_capture`` took 82 s and ``restart_all`` 33 s. Alone it took 56 s. The
       full list reads with the stalls
   * - ``make -C tb/top four-state``
     - Icarus, ``reorder`` with ``+four_state``: reset, register access and 40 cycles
       of traffic with the X check, and the FT232H strobes from time 0
   * - ``make -C tb/top full``
     - every test of the test plan
   * - ``make -C tb/top coverage``
     - the full list with line coverage, less ``negative`` and the twins, which end in
       ``$fatal`` and write no coverage file; fails when a unit of
       ``tb/top/coverage_units.txt`` or the total is under 90 % of its lines
   * - ``make -C tb/top coverage-negative``
     - the report on a total of 100.1 %, on the latency unit's counts set to zero and
       on a garbled line; each must fail
   * - ``make -C tb/top coverage-return-arms``
     - the Verilator return-arm artefact that ``tb/top/coverage_notes.txt`` relies on
   * - ``make -C tb/top user-tests``
     - the range and user tests and their twins (also in ``full``)
   * - ``make -C tb/top reset-tests``
     - the three ``*_reset_first`` tests and their wrong expectations (also in ``full``)
   * - ``make -C tb/top rates``
     - ``rates`` and ``rates_capacity`` (outside CI)
   * - ``make -C tb/top acceptance-long SEEDS="1 2 3 4 5"``
     - the acceptance traffic over 10,400 cycles on each generator seed (outside CI)
   * - ``make -C tb/unit/trace sdram-reset``
     - the ``clk_sdram`` reset on the trace unit, and its wrong expectation
   * - ``make -C tb/unit/trace readout loss-order loss-order-wrong``
     - a read of word 0 after the last word of a wrapped 2,048-record ring, and the
       ring order at losses that come up to 44 core cycles after the release of the
       last good cycle, with its swapped twin (also in ``all``)
   * - ``make hierarchy``
     - every module of ``flow/sources.f`` instantiated under ``pod_top`` as synthesis
       reads it (part of ``make test``)
   * - ``make -C tb/top full-seeds SEEDS="1 2 3"``
     - the full list on each seed in turn, results in ``build/tb/runs-seedN``
   * - ``make -C tb/top netlist-smoke``
     - the smoke list on the netlist of ``make synth``, from configured start values
       and with the RTL run's seed
   * - ``make -C tb/top run SCENARIO=name PLUSARGS=...``
     - one scenario with any options

Verilator builds randomize every uninitialized flip-flop (``--x-initial unique``,
``+verilator+rand+reset+2``) with ``SEED`` as the seed, so a missing reset shows as
a mismatch. ``zero_start`` starts them all at zero instead, and ``ones_start`` at one.
Icarus cannot do that faithfully, because a variable set to zero before time 0 still
reaches its nets as a falling edge and fires every asynchronous reset at time 0 (see
Known issues). Registers with a declared start value (Clocks and resets, Start values)
keep it in every build, so each domain starts in reset whatever the seed. Results go to
``build/tb/runs/``, one log and one result line per test.

Every run prints the times at which the ``ID`` register answered, the links locked
and the prototype started. With ``+timing_probes`` both builds also print every
record commit at each receiver, the edge clock start-up at each link's ``ECLKSYNCB``
and ``CLKDIVF``, and every rise of ``clk_stop``, so an RTL run and a netlist run can
be compared line by line with ``diff``. ``+zero_beat`` (RTL only) deposits zero into
the clock monitors' beat counters and their reset synchronizers at time 0. Both now
start at zero from their declared start values, so the option no longer changes a run.

Trace stop and restart
----------------------

The trace unit testbench drives the host's stop and restart pulses, the release of
the stop latch and held prototypes straight into ``trace_top``, where the number of
core cycles between two commands can be set exactly. A case that restarts the trace
also gets ``stream.txt``, the records of a second model of the same events that never
stops at a capture end, because the filter budgets run on across a restart. The new
ring is compared with the records of that model after the floor. The testbench takes
every ``released_cycle`` value from the restart command to the restart marker at the
trace FIFO as a candidate floor, and the ring must equal the model for one of them; in
every passing run there was exactly one.

.. list-table:: Host command and held-prototype cases (``make -C tb/unit/trace``, all in ``all``)
   :header-rows: 1

   * - Target
     - Case and commands
     - Passes when
     - Twin, and the line it must fail on
   * - ``stop-ended``
     - ``stop_ended``: light traffic, then 20 records in the last cycle, after which
       the prototype sends nothing and ``released_cycle`` stays there; host stop 600
       core cycles after that release
     - every record is in the ring, the 20 of the newest cycle included, and
       ``TRACE_STATUS`` bit 4 is clear
     - ``stop-ended-wrong``, a payload bit of the newest expected record flipped,
       ``FAIL record 617``
   * - ``restart-end``
     - ``restart_end``: a capture end with traffic running on; a restart command once
       ``TRACE_STATUS`` shows the stopped capture end, and in a second run a release of
       the stop latch (``end_valid`` falls); a host stop after a quiet tail
     - ``TRACE_STORED`` equals the first capture at the end, ``TRACE_STATUS`` shows
       0x03 within 28 core cycles of bit 1 rising, and the new ring holds exactly the
       model's records after the floor, none of them of the floor cycle or earlier
     - ``restart-end-wrong``, the floor one cycle below the newest cycle with records
       at or before it, ``FAIL new ring of``
   * - ``restart-running``
     - ``restart_running``: a restart of the running trace once ``released_cycle``
       reaches 0x1096, in nine flooded cycles (98 records in the port FIFOs at the
       command)
     - as ``restart-end``, with the status bound at 67 core cycles
     - ``restart-running-wrong``, as ``restart-end-wrong``
   * - ``restart-stop``
     - ``restart_stop``: 40 rounds, each a restart of the stopped trace and a stop
       ``k`` core cycles later, ``k`` from 1 to 20 in turn, with light traffic; before
       each round the trace runs 300 core cycles and is stopped, so the ring holds
       records
     - every round ends with ``TRACE_STATUS`` 0x05 and ``TRACE_STORED`` 0 within 77
       core cycles of the last fall of bit 1, bit 1 low 150 core cycles after the stop
       at the latest, and the same status 200 core cycles later
     - ``restart-stop-wrong``, the stop left out in the rounds with ``k`` = 1,
       ``FAIL round 0, k = 1: the trace still runs``
   * - ``restart-partial``
     - ``restart_partial``: a host stop with 766 records, words 1,558 to 1,814 of
       3,064 read, a restart 100 core cycles later with the reader waiting for room in
       the readout FIFO, a second stretch of traffic and a second host stop
     - the words read equal the model, ``TRACE_STATUS`` shows 0x03 and
       ``TRACE_STORED`` 0 within 28 core cycles of bit 1 rising, and the new ring
       equals the model after the floor
     - ``restart-partial-wrong``: the status bound narrowed to 2 core cycles
       (``FAIL TRACE_STATUS .* limit 2``), and the wrong floor (``FAIL new ring of``)
   * - ``loss-held-short``
     - ``loss_held_short``: nine link losses, each after its port delivered cycle
       ``X``, seen 20 to 200 core cycles after the release of ``X``, with the
       prototype held 240 core cycles after ``X``, less than the merge needs to settle
       ``X``
     - the ring equals the model, so each loss record sits behind its port's records
       of ``X`` and ahead of the higher ports' records of ``X``
     - ``loss-held-short-wrong``, the first loss record swapped with the record after
       it, ``FAIL record 52``
   * - ``loss-held``
     - ``loss_held``: the same losses with the prototype held 600 core cycles after
       ``X``, so ``X`` is settled before ``X + 1`` is released
     - the ring equals the model, as for ``loss-held-short``
     - the twin of ``loss-held-short``; in ``merge-restart`` the merge copy whose limit
       becomes the settled usable cycle
   * - ``backlog-twice``
     - ``backlog_twice``: ``clk_sdram`` alone in reset from before the first record
       until 400 core cycles after the last, while the whole prototype restarts twice.
       Count A runs 0x3AB2BA9D04 to 0x3AB2BA9E43, B 0x1174 to 0x122F and C 0x1F20 to
       0x1FC1, events with probability 0.1 a channel and cycle (none before
       0x3AB2BA9DA4 or after 0x1FA1). Every port's loss comes when the next record was
       due and ``loss_drained`` 10 core cycles later, and a count's first record comes
       225 or 1,500 core cycles after the forgetting. Once the SDRAM writes have
       stopped, a host stop with the prototype held; then a trace restart, 0x1E0 cycles
       of traffic and a capture end at 0x21A1
     - the ring holds exactly the model's 972 records, A, B and C in turn, each in
       order of cycle, port and event with its ports' loss records behind their last
       records of it, ``TRACE_STORED`` is 972, ``TRACE_OVERFLOWS`` 0 and
       ``TRACE_DROPPED`` the model's on every port; after the restart the new ring is
       the model's 929 records of 0x1FC2 to 0x21A1, with the same counters
     - ``backlog-twice-wrong``: the first loss record swapped with the record after
       it (``FAIL record 309``), and the newest old record expected at the head of the
       new ring (``FAIL new ring record 0``)
   * - ``backlog-thrice``
     - ``backlog_thrice``: the same with a third restart, C 0x1F20 to 0x1FA1 and a
       count D 0x0C31 to 0x0CD2 (events to 0x0CB2), the forgettings 1,500, 225 and
       800 core cycles before the next count; the new capture ends at 0x0EB2
     - as ``backlog-twice``, with 1,263 records in the first ring and 963 in the new
       one
     - ``backlog-thrice-wrong``: ``FAIL record 299`` and ``FAIL new ring record 0``,
       as above
   * - ``merge-restart``
     - the merge alone behind behavioural port FIFOs (Icarus, ``tb_merge_restart.sv``).
       ``bound`` releases the newest cycle 5 (six records on four ports, and a record
       of the unreleased cycle 6 behind them) at offsets 0 to 33 of the merge's
       sampling and gives a host stop 260 and 292 core cycles later, then one core
       cycle before and on the cycle at which the merge counts 5 as settled.
       ``backlog`` restarts while port 0 holds 40 records of the floor cycle and
       cycles 11 to 30 are released, and ends with a host stop 332 core cycles after
       the release of 30; ``backlog_end`` has a capture end at 13 instead. ``rsr``
       gives restart, stop and restart 9 core cycles apart with the output busy, the
       same with a write of both bits last, a restart followed by a write of both
       bits, and a restart followed by a stop. ``held_loss`` has port 1's loss of the
       held cycle 20 seen 20, 100, 200 and 400 core cycles after its release, then
       after 600 core cycles a capture end at 20, the release of 21 or a host stop
     - a stop at +260 writes no record of 5, a stop at +292 all six in order, never
       the record of 6, each then the stop marker with ``running`` and ``ended`` 0;
       5 is settled 273 to 288 core cycles after its release, a stop one core cycle
       sooner goes out at once and a stop on that cycle drains. After the restart
       marker all 80 records of 11 to 30 in cycle and port order, none at or before
       the floor, then the stop marker; every port's records of 11 to 13, the stop
       marker and ``ended`` at the capture end; the first three command sequences end
       running and the last stopped; four records of 20 and no loss record at the end
       and at the host stop, or the loss record between port 1's and port 2's records
       of 20 when 21 is released
     - ten sed copies of the merge, each failing on its own line: no floor hold
       (order), no cancel of a held stop (``rsr``), the limit raised to the settled
       usable cycle (held loss at +400, order), settling eight sample periods early or
       one late, a settled stop taken at once, ending one cycle short, dropping the
       held stop at the restart marker, letting a loss record of the end cycle out,
       and never loading the floor

On 2be57f9 ``stop-ended``, ``restart-end``, ``restart-running``, ``restart-partial``
and ``restart-stop`` (23 of 40 rounds) fail, and ``loss-held`` fails on 5036b16, whose
limit let a settled cycle leave. ``restart-end``, ``restart-running``,
``restart-partial`` and ``restart-stop`` do not compare ``TRACE_DROPPED``, the first
rings of ``restart_end`` and ``restart_running`` are not read back, and some guards of
the merge bench (a pop of an empty bench FIFO, an overflow, a missing
restart marker) were not seen to fail on a bad input. The merge bench has no draining
stop while a loss of an earlier cycle is open, and no restart, second stop or release
during a drain.

The backlog cases are written by ``gen_cases.py``, whose model keeps one ``Capture`` for
the budgets and takes each count's records out of it when the count ends, so the
expectation does not depend on the merge's tags. The bench's stand-in sequencer releases
a cycle of the current count once every live port has delivered it, forgets the released
cycle once no port is live and nothing waits, and holds the first release of a new count
until all four ports are back, so no record is late. ``port_live`` falls 4 core cycles
after the unit takes ``loss_drained`` and rises with the port's next record, and the
bench fails if a record of a new count comes before the unit has seen the forgetting.
Built against the trace RTL of eae2234, the merge of one-bit tags, ``backlog-twice``
fails on ``FAIL TRACE_STORED 1, expected 972`` and then ``FAIL new ring TRACE_STORED 0,
expected 929``, and ``backlog-thrice`` on ``FAIL TRACE_STORED 720, expected 1263``,
with the third loss of every port dropped (``TRACE_OVERFLOWS`` 1). On the current RTL
the port FIFOs peaked at 256 and 344 records of 514. No budget drops a record in either
case, so ``TRACE_DROPPED`` is compared only at 0, and the cases run at the full ring
alone. The guard on early records failed as it should on a copy of ``backlog_twice``
whose count B starts 15 core cycles before the last ``loss_drained``, and a copy without
``restarted.txt`` fails at once.

Misses and open points
----------------------

* One run fails (``trigger_live``); the case is in Known issues, Failing tests.
* The record FIFO reaches its cap of 6 only with records sent faster than the
  specification allows (``queues_cap``).
* ``TRACE_DROPPED`` is compared as a lower bound where the interface does not make it
  exact (``POST_COUNT`` below the port's lead and the prototype running past the
  capture end), as in ``trace_budget`` and every scenario with ``POST_COUNT`` at 0.
* The readout after a host trace stop runs in the three trace stop tests; the
  testbench's own stop 5 µs after the last release, used when no ``+held_stop_us`` is
  given, has not run against the pod.
* A reset of ``clk_sdram`` alone cannot be caused from the pins, because PLL0 also
  resets the core. The trace unit testbench covers it (``sdram-reset``).
* At the top level no asynchronous FIFO is offered a transfer in its first live
  cycle, because the logic that feeds each one is reset with it (the FT232H port
  with the command FIFO, the parser with the response FIFO, the merge with the trace
  FIFO). The first-cycle rule of Clocks and resets is therefore shown only on the
  trace FIFO in the trace unit testbench. At the pins the first access after a core
  or USB reset is a command that reaches the FT232H as the bridge's port reset ends.
