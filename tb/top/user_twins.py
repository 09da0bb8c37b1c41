#!/usr/bin/env python3
"""Writes the wrong expectations of the range and user tests: the reference model's
results for a copy of a scenario with one setting or event changed. Prints the hit
line on which each twin run must fail. Twins of tests whose holdoff lines are measured
in the run take the testbench's events file (--events) and write to --out."""

import argparse
import os
import shutil
import sys
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "model"))

from run_model import run  # noqa: E402

TRAFFIC = os.path.join(REPO, "tests", "cases", "traffic")
NEGATIVE = os.path.join(REPO, "tests", "cases", "tb_negative")


def setting(cycle, address, data):
    """Replaces the data of one settings line, or drops the line when data is None."""
    key = f"{cycle:010x} {address:04x} "

    def edit(name, lines):
        if name != "settings.txt":
            return lines
        found = [line for line in lines if line.startswith(key)]
        if len(found) != 1:
            raise SystemExit(f"user_twins: settings line {key.strip()} found {len(found)} times")
        if data is None:
            return [line for line in lines if not line.startswith(key)]
        return [f"{key}{data:08x}\n" if line.startswith(key) else line for line in lines]
    return edit


def no_holdoff(name, lines):
    if name != "events.txt":
        return lines
    kept = [line for line in lines if not line.startswith("holdoff ")]
    if len(kept) == len(lines):
        raise SystemExit("user_twins: no holdoff line to drop")
    return kept


OWN_WALK = "// own walk: "


def own_walk(port):
    """Gives port `port`'s holdoff line the events that its own walk alone would cover,
    which the testbench writes as a comment beside each measured line."""
    def edit(name, lines):
        if name != "events.txt":
            return lines
        found = [line for line in lines if line.startswith(f"holdoff {port:x} ")]
        own = [line for line in lines if line.startswith(f"{OWN_WALK}holdoff {port:x} ")]
        if len(found) != 1 or len(own) != 1:
            raise SystemExit(f"user_twins: holdoff line of port {port} found {len(found)} times, "
                             f"its own walk {len(own)} times")
        changed = own[0][len(OWN_WALK):]
        return [changed if line is found[0] else line for line in lines]
    return edit


TWINS = {
    "range16_17_wrong": ("range16_17", setting(0x1000, 0x01A0, 0x400020F8),
                         "range 16 based 8 bytes lower, so the beat below it hits"),
    "user_match_wrong": ("user_match", setting(0x1000, 0x01A9, 0xF00F0A35),
                         "condition 1's user mask ignoring nibble 2 as well"),
    "user_wrong_last_wrong": ("user_wrong_last", setting(0x1000, 0x01A8, 0x00000A35),
                              "condition 0's user mask zero, as if a wrong last flag skipped the user test"),
    "user_w_replay_write_wrong": ("user_w_replay", no_holdoff,
                                  "the holdoff line left out, as if no replayed beat were held off"),
    "user_writes_back_to_back_wrong": ("user_writes_back_to_back", setting(0x1078, 0x03AF, None),
                                       "the last of the eight COND_USER writes left out"),
    "user_random_wrong": ("user_random", setting(0x1000, 0x01A8, 0x00005C01),
                          "port 0 condition 0's user mask zero"),
    "user_two_ports_wrong": ("user_two_ports", own_walk(1),
                             "port 1's hold-off ending with a walk of its own, as if it did not "
                             "wait for port 2's"),
    "user_walk_tie_wrong": ("user_match", setting(0x1000, 0x02A8, 0xFFFF7777),
                            "port 1's condition 0 left on the stale value, as if the write in the "
                            "last cycle of its walk had not restarted the walk"),
    "user_first_write_wrong": ("user_match", setting(0x1000, 0x01A8, 0x00000000),
                               "port 0's condition 0 passing every user field, as if the reset fill "
                               "had cleared the first write after the core reset"),
}

