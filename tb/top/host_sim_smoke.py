#!/usr/bin/env python3
"""ID and VERSION through the simulation transport, against doc/interface.rst."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from host_sim import Simulation, SimulationError, read_register  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


# The value of a register is the first hex constant in its row of the Global
# registers table.
def documented_value(text, name):
    match = re.search(r"\* - ``0x[0-9A-Fa-f]{4}``\s*\n\s*- ``" + name + r"``\s*\n\s*- R\s*\n\s*- ``0x([0-9A-Fa-f]{8})``",
                      text)
    if not match:
        raise SystemExit(f"host_sim_smoke: no value for {name} in the interface document")
    return int(match.group(1), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc", "interface.rst"))
    parser.add_argument("--expect-id", type=lambda text: int(text, 16),
                        help="expected ID instead of the documented one")
    parser.add_argument("--log")
    arguments = parser.parse_args()

    with open(arguments.interface) as file:
        text = file.read()
    expected = {"ID": documented_value(text, "ID"), "VERSION": documented_value(text, "VERSION")}
    if arguments.expect_id is not None:
        expected["ID"] = arguments.expect_id

    simulation = Simulation(arguments.binary, log_path=arguments.log)
    failures = 0
    try:
        print(f"connected at {simulation.status()}")
        for name, address in (("ID", 0x0000), ("VERSION", 0x0001)):
            value = read_register(simulation, address)
            verdict = "pass" if value == expected[name] else "FAIL"
            failures += verdict != "pass"
            print(f"{verdict}: {name} {value:08x}, expected {expected[name]:08x}, at {simulation.status()}")
    except (SimulationError, TimeoutError) as error:
        print(f"FAIL: {error}")
        simulation.kill()
        return 1

    code = simulation.finish()
    with open(simulation.log_path) as file:
        summary = [line.strip() for line in file if re.match(r"^\d+ passed, \d+ failed", line)]
    print(f"simulation exit {code}, {summary[-1] if summary else 'no summary line'}")
    if code != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        failures += 1
    print("host_sim_smoke: " + ("pass" if failures == 0 else f"{failures} failed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
