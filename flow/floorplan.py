# Floorplan regions for nextpnr-ecp5, run with --pre-place after packing
#
# Each port's link logic, settings, port core and trace filter share a rectangle on its
# own side of the die: ports 1 and 3 in the upper half, ports 0 and 2 in the lower
# half, reaching to within five columns of the middle. Everything else is free: the
# sequencer, host bridge, log, capture, merge and SDRAM controller, and each port's hit
# collection, history, latency unit and host read port.
#
# The trace filter joined its port's region when it moved beside the port (full run
# 17): left free, filter cells filled the lower regions' free bels (5,174 of them inside
# port 0's region on seed 3 of full run 16, with the merge, hit collection and history
# cells), and the heap legaliser found no place for a port 0 flip-flop on three and
# then four seeds of four. Coordinates are tile columns and rows of the LFE5U-85F (126 x 95).
#
# A region's edge that faces the middle becomes a wall. With the port's middle-facing
# units inside the region, the placer piled them against it: at 84 to 86 % of the LUT
# bels with the edges at columns 52 and 74 (full run 10), and at 94 % with the edges at
# 60 and 66 (full run 11), where router2's overuse gathered. Free, those units can
# spread between their port core and the middle.
#
# A region of 27 by 13 tiles at the bottom middle for the SDRAM controller and the
# trace FIFO's read side (1,470 LUT and 943 flip-flop cells on 2,592 bels) failed the
# heap legaliser on every seed of full run 12, with or without the port regions.
#
# Regions are plain rectangles: with an edge strip added bel by bel to the lower
# regions, the annealing refinement slowed to minutes an iteration (full run 7).
#
# The heap legaliser cannot place a carry chain or a LUT and flip-flop pair whose
# cells are split between a region and the free area. So a carry chain goes into a
# region whole when all of its cells belong to that region's port, and stays free
# otherwise, and a flip-flop follows the LUT or chain that drives it.
import os

REGIONS = {
    "port1": (2, 2, 60, 48),
    "port0": (2, 49, 60, 92),
    "port3": (66, 2, 124, 48),
    "port2": (66, 49, 124, 92),
}

PREFIXES = {
    f"port{p}": (f"g_port[{p}].u_port.", f"g_port[{p}].u_link.", f"g_port[{p}].u_settings.",
                 f"g_port[{p}].u_trace_port.", f"g_reset[{p}].")
    for p in range(4)
}

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)


# Synthesis names the user lookup logic of a port after the table's hold flag, and it
# may take the name of another port's copy of that flag: by name, most of it went into
# port 0's region in release 2.4 and into port 2's in release 2.5, where the heap
# legaliser then found no place for a link FIFO flop on any seed (full run 34). Such a
# cell goes where most of the cells on its nets go by name.
SHARED = tuple(f"g_port[{p}].u_port.u_pipe.u_user.hold_" for p in range(4))


def name_region(cell_name):
    if cell_name.startswith(SHARED):
        return None
    for name in PREFIXES:
        if cell_name.startswith(PREFIXES[name]):
            return name
    return None


vote_region = {}
for cell_name, cell in ctx.cells:
    if not cell_name.startswith(SHARED):
        continue
    votes = {}
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        neighbours = []
        for user in net.users:
            neighbours.append(user.cell)
        if len(neighbours) > 64:
            continue
        if net.driver.cell is not None:
            neighbours.append(net.driver.cell)
        for other in neighbours:
            region = name_region(other.name)
            if region is not None:
                votes[region] = votes.get(region, 0) + 1
    vote_region[cell_name] = max(votes, key=votes.get) if votes else None


def region_of(cell_name):
    if cell_name in vote_region:
        return vote_region[cell_name]
    return name_region(cell_name)


# carry chains, joined through their FCO to FCI nets
chain_of = {}
chains = []
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or "FCO" not in cell.ports:
        continue
    net = cell.ports["FCO"].net
    if net is None:
        continue
    for user in net.users:
        if user.port != "FCI":
            continue
        first, second = cell_name, user.cell.name
        group = chain_of.get(first) or chain_of.get(second)
        if group is None:
            group = set()
            chains.append(group)
        for member in (first, second):
            other = chain_of.get(member)
            if other is not None and other is not group:
                group |= other
                for moved in other:
                    chain_of[moved] = group
                other.clear()
            group.add(member)
            chain_of[member] = group

chain_region = {}
free_chains = 0
for group in chains:
    if not group:
        continue
    # cells that nextpnr adds to start or end a chain carry no hierarchy and follow it
    regions = {region_of(member) for member in group if not member.startswith("$nextpnr")}
    target = regions.pop() if len(regions) == 1 else None
    free_chains += target is None
    for member in group:
        chain_region[member] = target

counts = {name: 0 for name in PREFIXES}
for cell_name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    # A flip-flop may be packed with the LUT that drives it, so it follows that LUT.
    # Synthesis names many cells after a net of another unit, so names alone can split
    # such a pair.
    anchor = cell_name
    if cell.type == "TRELLIS_FF" and "DI" in cell.ports:
        data = cell.ports["DI"].net
        if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB":
            anchor = data.driver.cell.name
    target = chain_region[anchor] if anchor in chain_region else region_of(anchor)
    if target is not None:
        ctx.constrainCellToRegion(cell_name, target)
        counts[target] += 1

# DQ7's ball (T3) has no I/O register in the bitstream database, so its registers are
# fabric flops, and their wires to the pad are part of the SDRAM's setup and hold
# budget. They are found through the pad net and given fixed places in the slice
# tile nearest the ball (column 18, row 93; row 94 has no slices). A small region
# for them was tried first: on two seeds of four the heap legaliser found its slices
# taken by free cells and gave up on DQ7's data flop (full run 24). nextpnr gives all
# flip-flops of a slice tile one clock and one LSR net, so the capture flop, which runs
# on clk_dq7, takes the next tile of row 93. Row 92 routes the pad as fast, but it lies
# in port 0's region, whose cells the heap legaliser then kept trying in that tile, and
# placement stalled on three seeds of four (full run 26).
DQ7_BELS = {"I": "X18/Y93/SLICEA.FF0", "T": "X18/Y93/SLICEA.FF1", "O": "X17/Y93/SLICEA.FF0"}
dq7_cells = {}
for cell_name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO" or "B" not in cell.ports or cell.ports["B"].net is None:
        continue
    if cell.ports["B"].net.name != "sdram_dq[7]":
        continue
    for pin in ("I", "T"):
        net = cell.ports[pin].net if pin in cell.ports else None
        if net is not None and net.driver.cell is not None:
            dq7_cells[pin] = net.driver.cell
    net = cell.ports["O"].net if "O" in cell.ports else None
    if net is not None:
        for user in net.users:
            if user.cell.type == "TRELLIS_FF":
                dq7_cells["O"] = user.cell
if sorted(dq7_cells) != ["I", "O", "T"]:
    raise SystemExit(f"floorplan: DQ7 flops not found on the pad net (found {sorted(dq7_cells)})")
for pin, cell in dq7_cells.items():
    if cell.type != "TRELLIS_FF":
        raise SystemExit(f"floorplan: DQ7 pad pin {pin} is driven by {cell.name} ({cell.type}), not a flop")
    cell.setAttr("BEL", DQ7_BELS[pin])
    print(f"floorplan: DQ7 {pin} flop {cell.name} fixed at {DQ7_BELS[pin]}")

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {name}")
print(f"floorplan: {len([g for g in chains if g])} carry chains, {free_chains} left free")

if os.environ.get("FLOORPLAN_DRY"):
    raise SystemExit("floorplan: dry run, stopping before placement")
