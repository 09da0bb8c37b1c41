"""Four ports, the sequencer, the counters and the breakpoint log, run cycle by
cycle over a scenario."""

from dataclasses import dataclass, field

from . import sequencer as seq
from .frames import Record, StreamCounts
from .history import Capture
from .scenario import HOLDOFF_WALK
from .matchers import CONDITIONS, USER_BASE, PortMatch
from .registers import (ARM, CONTROL, DISARM, HISTOGRAM_SHIFT, PORT_BASE, PORT_STRIDE,
                        POST_COUNT, RELEASE, RESTART_TRACE, SETTLE, STEP_BASE, STEPS, STOP,
                        TRACE_BUDGET, TRACE_FILTER, TRACE_ID, TRACE_RANGES, TRIGGER_OUT)
from .tracker import Overflow, PortTracker

PORTS = 4

CONTROL_FLUSH_SHIFT = 8
SETTLE_DEFAULT = 4096

COUNTER_NAMES = ("RECORDS", "LOSSES", "OVERFLOWS", "UNTRACKED", "ANOMALIES", "HITS",
                 "OUTSTANDING")


@dataclass
class Hit:
    cycle: int
    port: int
    condition: int
    read: int
    id: int
    addr: int
    latency: int
    kind: int = 0


@dataclass
class Resync:
    """What the model assumes, or was told, about one resynchronization."""

    port: int
    cause: str               # start, loss, overflow, flush
    flush_cycle: int         # first cycle not processed
    resume: int = None
    hits_on: int = None
    syncs: dict = field(default_factory=dict)     # (read, id) -> cycle


class PortRun:
    """Link-side state of one port around its tracker."""

    def __init__(self, number):
        self.number = number
        self.match = PortMatch()
        self.tracker = PortTracker(self.match)
        self.counts = StreamCounts()
        self.records = 0
        self.losses = 0
        self.overflows = 0
        self.dropping = True
        self.received = False
        self.resync = None
        self.events = {}       # cycle -> list of PortEvent
        self.resyncs = []


