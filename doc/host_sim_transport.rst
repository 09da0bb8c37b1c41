Simulation transport
====================

Host software is tested against the real top level in Verilator. The build of
``make -C tb/top host-sim`` is the pod testbench with a socket bridge in place of the
scripted host: the FT232H model stays at the pins, and the bytes of its FIFOs come from
and go to a TCP connection instead of the testbench's host tasks. A second connection
carries line-based control commands, which run traffic on the links, move the
prototype clock and report simulated time. The binary runs until the control
connection sends ``finish`` or the data connection closes (unless ``+pod_reconnect``
is given), and then prints the
testbench's own checks (FT232H interface timing, SDRAM command timing, flash rules)
with its ``passed, failed`` line. It exits non-zero when any of them failed.

Both connections are on 127.0.0.1, and the simulator listens on both.

.. list-table:: Plusargs
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+pod_socket=N``
     - data port, 0 (the default) picks a free one
   * - ``+pod_control=N``
     - control port, 0 (the default) picks a free one
   * - ``+pod_socket_file=F``
     - file that receives the two port lines once both ports listen; it is written
       under another name and renamed, so a reader never sees half of it
   * - ``+pod_idle=wait``
     - start with the simulation waiting while idle (Time, below); the default is
       ``run``
   * - ``+pod_reconnect``
     - a closed data connection does not end the run, and the next client is taken
       (below)
   * - ``+pod_byte_log=F``
     - file that receives every byte the bridge hands the pod (``>``) and every byte it
       takes from the pod (``<``), a line per USB clock with the simulated time in ns,
       and a ``connection N`` line at each new data connection
   * - ``+timeout_us=T``
     - the testbench's overall limit in simulated microseconds, 20,000 unless given;
       ``tb/top/host_sim.py`` sets it far beyond any test

At start the simulator prints ``pod_socket N`` and ``pod_control N`` on lines of their
own, writes the same two lines to the port file, and then waits, at simulated time 0,
until the data connection is open. A control connection that is opened first is
accepted in that wait, so a client connects control first and data second and no
simulated time passes before both are there. A control connection may be closed and
opened again at any time. Closing the data connection ends the run.

Data connection
---------------

The data connection carries the FT232H byte stream in both directions and nothing
else. A byte the host sends is a byte that the FT232H hands the pod on its receive FIFO,
and a byte that the pod writes with ``WR#`` comes back to the host, in order. The
bridge runs once every rising edge of the USB clock (60 MHz). It moves host bytes from
the socket into the model's receive FIFO while that FIFO holds fewer than 1,024 bytes,
the FT232H's own buffer size, and moves every byte the pod has written to the socket as
far as the socket takes it. Bytes the socket does not take stay in the model's transmit
FIFO, whose ``TXE#`` rises when it holds 1,024 bytes and then stays high for two clocks
at least, as the pod's bridge expects. With ``+pod_reconnect`` a closed data connection only waits for the next one, so every
``pod`` command, which opens and closes its own connection, can run against the same
simulation. The bridge then forgets the command it was following and drops the bytes the
pod writes while no client is connected, as the hardware transport purges the FT232H's
buffers when it opens. The run ends on ``finish``. The sockets' kernel buffers are set to 4 KB, so
a host that stops reading stalls the pod's writes after a few kilobytes, and the pod
then sees ``TXE#`` high as it would at a full FT232H. The pod's ``RXF#``/``RD#`` and ``TXE#``/``WR#`` handshakes are the
only flow control, and the model's interface timing checks stay on.

Time
----

Simulated time and wall time are unrelated, and a host test must measure every wait
and time-out in simulated time. One wall second carries 11 to 15 µs of simulated time
with the pod idle and 12.5 to 14.4 µs with the acceptance traffic on all four links,
depending on the load of the machine (run record Simulation transport). A host that
sleeps one wall second therefore lets the pod run for about 15 µs, and a time-out of
one second written for the hardware would take about 19 hours of wall time to expire
in simulation. The control connection gives the simulated time with every reply, and
``run T`` lets exactly ``T`` ns of simulated time pass.

