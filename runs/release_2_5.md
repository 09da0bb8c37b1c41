# Release 2.5 run (full runs 34 to 36)

Release 2.5 mends the trace merge for several restarts of the whole prototype queued in
the port FIFOs at once. The RTL is that of 29e027e: the mend of 0c144a7 and `VERSION`
0x00020005. Later commits change tests, documents, the floorplan script, synthesis and the
place-and-route script. No layout of this RTL finished: with the synthesis of 29e027e the
heap placer cannot legalise the netlist on any seed and the static placer, which can,
misses `clk_sdram`; with synchronous resets in logic (fe98092) every seed legalises, and
the run was stopped while routing. The last finished layout is still full run 33 of
38e67b3 (`runs/release_2_4.md`).
Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.

## Cause and mend

With the SDRAM side held in reset, records wait in the port FIFOs. The merge tagged each
cycle it compared with a one-bit count, toggled at each forgetting, and moved a port's tag
only once its last open loss record had left. After two restarts of the whole prototype
nothing had left, so every port still held the first count's tag when `count_now` toggled
back to it. The first count's records then read as the current count, with cycles far
past its usable cycle, and never became eligible; the host stop found nothing before its
end and wrote the stop marker at once.

Each record now carries a 16-bit count tag beside it in its port FIFO (the FIFO's words
grow from 128 to 144 bits and stay in four DP16KD). The merge steps `count_now` in the
core cycle after `released_forgotten` rises, the filters copy it, and an event takes the
tag of its budget stage, a loss record that of its loss. Tags compare as serial numbers,
so up to 32,767 counts may wait at once (Trace design notes, Restart of the whole
prototype). The per-port tag rules went. A written loss leaves the filter's queue of two
and is counted until its record leaves, so open losses are bounded by the FIFO; before,
a third loss while two records waited in the FIFO was dropped.

| Test | eae2234, before the mend | 29e027e |
|---|---|---|
| trace unit `backlog-twice` (SDRAM side in reset across two restarts) | `FAIL TRACE_STORED 1, expected 972`; after a trace restart `FAIL new ring TRACE_STORED 0, expected 929` | pass, 972 and 929 records, `TRACE_OVERFLOWS` 0 |
| trace unit `backlog-thrice` (three restarts) | `FAIL TRACE_STORED 720, expected 1263`; every port drops its third loss (`TRACE_OVERFLOWS` 1) | pass, 1,263 and 963 records |
| merge bench `twice_backlog` | `FAIL twice_backlog: item 132 is the stop marker, expected the record of port 1, cycle 3ab2bafede` at phases 0, 4, 8 and 12 | pass, now in `merge-count` and CI |
| merge bench `late_drain` (a loss record written 49 core cycles after the forgetting) | passes (the old merge kept a lost port in the old count until its loss record left) | pass; the copy that tags a loss record at its write fails |

The eae2234 runs built the same benches against that commit's trace RTL outside the tree.
Each new case has a twin that fails on its own line, and the merge bench's planted copies
(tags of two bits, the floor or the capture end tagged with `count_now`, the loss record
tagged at its write) each fail on an exact line (Verification plan, trace unit).

## Units out of context

`make -C tb/unit/trace ooc` on 29e027e's RTL (`clk_core` at 100 MHz, `clk_sdram` and
`clk_dq7` at 166 MHz):

| Seed | `clk_core` | `clk_sdram` |
|---|---:|---:|
| 1 | 109.31 | 186.29 |
| 2 | 119.70 | 170.65 |

Both meet the unit targets. `clk_core` is limited on seed 1 by port 1's token budget
(`s2_valid` through the `tokens_next` carry chains, 9.15 ns), as in release 2.4, not by
the merge.

## Place and route

Synthesis stage `cbe6728a`, netlist SHA-256 `5f3b004b...`: 62,224 of 83,640 LUT4 and carry
cells (+1,466 on release 2.4), 54,877 flip-flops (+923), 157 of 208 block RAMs, 122 I/O.

| Run | Flow | Result |
|---|---|---|
| full run 34, 29e027e, heap | as release 2.4 | every seed still in its first legalisation after 80 minutes; stopped. nextpnr's limit of tries per cell was 147,157,896 |
| full run 34, dc5d4dc, heap | limit 10,000 tries | every seed fails its first legalisation, three on `g_port[2].u_link.fifo.next_rows[1]_TRELLIS_FF_Q_67`: `Unable to find legal placement ... after 10001 attempts` |
| full run 34, dc5d4dc, static placer | `PLACER=static` | legal in about 10 minutes. Seeds 3 and 4 routed: `clk_core` 78.37 and 82.41 MHz, `clk_sdram` 116.41 and 113.53 MHz (missed), every other clock met, hold passes; the routed crossing check fails on port 1's `eclk_stop` (4.939 and 5.164 ns against 4) and, on seed 4, `divider_reset` (4.245 ns). Seeds 1 and 2 were stopped while routing (placer estimates `clk_sdram` 74.0 and 87.2 MHz) |
| full run 35, b8236c7, heap | floorplan places the lookup logic named after the hold flag by its nets | every seed fails its first legalisation (port 2's link FIFO and `beat_reset`, port 0's `u_split`) |
| probe, heap, no floorplan | seed 1, 10,000 tries | fails on `g_port[0].u_link.beat_reset.stage_TRELLIS_FF_Q` |
| probe, heap, 1,000,223 tries | seeds 1, 2 and 4 | fail on `g_port[0].u_port.log_queue[1]` and `g_port[2].u_port.u_pipe.c3_op` flops |
| probe, heap, `--placer-heap-beta` 0.8 and 0.7 | seed 1 | both fail on `g_port[2].u_link.beat_reset.stage_TRELLIS_FF_Q` |
| probe, release 2.4's netlist, heap, 10,000 tries | seed 1 | first legalisation passes in 270 s, as with its own limit of 77,047,017 |

