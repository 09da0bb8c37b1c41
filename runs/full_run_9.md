# Full run 9: placer and router options on the netlist of full run 8

Full run 8 left three questions that options might answer: the heap legaliser's
failures on seeds 3 and 4, the dense parts of the port regions, and router2 stalling
near 11,700 overused wires. Run 9 placed the same netlist (synthesis stage
`f874c4a1`, commit fab710f) with the same floorplan (commit b9f5b36) and seeds 1 to 4
side by side, and changed three options in `flow/pnr.sh`:

| Option | Full run 8 | Full run 9 | Reason |
|---|---|---|---|
| `--placer-heap-cell-placement-timeout` | 40,000 | 0 (no limit) | the limit read 10,000 tries in both failing seeds |
| `--placer-heap-beta` | 0.9 (default) | 0.75 | spread the densest bins |
| `--router2-alt-weights` | off | on | history cost instead of present cost for a stalled router |

## Results

| Seed | Placement | Routing |
|---|---|---|
| 1 | identical to run 8 (every heap iteration gave the same wirelengths) | alternate weights: 27,827 overused wires at iteration 5 (22,481 in run 8), 10,312 at 42, then between 10,084 and 10,578 up to 66; stopped |
| 2 | identical to run 8 | 45,653 at iteration 2, 11,559 to 11,653 at 54 and 55; stopped |
| 3 | first legalisation had not finished after 20 minutes; stopped | |
| 4 | the same | |

The heap's limit of tries per cell is max(10,000, cells² / N), and nextpnr computes
cells² in a 32-bit integer. With 74,979 cells it overflows, and the log of every run
shows `max placement attempts per cell = 10000` whatever N is, so the option of
runs 7 and 8 did nothing. Without a limit, seeds 3 and 4 did not legalise in 20
minutes, which points at cells that have no legal bel left in their region rather
than at too few tries. The option was taken out again.

`--placer-heap-beta` did not change a single number of the placement. The ECP5
placer sets its own spreading density after reading the option, so the option is
parsed and has no effect. It was taken out.

The alternate weights start slower and flatten lower on seed 1 (10,100 to 10,600
after 60 iterations, where run 8's default weights had reached 11,707 after 12 and
were stopped), but they do not converge either. Router2 iterations took about 30 s.

## What it decided

No option makes this placement routable. Run 10 placed the current netlist with a
placement dump before routing to find where the density comes from.
