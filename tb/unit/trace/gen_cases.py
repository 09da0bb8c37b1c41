#!/usr/bin/env python3
"""Trace unit test cases: port core event streams, settings and the trace records the
reference model keeps, written to tests/cases/trace/<case>/.

Each port's events are timed in core cycles as a port core would send them: a record
of a 10 MHz prototype arrives every 7.5 core cycles plus the port's skew, and its
events leave one per core cycle behind any backlog. The expected records come from
the model's Capture class, fed with the same events.
"""

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from podmodel.history import Capture  # noqa: E402
from podmodel.matchers import PortMatch  # noqa: E402
from podmodel.pod import Pod  # noqa: E402
from podmodel.registers import (TRACE_BUDGET, TRACE_FILTER, TRACE_ID,  # noqa: E402
                                TRACE_RANGES, port_address)
from podmodel.tracker import EV_AR, EV_AW, EV_B, EV_NONE, EV_R, EV_W, PortEvent  # noqa: E402

PORTS = 4
CORE_PER_CYCLE = 7.5
KIND_LOSS_LINE = 8
KIND_DRAINED_LINE = 9


class Settings:
    """Register writes, applied to the model the way Pod applies them."""

    def __init__(self, capture, matches):
        self.capture = capture
        self.matches = matches
        self.lines = []

    def trace(self, port, offset, data):
        Pod._trace_setting(self, port, offset, data)
        self.lines.append(f"W {port_address(port, offset):04x} {data:08x}")

    def range(self, port, index, base, limit):
        self.matches[port].bases[index] = base
        self.matches[port].limits[index] = limit
        self.lines.append(f"R {port:x} {index:x} {base:010x} {limit:010x}")


def random_event(rng, kind, cycle, ids, addresses):
    event = PortEvent(cycle, kind)
    event.id = rng.choice(ids)
    event.addr = rng.choice(addresses) + 8 * rng.randrange(64)
    event.hits = rng.choice([0, 0, 0, 0, 1 << rng.randrange(8), rng.randrange(256)])
    if kind in (EV_AW, EV_AR):
        event.length = rng.randrange(256)
        event.size = rng.randrange(8)
        event.burst = rng.randrange(3)
        event.user = rng.randrange(1 << 16)
    elif kind == EV_W:
        event.data = rng.getrandbits(64)
        event.strb = rng.randrange(256)
        event.last = rng.randrange(2)
    elif kind == EV_R:
        event.data = rng.getrandbits(64)
        event.resp = rng.randrange(4)
        event.last = rng.randrange(2)
    else:
        event.resp = rng.randrange(4)
        event.latency = rng.choice([rng.randrange(100), rng.randrange(1 << 17)])
    return event


def event_line(time, event):
    latency = min(event.latency, 0xFFFF)
    return (f"{time:x} {event.cycle:010x} {event.kind:x} {int(event.end_of_cycle):x} "
            f"{event.id:02x} {event.addr:010x} {event.hits:02x} {latency:04x} "
            f"{event.length:02x} {event.size:x} {event.burst:x} {event.data:016x} "
            f"{event.strb:02x} {event.last:x} {event.resp:x}")


