#!/usr/bin/env python3
"""Writes the directed port core scenarios into tests/cases/portb. Each one puts a
hazard of the context pipeline on port 0, with the other ports quiet, and sets
conditions whose hits depend on the hazard being resolved.

The W beat cases also get beats.txt, the fields that the W and R beats of port 0 must
leave the port core with, written here from the specification's rules rather than
from the reference model:
  b KIND CYCLE ID ADDR TXN_ADDR DROPPED RULE
one line per beat in output order; RULE is 1 for the beats that the rule under test
governs."""

import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from podmodel.frames import Record                                    # noqa: E402
from podmodel.matchers import FIXED, INCR, WRAP                       # noqa: E402
from podmodel.registers import SETTLE, condition_writes, mask_writes, range_writes  # noqa: E402
from podmodel.scenario import Scenario, write_scenario                # noqa: E402
from podmodel.traffic import check_axi                                # noqa: E402

OUT = os.path.join(REPO, "tests", "cases", "portb")
FIRST = 0x2000
START = FIRST + 40
BASE = 0x10_0000_0000
ADDR_MASK = (1 << 40) - 1
EV_R, EV_W = 1, 3


def rule_address(addr, size, beats, burst, beat):
    """Beat address as Matchers and conditions, Beat address, gives it: WRAP is wrapped
    only with 2, 4, 8 or 16 beats and every other WRAP length is rebuilt as INCR."""
    step = 1 << size
    if burst == FIXED or beat == 0:
        return addr
    if burst == WRAP and beats in (2, 4, 8, 16):
        span = beats * step
        boundary = addr - addr % span
        return (boundary + (addr - boundary + beat * step) % span) & ADDR_MASK
    return (addr - addr % step + beat * step) & ADDR_MASK


class Builder:
    def __init__(self, name, cycles):
        self.scenario = Scenario(name=name, first_cycle=FIRST, last_cycle=FIRST + cycles - 1)
        self.records = self.scenario.records[0]
        # protocol faults that a case makes on purpose
        self.allowed = ()
        # range 0 covers 0x40 to 0x7f above BASE, range 1 the second 4 KiB page
        writes = [(SETTLE, 0x20)]
        writes += range_writes(0, 0, BASE + 0x40, BASE + 0x7F)
        writes += range_writes(0, 1, BASE + 0x1000, BASE + 0x1FFF)
        writes += mask_writes(0, 0, 0xFF00, 0x5A00)
        writes += condition_writes(0, 0, ranges=0x1)
        writes += condition_writes(0, 1, writes=False, reorder_min=1)
        writes += condition_writes(0, 2, anomaly=True)
        writes += condition_writes(0, 3, reads=False, mask=0, latency_min=3)
        writes += condition_writes(0, 4, ranges=0x2, id_value=3, id_mask=0xFF)
        writes += condition_writes(0, 5, responses=0x4)
        self.settings = [(FIRST, address, data) for address, data in writes]
        self.beats = []

    def late_sync(self, read, axi_id, cycle):
        """The pair's count entry comes just before the record of `cycle`, so the ID is
        unsynchronized from the resume point until then."""
        self.scenario.syncs.setdefault(0, {})[(read, axi_id)] = cycle

    def expect_beat(self, kind, cycle, axi_id, addr, txn_addr, dropped, rule):
        self.beats.append((cycle, kind, axi_id, addr, txn_addr, int(dropped), int(rule)))

    def tracked_beats(self, kind, axi_id, addr, size, burst, cycles, rule=False):
        """Beats of a tracked transaction: its own ID, the rebuilt address, its start."""
        for beat, cycle in enumerate(cycles):
            self.expect_beat(kind, cycle, axi_id, rule_address(addr, size, len(cycles), burst, beat),
                             addr, False, rule)

    def record(self, cycle):
        return self.records.setdefault(cycle, Record())

    def aw(self, cycle, axi_id, addr, length, size=3, burst=INCR):
        r = self.record(cycle)
        assert not r.aw_valid
        r.aw_valid, r.aw_id, r.aw_addr, r.aw_len, r.aw_size, r.aw_burst = 1, axi_id, addr, length, size, burst

    def w(self, cycle, data, last, strb=0xFF):
        r = self.record(cycle)
        assert not r.w_valid
        r.w_valid, r.w_data, r.w_strb, r.w_last = 1, data, strb, last

    def b(self, cycle, axi_id, resp=0):
        r = self.record(cycle)
        assert not r.b_valid
        r.b_valid, r.b_id, r.b_resp = 1, axi_id, resp

    def ar(self, cycle, axi_id, addr, length, size=3, burst=INCR):
        r = self.record(cycle)
        assert not r.ar_valid
        r.ar_valid, r.ar_id, r.ar_addr, r.ar_len, r.ar_size, r.ar_burst = 1, axi_id, addr, length, size, burst

    def r(self, cycle, axi_id, data, last, resp=0):
        r = self.record(cycle)
        assert not r.r_valid
        r.r_valid, r.r_id, r.r_data, r.r_last, r.r_resp = 1, axi_id, data, last, resp

    def write(self, header):
        faults = check_axi(self.records, self.scenario.first_cycle, self.scenario.last_cycle)
        faults = [fault for fault in faults if not any(text in fault for text in self.allowed)]
        if faults:
            raise SystemExit(f"{self.scenario.name}: " + "; ".join(faults[:5]))
        self.scenario.settings = self.settings
        folder = os.path.join(OUT, self.scenario.name)
        write_scenario(folder, self.scenario, header)
        if self.beats:
            lines = [f"// {header}\n", "// kind cycle id addr txn_addr dropped rule\n"]
            for cycle, kind, axi_id, addr, txn_addr, dropped, rule in sorted(self.beats):
                lines.append(f"b {kind:x} {cycle:010x} {axi_id:02x} {addr:010x} {txn_addr:010x} "
                             f"{dropped:x} {rule:x}\n")
            with open(os.path.join(folder, "beats.txt"), "w") as handle:
                handle.writelines(lines)


