# Release 1.1 run (full runs 26 and 27)

Release 1.1 adds three changes to release 1.0: DQ7's read is captured on `clk_dq7`,
PLL0 `CLKOS3`, 0.833 ns behind `clk_sdram` (run record DQ7 capture clock); the SDRAM
side sees every reset on a clock edge, the data lanes through a reset synchronizer of
their own (run record SDRAM resets on clock edges); and a lost port leaves the live
set once its drain is done, not after its flush walk (run record Link loss drain).
The RTL is that of commit 3ba4516; the constraints and flow are those of commit
c311caf, which moves DQ7's capture flop (full run 26 below) and makes routing fail on
a cut-short output (full run 27 below). Synthesis stage `b30ad66a`: 61,202 of 83,640
LUT4 and carry cells after packing, 140 of 208 block RAMs, 122 I/O. Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.

## Place and route

`make full SEED=n` for seeds 1 to 4 side by side in the working checkout (full run
27), the routed checks of seeds 1 and 4 run again on their second routing (below).

| Seed | `clk_core` | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | `clk_ref` | Hold | Crossings | Pins | DQ7 | Bitstream |
|---|---:|---:|---:|---|---:|---|---|---|---|---|
| **1** (committed) | **76.2** | **161.0** | 141.5 | 154.4, 156.4, 157.2, 141.4 | 355.2 | 0 violations, 0.317 ns | pass | pass | pass | packed |
| 2 | not placed | | | | | | | | | |
| 3 | not placed | | | | | | | | | |
| 4 | **77.2** | **178.2** | 141.3 | 151.1, 149.6, 160.4, 142.3 | 339.4 | 0 violations | pass | pass | pass | packed |

Seeds 2 and 3 stayed in the heap placer's first legalisation and were stopped after
55 minutes (below), so they have no figures. Every clock, hold, the crossings, the
routed pins and every DQ7 margin pass on seeds 1 and 4 with no allow-fail option, and
both bitstreams packed (1.68 MB). The committed seed is now 1 (`SEED ?= 1` in the
Makefile, the only change after commit c311caf that a stage reads), because seed 2,
the committed seed of release 1.0, does not place.

Clocks in MHz against `clk_core` 75, `clk_sdram` 125, `clk_usb` 60, `sclk` 125 and
`clk_ref` 25.

Against the release 1.0 run (full run 25, commit 996b613):

| Clock | Run 25 (release 1.0), seeds 1 to 4 | Run 27 (release 1.1), seeds 1 to 4 |
|---|---|---|
| `clk_core` (MHz) | 84.6, 84.8, 79.6, 82.2 | 76.2, not placed, not placed, 77.2 |
| `clk_sdram` (MHz) | 122.1, 132.2, 129.2, 121.8 | 161.0, not placed, not placed, 178.2 |
| `clk_usb` (MHz) | 123.4, 149.3, 137.6, 145.8 | 141.5, not placed, not placed, 141.3 |
| DQ7 read setup (ns) | seed 2 −0.057, seed 4 −0.244 | seed 1 0.711, seed 4 0.647 |
| `make full` | FAIL on every seed (DQ7) | PASS on seeds 1 and 4 |

`clk_sdram` gained 40 to 56 MHz on the seeds that place, from the lanes' own reset and
the trace FIFO head word worked from a registered address. `clk_core` lost about 6 MHz
against release 1.0's seeds. Its worst path on seed 1 of run 26 runs from port 0's
event splitter through `record_arrival[0]` to a LUT at (46,81) and back to the link
FIFO's pop at (30,53), 11.04 ns of routing in 13.23 ns; on the trial run of the merged
RTL it was the merge's usable-cycle compare and the sequencer's release. No path
changed by release 1.1 was found among them, and the margin is 1.6 to 2.9 % on the
seeds that place.

## DQ7

`make dq7-margin` on the routed image, margins in ns:

| Seed | Write setup | Write hold | Read setup | Read hold | Crossing into `clk_sdram`, setup / hold (worst bit) | Routed bound of the crossing (`make cdc`) |
|---|---:|---:|---:|---:|---|---|
| 1 | 0.594 | 2.703 | 0.711 | 0.760 | 5.893 / 0.935 | 0.974 of 7.167 |
| 4 | 0.594 | 2.703 | 0.647 | 0.818 | 5.912 / 1.090 | 0.955 of 7.167 |
| 1, run 26 (flop at X18/Y92) | 0.594 | 2.703 | 0.774 | 0.726 | 5.855 / 0.937 | 1.012 of 7.167 |

