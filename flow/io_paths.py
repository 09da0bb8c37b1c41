#!/usr/bin/env python3
"""Routed delays between every ball and the registers that launch or capture it.

For each port bit the I/O cell is found by its pad net. A ball whose registers sit in
its I/O cell gets only nextpnr's placeholder figures, so it is listed as such. For a
ball with fabric registers we walk the routed netlist of the SDF from the pad's I and
T pins back to the flops that launch them, and from its O pin forward to the flops
that capture it, through LUTs and carry cells, and print the shortest and longest
routed path with the flops' clock-to-Q or setup and hold.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'scripts'))
import check_pins  # noqa: E402

TRIPLE = r'\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)'
DELAY = re.compile(r'^\((INTERCONNECT|IOPATH) (\S+) (\S+) ' + TRIPLE + ' ' + TRIPLE + r'\)$')
CHECK = re.compile(r'^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) '
                   + TRIPLE + ' ' + TRIPLE + r'\)$')
FLOP = 'TRELLIS_FF'
DEPTH = 8


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


def span(values, scale):
    numbers = [float(v) * scale for v in values]
    return min(numbers[0::3]), max(numbers[2::3])


class Routed:
    """Wires, cell arcs and register checks of an SDF, in ns."""

    def __init__(self, path):
        self.wires_in = defaultdict(list)
        self.wires_out = defaultdict(list)
        self.arcs_in = defaultdict(list)
        self.arcs_out = defaultdict(list)
        self.launch = {}
        self.checks = {}
        self.celltype = {}
        scale, instance, celltype = None, None, None
        try:
            handle = open(path)
        except OSError as err:
            raise InputError(f'cannot read SDF {path}: {err.strerror}')
        with handle:
            for line in handle:
                text = line.strip()
                if text.startswith('(TIMESCALE'):
                    found = re.match(r'^\(TIMESCALE\s+1\s*(ps|ns)\)$', text)
                    if not found:
                        raise InputError(f'{path}: unknown timescale: {text}')
                    scale = 0.001 if found.group(1) == 'ps' else 1.0
                elif text.startswith('(CELLTYPE'):
                    celltype = text.split('"')[1] if '"' in text else None
                elif text.startswith('(INSTANCE'):
                    instance = unescape(text[len('(INSTANCE'):-1].strip())
                    self.celltype[instance] = celltype
                elif text.startswith('(INTERCONNECT') or text.startswith('(IOPATH'):
                    found = DELAY.match(text)
                    if not found or scale is None:
                        raise InputError(f'{path}: cannot parse: {text[:120]}')
                    delay = span(found.groups()[3:], scale)
                    if found.group(1) == 'INTERCONNECT':
                        source, sink = unescape(found.group(2)), unescape(found.group(3))
                        self.wires_in[sink].append((source, delay))
                        self.wires_out[source].append((sink, delay))
                    elif celltype == FLOP and found.group(2) == 'CLK':
                        self.launch[f'{instance}/{found.group(3)}'] = delay
                    else:
                        source, sink = f'{instance}/{found.group(2)}', f'{instance}/{found.group(3)}'
                        self.arcs_in[sink].append((source, delay))
                        self.arcs_out[source].append((sink, delay))
                elif text.startswith('(SETUPHOLD'):
                    found = CHECK.match(text)
                    if not found or scale is None:
                        raise InputError(f'{path}: cannot parse: {text[:120]}')
                    if found.group(2) != 'posedge' or found.group(3) != 'CLK' or celltype != FLOP:
                        continue
                    key = f'{instance}/{found.group(1)}'
                    setup, hold = span(found.groups()[3:6], scale), span(found.groups()[6:9], scale)
                    if key in self.checks:
                        old = self.checks[key]
                        setup = (min(setup[0], old[0][0]), max(setup[1], old[0][1]))
                        hold = (min(hold[0], old[1][0]), max(hold[1], old[1][1]))
                    self.checks[key] = (setup, hold)
        if scale is None:
            raise InputError(f'{path}: no TIMESCALE')

    def drop_arcs(self, ignored):
        for cell, pins in ignored.items():
            for pin in pins:
                for sink, _ in self.arcs_out.pop(f'{cell}/{pin}', []):
                    self.arcs_in[sink] = [arc for arc in self.arcs_in[sink] if arc[0] != f'{cell}/{pin}']

    def back(self, pin, depth=0):
        """Paths from launching flops to pin: (min, max, flops), or None if none launch it."""
        low, high, flops = None, None, set()
        for source, wire in self.wires_in.get(pin, []):
            if source in self.launch:
                clock_q = self.launch[source]
                found = (clock_q[0] + wire[0], clock_q[1] + wire[1], {source.rsplit('/', 1)[0]})
            elif depth < DEPTH and self.arcs_in.get(source):
                found = None
                for cell_input, arc in self.arcs_in[source]:
                    earlier = self.back(cell_input, depth + 1)
                    if earlier:
                        path = (earlier[0] + arc[0] + wire[0], earlier[1] + arc[1] + wire[1], earlier[2])
                        found = path if found is None else (min(found[0], path[0]), max(found[1], path[1]),
                                                            found[2] | path[2])
            else:
                found = None
            if found:
                low = found[0] if low is None else min(low, found[0])
                high = found[1] if high is None else max(high, found[1])
                flops |= found[2]
        return None if low is None else (low, high, flops)

    def forward(self, pin, depth=0):
        """Paths from pin to capturing flops: (min, max, setup max, hold max, flops) or None."""
        result = None
        for sink, wire in self.wires_out.get(pin, []):
            if sink in self.checks:
                setup, hold = self.checks[sink]
                found = (wire[0], wire[1], setup[1], hold[1], {sink.rsplit('/', 1)[0]})
            elif depth < DEPTH and self.arcs_out.get(sink):
                found = None
                for output, arc in self.arcs_out[sink]:
                    later = self.forward(output, depth + 1)
                    if later:
                        path = (later[0] + arc[0] + wire[0], later[1] + arc[1] + wire[1]) + later[2:]
                        found = path if found is None else merge(found, path)
            else:
                found = None
            if found:
                result = found if result is None else merge(result, found)
        return result


def ignored_inputs(module):
    """LUT inputs that the truth table ignores, per cell; synthesis leaves some connected."""
    ignored = {}
    for name, cell in module['cells'].items():
        parameters = cell.get('parameters', {})
        text = str(parameters.get('INITVAL', ''))
        if cell.get('type') != 'TRELLIS_COMB' or parameters.get('MODE', 'LOGIC') != 'LOGIC' \
                or len(text) != 16 or set(text) - {'0', '1'}:
            continue
        table = int(text, 2)
        unused = {pin for index, pin in enumerate('ABCD')
                  if all(((table >> row) & 1) == ((table >> (row ^ (1 << index))) & 1) for row in range(16))}
        if unused:
            ignored[name] = unused
    return ignored


def merge(a, b):
    return (min(a[0], b[0]), max(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]), a[4] | b[4])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='routed nextpnr netlist (routed.json)')
    parser.add_argument('--sdf', required=True, help='its SDF (routed.sdf)')
    parser.add_argument('--port', action='append', help='port bits to list (default every one)')
    parser.add_argument('--iodb', default=os.environ.get('ECP5_IODB', check_pins.DEFAULT_IODB))
    args = parser.parse_args()

    try:
        ports = check_pins.parse_ports(os.path.join(ROOT, 'rtl', 'top', 'pod_top.sv'), 'pod_top')
        if args.port:
            unknown = [bit for bit in args.port if bit not in ports]
            if unknown:
                raise InputError(f'no port bit {", ".join(unknown)} in pod_top')
            ports = {bit: ports[bit] for bit in args.port}
        balls, by_site = check_pins.load_package(args.iodb, 'CABGA381')
        module = check_pins.load_routed(args.netlist)
        found, _ = check_pins.placed_io(module, ports)
        cells = {bit: found[bit][0] for bit in ports if len(found.get(bit, [])) == 1}
        missing = sorted(set(ports) - set(cells))
        if missing:
            raise InputError(f'no single I/O cell for {", ".join(missing)}')
        ignored = ignored_inputs(module)
        del module, found
        routed = Routed(args.sdf)
        routed.drop_arcs(ignored)
    except (InputError, check_pins.InputError) as err:
        print(f'io_paths: cannot run: {err}')
        return 2

    rows, problems = [], []
    for bit in ports:
        name, cell = cells[bit]
        site = re.match(r'^X(\d+)/Y(\d+)/PIO([A-D])$', cell.get('attributes', {}).get('NEXTPNR_BEL', ''))
        ball = by_site.get((int(site.group(1)), int(site.group(2)), site.group(3))) if site else '?'
        pins = cell.get('connections', {})
        if any(pin.startswith('IOL') for pin in pins) or any(
                sink.endswith('/PADDI') for sink, _ in routed.wires_out.get(f'{name}/O', [])):
            rows.append((bit, ball, 'I/O register', 'placeholder figures only', ''))
            continue
        for pin, role in (('I', 'out'), ('T', 'enable')):
            if pin not in pins:
                continue
            path = routed.back(f'{name}/{pin}')
            if path is None:
                if not routed.wires_in.get(f'{name}/{pin}'):
                    problems.append(f'{bit}: no routed wire into {name}/{pin}')
                else:
                    rows.append((bit, ball, role, 'constant', ''))
                continue
            rows.append((bit, ball, role, f'clock to pad {path[0]:.3f} to {path[1]:.3f}',
                         ', '.join(sorted(path[2]))))
        if 'O' in pins:
            sinks = routed.wires_out.get(f'{name}/O', [])
            if not sinks:
                if cell.get('parameters', {}).get('DIR') != 'OUTPUT':
                    rows.append((bit, ball, 'in', 'unused', ''))
                continue
            path = routed.forward(f'{name}/O')
            if path is None:
                kinds = sorted({routed.celltype.get(sink.rsplit('/', 1)[0], '?') for sink, _ in sinks})
                rows.append((bit, ball, 'in', f'to {", ".join(kinds)}, no flop', ''))
                continue
            rows.append((bit, ball, 'in', f'pad to flop {path[0]:.3f} to {path[1]:.3f}, '
                         f'setup {path[2]:.3f}, hold {path[3]:.3f}', ', '.join(sorted(path[4]))))

    print('Port bit            Ball  Path    Routed delay (ns)')
    for bit, ball, role, text, flops in rows:
        names = flops.split(', ') if flops else []
        if len(names) > 3:
            names = [f'{len(names)} flops, {names[0]} and others']
        print(f'{bit:<19} {ball:<5} {role:<7} {text}' + (f'  [{", ".join(names)}]' if names else ''))
    for problem in problems:
        print(problem)
    if problems:
        print(f'io_paths: FAIL, {len(problems)} path{"s" if len(problems) > 1 else ""} without routed delays')
        return 2
    fabric = sum(1 for row in rows if row[2] != 'I/O register')
    print(f'io_paths: {len(ports)} port bits, {len(rows) - fabric} with I/O cell registers, '
          f'{fabric} fabric or clock paths listed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
