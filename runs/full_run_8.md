# Full run 8: every unit in, four seeds, no seed routes

Netlist of commit fab710f (every unit in, the W beat rules, the flash and SDRAM pin
buffers; Yosys 0.69, `synth_ecp5 -nowidelut`, synthesis stage `f874c4a1`), nextpnr
0.11.1, router2, no allow-fail option. Placement used the floorplan of commit b9f5b36:
four plain rectangular port regions (columns 2 to 52 and 74 to 124, split at row
48/49), each holding its port's link logic, settings, port core, hit collection,
history, latency, host read port and trace filter, with the middle columns 53 to 73
free. Seeds 1 to 4 ran side by side. A side run placed the netlist of run 7 with the
static placer and no floorplan.

## Results

| Seed | Placement | Estimate after placement (MHz): `clk_core`, `clk_sdram` | Routing |
|---|---|---|---|
| 1 | heap, 29 refinement iterations | 70.0, 86.1 | router2 at 11,707 overused wires after 12 iterations, flat; stopped |
| 2 | heap, 38 refinement iterations | 70.8, 86.9 | 19,059 overused wires after 7 iterations; stopped |
| 3 | heap legaliser failed | | `Unable to find legal placement for cell 'g_port[0].u_port.u_split.payload_TRELLIS_FF_Q_157' of type 'TRELLIS_FF' after 10001 attempts` |
| 4 | heap legaliser failed | | the same for `g_port[2].u_port.log_queue[1]_TRELLIS_FF_Q_1` |
| side run, static placer, no regions (netlist of run 7) | 29 refinement iterations | 57.0, 92.8 | 11,809 overused wires after 10 iterations, 15,386 after 16, rising; stopped |

The link clocks (130 to 170 MHz against 125) and `clk_usb` (157 MHz against 60) met
their targets in every placement estimate. The device is at 72 % of its LUT sites
(60,259 TRELLIS_COMB), 61 % of its flip-flops and 140 of 208 block RAMs.

No seed produced a routed image, so no hold, crossing or packing figure exists for
this netlist. The crossing check on the synthesized netlist alone passes
(`make cdc-synth`), and the pin direction check passes (`make pindir`).

## Causes, as far as they were found

- The port regions hold about 11,300 flip-flops and 11,000 LUT sites each, two thirds
  of their bels, and the heap legaliser could not fit every flip-flop on seeds 3 and
  4. Flip-flops in a slice share their clock, clock enable and reset, so the
  pipelines' many enables leave fewer usable flip-flop bels than the count suggests.
- Each region uses 34 of its 46 block RAMs (8 in the port core, 2 in the record FIFO,
  18 in the history, 2 in the histogram, 4 in the trace FIFO), so both block RAM rows
  of a region are nearly full, and the wide history and trace entries (126 and 128
  bits) fan into them. Where the overused wires lie was not measured: router2's
  heat map was not enabled on these runs.
- Seed 1 was placed again (the same placement, since a seed repeats exactly) with
  router2's heat map on. At its 13th iteration 11,665 wires were overused, and of the
  23,418 overuse counts 9,309 (40 %) lay in port 2's region, most of them in columns
  83 to 100 and rows 75 to 85, 5,227 in the middle columns, and 1,948 to 4,127 in each
  other port region. By net, port 2's port core led (3,693), then the sequencer
  (2,458), port 0's port core (1,640), port 2's history (1,228) and hit collection
  (1,076). The single nets with the most overuse were the core, SDRAM and USB reset
  synchronizer outputs and port 2's settings data bus (`g_port[2].u_settings.data`),
  which fans out to every range, mask and condition register of the port. Why port 2
  is worse than the other three was not found.
- `clk_sdram` is estimated at 86 MHz against 125. The SDRAM balls lie on the left,
  right and bottom edges (pin plan), so the controller's pin stages reach both sides
  of the die. The controller alone on the real balls made 129 to 136 MHz (trace unit
  run record).
- `clk_core` is estimated at 70 to 71 MHz against 75, and at 57 MHz without regions.

## Next steps

Look into port 2's region first (its link enters in rows 35 to 44, inside port 3's
region, as port 0's does on the left), register the settings bus once more inside
each port's settings block to cut its fan-out, give the SDRAM controller its own
region at the bottom middle with a pin stage per side, and size the regions to the
flip-flop packing rather than the LUT count. Until the image routes, `make test` does
not pack (README).

No placement picture exists for this run: `flow/pnr.sh` draws it from the routed
netlist, and no seed wrote one.
