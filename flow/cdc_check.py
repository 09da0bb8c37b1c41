#!/usr/bin/env python3
"""Clock-domain crossings of a yosys ECP5 netlist, with their routed bounds from nextpnr."""

import argparse
import json
import re
import sys
import traceback
from collections import defaultdict

from hold_check import CheckError, Sdf, TimingGraph

CONSTANTS = ('0', '1', 'x', 'z')

# names that yosys makes up from the cells around a net
DERIVED = re.compile(r'_(TRELLIS_FF|TRELLIS_DPR16X4|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD)_')

PLL_CLOCKS = ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3', 'CLKINTFB', 'REFCLK')
PLL_CONTROLS = ('RST', 'STDBY', 'PHASESEL0', 'PHASESEL1', 'PHASEDIR', 'PHASESTEP',
                'PHASELOADREG', 'PLLWAKESYNC', 'ENCLKOP', 'ENCLKOS', 'ENCLKOS2', 'ENCLKOS3')
INPUT_GEARING = ('IDDRX1F', 'IDDRX2F', 'IDDR71B', 'IDDRX2DQA')
OUTPUT_GEARING = ('ODDRX1F', 'ODDRX2F', 'ODDR71B')
GEARING_PINS = {'RST': 'LSR', 'ALIGNWD': 'SLIP'}
PASS_THROUGH = {'DELAYG': {'Z': ['A']}, 'DELAYF': {'Z': ['A']}, 'INV': {'Z': ['A']},
                'PFUMX': {'Z': ['ALUT', 'BLUT', 'C0']}, 'L6MUX21': {'Z': ['D0', 'D1', 'SD']}}

KIND_TEXT = {
    'sync': 'two-flop synchronizer',
    'gray': 'Gray pointer bus',
    'fifo': 'dual-clock RAM read',
    'static': 'static control (waived)',
    'reset': 'reset synchronizer',
    'input': 'synchronous input (declared)',
    'phase': 'fixed phase, one PLL (declared)',
    'bus': 'bus through synchronizers, not declared Gray',
    'unsync': 'unsynchronized',
    'reset-unsync': 'reset released without synchronizer',
    'phase-unrelated': 'declared fixed phase, clocks not one PLL at one frequency',
}
FAILING = ('bus', 'unsync', 'reset-unsync', 'phase-unrelated')


def is_true(value):
    if isinstance(value, str):
        return value.strip('0') != '' and set(value) <= {'0', '1'}
    return bool(value)


def glob(pattern):
    """Only * and ? are wildcards, so brackets in net names stay literal."""
    parts = []
    for char in pattern:
        parts.append('.*' if char == '*' else '.' if char == '?' else re.escape(char))
    return re.compile(''.join(parts) + r'\Z')


class Waivers:
    """The committed list of static controls, Gray buses, synchronous pins and fixed-phase launches."""

    def __init__(self, path):
        self.static = []
        self.gray = []
        self.inputs = []
        self.phase = []
        self.used = set()
        if path is None:
            return
        try:
            with open(path) as handle:
                lines = handle.readlines()
        except OSError as error:
            raise CheckError(f'cannot read waivers: {error}')
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split(None, 3)
            kind = fields[0]
            edges = 1
            if len(fields) >= 3 and fields[2].startswith('edges='):
                if kind != 'static':
                    raise CheckError(f'{path}:{number}: edges= is only for static lines, got: {text}')
                value = fields[2][len('edges='):]
                if not re.fullmatch(r'[0-9]+', value) or int(value) < 1:
                    raise CheckError(f'{path}:{number}: edges= takes a positive whole number of '
                                     f'capture periods, got: {fields[2]}')
                edges = int(value)
                fields = [fields[0], fields[1]] + text.split(None, 3)[3:]
            if kind == 'static' and len(fields) >= 3:
                reason = ' '.join(fields[2:])
                self.static.append((number, fields[1], glob(fields[1]), reason, edges))
            elif kind in ('gray', 'phase') and len(fields) >= 3:
                reason = ' '.join(fields[2:])
                entry = (number, fields[1], glob(fields[1]), reason)
                {'gray': self.gray, 'phase': self.phase}[kind].append(entry)
            elif kind == 'input' and len(fields) == 4:
                self.inputs.append((number, fields[1], glob(fields[1]), fields[2], fields[3]))
            else:
                raise CheckError(f'{path}:{number}: expected "static <net> [edges=N] <reason>", '
                                 '"gray|phase <net> <reason>" or "input <pin> <clock> <reason>", '
                                 f'got: {text}')

    def match(self, entries, names):
        for entry in entries:
            if any(entry[2].match(name) for name in names):
                self.used.add(entry[0])
                return entry
        return None

    def synchronous_input(self, names, domain):
        for entry in self.inputs:
            if entry[3] == domain and any(entry[2].match(name) for name in names):
                self.used.add(entry[0])
                return entry
        return None

    def unused(self):
        entries = [(e[0], 'static', e[1]) for e in self.static] + \
                  [(e[0], 'gray', e[1]) for e in self.gray] + \
                  [(e[0], 'phase', e[1]) for e in self.phase] + \
                  [(e[0], 'input', e[1]) for e in self.inputs]
        return sorted(entry for entry in entries if entry[0] not in self.used)


class Source:
    __slots__ = ('kind', 'cell', 'port', 'bit', 'domain', 'names')

    def __init__(self, kind, cell, port, bit, domain, names):
        self.kind = kind
        self.cell = cell
        self.port = port
        self.bit = bit
        self.domain = domain
        self.names = names

    @property
    def label(self):
        return self.names[0] if self.names else f'{self.cell}.{self.port}'


class Domain:
    def __init__(self, key, name, kind):
        self.key = key
        self.name = name
        self.kind = kind
        self.registers = 0


