# Full run 15: registered SDRAM read path, and the heap density cap

The netlist of commit 65f0554 (synthesis stage `1e23f93d`): run 14's netlist with the
SDRAM controller's FIFO head in a head register beside the controller, the read
buffer's load enables decided two cycles ahead through a second register, and a push
buffer before the readout FIFO. Port regions of `flow/floorplan.py`, heap placer,
router2 with its alternate weights. Seeds 1 to 3 ran with the heap's density cap
(`--placer-heap-beta`) at 0.75 instead of nextpnr's 0.9, because run 14's middle
columns sat at that cap; seed 2 also ran at the default as a control.

| Run | Heap, refinement (s) | `clk_core`, `clk_sdram` after placement (MHz) | Router2 overused wires: at 34; at 100; fewest |
|---|---|---|---|
| seed 1, cap 0.75 | 433, 413 | 79.61, 81.14 | 10,626; 8,114; 7,692 at 105 |
| seed 2, cap 0.75 | 325, 400 | 66.68, 84.14 | 12,178; stopped at 36 |
| seed 2, default cap | 328, 385 | 66.68, 84.14 | 12,178; -; 9,034 at 84 |
| seed 3, cap 0.75 | 404, 463 | 69.70, 84.58 | 11,022; -; 8,219 at 95 |

Every link clock and `clk_usb` met its estimate (link clocks 131 to 199 MHz).

## What it decided

- The density cap has no effect: seed 2 gave the same estimates for every clock with
  0.75 and with the default, as full run 9 had found for the same option. The option
  was removed from the flow again, and the cap 0.75 run on seed 2 was stopped.
- The registered read path did not move `clk_sdram` (81 to 85 MHz against 74 to 85 in
  run 14). The nets of the `clk_sdram` cells in the placement of seed 2, longest first
  (half perimeter of their loads' positions), showed what does span the die: the two
  inverted copies of `rst_sdram_n`, with 540 and 422 loads across 119 and 114 columns;
  the readout FIFO's write enable and the readout word (columns 3 to 112); the new
  head register's load enable with 132 loads (columns 26 to 118); and the write
  decision steering the 128 write data registers (columns 20 to 111). The next
  netlist (run 16) takes a reset copy for the controller and one for the data lanes
  and drops the reset from the data registers, lets the decisions see only a
  registered copy of the head's valid flag and marker bits while the record bits go
  straight to the write data, and keeps the write decision once per 32-bit lane.
- Seed 1 gave the best `clk_core` estimate so far with every unit in, 79.61 MHz
  against 75.

No run converged. The runs were stopped between iterations 36 and 110 to free cores
for run 16.
