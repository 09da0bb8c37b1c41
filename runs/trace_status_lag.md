# Trace status lag

`TRACE_STATUS` bit 1 (running) is the merge's `running_q` in the core clock. Bits 2 and
3 and `TRACE_STORED` come from the SDRAM controller through `stopped_sync` and the
snapshot handshake of `trace_core` (`snap_level`, `snap_sdram`, `snap_core`), so after
a stop or a restart they lag bit 1. We worked the worst case from the RTL of 50fb36b
and then looked for it in simulation. Ts is 8 ns, Tc 13.33 ns, and the lag is counted
from the core edge on which `running_q` changes to the first core cycle in which bits 2
and 3 and `TRACE_STORED` all show the new state.

## Terms

| Term | Cost |
|---|---|
| records ahead of the stop marker: at most the 16 entries of `trace_fifo` (the merge sends the marker only with its output register empty, and the engine's head registers copy the FIFO head) | 16 x 4 Ts |
| one refresh falling due in the window (CLOSE with tRAS of a bank just opened, PRECHARGE ALL, tRP, REFRESH, tRFC, ACTIVE, tRCD) | +20 Ts |
| one row change into a closed bank, which only follows a refresh | +6 Ts |
| stop marker after the last WRITE: decision, CLOSE with tRAS, PRECHARGE ALL, STOPPED, `stopped` | +10 Ts |
| snapshot round trip, a snapshot taken on `stopped`'s own edge still carrying the old value | 6 Tc + 3 Ts |
| restart marker while stopped: FIFO write, pointer synchronizer, head flag, decision, `restart_q`, clear | Tc + 7 Ts |
| restart meeting a READ just issued and a refresh | +25 Ts |

Every first sampling edge is taken a full period late and the phase between the
clocks is free. Routing into the synchronizers' first flops is taken as zero, which the
rounding up leaves about 2.9 ns for. At most one refresh falls in one window.

| Case | Bound |
|---|---|
| stop | 100 Ts + 104 ns = 904 ns, 68 core cycles |
| stop with a stop and restart pair still ahead in the FIFO | 1,016 ns, 77 core cycles (14 Ts more for each further pair) |
| restart while stopped | 173 ns, 13 core cycles; 373 ns, 28 core cycles with a read in progress and a refresh |
| restart while running (stop and restart in one write) | 885 ns, 67 core cycles |

## Simulation

A monitor in copies of the trace unit bench and of the top-level testbench (not
committed) recorded, for every stop and restart, the core cycles until `stopped_core`,
`snap_stopped` and a snapshot taken after that event's own marker agreed.

| Run | Worst stop | Worst restart |
|---|---:|---:|
| trace unit cases `oversubscribed`, `skewed`, `filters`, `drain`, `losses`, `+dense`, small-ring wrap | 43 | none |
| trace unit, 300 runs of `oversubscribed +rate` with 40 host stops and restarts each during the flood | 57 of 7,377 stops | 53 of 6,667 while running, 23 of 5,801 while stopped |
| top level `rates_capacity`, `rates` | 53, 11 | 9, 11 |
| top level `restart_count`, `restart_live`, `restart_hold`, `trace_overload` | 43 | 11 |

No lag exceeded its bound. The ring was cleared at most 67.9 ns after a restart while
stopped, against the 69.3 ns worked out.

## Found on the way

The sweep showed four behaviours, listed in the known issues: a restart given after a
partial readout never takes effect (the reader waits in `READ_PUSH` for room in the
full readout FIFO, and the restart waits for the reader), a host stop that arrives
while the merge is stopped with a restart pending is dropped, bit 2 can rise again
after bit 1 is back when a stop and a restart come close together, and a stop that
follows a stop and restart pair can show the earlier capture's count before its own.
The full top-level list, the four-state run and routed delays were not part of this.
