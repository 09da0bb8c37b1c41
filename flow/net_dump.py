# Every net's driver and loads with nextpnr's delay, for flow/path_estimate.py. As the
# --pre-route hook it gives the placer's predicted delays and ends nextpnr once the file
# is written, since nextpnr 0.11.1 prints no critical path without routing. As the
# --post-route hook with NET_DUMP_CONTINUE set it gives the routed delays and lets
# nextpnr go on to its reports.
import json
import os

nets = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    loads = []
    for user in net.users:
        loads.append([user.cell.name, str(user.port),
                      ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])
    nets.append([name, driver.cell.name, str(driver.port), loads])

cells = {}
for name, cell in ctx.cells:
    clock = None
    if "CLK" in cell.ports and cell.ports["CLK"].net is not None:
        clock = cell.ports["CLK"].net.name
    location = None
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        location = [loc.x, loc.y, loc.z]
    cells[name] = [str(cell.type), clock, location]

path = os.environ["NET_DUMP"]
with open(path, "w") as f:
    json.dump({"nets": nets, "cells": cells}, f)
print(f"net_dump: {len(nets)} nets and {len(cells)} cells written to {path}")
if not os.environ.get("NET_DUMP_CONTINUE"):
    os._exit(0)
