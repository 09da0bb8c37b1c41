# Full run 11: port regions reaching toward the middle

Full run 10 found each port's middle-facing units piled against its region's inner
edge and an empty area below the SDRAM controller. Run 11 placed the same netlist
(commit e19158d, synthesis stage `c6550ff9`) with the port regions' inner edges moved
from columns 52 and 74 to 60 and 66 (floorplan of commit 3d8aa83), router2 with its
alternate weights, seeds 1 to 4 side by side. Seed 2's first attempt stopped at the
placement dump, whose first version called a function that the ECP5 Python binding
does not have; it was started again and then stopped for run 12.

## Results

| Seed | Estimate after placement (MHz): `clk_core`, `clk_sdram` | Placement (heap, refinement) | Routing |
|---|---|---|---|
| 1 | 75.8, 94.4 | 1,247 s, 850 s | stopped at iteration 2 for run 12 |
| 3 | 68.8, 82.6 | 1,139 s, 853 s | 27,778 overused wires at iteration 5, about 4 minutes an iteration with twelve jobs on the machine; stopped |
| 4 | 73.7, 84.8 | 1,177 s, 1,039 s | stopped before routing for run 12 |

The heap placer's last legal wirelength was 654,000 to 679,000 against 674,000 to
728,000 in run 10, and the annealed wirelength 486,000 to 503,000 against 507,000 to
528,000. The empty
area below the SDRAM controller was filled. Seed 1's estimate met 75 MHz on
`clk_core` for the first time with every unit in.

## Where the density went

The pile-up followed the edges (LUT cells per band of four columns, `flow/density.py`
on each seed's placement dump):

| Columns | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| 52 to 55 | 85 % | 85 % | 87 % |
| 56 to 59 | 92 % | 94 % | 90 % |
| 60 to 63 (free) | 74 % | 72 % | 73 % |
| 64 to 67 | 82 % | 81 % | 80 % |
| 68 to 71 | 87 % | 83 % | 86 % |

The units that talk to the middle still gathered at the inner edge of their region,
now at up to 94 % of the LUT bels. The wall itself is the cause, wherever it stands,
so run 12 leaves those units free and keeps only each port's core, link logic and
settings in its region.