class Capture:
    """One clocked group of register inputs: its data pins, reset pins and RAM contents."""

    def __init__(self, cell, celltype, clock_pin, domain):
        self.cell = cell
        self.celltype = celltype
        self.clock_pin = clock_pin
        self.domain = domain
        self.data = []
        self.reset = []
        self.contents = []


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f'cannot read {path}: {error}')
        modules = data.get('modules', {})
        tops = [name for name, module in modules.items()
                if is_true(module.get('attributes', {}).get('top', 0))]
        if len(tops) != 1:
            raise CheckError(f'{path}: expected one top module, found {len(tops)}')
        self.path = path
        self.top = tops[0]
        module = modules[self.top]
        self.cells = module.get('cells', {})
        # I/O logic cell names that nextpnr gives each pin bit
        self.pin_cells = defaultdict(set)
        for name, port in module.get('ports', {}).items():
            bits = port.get('bits', [])
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    label = name if len(bits) == 1 else f'{name}[{index}]'
                    self.pin_cells[bit].add(f'{label}$tr_io$IOL')
        for name, cell in self.cells.items():
            if cell['type'] == 'TRELLIS_IO':
                for bits in cell.get('connections', {}).values():
                    for bit in bits:
                        if not isinstance(bit, str):
                            self.pin_cells[bit].add(f'{name}$IOL')

        # names per bit, public ones first
        aliases = defaultdict(list)
        for name, net in module.get('netnames', {}).items():
            bits = net.get('bits', [])
            offset = net.get('offset', 0)
            upto = net.get('upto', 0)
            hidden = net.get('hide_name', 0)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                label = name if len(bits) == 1 and offset == 0 else f'{name}[{index}]'
                derived = bool(DERIVED.search(label))
                aliases[bit].append((hidden, derived, len(label), label))
        self.aliases = {bit: [entry[-1] for entry in sorted(names)]
                        for bit, names in aliases.items()}
        self.given = {bit: [entry[-1] for entry in sorted(names) if not entry[0] and not entry[1]]
                      for bit, names in aliases.items()}

        # drivers and loads
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_bits = {}
        for name, port in module.get('ports', {}).items():
            for position, bit in enumerate(port.get('bits', [])):
                if isinstance(bit, str):
                    continue
                label = name if len(port['bits']) == 1 else f'{name}[{position}]'
                if port.get('direction') in ('input', 'inout'):
                    self.pin_bits[bit] = label
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for port, bits in cell.get('connections', {}).items():
                direction = directions.get(port)
                if direction is None:
                    raise CheckError(f'{path}: cell {name} ({cell["type"]}) has no direction '
                                     f'for port {port}')
                for position, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == 'output':
                        self.driver[bit] = (name, port, position)
                    else:
                        self.loads[bit].append((name, port, position))

    def names(self, bit):
        if isinstance(bit, str):
            return [bit]
        return self.aliases.get(bit, [f'${bit}'])

    def bit(self, cell, port):
        bits = self.cells[cell]['connections'].get(port, [])
        if not bits:
            return '0'
        if len(bits) != 1:
            raise CheckError(f'{cell}.{port} is {len(bits)} bits wide')
        return bits[0]

    def param(self, cell, name, default=''):
        return str(self.cells[cell].get('parameters', {}).get(name, default)).strip()


def lut_inputs(netlist, cell):
    """LUT4 inputs that the truth table depends on."""
    text = netlist.param(cell, 'INIT', '')
    pins = ['A', 'B', 'C', 'D']
    if not text or set(text) - {'0', '1'}:
        return pins
    table = int(text, 2)
    used = []
    for index, pin in enumerate(pins):
        mask = 1 << index
        if any(((table >> row) & 1) != ((table >> (row ^ mask)) & 1) for row in range(16)):
            used.append(pin)
    return used


def wide_ram(netlist, cell):
    """A DP16KD in 36-bit mode, where the two ports act as one write and one read port."""
    for side in 'AB':
        text = netlist.param(cell, f'DATA_WIDTH_{side}', '18')
        value = int(text, 2) if len(text) > 8 and set(text) <= {'0', '1'} else int(text)
        if value == 36:
            return True
    return False


def ccu2c_inputs(port):
    low = ['A0', 'B0', 'C0', 'D0', 'CIN']
    high = ['A1', 'B1', 'C1', 'D1']
    if port == 'S0':
        return low
    return low + high


