# Release 2.4 run (full run 33)

Release 2.4 mends the histories and the trace after a restart of the whole prototype.
The RTL is that of 38e67b3: the mend of 394d0be, `VERSION` 0x00020004 (d7c588c) and the
capture end copied beside the merge (38e67b3). Full run 33 placed and routed 38e67b3.
Later commits change the committed seed (ce83d77), documents and run records only.
Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.

## Cause and mend

Once every port has gone, the sequencer forgets its released cycle, and the count that
follows may start below it. The histories and the merge went on comparing cycles of the
new count with cycles of the old one. A history's loss entry at the head waited for the
commit cycle to pass its last good cycle, which the new count never did, so every
restarted event queued behind it until the 64-entry pending buffer overflowed. The
merge's loss records likewise waited for the limit to pass their last good cycles, and
its restart floor took the old released cycle, so a trace restart or a release of the
stop latch before the new count's first release dropped every restarted record.

The sequencer now gives `released_forgotten`. The capture unit ends a capture still
waiting at that point, at the last released cycle, and passes the flag to the histories
beside the commit cycle; a loss entry at the head then goes, and what follows it waits
for the new count's first release. The merge tags every cycle it compares with a one-bit
count, the older count sorting first, and until the new count's first release its usable
cycle is the end of the older count (Trace design notes, Restart of the whole prototype).

| Test | 506d795, before the mend | 38e67b3 |
|---|---|---|
| `restart_capture` | fail, 24 checks: `TRACE_STORED 99, expected 206`; `port 0 history holds 53 entries, expected 142` (ports 1 to 3 alike); `port 0 HISTORY_OVERFLOWS 24`; second capture `TRACE_STORED 0, expected 62` | pass, 107 checks |
| `restart_capture_trace` | fail, 22 checks: `TRACE_STORED 0, expected 100` | pass, 109 checks |
| `restart_release` | fail, 2 checks: `TRACE_STORED 0, expected 106` | pass, 109 checks |
| `restart_forget` | fail, 3 checks: `CAPTURE_STATUS 00000002 14635.9 ns after the hold, frozen within 13 us`; `TRACE_STORED 0, expected 107` | pass, 111 checks |
| history unit `tb_history_restart`, planted copy with the old history | `FAIL whole port 0: 504 pending buffer overflows` | pass, five cases |
| trace unit `tb_merge_count`, planted copy without counts | `FAIL whole: 218 of the 225 records of the old count left before the new count's first release` | pass, eight cases and 68 sampling phases |

The top-level runs of 506d795 took the new testbench files into a clone of that commit;
the unit copies are built by the benches' Makefiles and run in CI. Each new top-level
test has a twin that fails on its own line.

## Units out of context

`make -C tb/unit/trace ooc` (`clk_core` at 100 MHz, `clk_sdram` at 166 MHz), the
history unit (`make -C tb/unit/history ooc`, 100 MHz) and the sequencer unit
(`make -C tb/unit/seq ooc`, 100 MHz):

| Unit, RTL | Seed 1 | Seed 2 |
|---|---|---|
| trace, 394d0be | 120.64 / **160.90** | 124.75 / 169.81 |
| trace, 38e67b3 | 121.70 / **157.21** | 103.70 / 192.49 |
| history and capture, 394d0be | 125.77 | not run |
| sequencer, 394d0be | 131.01 | not run |

Trace figures are `clk_core` / `clk_sdram` in MHz. `clk_core` is limited by a filter's
token budget on every trace run, not by the merge, and `clk_sdram` misses the unit target
on seed 1 on the trace FIFO's read side (`valid_next` to `read_address`, 4.71 ns of
routing in 6.36 ns), as in release 2.3 (Known issues). The history unit is limited by the
capture unit's commit compare from `released_valid`, the sequencer by its step counts.
The unit target is a third above 75 MHz, which every `clk_core` figure keeps.

## Place and route

Full run 32 placed and routed d7c588c in a clean clone with an empty `HOME`, seeds 1 to 4
side by side (a first start on 394d0be was stopped after 40 minutes for the `VERSION`
change). It met `clk_core` on seed 3 only:

| Seed | `clk_core` | Worst path (ns) | Routing (ns) |
|---|---:|---:|---:|
| 1 | 74.07 | 13.50 | 9.74 |
| 2 | 70.15 | 14.26 | 10.72 |
| 3 | 76.25 | 13.11 | 9.19 |
| 4 | 73.87 | 13.54 | 9.61 |

On all four the worst path ran from the merge's usable cycle through the 40-bit compare
with the capture end cycle into `end_passed`, with the carry chain placed 34 to 37 rows
from the merge's registers (seed 2: from X60/Y67 to a chain at Y33 and back to Y69).
38e67b3 copies the end cycle into a register of the merge before the compare. Full run 33
placed and routed 38e67b3 the same way; synthesis stage `076b8c01`, netlist SHA-256
`d58a0e17...`. 60,758 of 83,640 LUT4 and carry cells (79 fewer than release 2.3), 53,954
flip-flops, 157 of 208 block RAMs, 122 I/O.

