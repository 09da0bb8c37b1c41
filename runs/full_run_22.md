# Full run 22: does the flow repeat its result?

The netlist of commit a3d15ab (synthesis stage `e2d27e1f`, the same netlist that CI's
clean clones of commits 1bc8caf and c1d786a synthesized, byte for byte), placed twice
on seed 2 side by side with the commands of `flow/pnr.sh` (heap placer, floorplan of
that commit, `--threads 4`) and each placement routed with `flow/route.sh` and
`TIMING=strict`, in two folders of their own.

## Results

| Run | Heap, annealing (s) | Router1 (s) | `clk_core` (MHz) | `clk_sdram` (MHz) | `clk_usb` | Link `sclk` 0 to 3 |
|---|---:|---:|---:|---:|---:|---|
| a | 753, 634 | 1,633 | 74.61 | 95.04 | 145.67 | 155.79, 167.42, 149.75, 153.52 |
| b | same | about the same | 74.61 | 95.04 | 145.67 | the same |
| CI on 1bc8caf, `TIMING=listed` | (CI) | (CI) | 72.70 | 97.73 | 145.67 | 151.63, 164.96, 152.42, 137.65 |

The two placements are the same file (MD5 `3a5dbe1c…`), and so is the placement that
CI's clean clone of 1bc8caf wrote. Both routed SDF files and both bitstream configs are
identical, and the routed netlists differ only in the path of the route LPF that they
record. Every line of router1's progress agrees in its counts. The flow therefore
repeats its result for a given netlist, seed and option set, on this machine, with the
fixed thread count.

CI's route of the same placement with `TIMING=listed` differs. The only difference in
its command is `--timing-allow-fail`, its route LPF is the same file, and nextpnr
prints another design checksum before routing (`0x70c5b176` against `0x9536d09e`).
We have not found which setting moves the router, but the release flow
(`make full`) never passes that option, so the strict result is the one that counts
and it repeats. The known-issues row that put the seed-to-seed spread of `clk_core`
down to the heap placer not repeating itself was wrong and is corrected.

## What limits the clocks

`clk_core` misses by 0.39 MHz on this netlist and seed, where run 21 met it on seed 2
with 80.67 MHz on the netlist of commit c42442f; the netlists differ only in DQ7's
registers (commit 1bc8caf). Both clocks are the subject of the following runs.
