#!/usr/bin/env python3
"""Hold check of a routed ECP5 design from the SDF that nextpnr writes."""

import argparse
import heapq
import json
import re
import sys
import traceback
from collections import defaultdict

# nextpnr writes fixed placeholder figures for these, not the speed grade's
UNMODELLED_TYPES = ('IOLOGIC', 'SIOLOGIC')

TIME_UNITS = {'fs': 0.001, 'ps': 1.0, 'ns': 1000.0, 'us': 1.0e6}

SCAN = re.compile(r'\(|\)|"(?:[^"\\]|\\.)*"|(?:\\.|[^\s()"\\])+|(?P<bad>\S)')

HEADER_KEYS = {'SDFVERSION', 'DESIGN', 'DATE', 'VENDOR', 'PROGRAM', 'VERSION',
               'DIVIDER', 'VOLTAGE', 'PROCESS', 'TEMPERATURE', 'TIMESCALE'}
IGNORED_CHECKS = {'SETUP', 'RECOVERY', 'WIDTH', 'PERIOD', 'SKEW', 'NOCHANGE'}


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


class Sdf:
    """Delays, checks and wires of one SDF file, in picoseconds."""

    def __init__(self, path):
        self.path = path
        self.scale = None
        self.divider = '.'
        self.celltype = {}
        self.arcs = []
        self.checks = []
        self.wires = []
        self.ignored_checks = defaultdict(int)
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f'cannot read {path}: {error}')
        tree = self._parse(text)
        self._load(tree)

    def fail(self, message):
        raise CheckError(f'{self.path}: {message}')

    def _parse(self, text):
        stack = [[]]
        for match in SCAN.finditer(text):
            if match.group('bad') is not None:
                line = text.count('\n', 0, match.start()) + 1
                self.fail(f'line {line}: cannot parse {match.group(0)!r}')
            token = match.group(0)
            if token == '(':
                stack.append([])
            elif token == ')':
                if len(stack) == 1:
                    self.fail('unbalanced ")"')
                item = stack.pop()
                stack[-1].append(item)
            else:
                stack[-1].append(token)
        if len(stack) != 1:
            self.fail('unbalanced parentheses, the file is probably cut short')
        root = stack[0]
        if len(root) != 1 or not isinstance(root[0], list) or root[0][:1] != ['DELAYFILE']:
            self.fail('no DELAYFILE')
        return root[0]

    def _load(self, tree):
        cells = 0
        for entry in tree[1:]:
            if not isinstance(entry, list) or not entry:
                self.fail(f'unexpected item {entry!r} in DELAYFILE')
            key = entry[0]
            if key == 'CELL':
                self._cell(entry)
                cells += 1
            elif key == 'TIMESCALE':
                self._timescale(entry)
            elif key == 'DIVIDER':
                if len(entry) != 2:
                    self.fail(f'bad DIVIDER {entry!r}')
                self.divider = entry[1]
            elif key not in HEADER_KEYS:
                self.fail(f'unknown section {key}')

        # sections the check needs
        if self.scale is None:
            self.fail('no TIMESCALE')
        if cells == 0:
            self.fail('no CELL')
        if not self.wires:
            self.fail('no INTERCONNECT delays')
        if not self.arcs:
            self.fail('no IOPATH delays')
        if not self.checks:
            self.fail('no TIMINGCHECK with a hold value')

    def _timescale(self, entry):
        text = ''.join(entry[1:])
        match = re.fullmatch(r'(1|10|100)(?:\.0*)?(fs|ps|ns|us)', text)
        if not match:
            self.fail(f'bad TIMESCALE {text!r}')
        self.scale = int(match.group(1)) * TIME_UNITS[match.group(2)]

    def _cell(self, entry):
        celltype = None
        instance = None
        for item in entry[1:]:
            if not isinstance(item, list) or not item:
                self.fail(f'unexpected item {item!r} in CELL')
            if item[0] == 'CELLTYPE':
                celltype = item[1].strip('"') if len(item) == 2 else None
            elif item[0] == 'INSTANCE':
                instance = unescape(item[1]) if len(item) == 2 else ''
        if celltype is None or instance is None:
            self.fail(f'CELL without CELLTYPE or INSTANCE: {entry[:3]!r}')
        if instance == '*':
            self.fail('wildcard INSTANCE is not supported')
        self.celltype[instance] = celltype

        for item in entry[1:]:
            if item[0] == 'DELAY':
                for mode in item[1:]:
                    if mode[0] != 'ABSOLUTE':
                        self.fail(f'{instance}: {mode[0]} delays are not supported')
                    for delay in mode[1:]:
                        self._delay(instance, delay)
            elif item[0] == 'TIMINGCHECK':
                for check in item[1:]:
                    self._check(instance, check)
            elif item[0] not in ('CELLTYPE', 'INSTANCE'):
                self.fail(f'{instance}: unknown CELL entry {item[0]}')

    def _value(self, values, where):
        """Minimum and maximum over the rise and fall triples, in ps."""
        low = high = None
        for value in values:
            if not isinstance(value, list) or len(value) > 1:
                self.fail(f'{where}: bad delay value {value!r}')
            if not value:
                continue
            parts = value[0].split(':')
            if len(parts) not in (1, 3):
                self.fail(f'{where}: bad delay value {value[0]!r}')
            if self.scale is None:
                self.fail('no TIMESCALE before the first delay')
            try:
                numbers = [float(part) * self.scale if part else None for part in parts]
            except ValueError:
                self.fail(f'{where}: bad delay value {value[0]!r}')
            given = [number for number in numbers if number is not None]
            if not given:
                continue
            smallest = numbers[0] if numbers[0] is not None else min(given)
            largest = numbers[-1] if numbers[-1] is not None else max(given)
            low = smallest if low is None else min(low, smallest)
            high = largest if high is None else max(high, largest)
        if low is None:
            self.fail(f'{where}: no delay value')
        return low, high

    def _port(self, spec, where):
        if isinstance(spec, list):
            if len(spec) != 2 or spec[0] not in ('posedge', 'negedge'):
                self.fail(f'{where}: bad port {spec!r}')
            return spec[1], spec[0]
        return spec, None

    def _pin(self, text):
        position = -1
        for index, char in enumerate(text):
            if char == '\\':
                continue
            if char == self.divider and (index == 0 or text[index - 1] != '\\'):
                position = index
        if position < 0:
            return '', unescape(text)
        return unescape(text[:position]), unescape(text[position + 1:])

    def _delay(self, instance, delay):
        where = f'{instance} {delay[0]}'
        if delay[0] == 'IOPATH':
            source, edge = self._port(delay[1], where)
            self.arcs.append((instance, unescape(source), edge, unescape(delay[2]),
                              self._value(delay[3:], where)))
        elif delay[0] == 'INTERCONNECT':
            self.wires.append((self._pin(delay[1]), self._pin(delay[2]),
                               self._value(delay[3:], where)))
        else:
            self.fail(f'{where}: unsupported delay entry')

    def _check(self, instance, check):
        kind = check[0]
        where = f'{instance} {kind}'
        if kind in IGNORED_CHECKS:
            self.ignored_checks[kind] += 1
            return
        if kind not in ('SETUPHOLD', 'HOLD'):
            self.fail(f'{where}: unsupported timing check')
        data, _ = self._port(check[1], where)
        clock, edge = self._port(check[2], where)
        hold = check[4] if kind == 'SETUPHOLD' else check[3]
        self.checks.append((instance, unescape(data), unescape(clock), edge or 'posedge',
                            self._value([hold], where)))


