#!/usr/bin/env python3
"""Event streams and expected results for the history testbench."""

import argparse
import os
import random
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from podmodel.history import Capture, HISTORY_DEPTH          # noqa: E402
from podmodel.pod import Pod, predict                           # noqa: E402
from podmodel.registers import POST_COUNT                       # noqa: E402
from podmodel.scenario import read_scenario                     # noqa: E402
from podmodel.tracker import EV_AR, EV_AW, EV_B, EV_NONE, EV_R, EV_W, PortEvent  # noqa: E402

TRAFFIC = os.path.join(REPO, "tests", "cases", "traffic")
PORTS = 4
UNTIL_FLUSH_DONE = 0
LOSS_QUEUE = 2


def event_line(port, event, kind, end):
    return ("e {:x} {:010x} {:x} {:x} {:x} {:02x} {:x} {:x} {:x} {:04x} {:010x} {:02x} {:x} "
            "{:x} {:04x} {:016x} {:02x} {:x} {:x}\n").format(
                port, event.cycle, kind, int(end), event.write, event.id & 0xFF,
                int(event.dropped), int(event.completion), int(event.eligible),
                min(event.latency, 0xFFFF), event.addr, event.length, event.size,
                event.burst, event.user, event.data, event.strb, event.last, event.resp)


class Stream:
    """Stream lines of the four ports, in the order each port sends them."""

    def __init__(self):
        self.lines = []
        self.shift = [0] * PORTS

    def add(self, port, cycle, events, shift):
        if shift != self.shift[port]:
            self.lines.append(f"s {port:x} {shift:x}\n")
            self.shift[port] = shift
        ended = False
        for event in events:
            # the staging pass of a W beat reaches history and latency as a NONE event
            kind = EV_NONE if event.staged else event.kind
            self.lines.append(event_line(port, event, kind, event.end_of_cycle))
            ended = ended or event.end_of_cycle
        # An overflowing record, and a record dropped before the resume point, still end
        # their cycle in the port core.
        if not ended:
            self.lines.append(event_line(port, PortEvent(cycle, EV_NONE), EV_NONE, True))


class StreamRecorder(Stream):
    """Wraps a Pod's Capture so that every call the model makes is also a stream line."""

    def __init__(self, pod):
        super().__init__()
        self.pod = pod
        capture = pod.capture
        self.port_cycle = capture.port_cycle
        self.loss = capture.loss
        capture.port_cycle = self._port_cycle
        capture.loss = self._loss

    def _loss(self, port, last_good, reason):
        self.lines.append(f"l {port:x} {last_good:010x} {reason:x}\n")
        self.loss(port, last_good, reason)

    def _port_cycle(self, port, cycle, events, match):
        if not self.pod.scenario.link_state(port, cycle).lost:
            self.add(port, cycle, events, self.pod.capture.settings[port].shift)
        self.port_cycle(port, cycle, events, match)


def committed_expectations(folder):
    lines = []
    with open(os.path.join(folder, "history.txt")) as handle:
        for line in handle:
            if not line.startswith("//"):
                port, index, entry = line.split()
                lines.append(f"history {port} {index} {entry}\n")
    with open(os.path.join(folder, "expected.txt")) as handle:
        for line in handle:
            if line.split()[0] in ("latency", "bin", "capture"):
                lines.append(line)
    return lines


def result_expectations(results):
    lines = []
    for port, entries in enumerate(results["history"]):
        for index, entry in enumerate(entries):
            lines.append(f"history {port:x} {index:03x} {entry}\n")
    for item in results["latency"]:
        lines.append("latency {port:x} {read:x} {count:08x} {minimum:04x} {maximum:04x} "
                     "{total:010x}\n".format(**item))
        for index, count in item["bins"].items():
            lines.append(f"bin {item['port']:x} {item['read']:x} {int(index):03x} {count:08x}\n")
    if results["capture_end"] is not None:
        lines.append(f"capture {results['capture_end']:010x}\n")
    return lines