# twins whose test takes its holdoff lines from PORT_STATUS bit 6
MEASURED = {"user_w_replay_write_wrong", "user_two_ports_wrong"}


def hits(path):
    found = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "hit":
                found.append(tuple(int(field, 16) for field in fields[1:8]))
    return found


def describe(hit):
    cycle, port, condition, read, axi_id, addr, latency = hit
    return (f"hit port {port} condition {condition} {'read' if read else 'write'} id {axi_id:02x} "
            f"cycle {cycle:010x} addr {addr:010x} latency {latency}")


def first_difference(right, wrong):
    """The line the testbench prints first: a hit the twin expects and the pod will not
    give, else one the pod gives that the twin does not expect."""
    left = list(right)
    for hit in wrong:
        if hit in left:
            left.remove(hit)
        else:
            return "missing  " + describe(hit)
    if left:
        return "extra    " + describe(left[0])
    return None


def copy_scenario(scenario, edit, events=None):
    """A scratch copy of a scenario's input files, edited, with the events file
    taken from `events` when given."""
    source = os.path.join(TRAFFIC, scenario)
    scratch = tempfile.mkdtemp(prefix="user-twin-")
    folder = os.path.join(scratch, scenario)
    os.makedirs(folder)
    for file_name in sorted(os.listdir(source)):
        if not file_name.endswith(".txt") or file_name.startswith("expected"):
            continue
        path = events if events is not None and file_name == "events.txt" else os.path.join(source, file_name)
        with open(path) as handle:
            lines = handle.readlines()
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.writelines(edit(file_name, lines))
    return scratch, folder


def unchanged(name, lines):
    return lines


def write_twin(name, events=None, out=None):
    scenario, edit, what = TWINS[name]
    if name in MEASURED and events is None:
        raise SystemExit(f"user_twins: {name} takes the events that its test measured (--events)")
    scratch, folder = copy_scenario(scenario, edit, events)
    run(folder)
    wrong_path = os.path.join(folder, "expected.txt")
    with open(wrong_path) as handle:
        body = [line for line in handle if not line.startswith("//")]
    if events is None:
        right = hits(os.path.join(TRAFFIC, scenario, "expected.txt"))
    else:
        right_scratch, right_folder = copy_scenario(scenario, unchanged, events)
        run(right_folder)
        right = hits(os.path.join(right_folder, "expected.txt"))
        shutil.rmtree(right_scratch)
    line = first_difference(right, hits(wrong_path))
    if line is None:
        shutil.rmtree(scratch)
        raise SystemExit(f"user_twins: {name} expects the same hits as {scenario}")
    if out is None:
        target = os.path.join(NEGATIVE, f"{name}_expected.txt")
        with open(target, "w") as handle:
            handle.write(f"// generated by tb/top/user_twins.py {name}: expected results of "
                         f"tests/cases/traffic/{scenario} with {what}\n")
            handle.writelines(body)
    else:
        os.makedirs(out, exist_ok=True)
        for file_name in ("expected.txt", "history.txt", "expected.json"):
            shutil.copy(os.path.join(folder, file_name), out)
        target = os.path.join(out, "expected.txt")
    shutil.rmtree(scratch)
    return target, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="twins to write, all but the measured ones by default")
    parser.add_argument("--events", help="events file of the test run, with its measured holdoff lines")
    parser.add_argument("--out", help="folder for the twin's expected results, with --events")
    args = parser.parse_args()
    if (args.events is None) != (args.out is None) or (args.events and len(args.names) != 1):
        parser.error("--events and --out go together, with exactly one twin")
    names = args.names or [name for name in TWINS if name not in MEASURED]
    unknown = [name for name in names if name not in TWINS]
    if unknown:
        parser.error("unknown twin " + ", ".join(unknown))
    for name in names:
        target, line = write_twin(name, args.events, args.out)
        shown = os.path.relpath(target, REPO) if args.out is None else target
        print(f"{shown}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