class TimingGraph:
    """Pins as nodes, wires and combinational arcs as edges."""

    def __init__(self, sdf):
        self.sdf = sdf
        self.index = {}
        self.pins = []
        self.wire_in = defaultdict(list)
        self.wire_out = defaultdict(list)
        self.arc_in = defaultdict(list)
        self.arc_out = defaultdict(list)
        self.launches = []

        # clock pins are the reference pins of each cell type's checks
        self.clock_pins = defaultdict(set)
        for instance, _, clock, _, _ in sdf.checks:
            self.clock_pins[sdf.celltype[instance]].add(clock)

        for (source, sink, delay) in sdf.wires:
            a, b = self.node(source), self.node(sink)
            self.wire_out[a].append((b, delay))
            self.wire_in[b].append((a, delay))

        for instance, source, edge, target, delay in sdf.arcs:
            if source in self.clock_pins[sdf.celltype[instance]]:
                self.launches.append((instance, source, edge, target, delay))
            else:
                a, b = self.node((instance, source)), self.node((instance, target))
                self.arc_out[a].append((b, delay))
                self.arc_in[b].append((a, delay))

        self.clock_cache = {}
        self.clock_edge = {}
        for instance, _, clock, edge, _ in sdf.checks:
            self.clock_edge[(instance, clock)] = edge

    def node(self, pin):
        number = self.index.get(pin)
        if number is None:
            number = self.index[pin] = len(self.pins)
            self.pins.append(pin)
        return number

    def name(self, number):
        instance, pin = self.pins[number]
        return f'{instance}/{pin}' if instance else pin

    def clock(self, pin):
        """Clock source of a pin, with the arrival split at the clock net's driver.

        Returns (source, branch, common, leaf): common is the (min, max) delay from the
        source to the branch pin that drives the clock net, leaf the (min, max) of the
        last wire. Two pins with the same branch share everything before the leaf.
        """
        start = self.node(pin)
        if start in self.clock_cache:
            return self.clock_cache[start]
        low = high = 0.0
        leaf = None
        branch = None
        node = start
        seen = {node}
        while True:
            drivers = self.wire_in.get(node, [])
            if not drivers:
                break
            if len(drivers) > 1:
                raise CheckError(f'clock pin {self.name(node)} has {len(drivers)} drivers')
            driver, delay = drivers[0]
            if leaf is None:
                leaf, branch = delay, driver
            else:
                low, high = low + delay[0], high + delay[1]
            node = driver
            arcs = self.arc_in.get(node, [])
            if not arcs:
                break
            if len(arcs) > 1:
                raise CheckError(f'clock of {self.name(start)} passes {self.name(node)}, '
                                 f'which has {len(arcs)} inputs; clock multiplexers are not traced')
            node, (arc_low, arc_high) = arcs[0]
            low, high = low + arc_low, high + arc_high
            if node in seen:
                raise CheckError(f'clock of {self.name(start)} loops at {self.name(node)}')
            seen.add(node)
        result = None if leaf is None else (node, branch, (low, high), leaf)
        self.clock_cache[start] = result
        return result


