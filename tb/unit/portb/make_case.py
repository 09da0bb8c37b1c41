#!/usr/bin/env python3
"""Writes the record FIFO entries of one port of a scenario and the reference model's
events, log entries and counters for that port.

The entries follow the rules of Driving a scenario: the port starts resynchronizing
after reset, and at every resume point the testbench waits for rx_resync, then sends
the balance entry and one count entry for every ID and direction, with the stream's
counts after the record before the resume point. A pair with a sync line gets its
count entry just before the record of that line's cycle instead, with the counts at
that point. Link losses become a flush request after the last good record, host
flushes a pulse, and settings wait for the port to go quiet. COND_USER writes become
a walk of the user tables, made once the port is quiet, or, for writes that a
holdoff line takes, started as the line's first event reaches the match stage.

stim.txt lines:
  c RANGES MASKS CONDS SETTLE   settings, applied once the port is quiet
  r CYCLE PAYLOAD               record
  k KIND INFO                   control entry
  s                             wait for rx_resync
  f                             flush request, wait for flush_done
  h                             host flush pulse, once the port is quiet
  u USER0 .. USER7              walk of the user tables, once the port is quiet
  uh USER0 .. USER7 FIRST LAST NEXT
                                walk whose hold-off starts at event FIRST and covers
                                events FIRST to LAST; NEXT is the next event the
                                model counts (events numbered as in expect.txt)
  w                             wait for the walk to end

expect.txt lines:
  e CYCLE KIND HITS ANOMALY ID DROPPED COMPLETION ELIGIBLE LATENCY ADDR TXN_ADDR
  l TYPE CYCLE
  n RECORDS OVERFLOWS UNTRACKED ANOMALIES HITS OUTSTANDING
"""

import argparse
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from podmodel import sequencer as seq                      # noqa: E402
from podmodel.frames import StreamCounts, balance_info, count_info, pack_payload  # noqa: E402
from podmodel.matchers import CONDITIONS, USER_BASE, PortMatch  # noqa: E402
from podmodel.pod import CONTROL_FLUSH_SHIFT, SETTLE_DEFAULT, Pod  # noqa: E402
from podmodel.registers import CONTROL, PORT_BASE, PORT_STRIDE, SETTLE  # noqa: E402
from podmodel.scenario import read_scenario                # noqa: E402
from podmodel.tracker import EV_NONE                        # noqa: E402

PORT_LOG_TYPES = (seq.LOG_RESUME, seq.LOG_HITS_ON, seq.LOG_OVERFLOW, seq.LOG_FLUSH)


def settings_line(match, settle):
    ranges = 0
    for index in range(len(match.bases)):
        ranges |= (match.bases[index] | match.limits[index] << 40) << (80 * index)
    masks = 0
    for index in range(8):
        masks |= (match.masks[index] | match.values[index] << 64) << (128 * index)
    conds = 0
    for index, cond in enumerate(match.conditions):
        bits = (cond.enable | cond.anomaly << 1 | cond.directions << 2 | cond.mask_enable << 4
                | cond.mask_index << 5 | cond.responses << 8 | cond.ranges << 12
                | cond.id_value << 30 | cond.id_mask << 38 | cond.latency_min << 46
                | cond.reorder_min << 62)
        conds |= bits << (71 * index)
    return f"c {ranges:0360x} {masks:0256x} {conds:0142x} {settle & 0xFFFFFFFF:08x}\n"


def count_line(counts, read, axi_id):
    return f"k 1 {count_info(read, axi_id, counts.outstanding[read][axi_id]):06x}\n"


def resume_lines(counts, later=()):
    lines = ["s\n", f"k 0 {balance_info(counts.balance):06x}\n"]
    for read in (0, 1):
        for axi_id in range(256):
            if (read, axi_id) not in later:
                lines.append(count_line(counts, read, axi_id))
    return lines


def user_line(user, window=None):
    words = " ".join(f"{word:08x}" for word in user)
    if window is None:
        return f"u {words}\n"
    return "uh {} {} {} {}\n".format(words, *window)


def holdoff_windows(pod, port):
    """Each holdoff line of the port as (settings cycle, first, last, next, first
    record, next record): the events it holds off, first to last, and the next event
    that the model counts, numbered as the events of expect.txt. An event that the
    model counts is any but the one that stands for a record with no handshake."""
    numbered = []
    for cycle in range(pod.scenario.first_cycle, pod.scenario.last_cycle + 1):
        position = 0
        for event in pod.ports[port].events.get(cycle, []):
            counted = not (event.kind == EV_NONE and not event.staged)
            numbered.append((cycle, position if counted else None))
            position += counted
    windows = []
    for (line_port, settings), (cycle, position, count) in sorted(pod.holdoffs.items()):
        if line_port != port:
            continue
        counted = [index for index, (record, place) in enumerate(numbered)
                   if place is not None and (record, place) >= (cycle, position)]
        if len(counted) < count:
            raise SystemExit(f"holdoff at {cycle:#x} covers {count} events, the port has "
                             f"{len(counted)} from there")
        first, last = counted[0], counted[count - 1]
        following = counted[count] if len(counted) > count else len(numbered)
        next_record = numbered[following][0] if following < len(numbered) else None
        # The bench holds back the record of the next event until the walk ends, so
        # the hold-off must end between two records.
        if next_record == numbered[last][0]:
            raise SystemExit(f"holdoff at {cycle:#x} ends inside the record of cycle "
                             f"{next_record:#x}")
        windows.append((settings, first, last, following, numbered[first][0], next_record))
    return windows


