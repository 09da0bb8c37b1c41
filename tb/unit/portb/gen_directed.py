#!/usr/bin/env python3
"""Writes the directed port core scenarios into tests/cases/portb. Each one puts a
hazard of the context pipeline on port 0, with the other ports quiet, and sets
conditions whose hits depend on the hazard being resolved."""

import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPO, "model"))

from podmodel.frames import Record                                    # noqa: E402
from podmodel.matchers import INCR, WRAP                              # noqa: E402
from podmodel.registers import SETTLE, condition_writes, mask_writes, range_writes  # noqa: E402
from podmodel.scenario import Scenario, write_scenario                # noqa: E402
from podmodel.traffic import check_axi                                # noqa: E402

OUT = os.path.join(REPO, "tests", "cases", "portb")
FIRST = 0x2000
START = FIRST + 40
BASE = 0x10_0000_0000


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
        write_scenario(os.path.join(OUT, self.scenario.name), self.scenario, header)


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


CASES = (same_id_beats, id_reuse, w_in_aw_cycle, b_after_w, w_lead_16, aw_same_id,
         outstanding_256, overflow_257)


def main():
    header = "gen_directed.py"
    for case in CASES:
        case().write(header)


if __name__ == "__main__":
    main()