def shortest_arrivals(graph, starts):
    """Earliest arrival at every pin reached from the start pins (Dijkstra)."""
    arrival = {}
    previous = {}
    queue = []
    for node, time, origin in starts:
        if time < arrival.get(node, float('inf')):
            arrival[node] = time
            previous[node] = origin
            heapq.heappush(queue, (time, node))
    while queue:
        time, node = heapq.heappop(queue)
        if time > arrival[node]:
            continue
        for edges in (graph.wire_out.get(node, ()), graph.arc_out.get(node, ())):
            for target, (low, _) in edges:
                candidate = time + low
                if candidate < arrival.get(target, float('inf')):
                    arrival[target] = candidate
                    previous[target] = node
                    heapq.heappush(queue, (candidate, target))
    return arrival, previous


def reachable(graph, starts):
    seen = set(starts)
    stack = list(starts)
    while stack:
        node = stack.pop()
        for edges in (graph.wire_out.get(node, ()), graph.arc_out.get(node, ())):
            for target, _ in edges:
                if target not in seen:
                    seen.add(target)
                    stack.append(target)
    return seen


def clock_names(netlist_path, sources):
    """Net names of the clock source pins, from nextpnr's routed JSON."""
    try:
        with open(netlist_path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f'cannot read {netlist_path}: {error}')
    modules = data.get('modules', {})
    if len(modules) != 1:
        raise CheckError(f'{netlist_path}: expected one module, found {len(modules)}')
    module = next(iter(modules.values()))
    names = defaultdict(list)
    for name, net in module.get('netnames', {}).items():
        for bit in net.get('bits', []):
            names[bit].append(name)
    result = {}
    for instance, pin in sources:
        cell = module.get('cells', {}).get(instance)
        bits = cell['connections'].get(pin, []) if cell else []
        candidates = names.get(bits[0], []) if bits else []
        if candidates:
            result[(instance, pin)] = min(candidates, key=lambda name: (name.startswith('$'), len(name), name))
    return result


