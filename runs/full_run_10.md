# Full run 10: the merged netlist, and where the placement is dense

The netlist of commit e19158d (every unit, the readout tests' tree; synthesis stage
`c6550ff9`, Yosys 0.69, `synth_ecp5 -nowidelut`) was placed with the floorplan of
full runs 8 and 9 (port regions at columns 2 to 52 and 74 to 124, split at row 48/49),
nextpnr 0.11.1, the heap placer and router2, seeds 1 to 4 side by side. Seeds 2 to 4
used router2's alternate weights, seed 1 the default weights. A fifth run placed seed
2 again and wrote every cell's bel before routing.

## Results

| Seed | Router weights | Estimate after placement (MHz): `clk_core`, `clk_sdram` | Routing |
|---|---|---|---|
| 1 | default | 71.1, 91.5 | 11,196 overused wires at iteration 11, 12,066 at 15; stopped |
| 2 | alternate | 67.9, 81.4 | 24,185 at 10, 15,759 at 50, 15,138 at 70; stopped |
| 3 | alternate | 73.5, 79.4 | 22,013 at 10, 14,186 at 45; stopped |
| 4 | alternate | | stopped at its first routing iteration to free the core for run 11 |

The link clocks (132 to 205 MHz against 125) and `clk_usb` (188 MHz against 60) met
their targets in the seed 2 estimate. Placement took 10 to 26 minutes for the heap and
17 to 19 minutes for the annealing refinement on a machine with ten other jobs.
Router2 iterations took about 30 s with the alternate weights.

## Where the density is

The dump of seed 2 gives the LUT cells per band of four columns (`flow/density.py`;
the band's logic rows times 32 bels as the base):

| Columns | Use | Columns | Use |
|---|---|---|---|
| 44 to 47 | 79 % | 72 to 75 | 75 % |
| 48 to 51 | 86 % | 76 to 79 | 84 % |
| 52 to 55 | 65 % | 96 to 99 | 87 % |
| 56 to 71 | 66 to 72 % | 100 to 103 | 90 % |

Each port's hit collection, history, host read port, latency unit and trace filter
talk to the sequencer, the host bridge and the merge in the middle, and the placer
pulled them against their region's inner edge. A 20 by 20 tile block in port 2's
region next to the middle (columns 80 to 99, rows 70 to 89) held 2,725 LUT cells, 85 %
of its bels, with 839 from the port core, 697 from hit collection, 457 from the
history and its 18 block RAMs, and 265 from the host read port. The same block was
79 % full in port 0's region and 71 % in port 3's. This is where router2's heat map
of run 8 put 40 % of the overuse. The middle columns stayed near 62 to 72 %, and the
placement picture shows an empty area below the SDRAM controller, which no port
could reach. Columns 96 to 103 of ports 2 and 3 are the port cores themselves at 87
to 90 %.

Cells of the free units do enter the port regions: 4,917 LUT cells of the sequencer,
host bridge and trace units sat inside a region.

The SDRAM controller's cells spread from column 8 to 123 (10th to 90th percentile),
pulled toward its balls on the left, right and bottom edges, which explains
`clk_sdram` at 79 to 92 MHz against 129 to 136 MHz for the controller alone on the
same balls (trace unit run record).

## What it decided

The regions' inner edges are moved to columns 60 and 66 (run 11), so the ports can
spread toward the middle. The picture below is drawn by `flow/placement_png.py` from
the seed 2 dump (placement before routing). Port 0 is green, port 1 yellow, port 2
red, port 3 blue, the trace units orange (the filters sit in their ports' regions),
the sequencer purple and the host bridge cyan.

![placement, seed 2, before routing](full/run10_placement.png)
