"""History, latency statistics and trace of the four ports, frozen at the capture
end of the first breakpoint, or of the first one after a trace restart."""

from dataclasses import dataclass, field

from .matchers import DATA_MASKS
from .tracker import EV_AR, EV_AW, EV_B, EV_NONE, EV_R, EV_W

HISTORY_DEPTH = 2048
HISTOGRAM_BINS = 512
KIND_GAP = 5
KIND_OVERFLOW_GAP = 6
KIND_LOSS = 7
TOKEN = 16                 # one record, in sixteenths
BUCKET_LIMIT = 64 * TOKEN
RESUME_DEFAULT = 32


@dataclass
class TraceSettings:
    kinds: int = 0          # bit per event kind, B 0 to AR 4
    conditions: int = 0
    id_value: int = 0
    id_mask: int = 0
    ranges: int = 0
    masks: int = 0          # data-mask set, tested on W and R beats only
    rate: int = 0           # sixteenths of a record a cycle, 0 to 32
    resume: int = 0         # records, 0 is taken as 32
    shift: int = 0          # histogram bin shift


@dataclass
class Bucket:
    tokens: int = 0
    dropping: bool = False
    dropped: int = 0
    first_dropped: int = 0


@dataclass
class Latency:
    count: int = 0
    minimum: int = 0
    maximum: int = 0
    total: int = 0
    bins: dict = field(default_factory=dict)


def history_entry(event, end_of_cycle):
    """144-bit history entry of a pipeline event."""
    value = event.kind | int(end_of_cycle) << 3 | (event.cycle & (1 << 40) - 1) << 4
    value |= (event.id & 0xFF) << 44 | int(event.dropped) << 52
    return value | _payload(event, history=True) << 53


def trace_record(event, port):
    value = event.kind | port << 3 | (event.cycle & (1 << 40) - 1) << 5 | (event.id & 0xFF) << 45
    return value | _payload(event, history=False) << 53


def _payload(event, history):
    if event.kind in (EV_AW, EV_AR):
        value = event.addr | event.length << 40 | event.size << 48 | event.burst << 51
        return value | event.user << 53 if history else value
    if event.kind == EV_W:
        return event.data | event.strb << 64 | event.last << 72
    if event.kind == EV_R:
        return event.data | event.resp << 64 | event.last << 66
    if event.kind == EV_B:
        return event.resp if history else event.resp | min(event.latency, 0xFFFF) << 2
    return 0


def loss_payload(last_good, reason):
    return (last_good & (1 << 40) - 1) | (reason & 0xF) << 40


def gap_record(port, cycle, dropped, first_cycle):
    return (KIND_GAP | port << 3 | (cycle & (1 << 40) - 1) << 5
            | (dropped & 0xFFFFFFFF) << 53 | (first_cycle & (1 << 40) - 1) << 85)


