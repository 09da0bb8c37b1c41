"""Transaction tracking of one port: event split, ID lists, AW order queue, W
staging, beat addresses, accumulators, reorder distance, latency, anomalies,
overflow and the resynchronization state after a flush."""

from collections import deque
from dataclasses import dataclass

from .matchers import beat_address

EV_B, EV_R, EV_AW, EV_W, EV_AR, EV_NONE = range(6)
OUTSTANDING = 256
STAGING = 16
ANOMALY_NO_TRANSACTION = 1
ANOMALY_WRONG_LAST = 2


@dataclass(eq=False)
class Slot:
    write: int
    id: int
    addr: int
    length: int
    size: int
    burst: int
    user: int
    issue_cycle: int
    seq: int = -1
    beats: int = 0
    accumulated: int = 0
    max_resp: int = 0
    placeholder: bool = False   # AW of an unsynchronized ID, no slot
    no_hits: bool = False       # absorbed W beats of a negative balance
    freed: bool = False         # B arrived before the last W beat
    eligible: bool = False      # requested at or after the hit-enable cycle


@dataclass
class PortEvent:
    """One event as it leaves the context pipeline."""

    cycle: int
    kind: int
    write: int = 0
    id: int = 0
    addr: int = 0              # request address, or beat address for beats
    txn_addr: int = 0          # start address of the transaction, 0 if none
    latency: int = 0           # completions only
    reorder: int = 0           # completions only
    completion: bool = False   # B, or the R beat with RLAST, of a tracked transaction
    hits: int = 0
    anomaly: int = 0
    dropped: bool = False      # dropped, discarded, or tracked without hits
    staged: bool = False       # W beat put into staging
    replay: bool = False       # staged W beat given to its AW
    eligible: bool = False     # completion of a transaction requested at or after hit enable
    end_of_cycle: bool = False
    trigger: int = 0
    beat: int = 0
    # channel fields, for history and trace
    data: int = 0
    strb: int = 0
    last: int = 0
    resp: int = 0
    length: int = 0
    size: int = 0
    burst: int = 0
    user: int = 0
    source_cycle: int = 0      # record cycle of a replayed W beat


class Overflow(Exception):
    pass


