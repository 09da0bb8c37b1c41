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
       ``readout.svh``
     - loads a scenario, drives the holds, reads back and compares, runs the
       directed tests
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
the edge before, WR# low while OE# is low, unknown write data and every setup
violation. With ``+usb_stalls=N`` a stall of RXF# or TXE# starts on N % of the edges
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
   * - SDRAM
     - no timing violation in the SDRAM model; a run that stops the reference clock
       has one refresh gap while PLL0 is out of lock, which is reported and not
       counted
   * - four-state
     - no X or Z on ``clk_stop``, ``trig_out``, the USB strobes, the SDRAM
       control and ``flash_cs_n`` from 60 µs on (Icarus only)

Test plan
---------

Every test runs a committed scenario, with options where given. The review row
names the finding in the design review that the test covers. The status is that of
``make -C tb/top full`` on commit a6ea28a (Verilator, seed 1, three runs at a time),
where 54 of the 58 runs passed in 35.7 minutes; the run record is
``runs/tb_readout.md``. Each test with a ``_wrong`` twin also runs once with a wrong
expectation, and that run passes only by failing on the line it names.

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
     - ``two_port_hits``, port 3's FPGA resets and comes back with a count 100,000
       cycles behind
     - a relocked port with a restarted count is held out
     - first breakpoint equal and in time, held-out entry and status bit for port 3
     - R2, S6
     - fail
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
     - full compare (the breakpoint is taken)
     - S5
     - fail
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
     - R1, S5
     - fail
   * - ``negative``
     - ``reorder`` against ``tests/cases/tb_negative/reorder_expected.txt``
     - the testbench fails on a wrong expectation (first breakpoint one cycle late)
     - the run fails and names the moved entry
     -
     - pass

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

Every twin failed on its line in the run above.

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
not model held-out ports, deadlines or resets.

The four-state run was checked the same way in Icarus: ``reorder`` with
``+four_state`` gave ``17 passed, 0 failed``, and with ``+oracle_unknown``, which
drives ``trig_out`` unknown for 1 µs, it failed on the unknown control outputs
(``16 passed, 1 failed``). Against the RTL, ``make -C tb/top four-state`` gave ``17
passed, 0 failed``.

CI and release runs
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Contents
   * - ``make -C tb/top self-test``
     - loopback and its two negatives, the stand-in pod on four scenarios, the edited
       expectation and the edited history, and the four-state run against the
       stand-in pod, clean and with an unknown output
   * - ``make -C tb/top smoke``
     - ``reorder``, ``link_events``, ``saturate_stalls`` and ``negative`` against the
       RTL, two at a time, with drifting transmitter clocks on every run. The smoke
       list reads its captures with ``+readout_stalls=0``, because ``saturate_stalls``
       reads four wrapped history rings (40,960 words) and took 458 s with the USB
       FIFO stalling 30 % of the time through the readout, and 166 s without. The
       list took 2.8 minutes with three jobs; the full list reads with the stalls
   * - ``make -C tb/top four-state``
     - Icarus, ``reorder`` with ``+four_state``: reset, register access and 40 cycles
       of traffic with the X check
   * - ``make -C tb/top full``
     - every test of the test plan
   * - ``make -C tb/top coverage``
     - the full list with line coverage; fails under 90 % of the RTL's lines
   * - ``make -C tb/top run SCENARIO=name PLUSARGS=...``
     - one scenario with any options

Verilator builds randomize every uninitialized flip-flop (``--x-initial unique``,
``+verilator+rand+reset+2``) with ``SEED`` as the seed, so a missing reset shows as
a mismatch. Results go to ``build/tb/runs/``, one log and one result line per test.

Misses and open points
----------------------

* Four runs fail (``trigger_live``, ``restart_count``, ``pull_after_hit``,
  ``pull_capture``); the cases are in Known issues, Failing tests.
* The record FIFO reaches its cap of 6 only with records sent faster than the
  specification allows (``queues_cap``).
* ``TRACE_DROPPED`` is compared as a lower bound where the interface does not make it
  exact (``POST_COUNT`` below the port's lead and the prototype running past the
  capture end), as in ``trace_budget`` and every scenario with ``POST_COUNT`` at 0.
* No committed scenario is without a breakpoint, so the readout after a host trace
  stop has not run against the pod.
* A reset of ``clk_sdram`` alone cannot be caused from the pins, because PLL0 also
  resets the core. Unit testbenches must cover it.
* At the pins the testbench cannot aim an access at the first core cycle after a
  reset. It queues a command during the core and USB resets and checks that it is
  answered, and the first record after each relock is compared as part of the
  scenario.