class Case:
    def __init__(self, name, seed, cycles, skews, first_cycle=0x1000):
        self.name = name
        self.rng = random.Random(seed)
        self.cycles = cycles
        self.skews = skews
        self.first = first_cycle
        self.matches = [PortMatch() for _ in range(PORTS)]
        self.capture = Capture(PORTS)
        self.settings = Settings(self.capture, self.matches)
        self.lines = [[] for _ in range(PORTS)]
        self.free_at = [0] * PORTS
        self.break_cycle = None
        self.end_cycle = None
        self.meta = []
        self.stream = None
        self.held = 0
        # the first ring when the model's own order does not give it, and further rings
        self.records = None
        self.rings = {}

    def follow(self):
        """A second model of the same events that never stops at a capture end: the
        records a new capture after a restart draws from, written as stream.txt."""
        self.stream = Capture(PORTS)
        self.stream.settings = copy.deepcopy(self.capture.settings)

    def port_record(self, port, cycle, events, start=None):
        """Send one record's events and run the model's trace rules on them."""
        if not events:
            events = [PortEvent(cycle, EV_NONE)]
        events[-1].end_of_cycle = True
        arrival = self.held + self.skews[port] + int((cycle - self.first) * CORE_PER_CYCLE)
        time = max(arrival if start is None else start, self.free_at[port])
        for event in events:
            self.lines[port].append(event_line(time, event))
            time += 1
        self.free_at[port] = time
        self.capture.port_cycle(port, cycle, events, self.matches[port])
        if self.stream:
            self.stream.port_cycle(port, cycle, events, self.matches[port])

    def loss(self, port, last_good, reason, time=None, drained=False):
        """A loss line; with `drained` the port core reports a loss drained in the same
        core cycle, which answers the loss before this one."""
        if time is None:
            time = self.free_at[port] + 2
        self.lines[port].append(f"{time:x} {last_good:010x} {KIND_LOSS_LINE:x} {int(drained):x} 00 "
                                f"{reason:010x} 00 0000 00 0 0 {0:016x} 00 0 0")
        self.free_at[port] = time + 1
        self.capture.loss(port, last_good, reason)
        if self.stream:
            self.stream.loss(port, last_good, reason)

    def drained(self, port, time):
        """The port core's answer to its oldest unanswered loss."""
        self.lines[port].append(f"{time:x} {0:010x} {KIND_DRAINED_LINE:x} 0 00 "
                                f"{0:010x} 00 0000 00 0 0 {0:016x} 00 0 0")
        self.free_at[port] = time + 1

    def end_capture(self, break_cycle, post_count):
        self.break_cycle = break_cycle
        self.capture.breakpoint(break_cycle, post_count)
        self.end_cycle = self.capture.capture_end

    def cycle_done(self, cycle):
        self.capture.end_cycle(cycle)

    def write(self, folder, wrong=False):
        folder.mkdir(parents=True, exist_ok=True)
        for port in range(PORTS):
            text = "\n".join(self.lines[port]) + "\n"
            (folder / f"events_{port}.txt").write_text(text)
        (folder / "settings.txt").write_text("\n".join(self.settings.lines) + "\n")
        records = self.capture.trace_records() if self.records is None else self.records
        (folder / "expected.txt").write_text("".join(f"{r:032x}\n" for r in records))
        for name, ring in self.rings.items():
            (folder / name).write_text("".join(f"{r:032x}\n" for r in ring))
        if self.stream:
            stream = self.stream.trace_records()
            (folder / "stream.txt").write_text("".join(f"{r:032x}\n" for r in stream))
        dropped = " ".join(f"{d:x}" for d in self.capture.trace_dropped)
        meta = [f"records {len(records):x}",
                f"break {self.break_cycle:010x}",
                f"end {self.end_cycle:010x}",
                f"dropped {dropped}",
                f"gaps {sum(1 for r in records if r & 7 == 5):x}"] + self.meta
        (folder / "meta.txt").write_text("\n".join(meta) + "\n")
        return records


def flood_record(case, port, cycle):
    """Every channel handshakes: B, R, AW, W, AR."""
    ids = list(range(16))
    addresses = [0x10_0000_0000, 0x20_0000_0000, 0x00_4000_0000]
    return [random_event(case.rng, kind, cycle, ids, addresses)
            for kind in (EV_B, EV_R, EV_AW, EV_W, EV_AR)]


def oversubscribed(length):
    """Every channel of every port handshakes every cycle, budgets 8 + 8 + 8 + 8."""
    case = Case("oversubscribed", 1, length, skews=[0, 13, 40, 5])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8)
    last = case.first + length - 1
    for cycle in range(case.first, last + 1):
        for port in range(PORTS):
            case.port_record(port, cycle, flood_record(case, port, cycle))
        case.cycle_done(cycle)
    case.end_capture(last, 0)
    return case


