# Full run 21: the four seeds of commit c42442f

The netlist of commit c42442f (synthesis stage `13ccec7b`): run 20's netlist with the
merge's loss hold registered, the trace FIFO popped from a kept copy of the second take
flop, and the hit collection's input stage. Same flow and seeds as runs 19 and 20
(`make pnr SEED=n`), with the top-level list and a CI run sharing the machine.

## Results

| Seed | Heap, annealing (s) | Router1 (s) | `clk_core` (MHz) | `clk_sdram` (MHz) | `clk_usb` | Link `sclk` 0 to 3 |
|---|---:|---:|---:|---:|---:|---|
| 1 | 460, 580 | 1,359 | 71.27 | 101.94 | 151.01 | 143.62, 142.86, 161.19, 149.28 |
| 2 | 453, 469 | 1,366 | **80.67** | 99.03 | 128.67 | 144.20, 141.30, 170.15, 168.15 |
| 3 | 676, 509 | 1,360 | **78.27** | 94.30 | 122.65 | 142.01, 131.79, 171.09, 167.00 |
| 4 | 779, 467 | 1,254 | **84.07** | 105.83 | 132.89 | 140.47, 160.64, 143.02, 165.62 |

Targets: `clk_core` 75, `clk_sdram` 125, `clk_usb` 60, link `sclk` 125, `clk_ref` 25
(335 to 380 MHz). `clk_core` meets on seeds 2 (the committed seed), 3 and 4;
`clk_sdram` misses on every seed.

Utilization (seed 2): 60,953 of 83,640 LUT4 and carry cells, 51,625 flip-flops, 140
block RAMs, 122 I/O. The whole synthesized image is 53,949 LUT sites and 51,774
flip-flops (`flow/unit_usage.py`, which charges a cell to the unit that names it, so
the hit collection's cells named after port core nets count as port core here).

## Hold and crossings

`flow/hold_check.py` and `flow/cdc_check.py` (the commands of `make hold` and `make cdc`)
on the routed netlist and SDF of every seed: no hold violation, worst `clk_core` slack
0.258 to 0.359 ns over 129,195 endpoints and 0.359 ns on `clk_sdram`; every crossing
passes with its routed first-stage delay and Gray bus skew inside their limits. The
checks on I/O cell registers are not made, because nextpnr writes placeholder figures
for them.

## What limits the clocks

```
clk_sdram, seeds 2 to 4, 10.1 ns: the pop flop, now at (95, 83) between the controller
          and the FIFO -> trace FIFO read pointer increment (46, 68) -> Gray compare and
          read-valid register (62, 84); the FIFO's read side is spread over 17 columns
clk_sdram, seed 1: the controller's own decisions, to its command registers
clk_core, seed 1, 14.03 ns: a sequencer queue's not-empty flag -> queue write pointer
          enable of port 3's summary queue
```

The trace FIFO's read-valid register still waits for the increment and compare of its
own read pointer after the pop. Working out both outcomes from registers and choosing
by the pop would leave one LUT after it; that is the next change to the FIFO. After it
the controller's decisions (nine LUT levels, 10 to 10.5 ns in run 20) limit `clk_sdram`
to about 100 to 110 MHz, and 125 MHz needs those decisions worked out a cycle ahead.

![placement, seed 2, routed](full/run21_placement.png)

## The first pack in CI

CI's first place, route and pack of the committed seed (`pack-ci`, on commit c42442f)
routed and then stopped in ecppack: `no word named 'IOLOGICA.DELAY.DEL_VALUE'`. The
register was DQ7's input and output pair in the I/O cell at X18/Y95 (ball T3), a tile
of type SPICB0, which the Trellis database lists with the pad settings only. nextpnr
packs such a register and writes its settings, and nothing before ecppack objected.
Commit 1bc8caf makes DQ7's registers fabric flops, and `make pack-check` now runs
`flow/io_tiles.py` on nextpnr's packed netlist, which fails on that cell (seen on the
routed netlist of this run) and passes on the new one (101 I/O logic cells).
