# Full run 3: the retimed port core placed and routed, link receiver bisected

Full run 2 stalled in the static placer's legalisation. To find out whether the new link
receiver caused it, run 3 took the tree of commit f7d9e62 with only `rtl/link/` put back to
its state before the full-device link fix (commit 36b5124's parent). Everything else,
the retimed port core included, is as committed. Same tools and options as run 1:
static placer, router2, seed 1, no allow-fail or allow-unconstrained option.

With the older link receiver the static placer legalised as before and router2 routed in
298 s. So the stall of run 2 comes from the link receiver changes (kept XOR groups in the
CRC, the two-step map lookup, the registered commit), not from the port core. The link
fix itself met 160 MHz and more in the full device with a stand-in port core
(`runs/link_ooc.md`), so the next step is to find which of its three changes the
legaliser cannot take, and keep the others.

## Results

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 48097 | 83640 |
| flip-flops (TRELLIS_FF) | 38921 | 83640 |
| block RAMs (DP16KD) | 44 | 208 |
| I/O (TRELLIS_IO) | 122 | 365 |
| PLLs (EHXPLLL) | 2 | 4 |
| edge clock syncs (ECLKSYNCB) | 4 | 10 |
| clock dividers (CLKDIVF) | 4 | 4 |
| I/O logic (IOLOGIC) | 33 | 224 |
| global clock buffers (DCCA) | 8 | 56 |

| Clock | Achieved (MHz) | Constraint (MHz) | Result |
|---|---|---|---|
| `$glbnet$clk_core` | 68.5 | 75.0 | missed |
| `$glbnet$clk_ref$TRELLIS_IO_IN` | 337.0 | 25.0 | met |
| `$glbnet$clk_usb` | 130.3 | 60.0 | met |
| `$glbnet$g_port[0].u_link.sclk` | 97.2 | 125.0 | missed |
| `$glbnet$g_port[1].u_link.sclk` | 99.6 | 125.0 | missed |
| `$glbnet$g_port[2].u_link.sclk` | 96.8 | 125.0 | missed |
| `$glbnet$g_port[3].u_link.sclk` | 107.1 | 125.0 | missed |

Clocks below their target: 5 (the summary line of this run said "Clocks missing their constraint: 0", which counted clocks without a constraint; the label was changed after this run); unconstrained warnings in the log: 0.

nextpnr's count: 46,223 LUT4 (55 %), 38,950 flip-flops, 44 block RAMs. The link clocks
miss 125 MHz here because this run has the link receiver from before its fix, as
intended. `clk_core` reaches 68.5 MHz against 75, up from 58.6 in run 1. Its worst path
(14.6 ns) runs in port 3's context pipeline from the C3 forwarding register to the ID
table write, and 12.6 ns of it is routing: port 3's cells still spread across the die.
The port core met 105.7 MHz out of context, so placement, not logic depth, is what is
left. No hold figure; the project's hold and crossing checks were not run on this
netlist.

![placement](run3_placement.png)

Colours follow the unit with the most cells: the four ports are the largest groups.