def analyse(sdf):
    graph = TimingGraph(sdf)
    unchecked = []

    # launch points by clock source, edge and clock net driver
    starts = defaultdict(lambda: defaultdict(list))
    unmodelled_launches = []
    for instance, clock, edge, output, (low, _) in graph.launches:
        if sdf.celltype[instance] in UNMODELLED_TYPES:
            unmodelled_launches.append(graph.node((instance, output)))
            continue
        tree = graph.clock((instance, clock))
        if tree is None:
            raise CheckError(f'clock pin {instance}/{clock} is not driven in the SDF')
        source, branch, common, leaf = tree
        edge = edge or graph.clock_edge.get((instance, clock), 'posedge')
        origin = graph.node((instance, clock))
        time = common[0] + leaf[0] + low
        starts[(source, edge)][branch].append((graph.node((instance, output)), time, origin))

    # capture pins by clock source and edge, with the larger of the rise and fall holds
    holds = {}
    unmodelled_checks = set()
    for instance, data, clock, edge, (_, hold) in sdf.checks:
        if sdf.celltype[instance] in UNMODELLED_TYPES:
            unmodelled_checks.add((instance, data, clock))
            continue
        key = (instance, data, clock, edge)
        holds[key] = max(hold, holds.get(key, hold))
    captures = defaultdict(list)
    for (instance, data, clock, edge), hold in holds.items():
        tree = graph.clock((instance, clock))
        if tree is None:
            raise CheckError(f'clock pin {instance}/{clock} is not driven in the SDF')
        captures[(tree[0], edge)].append((graph.node((instance, data)), tree, hold, instance))

    domains = []
    violations = []
    no_launch = 0
    for key in sorted(set(starts) | set(captures), key=lambda item: (graph.name(item[0]), item[1])):
        # one search per clock net driver, so the shared clock path cancels out
        searches = [(branch, shortest_arrivals(graph, launches))
                    for branch, launches in starts.get(key, {}).items()]
        checked = 0
        worst = None
        failing = 0
        for node, tree, hold, instance in captures.get(key, []):
            _, branch, common, leaf = tree
            best = None
            for launch_branch, (arrival, previous) in searches:
                if node not in arrival:
                    continue
                shared = common[0] if launch_branch == branch else common[1]
                required = shared + leaf[1] + hold
                slack = arrival[node] - required
                if best is None or slack < best[0]:
                    best = (slack, node, required, arrival, previous)
            if best is None:
                no_launch += 1
                continue
            checked += 1
            if worst is None or best[0] < worst[0]:
                worst = best
            if best[0] < 0:
                failing += 1
                violations.append((best[0], key, node, best[3][node], best[2]))
        path = trace_path(graph, worst[4], worst[1], worst[3]) if worst else []
        domains.append({'source': key[0], 'edge': key[1], 'checked': checked,
                        'worst': worst[:3] if worst else None,
                        'violations': failing, 'path': path})

    # mixed edges within one source are not modelled
    edges_by_source = defaultdict(set)
    for source, edge in list(starts) + list(captures):
        edges_by_source[source].add(edge)
    for source, edges in edges_by_source.items():
        if len(edges) > 1:
            unchecked.append(('paths between rising and falling edges of ' + graph.name(source),
                              'half-cycle paths are not analysed'))

    # endpoints fed by I/O cell registers
    io_reach = reachable(graph, unmodelled_launches)
    io_endpoints = len({(instance, data) for instance, data, _, _ in holds
                        if graph.index.get((instance, data)) in io_reach})

    return {
        'graph': graph,
        'domains': domains,
        'violations': sorted(violations, key=lambda item: item[0]),
        'no_launch': no_launch,
        'unmodelled_checks': len(unmodelled_checks),
        'unmodelled_launches': len(unmodelled_launches),
        'io_endpoints': io_endpoints,
        'unchecked': unchecked,
    }


def trace_path(graph, previous, node, arrival):
    steps = []
    seen = set()
    while node not in seen:
        seen.add(node)
        steps.append((graph.name(node), arrival.get(node)))
        if node not in arrival:
            break
        node = previous[node]
    steps.reverse()
    return steps


def nanoseconds(value):
    return f'{value / 1000.0:.3f}'