What changed in the netlist: 923 more flip-flops, all in the two largest control sets
(`clk_core` without a reset, and the port resets), and 224 control sets as before. nextpnr
gives every flip-flop of a slice tile one clock and one reset net and both flip-flops of a
slice one clock enable, so a control set takes whole tiles. The control sets need at least
6,993 of the 10,455 tiles against 6,878 in release 2.4. We think the heap legaliser,
which puts each flip-flop near its place in the analytic solution rather than packing
flip-flops by control set, then runs out of tiles that can take a flip-flop of a small
control set (a reset synchronizer's three stages, for example); this was not checked
inside nextpnr. The floorplan was not the cause: without it
the legalisation fails the same way. It did put 1,442 cells of the four ports' user
lookup logic, named after one port's copy of the table hold flag, into port 2's region
(19,782 cells in release 2.4, 21,659 now); b8236c7 places those cells by their nets, which
brings port 2's region to 20,216 cells, but not the legalisation.

Full run 36 (fe98092) keeps the RTL and changes synthesis: synchronous resets and sets go
into the LUTs ahead of the flip-flops instead of onto their LSR pins (`flow/synth.sh`). The
control sets drop from 224 to 57, those with a logic-driven LSR from 164 (1,771 flip-flops)
to 6 (184), and the tiles they need at least from 6,993 to 6,895; LUT4 cells grow by 791
(37,401) and flip-flops stay at 54,877. Synthesis stage `8f13ea25`. Every seed passes its
first legalisation with 10,000 tries per cell.

Full run 36 placed seeds 1 to 4 side by side in a clean clone. Their placer estimates
were `clk_core` 73.08 and 74.70 MHz and `clk_sdram` 105.50 and 100.24 MHz on seeds 1 and 4.
When this record was written all four were routing, with 142,754 to 174,257 arcs left
after 8 to 14 minutes of router1, and the run was stopped there, so full run 36 gives no
routed figure.

The static placer packs control sets itself and legalises. Its `clk_sdram` misses come
from a reset fanout on seed 3 (`u_rst_sdram_power` placed at row 8, 8.59 ns to the SDRAM
engine at row 93) and the trace FIFO's read side along the bottom edge, and its crossing
faults from port 1's edge clock stop and divider reset, which the heap runs placed next to
their I/O. Neither was worked on in this run.

![static placer, seed 3](release_2_5_static_seed3.png)

Seed 3 of the static placer as routed, coloured by top-level instance as in release 2.1's
record.

## Clock crossings

No crossing was added: the count tag is a `clk_core` signal from the merge to the four
filters. The crossing check on the synthesized netlist passes in CI; on the routed static
seeds it fails as above.

## Simulation

| Run | Result |
|---|---|
| `make -C tb/top full`, clean clone of 29e027e, Verilator seed 1, `JOBS=3` | 148 of 149 in 2 h 24 min beside the place-and-route runs; `trigger_live` fails as listed. Every twin fails on its line. Worst stop 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with 370 ns ahead of it |
| `make -C tb/top rates`, clone of 29e027e, `JOBS=2` | `rates` pass (137 checks), 20.000 M records/s stored; `rates_capacity` pass (123 checks), 30.664 M records/s, 98.1 % of the bus; 20 min 4 s beside the place-and-route runs |
| `make sim4` on 29e027e | 19 passed, 0 failed |
| `make -C tb/unit/trace all` on 7ac9630 | pass, every planted copy and twin caught, 5 min 10 s |
| `make -C tb/top netlist-smoke` on the synthesized netlist of 29e027e (`5f3b004b...`), `JOBS=2` | 6 of 6: `reorder`, `link_events`, `saturate_stalls` (1,368 s), `restart_all` and `restart_capture` pass, `negative` fails on its moved breakpoint as it must; 3 h 45 min with the netlist build beside the place-and-route runs, some objects compiled beside its own make |
| the same on fe98092's netlist (synchronous resets in logic) | not run: its testbench build was stopped after 20 minutes to leave the machine to the place-and-route runs |
| `.ci/run`, clean clones of b8236c7 and fe98092, empty `HOME` | 20 of 20 parts in 21 min 25 s and 28 min 37 s beside four place-and-route runs (`runs/ci_time.md`) |

Line coverage, `acceptance-long`, the LUT bar, the Murphi models and the host end-to-end
tests were not rerun.
