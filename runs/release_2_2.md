# Release 2.2 run (full run 30)

Release 2.2 mends five faults of release 2.1 and makes the crossing check bound every
static crossing. The RTL changes are in 50fb36b and the `VERSION` change (0x00020002)
in 19f4a40, whose RTL and constraints full run 30 placed and routed. Later commits
change tests, documents, the crossing check and a comment of `trace_merge.sv`; the
netlist that `make synth` gives at a17c2d8 is byte-identical to full run 30's
(SHA-256 `cdb4085b...`). Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046,
Icarus 13.

| Fault | Mend | Test that fails on 36c0c7b |
|---|---|---|
| a read of trace word 0 after the ring's last word is never answered | the readout expects the next address only while a stored word follows it, compared at full width | trace unit `readout` |
| reads lose their hits after a resume with a write deficit | stage C0 marks only an AW that takes from the deficit as quiet | `resume_deficit`, `resume_deficit_late` |
| a port in step with a held-out port is never checked for admission | a port's first check goes ahead of re-checks, and held-out ports take their re-checks in turn | `admit_in_step`, `admit_two_held` |
| a loss record can leave after other ports' records of its last good cycle | the merge lets a cycle's records leave only once a later cycle is released, or at the capture end | `loss_order`, `loss_order_b`, trace unit `loss_order` |
| `toggle_sync` delivered unused | removed from the sources | `make hierarchy` |
| static crossings have no routed bound | `flow/cdc_check.py` bounds each against its handshake | `tests/model/test_cdc_static.py` |

## Units out of context

Each unit that the mends touch was placed and routed alone at 100 MHz for `clk_core`
on 50fb36b, about a third above its 75 MHz, before the full run.

| Unit | Release 2.1 | Release 2.2 |
|---|---|---|
| sequencer unit (`make -C tb/unit/seq ooc`), seed 1 | 126.23 MHz | 125.96 MHz |
| port core (`make -C tb/unit/portb ooc`), seeds 1 and 2 | 116.81, 110.39 MHz | 111.64, 106.18 MHz |
| trace unit (`make -C tb/unit/trace ooc`), seed 1, `clk_core` / `clk_sdram` at 166 | 122.88 / 173.25 MHz | 125.79 / 179.34 MHz |

## Place and route

`make full SEED=n` for seeds 1 to 4 side by side in a clean clone of 19f4a40 with an
empty `HOME`; synthesis stage `3f3682ce`. 60,486 of 83,640 LUT4 and carry cells (45
more than release 2.1), 53,753 flip-flops, 157 of 208 block RAMs, 122 I/O.

| Seed | `clk_core` 2.1 | `clk_core` 2.2 | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | Hold worst (ns) | `make full` |
|---|---:|---:|---:|---:|---|---:|---|
| 1 | 79.1 | **78.7** | 165.8 | 136.7 | 147.0, 169.4, 148.2, 158.6 | 0.258 | PASS |
| 2 (committed) | 79.3 | **80.0** | 155.0 | 126.6 | 150.4, 167.1, 171.8, 142.4 | 0.263 | PASS |
| 3 | 80.0 | **76.3** | 142.2 | 140.4 | 144.0, 155.1, 155.7, 154.3 | 0.359 | PASS |
| 4 | 76.8 | **86.7** | 161.6 | 135.0 | 144.4, 174.9, 148.5, 139.4 | 0.317 | PASS |

Every seed ends with `full: PASS`: every clock met with no allow-fail option, hold
with no violation, the routed crossings, the routed pins with their standards and
every DQ7 margin, bitstream packed. The runs took 2 h to 2 h 40 min each beside the
top-level testbench runs. The seed logs also hold the `FAIL` lines of a first start
on 50fb36b that was stopped for the `VERSION` change; its place-and-route processes ran
on for an hour beside these until they were found and stopped, which slowed the
placement.

The worst `clk_core` paths, from each seed's `report.json`:

