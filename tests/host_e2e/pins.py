#!/usr/bin/env python3
"""The loader's write order and the readout rates, from the bytes the bridge handed the pod."""

import argparse
import json
import os
import sys

import bytelog

USER_OFFSET = 0xA8
PORT_STATUS = 0x00
HOLDOFF_BIT = 6
FULL_RING_WORDS = 4 * 4194304


def port_address(port, offset):
    return 0x100 + 0x100 * port + offset


USER_ORDER = [port_address(port, USER_OFFSET + condition) for port in range(4) for condition in range(8)]
PORT_STATUS_ADDRESSES = {port_address(port, PORT_STATUS): port for port in range(4)}


def commands_of(run_dir):
    with open(os.path.join(run_dir, "commands.jsonl")) as file:
        table = [json.loads(line) for line in file]
    commands = bytelog.read_log(os.path.join(run_dir, "bytes.log"))
    return table, commands


def connection_of(table, label):
    for entry in table:
        if entry.get("label") == label:
            return entry["connection"]
    raise KeyError(f"no pod command {label!r} in the run")


def load_order(commands):
    """Failures of the COND_USER write order and of the hold-off wait, and what was seen."""
    failures = []
    user = [index for index, command in enumerate(commands)
            if command.opcode == 0x01 and command.address in USER_ORDER]
    addresses = [commands[index].address for index in user]
    if addresses != USER_ORDER:
        failures.append(f"COND_USER writes {[hex(a) for a in addresses]}, expected port by port, 0 to 7")
    if user and user != list(range(user[0], user[0] + len(user))):
        failures.append("another command stands between the COND_USER writes")
    if not user:
        return failures, {}
    later_writes = [command for command in commands[user[-1] + 1:] if command.opcode == 0x01]
    settings_after = [hex(command.address) for command in later_writes if command.address != 0x0002]
    if settings_after:
        failures.append(f"settings written after the COND_USER words: {settings_after}")

    # the hold-off wait: reads only, until one pass reads bit 6 clear on all four ports
    held_reads = 0
    clear = set()
    end = None
    for index in range(user[-1] + 1, len(commands)):
        command = commands[index]
        if command.opcode != 0x02:
            failures.append(f"{command.opcode:#04x} command to {command.address:#06x} while the hold-off wait lasts")
            break
        port = PORT_STATUS_ADDRESSES.get(command.address)
        if port is None:
            failures.append(f"read of {command.address:#06x} inside the hold-off wait")
            break
        value = int.from_bytes(command.answer[1:5], "little")
        if value >> HOLDOFF_BIT & 1:
            held_reads += 1
            clear.discard(port)
        else:
            clear.add(port)
        if port == 3 and clear == {0, 1, 2, 3}:
            end = command
            break
    if end is None:
        failures.append("no pass read the hold-off clear on all four ports")
    last_write = commands[user[-1]]
    seen = {"user_writes": len(user), "held_reads": held_reads,
            "wait_ns": None if end is None else end.answer_end_ns - last_write.answer_end_ns}
    return failures, seen


def out_of_order(commands):
    """The same commands with ports 0 and 1 of the COND_USER words swapped and a settings
    write put into the hold-off wait, which must fail twice."""
    changed = list(commands)
    user = [index for index, command in enumerate(changed)
            if command.opcode == 0x01 and command.address in USER_ORDER]
    changed[user[0]:user[0] + 16] = changed[user[0] + 8:user[0] + 16] + changed[user[0]:user[0] + 8]
    settings_write = next(command for command in changed if command.opcode == 0x01 and command.address != 0x0002
                          and command.address not in USER_ORDER)
    changed.insert(user[-1] + 1, settings_write)
    return changed


def block_rates(commands):
    rows = []
    for command in commands:
        if command.opcode != 0x03 or command.answer_end_ns is None:
            continue
        span = command.answer_end_ns - command.sent_ns
        rows.append({"space": command.space, "words": command.words, "ns": round(span, 1),
                     "words_per_s": command.words / span * 1e9})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of an acceptance run")
    parser.add_argument("--twin", action="store_true",
                        help="check the load with ports 0 and 1 of its user words swapped, which must fail")
    arguments = parser.parse_args()
    table, commands = commands_of(arguments.run)
    failures = []

    load = [command for command in commands if command.connection == connection_of(table, "load_1000")]
    if arguments.twin:
        load = out_of_order(load)
        print("COND_USER words of ports 0 and 1 swapped, a settings write put into the hold-off wait")
    problems, seen = load_order(load)
    failures += problems
    wait = seen.get("wait_ns")
    print(f"load: {seen.get('user_writes')} COND_USER writes, {seen.get('held_reads')} PORT_STATUS reads with "
          f"the hold-off set, wait ended {'-' if wait is None else f'{wait:.0f}'} ns after the last write's answer")
    for problem in problems:
        print(f"FAIL: {problem}")

    if not arguments.twin:
        summary = {}
        for label, spaces in (("read history", (1, 2, 3, 4)), ("read trace", (9,)), ("log_first", (0,))):
            try:
                connection = connection_of(table, label)
            except KeyError as error:
                failures.append(str(error))
                continue
            rows = [row for row in block_rates(c for c in commands if c.connection == connection)
                    if row["space"] in spaces]
            if not rows:
                failures.append(f"no block read in pod {label}")
            for row in rows:
                print(f"pod {label}: space {row['space']}, {row['words']} words in {row['ns'] / 1000:.1f} us, "
                      f"{row['words_per_s'] / 1e6:.3f} M words/s")
            summary[label] = rows
        trace = summary.get("read trace")
        if trace:
            rate = sum(row["words"] for row in trace) / sum(row["ns"] for row in trace) * 1e9
            print(f"full ring of 4,194,304 records ({FULL_RING_WORDS} words) at the trace rate: "
                  f"{FULL_RING_WORDS / rate:.2f} s at the pins")
        with open(os.path.join(arguments.run, "pins.json"), "w") as file:
            json.dump(summary, file, indent=1)

    print("pins: " + ("pass" if not failures else f"{len(failures)} failed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
