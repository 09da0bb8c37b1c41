Budgets
=======

Stop latency
------------

The stop latency runs from the prototype clock edge that ends the matching
completion's cycle to ``clk_stop`` changing at the pod's ball. It must stay under
1.5 µs with every queue on the hit path at its cap. Figures marked *assumed* depend
on the transmitter or the board and are obligations on them.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget (ns)
     - Basis
   * - transmitter, cycle end to the last word of the record frame
     - 250
     - assumed: 12 words (96 ns) behind at most one idle frame (16 ns), plus the
       transmitter's own pipeline
   * - cable, pins, gearing, word alignment
     - 60
     - cable delay assumed 10 ns; ``IDDRX2F`` and two ``sclk`` registers
   * - CRC check, record FIFO write, pointer synchronization
     - 60
     - trailer CRC, one write, Gray pointer through two ``clk_core`` flops; into an
       empty FIFO the head fetch adds about 70 ns, but with the queue at its cap the
       fetch overlaps the records ahead, so the worst case does not grow
   * - queue ahead of the hit
     - 667
     - 6 records of 5 events (30), a 16-beat W replay, 4 earlier events of the hit's
       own record: 50 core cycles of 13.33 ns
   * - event split, context pipeline, matchers, condition
     - 200
     - 15 core cycles
   * - wait for the slowest live port
     - 50
     - assumed transmitter skew between ports
   * - transport to the sequencer, sequencing, stop register and pad
     - 100
     - three transport stages, two sequencer stages, output register, pad
   * - total
     - 1,387
     -

Control entries from resynchronization take FIFO places like records, so the cap of
6 entries covers them, and the queue line does not grow.

A hit is never held past its deadline, 72 core cycles (960 ns) after its record's
stamp. The stamp is taken at the end of the third step, so a hit whose release waits
on a port that has failed without being detected still stops the prototype within
250 + 60 + 60 + 960 + 100 = 1,430 ns. The deadline is longer than the queue and
pipeline steps together (867 ns), so in normal traffic a cycle is released because
every live port has delivered it, and cycle order holds.

Link loss
---------

A lost port stays in the live set until the records it received whole before the loss
have passed through it. It then writes its loss record, stamped with its last good
cycle, and leaves the sequencer's and the merge's live set, and only after that does
its flush walk of 512 core cycles run. The other ports therefore wait for the drain
alone. Every figure below is in core cycles, counted from the cycle in which the link
manager's ``rx_lost`` is high (cycle 0), and every one of them is a bound that the
testbench may check.

.. list-table:: Drain, from ``rx_lost`` to ``loss_drained``
   :header-rows: 1

   * - Step
     - Core cycles
   * - split what the port still holds: at most 6 records in the record FIFO and one in
       the splitter, each taking 5 cycles (5 events, or one FIFO fetch)
     - 35
   * - W beat replays: 16 beats staged at the loss, and one beat staged by each of the
       next 6 records
     - 22
   * - last event taken, then ``flush_request`` and the port core's own flush start
     - 2
   * - last event through C0 to C7 and the output register, pipeline seen empty
     - 9
   * - flush walk starts, ``loss_drained`` pulses
     - 1
   * - total, rounded up
     - 70

The W replay line is generous, because a record that stages its W beat seldom also
brings the AW that replays it, but the bound does not rely on that.

.. list-table:: Link loss bounds
   :header-rows: 1

   * - Event
     - Core cycles after ``rx_lost``
   * - ``loss_drained`` (first cycle of the flush walk)
     - at most 70
   * - ``port_live`` low (exactly 4 cycles after ``loss_drained``)
     - at most 74
   * - loss record written into the port's trace FIFO (at most 4 cycles after
       ``loss_drained``)
     - at most 74
   * - loss entry in the port's history pending buffer (at most 3 cycles after
       ``loss_drained``)
     - at most 73
   * - last cycle in which the merge can wait on the lost port (its loss open and its
       head register in the merge empty)
     - at most 80
   * - flush walk ends, ``flush_done``
     - at most 582