In the default ``run`` mode the simulation runs on whether the host is busy or not. In
``wait`` mode (``+pod_idle=wait`` or ``idle wait``) it stops in a blocking wait on both
sockets whenever it is otherwise idle: no byte in either FIFO or in the bridge, no
response byte still owed to the host, no control command in progress, no pause of the
traffic runner being worked on, and no prototype clock running. Time then passes only
while the host has a command in flight, while a ``run`` or ``wait`` command lasts, or
while the prototype runs. The time a host spends between commands while the traffic
is held, stopped or done, or before it starts, then costs no simulated time. The bridge counts owed response bytes from the opcodes it hands on (one
byte for a write and a no-operation, five for a register read, one plus four a word for
a block read, one for any other opcode). A command that the pod never answers keeps the
simulation running, so the host's time-out in simulated time still fires. Each blocking
wait lasts at most one wall second and then lets one USB clock pass, about 17 ns a wall
second. In ``wait`` mode a host that waits for something inside the pod, such as the
PLL lock after start or the capture end, polls its register or sends ``run``.

Control connection
------------------

Each command is one line, and every command is answered with one line, in order. A
line starting with ``error`` says what was wrong with the command, and nothing was
done. Most replies carry the status, ``ok T C S``: the simulated time ``T`` in ns with
three decimals, the prototype's cycle count ``C`` in ten hex digits and its state
``S``. ``C`` is the cycle in progress, so with the prototype held at ``C`` the records
up to ``C - 1`` have gone out.

.. list-table:: Prototype states
   :header-rows: 1

   * - State
     - Meaning
   * - ``idle``
     - no traffic has been started
   * - ``running``
     - traffic started, the clock runs or waits at one of the runner's pauses
   * - ``held``
     - held at the host's ``hold`` cycle
   * - ``stopped``
     - ``clk_stop`` is high, so the prototype's clock is stopped by the pod
   * - ``done``
     - every record of the scenario has gone out and the prototype is held after its
       last cycle

.. list-table:: Control commands
   :header-rows: 1

   * - Command
     - Reply
     - Action
   * - ``time``
     - status
     - none
   * - ``run T``
     - status
     - lets ``T`` ns of simulated time pass, then replies
   * - ``wait S L``
     - status, or ``timeout`` and the status
     - waits until the state is ``S`` (``running``, ``held``, ``stopped`` or ``done``),
       at most ``L`` ns of simulated time
   * - ``idle wait``, ``idle run``
     - status
     - sets the idle mode
   * - ``scenario F``
     - ``ok FIRST LAST EVENTS TRIGGERS RESUMES``
     - loads the port records, link events and trigger lines of the scenario folder
       ``F`` (``tests/cases/traffic`` has them); once a run
   * - ``start [P]``
     - status
     - starts the prototype at the scenario's first cycle with a period of ``P`` ns
       (100 unless given)
   * - ``period P``
     - status
     - sets the prototype clock period from the next cycle on
   * - ``hold C``
     - status
     - holds the prototype at cycle ``C`` (hex) when it gets there; an error if ``C``
       has passed
   * - ``resume``
     - status
     - clears the hold
   * - ``pull N``, ``restore N``
     - status
     - pulls or restores the cable of link ``N``; a restore waits for the frame on the
       wire to end
   * - ``trigger N``
     - status
     - a 100 ns pulse on trigger input ``N``
   * - ``usb``
     - ``ok IN OUT T_IN T_OUT``
     - bytes moved to and from the pod at the pins since start, and the simulated
       times of the last byte each way
   * - ``flash F N``
     - ``ok N``
     - writes bytes 0 to ``N - 1`` of the flash model to the file ``F``, in hex, 16 a
       line
   * - ``finish``
     - ``ok T``
     - ends the run; the testbench then prints its checks and exits