def skewed(quiet, length):
    """Full buckets on every port, then a flood with rates 29, 1, 1 and 1: port 0's
    records wait behind the other ports' bursts, which are earlier in cycle order."""
    case = Case("skewed", 2, quiet + length, skews=[0, 3, 6, 9])
    rates = [29, 1, 1, 1]
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, rates[port])
    last = case.first + quiet + length - 1
    for cycle in range(case.first, last + 1):
        for port in range(PORTS):
            flood = cycle >= case.first + quiet
            case.port_record(port, cycle, flood_record(case, port, cycle) if flood else [])
        case.cycle_done(cycle)
    case.end_capture(last, 0)
    return case


def filters(length):
    """Random traffic through kind, ID, range and condition filters, a link loss on
    port 2 and a capture end before the traffic stops."""
    case = Case("filters", 3, length, skews=[20, 0, 35, 8])
    rng = case.rng
    regions = [0x10_0000_0000, 0x20_0000_0000, 0x00_4000_0000, 0xFF_FFFF_F000]
    case.settings.range(0, 0, 0x10_0000_0000, 0x10_0000_00FF)
    case.settings.range(0, 3, 0x00_4000_0100, 0x00_4000_01FF)
    case.settings.range(0, 15, 0xFF_FFFF_F000, 0xFF_FFFF_FFFF)
    case.settings.range(1, 2, 0x20_0000_0000, 0x20_0000_01FF)
    # port 0: every kind, ranges 0 and 3; port 1: R and W; port 2: ID low nibble 5;
    # port 3: conditions 0 and 4
    case.settings.trace(0, TRACE_FILTER, 0x1F)
    case.settings.trace(0, TRACE_RANGES, 0x0009)
    case.settings.trace(0, TRACE_BUDGET, 12 | 8 << 8)
    case.settings.trace(1, TRACE_FILTER, 0x0A)
    case.settings.trace(1, TRACE_BUDGET, 9 | 64 << 8)
    case.settings.trace(2, TRACE_FILTER, 0x1F)
    case.settings.trace(2, TRACE_ID, 0x05 | 0x0F << 8)
    case.settings.trace(2, TRACE_BUDGET, 6)
    case.settings.trace(3, TRACE_FILTER, 0x17 | 0x11 << 8)
    case.settings.trace(3, TRACE_BUDGET, 5 | 16 << 8)
    loss_at = case.first + length // 2
    back_at = loss_at + 150
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            if port == 2 and loss_at < cycle < back_at:
                continue
            kinds = [k for k in (EV_B, EV_R, EV_AW, EV_W, EV_AR) if rng.random() < 0.55]
            events = [random_event(rng, kind, cycle, list(range(32)), regions) for kind in kinds]
            case.port_record(port, cycle, events)
            if port == 2 and cycle == loss_at:
                case.loss(2, cycle, 0b1000)
        case.cycle_done(cycle)
        if cycle == case.first + length - 400:
            case.end_capture(cycle, 40)
    return case


def drain(length):
    """Port 1 loses its link while seven records are still to pass its port core: the
    one in the pipeline and six in the record FIFO, one of them with a 16-beat W
    replay. The port is no longer live, so the other ports' later cycles are released
    while it drains its records for another 65 core cycles, and its loss record comes
    last. Port 1 runs 45 core cycles behind the others, its queue backlog."""
    case = Case("drain", 4, length, skews=[0, 45, 9, 4])
    rng = case.rng
    regions = [0x10_0000_0000, 0x20_0000_0000]
    rates = [6, 8, 6, 6]
    # Port 1 keeps only AR, so its drained records reach the merge a few core cycles
    # apart and the merge runs dry in between. A resume level of 8 records keeps the
    # other ports' stored records steady.
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x10 if port == 1 else 0x1F)
        case.settings.trace(port, TRACE_BUDGET, rates[port] | 8 << 8)
    loss_at = case.first + length // 2
    drained = range(loss_at - 6, loss_at + 1)
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            if port == 1 and cycle > loss_at:
                continue
            if port == 1 and cycle in drained:
                # the drained events leave the port core back to back, from 15 core
                # cycles (the pipeline) after the loss
                if cycle == drained[0]:
                    loss_time = case.free_at[1]
                    case.loss(1, loss_at, 0b1000, time=loss_time)
                events = flood_record(case, 1, cycle)
                if cycle == drained[1]:
                    events[3:3] = [random_event(rng, EV_W, cycle, [0], regions) for _ in range(16)]
                case.port_record(1, cycle, events, start=loss_time + 15)
                continue
            odds = 0.12 if port == 1 else 0.3
            kinds = [k for k in (EV_B, EV_R, EV_AW, EV_W, EV_AR) if rng.random() < odds]
            events = [random_event(rng, kind, cycle, list(range(16)), regions) for kind in kinds]
            case.port_record(port, cycle, events)
        case.cycle_done(cycle)
    case.end_capture(case.first + length - 1, 0)
    return case