def same_id_beats():
    """Read beats of one ID in every cycle, with a new AR of that ID in the records of
    the beats, so each beat updates the entry the next event reads."""
    g = Builder("same_id_beats", 120)
    t = START
    for k in range(4):
        g.ar(t + k, 2, BASE + 0x20 * k, 3)
    for k in range(4):
        for beat in range(4):
            g.r(t + 6 + 4 * k + beat, 2, 0x1111 * (beat + 1), int(beat == 3), resp=2 if k == 2 else 0)
    # a second round issued while the first drains
    for k in range(4):
        g.ar(t + 8 + k, 2, BASE + 0x1000 + 0x40 * k, 1)
    for k in range(4):
        for beat in range(2):
            g.r(t + 22 + 2 * k + beat, 2, 0x22, int(beat == 1))
    return g


def id_reuse():
    """An ID used again in the record of its completion and in the record after it."""
    g = Builder("id_reuse", 120)
    t = START
    g.ar(t, 5, BASE + 0x40, 0)
    g.r(t + 3, 5, 1, 1)
    g.ar(t + 3, 5, BASE + 0x48, 0)
    g.r(t + 4, 5, 2, 1)
    g.ar(t + 5, 5, BASE + 0x50, 0)
    g.r(t + 6, 5, 3, 1)
    g.ar(t + 7, 5, BASE + 0x1000, 0)
    g.r(t + 9, 5, 4, 1)
    g.aw(t + 10, 1, BASE + 0x40, 0)
    g.w(t + 10, 0x5A00, 1)
    g.b(t + 14, 1)
    g.aw(t + 14, 1, BASE + 0x58, 0)
    g.w(t + 14, 0x5A00, 1)
    g.b(t + 18, 1)
    g.aw(t + 19, 1, BASE + 0x60, 0)
    g.w(t + 19, 0x5A00, 1)
    g.b(t + 20, 1)
    return g


