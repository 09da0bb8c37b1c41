# Release 2.1 run (full run 29)

Release 2.1 takes release 2.0's two `clk_core` limits out of the single cycle (head
registers at the trace merge with a registered pop, a registered host read decode and
flash bus decode), chooses the port core's forwarded ID entry at the end of C1, holds
the host's trace stop, and reads `VERSION` 0x00020001. Its RTL, constraints and flow
are those of commit bb5a050; later commits change documents, tests and host software only.
Pins, clocks and LPF constraints are release 2.0's. Tools: yosys 0.69, nextpnr-ecp5
0.11.1, Verilator 5.046, Icarus 13.

## Place and route

`make full SEED=n` for seeds 1 to 6 side by side in a clean clone of bb5a050 with an
empty `HOME`; synthesis stage `aeec7b02`. 60,441 of 83,640 LUT4 and carry cells,
53,751 flip-flops, 157 of 208 block RAMs, 122 I/O (seed 2).

| Seed | `clk_core` 2.0 | `clk_core` 2.1 | `clk_sdram` 2.0 | `clk_sdram` 2.1 | `clk_usb` 2.1 | Link `sclk` 0 to 3, 2.1 | Hold worst (ns) | `make full` 2.1 |
|---|---:|---:|---:|---:|---:|---|---:|---|
| 1 | 73.1 (missed) | **79.1** | 159.9 | 156.5 | 148.4 | 156.1, 157.6, 164.0, 158.7 | 0.359 | PASS |
| 2 (committed) | 77.2 | **79.3** | 167.5 | 153.7 | 129.1 | 151.2, 130.6, 138.5, 154.9 | 0.359 | PASS |
| 3 | 80.0 | **80.0** | 161.9 | 132.9 | 132.1 | 141.5, 146.8, 178.7, 168.3 | 0.258 | PASS |
| 4 | 71.2 (missed) | **76.8** | 159.4 | 151.9 | 135.2 | 160.0, 149.1, 160.8, 148.4 | 0.359 | PASS |
| 5 | 76.1 | **75.5** | 160.6 | 172.4 | 132.5 | 149.9, 154.9, 184.8, 149.2 | 0.263 | PASS |
| 6 | 70.9 (missed) | **80.1** | 133.1 | 148.3 | 150.2 | 153.7, 149.8, 150.5, 159.9 | 0.359 | PASS |

Every seed ends with `full: PASS` (every clock, hold with no violation, the routed
crossings, the routed pins and every DQ7 margin, bitstream packed). `clk_core` now
lands between 75.5 and 80.1 MHz over six seeds, against 70.9 to 80.0 before; the
lowest seed, 5, has 0.7 % to spare, so the margin is thin on some seeds. Under a
load average of 10 to 46 each seed took about two hours.

## Paths that now limit `clk_core`

Read afterwards from each seed's routed timing report (`report.json` of nextpnr in
the run's build folder), the worst `clk_core` to `clk_core` path:

| Seed | Path (ns) | Routing (ns) | Cells | From | To |
|---|---:|---:|---:|---|---|
| 1 | 12.64 | 10.63 | 11 | sequencer `not_empty_q` | sequencer queue 3 `read_ptr` |
| 2 | 12.61 | 10.95 | 9 | sequencer `overdue_q` | sequencer queue 3 `read_ptr` |
| 3 | 12.51 | 10.42 | 11 | port 0 context pipeline `c2_aw` | port 0 user hold counter (`u_user.hold`) |
| 4 | 13.03 | 11.20 | 10 | sequencer `not_empty_q` | sequencer queue 3 `read_ptr` |
| 5 | 13.25 | 11.23 | 11 | sequencer `same_q` | sequencer queue 1 `read_ptr` |
| 6 | 12.48 | 10.28 | 13 | port 0 context pipeline `c2_read` | port 0 context pipeline C2 entry (`c2_aw` carry chain) |

Neither of release 2.0's two limits (the merge's take, the host read decode) is the
worst path on any seed. Four seeds are limited by the sequencer's release decision:
the registered queue state (`same_q`, `not_empty_q`, `overdue_q`) goes through LUT
levels (seven on seed 5) to `release_cycle`, then to the queue memory's read data and the
queues' `not_empty`, and ends at a queue's read pointer. On seed 5 two hops carry
most of it: 3.32 ns from `release_cycle` to queue 3's store output and 2.60 ns from
there to queue 1's `not_empty`, because the four queues are spread around the
sequencer. The other two seeds are limited in port 0's context pipeline, where the
C2 allocation (`alloc`, 3.54 ns of routing on seed 3) feeds the user hold-off's
counter through a carry chain. Each path is 80 to 85 % routing. The sequencer's
path is release 1 logic that release 2.1 did not change; the port path runs into
release 2's user hold-off. Both pass on every seed. Registering the release decision
before the queues' read pointers would be the next step for more margin on the
sequencer path; it was not tried.

## Reproducible image

