#!/usr/bin/env python3
"""Checks the reference model's W and R beats of one port core case (expect.txt from
make_case.py) against the case's beats file, which gen_directed.py writes from the
specification's rules. Exits 1 on any difference or on a line it cannot read."""

import argparse
import sys

EV_R, EV_W = 1, 3


def hex_fields(path, number, tokens, count):
    if len(tokens) != count:
        raise SystemExit(f"{path}:{number}: unparsed line")
    try:
        return [int(token, 16) for token in tokens]
    except ValueError:
        raise SystemExit(f"{path}:{number}: unparsed line") from None


def read_lines(path, keyword, count):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens or tokens[0].startswith("//"):
                continue
            if tokens[0] == keyword:
                rows.append(hex_fields(path, number, tokens[1:], count))
            elif keyword == "b":
                raise SystemExit(f"{path}:{number}: unparsed line")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("expect", help="expect.txt of the case")
    parser.add_argument("beats", help="beats.txt of the case")
    parser.add_argument("--wrong", action="store_true",
                        help="flip the dropped flag of the first rule beat, which must then fail")
    args = parser.parse_args()

    # e CYCLE KIND HITS ANOMALY ID DROPPED COMPLETION ELIGIBLE LATENCY ADDR TXN_ADDR
    model = [(kind, cycle, axi_id, addr, txn, dropped)
             for cycle, kind, _, _, axi_id, dropped, _, _, _, addr, txn
             in read_lines(args.expect, "e", 11) if kind in (EV_R, EV_W)]
    # b KIND CYCLE ID ADDR TXN_ADDR DROPPED RULE
    wanted = read_lines(args.beats, "b", 7)
    if not wanted:
        raise SystemExit(f"{args.beats}: no beats")

    if args.wrong:
        for index, row in enumerate(wanted):
            if row[6]:
                row[5] ^= 1
                print(f"edited beat {index}: dropped {row[5]}")
                break

    wrong = rule_wrong = 0
    for index, row in enumerate(wanted):
        kind, cycle, axi_id, addr, txn, dropped, rule = row
        got = model[index] if index < len(model) else None
        if got != (kind, cycle, axi_id, addr, txn, dropped):
            wrong += 1
            rule_wrong += rule
            if wrong <= 20:
                shown = ("none" if got is None else
                         "kind {} cycle {:010x} id {:02x} addr {:010x} txn {:010x} dropped {}".format(*got))
                print(f"FAIL beat {index}{' (rule)' if rule else ''}: model {shown}, expected kind "
                      f"{kind} cycle {cycle:010x} id {axi_id:02x} addr {addr:010x} txn {txn:010x} "
                      f"dropped {dropped}")
    if len(model) != len(wanted):
        wrong += 1
        print(f"FAIL the model has {len(model)} beats, the beats file {len(wanted)}")
    rules = sum(row[6] for row in wanted)
    print(f"{len(wanted)} checked, {wrong} wrong, rule beats {rules}, {rule_wrong} of them wrong")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