def losses(length):
    """Second losses before the first loss's record is written. Ports 0 and 1 send no
    events for a few records before their links are lost, as a resynchronizing port
    does, and the port core answers each loss 600 core cycles after the one before,
    far later than a real drain. Port 0 loses its link again 300 core cycles after the
    first loss, and port 1 in the core cycle of the first answer. Both loss records of
    each port must be stored, in order, and the other ports run on."""
    case = Case("losses", 5, length, skews=[0, 6, 11, 3])
    rng = case.rng
    regions = [0x10_0000_0000, 0x20_0000_0000]
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8 | 8 << 8)
    walk = 600
    # port: (last good cycle of the first loss, cycles of silence before it, second
    # loss after this many core cycles, its last good cycle, in the cycle of an answer)
    plans = {0: (case.first + 110, 10, 300, case.first + 150, False),
             1: (case.first + 260, 8, walk, case.first + 330, True)}
    resume = {}
    for port, (last_good, quiet, after, second_good, with_done) in plans.items():
        arrival = case.skews[port] + int((last_good - case.first) * CORE_PER_CYCLE)
        first_loss = arrival + 20
        second_loss = first_loss + after
        resume[port] = (last_good - quiet, second_good,
                        (first_loss, second_loss, first_loss + walk, first_loss + 2 * walk))
    done = set()
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            if port in resume:
                silent_from, second_good, (first_loss, second_loss, first_done, second_done) = resume[port]
                last_good, _, _, _, with_done = plans[port]
                arrival = case.skews[port] + int((cycle - case.first) * CORE_PER_CYCLE)
                if cycle == last_good and port not in done:
                    done.add(port)
                    case.loss(port, last_good, 0b1000, time=first_loss)
                    if with_done:
                        case.loss(port, second_good, 0b1000, time=first_done, drained=True)
                    else:
                        case.loss(port, second_good, 0b1000, time=second_loss)
                        case.drained(port, first_done)
                    case.drained(port, second_done)
                if cycle > silent_from and arrival < second_done + 20:
                    continue
            kinds = [k for k in (EV_B, EV_R, EV_AW, EV_W, EV_AR) if rng.random() < 0.3]
            events = [random_event(rng, kind, cycle, list(range(16)), regions) for kind in kinds]
            case.port_record(port, cycle, events)
        case.cycle_done(cycle)
    case.end_capture(case.first + length - 1, 0)
    return case


def readout(length, quiet):
    """The oversubscribed flood without a capture end: the host stops the trace once
    every port has sent a few records with no events after it. No port reaches its
    resume level in the quiet cycles, so no gap record falls in them, and the ring holds
    the same records whichever cycle the merge holds back at the stop."""
    case = Case("readout", 6, length + quiet, skews=[0, 13, 40, 5])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8)
    last = case.first + length - 1
    stop = last + quiet
    for cycle in range(case.first, stop + 1):
        for port in range(PORTS):
            flood = cycle <= last
            case.port_record(port, cycle, flood_record(case, port, cycle) if flood else [])
        case.cycle_done(cycle)
    late = [item for item in case.capture.trace if item[0] > last]
    assert not late, f"readout: {len(late)} records after the flood"
    case.break_cycle = stop
    case.end_cycle = stop
    case.meta.append(f"stop {stop:010x}")
    return case