def w_in_aw_cycle():
    """Single-beat writes with AW and W in one record, each B in the record of the
    next write, and a four-beat write whose first beat shares its AW's record."""
    g = Builder("w_in_aw_cycle", 120)
    t = START
    for k in range(8):
        g.aw(t + k, k % 3, BASE + 0x40 + 8 * k, 0)
        g.w(t + k, 0x5A00 if k % 2 else 0x1200, 1)
        g.b(t + k + 1, k % 3)
    t += 12
    g.aw(t, 3, BASE + 0x1000, 3)
    for beat in range(4):
        g.w(t + beat, 0x5A00, int(beat == 3))
    g.b(t + 4, 3)
    return g


def b_after_w():
    """Each B in the record right after its last W beat, with the next AW beside it."""
    g = Builder("b_after_w", 120)
    t = START
    for k in range(5):
        g.aw(t, k, BASE + 0x38 + 0x10 * k, 1)
        g.w(t + 1, 0x5A00, 0)
        g.w(t + 2, 0x5A00, 1)
        g.b(t + 3, k, resp=2 if k == 3 else 0)
        t += 3
    return g


def w_lead_16():
    """Sixteen W beats ahead of their AW fill staging exactly, and one AW takes them
    all; then ten beats lead two AWs that take four and six of them."""
    g = Builder("w_lead_16", 160)
    t = START
    for beat in range(16):
        g.w(t + beat, 0x5A00 + beat, int(beat == 15))
    g.aw(t + 16, 6, BASE + 0x30, 15)
    g.b(t + 18, 6)
    t += 24
    for beat in range(10):
        g.w(t + beat, 0x5A00, int(beat in (3, 9)))
    g.aw(t + 10, 3, BASE + 0x1038, 3, burst=WRAP)
    g.aw(t + 11, 4, BASE + 0x60, 5)
    g.b(t + 12, 3)
    g.b(t + 13, 4)
    return g


def aw_same_id():
    """AWs of one ID in consecutive records, their data and responses in order."""
    g = Builder("aw_same_id", 120)
    t = START
    for k in range(8):
        g.aw(t + k, 3, BASE + 0x1000 + 0x10 * k, 1)
    for k in range(16):
        g.w(t + 1 + k, 0x5A00 if k % 4 else 0x0100, k % 2)
    for k in range(8):
        g.b(t + 3 + 2 * k, 3, resp=2 if k == 5 else 0)
    return g


def outstanding_256():
    """256 reads and 256 writes outstanding, then a completion and a new request in one
    record on each side, which must not overflow, then every transaction completes."""
    g = Builder("outstanding_256", 700)
    t = START
    for k in range(256):
        g.ar(t + k, k % 16, BASE + 0x40 + 8 * (k % 8), 0)
        g.aw(t + k, k % 16, BASE + 0x40 + 8 * (k % 8), 0)
        g.w(t + k, 0x5A00, 1)
    t += 256
    g.r(t, 0, 0x5A00, 1)
    g.ar(t, 0, BASE + 0x48, 0)
    g.b(t, 0)
    g.aw(t, 0, BASE + 0x48, 0)
    g.w(t, 0x5A00, 1)
    t += 1
    reads = [[] for _ in range(16)]
    writes = [[] for _ in range(16)]
    for k in range(1, 256):
        reads[k % 16].append(k)
        writes[k % 16].append(k)
    reads[0].append(256)
    writes[0].append(256)
    order = [k for group in zip(*[reads[i] for i in range(16)]) for k in group]
    order += [k for i in range(16) for k in reads[i][len(reads[15]):]]
    for index, k in enumerate(order):
        g.r(t + index, k % 16 if k != 256 else 0, 0x5A00, 1, resp=1 if index % 50 == 7 else 0)
        g.b(t + index, k % 16 if k != 256 else 0)
    return g


