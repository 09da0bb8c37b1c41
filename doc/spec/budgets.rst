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
