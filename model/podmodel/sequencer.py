"""Cross-port sequencer: steps, counts, windows and the breakpoint log entry."""

from dataclasses import dataclass

SOURCES = 36
STEPS = 4
TRIGGER_SOURCE = 32          # trigger inputs 0 to 2 are sources 32 to 34
PROTOTYPE_TRIGGER = 35

LOG_BREAK = 1
LOG_LOSS = 2
LOG_RESUME = 3
LOG_HITS_ON = 4
LOG_HELD_OUT = 5
LOG_ADMITTED = 6
LOG_OVERFLOW = 7
LOG_FLUSH = 8
LOG_TYPE_NAMES = {LOG_BREAK: "break", LOG_LOSS: "loss", LOG_RESUME: "resume",
                  LOG_HITS_ON: "hitson", LOG_HELD_OUT: "heldout", LOG_ADMITTED: "admitted",
                  LOG_OVERFLOW: "overflow", LOG_FLUSH: "flush"}

REASON_CRC = 1
REASON_CYCLE = 2
REASON_FRAMING = 4
REASON_CLOCK = 8


@dataclass
class LogEntry:
    type: int
    port: int = 0
    condition: int = 0
    read: int = 0
    id: int = 0
    cycle: int = 0
    addr: int = 0
    latency: int = 0
    reason: int = 0

    def pack(self):
        return (self.type & 0xF
                | (self.port & 3) << 4
                | (self.condition & 7) << 6
                | (self.read & 1) << 9
                | (self.id & 0xFF) << 10
                | (self.cycle & (1 << 40) - 1) << 18
                | (self.addr & (1 << 40) - 1) << 58
                | min(self.latency, 0xFFFF) << 98
                | (self.reason & 0x3FFF) << 114)

    @classmethod
    def unpack(cls, value):
        return cls(type=value & 0xF, port=value >> 4 & 3, condition=value >> 6 & 7,
                   read=value >> 9 & 1, id=value >> 10 & 0xFF,
                   cycle=value >> 18 & (1 << 40) - 1, addr=value >> 58 & (1 << 40) - 1,
                   latency=value >> 98 & 0xFFFF, reason=value >> 114 & 0x3FFF)


@dataclass
class Step:
    sources: int = 0
    count: int = 0
    window: int = 0


class Sequencer:
    def __init__(self):
        self.steps = [Step() for _ in range(STEPS)]
        self.steps_in_use = 1
        self.armed = False
        self.active = 0
        self.total = 0
        self.previous = 0

    def arm(self):
        self.armed = True
        self.active = 0
        self.total = 0

    def disarm(self):
        self.armed = False
        self.active = 0
        self.total = 0

    def process(self, cycle, sources):
        """One released cycle. Returns the sources of the cycle that completed the
        last step, or None."""
        if not self.armed:
            return None
        step = self.steps[self.active]
        if self.active and step.window and cycle > self.previous + step.window:
            self.active = 0
            self.total = 0
            step = self.steps[0]
        selected = sources & step.sources
        self.total += bin(selected).count("1")
        if self.total < max(step.count, 1):
            return None
        self.total = 0
        if self.active == self.steps_in_use - 1:
            self.disarm()
            return selected
        self.active += 1
        self.previous = cycle
        return None


ADMIT_WINDOW = 64


class Admission:
    """Which ports the sequencer takes hits from. The ports' records of one cycle are
    taken to reach the sequencer in one core cycle, as they do with the links in step,
    so one port is checked a cycle. A port's first check goes ahead of any re-check,
    lowest port first, and held-out ports take their re-checks in turn, starting after
    the port re-checked last. A port that is not checked waits for its next record."""

    def __init__(self, ports):
        self.ports = ports
        self.live = [False] * ports
        self.admitted = [False] * ports
        self.held_out = [False] * ports
        self.first = [0] * ports
        self.delivered = [0] * ports
        self.recheck_next = 0

    def go_live(self, port, count):
        """count is the port's count in its first record from now on."""
        self.live[port] = True
        self.admitted[port] = False
        self.held_out[port] = False
        self.first[port] = count

    def admit(self, port, count):
        """A port taken as admitted from the start, without a check or a note."""
        self.go_live(port, count)
        self.admitted[port] = True
        self.delivered[port] = count

    def leave(self, port):
        self.live[port] = False
        self.admitted[port] = False
        self.held_out[port] = False

    def active(self):
        return [port for port in range(self.ports) if self.live[port] and self.admitted[port]]

    def cycle(self, counts):
        """One cycle's records, `counts` giving each port that sent one its count.
        Returns the ports whose records reach the sequencer, which are those admitted
        before this cycle, and the log notes as (port, entry, first check)."""
        kept = [port for port in self.active() if port in counts]
        candidates = [port for port in range(self.ports)
                      if port in counts and self.live[port] and not self.admitted[port]]
        first_checks = [port for port in candidates if not self.held_out[port]]
        if first_checks:
            port = first_checks[0]
        elif candidates:
            order = [(self.recheck_next + k) % self.ports for k in range(self.ports)]
            port = next(number for number in order if number in candidates)
        else:
            port = None

        notes = []
        if port is not None:
            active = self.active()
            count = counts[port]
            # the newest count delivered before this cycle, within the window either way
            newest = max((self.delivered[number] for number in active), default=None)
            recheck = self.held_out[port]
            if newest is None or abs(count - newest) <= ADMIT_WINDOW:
                cycle = count if recheck else self.first[port]
                notes.append((port, LogEntry(LOG_ADMITTED, port=port, cycle=cycle), not recheck))
                self.admitted[port] = True
                self.held_out[port] = False
                self.delivered[port] = count
            elif not recheck:
                notes.append((port, LogEntry(LOG_HELD_OUT, port=port, cycle=self.first[port]), True))
                self.held_out[port] = True
            if recheck:
                self.recheck_next = (port + 1) % self.ports

        for number in kept:
            self.delivered[number] = counts[number]
        return kept, notes