def scenario_case(name, variant):
    """Every event that leaves the port cores while the model runs a committed scenario,
    with every link loss and histogram shift change. The plain case expects the
    committed history.txt and expected.txt, with the stop and release of the scenario's
    capture line where it has one; a variant changes POST_COUNT or the capture end and
    expects a model run of the changed scenario."""
    folder = os.path.join(TRAFFIC, name)
    scenario = read_scenario(folder)
    directives = []
    if variant == "post":
        scenario.settings.append((scenario.first_cycle, POST_COUNT, 5))
    if variant in ("edge", "inside"):
        # The capture ends exactly at the last good cycle of a link loss, so the loss entry,
        # which belongs to the cycle after, stays out of the history. One cycle later it is
        # in, and the history must wait for the flush before it freezes.
        probe = Pod(read_scenario(folder))
        lines = StreamRecorder(probe).lines
        probe.run()
        start = probe.breakpoints[0][1].cycle
        goods = [int(line.split()[2], 16) for line in lines if line.startswith("l ")]
        edge = min(good for good in goods if good >= start)
        post = edge - start + (variant == "inside")
        scenario.settings.append((scenario.first_cycle, POST_COUNT, post))
    if variant == "stop":
        # The prototype stops three cycles after the first breakpoint, long before
        # POST_COUNT runs out, so the stop acknowledge ends the capture.
        first, _ = predict(read_scenario(folder))
        stop = first["breakpoints"][0]["cycle"] + 3
        scenario.settings.append((scenario.first_cycle, POST_COUNT, 200))
        scenario.capture_end = stop
        scenario.last_cycle = stop
        directives.append(f"stop {stop:010x}\n")
    pod = Pod(scenario)
    recorder = StreamRecorder(pod)
    pod.run()
    results = frozen_results(pod.capture)
    if variant == "plain":
        expected = committed_expectations(folder)
        if scenario.capture_end is not None:
            # The top-level testbench holds the prototype after the capture line's cycle,
            # reads the histories once the capture has frozen, and then releases the stop,
            # which restarts the capture, and runs the scenario to its last cycle.
            directives += [f"stop {scenario.capture_end:010x}\n", "release\n"]
    else:
        expected = result_expectations(results)
    post = pod.post_count
    if pod.breakpoints:
        directives.append(f"break {pod.breakpoints[0][1].cycle:010x} {post:08x}\n")
    return recorder.lines, directives + expected


def capture_results(histories, capture_end, statistics):
    """History and latency results in the form predict returns them."""
    results = {"capture_end": capture_end, "latency": [],
               "history": [[f"{entry:036x}" for entry in entries] for entries in histories]}
    for port in range(PORTS):
        for read in (0, 1):
            stats = statistics.latency[port][read]
            results["latency"].append({"port": port, "read": read, "count": stats.count,
                                       "minimum": stats.minimum, "maximum": stats.maximum,
                                       "total": stats.total,
                                       "bins": {str(k): v for k, v in sorted(stats.bins.items())}})
    return results


def frozen_results(capture):
    histories = [capture.frozen_history(port) for port in range(PORTS)]
    return capture_results(histories, capture.capture_end, capture)


# synthetic cases

def synthetic_event(rng, cycle, kind, completion_latency=None):
    event = PortEvent(cycle, kind, write=int(kind in (EV_B, EV_AW, EV_W)), id=rng.randrange(256))
    event.dropped = rng.random() < 0.05
    if kind in (EV_AW, EV_AR):
        event.addr = rng.getrandbits(40)
        event.length, event.size = rng.randrange(256), rng.randrange(8)
        event.burst, event.user = rng.randrange(3), rng.getrandbits(16)
    if kind in (EV_W, EV_R):
        event.data, event.last = rng.getrandbits(64), rng.randrange(2)
        event.strb = rng.getrandbits(8) if kind == EV_W else 0xFF
    if kind in (EV_B, EV_R):
        event.resp = rng.randrange(4)
    if completion_latency is not None:
        event.completion, event.latency = True, completion_latency
        event.eligible = rng.random() < 0.9
        event.dropped = False
    return event


