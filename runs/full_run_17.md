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

The runs were stopped between iterations 43 and 64 to free the machine for CI; runs
13 and 14 had flattened near 5,600 overused wires, and these were on the same course. The
middle columns 52 to 63 hold 82 to 88 % of their LUT bels on seed 4.

`clk_sdram` moved on one seed only (96.50 MHz on seed 4, 78.59 to 82.61 on the
others), against 125.

`make paths SEED=2` on commit 43289c8 (same RTL; its own placement estimated
`clk_sdram` at 92.75 and `clk_core` at 66.16 MHz, not the 78.59 and 70.22 of the seed 2
run above, so the heap's four threads do not repeat a placement exactly) lists, longest
first:

```
11.60 ns  controller take register (106, 88) -> 5.02 ns net -> trace FIFO read pointer
          increment (52, 76) -> pointer compare -> read-valid register (64, 80)
10.77 ns  rst_sdram_n inverter -> hiz_stage reset
10.60 ns  controller decisions -> copy_now enables (45, 91)
10.56 ns  controller decisions -> command and address registers (121, 85)
10.34 ns  readout register slice: out_free -> spare and out data enables, spread from
          column 3 to 79
```

The reader and command paths are down from 14.5 to 10.6 ns in this sum. The next fixes
are the trace FIFO's pop, which crosses 54 columns from the controller into the FIFO's
read pointer logic in the middle, and the readout slice, whose 56 data registers the
placer spread across the bottom of the die.

Per unit (`flow/unit_usage.py`): trace filters 5,190 LUT sites, 5,038 flip-flops and 16
block RAMs; merge 830; SDRAM controller 1,186 LUT sites and 1,056 flip-flops; trace
readout and crossings 385; whole image 53,761 LUT sites, 51,662 flip-flops, 140 block
RAMs.

![placement, seed 4, before routing](full/run17_placement.png)
