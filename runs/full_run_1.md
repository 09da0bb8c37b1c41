# Full run 1: the whole image placed and routed for the first time

The first place and route of the whole image at full size, four links, four port cores,
sequencer, host bridge and flash master, with real I/O cells on every pin. The netlist
was synthesized (yosys 0.69, `synth_ecp5 -nowidelut`) from the working tree while the
port core was still being timed, so it carries an interim port core, not a committed
one. nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8`, the LPF of the pin
plan, static placer, seed 1, no allow-fail or allow-unconstrained option.

## Results

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 52841 | 83640 |
| flip-flops (TRELLIS_FF) | 40706 | 83640 |
| block RAMs (DP16KD) | 60 | 208 |
| I/O (TRELLIS_IO) | 122 | 365 |
| PLLs (EHXPLLL) | 2 | 4 |
| edge clock syncs (ECLKSYNCB) | 4 | 10 |
| clock dividers (CLKDIVF) | 4 | 4 |
| I/O logic (IOLOGIC) | 33 | 224 |
| global clock buffers (DCCA) | 8 | 56 |

| Clock | Achieved (MHz) | Constraint (MHz) | Result |
|---|---|---|---|
| `$glbnet$clk_core` | 58.6 | 75.0 | missed |
| `$glbnet$clk_ref$TRELLIS_IO_IN` | 379.1 | 25.0 | met |
| `$glbnet$clk_usb` | 104.0 | 60.0 | met |
| `$glbnet$g_port[0].u_link.sclk` | 135.2 | 125.0 | met |
| `$glbnet$g_port[1].u_link.sclk` | 149.9 | 125.0 | met |
| `$glbnet$g_port[2].u_link.sclk` | 110.9 | 125.0 | missed |
| `$glbnet$g_port[3].u_link.sclk` | 114.9 | 125.0 | missed |

Clocks missing their constraint: 0; unconstrained warnings in the log: 0.

nextpnr's own count: 50,955 LUT4 of 83,640 (33,313 logic, 11,048 carry, 4,396 RAM),
40,735 flip-flops, 60 block RAMs. Placement took 487 s and router2 530 s. The 250 MHz
edge clocks feed only the `IDDRX2F` cells, which nextpnr does not time, and the SDRAM
clock has no fabric logic yet, so neither appears in the table. No hold figure comes from
nextpnr; the project's hold check was not run on this netlist.

![placement](run1_placement.png)

Colours follow the unit with the most cells: port 3 green, port 2 red, port 1 yellow,
port 0 blue, sequencer orange, host bridge purple.

## What failed and why

- router1 (nextpnr's default) did not converge: 243,000 arcs still unrouted after 27
  minutes and no downward trend, so it was stopped. router2 routed the same placement in
  530 s. The flow uses router2.
- `clk_core` reached 58.6 MHz against 75. Its worst path (17.1 ns) runs in port 3's
  context pipeline from the overflow flag through the allocation to the next-slot write,
  and 13.3 ns of it is routing, with two hops of about 4 ns: the port's cells are spread
  over half the die (see the picture, where ports 0 and 1 interleave). The port core was
  then retimed to 105.7 MHz out of context (`runs/portb_ooc.md`).
- Two link clocks missed 125 MHz (110.9 and 114.9). The commit decision of the link
  receiver was one long cone into the FIFO write pointer; it was registered one cycle
  later, which took every link clock to 160 MHz and above in the full device
  (`runs/link_ooc.md`).
- A later run with a floorplan that holds each port core in its quarter of the die
  never left the static placer's strict legalisation (over an hour), and the heap placer
  could not legalise a carry chain across a region boundary; the floorplan is not used
  until that is solved.
