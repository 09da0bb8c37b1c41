# Floorplan regions for nextpnr-ecp5, run with --pre-place after packing
#
# Each port's link logic, settings, port core, hit collection, history, latency,
# host read port and trace filter share a rectangle on its own side of the die: ports
# 1 and 3 in the upper half, ports 0 and 2 in the lower half. Each region takes two of
# the four block RAM rows. The sequencer, host bridge, log, capture, merge and SDRAM
# controller are not constrained and take the free columns in the middle and whatever
# bels the ports leave. Coordinates are tile columns and rows of the LFE5U-85F
# (126 x 95).
#
# The regions reach to within five columns of the middle. With the inner edges at
# columns 52 and 74 (full runs 8 to 10), the units that talk to the middle (hit
# collection, history, host read port) piled up against those edges at 81 to 89 % of
# the LUT bels while the middle columns stayed near 62 %, and router2's overuse
# gathered there.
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
    "port1": (2, 2, 60, 48, 1),
    "port0": (2, 49, 60, 92, 0),
    "port3": (66, 2, 124, 48, 3),
    "port2": (66, 49, 124, 92, 2),
}

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")

prefixes = {}
for name, (x0, y0, x1, y1, port) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    prefixes[name] = (f"g_port[{port}].", f"u_trace.port[{port}].", f"g_reset[{port}].")


def region_of(cell_name):
    for name in REGIONS:
        if cell_name.startswith(prefixes[name]):
            return name
    return None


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

counts = {name: 0 for name in REGIONS}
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

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {name}")
print(f"floorplan: {len([g for g in chains if g])} carry chains, {free_chains} left free")

if os.environ.get("FLOORPLAN_DRY"):
    raise SystemExit("floorplan: dry run, stopping before placement")
