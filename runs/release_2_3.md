# Release 2.3 run (full run 31)

Release 2.3 mends three trace faults. The RTL is that of 6576f84 and the `VERSION`
change (0x00020003) of b50817f; full run 31 placed and routed 6576f84. Later commits
change tests and documents only. Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus 13.

| Fault | Mend | Tests that fail on 2be57f9 |
|---|---|---|
| the newest released cycle's records stay in the merge with the prototype held, so a host stop leaves them out and a restart puts them at the head of the new ring | a host stop with the usable cycle settled (unchanged for 256 core cycles) ends the capture at that cycle as a capture end would; a restart loads a floor at the released cycle and drops every head at or before it | `trace_stop_held`, `trace_restart_held`; trace unit `stop_ended`, `restart_end`, `restart_running` |
| a restart after a partial readout never takes effect | the SDRAM reader leaves `READ_PUSH` when a restart marker waits while stopped, and the readout FIFO is drained while the ring cannot be read | `trace_restart_partial`; trace unit `restart_partial` |
| a stop that comes while a restart is pending is dropped | the stop is held apart and taken after the restart marker; a later restart cancels it | trace unit `restart_stop` (23 of 40 rounds), merge bench `rsr` |

## How the merge rule was reached

The first mend (e24493f) let the newest cycle's records leave once it had been the
usable cycle for 256 core cycles. A design review of that form on a bench of the merge
alone found six faults before layout (Design review, rows M1 to M6): a restart backlog
broke the order and a capture end in it lost records, a loss record of the held cycle
left past a capture end, a restart, stop and restart ended stopped, old readout words
answered a read of the new ring, and the settle bound was 292, not 288. They were mended
in 5036b16 and dd5aef4. The trace unit's `loss_held` then failed on 5036b16, and the
top-level `loss_order` and `loss_order_b` failed on c72a8b0 (0 of 5 with the twins):
both pull port 0's cable while the testbench holds the prototype, so with any limit that
lets a held cycle leave, the loss record came after the other ports' records of its last
good cycle (row M7). In 6576f84 the limit stays at the cycle before the usable one, as in
release 2.2, and only a host stop writes the held cycle. Three starts of full run 31, on
b50817f, ef5da6c and c72a8b0, were stopped for these changes before routing.

## Units out of context

The trace unit, the only unit the mends touch, placed and routed alone with
`clk_core` at 100 MHz and `clk_sdram` at 166 MHz (`make -C tb/unit/trace ooc`):

| RTL | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| e24493f, first form | 122.38 / 163.21 | 126.79 / 156.79 | 120.80 / 167.62 |
| ef5da6c | 112.78 / 171.85 | 119.20 / 179.44 | 110.82 / 172.29 |
| 6576f84, as released | 118.60 / 174.46 | 120.63 / 162.50 | 114.12 / 158.33 |

Figures are `clk_core` / `clk_sdram` in MHz. `clk_core` keeps its third on every seed.
`clk_sdram` misses the unit target on seeds 2 and 3 of the release RTL, on the trace
FIFO's read side (from `valid_next` to `read_address`), which no release 2.3 change
touches and which moves by 20 MHz between seeds of the same RTL (Known issues, trace
unit timing out of context). The full image meets `clk_sdram` with room (below).

## Place and route

`make full SEED=n` for seeds 1 to 4 side by side in a clean clone of 6576f84 with an
empty `HOME`; synthesis stage `5bba994e`, netlist SHA-256 `4d294c73...`. 60,837 of
83,640 LUT4 and carry cells (351 more than release 2.2, the floor, the drain and the
stop order in the merge), 53,887 flip-flops, 157 of 208 block RAMs, 122 I/O.

| Seed | `clk_core` 2.2 | `clk_core` 2.3 | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | Hold worst (ns) | `make full` |
|---|---:|---:|---:|---:|---|---:|---|
| 1 | 78.7 | **71.3** | 155.8 | 134.6 | 166.0, 157.5, 181.0, 157.2 | 0.317 | FAIL, `clk_core` |
| 2 (committed) | 80.0 | **78.3** | 162.9 | 138.9 | 153.9, 164.5, 168.2, 157.2 | 0.359 | PASS |
| 3 | 76.3 | **76.4** | 142.4 | 135.4 | 155.1, 163.2, 138.1, 153.5 | 0.359 | PASS |
| 4 | 86.7 | **73.0** | 143.9 | 129.4 | 131.9, 167.1, 168.3, 147.0 | 0.258 | FAIL, `clk_core` |

