#!/usr/bin/env python3
"""Write and read margins of an SDRAM data ball whose registers are fabric flops.

The ball is found by its pad net, which nextpnr names after the port bit, and its
flops through the netlist: the flops that drive the pad's I and T pins, the flop that
the pad's O pin feeds (on the later capture clock) and the read buffer flops that take
its output back on the launch clock. Their routed delays come from the SDF, and the
SDRAM, device and board figures from the tables of the trace design notes and External
interface timing, so no cell name is assumed.
"""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# tables of the trace design notes and of External interface timing, and their rows
SDRAM_TABLE = 'SDRAM timing, in 125 MHz cycles'
FIGURES = {
    'SDRAM interface figures': {
        'period': '``clk_sdram`` period',
        'shift': '``sdram_clk`` behind ``clk_sdram`` at the registers',
        'capture_shift': '``clk_dq7`` behind ``clk_sdram``',
        'clock_skew': 'skew between ``clk_dq7`` and ``clk_sdram`` at fabric flops',
        'capture': 'read data capture, cycles after the READ leaves its register',
        'buffer_skew': 'skew between two SDRAM output buffers, clock included',
        'trace': 'board trace, each way',
    },
    'Device I/O figures': {
        'clock_out': 'I/O register clock to ball, LVCMOS33 8 mA fast',
        'register_out': 'I/O register clock to its pad, part of the line above',
        'input_buffer': 'input buffer, ball to the pad output',
        'tree_skew': 'clock tree skew between a fabric flop and an I/O cell',
    },
}
PAGES = [os.path.join(ROOT, 'doc', 'spec', name) for name in ('trace_design.rst', 'io_timing.rst')]


class InputError(Exception):
    pass


class Figure:
    def __init__(self, low, high, assumed, label):
        self.low, self.high, self.assumed, self.label = low, high, assumed, label


# Figure tables

def list_tables(text):
    """Return {title: rows} of the list-tables of a page, each row a list of cells."""
    tables = {}
    lines = text.splitlines()
    for number, line in enumerate(lines):
        found = re.match(r'^\.\. list-table::\s*(.*?)\s*$', line)
        if not found:
            continue
        rows = []
        for body in lines[number + 1:]:
            if not body.strip() or re.match(r'^   :', body):
                continue
            start = re.match(r'^   \* -\s*(.*)$', body)
            more = re.match(r'^     -\s*(.*)$', body)
            if start:
                rows.append([start.group(1).strip()])
            elif more and rows:
                rows[-1].append(more.group(1).strip())
            elif rows and body.startswith('       '):
                rows[-1][-1] = (rows[-1][-1] + ' ' + body.strip()).strip()
            else:
                break
        tables[found.group(1)] = rows
    return tables


def number_range(text, what):
    found = re.match(r'^(-?[0-9.]+)(?:\s+to\s+(-?[0-9.]+))?(?:\s+(?:ns|cycles))?(?:\s+each)?$', text.strip())
    if not found:
        raise InputError(f'cannot read the value of {what}: "{text}"')
    low = float(found.group(1))
    high = float(found.group(2)) if found.group(2) else low
    if high < low:
        raise InputError(f'{what}: range "{text}" runs backwards')
    return low, high


def read_figures(paths):
    tables = {}
    for path in paths:
        try:
            with open(path) as f:
                tables.update(list_tables(f.read()))
        except OSError as err:
            raise InputError(f'cannot read {path}: {err.strerror}')
    name = ', '.join(os.path.basename(path) for path in paths)
    for title in list(FIGURES) + [SDRAM_TABLE]:
        if title not in tables:
            raise InputError(f'{name}: no table "{title}"')

    figures = {}
    for title, wanted in FIGURES.items():
        rows = {row[0]: row for row in tables[title]}
        for key, label in wanted.items():
            row = rows.get(label)
            if row is None or len(row) != 3:
                raise InputError(f'{name}: table "{title}" has no row "{label}" with value and source')
            low, high = number_range(row[1], label)
            figures[key] = Figure(low, high, row[2].lower().startswith('assumed'), label)

    sdram = {row[0]: row for row in tables[SDRAM_TABLE]}

    def sdram_row(label):
        if label not in sdram or len(sdram[label]) < 4:
            raise InputError(f'{name}: table "{SDRAM_TABLE}" has no row "{label}"')
        return sdram[label]

    row = sdram_row('CAS latency, tCK at CL 3')
    figures['cas'] = Figure(*number_range(row[2], 'CAS latency') + (row[3].startswith('assumed'), 'CAS latency'))
    row = sdram_row('tAC at CL 3')
    figures['tac'] = Figure(*number_range(row[1], 'tAC') + (row[3].startswith('assumed'), 'tAC'))
    row = sdram_row('tIS, tIH, tOH')
    values = [part.strip() for part in row[1].split(',')]
    if len(values) != 3:
        raise InputError(f'{name}: cannot read tIS, tIH and tOH from "{row[1]}"')
    for key, text in zip(('tis', 'tih', 'toh'), values):
        figures[key] = Figure(*number_range(text, key) + (row[3].startswith('assumed'), key[0] + key[1:].upper()))
    return figures


