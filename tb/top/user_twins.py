#!/usr/bin/env python3
"""Writes the wrong expectations of the range and user tests: the reference model's
results for a copy of a scenario with one setting or event changed. Prints the hit
line on which each twin run must fail."""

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


# Events that port 1's hold-off in user_two_ports covers when it ends one walk after
# its own write, as the testbench prints it ("its own walk alone would cover").
TWO_PORTS_ALONE = 0x2e


def holdoff_line(port, count):
    """Gives port `port`'s holdoff line another event count."""
    def edit(name, lines):
        if name != "events.txt":
            return lines
        found = [line for line in lines if line.startswith(f"holdoff {port:x} ")]
        if len(found) != 1:
            raise SystemExit(f"user_twins: holdoff line of port {port} found {len(found)} times")
        fields = found[0].split()
        changed = " ".join(fields[:4] + [f"{count:x}"]) + "\n"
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
    "user_two_ports_wrong": ("user_two_ports", holdoff_line(1, TWO_PORTS_ALONE),
                             "port 1's hold-off ending with a walk of its own, as if it did not "
                             "wait for port 2's"),
}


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


def write_twin(name):
    scenario, edit, what = TWINS[name]
    source = os.path.join(TRAFFIC, scenario)
    scratch = tempfile.mkdtemp(prefix="user-twin-")
    folder = os.path.join(scratch, scenario)
    os.makedirs(folder)
    for file_name in sorted(os.listdir(source)):
        if not file_name.endswith(".txt") or file_name.startswith("expected"):
            continue
        with open(os.path.join(source, file_name)) as handle:
            lines = handle.readlines()
        with open(os.path.join(folder, file_name), "w") as handle:
            handle.writelines(edit(file_name, lines))
    run(folder)
    wrong_path = os.path.join(folder, "expected.txt")
    with open(wrong_path) as handle:
        body = [line for line in handle if not line.startswith("//")]
    line = first_difference(hits(os.path.join(source, "expected.txt")), hits(wrong_path))
    shutil.rmtree(scratch)
    if line is None:
        raise SystemExit(f"user_twins: {name} expects the same hits as {scenario}")
    target = os.path.join(NEGATIVE, f"{name}_expected.txt")
    with open(target, "w") as handle:
        handle.write(f"// generated by tb/top/user_twins.py {name}: expected results of "
                     f"tests/cases/traffic/{scenario} with {what}\n")
        handle.writelines(body)
    return target, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="twins to write, all by default")
    args = parser.parse_args()
    names = args.names or list(TWINS)
    unknown = [name for name in names if name not in TWINS]
    if unknown:
        parser.error("unknown twin " + ", ".join(unknown))
    for name in names:
        target, line = write_twin(name)
        print(f"{os.path.relpath(target, REPO)}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