A second clean clone of bb5a050 in another folder ran `make full SEED=2` beside the six.
Both end `full: PASS` with the same stage key (`40ccb04e`, now that the key leaves
out the build folder's location), and their bitstreams (SHA-256 `d26acd253551e526...`)
and SDF are byte-identical. The same held for release 2.0 (run record Reproducible
image).

## LUT bar

`make lut-bar LUT_BAR_COMMIT=bb5a050`: 1,016 LUT sites added against a bar of 988, not
met (1,026 in release 2.0), with 17 block RAMs beside it (the 16 user tables and the
fill's copy, 3,072 bits used; 157 of 208 in the image). Run record LUT bar of the
second release, section Release 2.1.

## Units out of context

Each unit that release 2.1 changes was placed and routed alone at 100 MHz for
`clk_core`, about a third above its 75 MHz, before the full run.

| Unit | Release 2.0 | Release 2.1 | Limits release 2.1 | Run record |
|---|---|---|---|---|
| port core (`make -C tb/unit/portb ooc`), seeds 1 to 4 | 106.29, **90.38**, 109.69, 113.53 MHz | 116.81, 110.39, 103.59, 109.41 MHz | allocation and free logic into the free list, the open bits' write enable; no longer the ID table loop | Port core out-of-context runs, Release 2.1 |
| trace unit (`make -C tb/unit/trace ooc`), `clk_core` | 116.12, 113.70 MHz (seeds 1, 2) | 122.88, 123.17, 111.99, 124.64 MHz | the filters' token budgets; no path from the merge to a filter | Trace unit out of context with the merge's head registers |
| trace unit, `clk_sdram` at 166 MHz | 181.46, 170.15 MHz | 173.25, **163.83**, 170.42, 178.28 MHz | trace FIFO read address on seed 2, which the change does not touch (known issues) | the same |
| host bridge (`make host-ooc`), `clk` | 117.81, 109.13 MHz (seeds 1, 2) | 122.90, 120.35, 116.54, 126.39 MHz | the global settings' own decode, a response FIFO pointer, the mirror's write data | Host bridge out-of-context runs, Release 2.1 |

The port core's seeds 3 to 6 come out lower than before on paths outside the ID table
loop, so the gain is in the worst seed: over six seeds the lowest figure rises from
90.38 to 103.59 MHz.

## Release 2.0's open test items

| Item | Now | Where |
|---|---|---|
| port core bench on the acceptance traffic | the bench writes the user tables as the fill engine does, with the hold over each walk; all 207 case runs pass, `acceptance_p0` included, and a wrong table word or a hold-off moved by one event fails; the bench is part `portb-unit` of `make test` (2 to 3 minutes) | run record Port core bench with the user tables written |
| hold-off lines of `user_w_replay_write` and `user_two_ports` | taken from `PORT_STATUS` bit 6 as the run goes and the model rerun on them, so the host path's timing no longer moves them; with the registered read decode the replay write lands a cycle later and the test still passes | run record User tests: measured hold-off, walk ties and the first write after a core reset |
| a `COND_USER` write on the cycle after a walk ends | `user_walk_tie` lands a second write 137, 135 and 136 core cycles after the first (136 is the walk's last cycle), twin fails | the same |
| review H3, the first host command after a core reset | `user_first_write`: the write queued in the reset is the first command after it, then matching and rejecting traffic checked at the pins against the model, twin fails | the same |
| the interface's hold-off line for a write during a fill | rewritten for the shared engine (the walk restarts ahead of pending ports, hold-off ends at W + 138), the section User tables and hold-off read against `user_fill.sv`, `user_match.sv` and `regbank.sv` and three more statements corrected, the H3 dependence stated | Interface, User tables and hold-off |
| five unhit lines without a note | noted with their reasons (`usb_fifo.sv` out-of-order lines need a one-clock `TXE#` the FT232H model never gives; the sequencer's condition-only log arm needs step settings changed while armed; `LATE_COUNT` needs a live port lagging past the 72-cycle deadline, which the model has no way to predict) | `tb/top/coverage_notes.txt` |
| a host trace stop | found by the host software: the one-cycle `CONTROL` bit 4 was dropped outside a take cycle; now held until the stop marker goes out, with a unit bench of stop and restart at every phase whose copy without the hold fails | `tb/unit/trace` `merge-stop` |

## Simulation on the release RTL

Clean clone of e717a6e plus the `VERSION` change (bb5a050), Verilator seed 1.

| Run | Result |
|---|---|
| `make -C tb/top rates` | `rates` pass (137 checks), 20.025 M records/s stored; `rates_capacity` pass |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | all five pass, 135 checks each |
| `make -C tb/top netlist-smoke` | `reorder`, `link_events`, `saturate_stalls` pass, `negative` fails on its moved breakpoint as it must |
| `make -C tb/top full` | not finished when this record was first written: 80 of 116 runs had ended, none failed; the whole list then ran on 0cc5dc2, below |
| `make -C tb/top coverage` | not rerun on bb5a050: the first build was stopped by the out-of-memory killer beside seven place-and-route runs; it then ran on 0cc5dc2, below |
| `make sim4` | 19 passed, 0 failed (part of `make test`) |

### The top-level list on 0cc5dc2

0cc5dc2 changes only the form of `rtl/link/crc16.sv` for the simulator (the term
positions as parameters) and the testbench's compile flags (run record CI time); the
synthesized netlist is byte-identical to full run 29's. In a clean clone of 0cc5dc2
with an empty `HOME`, Verilator seed 1, `JOBS=6`, beside a clean-clone CI run:

| Run | Result |
|---|---|
| `make -C tb/top full` | 115 of 116 in 66 min 39 s; `trigger_live` fails as listed (128 passed, 2 failed). Every wrong-expectation twin fails on its planted line. `user_w_replay_write` passes (126 passed, 0 failed) with its hold-off taken from the pod, and so do `user_two_ports`, `user_walk_tie` and `user_first_write`. Worst stop 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with the budget's 370 ns ahead of it (release 2.0: 1,195.6 and 1,383.3 ns) |
| `make -C tb/top coverage` | 97.9 % of the RTL's lines, every unit at 94.2 % or more, every unhit line with a noted reason (run record Line coverage of the top-level list, section Release 2.1) |

## Placement

![seed 2](release_2_1_seed2.png)

Seed 2 as placed, coloured by top-level instance as in release 2.0's record.