class Capture:
    def __init__(self, ports=4):
        self.settings = [TraceSettings() for _ in range(ports)]
        self.history = [[] for _ in range(ports)]
        self.buckets = [Bucket() for _ in range(ports)]
        self.latency = [[Latency(), Latency()] for _ in range(ports)]
        self.trace = []            # (cycle, port, position, record)
        self.trace_dropped = [0] * ports
        self.capture_end = None
        self.frozen = False
        self.floor = None          # newest released cycle at the last trace restart
        self.rings = []            # (released cycle, records) of every ring a restart ended

    def recorded(self, events):
        """Events that history and trace see: every channel event, with a staged W
        beat taken when it is replayed. The last of them ends the cycle."""
        return [event for event in events if event.kind != EV_NONE and not event.staged]

    def port_cycle(self, port, cycle, events, match):
        """Latency statistics run on after the capture end, history and trace stop."""
        recorded = self.recorded(events)
        for event in recorded:
            self._latency(port, event)
        if self.frozen:
            return
        if events:
            self._refill(port, cycle)
        for position, event in enumerate(recorded):
            self.history[port].append(history_entry(event, position == len(recorded) - 1))
            if self._keep(port, event, match):
                self._store(port, cycle, position, trace_record(event, port))

    def loss(self, port, last_good, reason):
        """A loss belongs to the capture when its first lost cycle, last_good + 1, is at
        or before the capture end; its history entry and trace record are then kept, and
        otherwise neither is. The trace record sorts after the port's last good cycle."""
        if self.frozen or (self.capture_end is not None and last_good + 1 > self.capture_end):
            return
        entry = KIND_LOSS | (last_good & (1 << 40) - 1) << 4 | loss_payload(last_good, reason) << 53
        self.history[port].append(entry)
        record = KIND_LOSS | port << 3 | (last_good & (1 << 40) - 1) << 5
        self.trace.append((last_good, port, 1 << 20, record | loss_payload(last_good, reason) << 53))

    def restart(self, released):
        """A trace restart keeps the ring so far as an earlier one and starts a new
        capture. The new ring holds only cycles after the newest released one, also
        when a record of that cycle or earlier, such as a loss record, comes later."""
        self.rings.append((released, self.trace_records()))
        self.trace = []
        self.floor = released
        self.capture_end = None
        self.frozen = False

    def end_cycle(self, cycle):
        if self.capture_end is not None and cycle >= self.capture_end:
            self.frozen = True

    def breakpoint(self, cycle, post_count, override=None):
        if self.capture_end is None:
            self.capture_end = override if override is not None else cycle + post_count

    # latency

    def _latency(self, port, event):
        if not (event.completion and event.eligible):
            return
        stats = self.latency[port][1 - event.write]
        latency = min(event.latency, 0xFFFF)
        if stats.count == 0:
            stats.minimum = stats.maximum = latency
        stats.count += 1
        stats.minimum = min(stats.minimum, latency)
        stats.maximum = max(stats.maximum, latency)
        stats.total += latency
        index = min(latency >> self.settings[port].shift, HISTOGRAM_BINS - 1)
        stats.bins[index] = stats.bins.get(index, 0) + 1

    # trace filter and budget

    def _keep(self, port, event, match):
        settings = self.settings[port]
        if not settings.kinds >> event.kind & 1:
            return False
        if (event.id ^ settings.id_value) & settings.id_mask:
            return False
        if settings.ranges and not settings.ranges & match.range_hits(event.addr):
            return False
        if settings.masks and event.kind in (EV_W, EV_R) and not any(
                settings.masks >> index & 1 and match.mask_ok(index, event.data, event.strb)
                for index in range(DATA_MASKS)):
            return False
        if settings.conditions and not settings.conditions & event.hits:
            return False
        return True

    def _refill(self, port, cycle):
        bucket = self.buckets[port]
        settings = self.settings[port]
        bucket.tokens = min(BUCKET_LIMIT, bucket.tokens + settings.rate)
        resume = (settings.resume or RESUME_DEFAULT) * TOKEN
        if bucket.dropping and bucket.tokens >= resume:
            bucket.tokens -= TOKEN
            bucket.dropping = False
            record = gap_record(port, cycle, bucket.dropped, bucket.first_dropped)
            self.trace.append((cycle, port, -1, record))
            bucket.dropped = 0

    def _store(self, port, cycle, position, record):
        bucket = self.buckets[port]
        if not bucket.dropping and bucket.tokens >= TOKEN:
            bucket.tokens -= TOKEN
            self.trace.append((cycle, port, position, record))
            return
        if not bucket.dropping:
            bucket.dropping = True
            bucket.first_dropped = cycle
        bucket.dropped += 1
        self.trace_dropped[port] += 1

    # results

    def frozen_history(self, port):
        return self.history[port][-HISTORY_DEPTH:]

    def trace_records(self):
        ordered = sorted(self.trace, key=lambda item: item[:3])
        end = self.capture_end
        return [item[3] for item in ordered if (end is None or item[0] <= end)
                and (self.floor is None or item[0] > self.floor)]