# Routed netlist

def load_netlist(path):
    try:
        with open(path) as f:
            netlist = json.load(f)
    except OSError as err:
        raise InputError(f'cannot read routed netlist {path}: {err.strerror}')
    except json.JSONDecodeError as err:
        raise InputError(f'{path}: not JSON: {err}')
    modules = list(netlist.get('modules', {}).values())
    if len(modules) != 1 or not isinstance(modules[0].get('cells'), dict) \
            or not isinstance(modules[0].get('netnames'), dict):
        raise InputError(f'{path}: expected one module with cells and netnames')
    return modules[0]


def find_ball(module, port, clock, capture_clock):
    """Return the pad cell, the flops driving its I and T pins, the flops its O pin feeds
    and the launch-clock flops that those feed."""
    names = {}
    for name, net in module['netnames'].items():
        for bit in net.get('bits', []):
            names.setdefault(bit, set()).add(name)
    drivers, loads = {}, {}
    for name, cell in module['cells'].items():
        directions = cell.get('port_directions', {})
        for pin, bits in cell.get('connections', {}).items():
            for bit in bits:
                if directions.get(pin) == 'output':
                    drivers.setdefault(bit, []).append((name, pin))
                else:
                    loads.setdefault(bit, []).append((name, pin))

    pads = [name for name, cell in module['cells'].items() if cell.get('type') == 'TRELLIS_IO'
            and any(port in names.get(bit, ()) for bit in cell.get('connections', {}).get('B', []))]
    if len(pads) != 1:
        raise InputError(f'{len(pads)} I/O cells have their pad on {port}')
    pad = pads[0]
    connections = module['cells'][pad]['connections']
    missing = [pin for pin in ('I', 'T', 'O') if not connections.get(pin)]
    if missing:
        register_pins = sorted(pin for pin in connections if pin.startswith('IOL'))
        raise InputError(f'{port}: pad {pad} has no {", ".join(missing)} pin'
                         + (f' (it uses I/O cell register pins {", ".join(register_pins)})'
                            if register_pins else ''))

    def flop(name, role, clock=clock):
        cell = module['cells'][name]
        if cell.get('type') != 'TRELLIS_FF':
            raise InputError(f'{port}: {role} is {name}, a {cell.get("type")}, not a flop')
        parameters = cell.get('parameters', {})
        if parameters.get('CLKMUX', 'CLK') != 'CLK':
            raise InputError(f'{port}: {role} {name} uses the inverted clock, which this check does not handle')
        clock_names = {re.sub(r'^\$(glbnet|gbuf)\$', '', n) for bit in cell['connections'].get('CLK', [])
                       for n in names.get(bit, ())}
        if clock not in clock_names:
            raise InputError(f'{port}: {role} {name} is clocked by {", ".join(sorted(clock_names)) or "nothing"}, '
                             f'not {clock}')
        return name

    launch = {}
    for pin in ('I', 'T'):
        sources = drivers.get(connections[pin][0], [])
        if len(sources) != 1 or sources[0][1] != 'Q':
            raise InputError(f'{port}: pad pin {pin} is driven by '
                             f'{", ".join(f"{n}/{p}" for n, p in sources) or "nothing"}, not one flop output')
        launch[pin] = flop(sources[0][0], f'the flop driving pad pin {pin}')

    capture = []
    for name, pin in loads.get(connections['O'][0], []):
        if name == pad:
            continue
        if pin not in ('M', 'DI'):
            raise InputError(f'{port}: pad output feeds {name}/{pin}, not a flop data input')
        capture.append((flop(name, 'the flop the pad output feeds', capture_clock), pin))
    if not capture:
        raise InputError(f'{port}: pad output {pad}/O feeds no flop')

    # the crossing back into the launch clock, flop to flop
    back = []
    for name, _ in capture:
        for load, pin in loads.get(module['cells'][name]['connections']['Q'][0], []):
            if pin not in ('M', 'DI'):
                raise InputError(f'{port}: capture flop {name} feeds {load}/{pin}, not a flop data input')
            back.append((name, flop(load, f'the flop that {name} feeds'), pin))
    if not back:
        raise InputError(f'{port}: the capture flops feed no flop')
    return pad, launch, capture, back


