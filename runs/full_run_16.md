# Full run 16: SDRAM reset copies and lanes, and the first estimated-path list

The netlist of commit f69fdff (synthesis stage `1bbdc216`): run 15's netlist with the
SDRAM controller's own reset copies for the controller and the data lanes, the write
decision kept once per 32-bit lane, and the decisions looking only at a registered
copy of the FIFO head's valid flag and marker bits. Port regions of
`flow/floorplan.py`, heap placer, router2 with its alternate weights.

## Two failures before the run

- The netlist of commit 25f950f did not pack: nextpnr's packer refused the I/O cell
  of every SDRAM data ball, because its enable register had the lanes' reset and its
  data registers none, and an I/O cell has one reset line. Commit f69fdff gives the
  data registers the lanes' reset again, and `make test` now runs nextpnr's packer
  alone on the synthesized netlist (`pack-check`, about 15 s), which fails on the
  netlist of 25f950f and passes on the next.
- With the port regions, the heap legaliser found no place for a port 0 flip-flop on
  seeds 1, 2 and 4 (`Unable to find legal placement for cell
  'g_port[0].u_port.log_queue[0]_TRELLIS_FF_Q_1'` after 4,041,229 tries); seed 3
  placed. Seeds 1 and 2 then ran without regions.

## Results

| Run | Heap, refinement (s) | `clk_core`, `clk_sdram` after placement (MHz) | Router2 overused wires: at 34; at 100; fewest |
|---|---|---|---|
| seed 3, regions | 249, 438 | 67.54, 79.97 | 12,748; 9,515; 8,743 at 127, rising to 10,208 at 150 |
| seed 1, no regions | 363, 418 | 58.67, 71.72 | 12,750; -; 9,350 at 88 |
| seed 2, no regions | 399, 471 | 59.56, 67.51 | 11,451; -; 8,422 at 82 |

Link clock estimates 120 to 186 MHz (link 1 at 120.31 MHz on seed 1 without regions
misses 125), `clk_usb` 163 to 173 MHz. All three were stopped between iterations 83
and 163. No routed image.

## The estimated paths of `clk_sdram`

nextpnr 0.11.1 prints no critical path without routing, so a `--pre-route` hook
wrote every net's driver, loads and nextpnr's predicted delay for each load after
placement (seed 3 with regions), and a script summed the longest register to register
paths of `clk_sdram`, with 0.45 ns for each LUT and 0.06 ns for each carry step. Both
are committed as `flow/net_dump.py` and `flow/path_estimate.py` (`make paths`); this
run used their first versions, which gave the same list. Its sums run about 15 % above nextpnr's own estimate (14.5 ns against 12.5 ns
for 80 MHz), so they rank paths rather than time them. The longest, 14.2 to 14.5 ns:

```
u_trace.readout_fifo.pointer_sync[4].wr_to_rd.d     (85, 89)   readout FIFO write pointer
  -> full flag LUTs                                 (86, 89..91)   2.2 ns net
  -> u_trace.readout_fifo.wr_fire                   (67, 88)   1.9 ns net
  -> reader decision LUT                            (83, 86)   2.8 ns net
  -> carry chain of the reader's ring arithmetic    (115, 85)  2.4 ns net
  -> copy_now, a_next, ba_next, take, cmd registers (83..87, 83..86)
```

That is, the readout FIFO's full flag (a comparison of synchronized pointers) entered
the reader's state update and from there the command choice, and the adders and
comparisons that start a readout stream (ring position from the start word, records
left against the fill) sat on the same paths. Neither the reset nets nor the data
lanes are on the list any more. Commit fdd1144 puts a register slice between the
controller and the readout FIFO, works the stream start out in registers two cycles
ahead and keeps the records-left flag as a register; run 17 places that netlist.

![placement, seed 3 with regions, before routing](full/run16_placement.png)