The settings lines of a scenario folder are not applied, because settings are the
host's. The traffic runner keeps the scripted runner's pause points for everything
else, so the traffic reaches the pod as the model expects it. It holds the prototype
after the last cycle of every link event, where a pulled cable is restored. It holds it
at every trigger line's cycle until the pod has released the cycle before, and then
pulses the trigger. And it holds it at every resume entry of the folder's
``expected.txt`` (a port that resumes tracking after a flush) until that port shows
every ID synchronized again, read from the RTL's ``port_synced``. A folder without an
``expected.txt`` has no resume holds. While the pod holds ``clk_stop`` high, the runner
waits, and only the host releases the stop.

Host tests
----------

The acceptance test (``make -C tb/top host-sim-acceptance``) writes the settings of the
folder's first cycle through the data connection, waits for every port to show every ID
synchronized, and starts the traffic. The folder ``tests/cases/traffic/acceptance``
re-arms the sequencer at cycles ``15b5`` and ``166b``, so the host holds the prototype
there, waits until ``RELEASED`` shows the cycle before, writes the settings and moves
the hold on. In outline::

  scenario tests/cases/traffic/acceptance
  (write the 213 settings of cycle 1000 in the file's order, as the scripted run does)
  hold 15b5
  start
  run 5000                     (repeated until the state is stopped, held or done)
  (stopped: read the capture, write CONTROL bit 0 to release the stop)
  (held: write the settings of 15b5)
  hold 166b
  ...
  resume

In the run of the record the three stops came with cycles ``15a7``, ``165d`` and
``1736`` in progress, six cycles after their breakpoints at 10 MHz, and the breakpoint log
(19 entries), ``LOG_COUNT`` and ``BREAK_COUNT`` equal the model's. A ``hold`` at
``c + 5`` of a breakpoint at ``c`` does what ``+stop_hold=4`` does for the scripted
run, so that the capture end does not depend on the stop time.

A transaction held open across a settings load is made the same way: ``hold`` at a
cycle after its request and before its completion, load the settings (with or without
the flushes), ``resume``, and compare the breakpoints with the model.

A slow prototype clock with ``POST_COUNT`` beyond the stop takes ``start 1000`` (1 MHz)
or ``period 1000`` at any point. At 1 MHz the stop comes one or two cycles after the
breakpoint, so the capture ends at the last cycle the prototype ran, once the stop
acknowledge has been high for 1,024 core cycles with no record on any live link, and
``CAPTURE_END`` gives that cycle. ``make -C tb/top host-sim-slow-stop`` runs the
acceptance traffic so with ``POST_COUNT`` 100. The first breakpoint is at ``15a1``,
the prototype stops with ``15a2`` in progress, and ``CAPTURE_END`` reads ``15a1``. Its
twin expects ``c + P`` (``1605``) and must fail.

The same test in ``wait`` mode (``host_sim_acceptance.py --idle wait``) gives the same
stops and log.

``tb/top/host_sim.py`` starts the binary, connects both connections and has the three
packet commands as functions. ``make -C tb/top host-sim-smoke`` reads ``ID`` and
``VERSION`` with hand-made packets and checks them against the Global registers table
of this interface, and a twin that expects a wrong ``ID`` must fail.

Readout rate
------------

A block read streams at the rate of the pod's side of the bridge once the words flow.
With the FT232H model never stalling, the capture of the acceptance traffic reads at
these rates at the pins, timed in simulated time from the last command byte the pod
took to the last response byte it wrote (run record Simulation transport). Four bytes
a word at 60 MHz bound any block at 15 M words/s.

.. list-table::
   :header-rows: 1

   * - Block
     - Words
     - Time at the pins
     - Rate
   * - history of port 0
     - 10,240
     - 1,229.1 µs
     - 8.33 M words/s (120 ns, 9 core cycles, a word)
   * - trace ring, 1,220 records
     - 4,880
     - 391.0 µs
     - 12.48 M words/s

A full trace ring of 4,194,304 records is 16,777,216 words, which at the trace rate
above takes 1.34 s at the pins, in 256 block reads of 65,536 words. A real USB host
adds its own latency between blocks, which this figure leaves out. The four histories
(40,960 words) take 4.9 ms at the rate above.