def burst_case(rng):
    """Completions one after another: long runs into one bin, two bins alternating, and
    random latencies, with shift changes between the runs. Every eight records of a B and
    an RLAST, delivered back to back as from a full record FIFO, are followed by forty idle
    core cycles, which keeps the rate that a 10 MHz prototype clock allows."""
    capture = Capture(PORTS)
    stream = Stream()
    cycle = 0x100
    for block in range(24):
        style = block % 3
        for record in range(40):
            for port in range(PORTS):
                shift = capture.settings[port].shift
                if style == 0 and record == 0:
                    shift = rng.randrange(8)
                capture.settings[port].shift = shift
                if style == 0:
                    latencies = [37 << shift, 37 << shift]
                elif style == 1:
                    latencies = [5 << shift, 600 << shift]
                else:
                    latencies = [rng.choice([rng.randrange(64), rng.randrange(70000)]),
                                 rng.choice([rng.randrange(64), rng.randrange(70000)])]
                # a B alone, an RLAST alone, or both, so that one direction sees
                # completions in consecutive core cycles as well as one apart
                shape = rng.randrange(3)
                events = []
                if shape != 1:
                    events.append(synthetic_event(rng, cycle, EV_B, min(latencies[0], 0xFFFF)))
                if shape != 0:
                    events.append(synthetic_event(rng, cycle, EV_R, min(latencies[1], 0xFFFF)))
                    events[-1].last = 1
                events[-1].end_of_cycle = True
                stream.add(port, cycle, events, shift)
                capture.port_cycle(port, cycle, events, None)
            cycle += 1
            if record % 8 == 7:
                for port in range(PORTS):
                    stream.lines.append(f"i {port:x} 40\n")
    results = frozen_results(capture)
    directives = ["rate 100\n", "hostreads 1\n", "forwarding\n", "freerun\n"]
    return stream.lines, directives + result_expectations(results)


def bound_case(rng, hold):
    """Five channel events a record, one event every core cycle, and every cycle released
    the given number of core cycles after its first event, with a breakpoint in the middle."""
    capture = Capture(PORTS)
    stream = Stream()
    first, records, post = 0x2000, 700, 3
    bkpt = first + 600
    for cycle in range(first, first + records):
        for port in range(PORTS):
            events = [synthetic_event(rng, cycle, EV_B), synthetic_event(rng, cycle, EV_R),
                      synthetic_event(rng, cycle, EV_AW), synthetic_event(rng, cycle, EV_W),
                      synthetic_event(rng, cycle, EV_AR)]
            events[-1].end_of_cycle = True
            stream.add(port, cycle, events, 0)
            capture.port_cycle(port, cycle, events, None)
        if cycle == bkpt:
            capture.breakpoint(cycle, post)
        capture.end_cycle(cycle)
    results = frozen_results(capture)
    directives = ["rate 100\n", "freerun\n", "batch 1\n", f"hold {hold:x}\n",
                  f"break {bkpt:010x} {post:08x}\n"]
    return stream.lines, directives + result_expectations(results)


def restart_case(rng):
    """A first capture, a pause in the stream after it, a restart, and a second capture.
    The events sent while the first capture was frozen are not kept."""
    first, records, post = 0x3000, 400, 2
    breaks = (first + 100, first + 300)
    held_after = first + 150
    stream = Stream()
    captures = (Capture(PORTS), Capture(PORTS))
    whole = Capture(PORTS)
    for cycle in range(first, first + records):
        part = captures[cycle > held_after]
        for port in range(PORTS):
            events = [synthetic_event(rng, cycle, kind) for kind in (EV_B, EV_AW, EV_W)]
            events[0].completion, events[0].eligible = True, True
            events[0].latency, events[0].dropped = rng.randrange(300), False
            events[-1].end_of_cycle = True
            stream.add(port, cycle, events, 0)
            part.port_cycle(port, cycle, events, None)
            whole.port_cycle(port, cycle, events, None)
        if cycle in breaks:
            part.breakpoint(cycle, post)
        part.end_cycle(cycle)
    histories = [(captures[0].history[port] + captures[1].history[port])[-HISTORY_DEPTH:]
                 for port in range(PORTS)]
    results = capture_results(histories, captures[1].capture_end, whole)
    directives = [f"break {breaks[0]:010x} {post:08x}\n",
                  f"restart {held_after:010x} {breaks[1]:010x}\n"]
    return stream.lines, directives + result_expectations(results)


