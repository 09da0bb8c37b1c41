# Full run 23: room for the SDRAM side at the bottom edge

The netlist of commit a3d15ab again (synthesis stage `e2d27e1f`, seed 2), so that
only the floorplan changes against run 22. The SDRAM logic had no place of its own:
the lower port regions reached row 92, so the controller, the trace FIFO's read side
and the readout sat in port 2's free bels or in the middle columns, and DQ7's data flop
landed 27 rows from its ball (DQ7 margin record).

## Attempts

| Floorplan | Result |
|---|---|
| region of 13 by 25 tiles for the controller at the bottom right, inside port 2's region | first legalisation did not end in 25 minutes (stopped) |
| lower port regions to row 86, controller region of 41 by 8 tiles below port 2 | the same, after 10 minutes (stopped) |
| lower port regions to row 86, no SDRAM region, DQ7's three flops in a region by ball T3 | placed (heap 901 s, annealing 742 s) and routed (router1 3,104 s on a loaded machine) |
| the last, with the data lanes of the new controller (304 cells) in a region below port 0 (new RTL, seeds 1 and 2) | first legalisation did not end in 10 minutes (stopped) |

The heap legaliser does not cope with a few hundred region-bound cells that share
their area with free cells, even with plenty of bels left: the 2,214 controller cells
and the 304 lane cells each stalled it. What works is leaving room. With the lower
port regions ending at row 86, the seven slice rows from 87 to 93 along the bottom
edge are free, and the placer puts the SDRAM logic there by itself, beside the balls.

| Clock | Run 22 (port regions to row 92) | Run 23 (to row 86, DQ7 region) |
|---|---:|---:|
| `clk_core` (MHz) | 74.61 | 75.89 |
| `clk_sdram` (MHz) | 95.04 | 121.17 |
| `clk_usb` | 145.67 | 144.74 |
| link `sclk` 0 to 3 | 155.79, 167.42, 149.75, 153.52 | 149.95, 140.33, 150.58, 162.52 |

Hold passes on the routed SDF (`flow/hold_check.py`). The controller's cells now have
their median at column 93, row 88 (row 86 in run 22), the readout at row 88.

## What limits `clk_sdram` now

```
Source u_trace.controller.take_q_TRELLIS_FF_DI.Q
Sink   u_trace.trace_fifo.rd_bin_next_CCU2C_S1_A0_LUT4_Z.C
...    u_trace.trace_fifo.rd_bin_next_CCU2C_S1$CCU2_COMB0.FCO
```

This is the trace FIFO's read pointer after the pop, which the prefetched FIFO head
of the rebuilt SDRAM side removes. Routing took about twice as long as in run 22,
because the ports are denser: router1 still had about 25,000 overused wires after
496,000 iterations where run 22 had about 7,000.

![placement, seed 2, routed](full/run23_placement.png)
