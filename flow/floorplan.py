# Floorplan regions for nextpnr-ecp5 (run with --pre-place)
# Ports 0 and 1 sit on the left half beside their links, ports 2 and 3 on the right,
# and the sequencer, host bridge and log stay free in the middle. Coordinates are
# tile columns and rows of the LFE5U-85F (126 x 95).

REGIONS = {
    "port0": (2, 2, 44, 47, ("g_port[0].u_port", "g_port[0].u_settings", "g_port[0].u_collect")),
    "port1": (2, 48, 44, 93, ("g_port[1].u_port", "g_port[1].u_settings", "g_port[1].u_collect")),
    "port2": (82, 2, 124, 47, ("g_port[2].u_port", "g_port[2].u_settings", "g_port[2].u_collect")),
    "port3": (82, 48, 124, 93, ("g_port[3].u_port", "g_port[3].u_settings", "g_port[3].u_collect")),
}

counts = {}
for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    counts[name] = 0

for cell_name, cell in ctx.cells:
    for name, (x0, y0, x1, y1, prefixes) in REGIONS.items():
        if cell_name.startswith(prefixes) and cell.type in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_SLICE"):
            ctx.constrainCellToRegion(cell_name, name)
            counts[name] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells constrained to {name}")
    if count == 0:
        raise SystemExit(f"floorplan: no cell matched region {name}")
