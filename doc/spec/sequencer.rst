Sequencer and stop
==================

The sequencer collects, for each prototype cycle, the conditions that fired on each
port and the trigger inputs stamped with that cycle. It processes cycles in order
and advances through up to four steps. When the last step completes, it stops the
prototype and logs the breakpoint.

Per-cycle inputs
----------------

For each cycle the sequencer sees a 36-bit source vector: bits ``8p+c`` for
condition ``c`` of port ``p``, bits 32 to 34 for trigger inputs 0 to 2 whose stamp
is that cycle, and bit 35 for a prototype trigger bit set in that cycle's record on
any live port. A source is counted at most once per cycle, so two completions of one
port that fire the same condition in one cycle count once.

A port summary that arrives after its cycle has been released (a port that was
silent past the deadline and then delivers) is processed at once, alone, and counted
in ``LATE_COUNT``. This is the one exception to cycle order. Arming starts at step 0,
also in the cycle of a breakpoint, and a cycle released in the arm cycle or the cycle
before is not counted. Step settings must be changed only while the sequencer is
disarmed.

Release rule
------------

A cycle is released when every live, admitted port has delivered it (passed the
end-of-cycle event of that cycle through its pipeline), or when the deadline of the
earliest held record of that cycle has passed. The deadline is 72 core cycles
(960 ns) after the record's stamp. Released cycles are processed in increasing
order. A port whose link is lost counts as live until the records it received
before the loss have passed its pipeline (Budgets, Link loss), so those records are
sequenced in cycle order with the other ports'. A cycle with no hits needs no processing beyond the window checks.

Once no port is live and admitted and no summary or trigger edge waits in the
sequencer, the sequencer forgets its last released cycle, as after a reset. When the
whole prototype restarts and every port comes back with a count below that cycle,
its summaries are sequenced in cycle order from the first one admitted, and none of
them counts in ``LATE_COUNT``. ``RELEASED_LOW`` and ``RELEASED_HIGH`` keep showing the
old cycle until the first release after the restart.

Steps
-----

.. list-table:: Step fields
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - sources
     - 36
     - source vector bits that count for this step
   * - count
     - 16
     - occurrences needed (0 is taken as 1)
   * - window
     - 24
     - if not 0, the step must complete within this many cycles after the previous
       step completed, or the sequencer returns to step 0

The host sets the number of steps in use (1 to 4) and arms the sequencer. In each
released cycle, the occurrences of the active step are the number of set bits in the
cycle's source vector ANDed with the step's sources. When the running total reaches
the count, the step completes in that cycle, and the next step becomes active from
the following cycle. At most one step completes per cycle. If a step has a window
and the released cycle passes the previous step's completion cycle plus the window
without completing, the sequencer returns to step 0 with all counts cleared. The
window of step 0 is ignored. A cycle whose window check returns the sequencer to step
0 is counted for step 0. A host write that sets both arm and disarm leaves the
sequencer armed. A trigger edge whose stamp is a cycle already released counts in the
next cycle processed.

When the last step completes in cycle ``c``, that is the breakpoint. The sequencer
disarms, sets the stop latch, pulses the selected trigger outputs, and logs the
breakpoint with cycle ``c``. The logged port and condition are the lowest-numbered
set bit of the last step's sources in cycle ``c``, and the logged transaction is the
first event of that port in cycle ``c`` that fired that condition.

Stop latch
----------

The stop latch drives ``clk_stop`` through an output register. It is set by the
sequencer and by the host's stop command, cleared only by the host's release
command, and reset only by power-on. A reset of the core domain, or a loss of PLL
lock, leaves it as it is.

Trigger inputs and outputs
--------------------------

Each of the three trigger inputs passes a two-flop synchronizer in ``clk_core``. A
rising edge is stamped with the newest cycle number seen at any live receiver: the
cycle of the last record read from that port's record FIFO plus the number of
records still in the FIFO, the largest over the live ports. The stamp can be early
by the records still in flight in the transmitters, cables and receivers, about
370 ns from a cycle's end to its record being visible, so at 10 MHz a stamp is 2 to 5
cycles early and never late. Where an exact cycle is needed, the prototype trigger bit in the
record gives it.

Each trigger output pulses high for a host-set number of core cycles (1 to 255) on
a breakpoint, when its bit is selected.

Cycle-window admission
----------------------

A port becomes live again at every resume point, so an admitted entry is logged at
each resume point, after the admission check below. A port whose link has locked is admitted to the sequencer when the cycle number of
its first record lies within 64 cycles of the newest cycle seen at any other live,
admitted port, or when no live port is admitted. A port outside that window is held
out, logged once, and checked again at its records, so it is admitted as soon as
its count falls inside the window. The sequencer checks one port a core cycle. A
port's first check goes ahead of every re-check, lowest port first, and held-out
ports take their re-checks in turn, starting after the port re-checked last. A port
whose record is not checked waits for its next one. So when several ports go live
together, the first one checked is admitted and the others are judged against it. A
held-out port's conditions still fire and count in its ``HITS``, but its hits do not
reach the sequencer, and it does not hold up the release of any cycle. A flush ends a port's admission, and a port that is not
live, such as one resynchronizing after a flush, neither holds up nor forces the release
of any cycle.
