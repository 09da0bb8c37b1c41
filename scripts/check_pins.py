#!/usr/bin/env python3
"""Check the pin constraints against the top-level ports, the package and the bank plan."""
import argparse
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_IODB = '/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json'

# I/O standards the pod may use
SINGLE_ENDED = {
    'LVCMOS33': {'vccio': 3.3, 'drive': {'4', '8', '12', '16'}},
    'LVCMOS25': {'vccio': 2.5, 'drive': {'4', '8', '12', '16'}},
}
DIFFERENTIAL = {'LVDS': {'output_vccio': 2.5}}

ATTRIBUTE_VALUES = {
    'SLEWRATE': {'SLOW', 'FAST'},
    'PULLMODE': {'UP', 'DOWN', 'NONE'},
    'HYSTERESIS': {'ON', 'OFF'},
    'OPENDRAIN': {'ON', 'OFF'},
    'DIFFRESISTOR': {'OFF', '100'},
}
KNOWN_ATTRIBUTES = {'IO_TYPE', 'DRIVE'} | set(ATTRIBUTE_VALUES)
PARTNER = {'A': 'B', 'B': 'A', 'C': 'D', 'D': 'C'}

DECLARATION = re.compile(
    r'^(input|output|inout)\s+(?:(?:wire|logic|reg|var\s+logic)\s+)?'
    r'(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*(,?)$')
