# Full run 13: only the port cores in regions

The netlist of commit e19158d (synthesis stage `c6550ff9`) was placed with the
floorplan of commit 49e4d34: each port's core, link logic and settings in a region
reaching to within five columns of the middle, and everything else free, including
each port's hit collection, history, latency unit, host read port and trace filter.
nextpnr 0.11.1, heap placer, router2 with its alternate weights, seeds 1 to 4 side by
side. A fifth run placed seed 2 without any region.

## Results

| Seed | Estimate after placement (MHz): `clk_core`, `clk_sdram` | Heap, refinement (s) | Router2 |
|---|---|---|---|
| 1 | 65.1, 79.1 | 764, 696 | 6,469 overused wires at iteration 214, fewest 5,857 at 208; stopped |
| 2 | 68.1, 86.8 | 445, 719 | 9,378 overused wires at iteration 111, fewest 9,187 at 86; stopped |
| 3 | 69.2, 85.4 | 475, 619 | 7,110 overused wires at iteration 213, fewest 6,393 at 171; stopped |
| 4 | 61.9, 81.5 | 624, 791 | 8,136 overused wires at iteration 115, fewest 8,131 at 114; stopped |
| 2, no regions | 70.9, 74.1 | 510, 743 | 5,850 overused wires at iteration 206, fewest 5,505 at 203; stopped |

Estimates after placement of every clock (MHz):

| Clock | Target (MHz) | seed 1 | seed 2 | seed 3 | seed 4 | seed 2, no regions |
|---|---|---|---|---|---|---|
| `clk_core` | 75 | 65.09 | 68.08 | 69.25 | 61.87 | 70.87 |
| `clk_ref` | 25 | 404.20 | 384.91 | 384.91 | 384.91 | 384.91 |
| `clk_sdram` | 125 | 79.11 | 86.77 | 85.39 | 81.51 | 74.06 |
| `clk_usb` | 60 | 157.95 | 163.24 | 175.32 | 162.76 | 175.50 |
| `g_port[0].u_link.sclk` | 125 | 168.55 | 181.42 | 169.98 | 176.21 | 183.49 |
| `g_port[1].u_link.sclk` | 125 | 146.76 | 144.40 | 152.32 | 153.78 | 135.65 |
| `g_port[2].u_link.sclk` | 125 | 190.44 | 207.34 | 185.63 | 190.44 | 177.46 |
| `g_port[3].u_link.sclk` | 125 | 177.46 | 166.47 | 155.55 | 177.46 | 152.32 |

Every link clock and `clk_usb` met its target in every estimate. Seeds 1 and 3 and the
run without regions routed for about two and a half hours, down to 5,505 to 6,393
overused wires and still falling by about 150 every ten iterations when they were
stopped; seeds 2 and 4 were stopped earlier to free cores for CI. No run converged, so
there is no routed image, no routed timing, no hold figure and no routed crossing
check. The crossing check on the synthesized netlist passes (`make cdc-synth`).

Against run 10 (the same netlist with every port unit in the regions), router2's
overuse is about a quarter lower at the same iteration (seed 3: 10,653 at iteration
34 against 14,291 at 40), and the heap placement is faster (445 to 764 s against 593
to 1,540 s). The timing estimates are lower, because the port units now spread
further from their cores.

## Where the density went

LUT cells per band of four columns on seed 3 (`flow/density.py`):

| Columns | 16 to 27 | 48 to 59 | 60 to 67 | 100 to 111 |
|---|---|---|---|---|
| Use | 80 to 86 % | 83 to 87 % | 81 % | 79 to 87 % |

Without the walls the middle-facing units still gather around the middle, together
with the sequencer, host bridge and merge, and the middle columns stay above 80 %.
The run without regions shows the same (columns 52 to 67 at 78 to 83 %). Every port
sends its hit summaries to the sequencer, its history, latency and read data to the
host bridge, and its trace records (128 bits) to the merge, all in the middle, so the
middle is dense wherever the walls stand. The overuse is no longer in one port's
corner but spread along the middle.

## Per unit

From the cell names of the synthesized netlist (`flow/unit_usage.py`; LUT4 plus two
per carry cell and per distributed RAM cell):

| Unit | LUT sites | Flip-flops | Block RAMs |
|---|---:|---:|---:|
| port cores | 26,855 | 27,268 | 32 |
| hit collection | 4,148 | 3,634 | 0 |
| link receivers | 3,315 | 5,589 | 8 |
| histories | 2,055 | 1,878 | 72 |
| latency units | 1,209 | 1,112 | 8 |
| port host read ports | 968 | 642 | 0 |
| port settings | 0 | 128 | 0 |
| trace filters | 4,781 | 5,044 | 16 |
| merge | 958 | 305 | 0 |
| SDRAM controller | 1,186 | 868 | 0 |
| trace readout and crossings | 310 | 406 | 0 |
| sequencer | 4,652 | 2,128 | 0 |
| host bridge | 1,550 | 1,099 | 2 |
| breakpoint log | 518 | 99 | 2 |
| capture end | 177 | 139 | 0 |
| global settings | 307 | 446 | 0 |
| rest | 455 | 595 | 0 |
| total | 53,444 | 51,380 | 140 |

## Next

The run without regions came lowest (5,505) and had the best `clk_core` estimate,
so the port regions no longer pay for themselves in routing. The star topology
around the middle is the limit now: a floorplan alone does not
make room there. The next steps are design changes that cut the wires into the
middle: a narrower trace record path to the merge (records queued beside their port
and sent in pieces), registered copies of the settings and read buses per side, and
the host read ports moved beside the host bridge with a narrow request path.

The first of these, from reading `pod_top` and `trace_top` at commit 01c3423: the four
trace filters sit inside the trace unit in the middle, so each port sends its whole
event stream there, about 276 wires a port (cycle 40, address 40, data 64, range and
mask hits, ID, latency, length, size, burst, strobes, response, the loss fields), and
its dropped and overflow counters (64 wires) travel back to the port's host read port.
With each filter beside its port, in the port's own hierarchy, a port would send its
filtered 128-bit record head, its valid and loss-open lines and the 40-bit loss-open
cycle to the merge, about 171 wires, and take the 41-bit capture end from the middle,
and the filters' 4,781 LUT sites and 5,044 flip-flops would leave the middle. The
split keeps the trace unit's testbench on the same RTL (trace unit = four filter ports
and the merge, FIFO and SDRAM side). It is not built yet.

![placement, seed 3, before routing](full/run13_placement.png)
