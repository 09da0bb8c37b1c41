# Full run 20: three fixes, and two new long paths that they made

The netlist of commit 7999693 (synthesis stage `bdcba87c`): run 19's netlist with a
second readout slice by the SDRAM controller, the trace FIFO popped from a second flop
after the take instead of through a record slice, and the merge's hold while a loss
record is new at a FIFO head. Same flow and seeds as run 19, with a top-level test run
and a CI run sharing the machine.

## Results

| Seed | Heap, annealing (s) | Router1 (s) | `clk_core` (MHz) | `clk_sdram` (MHz) | `clk_usb` | Link `sclk` 0 to 3 |
|---|---:|---:|---:|---:|---:|---|
| 1 | 497, 495 | 1,216 | 73.63 | 97.47 | 136.67 | 161.16, 147.51, 152.39, 155.98 |
| 2 | 551, 489 | 927 | 72.40 | 90.55 | 119.06 | 147.36, 151.35, 164.80, 150.63 |
| 3 | 404, 397 | 1,222 | 71.78 | 92.40 | 123.40 | 160.67, 161.32, 165.67, 153.78 |
| 4 | 632, 563 | 1,578 | 72.30 | 111.26 | 120.58 | 155.55, 135.06, 150.01, 150.83 |

Both clocks fell against run 19 (76.93 to 81.79 and 103.70 to 109.31 MHz).

```
clk_core, seed 2, 13.81 ns: port 1 filter head record (45, 68) -> merge loss hold
          (combinational, from the heads) -> head_pop -> port 0 filter FIFO read and
          write logic (49, 73)
clk_core, seed 3, 13.93 ns: port 0 transaction matcher hit -> hit collection's kept
          event enables, the collection placed away from its port core
clk_sdram, seed 2, 11.04 ns: second take flop, kept by the controller at (113, 88) ->
          trace FIFO read pointer carry chain (42, 65) -> Gray compare (63, 87)
```

The loss hold was written combinationally from the head registers, so one port's head
reached every port's pop in one cycle. The second take flop also fed the controller's
own head-valid register, so the placer kept it by the controller and the pop crossed
the die as before. The hit collection path is older; it was below 12.6 ns in run 19. Seed 4's
`clk_core` path is inside port 0's context pipeline (entry register to the ID table's
block RAM data input, 13.83 ns), the read-modify-write loop that the requirements name
as the hardest; its `clk_sdram` of 111.26 MHz is the best of any run so far.

Beyond those, `make routed-paths` on seed 2 lists the controller's own decisions:
from the head and state flops through the write, take and settle decisions to the
command, address and mask registers, nine LUT levels at (116, 87) to (123, 91), 10 to
10.5 ns in nextpnr's figures. That depth limits `clk_sdram` near 100 to 110 MHz once the
crossings are gone; taking it to 125 MHz needs the decisions worked out a cycle ahead.

## Fixes for the next run

- The merge's hold registered beside the compare stage, with the compare stage's timing
  (commit 74e6df4).
- The pop from a kept copy of the second take flop that drives the pop alone (74e6df4).
- Hit collection registers its inputs as the first of its three transport stages, so
  the latency is unchanged (commit c42442f); sequencer unit benches pass with the same
  bound of 11 and 1,396.7 ns.