def loss_case(rng, queue=False):
    """Losses that follow one another before the first loss's flush is done. Port 3 loses
    its link once, port 0 twice with the second loss about 300 core cycles into the
    first flush, port 1 twice with the second loss in the very cycle of the first
    loss_drained, and port 2 twice just before the breakpoint, so that its history must
    wait for two flushes before it freezes. Every loss is followed by two lost
    cycles and by records dropped before the resume point, which reach the history as
    NONE events."""
    first, records, post = 0x5000, 260, 1
    bkpt = first + 204
    walk = 600
    # port: [(first lost cycle, reason, dropped records, core cycles idle before the loss)];
    # an idle of 0 lasts until the port's next loss_drained
    plans = {3: [(first + 40, 8, 4, None)],
             0: [(first + 80, 8, 2, None), (first + 84, 1, 4, 300)],
             1: [(first + 140, 8, 2, None), (first + 144, 4, 4, UNTIL_FLUSH_DONE)],
             2: [(first + 199, 2, 1, None), (first + 202, 8, 2, 100)]}
    if queue:
        # Three losses on every port before the first flush is done: the third finds two
        # waiting, is dropped and counted, and the other two are written in order.
        plans = {port: [(first + 30 + 40 * port + 4 * n, 8, 2, None if n == 0 else 50)
                        for n in range(3)] for port in range(PORTS)}
    losses = {(port, plan[0]): plan for port, items in plans.items() for plan in items}
    queued = [0] * PORTS
    capture = Capture(PORTS)
    stream = Stream()
    lost = [0] * PORTS
    dropping = [0] * PORTS
    kinds = (EV_B, EV_R, EV_AW, EV_W, EV_AR)
    for cycle in range(first, first + records):
        for port in range(PORTS):
            plan = losses.get((port, cycle))
            if plan is not None:
                _, reason, dropped, idle = plan
                if idle is not None:
                    stream.lines.append(f"i {port:x} {idle}\n")
                stream.lines.append(f"l {port:x} {cycle - 1:010x} {reason:x}\n")
                queued[port] += 1
                if queued[port] <= LOSS_QUEUE:
                    capture.loss(port, cycle - 1, reason)
                lost[port], dropping[port] = 2, dropped
            if lost[port]:
                lost[port] -= 1
                continue
            if dropping[port]:
                dropping[port] -= 1
                events = []
            else:
                events = [synthetic_event(rng, cycle, kind)
                          for kind in rng.sample(kinds, rng.randrange(1, 4))]
                events[-1].end_of_cycle = True
            stream.add(port, cycle, events, 0)
            capture.port_cycle(port, cycle, events, None)
        if cycle == bkpt:
            capture.breakpoint(cycle, post)
        capture.end_cycle(cycle)
    results = frozen_results(capture)
    directives = ["rate 100\n", f"walk {walk:x}\n", f"break {bkpt:010x} {post:08x}\n"]
    if queue:
        directives.append("overflows 1\n")
    else:
        directives.append("meeting\n")
    return stream.lines, directives + result_expectations(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="scenario[:post|:stop|:edge|:inside], burst, bound, overflow, restart, losses or loss_queue")
    parser.add_argument("out", help="folder for stream.txt and case.txt")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    name, _, variant = args.case.partition(":")
    if name == "burst":
        stream, case = burst_case(rng)
    elif name == "bound":
        stream, case = bound_case(rng, 60)
    elif name == "restart":
        stream, case = restart_case(rng)
    elif name == "losses":
        stream, case = loss_case(rng)
    elif name == "loss_queue":
        stream, case = loss_case(rng, queue=True)
    elif name == "overflow":
        stream, case = bound_case(rng, 72)
        case = [line for line in case if not line.startswith("history")] + ["overflow\n"]
    else:
        stream, case = scenario_case(name, variant or "plain")
    os.makedirs(args.out, exist_ok=True)
    header = f"// generated by tb/unit/history/make_stream.py {args.case}\n"
    with open(os.path.join(args.out, "stream.txt"), "w") as handle:
        handle.writelines([header] + stream)
    with open(os.path.join(args.out, "case.txt"), "w") as handle:
        handle.writelines([header] + case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