class Analysis:
    def __init__(self, netlist, waivers):
        self.netlist = netlist
        self.waivers = waivers
        self.domains = {}
        self.clock_cache = {}
        self.sources = {}
        self.cones = {}
        self.shared = {}
        self.notes = []
        self.unclocked = defaultdict(int)
        self.groups = []

    # clock tracing

    def clock_domain(self, bit, user):
        if bit in CONSTANTS:
            return None
        if bit in self.clock_cache:
            return self.clock_cache[bit]
        netlist = self.netlist
        current = bit
        seen = set()
        # a clock that passes a DCCA takes the name of the buffered net
        label = None
        while True:
            if current in CONSTANTS:
                domain = None
                break
            if current in seen:
                raise CheckError(f'clock of {user} loops at {netlist.names(current)[0]}')
            seen.add(current)
            if current in netlist.pin_bits and current not in netlist.driver:
                name = netlist.pin_bits[current]
                domain = self.domain(('pin', name), name, 'input pin')
                break
            if current not in netlist.driver:
                raise CheckError(f'clock {netlist.names(current)[0]} of {user} has no driver')
            cell, port, _ = netlist.driver[current]
            celltype = netlist.cells[cell]['type']
            if celltype == 'TRELLIS_IO' and port == 'O':
                name = netlist.names(netlist.bit(cell, 'B'))[0]
                domain = self.domain(('pin', name), name, 'input pin')
                break
            if celltype == 'EHXPLLL' and port in PLL_CLOCKS:
                domain = self.domain((cell, port), label or netlist.names(current)[0], f'PLL {port}')
                break
            if celltype == 'CLKDIVF' and port == 'CDIVX':
                domain = self.domain((cell, port), netlist.names(current)[0], 'CLKDIVF')
                break
            if celltype in ('ECLKSYNCB', 'TRELLIS_ECLKBUF') and port == 'ECLKO':
                current = netlist.bit(cell, 'ECLKI')
            elif celltype == 'DCCA' and port == 'CLKO':
                label = label or netlist.names(current)[0]
                current = netlist.bit(cell, 'CLKI')
            else:
                raise CheckError(f'clock of {user} comes from {celltype} {cell}.{port}; only PLL '
                                 'outputs, CLKDIVF, input pins and clock buffers are traced')
        self.clock_cache[bit] = domain
        return domain

    def domain(self, key, name, kind):
        if key not in self.domains:
            self.domains[key] = Domain(key, name, kind)
        return self.domains[key]

    def cell_domain(self, cell, pin):
        return self.clock_domain(self.netlist.bit(cell, pin), f'{cell}.{pin}')

    # capture points

    def captures(self):
        netlist = self.netlist
        result = []
        for cell, info in netlist.cells.items():
            celltype = info['type']
            connections = info.get('connections', {})

            def unit(clock_pin):
                domain = self.cell_domain(cell, clock_pin)
                if domain is None:
                    self.unclocked[celltype] += 1
                    return None
                capture = Capture(cell, celltype, clock_pin, domain)
                result.append(capture)
                domain.registers += 1
                return capture

            if celltype == 'TRELLIS_FF':
                capture = unit('CLK')
                if capture is None:
                    continue
                capture.data.append('DI')
                if netlist.param(cell, 'CEMUX', 'CE') in ('CE', 'INV'):
                    capture.data.append('CE')
                if netlist.param(cell, 'SRMODE', 'LSR_OVER_CE') == 'ASYNC':
                    capture.reset.append('LSR')
                else:
                    capture.data.append('LSR')

            elif celltype == 'DP16KD':
                self.block_ram(cell, unit)

            elif celltype == 'TRELLIS_DPR16X4':
                capture = unit('WCK')
                if capture is not None:
                    capture.data += ['DI', 'WAD', 'WRE']

            elif celltype in INPUT_GEARING or celltype in OUTPUT_GEARING:
                capture = unit('SCLK')
                if capture is not None:
                    for port in connections:
                        if port == 'RST':
                            capture.reset.append(port)
                        elif port == 'ALIGNWD' or celltype in OUTPUT_GEARING and re.fullmatch(r'D\d', port):
                            capture.data.append(port)
                if celltype in INPUT_GEARING and 'ECLK' in connections:
                    self.cell_domain(cell, 'ECLK')

            elif celltype == 'CLKDIVF':
                capture = unit('CLKI')
                if capture is not None:
                    capture.reset.append('RST')
                    capture.data.append('ALIGNWD')

            elif celltype == 'ECLKSYNCB':
                capture = unit('ECLKI')
                if capture is not None:
                    capture.data.append('STOP')

            elif celltype == 'EHXPLLL':
                for port in PLL_CONTROLS:
                    if any(bit not in CONSTANTS for bit in connections.get(port, [])):
                        self.notes.append(f'PLL control {cell}.{port} is driven by logic and is '
                                          'not analysed')

            elif celltype in ('LUT4', 'CCU2C', 'TRELLIS_IO', 'USRMCLK', 'DCCA', 'VHI', 'VLO',
                              '$scopeinfo') or celltype in PASS_THROUGH:
                if celltype == 'DELAYF':
                    for port in ('LOADN', 'MOVE', 'DIRECTION'):
                        if any(bit not in CONSTANTS for bit in connections.get(port, [])):
                            self.notes.append(f'delay control {cell}.{port} is not analysed')
                continue

            else:
                raise CheckError(f'cell {cell} has type {celltype}, which the check does not model')
        return result

    def block_ram(self, cell, unit):
        """DP16KD ports; in 36-bit mode port A writes all data pins and port B reads."""
        netlist = self.netlist
        connections = netlist.cells[cell]['connections']
        wide = wide_ram(netlist, cell)
        ports = {}
        for side in 'AB':
            capture = unit(f'CLK{side}')
            if capture is not None:
                ports[side] = capture

        for port in connections:
            match = re.fullmatch(r'(DI|AD|CE|OCE|WE|CS|RST)([AB])\d*', port)
            if not match:
                continue
            group, side = match.groups()
            if wide and group == 'DI':
                side = 'A'
            if side not in ports:
                continue
            if group == 'RST':
                ports[side].reset.append(port)
            else:
                ports[side].data.append(port)

        # contents written in one clock and read in another
        if wide:
            writers = ['A'] if 'A' in ports else []
            readers = ['B'] if 'B' in ports else []
        else:
            writers = [side for side in ports if connections.get(f'WE{side}', ['0']) != ['0']]
            readers = [side for side in ports
                       if any(netlist.loads.get(bit) for port, bits in connections.items()
                              if re.fullmatch(rf'DO{side}\d+', port) for bit in bits
                              if bit not in CONSTANTS)]
        for reader in readers:
            for writer in writers:
                ports[reader].contents.append(
                    self.source('ram', cell, f'CLK{writer}', None, ports[writer].domain))

    # cones

    def source(self, kind, cell, port, bit, domain):
        key = (kind, cell, port)
        found = self.sources.get(key)
        if found is None:
            names = self.netlist.names(bit) if bit is not None else [f'{cell} contents']
            found = self.sources[key] = Source(kind, cell, port, bit, domain, names)
        return found

    def output_source(self, bit):
        """Source for a driven bit, or the input bits to walk through."""
        netlist = self.netlist
        if bit in netlist.pin_bits and bit not in netlist.driver:
            return self.source('pin', '', netlist.pin_bits[bit], bit, None), []
        if bit not in netlist.driver:
            raise CheckError(f'net {netlist.names(bit)[0]} has no driver')
        cell, port, _ = netlist.driver[bit]
        celltype = netlist.cells[cell]['type']
        connections = netlist.cells[cell]['connections']

        def bits(ports):
            return [b for p in ports for b in connections.get(p, []) if b not in CONSTANTS]

        if celltype == 'LUT4':
            return None, bits(lut_inputs(netlist, cell))
        if celltype == 'CCU2C':
            return None, bits(ccu2c_inputs(port))
        if celltype in PASS_THROUGH and port in PASS_THROUGH[celltype]:
            return None, bits(PASS_THROUGH[celltype][port])
        if celltype == 'TRELLIS_FF' and port == 'Q':
            return self.source('flop', cell, port, bit, self.cell_domain(cell, 'CLK')), []
        if celltype == 'DP16KD' and port.startswith('DO'):
            side = 'B' if wide_ram(netlist, cell) else port[2]
            return self.source('bram', cell, port, bit, self.cell_domain(cell, f'CLK{side}')), []
        if celltype == 'TRELLIS_DPR16X4' and port == 'DO':
            ram = self.source('ram', cell, 'WCK', None, self.cell_domain(cell, 'WCK'))
            return ram, bits(['RAD'])
        if celltype in INPUT_GEARING and port.startswith('Q'):
            return self.source('io', cell, port, bit, self.cell_domain(cell, 'SCLK')), []
        if celltype == 'TRELLIS_IO' and port == 'O':
            name = netlist.names(netlist.bit(cell, 'B'))[0]
            return self.source('pin', cell, name, bit, None), []
        if celltype == 'EHXPLLL' and port in ('LOCK', 'INTLOCK'):
            return self.source('async', cell, port, bit, None), []
        if celltype in ('VHI', 'VLO'):
            return None, []
        if celltype in ('EHXPLLL', 'CLKDIVF', 'ECLKSYNCB', 'DCCA', 'TRELLIS_ECLKBUF'):
            return self.source('clock', cell, port, bit, None), []
        raise CheckError(f'{celltype} {cell}.{port} drives logic, which the check does not model')

    def cone(self, root):
        """Sources reached from a bit through combinational cells."""
        if root in CONSTANTS:
            return frozenset()
        if root in self.cones:
            return self.cones[root]
        stack = [(root, False)]
        active = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in self.cones:
                continue
            if expanded:
                own, inputs = self.output_source(bit)
                result = set([own]) if own is not None else set()
                for item in inputs:
                    result |= self.cones[item]
                # many nets share a cone, so keep one copy of each
                cone = frozenset(result)
                self.cones[bit] = self.shared.setdefault(cone, cone)
                active.discard(bit)
                continue
            if bit in active:
                raise CheckError(f'combinational loop through {self.netlist.names(bit)[0]}')
            active.add(bit)
            stack.append((bit, True))
            _, inputs = self.output_source(bit)
            for item in inputs:
                if item not in self.cones:
                    if item in active:
                        raise CheckError(f'combinational loop through {self.netlist.names(item)[0]}')
                    stack.append((item, False))
        return self.cones[root]

    def pin_cone(self, cell, ports):
        result = set()
        for port in ports:
            for bit in self.netlist.cells[cell]['connections'].get(port, []):
                result |= self.cone(bit)
        return result

    # classification

    def run(self):
        crossings = []
        self.groups = self.captures()
        for capture in self.groups:
            data = self.pin_cone(capture.cell, capture.data) | set(capture.contents)
            reset = self.pin_cone(capture.cell, capture.reset)
            crossing = self.classify(capture, data, reset=False)
            if crossing:
                crossings.append(crossing)
            crossing = self.classify(capture, reset, reset=True)
            if crossing:
                crossings.append(crossing)
        self.group_buses(crossings)
        return crossings

    def foreign(self, capture, sources):
        result = []
        for source in sources:
            if source.domain is capture.domain:
                continue
            if source.kind == 'pin' and self.waivers.synchronous_input(
                    [source.port] + source.names, capture.domain.name):
                continue
            result.append(source)
        return result

    def classify(self, capture, sources, reset):
        foreign = self.foreign(capture, sources)
        declared = [source for source in sources if source.kind == 'pin' and source not in foreign]
        if not foreign:
            if declared and not reset:
                return {'kind': 'input', 'capture': capture, 'sources': declared, 'reset': reset}
            return None
        crossing = {'capture': capture, 'sources': foreign, 'reset': reset, 'reason': ''}

        # static controls and RAM contents
        entry = self.waivers.match(self.waivers.static, self.capture_names(capture))
        if entry:
            crossing['kind'] = 'static'
            crossing['reason'] = entry[3]
            crossing['waivers'] = {source: entry for source in foreign}
            return crossing
        covered = self.static_cover(capture, capture.reset if reset else capture.data)
        waived = [covered[source] for source in foreign if source in covered]
        others = [source for source in foreign if source.kind != 'ram' and source not in covered]
        if not others:
            if waived:
                crossing['kind'] = 'static'
                crossing['reason'] = waived[0][3]
                crossing['waivers'] = {source: covered[source] for source in foreign
                                       if source in covered}
            else:
                crossing['kind'] = 'fifo'
            return crossing

        if reset:
            crossing['kind'] = 'reset' if self.reset_synchronizer(capture) else 'reset-unsync'
            return crossing

        entries = [self.waivers.match(self.waivers.phase, source.names) if source.kind == 'flop' else None
                   for source in foreign]
        if all(entries):
            windows = [self.phase_window(source.domain, capture.domain) for source in foreign]
            crossing['reason'] = entries[0][3]
            if all(window is not None for window in windows):
                crossing['kind'] = 'phase'
                crossing['window'] = min(windows)
            else:
                crossing['kind'] = 'phase-unrelated'
            return crossing

        if len(foreign) == 1 and others[0].kind in ('flop', 'pin', 'async') and self.synchronizer(capture):
            crossing['kind'] = 'sync'
            crossing['direct'] = self.direct(capture, others[0])
            return crossing
        crossing['kind'] = 'unsync'
        return crossing

    def static_cover(self, capture, ports):
        """Sources that reach the capture through a net named in a static waiver."""
        covered = {}
        seen = set()
        stack = [bit for port in ports
                 for bit in self.netlist.cells[capture.cell]['connections'].get(port, [])]
        while stack:
            bit = stack.pop()
            if bit in CONSTANTS or bit in seen:
                continue
            seen.add(bit)
            entry = self.waivers.match(self.waivers.static, self.netlist.names(bit))
            if entry:
                for source in self.cone(bit):
                    covered.setdefault(source, entry)
                continue
            _, inputs = self.output_source(bit)
            stack.extend(inputs)
        return covered

    def capture_names(self, capture):
        if capture.celltype == 'TRELLIS_FF':
            return self.netlist.names(self.netlist.bit(capture.cell, 'Q')) + [capture.cell]
        return [capture.cell]

    def synchronizer(self, capture):
        """A flop whose only load is the data input of a flop in its own clock."""
        if capture.celltype != 'TRELLIS_FF':
            return False
        loads = self.netlist.loads.get(self.netlist.bit(capture.cell, 'Q'), [])
        if len(loads) != 1:
            return False
        cell, port, _ = loads[0]
        return (self.netlist.cells[cell]['type'] == 'TRELLIS_FF' and port == 'DI'
                and self.cell_domain(cell, 'CLK') is capture.domain)

    def direct(self, capture, source):
        bit = self.netlist.bit(capture.cell, 'DI')
        return source.bit == bit

    def reset_synchronizer(self, capture):
        """An asynchronously reset flop loading a constant or the previous stage."""
        netlist = self.netlist
        if capture.celltype != 'TRELLIS_FF':
            return False
        data = netlist.bit(capture.cell, 'DI')
        if data in CONSTANTS:
            return True
        driver = netlist.driver.get(data)
        if driver is None:
            return False
        cell, port, _ = driver
        return (netlist.cells[cell]['type'] == 'TRELLIS_FF' and port == 'Q'
                and netlist.param(cell, 'SRMODE', 'LSR_OVER_CE') == 'ASYNC'
                and netlist.bit(cell, 'LSR') == netlist.bit(capture.cell, 'LSR')
                and self.cell_domain(cell, 'CLK') is capture.domain)

    def phase_window(self, launch, capture):
        """Time in ns from a launch edge to the next capture edge, for two outputs of one
        PLL with one divider; None for any other pair of clocks."""
        if launch is None or launch.key[0] != capture.key[0] or 'PLL' not in launch.kind:
            return None
        cell = launch.key[0]
        ports = (launch.key[1], capture.key[1])
        if any(port not in ('CLKOP', 'CLKOS', 'CLKOS2', 'CLKOS3') for port in ports):
            return None

        def number(name):
            text = self.netlist.param(cell, name, '0')
            try:
                return int(text, 2) if len(text) > 8 and set(text) <= {'0', '1'} else int(text)
            except ValueError:
                raise CheckError(f'{cell}: cannot read {name} "{text}"')

        dividers = [number(f'{port}_DIV') for port in ports]
        if dividers[0] != dividers[1] or dividers[0] < 1:
            return None
        attributes = self.netlist.cells[cell].get('attributes', {})
        frequency = attributes.get(f'FREQUENCY_PIN_{ports[1]}')
        try:
            period = 1000.0 / float(frequency)
        except (TypeError, ValueError, ZeroDivisionError):
            raise CheckError(f'{cell}: no FREQUENCY_PIN_{ports[1]} attribute, so the phase window is unknown')
        phases = [number(f'{port}_CPHASE') * 8 + number(f'{port}_FPHASE') for port in ports]
        eighths = (phases[1] - phases[0]) % (8 * dividers[0])
        return period * (eighths or 8 * dividers[0]) / (8 * dividers[0])

    def group_buses(self, crossings):
        """Synchronized bits of one launch bus are a Gray bus or a fault.

        Bits are joined when any of their given names share a base, so a pointer bit
        that yosys merged with a binary counter bit still joins its bus.
        """
        parent = {}

        def find(key):
            while parent.setdefault(key, key) != key:
                parent[key] = parent[parent[key]]
                key = parent[key]
            return key

        members = defaultdict(list)
        for crossing in crossings:
            if crossing['kind'] != 'sync' or crossing['sources'][0].kind != 'flop':
                continue
            source = crossing['sources'][0]
            pair = (source.domain.key, crossing['capture'].domain.key)
            names = self.netlist.given.get(source.bit) or source.names[:1]
            keys = [pair + (re.sub(r'\[\d+\]$', '', name),) for name in names]
            for key in keys[1:]:
                parent[find(key)] = find(keys[0])
            members[keys[0]].append((crossing, names))

        groups = defaultdict(list)
        for key, items in members.items():
            groups[find(key)].extend(items)
        for (_, _, base), items in groups.items():
            if len(items) < 2:
                continue
            bases = sorted({re.sub(r'\[\d+\]$', '', name) for _, names in items for name in names})
            entry = self.waivers.match(self.waivers.gray, bases)
            label = entry[1] if entry else base
            for crossing, _ in items:
                crossing['bus'] = next((b for b in bases if entry and entry[2].match(b)), label)
                crossing['kind'] = 'gray' if entry else 'bus'
                if entry:
                    crossing['reason'] = entry[3]