def loss_order(length):
    """Losses whose port has already delivered its last good cycle X when the sequencer
    releases X, with loss_valid 0 to 44 core cycles after released_cycle shows X and
    loss_drained 12 to 18 cycles after that. Each port stays live until 4 cycles after
    its loss_drained, so X + 1 is released only then. The lost port has one event in X
    and every other port five. Ports 0, 1 and 2 lose their links alone in turn, then
    all four within 10 prototype cycles, and port 0 once more after it has relocked.
    Each loss record must sit right behind its port's events of X and ahead of the
    higher ports' records of X."""
    case = Case("loss_order", 7, length, skews=[12, 0, 4, 8])
    rng = case.rng
    regions = [0x10_0000_0000, 0x20_0000_0000]
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8 | 8 << 8)
    first = case.first
    # (port, last good cycle, core cycles from released_cycle to loss_valid, drain)
    alone = [(index % 3, first + 40 + 45 * index, 4 * index, 12 + 2 * (index % 4))
             for index in range(12)]
    cluster = first + 40 + 45 * 12 + 30
    plans = alone + [(0, cluster, 16, 14), (1, cluster + 2, 4, 18), (2, cluster + 5, 22, 12),
                     (3, cluster + 9, 12, 16), (0, cluster + 150, 28, 14)]
    # a relocked port sends again 120 prototype cycles (900 core cycles) after its loss
    outage = 120
    out = {}
    for port, last_good, _, _ in plans:
        out.setdefault(port, []).append(range(last_good + 1, last_good + 1 + outage))
    losses_at = {last_good: [plan for plan in plans if plan[1] == last_good]
                 for _, last_good, _, _ in plans}

    def away(port, cycle):
        return any(cycle in span for span in out.get(port, []))

    for cycle in range(first, first + length):
        for port in range(PORTS):
            if away(port, cycle):
                continue
            if any(plan[0] == port for plan in losses_at.get(cycle, [])):
                # one event, so the port's head register in the merge is soon empty
                events = [random_event(rng, rng.choice((EV_B, EV_R, EV_AW, EV_W, EV_AR)), cycle,
                                       list(range(16)), regions)]
            elif cycle in losses_at:
                events = flood_record(case, port, cycle)
            else:
                kinds = [k for k in (EV_B, EV_R, EV_AW, EV_W, EV_AR) if rng.random() < 0.08]
                events = [random_event(rng, kind, cycle, list(range(16)), regions) for kind in kinds]
            case.port_record(port, cycle, events)
        for port, last_good, delay, drain in losses_at.get(cycle, []):
            # the testbench's released_cycle follows the last end-of-cycle line by 3
            released = 3 + max(case.free_at[other] - 1 for other in range(PORTS)
                               if not away(other, cycle))
            case.loss(port, last_good, 0b1000, time=released + delay)
            case.drained(port, released + delay + drain)
        case.cycle_done(cycle)
    case.end_capture(first + length - 1, 0)
    case.meta.append("live_until_drained 1")

    # each lone loss record must have a record of its cycle from a higher port behind it
    records = case.capture.trace_records()
    for port, last_good, _, _ in alone:
        at = next(i for i, r in enumerate(records)
                  if r & 7 == 7 and (r >> 3) & 3 == port and (r >> 5) & (1 << 40) - 1 == last_good)
        behind = records[at + 1]
        assert (behind >> 5) & (1 << 40) - 1 == last_good and (behind >> 3) & 3 > port, \
            f"loss_order: the loss record of port {port} has no higher port's record of its cycle behind it"
    return case


def light_record(case, port, cycle, odds):
    kinds = [k for k in (EV_B, EV_R, EV_AW, EV_W, EV_AR) if case.rng.random() < odds]
    return [random_event(case.rng, kind, cycle, list(range(16)), [0x10_0000_0000, 0x20_0000_0000])
            for kind in kinds]


def stream_settings(case, rate, resume=8):
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, rate | resume << 8)
    case.follow()


NEVER = (1 << 40) - 1