The capture flop at X17/Y93 has 0.722 ns (seed 1) and 0.786 ns (seed 4) from the pad
against 0.659 ns at X18/Y92, so the move cost 63 to 127 ps of read setup. The read
figures rest on the assumed input buffer (1.0 ns) and clock tree skew (0.3 ns).

## What happened on the way

Full run 26 fixed the capture flop at X18/Y92, the tile above the output and enable
flops, as the DQ7 capture clock record chose it. Seed 1 passed every check (`clk_core`
75.6, `clk_sdram` 162.7 MHz, read setup 0.774 ns, hold 0.726 ns). Seeds 2, 3 and 4
and the clean clone's seed 2 stayed in the heap placer's first legalisation for 50
minutes without a line of output and were stopped. Row 92 lies inside port 0's
region (rows 49 to 92), and nextpnr gives all flip-flops of a slice tile one clock,
so the legaliser kept trying port 0's cells in a tile held by the only `clk_dq7` flop.
The flop moved to X17/Y93, outside every region, at a cost of up to 0.2 ns of read
setup against the trial placement's figures.

Full run 27 on that floorplan placed seeds 1 and 4, but seeds 2 and 3 again stayed in
the first legalisation (55 minutes, stopped). The move did not cure the stall on those
two seeds, so its cause is not the capture flop's tile alone; it was not found in this
run. The trial run of the merged RTL before the `DCCA` on `clk_dq7` placed seeds 1 and 4
too, and the DQ7 capture clock record placed seeds 2 and 4 with the `DCCA`, about 30
minutes each.

During full run 27 the disk filled while seeds 1 and 4 wrote their routed outputs.
nextpnr exited 0 with the SDF cut short and the timing report empty, the stage passed
and packed, and the routed checks then failed (`hold: routed.sdf: unbalanced
parentheses`, `cdc: cannot read routed results`, `dq7_margin: cannot run`). Routing now
checks its outputs (`flow/routed_outputs.py`, which fails on the cut-short files of
that run and on the planted cases of its tests). Seeds 1 and 4 were routed again from
their placements, which were whole, with `flow/route.sh` of commit c311caf, and the
routed checks were run on the new outputs. A clean clone of commit c311caf ran `make
full SEED=1` from scratch with an empty HOME.

The clean clone of commit c311caf with an empty HOME ended `full: PASS, seed 1, every
clock met, bitstream packed, hold-routed cdc-routed pins-routed dq7-margin pass`, with
`clk_core` 75.5 and `clk_sdram` 161.0 MHz. Its bitstream and SDF are not byte for
byte those of the working checkout's seed 1 (76.2 MHz), which was routed a second
time from its placement by hand after the full disk; the cause of the difference was
not looked into.

## Simulation on the release RTL

| Run | Result |
|---|---|
| `make -C tb/top full` (Verilator, seed 1, JOBS 4) | 93 of 94 pass; `trigger_live` fails as listed. Worst stop 1,195.6 ns after the cycle end at the pin (`queues_deadline`, 1,383.3 ns rebuilt from the stamp with 370 ns ahead of it). The loss tests `loss_budget`, `loss_two_ports`, `loss_twice`, `loss_drained_end` pass and their 8 twins fail as they must |
| `make -C tb/top coverage` | 98.1 % of 3,634 lines; link receiver 95.8, port core 99.6, matchers 100, sequencer 99.5, history and capture 100, latency 98.7, trace 98.6, host bridge 94.5, clocks and common 100 %. Five unhit lines have no note (below) |
| `make -C tb/top netlist-smoke` | 4 of 4 (`negative` fails on its moved breakpoint) |
| `make sim4` (Icarus, four-state) | 19 passed, 0 failed |
| `make -C tb/top rates` | 20.000 million records a second stored; `rates_capacity` passes |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | 5 of 5, 10,401 cycles each, 6,431, 6,587, 6,430, 6,591 and 6,550 trace records |
| `make -C tb/unit/trace all` | every case passes, `core-reset`, `sdram-reset-phase`, `sdram-reset-refresh`, `losses` and `dq7-late` among them (on the merge of commit 184ffe2 and again in CI) |
| trace unit out of context, seeds 1 to 3 | `clk_sdram` 161.19, 166.61, 183.55 MHz against the 166 MHz unit target (seed 1 misses on the readout slice's enables, 5.45 ns of routing in a 6.20 ns path); `clk_core` 107.03, 105.64, 107.41 MHz |

The unhit lines without a note are `sequencer.sv` lines 738 to 739 and 841 (841 is the
`LATE_COUNT` increment, which no test reaches now that a lost port's drained summaries
are sequenced in order) and two lines of the host bridge. They were not read further.