# routed bounds

def longest_path(graph, start, targets, pick):
    """Longest (pick=1) or shortest (pick=0) delay from start to any target pin."""
    memo = {}

    def walk(node):
        if node == start:
            return 0.0
        if node in memo:
            return memo[node]
        memo[node] = None
        best = None
        for edges in (graph.wire_in.get(node, ()), graph.arc_in.get(node, ())):
            for previous, delay in edges:
                before = walk(previous)
                if before is None:
                    continue
                total = before + delay[pick]
                if best is None or (total > best if pick else total < best):
                    best = total
        memo[node] = best
        return best

    results = [walk(target) for target in targets]
    results = [result for result in results if result is not None]
    if not results:
        return None
    return max(results) if pick else min(results)


class RoutedDesign:
    def __init__(self, routed_path, sdf_path, report_path):
        try:
            with open(routed_path) as handle:
                routed = json.load(handle)
            with open(report_path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f'cannot read routed results: {error}')
        modules = routed.get('modules', {})
        if len(modules) != 1:
            raise CheckError(f'{routed_path}: expected one module, found {len(modules)}')
        module = next(iter(modules.values()))
        self.cells = module.get('cells', {})
        self.bit_names = defaultdict(list)
        for name, net in module.get('netnames', {}).items():
            for bit in net.get('bits', []):
                self.bit_names[bit].append(name)
        self.fmax = report.get('fmax')
        if not isinstance(self.fmax, dict) or not self.fmax:
            raise CheckError(f'{report_path}: no fmax section')
        self.sdf = Sdf(sdf_path)
        self.graph = TimingGraph(self.sdf)
        self.clock_to_out = {}
        for instance, pin, _, output, delay in self.graph.launches:
            self.clock_to_out[(instance, output)] = delay
        self.driver_names = None

    def home(self, netlist, cell):
        """Routed cell of a synthesized one; nextpnr renames gearing cells after their pin."""
        if cell in self.cells:
            return cell
        if self.driver_names is None:
            self.driver_names = {}
            for name, info in self.cells.items():
                directions = info.get('port_directions', {})
                for port, bits in info.get('connections', {}).items():
                    if directions.get(port) == 'output':
                        for bit in bits:
                            for label in self.bit_names.get(bit, []):
                                self.driver_names[label] = name
        info = netlist.cells[cell]
        for port, bits in info.get('connections', {}).items():
            if info.get('port_directions', {}).get(port) != 'output':
                continue
            for bit in bits:
                for label in netlist.names(bit):
                    if label in self.driver_names:
                        return self.driver_names[label]
        raise CheckError(f'{cell} is not in the routed netlist and no routed cell drives its outputs')

    def period(self, cell, pin):
        """Constrained period in ns of the clock at a routed cell pin."""
        info = self.cells.get(cell)
        if info is None:
            raise CheckError(f'{cell} is not in the routed netlist; was it routed from this netlist?')
        bits = info['connections'].get(pin, [])
        for name in self.bit_names.get(bits[0], []) if bits else []:
            entry = self.fmax.get(name)
            if entry and entry.get('constraint'):
                return 1000.0 / float(entry['constraint'])
        raise CheckError(f'no clock constraint found for {cell}.{pin}')

    def delay(self, launch, capture, pins):
        """(min, max) delay in ps from a launch register's clock to the capture pins."""
        start = self.graph.index.get((launch, 'Q'))
        if start is None or (launch, 'Q') not in self.clock_to_out:
            raise CheckError(f'{launch} has no clock-to-out delay in the SDF')
        targets = [self.graph.index[(capture, pin)] for pin in pins if (capture, pin) in self.graph.index]
        if not targets:
            raise CheckError(f'{capture} has none of the pins {pins} in the SDF')
        clock_to_out = self.clock_to_out[(launch, 'Q')]
        longest = longest_path(self.graph, start, targets, 1)
        shortest = longest_path(self.graph, start, targets, 0)
        if longest is None:
            raise CheckError(f'no routed path from {launch} to {capture}')
        return clock_to_out[0] + shortest, clock_to_out[1] + longest


