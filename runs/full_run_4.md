# Full run 4: the fixed link receiver placed and routed

Full run 3 showed that the link receiver's fix stalled the static placer's strict
legalisation. Of its three changes, the 512-bit map of forwarded ID pairs was the
likely cause: 512 flip-flops and a wide read multiplexer a link, all pulled toward the
link's balls. The map now lives in a 32 x 16 distributed RAM with a 32-cycle clearing
walk after reset and after every resync rise, and no balance frame is taken while the
walk runs. The link unit testbench passes in Icarus and Verilator, including the
forwarding-order case and its deliberately wrong expectation, which still fails.

Synthesis of the whole design dropped from 29,604 to 26,007 LUT4 and from 39,142 to
37,410 flip-flops; the map takes 8 `TRELLIS_DPR16X4` a link. Placement and routing used
the static placer, router2, no floorplan, seeds 1 and 2, in parallel, nextpnr-0.11.1
and Yosys 0.69, with no allow-fail or allow-unconstrained option.

## Results

Both seeds placed (static placer 522 s on seed 1) and routed (router2 358 s), so the
stall is gone. Neither meets timing, so nextpnr exits with an error and nothing is
packed.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_core` | 75 | 69.5 | 67.0 |
| `g_port[0].u_link.sclk` | 125 | 115.8 | 131.1 |
| `g_port[1].u_link.sclk` | 125 | 146.5 | 149.2 |
| `g_port[2].u_link.sclk` | 125 | 162.5 | 137.0 |
| `g_port[3].u_link.sclk` | 125 | 139.5 | 124.9 |
| `clk_usb` | 60 | 138.7 | 125.2 |
| `clk_ref` | 25 | 357.1 | 357.5 |

| Resource (seed 1) | Used | Available |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 45,059 | 83,640 |
| flip-flops (TRELLIS_FF) | 37,381 | 83,640 |
| block RAMs (DP16KD) | 44 | 208 |
| I/O (TRELLIS_IO) | 122 | 365 |

## What limits it

Routing, not logic depth. Seed 1's worst `clk_core` path (14.4 ns) runs in port 2's
context pipeline from the C2 forwarding register through eight LUT levels to a table
write; 12.3 ns of it is routing, with hops of 4.1 ns and 2.3 ns between x = 27 and
x = 66. Seed 2's worst path (14.9 ns) goes from port 3's front end into its record
FIFO's read side, again with a 4.8 ns hop across the die. The worst link paths end in
the record FIFO's distributed RAM, which the placer put up to 67 columns away from its
receiver (port 3's receiver at x = 95 writes rows at x = 28).

```
posedge $glbnet$clk_core -> posedge $glbnet$clk_core total 14.38 routing 12.28 steps 19
    clk-to-q 0.40 g_port[2].u_port.u_pipe.c2_fwd3_TRELLIS_FF_Q
      route 4.12 [64, 43] [27, 43] g_port[2].u_port.u_pipe.c2_fwd3
      route 2.32 [28, 43] [66, 48] g_port[2].u_port.u_pipe.c2_work_r_LUT4_B_Z[2]
    setup 0.27 g_port[2].u_port.u_pipe.open_write.0.2$DPRAM_COMB3
```

The picture shows why: the four ports, about 17,500 cells each, interleave across the
middle of the die. The next runs keep each port with its link in a region of its own
side (flow/floorplan.py).

![placement, seed 1](full/run4_placement.png)

Not checked in this run: hold (nextpnr reports none) and the project's hold and
crossing checks on the routed netlist.