class PortTracker:
    def __init__(self, match):
        self.match = match
        self.untracked = 0
        self.anomalies = 0
        self.hits = 0
        self.flush()
        self.hits_from = None

    # flush and resynchronization

    def flush(self):
        self.lists = [[deque() for _ in range(256)], [deque() for _ in range(256)]]
        self.order = deque()
        self.staging = deque()
        self.next_seq = [0, 0]
        self.highest = [-1, -1]
        self.outstanding = [0, 0]
        self.synced = [[False] * 256, [False] * 256]
        self.skip = [[0] * 256, [0] * 256]
        self.discard = 0
        self.deficit = 0
        self.hits_from = None

    def resume(self, balance):
        """Resume point: take the write-data balance. Every ID stays unsynchronized."""
        self.discard = max(balance, 0)
        self.deficit = max(-balance, 0)

    def sync(self, read, axi_id, count):
        if not self.synced[read][axi_id]:
            self.synced[read][axi_id] = True
            self.skip[read][axi_id] = count

    def all_synced(self):
        return all(self.synced[0]) and all(self.synced[1])

    def hits_enabled(self, cycle):
        return self.hits_from is not None and cycle >= self.hits_from

    # one record

    def process(self, cycle, record):
        """Events of one record, in split order. Raises Overflow carrying the events
        that left the pipeline ahead of the overflowing one."""
        events = []
        try:
            if record.b_valid:
                events.append(self._b(cycle, record))
            if record.r_valid:
                events.append(self._r(cycle, record))
            if record.aw_valid:
                events.extend(self._aw(cycle, record))
            if record.w_valid:
                events.append(self._w(cycle, record))
            if record.ar_valid:
                events.append(self._ar(cycle, record))
        except Overflow:
            raise Overflow(events)
        if not events:
            events.append(PortEvent(cycle, EV_NONE))
        events[-1].end_of_cycle = True
        events[-1].trigger = record.trigger
        return events

    def _dropped_completion(self, read, axi_id, completes):
        """Resynchronization drop of a B or R. True when the event is dropped."""
        if self.synced[read][axi_id] and not self.skip[read][axi_id]:
            return False
        if completes:
            self.untracked += 1
            if self.synced[read][axi_id]:
                self.skip[read][axi_id] -= 1
        return True

    def _b(self, cycle, record):
        self.match.advance(cycle)
        event = PortEvent(cycle, EV_B, write=1, id=record.b_id, resp=record.b_resp)
        if self._dropped_completion(0, record.b_id, True):
            event.dropped = True
            return event
        queue = self.lists[0][record.b_id]
        if not queue:
            self._no_transaction(event)
            return event
        slot = queue.popleft()
        self.outstanding[0] -= 1
        if slot.beats <= slot.length:
            slot.freed = True
        self._complete(event, slot, record.b_resp, 0)
        return event

    def _r(self, cycle, record):
        self.match.advance(cycle)
        event = PortEvent(cycle, EV_R, write=0, id=record.r_id, data=record.r_data,
                          strb=0xFF, last=record.r_last, resp=record.r_resp)
        if self._dropped_completion(1, record.r_id, record.r_last):
            event.dropped = True
            return event
        queue = self.lists[1][record.r_id]
        if not queue:
            self._no_transaction(event)
            return event
        slot = queue[0]
        beat = slot.beats
        slot.beats += 1
        event.beat = beat
        event.addr = beat_address(slot.addr, slot.size, slot.length, slot.burst, beat)
        event.txn_addr = slot.addr
        slot.accumulated |= self.match.beat_ok(False, event.addr, record.r_data, 0xFF,
                                                slot.user)
        slot.max_resp = max(slot.max_resp, record.r_resp)
        wrong = (record.r_last and beat < slot.length) or (not record.r_last and beat == slot.length)
        if wrong:
            self.anomalies += 1
            event.anomaly = ANOMALY_WRONG_LAST
        if record.r_last:
            queue.popleft()
            self.outstanding[1] -= 1
            self._complete(event, slot, slot.max_resp, wrong)
        elif wrong:
            self._anomaly_hits(event, slot)
        return event

    def _request(self, cycle, read, record):
        self.match.advance(cycle)
        prefix = "ar_" if read else "aw_"
        axi_id = getattr(record, prefix + "id")
        slot = Slot(write=int(not read), id=axi_id, addr=getattr(record, prefix + "addr"),
                    length=getattr(record, prefix + "len"), size=getattr(record, prefix + "size"),
                    burst=getattr(record, prefix + "burst"), user=getattr(record, prefix + "user"),
                    issue_cycle=cycle)
        event = PortEvent(cycle, EV_AR if read else EV_AW, write=slot.write, id=axi_id,
                          addr=slot.addr, txn_addr=slot.addr, length=slot.length,
                          size=slot.size, burst=slot.burst, user=slot.user)
        if self.synced[read][axi_id] and self.outstanding[read] == OUTSTANDING:
            raise Overflow()
        slot.seq = self.next_seq[read]
        self.next_seq[read] += 1
        slot.eligible = self.hits_enabled(cycle)
        if self.synced[read][axi_id]:
            self.outstanding[read] += 1
            self.lists[read][axi_id].append(slot)
        else:
            slot.placeholder = True
            event.dropped = True
        return slot, event

    def _aw(self, cycle, record):
        slot, event = self._request(cycle, 0, record)
        events = [event]
        if self.deficit:
            absorbed = min(self.deficit, slot.length + 1)
            slot.beats = absorbed
            self.deficit -= absorbed
            slot.no_hits = True
            event.dropped = True
        if slot.beats <= slot.length:
            self.order.append(slot)
        while self.staging and self.order:
            self.match.advance(cycle)
            beat = self.staging.popleft()
            events.append(self._assign(cycle, self.order[0], beat, True))
        return events

    def _ar(self, cycle, record):
        return self._request(cycle, 1, record)[1]

    def _w(self, cycle, record):
        self.match.advance(cycle)
        beat = (record.w_data, record.w_strb, record.w_last, cycle)
        if self.discard:
            self.discard -= 1
            event = self._w_event(cycle, beat)
            event.dropped = True
            return event
        if self.order:
            return self._assign(cycle, self.order[0], beat, False)
        if len(self.staging) == STAGING:
            raise Overflow()
        self.staging.append(beat)
        event = self._w_event(cycle, beat)
        event.staged = True
        return event

    def _w_event(self, cycle, beat):
        data, strobes, last, source = beat
        return PortEvent(cycle, EV_W, write=1, data=data, strb=strobes, last=last,
                         source_cycle=source)

    def _assign(self, cycle, slot, beat, replay):
        event = self._w_event(cycle, beat)
        event.replay = replay
        index = slot.beats
        slot.beats += 1
        if slot.beats == slot.length + 1:
            self.order.popleft()
        event.beat = index

        # Beats that no tracked write takes leave with address 0. A placeholder still
        # names its ID, a write whose B came first names none.
        if slot.placeholder or slot.freed:
            event.id = slot.id if slot.placeholder else 0
            event.dropped = True
            return event

        event.id = slot.id
        event.addr = beat_address(slot.addr, slot.size, slot.length, slot.burst, index)
        event.txn_addr = slot.addr
        data, strobes, last, _ = beat
        slot.accumulated |= self.match.beat_ok(True, event.addr, data, strobes, slot.user)
        if (last and index < slot.length) or (not last and index == slot.length):
            self.anomalies += 1
            event.anomaly = ANOMALY_WRONG_LAST
            self._anomaly_hits(event, slot)
        if slot.no_hits:
            event.dropped = True
        return event

    # completions and hits

    def _complete(self, event, slot, resp, wrong):
        read = 1 - slot.write
        event.completion = True
        event.txn_addr = slot.addr
        if slot.write:
            event.addr = slot.addr
        event.latency = event.cycle - slot.issue_cycle
        event.eligible = slot.eligible
        if slot.eligible:
            event.reorder = max(0, self.highest[read] - slot.seq)
            self.highest[read] = max(self.highest[read], slot.seq)
        if slot.no_hits:
            event.dropped = True
        if wrong:
            self._anomaly_hits(event, slot)
            return
        if not slot.eligible or slot.no_hits:
            return
        event.hits = self.match.completion_hits(bool(slot.write), slot.id, resp, event.latency,
                                                event.reorder, slot.accumulated, slot.user)
        self.hits += bin(event.hits).count("1")

    def _anomaly_hits(self, event, slot):
        if not slot.eligible or slot.no_hits:
            return
        event.hits = self.match.anomaly_hits(bool(slot.write), slot.id, slot.user)
        self.hits += bin(event.hits).count("1")

    def _no_transaction(self, event):
        self.anomalies += 1
        event.anomaly = ANOMALY_NO_TRANSACTION
        if self.hits_enabled(event.cycle):
            event.hits = self.match.anomaly_hits(bool(event.write), event.id)
            self.hits += bin(event.hits).count("1")