def routed_capture(capture, reset, routed, netlist):
    """Routed cell, capture pins and clock pin of a capture group."""
    ports = capture.reset if reset else capture.data
    if capture.celltype == 'TRELLIS_FF':
        pins = [pin for port in ports for pin in (['DI', 'M'] if port == 'DI' else [port])]
        return capture.cell, pins, 'CLK'
    if capture.celltype in INPUT_GEARING:
        return routed.home(netlist, capture.cell), [GEARING_PINS.get(port, port) for port in ports], 'CLK'
    if capture.celltype in ('ECLKSYNCB', 'CLKDIVF'):
        return capture.cell, list(ports), capture.clock_pin
    raise CheckError(f'static crossing into {capture.celltype} {capture.cell}: the check has no '
                     'routed model of this cell type')


def edge_period(analysis, routed, netlist, domain):
    """Period of an edge clock, which nextpnr does not time, from the CLKDIVF it feeds:
    the divided clock's constraint over the divider ratio."""
    for cell, info in netlist.cells.items():
        if info['type'] != 'CLKDIVF' or analysis.cell_domain(cell, 'CLKI') is not domain:
            continue
        divided = analysis.domains.get((cell, 'CDIVX'))
        registers = [group.cell for group in analysis.groups
                     if group.domain is divided and group.celltype == 'TRELLIS_FF'
                     and group.cell in routed.cells]
        if not registers:
            continue
        text = netlist.param(cell, 'DIV', '2.0')
        try:
            ratio = float(text)
        except ValueError:
            raise CheckError(f'{cell}: cannot read DIV "{text}"')
        return routed.period(registers[0], 'CLK') / ratio
    raise CheckError(f'no constrained clock gives the period of {domain.name}')


