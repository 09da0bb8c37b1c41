"""Shared parts of the end-to-end tests: the simulation, the pod command and the checks."""

import json
import os
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
from host_sim import Simulation, SimulationError  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
HOST_CASES = os.path.join(CASES, "host")
ACCEPTANCE = os.path.join(CASES, "traffic", "acceptance")
DEFAULT_BINARY = os.path.join(ROOT, "build", "tb", "host", "Vtb_pod")


class TestFailure(Exception):
    pass


class Run:
    """One fresh simulation, driven by the pod command line and the control connection."""

    def __init__(self, name, binary, out_dir, pod_command):
        self.name = name
        self.out_dir = out_dir
        shutil.rmtree(out_dir, ignore_errors=True)
        os.makedirs(out_dir)
        self.pod_command = pod_command
        self.failures = []
        self.passes = 0
        self.byte_log = os.path.join(out_dir, "bytes.log")
        self.started = time.monotonic()
        self.simulation = Simulation(binary, plusargs=["+pod_reconnect", f"+pod_byte_log={self.byte_log}"],
                                     log_path=os.path.join(out_dir, "simulation.log"))
        # The pod command opens its own data connection; ours only let the simulation start.
        self.simulation.data.close()
        self.endpoint = f"127.0.0.1:{self._data_port()}"
        self.commands = []
        # the simulation's own data connection was the first; each pod command opens the next
        self.connections = 1

    def _data_port(self):
        with open(os.path.join(self.simulation.folder, "ports")) as file:
            return int(dict(line.split() for line in file)["pod_socket"])

    # control connection
    def control(self, line):
        return self.simulation.command(line)

    def status(self, line="time"):
        return self.simulation.status(line)

    def wait_state(self, state, limit_ns, step_ns=5000.0):
        """Run until the prototype reaches state, with the limit in simulated time."""
        start = self.status().time_ns
        while True:
            status = self.status(f"wait {state} {step_ns:.0f}")
            if status.state == state:
                return status
            if status.time_ns - start > limit_ns:
                raise TestFailure(f"state {state} not reached in {limit_ns:.0f} ns, {status}")

    # the pod command line
    def pod(self, *arguments, expect=0, name=None):
        command = [*self.pod_command, "--sim", self.endpoint, *arguments]
        before = self.status()
        wall = time.monotonic()
        result = subprocess.run(command, capture_output=True, text=True)
        wall = time.monotonic() - wall
        after = self.status()
        self.connections += 1
        label = name or " ".join(arguments)
        entry = {"command": "pod " + " ".join(arguments), "label": label, "connection": self.connections,
                 "exit": result.returncode, "wall_s": round(wall, 1),
                 "sim_start_ns": before.time_ns, "sim_end_ns": after.time_ns}
        self.commands.append(entry)
        with open(os.path.join(self.out_dir, "commands.jsonl"), "a") as file:
            file.write(json.dumps(entry) + "\n")
        with open(os.path.join(self.out_dir, label.replace(" ", "_").replace("/", "_") + ".out"), "w") as file:
            file.write(result.stdout)
            file.write(result.stderr)
        print(f"  pod {' '.join(arguments)}: exit {result.returncode}, {wall:.1f} s wall, "
              f"{(after.time_ns - before.time_ns) / 1000:.1f} us simulated")
        if expect is not None and result.returncode != expect:
            raise TestFailure(f"pod {' '.join(arguments)} exited with {result.returncode}, expected {expect}: "
                              f"{result.stderr.strip()[-600:]}")
        return result

    def records(self, *arguments, **options):
        result = self.pod(*arguments, **options)
        try:
            return [json.loads(line) for line in result.stdout.splitlines() if line.strip()]
        except json.JSONDecodeError as error:
            raise TestFailure(f"pod {' '.join(arguments)}: unparsed output line: {error}") from None

    # checks
    def check(self, condition, text):
        if condition:
            self.passes += 1
            print(f"pass: {text}")
        else:
            self.failures.append(text)
            print(f"FAIL: {text}")
        return condition

    def compare(self, what, read, expected, shown=6):
        """Compare two lists of records, one by one."""
        differ = 0
        for index in range(max(len(read), len(expected))):
            got = read[index] if index < len(read) else None
            want = expected[index] if index < len(expected) else None
            if got == want:
                continue
            differ += 1
            if differ <= shown:
                print(f"  {what} {index}: read     {json.dumps(got)}")
                print(f"  {what} {index}: expected {json.dumps(want)}")
        return self.check(differ == 0, f"{what}: {len(read)} read, {len(expected)} expected, {differ} differ")

    def finish(self):
        try:
            code = self.simulation.finish()
        except (SimulationError, OSError) as error:
            self.simulation.kill()
            self.failures.append(f"simulation did not finish: {error}")
            code = None
        if code is not None:
            self.check(code == 0, f"simulation's own checks pass (exit {code})")
        wall = time.monotonic() - self.started
        print(f"{self.name}: {self.passes} passed, {len(self.failures)} failed, {wall:.0f} s wall")
        for failure in self.failures:
            print(f"FAIL: {failure}")
        return 1 if self.failures else 0


def pod_command():
    """The installed pod script beside this Python, else python -m reunion_pod."""
    script = os.path.join(os.path.dirname(sys.executable), "pod")
    if os.path.exists(script):
        return [script]
    return [sys.executable, "-m", "reunion_pod"]


def run_main(name, body, arguments):
    out_dir = arguments.out or os.path.join(ROOT, "build", "host_e2e", name)
    run = Run(name, arguments.binary, out_dir, pod_command())
    try:
        body(run, arguments)
    except (TestFailure, SimulationError, TimeoutError) as error:
        run.failures.append(str(error))
        print(f"FAIL: {error}")
    return run.finish()


def add_common(parser):
    parser.add_argument("--binary", default=DEFAULT_BINARY)
    parser.add_argument("--out", help="folder for the outputs of this run")


def wait_ready(run, limit_s=600.0):
    """pod status until both PLLs and every link are locked, every ID synchronized and the SDRAM ready."""
    deadline = time.monotonic() + limit_s
    while True:
        records = run.records("status", "--format", "jsonl", name="status_ready")
        status = records[0]
        ports = records[1:]
        ready = (status["pll0_lock"] and status["pll1_lock"] and status["trace_ready"]
                 and all(port["locked"] and port["ids_synchronized"] and not port["user_holdoff"]
                         for port in ports))
        if ready:
            return records
        if time.monotonic() > deadline:
            raise TestFailure(f"pod not ready after {limit_s:.0f} s: {records}")
