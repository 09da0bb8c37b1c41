#!/usr/bin/env python3
"""Fmax and the critical path's logic depth of each clock in a nextpnr-ecp5 log."""

import re
import sys

FREQUENCY = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz")
SECTION = re.compile(r"Critical path report for clock '([^']+)'")
STEP = re.compile(r"^Info:\s+(clk-to-q|logic|setup)\s+[0-9.]+\s+([0-9.]+) Source (\S+)")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"path_levels: cannot read {path}: {error}")

    # nextpnr reports once after placement and once after routing; keep the last
    fmax = {}
    paths = {}
    clock = None
    for line in lines:
        match = FREQUENCY.search(line)
        if match:
            fmax[match.group(1)] = float(match.group(2))
        match = SECTION.search(line)
        if match:
            clock = match.group(1)
            paths[clock] = []
            continue
        if 'cross-domain path' in line:
            clock = None
        match = STEP.match(line)
        if match and clock:
            paths[clock].append((match.group(1), float(match.group(2)), match.group(3)))

    if not fmax or not paths:
        sys.exit(f"path_levels: no frequency or critical path report in {path}")
    for clock in sorted(fmax):
        steps = paths.get(clock)
        if not steps:
            sys.exit(f"path_levels: no critical path for {clock} in {path}")
        luts = sum(1 for kind, _, cell in steps if kind == 'logic' and 'CCU2' not in cell)
        carries = sum(1 for kind, _, cell in steps if kind == 'logic' and 'CCU2' in cell)
        print(f"{clock}: {fmax[clock]:.2f} MHz, {steps[-1][1]:.2f} ns, {luts} LUT levels, "
              f"{carries} carry steps, from {steps[0][2]} to {steps[-1][2]}")


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit("usage: path_levels.py pnr.log")
    main(sys.argv[1])