def static_bounds(crossings, routed, netlist, analysis):
    """Routed delays of waived static crossings, against edges= capture periods."""
    rows = []
    unrouted = []
    periods = {}
    for crossing in crossings:
        if crossing['kind'] != 'static':
            continue
        capture = crossing['capture']
        launches = [source for source in crossing['sources'] if source.kind != 'ram']
        unrouted += [(source, capture) for source in launches if source.kind != 'flop']
        flops = [source for source in launches if source.kind == 'flop']
        if not flops:
            continue
        cell, pins, clock_pin = routed_capture(capture, crossing['reset'], routed, netlist)
        if capture.celltype in ('ECLKSYNCB', 'CLKDIVF'):
            if capture.domain.key not in periods:
                try:
                    periods[capture.domain.key] = routed.period(cell, clock_pin)
                except CheckError:
                    periods[capture.domain.key] = edge_period(analysis, routed, netlist, capture.domain)
            period = periods[capture.domain.key]
        else:
            period = routed.period(cell, clock_pin)
        for source in flops:
            edges = crossing['waivers'][source][4]
            _, high = routed.delay(source.cell, cell, pins)
            rows.append({'crossing': crossing, 'source': source, 'max': high, 'edges': edges,
                         'limit': edges * period, 'ok': high / 1000.0 <= edges * period})
    return rows, unrouted


