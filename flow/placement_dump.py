# Placement of every cell, written by nextpnr's --pre-route hook
#
# The file has the shape of a routed netlist's cell list, so placement_png.py and
# density.py read it the same way, and it exists even when routing does not finish.
import json
import os

cells = {}
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    kind = str(cell.type)
    site = "SLICE" if kind.startswith("TRELLIS_") and kind != "TRELLIS_IO" else kind
    cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": f"X{loc.x}/Y{loc.y}/{site}{loc.z}"}}

path = os.environ["PLACEMENT_JSON"]
with open(path, "w") as f:
    json.dump({"modules": {"placed": {"cells": cells}}}, f)
print(f"placement_dump: {len(cells)} placed cells written to {path}")
