# Full run 17: readout register slice, and the trace filters in the port regions

The netlist of commit fdd1144 (synthesis stage `719409d8`): run 16's netlist with a
register slice between the SDRAM controller and the readout FIFO, the start of a
readout stream worked out in registers, and the records-left flag as a register.
Heap placer, router2 with its alternate weights, seeds 1 to 4 side by side.

With the floorplan of commit 7407718 (trace filters free) the heap legaliser found no
place for a port 0 flip-flop on seeds 3 and 4; seeds 1 and 2 were stopped. Free cells
filled port 0's region: on seed 3 of run 16, 5,174 trace filter cells, 1,351 merge
cells and 1,186 hit collection cells sat inside it. The floorplan of commit fc49d14
puts each port's trace filter in its port's region, and all four seeds then placed.

## Results (floorplan of fc49d14)

| Seed | Heap, refinement (s) | `clk_core`, `clk_sdram` after placement (MHz) | Router2 overused wires at 34; fewest so far |
|---|---|---|---|
| 1 | 562, 437 | 67.02, 82.61 | 12,547; 12,046 at 37 |
| 2 | 313, 533 | 70.22, 78.59 | 10,467; 8,545 at 55 |
| 3 | 523, 459 | 67.29, 81.91 | 11,020; 8,501 at 54 |
| 4 | 413, 498 | 68.09, 96.50 | 12,177; 10,376 at 55 |

Estimates after placement of the other clocks (MHz), seeds 1 to 4: `clk_usb` 168.35,
168.35, 163.08, 175.13 against 60; links 0 to 3 `sclk` 142.86 to 185.63 against 125
on every seed; `clk_ref` 384.91.

The runs were still routing when this record was written, between iterations 43 and
64, and they are not expected to converge (runs 13 and 14 flattened near 5,600). The
middle columns 52 to 63 hold 82 to 88 % of their LUT bels on seed 4.

`clk_sdram` moved on one seed only (96.50 MHz on seed 4, 78.59 to 82.61 on the
others), against 125. The paths of `clk_sdram` after this placement are the next
thing to read (`make paths SEED=2`).

Per unit (`flow/unit_usage.py`): trace filters 5,190 LUT sites, 5,038 flip-flops and 16
block RAMs; merge 830; SDRAM controller 1,186 LUT sites and 1,056 flip-flops; trace
readout and crossings 385; whole image 53,761 LUT sites, 51,662 flip-flops, 140 block
RAMs.

![placement, seed 4, before routing](full/run17_placement.png)