def bound(crossings, routed, netlist, analysis):
    """Routed first-stage delays, Gray bus skews and static crossings, against the clock periods."""
    # nextpnr moves pin registers into the I/O cells, so those may be missing; any
    # other difference means the two netlists do not belong together
    synthesized = set(name for name, cell in netlist.cells.items() if cell['type'] == 'TRELLIS_FF')
    placed = set(name for name, cell in routed.cells.items() if cell['type'] == 'TRELLIS_FF')
    absorbed = synthesized - placed
    if placed - synthesized:
        raise CheckError('the flip-flops of the routed netlist differ from the synthesized one: '
                         f'{len(placed - synthesized)} are new')
    for name in sorted(absorbed):
        pins = netlist.cells[name].get('connections', {})
        homes = set()
        for pin in ('Q', 'DI'):
            for bit in pins.get(pin, []):
                homes |= netlist.pin_cells.get(bit, set())
        if not homes & set(routed.cells):
            raise CheckError('the flip-flops of the routed netlist differ from the synthesized one: '
                             f'{name} is missing and no I/O logic cell of its pin took it')
    for crossing in crossings:
        launches = [source.cell for source in crossing['sources'] if source.kind == 'flop']
        if not launches:
            continue
        for cell in [crossing['capture'].cell] + launches:
            if cell in absorbed:
                raise CheckError(f'crossing register {cell} sits in an I/O cell, so its routed delay is not known')
    rows = []
    for crossing in crossings:
        if crossing['kind'] not in ('sync', 'gray', 'reset', 'phase'):
            continue
        capture = crossing['capture']
        for source in crossing['sources']:
            if source.kind != 'flop':
                continue
            pins = ['LSR'] if crossing['reset'] else ['DI', 'M', 'CE']
            low, high = routed.delay(source.cell, capture.cell, pins)
            capture_period = routed.period(capture.cell, 'CLK')
            # a fixed-phase launch clock may have no path of its own, so no constraint in
            # the report, and only Gray buses need it
            rows.append({'crossing': crossing, 'source': source, 'min': low, 'max': high,
                         'capture_period': capture_period,
                         'limit': crossing.get('window', capture_period),
                         'launch_period': (routed.period(source.cell, 'CLK')
                                           if crossing['kind'] == 'gray' else None)})
    buses = defaultdict(list)
    for row in rows:
        if row['crossing']['kind'] == 'gray':
            capture = row['crossing']['capture']
            buses[(row['crossing']['bus'], capture.domain.name)].append(row)
    for row in rows:
        row['ok'] = row['max'] / 1000.0 <= row['limit']
    skews = []
    for (bus, domain), members in sorted(buses.items()):
        skew = max(row['max'] for row in members) - min(row['min'] for row in members)
        limit = min(min(row['capture_period'], row['launch_period']) for row in members)
        skews.append({'bus': bus, 'to': domain, 'from': members[0]['source'].domain.name,
                      'bits': len(members), 'skew': skew, 'limit': limit,
                      'ok': skew / 1000.0 <= limit})
    statics, unrouted = static_bounds(crossings, routed, netlist, analysis)
    return rows, skews, statics, unrouted


# report

def table(headers, rows):
    lines = ['| ' + ' | '.join(headers) + ' |', '|' + '---|' * len(headers)]
    lines += ['| ' + ' | '.join(str(cell) for cell in row) + ' |' for row in rows]
    return lines