| Seed | `clk_core` 2.3 | `clk_core` 2.4 | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | Hold worst (ns) | `make full` |
|---|---:|---:|---:|---:|---|---:|---|
| 1 | 71.3 | **76.6** | 168.2 | 138.0 | 142.7, 162.0, 160.1, 152.2 | 0.258 | PASS |
| 2 | 78.3 | **71.8** | 138.9 | 137.5 | 145.5, 145.1, 159.5, 157.3 | 0.359 | FAIL, `clk_core` |
| 3 | 76.4 | **75.4** | 145.8 | 133.4 | 145.6, 156.6, 174.0, 175.9 | 0.359 | PASS |
| 4 (committed) | 73.0 | **76.0** | 141.1 | 140.9 | 165.7, 163.1, 159.5, 151.7 | 0.258 | PASS |

Seeds 1, 3 and 4 end with `full: PASS`: every clock met with no allow-fail option, hold
with no violation, the routed crossings with every static bound, the routed pins with
their standards and every DQ7 margin, bitstream packed. Seed 2 misses `clk_core` and so
packs no bitstream, while its hold, crossing, routed pin and DQ7 checks pass. The
committed seed moves from 2 to 4 (`SEED ?= 4` in the Makefile), chosen while seed 1 was
still routing, so the requirement of the committed seed and one of three others is met by
seed 4 with seeds 1 and 3. Seeds 2 to 4 took 58 to 62 minutes after synthesis and seed 1,
whose router took longest to clear its congestion, 85 minutes, beside the top-level list
and the netlist build.

The worst `clk_core` path is still the end compare on seed 2 (13.94 ns, 10.48 ns
routing): the copy sits with the merge (Y66 to Y72) but the carry chain went to Y30. On
seeds 1, 3 and 4 it is the merge's take into a port filter's queue through `load` (13.05,
13.26 and 13.16 ns, 10.85, 11.07 and 11.14 ns routing), a path of release 2.1's head
registers. A third form of the end test,
from a sample of the released cycle taken after the capture end rose and needing no
compare, was not tried.

## Clock crossings

`flow/cdc_check.py` inside `make full`, on the synthesized netlist and each seed's routed
netlist, SDF and report:

| Seed | Result | Static rows | Tightest static bound | First-stage rows, longest | Largest Gray skew |
|---|---|---:|---|---|---:|
| 1 | PASS | 265 | 2.095 ns of 4 (`divider_reset`, port 3) | 147, 7.481 ns of 8 | 0.637 ns |
| 2 | PASS | 265 | 2.006 ns of 4 (`eclk_stop`, port 2) | 147, 5.859 ns of 8 | 0.678 ns |
| 3 | PASS | 265 | 2.379 ns of 4 (`eclk_stop`, port 0) | 147, 5.959 ns of 8 | 0.743 ns |
| 4 | PASS | 265 | 1.811 ns of 4 (`eclk_stop`, port 0) | 147, 5.906 ns of 8 | 0.944 ns |

No crossing was added: `released_forgotten`, `commit_forgotten` and `port_live` are all
`clk_core` signals.

## Simulation

| Run | Result |
|---|---|
| `make -C tb/top full`, clean clone of 38e67b3, Verilator seed 1, `JOBS=4` | 148 of 149 in 61 min 13 s; `trigger_live` fails as listed. Every twin fails on its line. Worst stop 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with 370 ns ahead of it (`silent`), as in release 2.3 |
| `make -C tb/top full`, clean clone of d7c588c | 140 of 141 in 62 min 46 s, `trigger_live` as listed (before the new restart tests were merged) |
| `make -C tb/top restart-capture-tests restart-all-tests`, clone of 0965a5a | 10 of 10: the four new tests and `restart_all` pass, the five twins fail on their lines |
| `make -C tb/top rates`, clean clone of d7c588c, `JOBS=2` | `rates` pass (137 checks), 20.000 M records/s stored; `rates_capacity` pass (123 checks), 30.664 M records/s, 98.1 % of the bus; 10 min 48 s |
| `make sim4` on 38e67b3 | 19 passed, 0 failed |
| `make trace-unit` on 38e67b3, `make history-unit` on f3defe4 | pass, every planted copy caught; the merge bench's `twice_backlog`, outside `all`, fails as listed |
| `make -C tb/top netlist-smoke` on the netlist of full run 33, `JOBS=2` | 6 of 6: `reorder`, `link_events`, `saturate_stalls` (751 s), `restart_all` and `restart_capture` (213 s) pass, `negative` fails on its moved breakpoint as it must; 2 h 16 min with the netlist build, whose object files were compiled eight at a time beside its own make to save time |

Line coverage was not rerun on releases 2.3 and 2.4: the last figure is 97.9 % on
a17c2d8 (release 2.2). `acceptance-long`, the LUT bar, the Murphi models and the host
end-to-end tests were not rerun either. The top-level tests ran on Verilator seed 1
only; seed 2 still stops every run on the user fill's reset-walk check (Known issues).

## Placement

![seed 4](release_2_4_seed4.png)

Seed 4 as placed, coloured by top-level instance as in release 2.1's record.
