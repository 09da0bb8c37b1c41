"""Scenario folders: settings, per-port records, link events and expected results."""

import json
import os
from dataclasses import dataclass, field

from . import sequencer as seq
from .frames import Record, pack_payload, unpack_payload

PORTS = 4
SETTINGS_FILE = "settings.txt"
EVENTS_FILE = "events.txt"
EXPECTED_TEXT = "expected.txt"
EXPECTED_JSON = "expected.json"
HISTORY_FILE = "history.txt"
RINGS_FILE = "rings.txt"
COUNTS_FILE = "counts.txt"
EVENT_KEYWORDS = ("pull", "reset", "biterror", "resume", "hitson", "sync", "trigger", "capture",
                  "holdoff")
HOLDOFF_WALK = 136         # events a walk that finds the fill engine idle can hold off
HOLDOFF_LIMIT = 544        # with restarts and the walks of the other ports ahead of it


def port_file(port):
    return f"port{port}.txt"


class ScenarioError(ValueError):
    pass


@dataclass
class LinkState:
    lost: bool = False
    loss: tuple = None          # (reason, last good cycle, earliest resume cycle)
    reset_counts: bool = False


@dataclass
class Scenario:
    name: str = ""
    first_cycle: int = 0
    last_cycle: int = -1
    records: list = field(default_factory=lambda: [{} for _ in range(PORTS)])
    settings: list = field(default_factory=list)      # (cycle, address, data)
    pulls: list = field(default_factory=list)         # (port, first, last)
    resets: list = field(default_factory=list)        # (port, first, last)
    bit_errors: list = field(default_factory=list)    # (port, cycle, word, bit)
    resume: dict = field(default_factory=dict)        # port -> [cycle]
    hits_on: dict = field(default_factory=dict)       # port -> [cycle]
    syncs: dict = field(default_factory=dict)         # port -> {(read, id): cycle}
    triggers: list = field(default_factory=list)      # (input, cycle)
    capture_end: int = None
    holdoffs: list = field(default_factory=list)      # (port, cycle, event, count)
    count_offsets: dict = field(default_factory=dict)  # port -> count sent minus global count

    # link events, cycle by cycle

    def link_state(self, port, cycle):
        state = LinkState()
        for kind, table in (("pull", self.pulls), ("reset", self.resets)):
            for number, first, last in table:
                if number != port:
                    continue
                if first <= cycle <= last:
                    state.lost = True
                if cycle == first:
                    state.loss = (seq.REASON_CLOCK, first - 1, last + 1)
                if kind == "reset" and cycle == last + 1:
                    state.reset_counts = True
        for number, at, word, bit in self.bit_errors:
            if number == port and at == cycle:
                state.lost = True
                reason = seq.REASON_FRAMING if word == 0 and bit >= 24 else seq.REASON_CRC
                state.loss = (reason, cycle - 1, cycle + 1)
        return state

    def trigger_sources(self):
        sources = {}
        for index, cycle in self.triggers:
            sources[cycle] = sources.get(cycle, 0) | 1 << (seq.TRIGGER_SOURCE + index)
        return sources

    def validate(self):
        if self.last_cycle < self.first_cycle:
            raise ScenarioError("scenario has no cycles")
        spans = {}
        for port, first, last in self.pulls + self.resets:
            if not self.first_cycle < first <= last < self.last_cycle:
                raise ScenarioError(f"link event {first:#x}..{last:#x} on port {port} "
                                    "must lie inside the scenario")
            spans.setdefault(port, []).append((first, last))
        for port, cycle, word, bit in self.bit_errors:
            if not 0 <= word < 12 or not 0 <= bit < 32:
                raise ScenarioError(f"bit error at word {word}, bit {bit}")
            spans.setdefault(port, []).append((cycle, cycle))
        for port, ranges in spans.items():
            ranges.sort()
            for (_, end), (start, _) in zip(ranges, ranges[1:]):
                if start <= end + 1:
                    raise ScenarioError(f"link events on port {port} overlap or touch")
        for index, _ in self.triggers:
            if not 0 <= index < 3:
                raise ScenarioError(f"trigger input {index}")
        for port, cycle, _, count in self.holdoffs:
            if count > HOLDOFF_LIMIT:
                raise ScenarioError(f"holdoff of port {port} at {cycle:#x} covers {count} "
                                    f"events, more than {HOLDOFF_LIMIT}")


# reading