def report(result, sdf, names):
    graph = result['graph']
    lines = ['# Hold check', '',
             f'SDF: `{sdf.path}`. Times in ns. Slack is the earliest data arrival minus the '
             'capture clock arrival and the hold time.', '',
             '| Clock | Edge | Endpoints checked | Worst slack | Violations | Worst endpoint |',
             '|---|---|---|---|---|---|']
    for domain in result['domains']:
        source = graph.pins[domain['source']]
        label = names.get(source, graph.name(domain['source']))
        worst = domain['worst']
        if worst:
            lines.append(f"| {label} | {domain['edge']} | {domain['checked']} | "
                         f"{nanoseconds(worst[0])} | {domain['violations']} | `{graph.name(worst[1])}` |")
        else:
            lines.append(f"| {label} | {domain['edge']} | 0 | none | 0 | none |")
    total = sum(domain['violations'] for domain in result['domains'])
    lines += ['', f'Violations: {total}.', '']

    lines += ['## Worst path per clock', '']
    for domain in result['domains']:
        if not domain['path']:
            continue
        source = graph.pins[domain['source']]
        lines.append(f"{names.get(source, graph.name(domain['source']))}, required "
                     f"{nanoseconds(domain['worst'][2])} ns:")
        lines.append('')
        lines.append('```')
        for pin, time in domain['path']:
            lines.append(f"{'clock' if time is None else nanoseconds(time):>8}  {pin}")
        lines.append('```')
        lines.append('')

    if result['violations']:
        lines += ['## Violations', '', '| Slack | Clock | Endpoint | Arrival | Required |',
                  '|---|---|---|---|---|']
        for slack, key, node, arrival, required in result['violations'][:50]:
            source = graph.pins[key[0]]
            lines.append(f'| {nanoseconds(slack)} | {names.get(source, graph.name(key[0]))} | '
                         f'`{graph.name(node)}` | {nanoseconds(arrival)} | {nanoseconds(required)} |')
        if len(result['violations']) > 50:
            lines.append(f"| | | {len(result['violations']) - 50} more | | |")
        lines.append('')

    lines += ['## Not checked', '', '| Item | Count | Reason |', '|---|---|---|',
              f"| checks on I/O cell registers ({', '.join(UNMODELLED_TYPES)}) | "
              f"{result['unmodelled_checks']} | nextpnr writes fixed placeholder figures for them |",
              f"| fabric endpoints fed by I/O cell register outputs | {result['io_endpoints']} | "
              'their launch timing is a placeholder, so these paths are left out |',
              f"| endpoints with no launch in their own clock | {result['no_launch']} | "
              'fed only by other clocks, pins or constants; crossings are the clock-crossing check\'s |']
    for item, reason in result['unchecked']:
        lines.append(f'| {item} | | {reason} |')
    for kind, count in sorted(sdf.ignored_checks.items()):
        lines.append(f'| {kind} checks | {count} | not a hold check |')
    lines.append('')
    io_cells = sorted(instance for instance, celltype in sdf.celltype.items()
                      if celltype in UNMODELLED_TYPES)
    if io_cells:
        lines += ['I/O cell registers left out, with their edge clock paths: ' +
                  ', '.join(f'`{name}`' for name in io_cells) + '.', '']
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdf', required=True)
    parser.add_argument('--netlist', help="nextpnr's routed JSON, for clock net names")
    parser.add_argument('--markdown', help='write the report here')
    args = parser.parse_args()

    try:
        sdf = Sdf(args.sdf)
        result = analyse(sdf)
        graph = result['graph']
        sources = [graph.pins[domain['source']] for domain in result['domains']]
        names = clock_names(args.netlist, sources) if args.netlist else {}
    except CheckError as error:
        print(f'hold: {error}', file=sys.stderr)
        return 2

    text = report(result, sdf, names)
    print(text)
    if args.markdown:
        with open(args.markdown, 'w') as handle:
            handle.write(text)

    if not any(domain['checked'] for domain in result['domains']):
        print('hold: no register-to-register path was checked', file=sys.stderr)
        return 2
    total = sum(domain['violations'] for domain in result['domains'])
    if total:
        print(f'hold: FAIL, {total} violation(s)', file=sys.stderr)
        return 1
    print('hold: PASS', file=sys.stderr)
    return 0


if __name__ == '__main__':
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print('hold: internal error', file=sys.stderr)
        status = 2
    sys.exit(status)
