#!/usr/bin/env python3
"""Writes a pod settings file from the register writes of a scenario's settings.txt."""

import argparse
import os
import sys

# Register layout from the Interface page, typed apart from reunion_pod's own map.
STEPS, TRIGGER_OUT, SETTLE, POST_COUNT, CONTROL = 0x0004, 0x0005, 0x0006, 0x0007, 0x0002
KINDS = ("b", "r", "aw", "w", "ar")
RESPONSES = ("okay", "exokay", "slverr", "decerr")
STEP_FLAGS = ("trig0", "trig1", "trig2", "proto")
TRIGGER_OUT_DEFAULT = 0x0307


def read_writes(path, last_cycle):
    registers = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 3 or fields[0].startswith("//"):
                continue
            cycle, address, value = (int(field, 16) for field in fields)
            if cycle <= last_cycle:
                registers[address] = value
    return registers


def bits(value, names):
    return [name for bit, name in enumerate(names) if value >> bit & 1]


def listed(values):
    return "[" + ", ".join(str(value) if isinstance(value, int) else f'"{value}"' for value in values) + "]"


def port_tables(port, word):
    lines = []

    # ranges 0 to 17
    for number in range(18):
        offset = 0x10 + 4 * number if number < 16 else 0xA0 + 4 * (number - 16)
        base_low, base_high, limit_low, limit_high = (word(offset + k) for k in range(4))
        if base_low or base_high or limit_low or limit_high:
            lines += [f"[port.p{port}.range.{number}]",
                      f"base = 0x{(base_high & 0xFF) << 32 | base_low:010x}",
                      f"limit = 0x{(limit_high & 0xFF) << 32 | limit_low:010x}", ""]

    # data masks
    for number in range(8):
        mask_low, mask_high, value_low, value_high = (word(0x50 + 4 * number + k) for k in range(4))
        if mask_low or mask_high or value_low or value_high:
            lines += [f"[port.p{port}.mask.{number}]",
                      f"mask = 0x{mask_high << 32 | mask_low:016x}",
                      f"value = 0x{value_high << 32 | value_low:016x}", ""]

    # conditions
    for number in range(8):
        control, ranges, identity, limits = (word(0x70 + 4 * number + k) for k in range(4))
        user = word(0xA8 + number)
        if not (control or ranges or identity or limits or user):
            continue
        lines.append(f"[port.p{port}.condition.{number}]")
        if not control & 1:
            lines.append("enable = false")
        anomaly = bool(control >> 1 & 1)
        if anomaly:
            lines.append('kind = "anomaly"')
        lines.append(f"directions = {listed(bits(control >> 2, ('write', 'read')))}")
        if not anomaly:
            if control >> 4 & 1:
                lines.append(f"mask = {control >> 5 & 7}")
            lines.append(f"responses = {listed(bits(control >> 8, RESPONSES))}")
            if ranges:
                lines.append(f"ranges = {listed([r for r in range(18) if ranges >> r & 1])}")
            if limits & 0xFFFF:
                lines.append(f"latency_min = {limits & 0xFFFF}")
            if limits >> 16 & 0x1FF:
                lines.append(f"reorder_min = {limits >> 16 & 0x1FF}")
        if identity:
            lines += [f"id_value = 0x{identity & 0xFF:02x}", f"id_mask = 0x{identity >> 8 & 0xFF:02x}"]
        if user:
            lines += [f"user_value = 0x{user & 0xFFFF:04x}", f"user_mask = 0x{user >> 16:04x}"]
        lines.append("")

    # trace filter and budget
    trace_filter, trace_id, trace_ranges, budget = (word(0x08 + k) for k in range(4))
    if trace_filter or trace_id or trace_ranges or budget:
        lines.append(f"[port.p{port}.trace]")
        lines.append(f"kinds = {listed(bits(trace_filter, KINDS))}")
        if trace_filter >> 8 & 0xFF:
            lines.append(f"conditions = {listed([c for c in range(8) if trace_filter >> (8 + c) & 1])}")
        if trace_id:
            lines += [f"id_value = 0x{trace_id & 0xFF:02x}", f"id_mask = 0x{trace_id >> 8 & 0xFF:02x}"]
        selected = [r for r in range(16) if trace_ranges >> r & 1] + [r for r in (16, 17)
                                                                     if trace_ranges >> (24 + r - 16) & 1]
        if selected:
            lines.append(f"ranges = {listed(selected)}")
        if trace_ranges >> 16 & 0xFF:
            lines.append(f"masks = {listed([m for m in range(8) if trace_ranges >> (16 + m) & 1])}")
        lines.append(f"rate = {budget & 0x3F}")
        # a resume level of 0 is taken as 32, which the file must spell out
        lines.append(f"resume = {(budget >> 8 & 0x7F) or 32}")
        lines.append("")

    shift = word(0x0C) & 7
    if shift:
        lines[0:0] = [f"[port.p{port}]", f"histogram_shift = {shift}", ""]
    return lines


def settings_file(registers, source, last_cycle):
    word = registers.get
    lines = [f"# settings up to cycle {last_cycle:x}, written by tests/host_e2e/settings_toml.py from {source}",
             "format = 1",
             f"post_count = {word(POST_COUNT, 0)}",
             f"settle = {word(SETTLE, 4096)}", ""]

    trigger_out = word(TRIGGER_OUT, TRIGGER_OUT_DEFAULT)
    lines += ["[trigger_out]", f"outputs = {listed(bits(trigger_out, range(3)))}",
              f"width = {trigger_out >> 8 & 0xFF or 1}", ""]

    for step in range(word(STEPS, 0) + 1):
        low, high, count, window = (word(0x10 + 4 * step + k, 0) for k in range(4))
        sources = [f"p{b // 8}.c{b % 8}" for b in range(32) if low >> b & 1] + bits(high, STEP_FLAGS)
        if not sources:
            continue
        lines += ["[[step]]", f"sources = {listed(sources)}", f"count = {count or 1}"]
        if window:
            lines.append(f"window = {window}")
        lines.append("")

    for port in range(4):
        lines += port_tables(port, lambda offset, port=port: registers.get(0x100 + 0x100 * port + offset, 0))
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings", help="settings.txt of a scenario folder")
    parser.add_argument("cycle", help="last settings cycle applied, hex")
    parser.add_argument("--out", required=True)
    parser.add_argument("--post-count", type=int, help="POST_COUNT in place of the scenario's")
    arguments = parser.parse_args()
    last_cycle = int(arguments.cycle, 16)
    registers = read_writes(arguments.settings, last_cycle)
    registers.pop(CONTROL, None)
    if arguments.post_count is not None:
        registers[POST_COUNT] = arguments.post_count
    source = os.path.relpath(arguments.settings, os.path.dirname(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__)))))
    with open(arguments.out, "w") as file:
        file.write(settings_file(registers, source, last_cycle))
    return 0


if __name__ == "__main__":
    sys.exit(main())