def stop_ended(length):
    """Light traffic, then a flood in the last cycle, after which the prototype sends
    nothing more and released_cycle stays at that cycle. The host stops the trace
    600 core cycles after the release, and the ring must hold the last cycle's
    records too."""
    case = Case("stop_ended", 8, length, skews=[0, 13, 40, 5])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 12 | 8 << 8)
    last = case.first + length - 1
    for cycle in range(case.first, last + 1):
        for port in range(PORTS):
            events = flood_record(case, port, cycle) if cycle == last else light_record(case, port, cycle, 0.1)
            case.port_record(port, cycle, events)
        case.cycle_done(cycle)
    newest = [item for item in case.capture.trace if item[0] == last]
    assert len(newest) == 4 * 5, f"stop_ended: {len(newest)} records in the last cycle"
    case.break_cycle = last
    case.end_cycle = last
    case.meta += [f"stop {last:010x}", f"stop_after {600:x}"]
    return case


def restart_end(length, break_at, post_count):
    """A capture end while traffic runs on; the host restarts the stopped trace (or
    releases the stop latch) and stops it again after a quiet tail. Every cycle from
    the end onwards has records, so the records of the newest released cycle at the
    restart are in the head registers and FIFOs."""
    case = Case("restart_end", 9, length, skews=[0, 13, 40, 5])
    stream_settings(case, 12)
    traffic = case.first + length - 12
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            events = light_record(case, port, cycle, 0.14) if cycle <= traffic else []
            # one port in turn always sends, so no cycle of the traffic is empty
            if cycle <= traffic and port == cycle % PORTS and not events:
                events = light_record(case, port, cycle, 1.0)[:1]
            case.port_record(port, cycle, events)
        case.cycle_done(cycle)
        if cycle == case.first + break_at:
            case.end_capture(cycle, post_count)
    case.meta += ["restart_end 1", f"second_stop {case.first + length - 1:010x}"]
    return case


def restart_running(length, restart_at):
    """Traffic without a capture end. The host restarts the running trace once
    released_cycle reaches restart_at, in a run of flooded cycles whose records still
    wait in the FIFOs and head registers, and stops it again after a quiet tail."""
    case = Case("restart_running", 10, length, skews=[0, 13, 40, 5])
    stream_settings(case, 12)
    traffic = case.first + length - 12
    burst = range(case.first + restart_at - 6, case.first + restart_at + 3)
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            if cycle in burst:
                events = flood_record(case, port, cycle)
            elif cycle <= traffic:
                events = light_record(case, port, cycle, 0.12)
            else:
                events = []
            case.port_record(port, cycle, events)
        case.cycle_done(cycle)
    case.break_cycle = NEVER
    case.end_cycle = NEVER
    case.meta += [f"restart_at {case.first + restart_at:010x}",
                  f"second_stop {case.first + length - 1:010x}"]
    return case


def restart_stop(length, rounds):
    """Light traffic without a capture end, long enough for the host's rounds of a
    restart and a stop k core cycles after it."""
    case = Case("restart_stop", 11, length, skews=[0, 13, 40, 5])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8 | 8 << 8)
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            case.port_record(port, cycle, light_record(case, port, cycle, 0.06))
        case.cycle_done(cycle)
    case.break_cycle = NEVER
    case.end_cycle = NEVER
    case.meta.append(f"restart_stop {rounds:x}")
    return case


def restart_partial(first_length, quiet, second_length):
    """A host stop after a first stretch of traffic and a quiet tail, a partial read of
    the ring, a restart in the quiet cycles that follow, then a second stretch of
    traffic, which must be stored alone, and a second host stop."""
    length = first_length + quiet + second_length + 12
    case = Case("restart_partial", 12, length, skews=[0, 13, 40, 5])
    stream_settings(case, 12)
    stop = case.first + first_length + 8
    second = range(case.first + first_length + quiet, case.first + first_length + quiet + second_length)
    for cycle in range(case.first, case.first + length):
        for port in range(PORTS):
            busy = cycle < case.first + first_length or cycle in second
            case.port_record(port, cycle, light_record(case, port, cycle, 0.2) if busy else [])
        case.cycle_done(cycle)
    case.break_cycle = stop
    case.end_cycle = stop
    stored = sum(1 for item in case.capture.trace if item[0] <= stop)
    assert 4 * stored > 1558 + 257, f"restart_partial: {stored} records before the stop"
    case.meta += [f"stop {stop:010x}", f"partial {1558:x} {257:x}",
                  f"second_stop {case.first + length - 1:010x}"]
    # the first ring: every record up to the first stop
    case.capture.capture_end = stop
    return case