class Pod:
    def __init__(self, scenario, initial_resync=True):
        self.scenario = scenario
        self.ports = [PortRun(p) for p in range(PORTS)]
        self.sequencer = seq.Sequencer()
        self.settle = SETTLE_DEFAULT
        self.post_count = 0
        self.trigger_out = 0
        self.stop_latch = False
        self.log = []
        self.hits = []
        self.breakpoints = []
        self.break_count = 0
        self.initial_resync = initial_resync
        self.resume_overrides = {p: sorted(scenario.resume.get(p, [])) for p in range(PORTS)}
        self.hits_on_overrides = {p: sorted(scenario.hits_on.get(p, [])) for p in range(PORTS)}
        self.released = None
        self.admission = seq.Admission(PORTS)
        self.offsets = [scenario.count_offsets.get(port, 0) for port in range(PORTS)]
        self.live_since = [None] * PORTS
        self.capture = Capture(PORTS)
        self.holdoffs = self._assign_holdoffs()

    def _assign_holdoffs(self):
        """Give each holdoff line the port's COND_USER writes of the latest settings
        cycle at or before the line's cycle plus one: {(port, settings cycle): (cycle,
        event, count)}."""
        taken = {}
        for port in range(PORTS):
            cycles = sorted({cycle for cycle, address, _ in self.scenario.settings
                             if self._user_offset(address, port) is not None})
            for line in sorted(line[1:] for line in self.scenario.holdoffs if line[0] == port):
                cycle = line[0]
                earlier = [settings for settings in cycles if settings <= cycle + 1]
                if not earlier:
                    raise ValueError(f"holdoff line of port {port} at cycle {cycle:#x} has no "
                                     "COND_USER write at or before the next cycle")
                if (port, earlier[-1]) in taken:
                    raise ValueError(f"two holdoff lines of port {port} take the COND_USER "
                                     f"writes of cycle {earlier[-1]:#x}")
                taken[(port, earlier[-1])] = line
        for (port, settings), (cycle, _, count) in taken.items():
            writes = sum(1 for at, address, _ in self.scenario.settings
                         if at == settings and self._user_offset(address, port) is not None)
            others = any(line[0] != port for line in self.scenario.holdoffs)
            if count > HOLDOFF_WALK and writes == 1 and not others:
                raise ValueError(f"holdoff line of port {port} at cycle {cycle:#x} covers {count} "
                                 f"events, more than one walk can hold off ({HOLDOFF_WALK})")
        return taken

    @staticmethod
    def _user_offset(address, port):
        offset = address - PORT_BASE - PORT_STRIDE * port
        return offset if USER_BASE <= offset < USER_BASE + CONDITIONS else None

    # host writes

    def write(self, address, data, cycle):
        if address >= PORT_BASE:
            port, offset = divmod(address - PORT_BASE, PORT_STRIDE)
            if port >= PORTS:
                return
            holdoff = self.holdoffs.get((port, cycle))
            if holdoff is not None and self._user_offset(address, port) is not None:
                self._defer_user_write(port, holdoff, offset, data)
            elif not self.ports[port].match.write(offset, data):
                self._trace_setting(port, offset, data)
            return
        if address == CONTROL:
            if data & STOP:
                self.stop_latch = True
            if data & RELEASE and not data & STOP:
                self.stop_latch = False
            if data & DISARM:
                self.sequencer.disarm()
            if data & ARM:
                self.sequencer.arm()
            if data & RESTART_TRACE:
                released = self.released
                self.capture.restart(self.scenario.first_cycle - 1 if released is None else released)
            for port in range(PORTS):
                if data >> (CONTROL_FLUSH_SHIFT + port) & 1:
                    self._host_flush(self.ports[port], cycle)
        elif address == STEPS:
            self.sequencer.steps_in_use = (data & 3) + 1
        elif address == TRIGGER_OUT:
            self.trigger_out = data & 0xFF07
        elif address == SETTLE:
            self.settle = data & 0xFFFFFFFF
        elif address == POST_COUNT:
            self.post_count = data & 0xFFFFFFFF
        elif STEP_BASE <= address < STEP_BASE + 4 * seq.STEPS:
            index, word = divmod(address - STEP_BASE, 4)
            step = self.sequencer.steps[index]
            if word == 0:
                step.sources = (step.sources & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
            elif word == 1:
                step.sources = (step.sources & 0xFFFFFFFF) | ((data & 0xF) << 32)
            elif word == 2:
                step.count = data & 0xFFFF
            else:
                step.window = data & 0xFFFFFF

    def _defer_user_write(self, port, holdoff, offset, data):
        """Writes of one settings cycle share one schedule entry, made at the first."""
        match = self.ports[port].match
        for entry in match.pending:
            if entry[:3] == holdoff:
                entry[3].append((offset, data))
                return
        match.schedule(*holdoff, [(offset, data)])

    def _trace_setting(self, port, offset, data):
        settings = self.capture.settings[port]
        if offset == TRACE_FILTER:
            settings.kinds = data & 0x1F
            settings.conditions = data >> 8 & 0xFF
        elif offset == TRACE_ID:
            settings.id_value = data & 0xFF
            settings.id_mask = data >> 8 & 0xFF
        elif offset == TRACE_RANGES:
            settings.ranges = data & 0xFFFF | (data >> 24 & 3) << 16
            settings.masks = data >> 16 & 0xFF
        elif offset == TRACE_BUDGET:
            settings.rate = min(data & 0x3F, 32)
            settings.resume = data >> 8 & 0x7F
        elif offset == HISTOGRAM_SHIFT:
            settings.shift = data & 7

    # log

    def _log(self, cycle_key, entry):
        self.log.append((cycle_key, entry))

    # flush and resume

    def _next_flush(self, port, after):
        """First cycle after `after` at which a known link event or host flush
        flushes the port again."""
        starts = [first for number, first, _ in self.scenario.pulls + self.scenario.resets
                  if number == port]
        starts += [cycle for number, cycle, _, _ in self.scenario.bit_errors if number == port]
        starts += [cycle for cycle, address, data in self.scenario.settings
                   if address == CONTROL and data >> (CONTROL_FLUSH_SHIFT + port) & 1]
        later = [cycle for cycle in starts if cycle > after]
        return min(later) if later else self.scenario.last_cycle + 1

    def _take_override(self, table, port, earliest, flush_cycle):
        """An override belongs to the flush it follows: at or after the earliest
        default, and ahead of the port's next flush."""
        limit = self._next_flush(port, flush_cycle)
        for value in table[port]:
            if earliest <= value < limit:
                table[port].remove(value)
                return value
        return None

    def _start_resync(self, run, cause, flush_cycle, earliest_resume):
        self.admission.leave(run.number)
        run.tracker.flush()
        run.dropping = True
        resume = self._take_override(self.resume_overrides, run.number, earliest_resume,
                                     flush_cycle)
        run.resync = Resync(run.number, cause, flush_cycle,
                            resume=resume if resume is not None else earliest_resume)
        run.resyncs.append(run.resync)

    def _host_flush(self, run, cycle):
        self._log(cycle, seq.LogEntry(seq.LOG_FLUSH, port=run.number,
                                      cycle=self._count(run.number, cycle - 1)))
        self._start_resync(run, "flush", cycle, cycle)

    def _resume(self, run, cycle):
        resync = run.resync
        tracker = run.tracker
        tracker.resume(run.counts.balance)
        self._log(cycle, seq.LogEntry(seq.LOG_RESUME, port=run.number,
                                      cycle=self._count(run.number, cycle)))
        self.admission.go_live(run.number, self._count(run.number, cycle))
        self.live_since[run.number] = cycle
        syncs = self.scenario.syncs.get(run.number, {})
        limit = self._next_flush(run.number, cycle)
        later = 0
        for read in (0, 1):
            for axi_id in range(256):
                at = syncs.get((read, axi_id))
                if at is not None and cycle < at < limit:
                    resync.syncs[(read, axi_id)] = at
                    later = max(later, at)
                else:
                    tracker.sync(read, axi_id, run.counts.outstanding[read][axi_id])
        # A hitson line ahead of the settle window or of the last sync would make
        # untracked transactions eligible, so it is left unmatched and refused later.
        hits_on = max(cycle + self.settle, later)
        given = self._take_override(self.hits_on_overrides, run.number, hits_on, cycle)
        resync.hits_on = given if given is not None else hits_on
        tracker.hits_from = resync.hits_on
        run.dropping = False

    # one cycle

    def _port_cycle(self, run, cycle, record):
        scenario = self.scenario
        port = run.number
        link = scenario.link_state(port, cycle)

        if link.reset_counts:
            run.counts.clear()

        if link.loss is not None:
            reason, last_good, earliest = link.loss
            run.losses += 1
            self._log(cycle, seq.LogEntry(seq.LOG_LOSS, port=port, cycle=self._count(port, last_good),
                                          reason=reason))
            self.capture.loss(port, last_good, reason)
            self._start_resync(run, "loss", cycle, earliest)

        resync = run.resync
        if run.dropping and resync is not None and cycle == resync.resume:
            self._resume(run, cycle)
        if not run.dropping and resync is not None:
            for key, at in list(resync.syncs.items()):
                if at == cycle:
                    run.tracker.sync(key[0], key[1], run.counts.outstanding[key[0]][key[1]])
            if cycle == resync.hits_on:
                self._log(cycle, seq.LogEntry(seq.LOG_HITS_ON, port=port,
                                              cycle=self._count(port, cycle)))

        events = []
        run.received = not link.lost
        if not link.lost:
            run.records += 1
            if not run.dropping:
                try:
                    events = run.tracker.process(cycle, record)
                except Overflow as overflow:
                    events = overflow.args[0] if overflow.args else []
                    run.overflows += 1
                    self._log(cycle, seq.LogEntry(seq.LOG_OVERFLOW, port=port,
                                                  cycle=self._count(port, cycle)))
                    self._start_resync(run, "overflow", cycle + 1, cycle + 1)
        run.counts.add(record)
        run.events[cycle] = events
        self.capture.port_cycle(port, cycle, events, run.match)
        return events

    def run(self):
        scenario = self.scenario
        first, last = scenario.first_cycle, scenario.last_cycle
        writes = sorted(scenario.settings, key=lambda item: item[0])
        position = 0
        triggers = scenario.trigger_sources()

        while position < len(writes) and writes[position][0] <= first:
            self.write(writes[position][1], writes[position][2], first)
            position += 1
        for run in self.ports:
            if self.initial_resync:
                self._start_resync(run, "start", first, first)
            else:
                run.dropping = False
                run.tracker.resume(0)
                for read in (0, 1):
                    for axi_id in range(256):
                        run.tracker.sync(read, axi_id, 0)
                run.tracker.hits_from = first
                self.admission.admit(run.number, self._count(run.number, first))

        for cycle in range(first, last + 1):
            while position < len(writes) and writes[position][0] <= cycle:
                self.write(writes[position][1], writes[position][2], cycle)
                position += 1
            sources = triggers.get(cycle, 0)
            first_event = {}
            admitted = self.admission.active()
            port_events = [self._port_cycle(run, cycle, scenario.records[run.number].get(cycle, Record()))
                           for run in self.ports]
            self._admission_cycle(cycle)
            kept = [port for port in admitted if self.ports[port].received]
            for run in self.ports:
                for event in port_events[run.number]:
                    reaches = run.number in kept
                    if reaches and event.end_of_cycle and event.trigger:
                        sources |= 1 << seq.PROTOTYPE_TRIGGER
                    for condition in range(8):
                        if not event.hits >> condition & 1:
                            continue
                        hit = Hit(self._count(run.number, cycle), run.number, condition,
                                  1 - event.write, event.id, event.txn_addr,
                                  min(event.latency, 0xFFFF), event.kind)
                        self.hits.append(hit)
                        if reaches:
                            first_event.setdefault(8 * run.number + condition, hit)
                            sources |= 1 << (8 * run.number + condition)
            released = self._sequenced_cycle(cycle, kept, triggers)
            selected = self.sequencer.process(released, sources)
            self.released = released
            if selected is not None:
                self._breakpoint(released, selected, first_event, cycle)
                # the capture line names the end of the first breakpoint's capture only
                given = scenario.capture_end if self.break_count == 1 else None
                if given is not None:
                    self._check_capture_end(cycle)
                self.capture.breakpoint(cycle, self.post_count, given)
            self.capture.end_cycle(cycle)
        self._check_overrides()

    # admission

    def _count(self, port, cycle):
        """The count that the port's transmitter sends for a global cycle."""
        return cycle + self.offsets[port]

    def _admission_cycle(self, cycle):
        """The admission check of one cycle. A port's hits reach the sequencer from the
        cycle after it is admitted, and still in the cycle of its overflow. A note of
        a port's first check is ordered at the cycle it went live, as its entry names
        that record."""
        counts = {run.number: self._count(run.number, cycle) for run in self.ports
                  if run.received and not run.dropping}
        _, notes = self.admission.cycle(counts)
        for port, entry, first_check in notes:
            self._log(self.live_since[port] if first_check else cycle, entry)

    def _sequenced_cycle(self, cycle, kept, triggers):
        """The cycle number the sequencer releases: the count of the admitted ports.
        Admitted ports with different count offsets, and trigger inputs beside a count
        offset, are not modeled."""
        offsets = {self.offsets[port] for port in kept}
        if len(offsets) > 1:
            raise ValueError(f"cycle {cycle:#x}: admitted ports {kept} have different count "
                             "offsets, which the model does not follow")
        if any(self.offsets) and triggers:
            raise ValueError("trigger inputs with a count offset are not modeled")
        released = cycle + (offsets.pop() if offsets else 0)
        if self.released is not None and released <= self.released:
            raise ValueError(f"cycle {cycle:#x}: the admitted ports' count {released:#x} is not "
                             f"newer than the released cycle {self.released:#x}")
        return released

    def _breakpoint(self, cycle, selected, first_event, key=None):
        """The lowest selected source names the port and condition. A breakpoint on
        trigger sources alone carries them in the reason field instead."""
        self.break_count += 1
        self.stop_latch = True
        source = (selected & -selected).bit_length() - 1
        entry = seq.LogEntry(seq.LOG_BREAK, cycle=cycle)
        hit = first_event.get(source)
        if hit is not None:
            entry.port, entry.condition = divmod(source, 8)
            entry.read, entry.id = hit.read, hit.id
            entry.addr, entry.latency = hit.addr, hit.latency
        else:
            entry.reason = selected >> seq.TRIGGER_SOURCE & 0xF
        self.breakpoints.append((source, entry))
        self._log(cycle if key is None else key, entry)

    def _check_capture_end(self, cycle):
        """The capture ends at the earlier of c + P and the last cycle the prototype
        ran, which is never before c."""
        given = self.scenario.capture_end
        if given is None:
            return
        latest = cycle + self.post_count
        if given > latest:
            raise ValueError(f"capture end {given:#x} is later than the breakpoint cycle "
                             f"{cycle:#x} plus POST_COUNT {self.post_count:#x}")
        if given < cycle:
            raise ValueError(f"capture end {given:#x} is before the breakpoint cycle {cycle:#x}")

    def _check_overrides(self):
        rules = (("resume", self.resume_overrides, "at or after the default resume point"),
                 ("hitson", self.hits_on_overrides,
                  "at or after the resume point plus SETTLE and the last sync line"))
        for name, table, rule in rules:
            for port, values in table.items():
                if values:
                    raise ValueError(f"{name} lines for port {port} match no flush: "
                                     + ", ".join(f"{v:#x}" for v in values)
                                     + f" (a {name} line must lie {rule} of its flush, "
                                     "ahead of the next one)")
        if self.scenario.capture_end is not None and self.capture.capture_end is None:
            raise ValueError(f"capture end {self.scenario.capture_end:#x} given, but there "
                             "is no breakpoint")

    # results

    def ordered_log(self):
        """Entries in cycle order. Within a cycle the breakpoint goes first, then the
        ports in number order, each port's own entries in the order they were made."""
        keyed = []
        for index, (cycle, entry) in enumerate(self.log):
            rank = 0 if entry.type == seq.LOG_BREAK else 1 + entry.port
            keyed.append((cycle, rank, index, entry))
        keyed.sort(key=lambda item: item[:3])
        return [item[3] for item in keyed]

    def counters(self, port):
        run = self.ports[port]
        tracker = run.tracker
        return {
            "RECORDS": run.records,
            "LOSSES": run.losses,
            "OVERFLOWS": run.overflows,
            "UNTRACKED": tracker.untracked,
            "ANOMALIES": tracker.anomalies,
            "HITS": tracker.hits,
            "OUTSTANDING": tracker.outstanding[0] | tracker.outstanding[1] << 16,
        }

    def counter_exact(self, port, name):
        """RECORDS after a link loss depends on when the receiver relocked."""
        run = self.ports[port]
        return not (name == "RECORDS" and run.losses)


def predict(scenario, initial_resync=True):
    """Run the model over a scenario and return its results as plain data."""
    pod = Pod(scenario, initial_resync=initial_resync)
    pod.run()
    log = []
    for entry in pod.ordered_log():
        item = dict(vars(entry), type=seq.LOG_TYPE_NAMES[entry.type])
        item["entry"] = f"{entry.pack():032x}"
        log.append(item)
    breakpoints = []
    for source, entry in pod.breakpoints:
        breakpoints.append({"cycle": entry.cycle, "source": source, "port": entry.port,
                            "condition": entry.condition, "read": entry.read, "id": entry.id,
                            "addr": entry.addr, "latency": entry.latency})
    counters = [pod.counters(port) for port in range(PORTS)]
    inexact = [[name for name in COUNTER_NAMES if not pod.counter_exact(port, name)]
               for port in range(PORTS)]
    resyncs = []
    for run in pod.ports:
        for resync in run.resyncs:
            resyncs.append({"port": run.number, "cause": resync.cause,
                            "flush_cycle": resync.flush_cycle, "resume": resync.resume,
                            "hits_on": resync.hits_on})
    results = {
        "scenario": scenario.name,
        "hits": [vars(hit) for hit in pod.hits],
        "breakpoints": breakpoints,
        "log": log,
        "counters": counters,
        "inexact": inexact,
        "globals": {"LOG_COUNT": len(log), "BREAK_COUNT": pod.break_count,
                    "RELEASED": pod.released},
        "resyncs": resyncs,
    }
    capture = pod.capture
    results["capture_end"] = capture.capture_end
    results["latency"] = []
    for port in range(PORTS):
        for read in (0, 1):
            stats = capture.latency[port][read]
            results["latency"].append({"port": port, "read": read, "count": stats.count,
                                       "minimum": stats.minimum, "maximum": stats.maximum,
                                       "total": stats.total,
                                       "bins": {str(k): v for k, v in sorted(stats.bins.items())}})
    results["trace_dropped"] = list(capture.trace_dropped)
    results["trace"] = [f"{record:032x}" for record in capture.trace_records()]
    if capture.rings:
        results["rings"] = [{"released": released, "trace": [f"{record:032x}" for record in records]}
                            for released, records in capture.rings]
    results["history"] = [[f"{entry:036x}" for entry in capture.frozen_history(port)]
                          for port in range(PORTS)]
    return results, pod