def _data_lines(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            yield number, text.split()


def _hex(path, number, token):
    try:
        return int(token, 16)
    except ValueError:
        raise ScenarioError(f"{path}:{number}: {token!r} is not a hex number") from None


def read_scenario(folder):
    scenario = Scenario(name=os.path.basename(os.path.normpath(folder)))
    cycles = None
    for port in range(PORTS):
        path = os.path.join(folder, port_file(port))
        if not os.path.exists(path):
            raise ScenarioError(f"missing {path}")
        table = scenario.records[port]
        expected = None
        for number, tokens in _data_lines(path):
            if len(tokens) != 2:
                raise ScenarioError(f"{path}:{number}: expected a cycle and a payload")
            cycle = _hex(path, number, tokens[0])
            if expected is not None and cycle != expected:
                raise ScenarioError(f"{path}:{number}: cycle {cycle:#x}, expected {expected:#x}")
            table[cycle] = unpack_payload(_hex(path, number, tokens[1]))
            expected = cycle + 1
        span = (min(table), max(table)) if table else None
        if cycles is None:
            cycles = span
        elif span != cycles:
            raise ScenarioError(f"{path}: cycles differ from port 0")
    if cycles is None:
        raise ScenarioError(f"{folder}: no records")
    scenario.first_cycle, scenario.last_cycle = cycles

    path = os.path.join(folder, SETTINGS_FILE)
    if not os.path.exists(path):
        raise ScenarioError(f"missing {path}")
    for number, tokens in _data_lines(path):
        if len(tokens) != 3:
            raise ScenarioError(f"{path}:{number}: expected cycle, address and data")
        cycle, address, data = (_hex(path, number, token) for token in tokens)
        scenario.settings.append((cycle, address, data))

    path = os.path.join(folder, EVENTS_FILE)
    if not os.path.exists(path):
        raise ScenarioError(f"missing {path}")
    for number, tokens in _data_lines(path):
        if len(tokens) != 5 or tokens[0] not in EVENT_KEYWORDS:
            raise ScenarioError(f"{path}:{number}: expected a keyword and four numbers")
        keyword = tokens[0]
        a, b, c, d = (_hex(path, number, token) for token in tokens[1:])
        if keyword == "trigger":
            scenario.triggers.append((a, b))
            continue
        if keyword == "capture":
            scenario.capture_end = b
            continue
        if not 0 <= a < PORTS:
            raise ScenarioError(f"{path}:{number}: port {a}")
        if keyword == "pull":
            scenario.pulls.append((a, b, c))
        elif keyword == "reset":
            scenario.resets.append((a, b, c))
        elif keyword == "biterror":
            scenario.bit_errors.append((a, b, c, d))
        elif keyword == "resume":
            scenario.resume.setdefault(a, []).append(b)
        elif keyword == "hitson":
            scenario.hits_on.setdefault(a, []).append(b)
        elif keyword == "holdoff":
            scenario.holdoffs.append((a, b, c, d))
        elif keyword == "sync":
            if b >= 512:
                raise ScenarioError(f"{path}:{number}: pair {b}")
            scenario.syncs.setdefault(a, {})[(b >> 8, b & 0xFF)] = c

    # Optional: ports whose transmitters send the prototype's count plus an offset,
    # one "port offset" line each, in decimal.
    path = os.path.join(folder, COUNTS_FILE)
    if os.path.exists(path):
        for number, tokens in _data_lines(path):
            try:
                port, offset = (int(token, 10) for token in tokens)
            except ValueError:
                raise ScenarioError(f"{path}:{number}: expected a port and a decimal offset") from None
            if not 0 <= port < PORTS or port in scenario.count_offsets:
                raise ScenarioError(f"{path}:{number}: port {port}")
            scenario.count_offsets[port] = offset
    scenario.validate()
    return scenario


# writing

def write_scenario(folder, scenario, header):
    """header is the comment line naming the generator and its command."""
    os.makedirs(folder, exist_ok=True)
    comment = f"// {header}\n"
    for port in range(PORTS):
        lines = [comment]
        for cycle in range(scenario.first_cycle, scenario.last_cycle + 1):
            record = scenario.records[port].get(cycle, Record())
            lines.append(f"{cycle:010x} {pack_payload(record):080x}\n")
        _write(os.path.join(folder, port_file(port)), lines)

    lines = [comment]
    for cycle, address, data in scenario.settings:
        lines.append(f"{cycle:010x} {address:04x} {data:08x}\n")
    _write(os.path.join(folder, SETTINGS_FILE), lines)

    lines = [comment]
    for port, first, last in scenario.pulls:
        lines.append(f"pull {port:x} {first:010x} {last:010x} 0\n")
    for port, first, last in scenario.resets:
        lines.append(f"reset {port:x} {first:010x} {last:010x} 0\n")
    for port, cycle, word, bit in scenario.bit_errors:
        lines.append(f"biterror {port:x} {cycle:010x} {word:x} {bit:x}\n")
    for port in sorted(scenario.resume):
        for cycle in scenario.resume[port]:
            lines.append(f"resume {port:x} {cycle:010x} 0 0\n")
    for port in sorted(scenario.hits_on):
        for cycle in scenario.hits_on[port]:
            lines.append(f"hitson {port:x} {cycle:010x} 0 0\n")
    for port in sorted(scenario.syncs):
        for (read, axi_id), cycle in sorted(scenario.syncs[port].items()):
            lines.append(f"sync {port:x} {read << 8 | axi_id:03x} {cycle:010x} 0\n")
    for index, cycle in scenario.triggers:
        lines.append(f"trigger {index:x} {cycle:010x} 0 0\n")
    if scenario.capture_end is not None:
        lines.append(f"capture 0 {scenario.capture_end:010x} 0 0\n")
    for port, cycle, position, count in scenario.holdoffs:
        lines.append(f"holdoff {port:x} {cycle:010x} {position:x} {count:x}\n")
    _write(os.path.join(folder, EVENTS_FILE), lines)

    if scenario.count_offsets:
        lines = [comment] + [f"{port} {offset}\n" for port, offset in sorted(scenario.count_offsets.items())]
        _write(os.path.join(folder, COUNTS_FILE), lines)


def _write(path, lines):
    with open(path, "w") as handle:
        handle.writelines(lines)


# expected results

def expected_text(results, header):
    lines = [f"// {header}\n"]
    for hit in results["hits"]:
        lines.append("hit {cycle:010x} {port:x} {condition:x} {read:x} {id:02x} {addr:010x} "
                     "{latency:04x}\n".format(**hit))
    for item in results["breakpoints"]:
        lines.append("break {cycle:010x} {source:02x} {port:x} {condition:x} {read:x} {id:02x} "
                     "{addr:010x} {latency:04x}\n".format(**item))
    for index, item in enumerate(results["log"]):
        lines.append(f"log {index:04x} {item['entry']}\n")
    for port, table in enumerate(results["counters"]):
        for name, value in table.items():
            exact = int(name not in results["inexact"][port])
            lines.append(f"count {port:x} {name} {value:08x} {exact}\n")
    for name, value in results["globals"].items():
        lines.append(f"global {name} {value:010x}\n")
    for item in results["latency"]:
        lines.append("latency {port:x} {read:x} {count:08x} {minimum:04x} {maximum:04x} "
                     "{total:010x}\n".format(**item))
        for index, count in item["bins"].items():
            lines.append(f"bin {item['port']:x} {item['read']:x} {int(index):03x} {count:08x}\n")
    for port, count in enumerate(results["trace_dropped"]):
        lines.append(f"tracedrop {port:x} {count:08x}\n")
    if results["capture_end"] is not None:
        lines.append(f"capture {results['capture_end']:010x}\n")
    for index, record in enumerate(results["trace"]):
        lines.append(f"trace {index:06x} {record}\n")
    return "".join(lines)


def history_text(results, header):
    lines = [f"// {header}\n"]
    for port, entries in enumerate(results["history"]):
        for index, entry in enumerate(entries):
            lines.append(f"{port:x} {index:03x} {entry}\n")
    return "".join(lines)


def rings_text(results, header):
    """The rings that trace restarts ended, each after the released cycle at its
    restart."""
    lines = [f"// {header}\n"]
    for number, ring in enumerate(results["rings"]):
        lines.append(f"restart {number:x} {ring['released']:010x} {len(ring['trace']):06x}\n")
        for index, record in enumerate(ring["trace"]):
            lines.append(f"ring {number:x} {index:06x} {record}\n")
    return "".join(lines)


def write_expected(folder, results, header, command):
    _write(os.path.join(folder, EXPECTED_TEXT), [expected_text(results, header)])
    _write(os.path.join(folder, HISTORY_FILE), [history_text(results, header)])
    if results.get("rings"):
        _write(os.path.join(folder, RINGS_FILE), [rings_text(results, header)])
    document = {"generator": command}
    document.update({key: value for key, value in results.items() if key != "history"})
    with open(os.path.join(folder, EXPECTED_JSON), "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")


def read_expected(folder):
    with open(os.path.join(folder, EXPECTED_JSON)) as handle:
        return json.load(handle)