# Routed delays

def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


TRIPLE = r'\((-?[0-9.]+):(-?[0-9.]+):(-?[0-9.]+)\)'
DELAY = re.compile(r'^\((INTERCONNECT|IOPATH) (\S+) (\S+) ' + TRIPLE + ' ' + TRIPLE + r'\)$')
CHECK = re.compile(r'^\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) '
                   + TRIPLE + ' ' + TRIPLE + r'\)$')


def span(values, scale):
    """Minimum and maximum, in ns, of SDF triples given as strings."""
    numbers = [float(v) * scale for v in values]
    return min(numbers[0::3]), max(numbers[2::3])


def widen(table, key, value):
    if key in table:
        value = (min(value[0], table[key][0]), max(value[1], table[key][1]))
    table[key] = value


def read_sdf(path, instances):
    """Return the interconnect, IOPATH, setup and hold figures (ns) that touch the instances."""
    interconnect, iopath, setups, holds = {}, {}, {}, {}
    scale = None
    instance = None
    try:
        with open(path) as f:
            for line in f:
                text = line.strip()
                keyword = text[1:text.find(' ')] if text.startswith('(') and ' ' in text else text
                if keyword == 'TIMESCALE':
                    found = re.match(r'^\(TIMESCALE\s+1\s*(ps|ns)\)$', text)
                    if not found:
                        raise InputError(f'{path}: unknown timescale: {text}')
                    scale = 0.001 if found.group(1) == 'ps' else 1.0
                elif text.startswith('(INSTANCE'):
                    instance = unescape(text[len('(INSTANCE'):-1].strip())
                elif keyword == 'INTERCONNECT' or (keyword == 'IOPATH' and instance in instances):
                    found = DELAY.match(text)
                    if not found or scale is None:
                        raise InputError(f'{path}: cannot parse: {text[:120]}')
                    ends = unescape(found.group(2)), unescape(found.group(3))
                    if keyword == 'IOPATH':
                        widen(iopath, (instance,) + ends, span(found.groups()[3:], scale))
                    elif any(end.rsplit('/', 1)[0] in instances for end in ends):
                        widen(interconnect, ends, span(found.groups()[3:], scale))
                elif keyword == 'SETUPHOLD' and instance in instances:
                    found = CHECK.match(text)
                    if not found or scale is None:
                        raise InputError(f'{path}: cannot parse: {text[:120]}')
                    if found.group(2) != 'posedge':
                        continue
                    key = (instance, found.group(1), found.group(3))
                    widen(setups, key, span(found.groups()[3:6], scale))
                    widen(holds, key, span(found.groups()[6:9], scale))
    except OSError as err:
        raise InputError(f'cannot read SDF {path}: {err.strerror}')
    if scale is None:
        raise InputError(f'{path}: no TIMESCALE')
    return interconnect, iopath, setups, holds


