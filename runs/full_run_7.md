# Full run 7: every unit in, placement stopped in refinement

The first whole-image run with history, latency, capture end, the trace filters, the
merge and the SDRAM controller in the top level. Netlist of commit b0775b8 (Yosys
0.69, `synth_ecp5 -nowidelut`), floorplan of commit 2872909:
each port's history, latency, host read port and trace filter joined its region, and
the regions took two block RAM rows each (columns 2 to 54 and 72 to 124, split at row
48/49, with an edge strip beside the lower links' balls). Seeds 1 and 2 ran side by
side with the heap placer and the serial annealing refinement.

## Size

| Resource | Run 6 | Run 7 | Available |
|---|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 45,196 | 60,398 | 83,640 |
| flip-flops | 37,415 | 51,212 | 83,640 |
| block RAMs | 44 | 140 | 208 |

Per unit, from the cell names of the synthesized netlist (LUT4 plus two per carry cell
and per distributed RAM cell; pass-through LUTs that nextpnr adds are not counted):

| Unit | LUT sites | Block RAMs |
|---|---|---|
| port cores, 4 | 27,112 | 32 |
| hit collection, 4 | 4,237 | 0 |
| link receivers, 4 | 3,245 | 8 |
| histories, 4 | 2,051 | 72 |
| latency units, 4 | 1,203 | 8 |
| port host read ports, 4 | 1,050 | 0 |
| trace filters, 4 | 4,746 | 16 |
| sequencer | 4,338 | 0 |
| host bridge | 1,609 | 2 |
| SDRAM controller | 1,181 | 0 |
| merge | 1,121 | 0 |
| breakpoint log | 498 | 2 |

## What happened

The heap placer took 23 iterations (about 17 minutes) to a legal wirelength of 665,000
to 678,000, against 386,000 in run 6. The serial refinement then ran for over 20
minutes without finishing its first five iterations, where run 6 needed 37, so both
seeds were stopped before routing. No timing figure was produced.

The middle columns 55 to 71 (1,428 logic tiles) had to take the sequencer, host bridge,
log, capture, merge and SDRAM controller, about 9,300 LUT sites, or 81 % of their
LUTs, while the port regions were at about 55 %. The legaliser pushed middle cells far
from their solved positions, which shows as the gap between the spread and legal
wirelengths.

## Fix for the next run

The middle grows to columns 53 to 73 (about 1,760 tiles) and the port regions shrink
to columns 2 to 52 and 74 to 124, which leaves every part of the die at about two
thirds of its LUTs and still gives each port 36 to 46 block RAMs for its 34. The
refinement runs on nextpnr's parallel engine (`--parallel-refine`).
