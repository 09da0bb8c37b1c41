"""AXI4 transactions of one port, scheduled cycle by cycle into records, and a
checker for the protocol rules the pod relies on."""

from collections import deque
from dataclasses import dataclass, field

from .frames import Record
from .matchers import FIXED, INCR, WRAP, beat_address

PAGE = 4096
W_LEAD_LIMIT = 16
OUTSTANDING_LIMIT = 256


@dataclass(eq=False)
class Txn:
    """One AXI transaction and its timing constraints. After scheduling, the
    request, beat and completion cycles are filled in."""

    write: bool
    id: int
    addr: int
    beats: int = 1
    size: int = 3
    burst: int = INCR
    user: int = 0
    data: list = None
    strobes: list = None
    resp: object = 0           # B response, or one response per R beat
    issue_at: int = 0          # earliest request cycle
    after: "Txn" = None        # request no earlier than this one's completion
    after_gap: int = 0
    latency: int = 1           # completion no earlier than request + latency
    w_early: int = 0           # W beats that may go ahead of the AW
    w_from: int = 0            # earliest cycle of an early W beat
    w_delay: int = 0           # first W beat after the AW no earlier than AW + w_delay
    beat_gap: int = 0          # idle cycles between R beats of this read
    request_cycle: int = None
    beat_cycles: list = field(default_factory=list)
    complete_cycle: int = None

    @property
    def length(self):
        return self.beats - 1

    def beat_address(self, beat):
        return beat_address(self.addr, self.size, self.length, self.burst, beat)

    def fill(self, rng, holes=0.0):
        """Random data, legal strobes and OKAY responses where none were given.
        holes is the chance that a write beat drops some of its byte lanes."""
        if self.data is None:
            self.data = [rng.getrandbits(64) for _ in range(self.beats)]
        if self.write and self.strobes is None:
            self.strobes = []
            for beat in range(self.beats):
                lanes = beat_lanes(self.beat_address(beat), self.size)
                if holes and rng.random() < holes:
                    lanes = lanes & rng.getrandbits(8) or lanes
                self.strobes.append(lanes)
        if not self.write and not isinstance(self.resp, list):
            self.resp = [self.resp] * self.beats


def beat_lanes(addr, size):
    """Byte lanes of a beat on a 64-bit bus, the first beat of an unaligned burst
    starting at its own address."""
    width = 1 << size
    aligned = addr - addr % width
    mask = 0
    for lane in range(addr % 8, aligned % 8 + width):
        mask |= 1 << lane
    return mask


def burst_fits(addr, beats, size, burst):
    """AXI burst rules: a defined burst type, lengths per type, WRAP alignment, no
    4 KB crossing."""
    step = 1 << size
    if burst not in (FIXED, INCR, WRAP):
        return False
    if burst == WRAP:
        return beats in (2, 4, 8, 16) and addr % step == 0
    if burst == FIXED:
        return 1 <= beats <= 16
    aligned = addr - addr % step
    return 1 <= beats <= 256 and aligned // PAGE == (aligned + beats * step - 1) // PAGE


def random_request(rng, write, axi_id, base, span, burst=INCR, size=3, beats=None,
                   unaligned=0.0, users=None):
    """A legal request somewhere in [base, base + span), with a user field drawn from
    `users` when given."""
    if beats is None:
        if burst == WRAP:
            beats = rng.choice((2, 4, 8, 16))
        elif burst == FIXED:
            beats = rng.randint(1, 16)
        else:
            beats = rng.randint(1, 16)
    step = 1 << size
    while True:
        addr = base + rng.randrange(0, span, step)
        if burst != WRAP and unaligned and rng.random() < unaligned:
            addr += rng.randrange(step)
        if burst_fits(addr, beats, size, burst):
            user = rng.getrandbits(16) if users is None else rng.choice(users)
            return Txn(write=write, id=axi_id, addr=addr, beats=beats, size=size, burst=burst,
                       user=user)


