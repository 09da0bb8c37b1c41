#!/usr/bin/env python3
"""Longest register-to-register paths of one clock after placement, from net_dump.py.

Each net adds nextpnr's predicted delay to the load; each LUT adds 0.45 ns and each
carry step 0.06 ns, and a register's clock to output 0.4 ns. The sums rank paths; they
are not nextpnr's timing (about 15 % above its estimate on full run 16).
"""
import collections
import json
import sys

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "TRELLIS_RAMW",
              "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
ENDPOINTS = {"TRELLIS_FF", "DP16KD", "IOLOGIC"}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: path_estimate.py NET_DUMP.json CLOCK [COUNT]")
    dump, clock = sys.argv[1], sys.argv[2]
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 10
    try:
        data = json.load(open(dump))
        cells, nets = data["cells"], data["nets"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"path_estimate: cannot read {dump}: {error}")

    driver = {}
    inputs = collections.defaultdict(list)
    for name, cell, port, loads in nets:
        driver[name] = cell
        for load, load_port, delay in loads:
            inputs[load].append((load_port, name, float(delay)))

    def clocked(cell):
        return cells[cell][1] is not None and clock in cells[cell][1]

    memo = {}

    def arrival(cell):
        if cell in memo:
            return memo[cell]
        if cells[cell][0] in SEQUENTIAL:
            memo[cell] = (0.4, [cell]) if clocked(cell) else (float("-inf"), [cell])
            return memo[cell]
        memo[cell] = (float("-inf"), [cell])      # breaks combinational loops
        best = (float("-inf"), [cell])
        for port, net, delay in inputs[cell]:
            if port in ("CLK", "WCK", "LSR") or net not in driver:
                continue
            time, path = arrival(driver[net])
            step = 0.06 if port == "FCI" else 0.45
            if time + delay + step > best[0]:
                best = (time + delay + step, path + [(net, delay), cell])
        memo[cell] = best
        return best

    ends = []
    for cell, (kind, _, _) in cells.items():
        if kind not in ENDPOINTS or not clocked(cell):
            continue
        for port, net, delay in inputs[cell]:
            if port == "CLK" or net not in driver:
                continue
            time, path = arrival(driver[net])
            if time != float("-inf"):
                ends.append((time + delay, cell, port, path + [(net, delay)]))
    if not ends:
        sys.exit(f"path_estimate: no register-to-register path of clock {clock} in {dump}")
    ends.sort(key=lambda end: -end[0])
    for time, cell, port, path in ends[:count]:
        print(f"{time:6.2f} ns to {cell}.{port} at {cells[cell][2]}")
        for step in path:
            if isinstance(step, tuple):
                print(f"    net {step[0]} ({step[1]:.2f} ns)")
            else:
                print(f"  {step} {cells[step][0]} at {cells[step][2]}")


if __name__ == "__main__":
    main()
