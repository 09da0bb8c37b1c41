# Full run 5: port regions, and the reset net they exposed

Full run 4 showed the four ports interleaving across the middle of the die. Run 5 put
each port (link logic, settings, port core, hit collection) in a region on its own
side with `flow/floorplan.py`, on the netlists that followed the link receiver's
distributed-RAM map. All attempts used router2, no allow-fail or allow-unconstrained
option, nextpnr-0.11.1 and Yosys 0.69.

| Attempt | Netlist | Outcome | Cause and what followed |
|---|---|---|---|
| static placer, regions x 2-50 and 76-124 split at row 38, seeds 1 and 3 | link map fix | still in "Strict legalising 56130 cells" after 12 minutes, stopped | the static placer does not take regions; heap placer from here on |
| heap, same regions, carry-chain cells left free | link map fix | "Unable to find legal placement" for a chain cell at once | a flip-flop packed with a chain cell was in a region, the chain was not; such flip-flops left free too |
| heap, same regions, chains and their flip-flops free, seed 1 | link map fix | routed: `clk_core` 70.15 MHz, link clocks 138 to 174 MHz | worst path was `rst_core` itself: 0.4 ns clock-to-out, then 4.3 ns and 9.1 ns of routing to a port's flip-flop on the far side of the die; the reset tree followed |
| heap, same regions, seeds 1 to 3 | reset tree | placed, `clk_core` 75.1, 76.9 and 77.1 MHz by the placer's estimate; router2 still at 1,400 to 2,500 overused wires after 40 to 56 iterations, stopped | about 10,000 free chain cells crowded into the middle columns |
| heap, regions widened to x 2-54 and 72-124, seeds 1 to 3 | reset tree | "Unable to find legal placement" for a LUT of the middle at the first legalisation | the heap legaliser keeps region bels for region cells, so the middle was full; `--placer-heap-cell-placement-timeout` did not raise the 10,000 tries the log reports, with any value |

The routed attempt's worst path:

```
posedge $glbnet$clk_core -> posedge $glbnet$clk_core total 14.26 routing 13.39 steps 5
    clk-to-q 0.40 u_rst_core.stage_TRELLIS_FF_DI
      route 4.29 [118, 5] [65, 41] u_rst_core.stage_TRELLIS_FF_DI_Q
      route 9.11 [65, 41] [29, 5] u_rst_core.stage_TRELLIS_FF_DI_Q_LUT4_D_Z
    setup 0.29 g_port[1].u_port.u_pipe.u_beat.in_range_...
```

Two changes came out of these attempts. The core reset is now copied into one
register a unit (Clocks and resets), and the floorplan puts each carry chain into its
port's region whole when all its cells belong to that port, with every flip-flop
following the LUT or chain that drives it. The next run (full run 6) uses both.

Not checked here: hold and the crossing check, which need a finished route of the
committed netlist.
