# Floorplan regions for nextpnr-ecp5, run with --pre-place after packing
#
# Each port's core, settings, hit collection and link logic share a region beside its
# link's balls: ports 1 and 3 in the upper rows, ports 0 and 2 below them, on the left
# and right sides. The middle columns stay free for the sequencer, host bridge and log.
# Coordinates are tile columns and rows of the LFE5U-85F (126 x 95).
#
# Carry chains are left out of the regions. The heap legaliser cannot place a chain
# whose cells are split between a region and the free area, so any cell on a chain
# (a carry input or output in use), and any flip-flop packed beside one, floats and
# follows its constrained neighbours.
import os

REGIONS = {
    "port1": (2, 2, 50, 37, 1),
    "port0": (2, 38, 50, 92, 0),
    "port3": (76, 2, 124, 37, 3),
    "port2": (76, 38, 124, 92, 2),
}

PLACEABLE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def on_chain(cell):
    if cell.type == "TRELLIS_FF":
        data = cell.ports["DI"].net if "DI" in cell.ports else None
        if data is None or data.driver.cell is None:
            return False
        cell = data.driver.cell
    for port in ("FCI", "FCO"):
        if port in cell.ports and cell.ports[port].net is not None:
            return True
    return False


prefixes = {}
for name, (x0, y0, x1, y1, port) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    prefixes[name] = tuple(f"g_port[{port}].{unit}." for unit in ("u_port", "u_settings", "u_collect", "u_link"))

counts = {name: 0 for name in REGIONS}
chained = 0
for cell_name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    for name in REGIONS:
        if cell_name.startswith(prefixes[name]):
            if on_chain(cell):
                chained += 1
            else:
                ctx.constrainCellToRegion(cell_name, name)
                counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {name}")
print(f"floorplan: {chained} carry-chain cells left free")

if os.environ.get("FLOORPLAN_DRY"):
    raise SystemExit("floorplan: dry run, stopping before placement")