While the drain runs the port is live, so the sequencer holds cycles after the lost
port's last good cycle until ``port_live`` falls, and never past their deadline. The
merge holds every port only in cycles in which the lost port's loss is open and its
head register in the merge is empty. The loss record reaches the FIFO head within 3
cycles of its write when the lost port's FIFO is otherwise empty, and the merge's head
register one cycle later, so the last held cycle is at most 74 + 3 + 1 = 78. When
records of the lost port are still in its FIFO, its head register stays valid, those
records leave in cycle order like any others, and the loss record follows them, so it
can reach the head register later than 80 cycles after ``rx_lost`` without holding
anything.
One loss therefore holds the other ports for at most 80 core cycles (1.07 µs, 10.7
prototype cycles at 10 MHz). Losses on two ports in a row hold them for at most 160
core cycles, because each loss holds for at most 80 and two holds add up only when
they do not overlap. Losses on all four ports in a row hold them for at most 320.

One port cannot lose its link twice within one hold. Its second ``rx_lost`` comes at
least 814 core cycles after the first, and later by the training: the walk (512),
the log entry, ``RESTART`` (9), ``WAIT_CLOCK`` (256) and the start-up sequence (36). The backlog left by
the first hold, at most 2 records a prototype cycle for 10.7 cycles, drains at the
SDRAM's 3.07 records a cycle in about 21 prototype cycles (160 core cycles), so one port
lost twice in a row needs no more room than one loss.

Between the link's last good record and ``rx_lost`` the port is a live port that has
gone silent, and the deadline rule of Stop latency bounds that wait, as for any
silent port. For a stopped clock ``rx_lost`` comes at most about 21 core cycles after
the last ``sclk`` edge (16 quiet cycles, the synchronizer and the manager).

.. list-table:: Trace record FIFO bound (Trace design notes, Record FIFO)
   :header-rows: 1

   * - Case
     - Merge stop (prototype cycles at 10 MHz)
     - Backlog, 256 + 2 (16 + stop)
   * - no loss
     - 0
     - 288
   * - one loss, or one port lost twice in a row
     - 10.7
     - 310
   * - losses on two ports in a row
     - 21.3
     - 331
   * - losses on all four ports in a row
     - 42.7
     - 374

Each port FIFO has 514 places and the merge's head register one more, so every case
fits with at least 140 to spare.

Retraining
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - clock toggle seen again
     - 16 core cycles (213 ns)
   * - clock steady (rides out connector bounce)
     - 256 core cycles (3.41 µs)
   * - edge clock start-up sequence
     - 64 core cycles (853 ns)
   * - word alignment search, 4 positions of at most 16 words each and the slips
     - 0.7 µs
   * - lock, 4 frames of up to 12 words
     - 0.4 µs
   * - total
     - 5.6 µs against the requirement of 100 µs

The link testbench measured 6.6 to 9.1 µs from the clock's return to lock after a
cable pull (seeds 1 to 12, recorded in the link timing record), above this estimate
because the alignment search starts at an arbitrary word position. The receiver's own
derivation gives 13.6 µs for the worst case.

The flush walk (512 core cycles, 6.8 µs) runs while the link is down, and it
overlaps retraining when the clock returns early. Idle frames fill the link at every
prototype clock, including while the prototype is stopped, so lock does not depend
on the prototype clock.

Rates
-----

At 10 MHz a link carries 12 words a cycle for records out of 12.5, which is 120 of
its 125 million words a second (3.2 of 4.0 Gb/s of payload and framing). The rest
carries one idle frame every four cycles.

A record becomes at most five channel events, and the core takes one event per
cycle, 75 million a second, against 50 million at 10 MHz. A W beat that leads its
AW passes the pipeline twice (once to be staged, once when replayed), so the worst
case is 6 events a record, 60 million a second, which is 80 % of the core's capacity.
The record FIFO backlog therefore stays under 4 records in steady traffic.

The trace budgets sum to at most 2 records a cycle (20 million a second at 10 MHz).
The SDRAM at 125 MHz and 32 bits moves 500 MB/s raw, so at 70 % efficiency
(*assumed* until the controller is built and measured) it stores 21.9 million
128-bit records a second.