| Seed | Path (ns) | Routing (ns) | From | To |
|---|---:|---:|---|---|
| 1 | 12.71 | 10.69 | sequencer `before_q` | sequencer queue 1 `read_ptr` |
| 2 | 12.50 | 10.49 | port 0 front `ev_first` enable | port 0 record FIFO `pop_record` |
| 3 | 13.10 | 11.08 | sequencer `late_q` | sequencer queue 1 `read_ptr` |
| 4 | 11.54 | 9.08 | port 1 context pipeline `c2_read` | port 1 open-write table |

The sequencer's release decision into a queue read pointer, release 1 logic that the
admission change does not reach, is again the worst path on two seeds, and seed 3 has
1.8 % to spare. Registering that decision was not tried.

## Clock crossings

`flow/cdc_check.py` of ae15e39 with its waivers, run on the synthesized netlist and each
seed's routed netlist, SDF and report (the check inside `make full` was the one of
19f4a40, which passed too but gave static crossings no figure):

| Seed | Result | Static rows | Longest static path | First-stage rows, longest | Largest Gray skew |
|---|---|---:|---|---|---:|
| 1 | PASS | 265 | 2.396 ns of 4 (`eclk_stop`, port 0) | 147, 6.693 ns of 8 | 0.831 ns |
| 2 | PASS | 265 | 2.172 ns of 4 (`divider_reset` into port 3's divider) | 147, 5.418 ns | 0.789 ns |
| 3 | PASS | 265 | 2.518 ns of 4 (`eclk_stop`, port 2) | 147, 6.564 ns | 0.723 ns |
| 4 | PASS | 265 | 2.236 ns of 8 (`divider_reset` into port 1's deserializers) | 147, 6.000 ns | 0.639 ns |

By group on seeds 2, 3 and 4 (ns, worst of the group against its limit):
`divider_reset` into the deserializers 1.932 to 2.236 of 8, into the dividers 1.751
to 2.172 of 4, `eclk_stop` 1.831 to 2.518 of 4, `have_good` 1.132 to 1.663 and
`last_good` 1.681 to 2.038 of 13.333, `loss_reason` 1.453 to 1.517 and `snap_sdram`
1.470 to 1.785 of 26.666, `request_word` 1.180 to 1.522 of 16. Every row would also
pass against one capture period. Setup time and clock-tree skew are not in these
bounds, as for the first stages.

## Simulation

| Run | Result |
|---|---|
| `make -C tb/top full`, clean clone of 5979526, Verilator seed 1, `JOBS=7` | 127 of 128 in 73 min 4 s; `trigger_live` fails as listed (128 passed, 2 failed). Every twin fails on its line. Worst stop 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with 370 ns ahead of it (`silent`), as in release 2.1 |
| `make -C tb/top netlist-smoke` on the netlist of 5979526 (byte-identical to full run 30's) | 4 of 4: `reorder`, `link_events`, `saturate_stalls` pass, `negative` fails on its moved breakpoint as it must; the netlist build took most of the 1 h 43 min beside the coverage and CI runs |
| `make -C tb/top rates`, clean clone of 5979526, `JOBS=2` | `rates` pass (137 checks), 20.000 M records/s stored (20.034 written over 800 µs); `rates_capacity` pass (123 checks), 30.664 M records/s, 98.1 % of the bus; 21 min 10 s |
| `make -C tb/top coverage`, clean clone of a17c2d8, `JOBS=5` | 97.9 % of the RTL's lines, every unit at 94.2 % or more, all 78 unhit lines noted; 74 of the 75 coverage runs pass, `trigger_live` fails as listed; 62 min 10 s (run record Line coverage of the top-level list, section Release 2.2) |
| four-state run on `reorder` (Icarus) | 19 passed, 0 failed |
| `make trace-unit` | every case passes, `readout` and `loss_order` included, in 4 min 53 s at `-j2` |
| trace status lag | run record Trace status lag |

`acceptance-long`, the Murphi models and the host end-to-end tests were not rerun on
release 2.2. Verilator seed 2 stops every top-level run on a simulation-only check in
the user fill (known issues), so the lists ran on seed 1.

## Placement

![seed 2](release_2_2_seed2.png)

Seed 2 as placed, coloured by top-level instance as in release 2.1's record.
