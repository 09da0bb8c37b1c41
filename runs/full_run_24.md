# Full run 24: the rebuilt SDRAM side and the core clock fixes

The RTL of commit 29c6ec1 (synthesis stage `5f4daa8c`): the prefetched trace FIFO
head, the SDRAM engine deciding every command a cycle ahead and the data lanes apart,
the sequencer queue heads a cycle after a pop, the hit collection's decision a cycle
ahead, the host response stage and the registered record FIFO pop, with the history's
loss queue and the merge's rule for lost ports. Floorplan: run 22's four port regions
at full height, and DQ7's three flops in a region of row 93, columns 15 to 21, beside
ball T3. `make pnr SEED=n` for seeds 1 to 3, and run 23's lowered regions on seeds 2
and 3 in folders of their own, side by side with the unit benches of other work.

## Results

| Seed | Heap, annealing (s) | Router1 (s) | `clk_core` (MHz) | `clk_sdram` (MHz) | `clk_usb` | Link `sclk` 0 to 3 |
|---|---:|---:|---:|---:|---:|---|
| 1 | 450, 550 | 1,480 | **79.0** | **133.4** | 121.0 | 158.2, 150.0, 165.8, 161.4 |
| 2 | 995, 637 | 1,575 | **82.4** | **133.8** | 141.8 | 140.6, 142.2, 161.5, 139.7 |
| 3 | failed in the first legalisation | | | | | |

Every clock meets its target on seeds 1 and 2, with no allow-fail option. Before, on
the same seeds (run 21, commit c42442f):

| Clock | Seed 1, run 21 | Seed 1, run 24 | Seed 2, run 21 | Seed 2, run 24 |
|---|---:|---:|---:|---:|
| `clk_core` (MHz) | 71.27 | 79.0 | 80.67 | 82.4 |
| `clk_sdram` (MHz) | 101.94 | 133.4 | 99.03 | 133.8 |

Utilization: 61,265 of 83,640 LUT4 and carry cells, 51,926 flip-flops, 140 block RAMs.
On seed 1 `make hold-routed` and `make pins-routed` pass (122 I/O cells, 44 of them
from the RTL). `make dq7-margin` gives write setup 0.425 ns and hold 2.895 ns at the
SDRAM, with DQ7's data flop beside the ball (−1.101 ns at 27 rows away in CI's image
of commit 1bc8caf), and read setup −0.249 ns and hold 1.698 ns at the capture flop.
The read setup rests on the assumed input buffer (1.0 ns) and the routed 0.849 ns
from the pad to the flop, which is as short as this tile allows, so only a later
capture phase can fix it (listed).

## What failed, and the fix

Seed 3 stopped in the first legalisation:

```
ERROR: Unable to find legal placement for cell
'u_trace.controller.lanes.data_pin[7].fabric.out_f_TRELLIS_FF_Q' of type 'TRELLIS_FF'
after 32637057 attempts
```

With run 23's lowered regions and a DQ7 region of 13 by 6 tiles, seed 3 stalled in
the same way, while seed 2 placed. The free cells that want the bottom edge fill the
small region's slices before DQ7's flops are legalised. The floorplan now fixes the
three flops on bels of the slice tile nearest the ball (`X18/Y93/SLICEA.FF0`,
`SLICEA.FF1`, `SLICEB.FF0`), which nextpnr places before anything else (240 cells
placed from constraints, 237 before). The lowered regions were dropped, since the
full-height ones meet every clock with the new SDRAM side.

## What limits the clocks

```
clk_sdram, seed 1: u_trace.controller.engine.is_stop ... (the engine's stop decision)
clk_core, seed 1:  g_port[0].u_port.u_front.ev_first ... -> g_port[3].u_link.manager.reason
clk_core, seed 2:  u_sequencer.overdue_q -> g_port[3].u_link.manager.loss_cycle
```

![placement, seed 2, routed](full/run24_placement.png)