def markdown(analysis, crossings, bounds, netlist_path):
    lines = ['# Clock-domain crossings', '',
             f'Netlist: `{netlist_path}`.', '']

    # domains
    rows = []
    for domain in sorted(analysis.domains.values(), key=lambda item: item.name):
        rows.append([f'`{domain.name}`', domain.kind, domain.registers])
    lines += ['## Clock domains', ''] + table(['Clock', 'Source', 'Register groups'], rows) + ['']

    # summary by domain pair and kind
    summary = defaultdict(int)
    for crossing in crossings:
        sources = crossing['sources']
        origins = sorted(set(source.domain.name if source.domain else
                             ('pins' if source.kind == 'pin' else 'PLL lock' if source.kind == 'async'
                              else 'clock net') for source in sources))
        summary[(', '.join(origins), crossing['capture'].domain.name, crossing['kind'])] += 1
    rows = [[f'`{origin}`', f'`{target}`', KIND_TEXT[kind], count,
             'FAIL' if kind in FAILING else 'pass']
            for (origin, target, kind), count in sorted(summary.items())]
    lines += ['## Crossings', '', 'Counts are capturing register groups.', ''] + \
        table(['From', 'To', 'Kind', 'Count', 'Result'], rows) + ['']

    # waived and failing detail
    waived = [c for c in crossings if c['kind'] == 'static']
    if waived:
        rows = [[', '.join(f'`{s.label}`' for s in c['sources'][:3]), f"`{c['capture'].cell}`",
                 c['reason']] for c in waived]
        lines += ['## Waived static controls', ''] + table(['Launch', 'Capture', 'Reason'], rows) + ['']
    failing = [c for c in crossings if c['kind'] in FAILING]
    if failing:
        rows = []
        for c in failing[:100]:
            launch = ', '.join(f'`{s.label}`' for s in c['sources'][:4])
            if len(c['sources']) > 4:
                launch += f" and {len(c['sources']) - 4} more"
            rows.append([launch, f"`{c['capture'].cell}`", KIND_TEXT[c['kind']]])
        if len(failing) > 100:
            rows.append([f'{len(failing) - 100} more', '', ''])
        lines += ['## Failing crossings', ''] + table(['Launch', 'Capture', 'Fault'], rows) + ['']

    if bounds is not None:
        rows_bound, skews, statics, unrouted = bounds
        rows = []
        for row in sorted(rows_bound, key=lambda item: -item['max']):
            crossing = row['crossing']
            rows.append([f"`{row['source'].label}`", f"`{crossing['capture'].domain.name}`",
                         KIND_TEXT[crossing['kind']], f"{row['max'] / 1000:.3f}",
                         f"{row['limit']:.3f}", 'pass' if row['ok'] else 'FAIL'])
        lines += ['## Routed first-stage delays', '',
                  'Delay is the launch clock-to-out plus the longest routed path to the first '
                  'capture register, in ns, against the capture clock period, or for a fixed-phase '
                  'crossing against the time from the launch edge to the next capture edge.', ''] + \
            table(['Launch', 'Capture clock', 'Kind', 'Delay', 'Limit', 'Result'], rows) + ['']
        rows = [[f"`{s['bus']}`", f"`{s['from']}`", f"`{s['to']}`", s['bits'],
                 f"{s['skew'] / 1000:.3f}", f"{s['limit']:.3f}", 'pass' if s['ok'] else 'FAIL']
                for s in skews]
        lines += ['## Gray bus skew', '',
                  'Skew is the latest bit arrival minus the earliest, in ns, against the period '
                  'of the faster clock.', ''] + \
            table(['Bus', 'From', 'To', 'Bits', 'Skew', 'Limit', 'Result'], rows) + ['']
        rows = []
        for row in sorted(statics, key=lambda item: -item['max']):
            crossing = row['crossing']
            rows.append([f"`{row['source'].label}`", f"`{crossing['capture'].cell}`",
                         f"`{crossing['capture'].domain.name}`", f"{row['max'] / 1000:.3f}",
                         f"{row['limit']:.3f}", 'pass' if row['ok'] else 'FAIL'])
        lines += ['## Routed static crossings', '',
                  'Delay is the launch clock-to-out plus the longest routed path to the capture '
                  'pins (data and clock enable, or the reset pin), in ns, against as many capture '
                  'clock periods as the waiver line\'s edges= field gives (one without it).', ''] + \
            table(['Launch', 'Capture', 'Capture clock', 'Delay', 'Limit', 'Result'], rows) + ['']

    # limits
    notes = ['Pad-side inputs of I/O registers (IDDRX2F data) are source-synchronous and are '
             'not part of this check.',
             'The Gray property of a bus is taken from the waiver file, not proved here.',
             'Synchronizers fed from pins or a PLL lock output have no launching register and '
             'get no routed bound.',
             'A signal synchronized twice into one clock (divergence), and the reconvergence of '
             'separately synchronized bits that are not a declared Gray bus, are not detected.',
             'Dual-clock RAM reads are accepted on their structure; that the pointers keep a '
             'word stable while it is read is left to the FIFO design and its tests.',
             'A fixed-phase crossing is bounded on its setup side only, without the capture '
             "register's setup time or the skew between the two clock trees; its launch edge "
             'comes after the capture edge before it, so a wire of any length meets hold.',
             "Static crossings, like first stages, are bounded without the capture register's "
             'setup time or clock tree skew, and their edges= counts are taken from the waiver '
             'file, not proved here.']
    if bounds is not None:
        origins = {'pin': 'a pin', 'async': 'a PLL lock output', 'io': 'an I/O register',
                   'bram': 'a block RAM output', 'clock': 'a clock net'}
        for source, capture in sorted(set(bounds[3]), key=lambda item: (item[1].cell, item[0].label)):
            notes.append(f'Static crossing from `{source.label}` ({origins.get(source.kind, source.kind)}) '
                         f'into `{capture.cell}` has no launching register and gets no routed bound.')
    notes += analysis.notes
    for celltype, count in sorted(analysis.unclocked.items()):
        notes.append(f'{count} {celltype} cell(s) have a constant clock and are skipped.')
    for number, kind, pattern in analysis.waivers.unused():
        notes.append(f'Waiver line {number} ({kind} `{pattern}`) matched nothing.')
    lines += ['## Not checked', ''] + [f'- {note}' for note in notes] + ['']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='synthesized yosys JSON')
    parser.add_argument('--waivers', help='static controls, Gray buses and synchronous pins')
    parser.add_argument('--routed', help="nextpnr's routed JSON")
    parser.add_argument('--sdf', help="nextpnr's SDF of the same run")
    parser.add_argument('--report', help="nextpnr's JSON report of the same run")
    parser.add_argument('--markdown', help='write the report here')
    args = parser.parse_args()

    routed_inputs = [args.routed, args.sdf, args.report]
    if any(routed_inputs) and not all(routed_inputs):
        print('cdc: --routed, --sdf and --report go together', file=sys.stderr)
        return 2

    sys.setrecursionlimit(100000)
    try:
        netlist = Netlist(args.netlist)
        analysis = Analysis(netlist, Waivers(args.waivers))
        crossings = analysis.run()
        bounds = None
        if args.routed:
            bounds = bound(crossings, RoutedDesign(args.routed, args.sdf, args.report), netlist, analysis)
    except CheckError as error:
        print(f'cdc: {error}', file=sys.stderr)
        return 2

    text = markdown(analysis, crossings, bounds, args.netlist)
    print(text)
    if args.markdown:
        with open(args.markdown, 'w') as handle:
            handle.write(text)

    faults = sum(1 for crossing in crossings if crossing['kind'] in FAILING)
    if bounds is not None:
        faults += sum(1 for row in bounds[0] if not row['ok'])
        faults += sum(1 for skew in bounds[1] if not skew['ok'])
        faults += sum(1 for row in bounds[2] if not row['ok'])
    if faults:
        print(f'cdc: FAIL, {faults} fault(s)', file=sys.stderr)
        return 1
    if bounds is None:
        print('cdc: PASS (structure only, no routed bounds)', file=sys.stderr)
    else:
        print('cdc: PASS', file=sys.stderr)
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print('cdc: internal error', file=sys.stderr)
        status = 2
    sys.exit(status)