def loss_held(name, length, hold):
    """A port loses its link after delivering cycle X, and the prototype is held
    after X for `hold` core cycles, so released_cycle stays at X. loss_valid comes 20
    to 200 core cycles after released_cycle shows X, and loss_drained 14 cycles
    later. The lost port has one event in X and every other port five. Each loss
    record must sit behind its port's events of X and ahead of the higher ports'
    records of X. A hold of 600 lets X settle in the merge before X + 1 is released,
    and one of 240 does not."""
    case = Case(name, 13, length, skews=[12, 0, 4, 8])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_BUDGET, 8 | 8 << 8)
    first = case.first
    delays = [20, 50, 80, 110, 140, 170, 200, 35, 125]
    plans = [(index % 3, first + 40 + 60 * index, delay) for index, delay in enumerate(delays)]
    outage = 30
    out = {}
    for port, last_good, _ in plans:
        out.setdefault(port, []).append(range(last_good + 1, last_good + 1 + outage))
    losses_at = {last_good: (port, delay) for port, last_good, delay in plans}

    def away(port, cycle):
        return any(cycle in span for span in out.get(port, []))

    for cycle in range(first, first + length):
        for port in range(PORTS):
            if away(port, cycle):
                continue
            if cycle in losses_at and losses_at[cycle][0] == port:
                events = [random_event(case.rng, case.rng.choice((EV_B, EV_R, EV_AW, EV_W, EV_AR)),
                                       cycle, list(range(16)), [0x10_0000_0000])]
            elif cycle in losses_at:
                events = flood_record(case, port, cycle)
            else:
                events = light_record(case, port, cycle, 0.08)
            case.port_record(port, cycle, events)
        if cycle in losses_at:
            port, delay = losses_at[cycle]
            released = 3 + max(case.free_at[other] - 1 for other in range(PORTS) if not away(other, cycle))
            case.loss(port, cycle, 0b1000, time=released + delay)
            case.drained(port, released + delay + 14)
            # the prototype is held after X, and runs on once the hold is over
            case.held += hold
        case.cycle_done(cycle)
    case.end_capture(first + length - 1, 0)
    case.meta.append("live_until_drained 1")

    records = case.capture.trace_records()
    for port, last_good, _ in plans:
        at = next(i for i, r in enumerate(records)
                  if r & 7 == 7 and (r >> 3) & 3 == port and (r >> 5) & NEVER == last_good)
        behind = records[at + 1]
        assert (behind >> 5) & NEVER == last_good and (behind >> 3) & 3 > port, \
            f"{name}: the loss record of port {port} has no higher port's record of its cycle behind it"
    return case


