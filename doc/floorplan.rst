Floorplan
=========

The LFE5U-85F is 126 tile columns by 95 rows. Block RAM sits in four rows (22, 46, 70
and 82), 52 blocks a row. The links come in on the left and right edges between rows
11 and 44 (ports 1 and 3 in rows 11 to 20, ports 0 and 2 in rows 35 to 44), the SDRAM
takes the lower halves of both sides and the bottom edge, and the USB FIFO and the
prototype pins sit on the top edge.

Each port's link logic, settings, port core and trace filter are kept in a region of
its own side of the die, reaching to within five columns of the middle. The middle
columns and every region's free bels stay open for the sequencer, the host bridge,
the log, the capture end, the trace merge and SDRAM controller, and each port's hit
collection, history, latency unit and host read port, which the placer puts between
their port and the middle:

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Rows
     - Contents
   * - ``port1``
     - 2 to 60
     - 2 to 48
     - port 1's link logic, settings, port core and trace filter
   * - ``port0``
     - 2 to 60
     - 49 to 92
     - the same for port 0
   * - ``port3``
     - 66 to 124
     - 2 to 48
     - the same for port 3
   * - ``port2``
     - 66 to 124
     - 49 to 92
     - the same for port 2

The regions are written by ``flow/floorplan.py``, which nextpnr runs after packing
(``--pre-place``). The heap placer keeps a region's bels for the region's cells, so a
carry chain goes into a region only when every cell of it belongs to that port, and a
flip-flop always follows the LUT or chain that drives it. Synthesis names many cells
after a net of a neighbouring unit, so a split by names alone would put the two halves
of a LUT and flip-flop pair in different places, which the legaliser cannot place.

Why regions
-----------

Without regions the four ports, about 17,500 cells each, interleave across the
middle of the die, and the context pipelines' paths take hops of 4 ns and more
between their halves (full run 4). Each region holds its port at about half its LUT
capacity, which leaves the router room: at two thirds, with the carry chains pushed
into the middle columns, router2 did not converge (full run 5).

The middle-facing units are not in the regions: inside them, the placer piled them
against the region edge that faces the middle, at up to 94 % of the LUT bels (full
runs 10 and 11). The trace filter is, since full run 17: left free, filter cells
filled the lower regions' free bels and the heap legaliser found no place for port 0
flip-flops (full runs 16 and 17). The record
FIFO of each link sits in its port's region, beside both its writer and its reader.

The SDRAM side
--------------

The SDRAM logic has no region. Region-bound groups of a few hundred cells that share
their area with free cells stall the heap legaliser even with plenty of bels left:
the controller's 2,214 cells at the bottom right, and later the 304 cells of the data
lanes below port 0, each kept it in its first legalisation until it was stopped (full
run 23). Left free, the engine settles by the command balls on the right and the data
lanes by the DQ balls, because their pins pull them there. Lowering the port regions
to row 86 to leave a free strip along the bottom edge raised ``clk_sdram`` to 121 MHz
on the old controller (full run 23), but the denser ports took twice as long to route.
With the rebuilt SDRAM side the full-height regions meet every clock (full run 24),
so the regions keep their full height.

DQ7 is the exception. Its ball (T3) has no I/O register in the bitstream database,
so its output, enable and capture registers are fabric flops, and the wire between
them and the pad counts against the SDRAM's setup time. ``flow/floorplan.py`` finds
the three flops through the pad net and fixes the output and enable flops in the
slice tile nearest the ball (column 18, row 93). The capture flop runs on
``clk_dq7``, and nextpnr gives all eight flip-flops of a slice tile one clock and
one LSR net, so fixing it in the same tile stops placement at once. It sits in the
next tile of the row instead (column 17, row 93). A trial placement of the ball and
one flop alone routed the pad to rows 92 and 93 of column 18 in 0.659 ns at most,
against 0.721 to 0.867 ns for the other tiles tried (columns 16, 17, 19 and 20 of row
93, and row 91). Row 92 lies in port 0's region, and with the flop fixed there the
heap legaliser stalled on three seeds of four, trying port 0's cells in that tile
(full run 26), so the capture flop gives up up to 0.2 ns of its read setup for a
tile outside every region. A small region around the ball was
tried first, and on two seeds of four the legaliser found its slices taken and gave
up on DQ7's data flop (full run 24).

Routing
-------

The placer is timing-driven, the router is not. nextpnr's router2 scales an arc's
cost for an overused wire down by its criticality, and with ``clk_core`` short of 75
MHz after placement many arcs are near critical, keep their wires, and the overuse
stayed near 5,000 wires on every seed and setting tried (full runs 8 to 18). router1
without the timing-driven cost routes the placed image in 20 to 25 minutes (full run
18), and the routed clocks come out 14 to 16 % faster than the placer's estimates.
``flow/pnr.sh`` therefore places with ``--no-route``, and ``flow/route.sh`` routes the
placed netlist again with ``--no-pack --no-place``. That second run derives no clock
constraint of its own, so ``flow/route_setup.py`` writes the ones that the placement
run derived, for every clock net and its global copy.