def need(table, key, what):
    if key not in table:
        raise InputError(f'no routed delay for {what} ({" ".join(key)}) in the SDF')
    return table[key]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True, help='routed nextpnr netlist (routed.json)')
    parser.add_argument('--sdf', required=True, help='its SDF (routed.sdf)')
    parser.add_argument('--doc', action='append',
                        help='pages with the figure tables (default the trace design notes and '
                             'External interface timing)')
    parser.add_argument('--port', default='sdram_dq[7]')
    parser.add_argument('--clock', default='clk_sdram')
    parser.add_argument('--capture-clock', default='clk_dq7')
    args = parser.parse_args()

    try:
        f = read_figures(args.doc or PAGES)
        module = load_netlist(args.netlist)
        pad, launch, capture, back = find_ball(module, args.port, args.clock, args.capture_clock)
        del module
        instances = ({pad, launch['I'], launch['T']} | {name for name, _ in capture}
                     | {name for _, name, _ in back})
        interconnect, iopath, setups, holds = read_sdf(args.sdf, instances)

        # routed delays, ns (min, max)
        delay = {}
        for pin in ('I', 'T'):
            flop = launch[pin]
            delay[pin] = (need(iopath, (flop, 'CLK', 'Q'), f'clock to Q of {flop}'),
                          need(interconnect, (f'{flop}/Q', f'{pad}/{pin}'), f'{flop} to pad pin {pin}'))
        reads = []
        for flop, pin in capture:
            reads.append((flop,
                          need(interconnect, (f'{pad}/O', f'{flop}/{pin}'), f'pad output to {flop}'),
                          need(setups, (flop, pin, 'CLK'), f'setup of {flop}/{pin}'),
                          need(holds, (flop, pin, 'CLK'), f'hold of {flop}/{pin}')))
        crossings = []
        for source, flop, pin in back:
            crossings.append((flop,
                              need(iopath, (source, 'CLK', 'Q'), f'clock to Q of {source}'),
                              need(interconnect, (f'{source}/Q', f'{flop}/{pin}'), f'{source} to {flop}'),
                              need(setups, (flop, pin, 'CLK'), f'setup of {flop}/{pin}'),
                              need(holds, (flop, pin, 'CLK'), f'hold of {flop}/{pin}')))
        # Every clock must arrive on a global net, where the SDF has zero delay and the
        # tree skew figures apply. A clock routed through the fabric would shift its
        # edge by the wire, which the arithmetic below does not carry.
        flops = [launch['I'], launch['T']] + [name for name, _ in capture] + [name for _, name, _ in back]
        for flop in flops:
            wires = [(ends[0], value) for ends, value in interconnect.items() if ends[1] == f'{flop}/CLK']
            if not wires:
                raise InputError(f'no routed clock wire to {flop} in the SDF')
            for source, (low, high) in wires:
                if high > 0.0:
                    raise InputError(f'the clock of {flop} comes from {source} through fabric routing '
                                     f'({low:.3f} to {high:.3f} ns), not from a global net')
    except InputError as err:
        print(f'dq7_margin: cannot run: {err}')
        return 2

    print(f'{args.port}: pad {pad}')
    print()
    print('Routed delays (ns, min to max)')
    rows = []
    for pin, role in (('I', 'data'), ('T', 'enable')):
        rows.append((f'{role} flop clock to Q', delay[pin][0], launch[pin]))
        rows.append((f'{role} flop Q to pad {pin}', delay[pin][1], ''))
    for flop, route, setup, hold in reads:
        rows.append(('pad O to capture flop', route, flop))
        rows.append(('capture flop setup', setup, ''))
        rows.append(('capture flop hold', hold, ''))
    for index, (flop, clock_to_q, route, setup, hold) in enumerate(crossings):
        if index == 0:
            rows.append(('capture flop clock to Q', clock_to_q, ''))
        rows.append(('wire to read buffer flop', route, flop))
        rows.append(('read buffer flop setup', setup, ''))
        rows.append(('read buffer flop hold', hold, ''))
    for label, (low, high), name in rows:
        print(f'  {label:<26} {low:6.3f} to {high:6.3f}  {name}')

    print()
    print('Figures of the trace design notes and External interface timing (ns or cycles)')
    for figure in f.values():
        value = f'{figure.low:g}' if figure.low == figure.high else f'{figure.low:g} to {figure.high:g}'
        print(f'  {figure.label.replace("``", ""):<62} {value}' + ('  (assumed)' if figure.assumed else ''))

    # write: launched on a clk_sdram edge, taken on the sdram_clk edge shift later
    out_late = max(delay[pin][0][1] + delay[pin][1][1] for pin in ('I', 'T'))
    out_early = min(delay[pin][0][0] + delay[pin][1][0] for pin in ('I', 'T'))
    period, shift = f['period'].high, f['shift'].high
    margins = []
    margins.append(('write setup at the SDRAM',
                    f'{shift:g} + {f["register_out"].low:g} - {out_late:.3f} - {f["buffer_skew"].high:g} '
                    f'- {f["tree_skew"].high:g} - {f["tis"].high:g}',
                    shift + f['register_out'].low - out_late - f['buffer_skew'].high
                    - f['tree_skew'].high - f['tis'].high))
    margins.append(('write hold at the SDRAM',
                    f'{period:g} - {shift:g} + {out_early:.3f} - {f["register_out"].high:g} '
                    f'- {f["buffer_skew"].high:g} - {f["tree_skew"].high:g} - {f["tih"].high:g}',
                    period - shift + out_early - f['register_out'].high - f['buffer_skew'].high
                    - f['tree_skew'].high - f['tih'].high))

    # read: the SDRAM takes the READ at shift plus the clock's way to it, and drives
    # the word CL - 1 cycles later plus tAC until CL cycles later plus tOH; the capture
    # flop takes it on the capture clock's edge that follows the clk_sdram edge
    cas = int(f['cas'].high)
    capture_shift = f['capture_shift'].high
    capture_at = f['capture'].high * period + capture_shift
    path_late = f['clock_out'].high + f['trace'].high
    path_early = f['clock_out'].low + f['trace'].low
    for flop, route, setup, hold in reads:
        arrive_late = (shift + path_late + (cas - 1) * period + f['tac'].high + f['trace'].high
                       + f['input_buffer'].high + route[1])
        arrive_early = (shift + path_early + cas * period + f['toh'].low + f['trace'].low
                        + f['input_buffer'].low + route[0])
        margins.append(('read setup at the capture flop',
                        f'{capture_at:.3f} - ({shift:g} + {path_late:g} + {(cas - 1) * period:g} + {f["tac"].high:g} '
                        f'+ {f["trace"].high:g} + {f["input_buffer"].high:g} + {route[1]:.3f}) '
                        f'- {f["tree_skew"].high:g} - {setup[1]:.3f}',
                        capture_at - arrive_late - f['tree_skew'].high - setup[1]))
        margins.append(('read hold at the capture flop',
                        f'({shift:g} + {path_early:g} + {cas * period:g} + {f["toh"].low:g} + {f["trace"].low:g} '
                        f'+ {f["input_buffer"].low:g} + {route[0]:.3f}) - {capture_at:.3f} '
                        f'- {f["tree_skew"].high:g} - {hold[1]:.3f}',
                        arrive_early - capture_at - f['tree_skew'].high - hold[1]))

    # crossing back: launched on the capture clock, taken on the next clk_sdram edge
    skew = f['clock_skew'].high
    for flop, clock_to_q, route, setup, hold in crossings:
        margins.append(('crossing setup at the read buffer',
                        f'({period:g} - {capture_shift:g}) - ({clock_to_q[1]:.3f} + {route[1]:.3f}) '
                        f'- {skew:g} - {setup[1]:.3f}',
                        period - capture_shift - clock_to_q[1] - route[1] - skew - setup[1]))
        margins.append(('crossing hold at the read buffer',
                        f'{capture_shift:g} + {clock_to_q[0]:.3f} + {route[0]:.3f} - {skew:g} - {hold[1]:.3f}',
                        capture_shift + clock_to_q[0] + route[0] - skew - hold[1]))

    print()
    print('Margins (ns)')
    negative = 0
    for label, arithmetic, value in margins:
        flag = '' if value >= 0 else '  NEGATIVE'
        negative += value < 0
        print(f'  {label:<34} {arithmetic} = {value:.3f}{flag}')
    print()
    if negative:
        print(f'dq7_margin: FAIL, {negative} margin{"s" if negative > 1 else ""} of {args.port} negative')
        return 1
    print(f'dq7_margin: PASS, every margin of {args.port} at least 0')
    return 0


if __name__ == '__main__':
    sys.exit(main())