def overflow_257():
    """256 writes outstanding, then a 257th AW overflows at C2 with its W beat and an
    AR of its own record right behind it. Those two must be kept out of the tables and
    dropped with the AW, and every write and the read then complete."""
    g = Builder("overflow_257", 700)
    t = START
    for k in range(256):
        g.aw(t + k, k % 16, BASE + 0x40 + 8 * (k % 8), 0)
        g.w(t + k, 0x5A00, 1)
    t += 256
    g.aw(t, 1, BASE + 0x48, 0)
    g.w(t, 0x5A00, 1)
    g.ar(t, 3, BASE + 0x50, 0)
    g.r(t + 2, 3, 0x5A00, 1)
    t += 4
    writes = [[] for _ in range(16)]
    for k in range(256):
        writes[k % 16].append(k)
    writes[1].append(256)
    order = [axi_id for axi_id in range(16) for _ in writes[axi_id]]
    for index, axi_id in enumerate(order):
        g.b(t + index, axi_id)
    g.allowed = ("more than 256 outstanding writes",)
    return g


def w_placeholder():
    """Writes of IDs that are not synchronized yet after the resume point. Their AWs join
    the AW order queue as placeholders, and every beat of a placeholder leaves with the
    placeholder's ID, addresses 0 and the dropped flag. A write of a synchronized ID
    takes its beats in order behind a placeholder, and the same IDs are tracked again
    once their count entries have come."""
    g = Builder("w_placeholder", 160)
    t = START
    g.late_sync(0, 7, t + 30)
    g.late_sync(0, 9, t + 60)

    # placeholder of ID 7, its first beat in its AW's record, then a tracked write
    g.aw(t, 7, BASE + 0x40, 3)
    for beat in range(4):
        g.w(t + beat, 0x5A00, int(beat == 3))
        g.expect_beat(EV_W, t + beat, 7, 0, 0, True, True)
    g.aw(t + 2, 2, BASE + 0x1000, 1)
    g.w(t + 4, 0x5A00, 0)
    g.w(t + 5, 0x5A00, 1)
    g.tracked_beats(EV_W, 2, BASE + 0x1000, 3, INCR, [t + 4, t + 5])
    g.b(t + 6, 7)
    g.b(t + 7, 2)

    # single-beat placeholder of ID 9, and ID 7 again before its count entry
    g.aw(t + 8, 9, BASE + 0x48, 0)
    g.w(t + 9, 0x5A00, 1)
    g.expect_beat(EV_W, t + 9, 9, 0, 0, True, True)
    g.b(t + 10, 9)
    g.aw(t + 12, 7, BASE + 0x1040, 1, burst=WRAP)
    g.w(t + 13, 0x5A00, 0)
    g.w(t + 14, 0x5A00, 1)
    for cycle in (t + 13, t + 14):
        g.expect_beat(EV_W, cycle, 7, 0, 0, True, True)
    g.b(t + 16, 7)

    # both IDs tracked once their count entries have come
    g.aw(t + 35, 7, BASE + 0x40, 1)
    g.w(t + 36, 0x5A00, 0)
    g.w(t + 37, 0x5A00, 1)
    g.tracked_beats(EV_W, 7, BASE + 0x40, 3, INCR, [t + 36, t + 37])
    g.b(t + 38, 7)
    g.aw(t + 65, 9, BASE + 0x58, 0)
    g.w(t + 65, 0x5A00, 1)
    g.tracked_beats(EV_W, 9, BASE + 0x58, 3, INCR, [t + 65])
    g.b(t + 67, 9)
    return g