Seeds 2 and 3 end with `full: PASS`: every clock met with no allow-fail option, hold
with no violation, the routed crossings with every static bound, the routed pins with
their standards and every DQ7 margin, bitstream packed. Seeds 1 and 4 miss `clk_core`
(71.3 and 73.0 MHz against 75) and so end with `full: FAIL` and no bitstream, while
their hold, crossing, routed pin and DQ7 checks pass. The requirement of the committed
seed and one of three others is met; release 2.2 met all four. The runs took 2 h 35 min
to 2 h 55 min beside the top-level list and the netlist build.

The worst `clk_core` paths, from each seed's `report.json`:

| Seed | Path (ns) | Routing (ns) | From | To |
|---|---:|---:|---|---|
| 1 | 14.03 | 12.38 | sequencer `overdue_q` | sequencer queue 3 `read_ptr` |
| 2 | 12.78 | 10.76 | port 1 hit collection `stage_valid` | sequencer `checked_cycle` |
| 3 | 13.08 | 11.43 | sequencer `overdue_q` | sequencer queue 1 `read_ptr` |
| 4 | 13.69 | 10.00 | trace merge `usable` | trace merge `limit_is_end` |

Seeds 1 to 3 are limited by release 1 paths into the sequencer, which the mends do not
reach. Seed 4 is limited inside the merge, by the 40-bit compare of the usable cycle
with the capture end that sets `limit_is_end`, a compare that release 2.2 had in the
same form and that now also selects the drain's end. Registering that compare a cycle
ahead, and the sequencer's release decision, were not tried (Known issues).

## Clock crossings

`flow/cdc_check.py` inside `make full`, on the synthesized netlist and each seed's
routed netlist, SDF and report:

| Seed | Result | Static rows | Longest static path | Tightest static bound | First-stage rows, longest | Largest Gray skew |
|---|---|---:|---|---|---|---:|
| 1 | PASS | 265 | 2.466 ns of 4 (`eclk_stop`, port 2) | the same | 147, 5.729 ns of 8 | 1.040 ns |
| 2 | PASS | 265 | 2.189 ns of 8 (`divider_reset`, port 1) | 2.061 ns of 4 (`eclk_stop`, port 0) | 147, 5.697 ns | 0.697 ns |
| 3 | PASS | 265 | 2.236 ns of 8 (`divider_reset`, port 1) | 2.061 ns of 4 (`eclk_stop`, port 0) | 147, 5.947 ns | 0.704 ns |
| 4 | PASS | 265 | 2.157 ns of 13.333 (`last_good`, port 3) | 2.115 ns of 4 (`eclk_stop`, port 0) | 147, 6.696 ns | 0.677 ns |

## Simulation

| Run | Result |
|---|---|
| `make -C tb/top full`, clean clone of 73763b6 (RTL of 6576f84), Verilator seed 1, `JOBS=6` | 138 of 139 in 77 min 7 s; `trigger_live` fails as listed. Every twin fails on its line. Worst stop 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with 370 ns ahead of it, as in release 2.2. The new `trace_stop_held`, `trace_restart_held`, `trace_restart_partial` and their eight twins pass; the restarted ring showed empty 11 and 9 core cycles after bit 1 rose |
| `make -C tb/top trace-stop-tests loss-order-tests`, clean clone of 3c7babe | 11 and 5 pass; on c72a8b0, whose limit let a settled cycle leave, `loss_order` and `loss_order_b` failed (`differs  trace record 0001a4`, one record out of cycle and port order) |
| `make -C tb/top netlist-smoke` on the netlist of full run 31 (73763b6) | 4 of 4: `reorder`, `link_events`, `saturate_stalls` pass, `negative` fails on its moved breakpoint as it must |
| `make -C tb/top rates`, clean clone of 73763b6, `JOBS=2` | `rates` pass (137 checks), 20.000 M records/s stored (20.034 written over 800 µs); `rates_capacity` pass (123 checks), 30.664 M records/s, 98.1 % of the bus; 16 min 17 s |
| four-state run on `reorder` (Icarus), `make sim4` on 4b20628 | 19 passed, 0 failed |
| `make -C tb/unit/trace all` on 73763b6 | every case passes, the new `stop-ended`, `restart-end`, `restart-running`, `restart-stop`, `restart-partial`, `loss-held`, `loss-held-short`, `merge-restart` and their twins included, in 3 min 19 s at `-j2` |

Line coverage was not rerun on release 2.3: the last figure is 97.9 % on a17c2d8
(release 2.2), and the mends change `trace_merge.sv`, `sdram_engine.sv` and
`trace_core.sv`. `acceptance-long`, the LUT bar, the Murphi models and the host
end-to-end tests were not rerun either.

## Placement

![seed 2](release_2_3_seed2.png)

Seed 2 as placed, coloured by top-level instance as in release 2.1's record.
