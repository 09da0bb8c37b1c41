#!/usr/bin/env python3
"""Writes the wrong expectations of tests/cases/tb_negative for the readout tests: a
copy of a scenario's expected.txt or history.txt with one value changed, and prints
the line on which each twin run must fail."""

import argparse
import os
import sys

from run_model import REPO

TRAFFIC = os.path.join(REPO, "tests", "cases", "traffic")
NEGATIVE = os.path.join(REPO, "tests", "cases", "tb_negative")
CYCLE_MASK = (1 << 40) - 1


def history_entry(port, index, change):
    def edit(line):
        fields = line.split()
        if fields[:2] != [f"{port:x}", f"{index:03x}"]:
            return line, None
        old = int(fields[2], 16)
        new = change(old)
        return f"{fields[0]} {fields[1]} {new:036x}\n", f"differs  port {port} history entry {index:03x}"
    return edit


def capture_line(change):
    def edit(line):
        if not line.startswith("capture "):
            return line, None
        old = int(line.split()[1], 16)
        new = change(old)
        return f"capture {new:010x}\n", f"FAIL: CAPTURE_END {old:010x}, expected {new:010x}"
    return edit


def histogram_bin(port, read, index, change):
    def edit(line):
        fields = line.split()
        if fields[:4] != ["bin", f"{port:x}", f"{read:x}", f"{index:03x}"]:
            return line, None
        old = int(fields[4], 16)
        new = change(old)
        name = "read" if read else "write"
        return (f"bin {port:x} {read:x} {index:03x} {new:08x}\n",
                f"differs  port {port} {name} histogram bin {index:03x}: expected {new}, read {old}")
    return edit


def trace_record(index, change):
    def edit(line):
        fields = line.split()
        if fields[:2] != ["trace", f"{index:06x}"]:
            return line, None
        new = change(int(fields[2], 16))
        return f"trace {index:06x} {new:032x}\n", f"differs  trace record {index:06x}"
    return edit


class TraceSwap:
    """Trace records `index` and `index + 1` exchanged."""

    def __init__(self, index):
        self.index = index
        self.records = {}

    def prepare(self, lines):
        for line in lines:
            fields = line.split()
            if fields[:1] == ["trace"] and int(fields[1], 16) in (self.index, self.index + 1):
                self.records[int(fields[1], 16)] = fields[2]
        if len(self.records) != 2:
            raise ValueError(f"trace records {self.index:06x} and the next are not both there")

    def __call__(self, line):
        fields = line.split()
        if fields[:1] != ["trace"] or int(fields[1], 16) not in self.records:
            return line, None
        index = int(fields[1], 16)
        other = self.records[self.index + 1 if index == self.index else self.index]
        fail = f"differs  trace record {self.index:06x}" if index == self.index else None
        return f"trace {index:06x} {other}\n", fail


def breakpoint_entry(index, delta):
    """The log entry at `index`, a breakpoint, moved by `delta` cycles."""
    def edit(line):
        fields = line.split()
        if fields[:2] != ["log", f"{index:04x}"]:
            return line, None
        old = int(fields[2], 16)
        if old & 0xF != 1:
            raise ValueError(f"log entry {index:04x} is not a breakpoint")
        new = (old & ~(CYCLE_MASK << 18)) | ((old >> 18 & CYCLE_MASK) + delta & CYCLE_MASK) << 18
        port, condition, axi_id = new >> 4 & 3, new >> 6 & 7, new >> 10 & 0xFF
        direction = "read" if new >> 9 & 1 else "write"
        return (f"log {index:04x} {new:032x}\n",
                f"missing  type 1 port {port} condition {condition} {direction} id {axi_id:02x} "
                f"cycle {new >> 18 & CYCLE_MASK:010x}")
    return edit


def gap_count(delta):
    return lambda record: record + (delta << 53)


def gap_first_cycle(delta):
    return lambda record: record + (delta << 85)


def entry_cycle(delta):
    return lambda entry: (entry & ~(CYCLE_MASK << 4)) | ((entry >> 4 & CYCLE_MASK) + delta & CYCLE_MASK) << 4


