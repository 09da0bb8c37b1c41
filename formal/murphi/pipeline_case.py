#!/usr/bin/env python3
"""Turn a rumur counterexample of pipeline.m into a test case of core cycles."""

import argparse
import re
import sys

START = re.compile(r'^Startstate "([^"]+)" fired\.$')
RULE = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
PARAM = re.compile(r'(\w+): (\S+?)(?:,|$)')

STARTS = {
    'both': 'start synchronized',
    'writes': 'start power-on',
    'reads': 'start power-on',
    'read overflow': 'start power-on',
}


def parse_trace(text, check):
    """Steps (rule, params, state after) of the first trace whose error names check."""
    for block in text.split('The following is the error trace for the error:')[1:]:
        lines = [line.rstrip() for line in block.splitlines()]
        message = next(line.strip() for line in lines if line.strip())
        if check not in message:
            continue
        steps = []
        for line in lines:
            if START.match(line):
                steps.append(('start', {'name': START.match(line).group(1)}, {}))
            elif RULE.match(line):
                name, rest = RULE.match(line).groups()
                steps.append((name, dict(PARAM.findall(rest)), {}))
            elif line.startswith('End of the error trace'):
                break
            elif steps and ':' in line and not line.startswith('-'):
                key, value = line.split(':', 1)
                steps[-1][2][key] = value
        return message, steps
    return None, []


def number(value):
    return int(value.replace('ID_', ''))


class Case:
    def __init__(self):
        self.names = {}
        self.count = {0: 0, 1: 0}
        self.beats = {}
        self.leading = []
        self.pending = []

    def new_name(self, direction, axi_id, parity):
        name = f'{"WR"[direction]}{self.count[direction]}'
        self.count[direction] += 1
        self.names[(direction, axi_id, parity)] = name
        self.beats[name] = 0
        return name

    def name(self, direction, axi_id, parity):
        key = (direction, axi_id, parity)
        if key not in self.names:
            raise ValueError(f'no transaction for direction {direction}, ID {axi_id}, '
                             f'parity {parity}')
        return self.names[key]

    def line(self, rule, params, before, after):
        if rule == 'start':
            if params['name'] not in STARTS:
                raise ValueError(f'unknown start state "{params["name"]}"')
            return [STARTS[params['name']]]
        if rule == 'idle':
            return ['idle']
        if rule == 'link loss':
            return ['loss']
        if rule == 'flush walk':
            return []
        if rule == 'SYNC balance':
            return [f'balance {int(after["disc"]) - int(after["defi"])}']
        if rule == 'SYNC count':
            direction, axi_id = int(params['d']), number(params['i'])
            outstanding = before[f'ref[{direction}][ID_{axi_id}].n']
            return [f'count dir={("write", "read")[direction]} id={axi_id} n={outstanding}']
        if rule in ('AW', 'AR'):
            direction = int(rule == 'AR')
            axi_id, beats = number(params['i']), int(params['l']) + 1
            parity = int(before[f'ref[{direction}][ID_{axi_id}].npar'])
            name = self.new_name(direction, axi_id, parity)
            lines = [f'{rule.lower()} {name} id={axi_id} len={beats}']
            # W beats sent ahead of an AW belong to it, oldest first
            if direction == 0:
                while self.leading and self.beats[name] < beats:
                    index = self.leading.pop(0)
                    self.pending[index] = f'w {name} beat={self.beats[name]}'
                    self.beats[name] += 1
            return lines
        if rule == 'W':
            if int(before['wqn']) == 0:
                return [None]
            axi_id = number(before['wq[0].id'])
            name = self.name(0, axi_id, int(before['wq[0].par']))
            beat = self.beats[name]
            self.beats[name] += 1
            return [f'w {name} beat={beat}']
        if rule == 'B':
            axi_id = number(params['i'])
            name = self.name(0, axi_id, int(before[f'ref[0][ID_{axi_id}].q[0].par']))
            return [f'b {name} id={axi_id}']
        if rule == 'R':
            axi_id = number(params['i'])
            head = f'ref[1][ID_{axi_id}].q[0]'
            name = self.name(1, axi_id, int(before[f'{head}.par']))
            beat = int(before[f'{head}.sent'])
            last = int(beat == int(before[f'{head}.len']))
            return [f'r {name} id={axi_id} beat={beat} last={last}']
        raise ValueError(f'rule "{rule}" has no test case line')

    def write(self, steps):
        before = {}
        for rule, params, after in steps:
            for text in self.line(rule, params, before, after):
                if text is None:
                    self.leading.append(len(self.pending))
                self.pending.append(text)
            before = after
        if self.leading:
            raise ValueError('W beat ahead of any AW that takes it')
        return self.pending


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log', help='verifier output with full counterexample traces')
    parser.add_argument('check', help='text of the failed check to pick the trace by')
    parser.add_argument('variant', help='switch turned off, for the header')
    parser.add_argument('output')
    args = parser.parse_args()

    with open(args.log) as handle:
        message, steps = parse_trace(handle.read(), args.check)
    if message is None:
        sys.exit(f'{args.log}: no counterexample fails "{args.check}"')
    if not steps or steps[0][0] != 'start':
        sys.exit(f'{args.log}: counterexample has no start state')

    try:
        lines = Case().write(steps)
    except (KeyError, ValueError) as error:
        sys.exit(f'{args.log}: {error}')
    lines = [f'// make -C formal/murphi cases: pipeline.m with {args.variant}'] + lines
    lines.append(f'// the last cycle fails "{args.check}"')

    with open(args.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
