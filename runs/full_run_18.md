# Full run 18: the whole image routed, with router1 and no timing-driven cost

The netlist of commit fb2b88b (synthesis stage `ef886be3`), placed with the heap placer
and the port regions of commit fc49d14 on seeds 1 to 3, each placement written once
(`--no-route --write`) and then routed several ways from the same placed netlist
(`--no-pack --no-place`).

## Why router2 stalled

In router2 an arc's present-congestion cost is scaled by `1 - criticality^2`. With
`clk_core` estimated at 62 to 66 MHz against 75 after placement, many arcs sit near
criticality 1, pay almost nothing for an overused wire, and keep their wires, so the
overuse flattened near 5,000 to 6,000 on every seed of runs 8 to 17. Without the
timing-driven cost every arc pays for congestion.

## Routing runs from one placement each

| Seed | Router, timing-driven, weights | Overused wires at iteration 34, 50, 100 | Result |
|---|---|---|---|
| 1 | router2, on, default | 9,369 at 10, rising to 16,685 at 20 | stopped, diverging |
| 1 | router2, off, default | 10,414 at 10, rising to 14,250 at 15 | stopped, diverging |
| 3 | router2, off, default | 7,057 at 11, rising to 15,847 at 20 | stopped, diverging |
| 1 | router2, off, alternate | 6,731; 5,730; 5,031 (4,911 at 125) | stopped, flat |
| 2 | router2, off, alternate | 6,568; 6,282; 5,109 at 85 | stopped, flat |
| 3 | router2, off, present-cost weight 2 growing by 0.2 | 5,453; 5,152; 4,937 at 56 | stopped, flat |
| 1 | router1, off | | **routed in 1,443 s** |
| 2 | router1, off | | routed in 1,320 s |
| 3 | router1, off | | routed in 1,233 s |

router1 ripped up about a quarter as many arcs as with the timing-driven cost in its
first 120,000 (3,316 against 12,036 on seed 1), and finished.

## Routed figures

These routing runs loaded the placed netlist without packing, so nextpnr derived no PLL
or divider constraint and timed every clock against its 12 MHz default. The maximum
frequencies below are the routed ones; the pass and fail lines and the crossing paths
of this run are not valid. `flow/route_setup.py` now writes the derived constraints for
the routing run.

| Clock | Target (MHz) | Seed 1 routed (estimate) | Seed 2 routed (estimate) | Seed 3 routed (estimate) |
|---|---:|---:|---:|---:|
| `clk_core` | 75 | 72.07 (62.32) | 72.28 (66.16) | 76.98 (66.16) |
| `clk_sdram` | 125 | 104.76 (91.52) | 109.69 (92.75) | 101.09 (77.86) |
| link 0 to 3 `sclk` | 125 | 140.41 to 154.61 | | 139.70 to 157.65 |
| `clk_usb` | 60 | 131.75 | | 119.42 |
| `clk_ref` | 25 | 378.64 | | 353.23 |

The routed clocks came out 9 to 30 % faster than the placer's estimates.

Seed 1:

```
clk_sdram 9.55 ns: controller take register (113, 87) -> 2.59 ns -> trace FIFO read
          pointer increment (56, 87) and its carry chain (56, 71) -> 1.76 ns -> Gray
          compare (64, 87) -> read-valid register
clk_core 13.88 ns: command FIFO read side (78, 2) -> host parser clock enable ->
          2.83 ns to a LUT at (72, 52) -> 3.31 ns back to the operand register
          enables at (75, 5); the enable also loads operand bits at rows 36 to 55
```

Seed 3's `clk_sdram` path is the same take-to-read-pointer path (9.89 ns).

The parser's operand register drives the register bank's address and write data,
whose decode and settings bus reach across the die, so the placer spread it toward the
middle and its load enable with it.

## Fixes for the next run

- A register slice between the trace FIFO's read side and the SDRAM controller
  (`record_slice` in `trace_core`), so the controller's take no longer reaches the read
  pointer. Trace unit bench passes (`make -C tb/unit/trace all`, 30.75 million records
  a second, 98.4 % of the bus).
- A request stage between the host parser and the register bank (`host_bridge`), one
  clock on register and block requests, so the operand register stays by the parser.
- `flow/pnr.sh` places timing-driven, writes the placed netlist, and routes it with
  router1 and without the timing-driven cost, with the derived clock constraints
  (`flow/route_setup.py`). A post-route net dump gives `make routed-paths`.

![placement, seed 1, routed](full/run18_placement.png)