def build(folder, port):
    scenario = read_scenario(folder)
    pod = Pod(scenario)
    pod.run()
    run = pod.ports[port]
    windows = holdoff_windows(pod, port)
    held_writes = {window[0] for window in windows}
    starts = {window[4]: window for window in windows}
    waits = {window[5] for window in windows}
    resumes = {resync.resume: set(resync.syncs) for resync in run.resyncs}
    late_syncs = {}
    for resync in run.resyncs:
        for pair, cycle in resync.syncs.items():
            late_syncs.setdefault(cycle, []).append(pair)
    flushes = {resync.flush_cycle for resync in run.resyncs if resync.cause == "flush"}

    stim = []
    match = PortMatch()
    settle = SETTLE_DEFAULT
    counts = StreamCounts()
    writes = sorted(scenario.settings, key=lambda item: item[0])
    position = 0
    block = PORT_BASE + PORT_STRIDE * port
    user = [0] * CONDITIONS
    deferred = {}

    # COND_USER writes that a holdoff line takes, by settings cycle
    for cycle, address, data in writes:
        if cycle in held_writes and block + USER_BASE <= address < block + USER_BASE + CONDITIONS:
            deferred.setdefault(cycle, []).append((address - block - USER_BASE, data))

    open_window = False
    for cycle in range(scenario.first_cycle, scenario.last_cycle + 1):
        if cycle in waits:
            stim.append("w\n")
            open_window = False
        changed = False
        user_changed = False
        while position < len(writes) and writes[position][0] <= cycle:
            _, address, data = writes[position]
            position += 1
            if block + USER_BASE <= address < block + USER_BASE + CONDITIONS:
                if cycle not in held_writes:
                    user[address - block - USER_BASE] = data & 0xFFFFFFFF
                    user_changed = True
            elif block <= address < block + PORT_STRIDE:
                changed |= match.write(address - block, data)
            elif address == SETTLE:
                settle = data & 0xFFFFFFFF
                changed = True
            elif address == CONTROL and data >> (CONTROL_FLUSH_SHIFT + port) & 1:
                if changed:
                    stim.append(settings_line(match, settle))
                    changed = False
                if user_changed:
                    stim.append(user_line(user))
                    user_changed = False
                stim.append("h\n")
        if changed or cycle == scenario.first_cycle:
            stim.append(settings_line(match, settle))
        if cycle in flushes and stim[-1] != "h\n" and not stim[-1].startswith("c"):
            raise SystemExit(f"host flush at {cycle:#x} not found in the settings")
        if user_changed:
            # the bench would wait for the running walk, which waits for this record
            if open_window:
                raise SystemExit(f"COND_USER written at {cycle:#x} inside a holdoff")
            stim.append(user_line(user))
        if cycle in starts:
            settings, first, last, following, _, _ = starts[cycle]
            if any(write_cycle > settings and write_cycle <= cycle and write_cycle not in held_writes
                   and block + USER_BASE <= address < block + USER_BASE + CONDITIONS
                   for write_cycle, address, _ in writes):
                raise SystemExit(f"COND_USER written again before the holdoff of cycle {settings:#x}")
            for condition, data in deferred[settings]:
                user[condition] = data & 0xFFFFFFFF
            stim.append(user_line(user, (first, last, following)))
            open_window = True

        link = scenario.link_state(port, cycle)
        if link.reset_counts:
            counts.clear()
        if link.loss is not None:
            stim.append("f\n")
        if cycle in resumes:
            stim.extend(resume_lines(counts, resumes[cycle]))
        for read, axi_id in sorted(late_syncs.get(cycle, [])):
            stim.append(count_line(counts, read, axi_id))
        record = scenario.records[port].get(cycle)
        if not link.lost:
            stim.append(f"r {cycle:010x} {pack_payload(record):080x}\n")
        counts.add(record)

    expect = []
    for cycle in range(scenario.first_cycle, scenario.last_cycle + 1):
        for event in run.events.get(cycle, []):
            expect.append("e {:010x} {:x} {:02x} {:x} {:02x} {:x} {:x} {:x} {:04x} {:010x} {:010x}\n".format(
                event.cycle, EV_NONE if event.staged else event.kind, event.hits, event.anomaly, event.id & 0xFF,
                int(event.dropped), int(event.completion), int(event.eligible),
                min(event.latency, 0xFFFF), event.addr, event.txn_addr))
    # The bench sends the global count, while the model logs a port whose transmitter
    # adds an offset (counts.txt) in its own count.
    offset = scenario.count_offsets.get(port, 0)
    for entry in pod.ordered_log():
        if entry.port == port and entry.type in PORT_LOG_TYPES:
            expect.append(f"l {entry.type:x} {entry.cycle - offset:010x}\n")
    counters = pod.counters(port)
    expect.append("n {:08x} {:08x} {:08x} {:08x} {:08x} {:08x}\n".format(
        counters["RECORDS"], counters["OVERFLOWS"], counters["UNTRACKED"],
        counters["ANOMALIES"], counters["HITS"], counters["OUTSTANDING"]))
    return stim, expect


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="scenario folder")
    parser.add_argument("port", type=int)
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()

    stim, expect = build(args.folder, args.port)
    os.makedirs(args.out, exist_ok=True)
    command = " ".join(["make_case.py"] + sys.argv[1:])
    with open(os.path.join(args.out, "stim.txt"), "w") as handle:
        handle.write(f"// {command}\n")
        handle.writelines(stim)
    with open(os.path.join(args.out, "expect.txt"), "w") as handle:
        handle.write(f"// {command}\n")
        handle.writelines(expect)


if __name__ == "__main__":
    main()