LOCATE = re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')
IOBUF = re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"((?:\s+[A-Z_]+=[A-Za-z0-9_.]+)+)\s*;$')
FREQUENCY = re.compile(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;$')


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as f:
            return f.read()
    except OSError as err:
        raise InputError(f'cannot read {what} {path}: {err.strerror}')


def base_name(bit):
    return bit.split('[')[0]


def parse_ports(path, module):
    """Return {bit: direction} from the ANSI header, one declaration per line."""
    lines = read_text(path, 'top level').splitlines()
    start = None
    for number, line in enumerate(lines, 1):
        if re.match(rf'^\s*module\s+{module}\b', line):
            start = number
            break
    if start is None:
        raise InputError(f'{path}: module {module} not found')
    if not re.match(rf'^\s*module\s+{module}\s*\(\s*(//.*)?$', lines[start - 1]):
        raise InputError(f'{path}:{start}: cannot parse module header: {lines[start - 1].strip()}')

    ports = {}
    declarations = []
    for number in range(start + 1, len(lines) + 1):
        text = lines[number - 1].split('//')[0].strip()
        if not text:
            continue
        if text == ');':
            break
        found = DECLARATION.match(text)
        if not found:
            raise InputError(f'{path}:{number}: cannot parse port declaration: {text}')
        declarations.append((number, found))
    else:
        raise InputError(f'{path}: no end of the port list of {module}')
    if not declarations:
        raise InputError(f'{path}: module {module} has no ports')

    for index, (number, found) in enumerate(declarations):
        direction, msb, lsb, name, comma = found.groups()
        last = index == len(declarations) - 1
        if bool(comma) == last:
            raise InputError(f'{path}:{number}: misplaced comma after port {name}')
        if name in {base_name(bit) for bit in ports}:
            raise InputError(f'{path}:{number}: port {name} declared twice')
        if msb is None:
            ports[name] = direction
        else:
            high, low = int(msb), int(lsb)
            for bit in range(min(high, low), max(high, low) + 1):
                ports[f'{name}[{bit}]'] = direction
    return ports


def parse_lpf(path, problems):
    """Return LOCATE, IOBUF and FREQUENCY statements, each with its line number."""
    locates, iobufs, frequencies = {}, {}, {}
    for number, raw in enumerate(read_text(path, 'constraint file').splitlines(), 1):
        text = raw.strip()
        where = f'{os.path.basename(path)}:{number}'
        if not text or text.startswith('#') or text.startswith('//'):
            continue

        found = LOCATE.match(text)
        if found:
            port, ball = found.groups()
            if port in locates:
                problems.append(f'{where}: second LOCATE for {port} (first at line {locates[port][1]})')
            else:
                locates[port] = (ball, number)
            continue

        found = IOBUF.match(text)
        if found:
            port = found.group(1)
            attributes = {}
            for pair in found.group(2).split():
                key, value = pair.split('=', 1)
                if key in attributes:
                    problems.append(f'{where}: {key} given twice for {port}')
                attributes[key] = value
            if port in iobufs:
                problems.append(f'{where}: second IOBUF for {port} (first at line {iobufs[port][1]})')
            else:
                iobufs[port] = (attributes, number)
            continue

        found = FREQUENCY.match(text)
        if found:
            port, value = found.groups()
            if port in frequencies:
                problems.append(f'{where}: second FREQUENCY for {port} (first at line {frequencies[port][1]})')
            else:
                frequencies[port] = (float(value), number)
            continue

        problems.append(f'{where}: cannot parse: {text}')
    return locates, iobufs, frequencies


def load_package(path, package):
    try:
        with open(path) as f:
            database = json.load(f)
    except OSError as err:
        raise InputError(f'cannot read I/O database {path}: {err.strerror}')
    except json.JSONDecodeError as err:
        raise InputError(f'{path}: not JSON: {err}')
    if package not in database.get('packages', {}):
        raise InputError(f'{path}: package {package} not found')

    metadata = {(m['col'], m['row'], m['pio']): m for m in database['pio_metadata']}
    balls = {}
    for ball, site in database['packages'][package].items():
        key = (site['col'], site['row'], site['pio'])
        if key not in metadata:
            raise InputError(f'{path}: ball {ball} has no PIO metadata')
        balls[ball] = {'col': key[0], 'row': key[1], 'pio': key[2],
                       'bank': metadata[key]['bank'], 'function': metadata[key].get('function', '')}

    last_col = max(b['col'] for b in balls.values())
    last_row = max(b['row'] for b in balls.values())
    by_site = {}
    for ball, info in balls.items():
        by_site[(info['col'], info['row'], info['pio'])] = ball
        if info['col'] == 0:
            info['edge'] = 'left'
        elif info['col'] == last_col:
            info['edge'] = 'right'
        elif info['row'] == 0:
            info['edge'] = 'top'
        elif info['row'] == last_row:
            info['edge'] = 'bottom'
        else:
            raise InputError(f'{path}: ball {ball} is on no edge')
    for info in balls.values():
        info['partner'] = by_site.get((info['col'], info['row'], PARTNER[info['pio']]))
    return balls, by_site


def load_plan(path):
    try:
        plan = tomllib.loads(read_text(path, 'bank plan'))
    except tomllib.TOMLDecodeError as err:
        raise InputError(f'{path}: {err}')
    for key in ('package', 'balls', 'vccio', 'banks', 'links', 'frequency', 'function', 'lvds'):
        if key not in plan:
            raise InputError(f'{path}: no "{key}" entry')
    try:
        plan['vccio'] = {int(bank): float(volts) for bank, volts in plan['vccio'].items()}
        plan['banks'] = {port: [int(b) for b in banks] for port, banks in plan['banks'].items()}
        for name, link in plan['links'].items():
            if set(link) != {'clock', 'data'}:
                raise InputError(f'{path}: link {name} needs exactly "clock" and "data"')
    except (TypeError, ValueError, AttributeError):
        raise InputError(f'{path}: malformed vccio or banks entry')
    return plan


def check(lpf, ports, locates, iobufs, frequencies, balls, plan, problems):
    """Append one line per problem; return the balls in use with their owners."""
    used = {}

    def claim(ball, owner):
        used.setdefault(ball, []).append(owner)

    # statements that name no port
    for kind, table in (('LOCATE', locates), ('IOBUF', iobufs)):
        for port, (_, number) in table.items():
            if port not in ports:
                problems.append(f'{lpf}:{number}: {kind} names unknown port bit {port}')
    for port, (_, number) in frequencies.items():
        if port not in ports:
            problems.append(f'{lpf}:{number}: FREQUENCY names unknown port {port}')

    # plan against the port list
    names = {base_name(bit) for bit in ports}
    for name in sorted(names - set(plan['banks'])):
        problems.append(f'port {name} has no bank in the plan')
    for name in sorted(set(plan['banks']) - names):
        problems.append(f'plan names unknown port {name}')

    for bit, direction in ports.items():
        if bit not in locates:
            problems.append(f'no LOCATE for port bit {bit}')
            continue
        ball, number = locates[bit]
        where = f'{lpf}:{number}'
        if ball not in balls:
            problems.append(f'{where}: ball {ball} of {bit} is not in package {plan["package"]}')
            continue
        info = balls[ball]
        bank = info['bank']
        claim(ball, bit)

        planned = plan['banks'].get(base_name(bit))
        if planned is not None and bank not in planned:
            wanted = ' or '.join(str(b) for b in planned)
            problems.append(f'{where}: {bit} on ball {ball} is in bank {bank}, planned bank {wanted}')

        function = plan['function'].get(bit, plan['function'].get(base_name(bit)))
        if function is not None and info['function'] != function:
            problems.append(f'{where}: {bit} needs the {function} ball, '
                            f'{ball} is {info["function"] or "a plain I/O"}')

        if bit not in iobufs or 'IO_TYPE' not in iobufs[bit][0]:
            problems.append(f'no IOBUF IO_TYPE for port bit {bit}')
            continue
        attributes, number = iobufs[bit]
        where = f'{lpf}:{number}'
        standard = attributes['IO_TYPE']
        vccio = plan['vccio'].get(bank)
        if vccio is None:
            problems.append(f'{where}: bank {bank} of {bit} has no VCCIO in the plan')
            continue

        for key, value in attributes.items():
            if key not in KNOWN_ATTRIBUTES:
                problems.append(f'{where}: unknown attribute {key} on {bit}')
            elif key in ATTRIBUTE_VALUES and value not in ATTRIBUTE_VALUES[key]:
                problems.append(f'{where}: {key}={value} on {bit} is not a legal value')

        if standard in SINGLE_ENDED:
            rules = SINGLE_ENDED[standard]
            if rules['vccio'] != vccio:
                problems.append(f'{where}: {bit} is {standard}, bank {bank} runs at {vccio:g} V')
            if direction == 'input':
                for key in ('DRIVE', 'SLEWRATE', 'OPENDRAIN'):
                    if key in attributes:
                        problems.append(f'{where}: {key} on input {bit}')
            else:
                for key in ('DRIVE', 'SLEWRATE'):
                    if key not in attributes:
                        problems.append(f'{where}: no {key} for {direction} {bit}')
                if 'DRIVE' in attributes and attributes['DRIVE'] not in rules['drive']:
                    problems.append(f'{where}: DRIVE={attributes["DRIVE"]} is not a {standard} drive')
            if 'PULLMODE' not in attributes:
                problems.append(f'{where}: no PULLMODE for {bit}')
            if 'DIFFRESISTOR' in attributes:
                problems.append(f'{where}: DIFFRESISTOR on single-ended {bit}')

        elif standard in DIFFERENTIAL:
            if info['pio'] not in ('A', 'C'):
                problems.append(f'{where}: {bit} is {standard} on {ball}, the complement ball of its pair')
            elif info['partner'] is None:
                problems.append(f'{where}: {bit} is {standard} on {ball}, whose complement is not bonded')
            else:
                claim(info['partner'], f'{bit} (complement)')
            if info['edge'] not in ('left', 'right'):
                problems.append(f'{where}: {bit} is {standard} on {ball}, a {info["edge"]} bank '
                                f'has no differential receiver')
            if direction != 'input' and vccio != DIFFERENTIAL[standard]['output_vccio']:
                problems.append(f'{where}: {direction} {bit} is {standard}, bank {bank} runs at {vccio:g} V')
            for key in ('DRIVE', 'SLEWRATE', 'PULLMODE'):
                if key in attributes:
                    problems.append(f'{where}: {key} on differential {bit}')
            wanted = plan['lvds']['diffresistor']
            if attributes.get('DIFFRESISTOR') != wanted:
                problems.append(f'{where}: {bit} needs DIFFRESISTOR={wanted}')
        else:
            problems.append(f'{where}: I/O standard {standard} of {bit} is not one the pod uses')

    for ball, owners in sorted(used.items()):
        if len(owners) > 1:
            problems.append(f'ball {ball} is used by {" and ".join(owners)}')

    if len(used) != plan['balls']:
        problems.append(f'{len(used)} balls located, the plan has {plan["balls"]}')

    # clocks
    for port, mhz in plan['frequency'].items():
        if port not in ports:
            problems.append(f'plan gives a frequency for unknown port {port}')
        elif port not in frequencies:
            problems.append(f'no FREQUENCY for clock {port}')
        elif abs(frequencies[port][0] - mhz) > 1e-6:
            problems.append(f'{lpf}:{frequencies[port][1]}: {port} is constrained to '
                            f'{frequencies[port][0]:g} MHz, the plan has {mhz:g}')
    for port, (_, number) in frequencies.items():
        if port in ports and port not in plan['frequency']:
            problems.append(f'{lpf}:{number}: FREQUENCY for {port}, which the plan has as no clock')

    # links: each lane bank needs a free edge clock and each side a free clock divider
    data_banks, sides = {}, {}
    for name, link in sorted(plan['links'].items()):
        clock, data = link['clock'], link['data']
        lanes = [bit for bit in ports if base_name(bit) == data]
        if clock not in ports or not lanes:
            problems.append(f'link {name} names unknown ports {clock}, {data}')
            continue
        located = [bit for bit in [clock] + lanes if bit in locates and locates[bit][0] in balls]
        if len(located) != len(lanes) + 1:
            continue
        clock_ball = balls[locates[clock][0]]
        if not clock_ball['function'].startswith('PCLKT'):
            problems.append(f'link clock {clock} on ball {locates[clock][0]} is not a PCLKT ball')
        lane_banks = {balls[locates[bit][0]]['bank'] for bit in lanes}
        lane_edges = {balls[locates[bit][0]]['edge'] for bit in lanes}
        if len(lane_banks) > 1:
            problems.append(f'link {name} spreads its data over banks '
                            f'{", ".join(str(b) for b in sorted(lane_banks))}, one edge clock serves one bank')
            continue
        if lane_edges != {clock_ball['edge']}:
            problems.append(f'link {name} has its clock on the {clock_ball["edge"]} side '
                            f'and its data on the {lane_edges.pop()} side')
            continue
        data_banks.setdefault(lane_banks.pop(), []).append(name)
        sides.setdefault(clock_ball['edge'], []).append(name)
    for bank, names in sorted(data_banks.items()):
        if len(names) > 2:
            problems.append(f'bank {bank} holds the data of {", ".join(names)}, it has two edge clocks')
    for side, names in sorted(sides.items()):
        if len(names) > 2:
            problems.append(f'the {side} side holds {", ".join(names)}, it has two clock dividers')
    return used


def simple_tables(text):
    """Yield (header, rows) of every reStructuredText simple table, rows with line numbers."""
    lines = text.splitlines()
    border = re.compile(r'^=+( +=+)*\s*$')
    number = 0
    while number < len(lines):
        opens_table = border.match(lines[number]) and ' ' in lines[number].strip()
        if not opens_table or (number > 0 and lines[number - 1].strip()):
            number += 1
            continue
        starts = [m.start() for m in re.finditer(r'=+', lines[number])]

        def cells(line):
            bounds = starts[1:] + [max(len(line), starts[-1]) + 1]
            return [line[start:end].strip() for start, end in zip(starts, bounds)]

        end = number + 1
        while end < len(lines) and not border.match(lines[end]):
            end += 1
        header = cells(lines[number + 1]) if number + 1 < end else []
        rows = []
        row = end + 1
        while row < len(lines) and not border.match(lines[row]):
            if lines[row].strip():
                rows.append((row + 1, cells(lines[row])))
            row += 1
        yield header, rows
        number = row + 1


def check_doc(path, locates, iobufs, used, balls, problems):
    """Compare the ball tables of the pin plan document with the constraints."""
    name = os.path.basename(path)
    expected = {}
    for ball, owners in used.items():
        owner = owners[0]
        bit = owner.split(' ')[0]
        attributes = iobufs.get(bit, ({}, 0))[0]
        standard = attributes.get('IO_TYPE', '')
        if standard in DIFFERENTIAL:
            signal = f'{bit} ({"N" if owner.endswith("(complement)") else "P"})'
            termination = '100 Ω board' if attributes.get('DIFFRESISTOR') == 'OFF' else '100 Ω on chip'
        else:
            signal = bit
            termination = 'none'
        expected[ball] = [ball, str(balls[ball]['bank']), signal, standard,
                          f'{attributes["DRIVE"]} mA' if 'DRIVE' in attributes else '',
                          attributes.get('SLEWRATE', '').lower(), attributes.get('PULLMODE', '').lower(),
                          termination, balls[ball]['function']]
    free = {ball: [ball, str(info['bank']), info['function']]
            for ball, info in balls.items() if ball not in used}

    pin_header = ['Ball', 'Bank', 'Signal', 'Standard', 'Drive', 'Slew', 'Pull', 'Termination', 'Ball function']
    free_header = ['Ball', 'Bank', 'Ball function']
    listed_used, listed_free = {}, {}
    tables = 0
    for header, rows in simple_tables(read_text(path, 'pin plan document')):
        if header == pin_header:
            wanted, listed, kind = expected, listed_used, 'used'
        elif header == free_header:
            wanted, listed, kind = free, listed_free, 'free'
        else:
            continue
        tables += 1
        for number, cells in rows:
            ball = cells[0]
            if ball in listed:
                problems.append(f'{name}:{number}: ball {ball} listed twice (first at line {listed[ball]})')
                continue
            listed[ball] = number
            if ball not in wanted:
                problems.append(f'{name}:{number}: ball {ball} is listed as {kind}, the constraints disagree')
            elif cells != wanted[ball]:
                columns = [f'{title} "{got}" should be "{want}"'
                           for title, got, want in zip(header, cells, wanted[ball]) if got != want]
                problems.append(f'{name}:{number}: ball {ball}: {", ".join(columns)}')
    if tables == 0:
        problems.append(f'{name}: no ball tables found')
    for ball in sorted(set(expected) - set(listed_used)):
        problems.append(f'{name}: used ball {ball} is missing from the ball table')
    for ball in sorted(set(free) - set(listed_free)):
        problems.append(f'{name}: free ball {ball} is missing from the free ball table')


def load_routed(path):
    """Return the single module of a nextpnr JSON netlist."""
    try:
        with open(path) as f:
            netlist = json.load(f)
    except OSError as err:
        raise InputError(f'cannot read routed netlist {path}: {err.strerror}')
    except json.JSONDecodeError as err:
        raise InputError(f'{path}: not JSON: {err}')
    modules = list(netlist.get('modules', {}).values()) if isinstance(netlist, dict) else []
    if len(modules) != 1:
        raise InputError(f'{path}: expected one module, found {len(modules)}')
    module = modules[0]
    for key in ('cells', 'netnames'):
        if not isinstance(module.get(key), dict):
            raise InputError(f'{path}: no "{key}" section')
    return module


def placed_io(module, ports):
    """Map each port bit to the TRELLIS_IO cells on its pad net, and list stray cells.

    nextpnr names the pad net after the port bit, whether the I/O cell came from a BB
    in the RTL or was inserted by nextpnr itself, so the cell name is never used.
    """
    net_names = {}
    for name, net in module['netnames'].items():
        for bit in net.get('bits', []):
            net_names.setdefault(bit, set()).add(name)

    found, strays = {}, []
    for name, cell in sorted(module['cells'].items()):
        if cell.get('type') != 'TRELLIS_IO':
            continue
        pads = cell.get('connections', {}).get('B', [])
        owners = {n for bit in pads for n in net_names.get(bit, ()) if n in ports}
        if len(pads) != 1 or len(owners) != 1:
            strays.append((name, sorted(owners)))
            continue
        found.setdefault(owners.pop(), []).append((name, cell))
    return found, strays


def check_placed(path, ports, locates, iobufs, balls, by_site, problems):
    """Compare every I/O cell of a routed nextpnr netlist with the constraints."""
    module = load_routed(path)
    found, strays = placed_io(module, ports)
    direction_names = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'BIDIR'}

    for name, owners in strays:
        what = f'ports {", ".join(owners)}' if owners else 'no port'
        problems.append(f'routed: I/O cell {name} has its pad on {what}')

    placed = {}
    for bit, direction in ports.items():
        cells = found.get(bit, [])
        if len(cells) != 1:
            names = ', '.join(name for name, _ in cells)
            problems.append(f'routed: {bit} has {len(cells)} I/O cells' + (f' ({names})' if names else ''))
            continue
        name, cell = cells[0]
        attributes = cell.get('attributes', {})
        bel = re.match(r'^X(\d+)/Y(\d+)/PIO([A-D])$', attributes.get('NEXTPNR_BEL', ''))
        if not bel:
            problems.append(f'routed: {bit} ({name}) is not placed on a PIO')
            continue
        ball = by_site.get((int(bel.group(1)), int(bel.group(2)), bel.group(3)))
        if ball is None:
            problems.append(f'routed: {bit} ({name}) is placed on {attributes["NEXTPNR_BEL"]}, '
                            f'which no ball of the package bonds')
            continue
        placed.setdefault(ball, []).append(bit)
        wanted = locates.get(bit, (None, 0))[0]
        if ball != wanted:
            problems.append(f'routed: {bit} is on ball {ball} (bank {balls[ball]["bank"]}), '
                            f'constrained to {wanted}')

        constrained = iobufs.get(bit, ({}, 0))[0]
        for key in sorted(KNOWN_ATTRIBUTES):
            if attributes.get(key) != constrained.get(key):
                problems.append(f'routed: {bit} has {key}={attributes.get(key)}, '
                                f'constrained to {constrained.get(key)}')
        placed_direction = cell.get('parameters', {}).get('DIR')
        if placed_direction != direction_names[direction]:
            problems.append(f'routed: {bit} is placed as {placed_direction}, the port is {direction}')

    for ball, bits in sorted(placed.items()):
        if len(bits) > 1:
            problems.append(f'routed: ball {ball} holds {" and ".join(bits)}')

    from_rtl = sum(1 for cells in found.values() for name, _ in cells if not name.endswith('$tr_io'))
    return len(placed), from_rtl


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lpf', default=os.path.join(ROOT, 'constraints', 'pod.lpf'))
    parser.add_argument('--top', default=os.path.join(ROOT, 'rtl', 'top', 'pod_top.sv'))
    parser.add_argument('--module', default='pod_top')
    parser.add_argument('--plan', default=os.path.join(ROOT, 'constraints', 'banks.toml'))
    parser.add_argument('--iodb', default=os.environ.get('ECP5_IODB', DEFAULT_IODB),
                        help='Trellis iodb.json of the LFE5U-85F (default from ECP5_IODB)')
    parser.add_argument('--doc', default=os.path.join(ROOT, 'doc', 'pinout.rst'))
    parser.add_argument('--placed', help='routed nextpnr netlist (--write) to compare with the constraints')
    args = parser.parse_args()

    problems = []
    placed = None
    try:
        plan = load_plan(args.plan)
        ports = parse_ports(args.top, args.module)
        balls, by_site = load_package(args.iodb, plan['package'])
        locates, iobufs, frequencies = parse_lpf(args.lpf, problems)
        used = check(os.path.basename(args.lpf), ports, locates, iobufs, frequencies, balls, plan, problems)
        check_doc(args.doc, locates, iobufs, used, balls, problems)
        if args.placed:
            placed = check_placed(args.placed, ports, locates, iobufs, balls, by_site, problems)
    except InputError as err:
        print(f'check_pins: {err}')
        return 2

    for problem in problems:
        print(problem)
    if problems:
        print(f'check_pins: {len(problems)} problem{"s" if len(problems) > 1 else ""}')
        return 1
    banks = ' '.join(str(b) for b in sorted({balls[ball]['bank'] for ball in used}))
    routed = ''
    if placed:
        routed = (f', routed netlist matches ({placed[0]} I/O cells, {placed[1]} of them '
                  f'instantiated in the RTL)')
    print(f'check_pins: {len(ports)} port bits on {len(used)} balls in banks {banks}, '
          f'{len(plan["links"])} links, {os.path.basename(args.doc)} agrees{routed}, no problems')
    return 0


if __name__ == '__main__':
    sys.exit(main())