# twin: (scenario, file, edit, what the copy changes)
TWINS = {
    "reorder": ("reorder", "history.txt", history_entry(0, 0x008, lambda e: e ^ 1 << 140),
                "bit 140 of port 0's ninth history entry set"),
    "history_ring": ("history_ring", "history.txt", history_entry(3, 0x7FF, lambda e: e ^ 1 << 3),
                     "port 3's newest history entry without its end-of-cycle flag"),
    "history_lag": ("history_ring", "history.txt", history_entry(2, 0x7FF, entry_cycle(1)),
                    "port 2's newest history entry one cycle later"),
    "history_post_max": ("history_post_max", "expected.txt", capture_line(lambda c: c + 1),
                         "the capture end one cycle later than the prototype stopped"),
    "stop_1mhz": ("stop_1mhz", "expected.txt", capture_line(lambda c: c + 8),
                  "the capture end at c + POST_COUNT, as if the prototype had not stopped"),
    "latency_mix": ("latency_mix", "expected.txt", histogram_bin(2, 0, 0x1FF, lambda n: n + 1),
                    "one more write completion in port 2's saturated histogram bin"),
    "trace_mix": ("trace_mix", "expected.txt", trace_record(0x008, gap_count(1)),
                  "one more dropped record in port 1's first gap record"),
    "trace_skew": ("trace_skew", "expected.txt", trace_record(0x062, gap_first_cycle(-1)),
                   "port 2's first gap record starting one cycle earlier"),
    "trace_overload": ("trace_overload", "expected.txt", trace_record(0x066, gap_count(-1)),
                       "one dropped record fewer in port 1's first gap record"),
    "acceptance": ("acceptance", "expected.txt", breakpoint_entry(0x11, 1),
                   "the breakpoint on port 0's reused read ID one cycle later"),
    "acceptance_trace": ("acceptance", "expected.txt", trace_record(0x25C, lambda r: r - (1 << 53)),
                         "port 1's loss record naming the cycle before its last good cycle"),
    "pull_capture": ("pull_capture", "expected.txt", trace_record(0x223, lambda r: r ^ 0x9 << 93),
                     "port 1's loss record giving a CRC error instead of a stopped clock"),
    "loss_budget": ("loss_budget", "expected.txt", TraceSwap(0x20F),
                    "port 1's loss record after the record that follows it"),
    "loss_two_ports": ("loss_two_ports", "expected.txt", TraceSwap(0x20A),
                       "the loss records of ports 1 and 2 in each other's place"),
    "loss_twice": ("loss_twice", "expected.txt", TraceSwap(0x297),
                   "port 1's second loss record after the record that follows it"),
    "loss_drained_end_early": ("loss_drained_end", "expected.txt", capture_line(lambda c: c - 1),
                               "the capture end one cycle before the breakpoint"),
    "loss_drained_end": ("loss_drained_end", "expected.txt", capture_line(lambda c: c + 1),
                         "the capture end one cycle after the breakpoint, in the drained record"),
    "loss_order": ("loss_order", "expected.txt", TraceSwap(0x1A4),
                   "port 0's second loss record after port 1's record of the same cycle"),
    "loss_order_b": ("loss_order_b", "expected.txt", TraceSwap(0x168),
                     "port 0's second loss record after port 3's record of the same cycle"),
}


def write_twin(name):
    scenario, file_name, edit, what = TWINS[name]
    source = os.path.join(TRAFFIC, scenario, file_name)
    target = os.path.join(NEGATIVE, f"{name}_{file_name}")
    with open(source) as handle:
        lines = handle.readlines()
    out = [f"// generated by model/wrong_expectations.py {name}: copy of "
           f"tests/cases/traffic/{scenario}/{file_name} with {what}\n"]
    found = []
    if hasattr(edit, "prepare"):
        edit.prepare(lines[1:])
    for line in lines[1:]:
        changed, fail = edit(line)
        if fail:
            found.append(fail)
        out.append(changed)
    if len(found) != 1:
        raise ValueError(f"{name}: the edit matched {len(found)} lines of {source}")
    with open(target, "w") as handle:
        handle.writelines(out)
    return target, found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="twins to write, all by default")
    args = parser.parse_args()
    names = args.names or list(TWINS)
    unknown = [name for name in names if name not in TWINS]
    if unknown:
        parser.error("unknown twin " + ", ".join(unknown))
    for name in names:
        try:
            target, fail = write_twin(name)
        except (OSError, ValueError) as error:
            print(error, file=sys.stderr)
            return 1
        print(f"{os.path.relpath(target, REPO)}: fails on '{fail}'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
