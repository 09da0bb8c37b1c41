# Full run 2: the retimed units, place and route not finished

The second full-size run took the netlist of commit 18387bb: the retimed port core
(105.7 MHz out of context), the link receiver with its registered commit, and the
sequencer and host bridge as committed. Synthesis gave 59,402 placeable cells. None of
the three placements that were tried reached a routed design in this session.

| Placer | Floorplan | Outcome |
|---|---|---|
| static | ports held in their quarters of the die | still in strict legalisation after 65 minutes, stopped |
| static | none | still in strict legalisation after 30 minutes, stopped |
| heap | ports held in their quarters | stopped at once: a carry chain could not be legalised across a region boundary |
| heap | none | placed; router2 overuse fell to 1,451 wires at iteration 21 and then rose to 5,457 at iteration 51, stopped after 45 minutes |
| simulated annealing | none | still placing after 10 minutes, stopped to free the machine |

Run 1's netlist, with an interim port core, had placed with the static placer in 487 s
and routed with router2 in 530 s. Between the two netlists the port core was retimed and
the link receiver's CRC was rebuilt with kept four-input XOR groups, the registered
commit and a 512-bit forwarding map in flip-flops (about 1,000 LUT sites a link). Which of
these stalls the static legaliser, and why the heap placement congests, is not known yet.
The next run should bisect the two changes on one seed, and move the forwarding map to
distributed RAM, which removes about 4,000 LUT sites of wide multiplexers.
