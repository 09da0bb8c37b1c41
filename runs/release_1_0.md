# Release 1.0 run (full run 25)

The RTL, constraints and flow of commit 996b613, the last change to any of them (the
commits after it change documents, run records, a test bench task that Icarus could not
elaborate, and a race in `flow/stage.py`, which is not an input of any stage).
Synthesis stage `22322e85`: 61,274 of 83,640 LUT4 and carry cells after packing, 51,989
flip-flops, 140 of 208 block RAMs, 122 I/O. Yosys 0.69, nextpnr-ecp5 0.11.1, Verilator
5.046, Icarus 13.

`make full SEED=n` for seeds 1 to 4, side by side in the working checkout with every
stage built new, and `make full SEED=2` in a clean clone of commit 996b613 with an
empty HOME, started at the same time.

## Place and route

| Seed | Heap, annealing, router1 (s) | `clk_core` | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | `clk_ref` | Hold | Crossings | Pins | Bitstream |
|---|---|---:|---:|---:|---|---:|---|---|---|---|
| 1 | 557, 486, 953 | 84.6 | 122.1 | 123.4 | 165.0, 157.2, 171.5, 149.1 | 355.6 | 0 violations, 0.359 ns | pass | pass | not packed |
| **2** (committed) | 416, 511, 1,159 | **84.8** | **132.2** | 149.3 | 155.4, 137.6, 146.9, 157.1 | 390.3 | 0 violations, 0.263 ns | pass | pass | packed |
| 3 | 537, 550, 1,100 | **79.6** | **129.2** | 137.6 | 172.1, 146.5, 163.9, 158.4 | 358.3 | 0 violations, 0.359 ns | pass | pass | packed |
| 4 | 347, 476, 1,231 | 82.2 | 121.8 | 145.8 | 163.6, 145.8, 165.1, 150.7 | 336.6 | 0 violations, 0.317 ns | pass | pass | not packed |

Clocks in MHz against `clk_core` 75, `clk_sdram` 125, `clk_usb` 60, `sclk` 125 and
`clk_ref` 25; hold as the worst slack over 129,502 `clk_core` and 3,007 `clk_sdram`
endpoints. Every clock meets its target on seed 2, the committed seed, and on seed 3,
with no allow-fail or allow-unconstrained option, and both bitstreams packed (1.68 MB).
Seeds 1 and 4 miss `clk_sdram` by 2.9 and 3.2 MHz, so `make pnr` packed no bitstream
for them. `make full` ends with FAIL on every seed, because `make dq7-margin` fails on
DQ7's read setup (below).

The clean clone's seed 2 gave the same placement, the same routed SDF and config and
the same bitstream, byte for byte, as seed 2 of the working checkout, so the release
result repeats from a clean checkout.

Against run 21 (commit c42442f), the last run before the SDRAM side was rebuilt:

| Clock | Run 21, seeds 1 to 4 | Run 25, seeds 1 to 4 |
|---|---|---|
| `clk_core` (MHz) | 71.27, 80.67, 78.27, 84.07 | 84.6, 84.8, 79.6, 82.2 |
| `clk_sdram` (MHz) | 101.94, 99.03, 94.30, 105.83 | 122.1, 132.2, 129.2, 121.8 |

## DQ7

With DQ7's three flops fixed in the slice tile beside ball T3 (`make dq7-margin`):

| Seed | Write setup | Write hold | Read setup | Read hold |
|---|---:|---:|---:|---:|
| 1, 2, 3 | 0.594 | 2.703 | −0.057 (seeds 2, 3) | 1.558 |
| 4 | 0.594 | 2.703 | −0.244 | 1.694 |

Margins in ns. The write margins were −1.101 ns on CI's image of commit 1bc8caf, with
the data flop 27 rows from the ball. The read setup misses by 57 ps on the committed
seed. It takes the assumed 1.0 ns input buffer and the routed 0.657 ns from the pad
to the capture flop, which already sits in the nearest slice tile, so placement can
hardly shorten it. A
capture clock about 0.8 ns later (a fourth PLL0 output) would, and adds a clock
crossing that must be listed and bounded; it is not built.

## What limits `clk_sdram` on seeds 1 and 4

```
seed 4, 8.21 ns:
  Source rst_sdram_n_TRELLIS_FF_Q.Q
  Net rst_sdram_n (97,63) -> (110,80)                  2.18 ns
  Sink   u_trace.controller.engine.halt_sync.d_LUT4_Z.D
  Net u_trace.controller.engine.halt_sync.d (110,80) -> (5,93)   5.16 ns
  Sink   u_trace.controller.lanes.dq_in_q_..._LSR_LUT4_Z_D_TRELLIS_FF_Q.LSR
seed 1: u_trace.controller.engine.take -> u_trace.trace_fifo.head.rd_data (DI)
```

On seed 4 the data lanes' per-byte reset copies take their clear from a LUT of the
engine at the right edge, 5.16 ns across the die to the DQ balls. The same net is the
worst `clk_sdram` path on seeds 2 and 3, where it still meets. A reset synchronizer of
the lanes' own, fed by the reset before the engine's LUT, is the next change; it was
not made for this release.

## Simulation on the release RTL

| Run | Result |
|---|---|
| `make -C tb/top full` (testbench of 310fa4a) | 81 of 82, `trigger_live` failing as listed; worst stop 1,195.6 ns after the cycle end in `queues_deadline` (`runs/tb_top.md`) |
| `make -C tb/top rates` (testbench of 308f1e5) | 20.000 M records/s stored; SDRAM capacity 30.665 M records/s, 98.1 % (`runs/rates.md`) |
| `make -C tb/top coverage` | every test ran; the report stopped on two files without a unit, and after they joined the trace unit the report step alone gave 97.8 % in all and 94.5 % or more a unit (`runs/coverage.md`) |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | every seed passes, 130 checks, 6,430 to 6,591 trace records each (`runs/acceptance.md`) |
| `make -C tb/top netlist-smoke` on stage `22322e85` | 4 of 4 (`runs/netlist_coverage.md`) |
| `make sim4` (testbench of 308f1e5) | 19 passed, 0 failed; it had stopped with a segmentation fault in Icarus on the trace edge read tasks of commit 58be660, which are now empty under Icarus |
| `.ci/run`, clean clone, empty HOME, commits 308f1e5 and 756a190 | 17 of 17 parts in 15 min 33 s and 15 min 42 s (planted faults 744 s, `sim` 788 s on 756a190) |

![placement, seed 2, routed](full/run25_placement.png)