class PortTraffic:
    """Schedules the queued transactions of one port. Requests go out in the order
    they were added, per direction. Completions follow the AXI ordering rules:
    in order per ID, any order across IDs, R beats of one read never interleaved
    with another read of the same ID."""

    def __init__(self, rng, first_cycle, b_order="random", r_order="random",
                 r_switch=0.3, w_gap=0.0, max_outstanding=(OUTSTANDING_LIMIT, OUTSTANDING_LIMIT)):
        self.rng = rng
        self.first_cycle = first_cycle
        self.cycle = first_cycle
        self.b_order = b_order
        self.r_order = r_order
        self.r_switch = r_switch
        self.w_gap = w_gap
        self.max_outstanding = list(max_outstanding)
        self.writes = []
        self.reads = []
        self.records = {}
        self.next_aw = 0
        self.next_ar = 0
        self.w_head = 0
        self.write_queues = {}
        self.read_queues = {}
        self.current_read = None
        self.outstanding = [0, 0]
        self.unsorted = False

    def add(self, txn, holes=0.0):
        txn.fill(self.rng, holes)
        (self.writes if txn.write else self.reads).append(txn)
        self.unsorted = True
        return txn

    def _sort(self):
        """Queue requests by their earliest cycle, leaving alone every write whose
        data has started."""
        start = self.next_ar
        self.reads[start:] = sorted(self.reads[start:], key=lambda txn: txn.issue_at)
        start = max(self.next_aw, self.w_head)
        if start < len(self.writes) and self.writes[start].beat_cycles:
            start += 1
        self.writes[start:] = sorted(self.writes[start:], key=lambda txn: txn.issue_at)
        self.unsorted = False

    def idle(self):
        return (self.next_aw == len(self.writes) and self.next_ar == len(self.reads)
                and self.w_head == len(self.writes) and not any(self.write_queues.values())
                and not any(self.read_queues.values()))

    def run(self, last_cycle):
        for cycle in range(self.cycle, last_cycle + 1):
            self.records[cycle] = self._step(cycle)
        self.cycle = max(self.cycle, last_cycle + 1)

    def run_until_idle(self, limit):
        while not self.idle():
            if self.cycle > limit:
                raise RuntimeError("traffic did not drain by cycle %#x" % limit)
            self.run(self.cycle)

    def abandon(self):
        """Forget every transaction in flight, as a reset of the port's FPGA does."""
        self.writes = self.writes[:self.next_aw]
        self.reads = self.reads[:self.next_ar]
        self.w_head = len(self.writes)
        self.write_queues.clear()
        self.read_queues.clear()
        self.current_read = None
        self.outstanding = [0, 0]

    def skip_to(self, cycle):
        for quiet in range(self.cycle, cycle):
            self.records[quiet] = Record()
        self.cycle = max(self.cycle, cycle)

    def _pick(self, candidates, order):
        if order == "oldest":
            return min(candidates, key=lambda txn: txn.request_cycle)
        if order == "newest":
            return max(candidates, key=lambda txn: txn.request_cycle)
        return self.rng.choice(candidates)

    def _step(self, cycle):
        if self.unsorted:
            self._sort()
        record = Record()

        # B
        ready = []
        for queue in self.write_queues.values():
            if not queue:
                continue
            txn = queue[0]
            if (len(txn.beat_cycles) == txn.beats and txn.beat_cycles[-1] < cycle
                    and txn.request_cycle < cycle and cycle >= txn.request_cycle + txn.latency):
                ready.append(txn)
        if ready:
            txn = self._pick(ready, self.b_order)
            record.b_valid, record.b_id, record.b_resp = 1, txn.id, txn.resp
            txn.complete_cycle = cycle
            self.write_queues[txn.id].popleft()
            self.outstanding[0] -= 1

        # R
        ready = []
        for queue in self.read_queues.values():
            if not queue:
                continue
            txn = queue[0]
            if txn.request_cycle >= cycle or cycle < txn.request_cycle + txn.latency:
                continue
            if txn.beat_cycles and cycle <= txn.beat_cycles[-1] + txn.beat_gap:
                continue
            ready.append(txn)
        if ready:
            if self.current_read in ready and self.rng.random() >= self.r_switch:
                txn = self.current_read
            else:
                txn = self._pick(ready, self.r_order)
            beat = len(txn.beat_cycles)
            txn.beat_cycles.append(cycle)
            last = int(beat == txn.length)
            record.r_valid, record.r_id, record.r_data = 1, txn.id, txn.data[beat]
            record.r_resp, record.r_last = txn.resp[beat], last
            self.current_read = None if last else txn
            if last:
                txn.complete_cycle = cycle
                self.read_queues[txn.id].popleft()
                self.outstanding[1] -= 1

        # AW
        if self.next_aw < len(self.writes) and self._may_issue(self.writes[self.next_aw], 0, cycle):
            txn = self.writes[self.next_aw]
            self.next_aw += 1
            self._issue(txn, cycle, 0)
            record.aw_valid, record.aw_id, record.aw_addr = 1, txn.id, txn.addr
            record.aw_len, record.aw_size, record.aw_burst = txn.length, txn.size, txn.burst
            record.aw_user = txn.user

        # W
        if self.w_head < len(self.writes) and self.rng.random() >= self.w_gap:
            txn = self.writes[self.w_head]
            if txn.request_cycle is not None:
                allowed = cycle >= txn.request_cycle + txn.w_delay
            else:
                leading = sum(len(other.beat_cycles) for other in self.writes[self.next_aw:self.w_head + 1])
                allowed = (len(txn.beat_cycles) < txn.w_early and leading < W_LEAD_LIMIT
                           and cycle >= txn.w_from)
            if allowed:
                beat = len(txn.beat_cycles)
                txn.beat_cycles.append(cycle)
                record.w_valid, record.w_data = 1, txn.data[beat]
                record.w_strb, record.w_last = txn.strobes[beat], int(beat == txn.length)
                if beat == txn.length:
                    self.w_head += 1

        # AR
        if self.next_ar < len(self.reads) and self._may_issue(self.reads[self.next_ar], 1, cycle):
            txn = self.reads[self.next_ar]
            self.next_ar += 1
            self._issue(txn, cycle, 1)
            record.ar_valid, record.ar_id, record.ar_addr = 1, txn.id, txn.addr
            record.ar_len, record.ar_size, record.ar_burst = txn.length, txn.size, txn.burst
            record.ar_user = txn.user

        return record

    def _may_issue(self, txn, read, cycle):
        if cycle < txn.issue_at or self.outstanding[read] >= self.max_outstanding[read]:
            return False
        if txn.after is not None:
            done = txn.after.complete_cycle
            return done is not None and cycle >= done + txn.after_gap
        return True

    def _issue(self, txn, cycle, read):
        txn.request_cycle = cycle
        queues = self.read_queues if read else self.write_queues
        queues.setdefault(txn.id, deque()).append(txn)
        self.outstanding[read] += 1