def whole_restarts(name, seed, counts, gaps):
    """Restarts of the whole prototype while clk_sdram alone is in reset, so every count
    waits in the port FIFOs at once. Each count is (first cycle, first cycle with events,
    last cycle with events, last cycle), and every channel handshakes with probability
    0.1 a cycle. A count other than the last ends with a loss on every port when the
    record after its last cycle was due, last good cycle its last, and loss_drained 10
    core cycles later; the next count's records start gaps[i] core cycles after the
    sequencer forgets. The last count ends with quiet cycles and the prototype holds,
    and clk_sdram leaves reset 400 core cycles after its last record.

    The model keeps one Capture, so the budgets run on across the counts, and each
    count's records are taken out of it at its end: the first ring is every count in
    turn, each in order of cycle, port and event, with its loss records. After the host
    stop the trace restarts with the prototype held, and 0x1E0 cycles of traffic
    follow up to a capture end at their last cycle, which is the second ring."""
    case = Case(name, seed, 0, skews=[0, 13, 40, 5], first_cycle=counts[0][0])
    for port in range(PORTS):
        case.settings.trace(port, TRACE_FILTER, 0x1F)
        case.settings.trace(port, TRACE_ID, 0)
        case.settings.trace(port, TRACE_RANGES, 0)
        case.settings.trace(port, TRACE_BUDGET, 8)
    ring = []
    case.held = 100
    for index, (first, busy_from, busy_to, last) in enumerate(counts):
        case.first = first
        for cycle in range(first, last + 1):
            for port in range(PORTS):
                busy = busy_from <= cycle <= busy_to
                case.port_record(port, cycle, light_record(case, port, cycle, 0.1) if busy else [])
        if index == len(counts) - 1:
            break
        drained = 0
        for port in range(PORTS):
            due = case.held + case.skews[port] + int((last + 1 - first) * CORE_PER_CYCLE)
            time = max(due, case.free_at[port])
            case.loss(port, last, 0b1000, time=time)
            case.drained(port, time + 10)
            drained = max(drained, time + 10)
        ring += case.capture.trace_records()
        case.capture.trace = []
        # port_live falls 4 core cycles after the last loss_drained, and the released
        # cycle reaches the unit 4 core cycles after the sequencer forgets it
        case.held = drained + 9 + gaps[index]
        case.free_at = [0] * PORTS
    ring += case.capture.trace_records()
    case.records = ring
    case.meta.append(f"dropped_first {' '.join(f'{d:x}' for d in case.capture.trace_dropped)}")

    hold = max(case.free_at)
    case.meta += [f"counts {len(counts) - 1:x}", f"sdram_hold {hold + 400:x}", f"pause {hold + 401:x}"]

    # trace restart with the prototype held at the last cycle, then the new traffic
    held_at = counts[-1][3]
    case.capture.restart(held_at)
    case.held = hold + 450
    case.first = held_at + 1
    busy_to = held_at + 0x1E0
    for cycle in range(held_at + 1, busy_to + 9):
        for port in range(PORTS):
            busy = cycle <= busy_to
            case.port_record(port, cycle, light_record(case, port, cycle, 0.1) if busy else [])
        if cycle == busy_to - 0x10:
            case.end_capture(cycle, 0x10)
        case.cycle_done(cycle)
    case.rings["restarted.txt"] = case.capture.trace_records()
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "trace"))
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    for case in (oversubscribed(1500), skewed(1100, 1000), filters(1600), drain(400), losses(600),
                 readout(1700, 8), loss_order(900), stop_ended(300), restart_end(420, 150, 20),
                 restart_running(360, 150), restart_stop(4000, 40), restart_partial(260, 240, 150),
                 loss_held("loss_held", 640, 600), loss_held("loss_held_short", 640, 240),
                 whole_restarts("backlog_twice", 14,
                                [(0x3A_B2BA_9D04, 0x3A_B2BA_9DA4, 0x3A_B2BA_9E43, 0x3A_B2BA_9E43),
                                 (0x1174, 0x1174, 0x122F, 0x122F),
                                 (0x1F20, 0x1F20, 0x1FA1, 0x1FC1)], [225, 1500]),
                 whole_restarts("backlog_thrice", 15,
                                [(0x3A_B2BA_9D04, 0x3A_B2BA_9DA4, 0x3A_B2BA_9E43, 0x3A_B2BA_9E43),
                                 (0x1174, 0x1174, 0x122F, 0x122F),
                                 (0x1F20, 0x1F20, 0x1FA1, 0x1FA1),
                                 (0x0C31, 0x0C31, 0x0CB2, 0x0CD2)], [1500, 225, 800])):
        records = case.write(out / case.name)
        gaps = sum(1 for r in records if r & 7 == 5)
        print(f"{case.name}: {len(records)} records, {gaps} gap records, "
              f"dropped {case.capture.trace_dropped}")


if __name__ == "__main__":
    main()