def w_after_b():
    """Writes whose B comes before their last W beat. The leftover beats leave with ID
    0, addresses 0 and the dropped flag, first while the slot is still free, and then
    after a later write has taken the slot: with 255 writes held, the write's B puts
    its slot alone on the free list, and the next AW takes it before the leftover
    beats arrive."""
    g = Builder("w_after_b", 700)
    t = START

    # slot freed by the early B and not taken again
    g.aw(t, 1, BASE + 0x40, 3)
    g.w(t + 1, 0x5A00, 0)
    g.tracked_beats(EV_W, 1, BASE + 0x40, 3, INCR, [t + 1])
    g.b(t + 2, 1)
    for beat in range(1, 4):
        g.w(t + 2 + beat, 0x5A00, int(beat == 3))
        g.expect_beat(EV_W, t + 2 + beat, 0, 0, 0, True, True)

    # 255 writes held with their data complete
    t += 10
    for k in range(255):
        g.aw(t + k, k % 16, BASE + 0x2000 + 8 * k, 0)
        g.w(t + k, 0x1200, 1)
        g.tracked_beats(EV_W, k % 16, BASE + 0x2000 + 8 * k, 3, INCR, [t + k])
    t += 255

    # the 256th write gets its B after one beat, and the next AW takes its slot
    g.aw(t, 0xC8, BASE + 0x40, 3)
    g.w(t + 1, 0x5A00, 0)
    g.tracked_beats(EV_W, 0xC8, BASE + 0x40, 3, INCR, [t + 1])
    g.b(t + 2, 0xC8)
    g.aw(t + 3, 0xC9, BASE + 0x1000, 1)
    for beat in range(1, 4):
        g.w(t + 3 + beat, 0x5A00, int(beat == 3))
        g.expect_beat(EV_W, t + 3 + beat, 0, 0, 0, True, True)
    g.w(t + 7, 0x0100, 0)
    g.w(t + 8, 0x0100, 1)
    g.tracked_beats(EV_W, 0xC9, BASE + 0x1000, 3, INCR, [t + 7, t + 8])
    g.b(t + 9, 0xC9)
    t += 10

    # every held write completes
    order = [axi_id for axi_id in range(16) for k in range(255) if k % 16 == axi_id]
    for index, axi_id in enumerate(order):
        g.b(t + index, axi_id)
    g.allowed = ("before its data",)
    return g


def wrap_lengths():
    """WRAP writes of every length class: 2, 4, 8 and 16 beats are wrapped, and 1, 3, 5,
    32, 64, 128 and 256 beats are rebuilt as INCR. Each start address lies inside its
    wrap span, so wrapping and INCR give different beat addresses. A one-beat WRAP read
    whose beats run past its end, and a 32-beat WRAP read, follow the same rule."""
    g = Builder("wrap_lengths", 700)
    t = START
    shapes = ((1, 3), (2, 3), (3, 3), (4, 2), (5, 3), (8, 3), (16, 1), (32, 3), (32, 2),
              (64, 3), (128, 3), (256, 3))
    for index, (beats, size) in enumerate(shapes):
        addr = BASE + 0x4000 * (index + 1) + 3 * (1 << size)
        g.aw(t, 0x10 + index, addr, beats - 1, size=size, burst=WRAP)
        cycles = [t + beat for beat in range(beats)]
        for beat, cycle in enumerate(cycles):
            g.w(cycle, 0x5A00, int(beat == beats - 1))
        g.tracked_beats(EV_W, 0x10 + index, addr, size, WRAP, cycles, rule=beats not in (2, 4, 8, 16))
        g.b(t + beats, 0x10 + index)
        t += beats + 2

    # reads: three beats of a one-beat WRAP, RLAST on the last, then 32 beats
    g.ar(t, 0x30, BASE + 0x40, 0, burst=WRAP)
    for beat in range(3):
        g.r(t + 2 + beat, 0x30, 0x5A00, int(beat == 2))
        g.expect_beat(EV_R, t + 2 + beat, 0x30, rule_address(BASE + 0x40, 3, 1, WRAP, beat),
                      BASE + 0x40, False, beat > 0)
    t += 6
    g.ar(t, 0x31, BASE + 0x1018, 31, burst=WRAP)
    cycles = [t + 2 + beat for beat in range(32)]
    for beat, cycle in enumerate(cycles):
        g.r(cycle, 0x31, 0x5A00, int(beat == 31))
    g.tracked_beats(EV_R, 0x31, BASE + 0x1018, 3, WRAP, cycles, rule=True)
    g.allowed = ("breaks the burst rules", "RLAST wrong", "R of ID 48 with no read outstanding")
    return g


CASES = (same_id_beats, id_reuse, w_in_aw_cycle, b_after_w, w_lead_16, aw_same_id,
         outstanding_256, overflow_257, w_placeholder, w_after_b, wrap_lengths)


def main():
    header = "gen_directed.py"
    for case in CASES:
        case().write(header)


if __name__ == "__main__":
    main()
