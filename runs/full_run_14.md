# Full run 14: trace filters beside their ports

The netlist of commit cc37bb1 (synthesis stage `c2d9ad62`), where each port's trace
settings and filter (`trace_port`) sit in the port's own hierarchy and only the merge,
the clock crossings, the SDRAM controller and the readout (`trace_core`, `u_trace`)
stay in the middle. Each port now sends the merge its 128-bit FIFO head, a valid line,
its open-loss line and 40-bit cycle, and takes a pop line and the 41-bit capture end
back: about 171 wires a port instead of the whole event stream and the two trace
counters (about 340). nextpnr 0.11.1, heap placer, router2 with its alternate weights,
four threads a run. Seed 2 ran with the port regions of `flow/floorplan.py` (the
committed configuration); seeds 1 to 4 ran without regions, side by side.

## Results

| Run | Heap, refinement (s) | `clk_core`, `clk_sdram` after placement (MHz) | Router2 overused wires: at iteration 34, 100, 150; last; fewest |
|---|---|---|---|
| seed 2, regions | 344, 410 | 74.02, 84.50 | 9,777; 7,843; 7,367; 5,714 at 346; 5,574 at 238 |
| seed 1, no regions | 507, 522 | 54.88, 75.83 | 10,740; 8,396; 8,383; 7,595 at 204; 7,464 at 200 |
| seed 2, no regions | 288, 513 | 69.85, 75.48 | 13,972; 11,293; -; 11,491 at 108; 10,816 at 99 |
| seed 3, no regions | 336, 497 | 59.98, 85.39 | 12,910; 10,733; -; 10,720 at 107; 9,903 at 98 |
| seed 4, no regions | 392, 511 | 65.59, 74.09 | 11,039; 8,321; 7,820; 7,854 at 213; 7,479 at 202 |

The runs without regions on seeds 2 and 3 were stopped at iteration 108 and 107 to
free cores for the next netlist, seeds 1 and 4 at 204 and 213, and seed 2 with regions
at 346, about four and a half hours into routing, after 100 iterations without a new
low. No run converged, so there is no routed image, routed timing, hold
figure or routed crossing check from this run.

Estimates after placement, every clock (MHz):

| Clock | Target | seed 2, regions | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|
| `clk_core` | 75 | 74.02 | 54.88 | 69.85 | 59.98 | 65.59 |
| `clk_sdram` | 125 | 84.50 | 75.83 | 75.48 | 85.39 | 74.09 |
| `clk_usb` | 60 | 173.61 | 162.92 | 164.91 | 136.91 | 162.92 |
| `clk_ref` | 25 | 404.20 | 404.20 | 384.91 | 384.91 | 384.91 |
| link 0 `sclk` | 125 | 151.17 | 157.06 | 125.13 | 118.39 | 149.48 |
| link 1 `sclk` | 125 | 136.80 | 115.01 | 152.30 | 171.79 | 158.60 |
| link 2 `sclk` | 125 | 173.61 | 183.49 | 123.06 | 149.48 | 189.97 |
| link 3 `sclk` | 125 | 142.86 | 140.37 | 146.76 | 140.37 | 156.74 |

Against run 13 (the same floorplan, the filters in the middle), the run with regions
has the best `clk_core` estimate so far with every unit in (74.02 MHz against 61.9 to
70.9) and less overuse at the same iteration (seed 3 of run 13 had 10,653 at
iteration 34), but later it fell no faster: 5,574 at iteration 238 against run 13's
best of 5,505 at iteration 203 (seed 2 without regions). Moving the filters out of the
middle did not by itself make the image routable. Without regions the link logic spreads and three link clocks miss their
estimate on some seed, so the regions stay.

## Where the density went

LUT cells per band of four columns, seed 2 with regions, after placement
(`flow/density.py`): columns 52 to 59 at 88 to 90 %, 64 to 67 at 81 %, 88 to 111 at 78
to 84 %, the rest 62 to 79 %. The middle is still the densest part of the die.

## Per unit

`flow/unit_usage.py` on the netlist (LUT4 plus two per carry and distributed RAM cell):

| Unit | LUT sites | Flip-flops | Block RAMs |
|---|---:|---:|---:|
| port cores | 28,654 | 28,197 | 32 |
| hit collection | 2,282 | 2,647 | 0 |
| link receivers | 3,344 | 5,606 | 8 |
| histories | 2,127 | 1,877 | 72 |
| latency units | 1,196 | 1,115 | 8 |
| port host read ports | 1,120 | 740 | 0 |
| port settings | 0 | 128 | 0 |
| trace filters (now in the ports) | 4,907 | 4,981 | 16 |
| merge | 1,113 | 307 | 0 |
| SDRAM controller | 1,171 | 868 | 0 |
| trace readout and crossings | 301 | 402 | 0 |
| sequencer | 4,417 | 2,127 | 0 |
| host bridge | 1,567 | 1,103 | 2 |
| breakpoint log | 558 | 98 | 2 |
| capture end | 144 | 98 | 0 |
| global settings | 261 | 410 | 0 |
| rest | 667 | 651 | 0 |
| total | 53,829 | 51,355 | 140 |

Synthesis names cells after nets, so the split between a port core and its hit
collection moved with the new hierarchy (hit collection 4,148 in run 13); the totals
are within 1 % of run 13.

## `clk_sdram`

`clk_sdram` stays at 74 to 85 MHz after placement against 125, although the controller
alone on the real balls reached 131 to 143 MHz (trace unit out-of-context runs). From
the placement of seed 2 with regions (cell positions of `placed.json`): the controller
sat at the right, beside the command and address balls (mean column 94), the read
buffer beside the data balls at the left (columns 2 to 20), the write data stage
between (columns 30 to 53), and the trace FIFO in the middle (columns 41 to 88). The
read buffer's load enables came from the reader at the right through a comparison, the
decisions read the FIFO's distributed RAM output in the middle, and the readout words
left the read buffer through a 4-to-1 choice steered from the right. The next netlist
(run 15) registers each of those three.

![placement, seed 2 with regions, before routing](full/run14_placement.png)