def check_axi(records, first_cycle, last_cycle):
    """Protocol faults in a record stream, as text. The pod's own limits (256
    outstanding per direction, W at most 16 beats ahead) are checked too."""
    faults = []
    writes = {}
    reads = {}
    order = deque()            # writes with data owed: [entry, beats owed]
    leading = deque()          # W beats ahead of their AW: (cycle, last)
    outstanding = [0, 0]
    for cycle in range(first_cycle, last_cycle + 1):
        record = records.get(cycle, Record())
        where = f"cycle {cycle:#x}"
        if record.b_valid:
            queue = writes.get(record.b_id)
            if not queue:
                faults.append(f"{where}: B of ID {record.b_id} with no write outstanding")
            else:
                entry = queue[0]
                if entry["done"] is None or entry["done"] >= cycle or entry["cycle"] >= cycle:
                    faults.append(f"{where}: B of ID {record.b_id} before its data or AW")
                queue.popleft()
                outstanding[0] -= 1
        if record.r_valid:
            queue = reads.get(record.r_id)
            if not queue or queue[0]["cycle"] >= cycle:
                faults.append(f"{where}: R of ID {record.r_id} with no read outstanding")
            else:
                entry = queue[0]
                entry["beat"] += 1
                if bool(record.r_last) != (entry["beat"] == entry["beats"]):
                    faults.append(f"{where}: RLAST wrong on beat {entry['beat'] - 1} of ID {record.r_id}")
                if record.r_last or entry["beat"] == entry["beats"]:
                    queue.popleft()
                    outstanding[1] -= 1
        for read, prefix in ((0, "aw_"), (1, "ar_")):
            if not getattr(record, prefix + "valid"):
                continue
            axi_id = getattr(record, prefix + "id")
            beats = getattr(record, prefix + "len") + 1
            addr = getattr(record, prefix + "addr")
            if not burst_fits(addr, beats, getattr(record, prefix + "size"),
                              getattr(record, prefix + "burst")):
                faults.append(f"{where}: {prefix[:2].upper()} breaks the burst rules")
            entry = {"cycle": cycle, "beats": beats, "beat": 0, "done": None}
            (reads if read else writes).setdefault(axi_id, deque()).append(entry)
            outstanding[read] += 1
            if outstanding[read] > OUTSTANDING_LIMIT:
                faults.append(f"{where}: more than 256 outstanding {'reads' if read else 'writes'}")
            if not read:
                owed = beats
                while leading and owed:
                    beat_cycle, last = leading.popleft()
                    owed -= 1
                    if bool(last) != (owed == 0):
                        faults.append(f"cycle {beat_cycle:#x}: WLAST wrong on a leading beat")
                    if owed == 0:
                        entry["done"] = beat_cycle
                if owed:
                    order.append([entry, owed])
        if record.w_valid:
            if order:
                item = order[0]
                item[1] -= 1
                if bool(record.w_last) != (item[1] == 0):
                    faults.append(f"{where}: WLAST wrong")
                if item[1] == 0:
                    item[0]["done"] = cycle
                    order.popleft()
            else:
                leading.append((cycle, record.w_last))
                if len(leading) > W_LEAD_LIMIT:
                    faults.append(f"{where}: W more than 16 beats ahead of its AW")
    return faults
