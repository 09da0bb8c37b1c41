#!/usr/bin/env python3
"""Writes the traffic scenarios of tests/cases/traffic and their expected results."""

import argparse
import dataclasses
import os
import random
import sys

from podmodel import registers as reg
from podmodel.matchers import FIXED, INCR, WRAP
from podmodel.frames import Record
from podmodel.history import KIND_LOSS
from podmodel.pod import predict
from podmodel.scenario import Scenario, expected_text, history_text, write_scenario
from podmodel.tracker import EV_NONE
from podmodel.traffic import PortTraffic, Txn, check_axi, random_request
from run_model import REPO, write_results

FIRST = 0x1000
SETTLE_CYCLES = 0x20
PAGE = 0x1000


def port_base(port):
    return 0x80_0000_0000 + (port << 32)


class Builder:
    def __init__(self, name, seed, first=FIRST):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.first = first
        self.hits_from = first + SETTLE_CYCLES
        self.engines = [PortTraffic(random.Random(seed * 8 + port), first) for port in range(4)]
        self.settings = []
        self.edits = []
        self.faulty = set()
        self.pages = [0] * 4
        self.hand = {}
        self.scenario = Scenario(name=name, first_cycle=first)
        self.start([(reg.SETTLE, SETTLE_CYCLES)])

    # addresses

    def page(self, port):
        """A 4 KB page of its own, away from the background traffic."""
        self.pages[port] += 1
        return port_base(port) + 0x4000_0000 + self.pages[port] * PAGE

    # settings

    def start(self, pairs):
        self.at(self.first, pairs)

    def at(self, cycle, pairs):
        self.settings.extend((cycle, address, data) for address, data in pairs)

    def arm(self, cycle, steps):
        """Load the steps (sources, count, window) and arm before `cycle`."""
        pairs = [(reg.STEPS, len(steps) - 1)]
        for index, (sources, count, window) in enumerate(steps):
            pairs += reg.step_writes(index, sources, count, window)
        pairs.append((reg.CONTROL, reg.ARM))
        self.at(cycle, pairs)

    # traffic

    def background(self, port, start, end, count, reads=0.5, ids=16, latency=(2, 30),
                   bursts=(INCR, INCR, INCR, INCR, WRAP, FIXED), sizes=(3, 3, 3, 2, 1, 0),
                   users=None):
        engine = self.engines[port]
        rng = engine.rng
        for index in range(count):
            write = rng.random() >= reads
            txn = random_request(rng, write, rng.randrange(ids), port_base(port), 0x10_0000,
                                 burst=rng.choice(bursts), size=rng.choice(sizes), unaligned=0.1,
                                 users=users)
            txn.issue_at = start + (end - start) * index // count
            txn.latency = rng.randint(*latency)
            engine.add(txn, holes=0.1)

    def single(self, port, write, axi_id, addr, complete, latency=6, **extra):
        """A one-beat transaction meant to complete in cycle `complete`."""
        txn = Txn(write=write, id=axi_id, addr=addr, issue_at=complete - latency,
                  latency=latency, **extra)
        self.engines[port].add(txn)
        return txn

    def drain(self, port, limit):
        """Schedule one port until its traffic is done; returns the next free cycle."""
        self.engines[port].run_until_idle(limit)
        return self.engines[port].cycle

    def placed(self, port):
        """A port whose traffic is placed cycle by cycle instead of scheduled."""
        if port not in self.hand:
            self.hand[port] = HandPort(self.engines[port].rng)
        return self.hand[port]

    def edit(self, port, cycle, **fields):
        self.edits.append((port, cycle, fields))
        self.faulty.add(port)

    def build(self, last):
        scenario = self.scenario
        scenario.last_cycle = last
        for port, engine in enumerate(self.engines):
            if port in self.hand:
                expect(not engine.writes and not engine.reads,
                       f"{self.name}: port {port} mixes placed and scheduled traffic")
                scenario.records[port] = self.hand[port].records(self.first, last)
                continue
            engine.run(last)
            scenario.records[port] = {cycle: engine.records[cycle] for cycle in range(self.first, last + 1)}
        for port, cycle, fields in self.edits:
            record = scenario.records[port][cycle]
            for name, value in fields.items():
                setattr(record, name, value)
        for port in range(4):
            faults = check_axi(scenario.records[port], self.first, last)
            if faults and port not in self.faulty:
                raise AssertionError(f"{self.name}: port {port}: " + "; ".join(faults[:5]))
        scenario.settings = sorted(self.settings, key=lambda item: item[0])
        return scenario

    def predict(self):
        return predict(self.scenario)


class HandPort:
    """Transactions of one port with every handshake cycle given, for traffic shapes
    the scheduler does not make. The records are checked with check_axi like any
    other traffic."""

    def __init__(self, rng):
        self.rng = rng
        self.txns = []

    def write(self, axi_id, addr, request, beat_cycles, complete, **extra):
        txn = Txn(write=True, id=axi_id, addr=addr, beats=len(beat_cycles), **extra)
        txn.request_cycle, txn.beat_cycles, txn.complete_cycle = request, list(beat_cycles), complete
        txn.fill(self.rng)
        self.txns.append(txn)
        return txn

    def read(self, axi_id, addr, request, beat_cycles, **extra):
        txn = Txn(write=False, id=axi_id, addr=addr, beats=len(beat_cycles), **extra)
        txn.request_cycle, txn.beat_cycles = request, list(beat_cycles)
        txn.complete_cycle = beat_cycles[-1]
        txn.fill(self.rng)
        self.txns.append(txn)
        return txn

    def reads(self, base, ar_cycles, r_cycles, ids=16):
        """One-beat reads pairing the k-th AR cycle with the k-th R cycle."""
        ar_cycles, r_cycles = sorted(ar_cycles), sorted(r_cycles)
        expect(len(ar_cycles) == len(r_cycles), "placed reads: AR and R counts differ")
        placed = []
        for index, (request, beat) in enumerate(zip(ar_cycles, r_cycles)):
            expect(beat > request, f"placed read: R at {beat:#x} not after its AR at {request:#x}")
            placed.append(self.read(index % ids, base + 8 * (index % 0x200), request, [beat]))
        return placed

    def records(self, first, last):
        records = {cycle: Record() for cycle in range(first, last + 1)}

        def put(cycle, channel, **fields):
            expect(first <= cycle <= last, f"placed {channel} at {cycle:#x} outside the scenario")
            record = records[cycle]
            expect(not getattr(record, channel + "_valid"), f"two {channel} handshakes at {cycle:#x}")
            setattr(record, channel + "_valid", 1)
            for name, value in fields.items():
                setattr(record, name, value)

        for txn in self.txns:
            prefix = "aw" if txn.write else "ar"
            put(txn.request_cycle, prefix, **{prefix + "_id": txn.id, prefix + "_addr": txn.addr,
                                               prefix + "_len": txn.length, prefix + "_size": txn.size,
                                               prefix + "_burst": txn.burst, prefix + "_user": txn.user})
            for beat, cycle in enumerate(txn.beat_cycles):
                last_beat = int(beat == txn.length)
                if txn.write:
                    put(cycle, "w", w_data=txn.data[beat], w_strb=txn.strobes[beat], w_last=last_beat)
                else:
                    put(cycle, "r", r_id=txn.id, r_data=txn.data[beat], r_resp=txn.resp[beat],
                        r_last=last_beat)
            if txn.write:
                put(txn.complete_cycle, "b", b_id=txn.id, b_resp=txn.resp)
        return records


def staged_burst(hand, base, start, replay, chain=0):
    """Writes that fill W staging and empty it in one record. From `start` every
    cycle carries an AW with its own W beat, and each of those writes completes 17
    cycles later, so a B lands in every cycle up to `replay`. The 16 cycles before
    `replay` carry the beats of write X, whose AW comes in `replay`, so the port
    replays 16 staged beats behind that AW. With `chain`, writes Z1 to Zn follow
    with each beat one cycle ahead of its AW, which makes six events a record. The
    write whose B lands in `replay` is returned first."""
    lead = 16
    latency = lead + 1
    writes = []
    for cycle in range(start, replay - latency + 1):
        writes.append(hand.write(0x80 + cycle % 16, base + 0x8000 + 8 * (cycle % 0x800), cycle,
                                 [cycle], cycle + latency))
    staged = hand.write(0x70, base, replay, range(replay - lead, replay), replay + 1)
    chain_writes = []
    for index in range(1, chain + 1):
        beat = replay + index - 1
        chain_writes.append(hand.write(0x60 + index % 8, base + 0x100 * index, replay + index,
                                       [beat], replay + index + 1))
    return writes[-1], staged, chain_writes


# checks on the results

def hits_of(results, port, condition):
    return [hit for hit in results["hits"] if hit["port"] == port and hit["condition"] == condition]


def expect(flag, message):
    if not flag:
        raise AssertionError(message)


def never(results, port, condition):
    found = hits_of(results, port, condition)
    expect(not found, f"port {port} condition {condition} must not fire, fired at "
           + ", ".join(f"{hit['cycle']:#x}" for hit in found[:4]))


def fires(results, port, condition, count=None):
    found = hits_of(results, port, condition)
    expect(found, f"port {port} condition {condition} never fired")
    if count is not None:
        expect(len(found) == count, f"port {port} condition {condition} fired {len(found)} times, "
               f"expected {count}")
    return found


def breaks(results, cycles):
    found = [item["cycle"] for item in results["breakpoints"]]
    expect(found == cycles, "breakpoints at " + ", ".join(f"{c:#x}" for c in found)
           + ", expected " + ", ".join(f"{c:#x}" for c in cycles))


def completes(txn, cycle):
    expect(txn.complete_cycle == cycle, f"transaction {txn.id:#x} completed at "
           f"{txn.complete_cycle}, planned {cycle:#x}")


# scenarios

def ooo_reads(builder):
    """Out-of-order read completions across IDs with interleaved beats, back-to-back
    beats of one ID, and IDs reused right after their completion."""
    first = builder.first
    engine = builder.engines[0]
    engine.r_switch = 0.45
    rng = engine.rng
    base = port_base(0)
    hot = builder.page(0)
    previous = {}
    for index in range(140):
        axi_id = rng.randrange(1, 9)
        txn = random_request(rng, False, axi_id, base, 0x8000, beats=rng.randint(1, 8))
        if index % 9 == 4:
            txn.addr = hot + rng.randrange(0, 0x400, 8)
            txn.beats = rng.randint(1, 8)
        txn.issue_at = first + 8 + index * 6
        txn.latency = rng.randint(2, 48)
        if index % 7 == 3 and axi_id in previous:
            txn.after = previous[axi_id]
            txn.after_gap = index % 2
        previous[axi_id] = engine.add(txn)
    for index in range(40):
        txn = random_request(rng, True, rng.randrange(1, 5), base + 0x10000, 0x8000)
        txn.issue_at = first + 10 + index * 10
        txn.latency = rng.randint(2, 60)
        engine.add(txn)
    for port in (1, 2, 3):
        builder.background(port, first + 4, first + 850, 70)

    pairs = reg.range_writes(0, 0, hot, hot + 0x3FF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 1, writes=False, reorder_min=3)
    pairs += reg.condition_writes(0, 2, writes=False, id_value=5, id_mask=0xFF, latency_min=30)
    pairs += reg.condition_writes(0, 4, reads=False, reorder_min=2)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 1), 3, 0), (reg.source(0, 0), 1, 200)])
    builder.build(first + 1000)

    results, pod = builder.predict()
    deepest = max((event.reorder for events in pod.ports[0].events.values()
                   for event in events if event.eligible and not event.write), default=0)
    builder.start(reg.condition_writes(0, 3, writes=False, reorder_min=deepest + 1))
    first_break = results["breakpoints"][0]["cycle"]
    builder.arm(first_break + 20, [(reg.source(0, 2), 1, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        reused = {txn.request_cycle - txn.after.complete_cycle for txn in engine.reads if txn.after}
        expect({0, 1} <= reused, f"ID reuse gaps {sorted(reused)}")
        beats = sorted((cycle, txn.id, txn) for txn in engine.reads for cycle in txn.beat_cycles)
        back_to_back = sum(1 for (c0, i0, t0), (c1, i1, t1) in zip(beats, beats[1:])
                           if c1 == c0 + 1 and i0 == i1 and t0 is not t1)
        interleaved = sum(1 for (c0, i0, t0), (c1, i1, t1) in zip(beats, beats[1:])
                          if c1 == c0 + 1 and i0 != i1 and c1 < t0.beat_cycles[-1])
        expect(back_to_back and interleaved, "no back-to-back or interleaved read beats")
        for condition in (0, 1, 2, 4):
            fires(results, 0, condition)
        never(results, 0, 3)
        expect(len(results["breakpoints"]) == 2, "two breakpoints expected")
        expect(deepest >= 4, "reorder distance too shallow")
    return check


def write_lead(builder):
    """W in the AW's cycle, W leading its AW by up to 16 beats and W lagging, with
    narrow beats, strobe holes and a data mask."""
    first = builder.first
    engine = builder.engines[1]
    rng = engine.rng
    base = port_base(1)
    cycle = first + 10
    marked = None
    staged = None
    pattern = ("same", "lead", "lag", "same", "lead16", "lag", "lead", "same")
    for index in range(48):
        kind = pattern[index % len(pattern)]
        size = 3 if index % 5 else rng.choice((0, 1, 2))
        beats = 16 if kind == "lead16" else rng.randint(1, 12)
        txn = random_request(rng, True, rng.randrange(16), base, 0x40000, size=size, beats=beats)
        txn.latency = rng.randint(1, 20)
        if kind == "same":
            txn.issue_at = cycle
        elif kind == "lag":
            txn.issue_at = cycle
            txn.w_delay = rng.randint(10, 40)
        else:
            txn.w_early = txn.beats
            txn.w_from = cycle
            txn.issue_at = cycle + (40 if kind == "lead16" else rng.randint(3, 12))
        if index == 12:
            txn.data = [rng.getrandbits(64) for _ in range(txn.beats)]
            txn.data[txn.beats // 2] = (txn.data[txn.beats // 2] & ~0xFF00_0000) | 0x5A00_0000
            txn.size, txn.strobes = 3, [0xFF] * txn.beats
            txn.addr -= txn.addr % 8
            marked = txn
        if kind == "lead16" and staged is None:
            txn.addr = builder.page(1)
            staged = txn
        engine.add(txn, holes=0.25)
        cycle += beats + rng.randint(2, 14) + (40 if kind == "lead16" else 0)
    for port in (0, 2, 3):
        builder.background(port, first + 4, cycle, 50)
    for index in range(30):
        txn = random_request(rng, False, rng.randrange(16), base + 0x100000, 0x8000)
        txn.issue_at = first + 20 + index * 25
        txn.latency = rng.randint(2, 30)
        engine.add(txn)

    tenth = staged.beat_address(10)
    pairs = reg.mask_writes(1, 0, 0xFF00_0000, 0x5A00_0000)
    pairs += reg.mask_writes(1, 1, 0xFFFF_FFFF_FFFF_FFFF, 0x0123_4567_89AB_CDEF)
    pairs += reg.range_writes(1, 1, tenth, tenth + 7)
    pairs += reg.range_writes(1, 2, base, base + 0x3FFFF)
    pairs += reg.condition_writes(1, 0, reads=False, mask=0)
    pairs += reg.condition_writes(1, 1, reads=False, ranges=1 << 1)
    pairs += reg.condition_writes(1, 2, reads=False, ranges=1 << 2, mask=1)
    pairs += reg.condition_writes(1, 3, reads=False, latency_min=30)
    builder.start(pairs)
    builder.arm(first, [(reg.source(1, 1), 1, 0)])
    last = cycle + 120
    builder.build(last)
    results, _ = builder.predict()
    first_break = results["breakpoints"][0]["cycle"]
    builder.arm(first_break + 10, [(reg.source(1, 0), 4, 0), (reg.source(1, 3), 1, 300)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        hits = fires(results, 1, 1, count=1)
        expect(hits[0]["addr"] == staged.addr, "range hit is not the staged write")
        expect(any(hit["addr"] == marked.addr for hit in hits_of(results, 1, 0)),
               "data mask missed the marked write")
        fires(results, 1, 3)
        never(results, 1, 2)
        leading = max(len([c for c in txn.beat_cycles if c < txn.request_cycle])
                      for txn in engine.writes)
        expect(leading == 16, f"deepest W lead {leading}, expected 16")
        expect(any(txn.beat_cycles[0] == txn.request_cycle for txn in engine.writes),
               "no W in its AW's cycle")
        expect(any(txn.beat_cycles[0] > txn.request_cycle + 20 for txn in engine.writes),
               "no W lagging its AW by more than 20 cycles")
        expect(len(results["breakpoints"]) == 2, "two breakpoints expected")
    return check


def bursts(builder):
    """INCR, WRAP and FIXED bursts of every size, INCR up to 256 beats, with
    ranges that only the correct beat address rebuild can hit."""
    first = builder.first
    engine = builder.engines[2]
    engine.r_switch = 0.0
    rng = engine.rng
    plan = []
    incr = {3: (1, 16, 256), 2: (2, 100), 1: (7, 33), 0: (4, 255)}
    for size in range(4):
        for beats in incr[size]:
            plan.append((INCR, size, beats))
        for beats in (2, 4, 8, 16):
            plan.append((WRAP, size, beats))
        for beats in (1, 4, 16):
            plan.append((FIXED, size, beats))
    rng.shuffle(plan)
    special = {}
    cycle = builder.hits_from + 8
    for index, (burst, size, beats) in enumerate(plan):
        for write in (False, True):
            page = builder.page(2)
            step = 1 << size
            if burst == WRAP:
                span = beats * step
                addr = page + 0x200 + span - step if beats > 1 else page
            elif burst == INCR and size and index % 3 == 0 and beats * step <= 0x800:
                addr = page + 0x100 + rng.randrange(1, step)
            else:
                addr = page + 0x100
            txn = Txn(write=write, id=rng.randrange(4), addr=addr, beats=beats, size=size,
                      burst=burst, user=rng.getrandbits(16), issue_at=cycle,
                      latency=rng.randint(2, 10))
            engine.add(txn)
            special[(burst, size, beats, write)] = txn
        cycle += 3
    for port in (0, 1, 3):
        builder.background(port, first + 4, first + 800, 60)

    wrap_read = special[(WRAP, 3, 8, False)]
    boundary = wrap_read.addr - wrap_read.addr % (8 * 8)
    long_write = special[(INCR, 3, 256, True)]
    end_beat = long_write.beat_address(255)
    narrow_read = special[(INCR, 0, 255, False)]
    narrow_last = narrow_read.beat_address(254)
    wrap_write = special[(WRAP, 2, 16, True)]
    wrap_start = wrap_write.addr - wrap_write.addr % 64
    fixed = special[(FIXED, 3, 16, False)]

    pairs = reg.range_writes(2, 0, boundary, boundary + 7)
    pairs += reg.range_writes(2, 1, end_beat, end_beat + 7)
    pairs += reg.range_writes(2, 2, end_beat + 8, end_beat + 0xF)
    pairs += reg.range_writes(2, 3, fixed.addr + 1, fixed.addr + 7)
    pairs += reg.range_writes(2, 4, narrow_last, narrow_last)
    pairs += reg.range_writes(2, 5, wrap_start, wrap_start + 3)
    pairs += reg.condition_writes(2, 0, writes=False, ranges=1 << 0)
    pairs += reg.condition_writes(2, 1, reads=False, ranges=1 << 1)
    pairs += reg.condition_writes(2, 2, reads=False, ranges=1 << 2)
    pairs += reg.condition_writes(2, 3, ranges=1 << 3)
    pairs += reg.condition_writes(2, 4, writes=False, ranges=1 << 4)
    pairs += reg.condition_writes(2, 5, reads=False, ranges=1 << 5)
    builder.start(pairs)
    sources = reg.source(2, 0) | reg.source(2, 1) | reg.source(2, 4) | reg.source(2, 5)
    builder.arm(first, [(sources, 4, 0)])
    builder.build(builder.drain(2, first + 4000) + 20)

    def check(results, pod):
        expect(engine.idle(), "bursts did not finish")
        for condition, txn in ((0, wrap_read), (1, long_write), (4, narrow_read), (5, wrap_write)):
            hits = fires(results, 2, condition, count=1)
            expect(hits[0]["addr"] == txn.addr, f"condition {condition} hit the wrong transaction")
        never(results, 2, 2)
        never(results, 2, 3)
        expect(len(results["breakpoints"]) == 1, "one breakpoint expected")
    return check


def full_256(builder):
    """A port held at exactly 256 outstanding reads and 256 outstanding writes,
    completing and issuing in the same cycles."""
    first = builder.first
    engine = builder.engines[3]
    rng = engine.rng
    base = port_base(3)
    marked = None

    # The first 256 of each direction cannot complete before the pool is full, and
    # no later one waits longer than 256 cycles, so from then on every cycle sees one
    # completion and one new request.
    for write in (False, True):
        for index in range(1000):
            latency = rng.randint(256, 300) if index < 256 else rng.randint(200, 256)
            txn = Txn(write=write, id=rng.randrange(16), addr=base + (write << 20) + index * 64,
                      issue_at=first + 4, latency=latency)
            engine.add(txn)
            if index == 270 and not write:
                marked = txn
    for port in (0, 1, 2):
        builder.background(port, first + 4, first + 800, 60)

    pairs = reg.range_writes(3, 0, marked.addr, marked.addr + 63)
    pairs += reg.condition_writes(3, 0, writes=False, id_value=3, id_mask=0xFF, latency_min=250)
    pairs += reg.condition_writes(3, 1, reads=False, reorder_min=6)
    pairs += reg.condition_writes(3, 2, anomaly=True)
    pairs += reg.condition_writes(3, 3, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(3, 3), 1, 0)])
    last = first + 800
    builder.build(last)
    results, _ = builder.predict()
    builder.arm(results["breakpoints"][0]["cycle"] + 5, [(reg.source(3, 0), 5, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        records = builder.scenario.records[3]
        outstanding = [0, 0]
        full_turns = 0
        for cycle in range(first, last + 1):
            record = records[cycle]
            outstanding[0] += record.aw_valid - record.b_valid
            outstanding[1] += record.ar_valid - (record.r_valid and record.r_last)
            if (outstanding == [256, 256] and record.b_valid and record.aw_valid
                    and record.r_valid and record.ar_valid):
                full_turns += 1
        expect(full_turns >= 300, f"only {full_turns} cycles turn over at 256 outstanding")
        expect(results["counters"][3]["OUTSTANDING"] == 0x01000100, "port 3 not full at the end")
        fires(results, 3, 3, count=1)
        fires(results, 3, 1)
        never(results, 3, 2)
        expect(results["counters"][3]["OVERFLOWS"] == 0, "overflow at 256")
        expect(len(results["breakpoints"]) == 2, "two breakpoints expected")
    return check


def saturate_ports(builder, ports, start, count):
    for port in ports:
        engine = builder.engines[port]
        engine.b_order = engine.r_order = "oldest"
        rng = engine.rng
        base = port_base(port)
        for index in range(count):
            engine.add(Txn(write=True, id=rng.randrange(256), addr=base + rng.randrange(0, 0x10000, 8),
                           issue_at=start, latency=12, user=rng.getrandbits(16)))
            engine.add(Txn(write=False, id=rng.randrange(256), addr=base + rng.randrange(0, 0x10000, 8),
                           issue_at=start, latency=10, user=rng.getrandbits(16)))


def busy_cycles(records, first, last):
    busy = 0
    for cycle in range(first, last + 1):
        record = records[cycle]
        busy += bool(record.aw_valid and record.w_valid and record.b_valid and record.ar_valid
                     and record.r_valid)
    return busy


def saturate(builder):
    """Every channel of every port handshakes every cycle, across the cycle where
    the low 24 bits of the cycle number roll over."""
    first = builder.first
    saturate_ports(builder, range(4), first + 2, 420)
    pairs = []
    for port in range(4):
        base = port_base(port)
        pairs += reg.range_writes(port, 0, base + 0x2000, base + 0x23FF)
        pairs += reg.range_writes(port, 1, base + 0x8000, base + 0x83FF)
        pairs += reg.condition_writes(port, 0, writes=False, ranges=1)
        pairs += reg.condition_writes(port, 1, reads=False, ranges=2)
        pairs += reg.condition_writes(port, 2, writes=False, latency_min=11)
        pairs += reg.condition_writes(port, 3, reads=False, id_value=0x80, id_mask=0x80,
                                      responses=0b0100)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0), (reg.source(3, 0), 2, 0),
                        (reg.source(1, 0) | reg.source(1, 1), 1, 0), (reg.source(2, 0), 1, 0)])
    last = first + 460
    builder.build(last)
    results, _ = builder.predict()
    mixed = reg.source(0, 1) | reg.source(1, 1) | reg.source(2, 0) | reg.source(3, 0)
    builder.arm(results["breakpoints"][0]["cycle"] + 2, [(mixed, 6, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        for port in range(4):
            busy = busy_cycles(builder.scenario.records[port], first, last)
            expect(busy >= 400, f"port {port} busy on every channel in only {busy} cycles")
            never(results, port, 2)
            never(results, port, 3)
        expect(first < 1 << 24 < last, "scenario does not cross the 24-bit rollover")
        expect(len(results["breakpoints"]) == 2, "two breakpoints expected")
    return check


def two_port_hits(builder):
    """Hits on a saturated port and a quiet port in the same cycle and in cycles
    close together, so the two queues are at different fills when they meet."""
    first = builder.first
    saturate_ports(builder, [0], first + 2, 560)
    engine = builder.engines[0]
    meet = first + 120
    quiet_page = builder.page(2)
    busy_page = builder.page(0)
    # the busy port completes its reads 10 cycles after issue, oldest first, one a cycle
    reads = engine.reads
    plan = {meet: 0, meet + 79: 1, meet + 105: 1, meet + 200: 2}
    for cycle, slot in plan.items():
        txn = reads[cycle - 10 - (first + 2)]
        txn.addr = busy_page + 0x100 * slot
    builder.single(2, False, 0x21, quiet_page, meet, latency=20)
    builder.single(2, False, 0x22, quiet_page + 0x100, meet + 80, latency=20)
    builder.single(2, False, 0x23, quiet_page + 0x200, meet + 206, latency=20)
    builder.background(1, first + 4, first + 500, 40)
    builder.background(3, first + 4, first + 500, 40)

    pairs = reg.range_writes(0, 0, busy_page, busy_page + 0xFF)
    pairs += reg.range_writes(0, 1, busy_page + 0x100, busy_page + 0x1FF)
    pairs += reg.range_writes(0, 2, busy_page + 0x200, busy_page + 0x2FF)
    pairs += reg.range_writes(2, 0, quiet_page, quiet_page + 0xFF)
    pairs += reg.range_writes(2, 1, quiet_page + 0x100, quiet_page + 0x1FF)
    pairs += reg.range_writes(2, 2, quiet_page + 0x200, quiet_page + 0x2FF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 1, writes=False, ranges=2)
    pairs += reg.condition_writes(0, 2, writes=False, ranges=4)
    pairs += reg.condition_writes(2, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(2, 1, writes=False, ranges=2)
    pairs += reg.condition_writes(2, 2, writes=False, ranges=4)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0) | reg.source(2, 0), 2, 0)])
    builder.arm(meet + 20, [(reg.source(2, 1), 1, 0), (reg.source(0, 1), 1, 30)])
    builder.arm(meet + 150, [(reg.source(0, 2), 1, 0), (reg.source(2, 2), 1, 5)])
    last = first + 620
    builder.build(last)

    def check(results, pod):
        breaks(results, [meet, meet + 105])
        expect(results["breakpoints"][0]["port"] == 0, "tie not resolved to the lower port")
        for hit_cycle, port in ((meet, 0), (meet, 2), (meet + 79, 0), (meet + 80, 2),
                                (meet + 105, 0), (meet + 200, 0), (meet + 206, 2)):
            expect(any(hit["cycle"] == hit_cycle and hit["port"] == port for hit in results["hits"]),
                   f"no hit on port {port} at {hit_cycle:#x}")
        busy = busy_cycles(builder.scenario.records[0], first, last)
        expect(busy >= 500, f"port 0 busy in only {busy} cycles")
    return check


def cable_pull(builder):
    """Port 1 loses its cable twice mid-burst, once with W data owed to earlier AWs
    and once with W data sent ahead of a later AW, while the other ports run on."""
    first = builder.first
    engine = builder.engines[1]
    rng = engine.rng
    base = port_base(1)
    pull1 = (first + 300, first + 560)
    pull2 = (first + 900, first + 1100)
    pages = {name: builder.page(1) for name in ("lag", "late", "after1", "after1r", "early", "after2")}

    def random_txn(write, issue):
        txn = random_request(rng, write, rng.randrange(8), base, 0x10000)
        txn.issue_at = issue
        txn.latency = rng.randint(2, 25)
        return engine.add(txn)

    # before the first pull
    for index in range(24):
        random_txn(index % 2 == 0, first + 8 + index * 10)
    mid_read = engine.add(Txn(write=False, id=0x31, addr=base + 0x20000, beats=16,
                              issue_at=pull1[0] - 12, latency=4, beat_gap=2))
    mid_write = engine.add(Txn(write=True, id=0x32, addr=base + 0x21000, beats=16,
                               issue_at=pull1[0] - 8))
    lag = engine.add(Txn(write=True, id=0x33, addr=pages["lag"], beats=8, issue_at=pull1[0] - 3,
                         w_delay=290, latency=2))
    late = engine.add(Txn(write=False, id=0x34, addr=pages["late"], beats=4, issue_at=pull1[0] - 2,
                          latency=300))
    for index in range(8):
        random_txn(False, pull1[0] + 20 + index * 25)
    for index in range(4):
        random_txn(True, pull1[0] + 40 + index * 50)

    # between the pulls
    after1 = engine.add(Txn(write=True, id=0x35, addr=pages["after1"], beats=4,
                            issue_at=pull1[1] + 60, latency=5))
    after1r = engine.add(Txn(write=False, id=0x36, addr=pages["after1r"], beats=4,
                             issue_at=pull1[1] + 70, latency=5))
    for index in range(16):
        random_txn(index % 2 == 1, pull1[1] + 80 + index * 12)
    for index in range(6):
        random_txn(False, pull2[0] - 40 + index * 20)

    # second pull: W runs ahead of an AW sent after it
    hits_on = pull2[1] + 1 + SETTLE_CYCLES
    early = engine.add(Txn(write=True, id=0x37, addr=pages["early"], beats=12,
                           issue_at=hits_on + 6, w_early=12, w_from=pull2[1] - 6, latency=3))
    after2 = engine.add(Txn(write=True, id=0x38, addr=pages["after2"], beats=4,
                            issue_at=pull2[1] + 60, latency=5))
    for index in range(10):
        random_txn(index % 2 == 0, pull2[1] + 80 + index * 15)

    for port in (0, 2, 3):
        builder.background(port, first + 4, first + 1300, 110, reads=0.0 if port == 0 else 0.5)
    port0_page = builder.page(0)
    port0_hit = builder.single(0, False, 0x41, port0_page, first + 400)

    builder.scenario.pulls = [(1, *pull1), (1, *pull2)]
    pairs = reg.range_writes(0, 0, port0_page, port0_page + 0xFFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    for index, name in enumerate(("lag", "late", "after1", "after1r", "early", "after2")):
        pairs += reg.range_writes(1, index, pages[name], pages[name] + 0xFFF)
        pairs += reg.condition_writes(1, index, ranges=1 << index)
    pairs += [(reg.port_address(1, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(1, reg.TRACE_BUDGET), 16),
              (reg.port_address(0, reg.TRACE_FILTER), 0x01),
              (reg.port_address(0, reg.TRACE_BUDGET), 8)]
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.arm(first + 600, [(reg.source(1, 2) | reg.source(1, 3), 2, 0)])
    builder.arm(pull2[1] + 20, [(reg.source(1, 5), 1, 0)])
    last = first + 1400
    builder.build(last)

    def check(results, pod):
        expect(mid_read.beat_cycles[0] < pull1[0] <= mid_read.beat_cycles[-1], "read not cut mid-burst")
        expect(mid_write.beat_cycles[0] < pull1[0] <= mid_write.beat_cycles[-1], "write not cut mid-burst")
        expect(lag.beat_cycles[0] > pull1[1] and late.complete_cycle > pull1[1],
               "lagging data or late read not after the pull")
        expect(early.beat_cycles[0] <= pull2[1] < early.request_cycle, "W did not lead across the pull")
        expect(early.request_cycle >= hits_on, "absorbing write requested before hits resume")
        completes(port0_hit, first + 400)
        for condition in (0, 1, 4):
            never(results, 1, condition)
        for condition in (2, 3, 5):
            fires(results, 1, condition, count=1)
        breaks(results, [first + 400, max(after1.complete_cycle, after1r.complete_cycle),
                         after2.complete_cycle])
        expect(results["counters"][1]["UNTRACKED"] > 0, "no completion was dropped")
        losses = [record for record in results["trace"] if int(record, 16) & 7 == 7]
        expect(len(losses) == 1, "loss record missing from the trace")
        resumes = [entry for entry in results["log"] if entry["type"] == "resume" and entry["port"] == 1]
        expect([entry["cycle"] for entry in resumes] == [first, pull1[1] + 1, pull2[1] + 1],
               "resume points")
    return check


def trigger_hit(builder):
    """Trigger inputs and the prototype trigger bit ahead of port hits, with a hit
    that comes too early and a second hit that misses its window."""
    first = builder.first
    for port in range(4):
        builder.background(port, first + 4, first + 900, 70, reads=0.5 if port == 2 else 0.0)
    pages = {port: builder.page(port) for port in range(4)}
    trigger0 = first + 200
    marker = first + 400
    trigger1 = first + 700
    trigger2 = first + 850
    early = builder.single(3, False, 0x51, pages[3], trigger0 - 20)
    after = builder.single(3, False, 0x52, pages[3] + 0x10, trigger0 + 40)
    window_first = builder.single(1, False, 0x53, pages[1], marker + 10)
    window_late = builder.single(1, False, 0x54, pages[1] + 0x10, marker + 70)
    final = builder.single(0, False, 0x55, pages[0], trigger1 + 30)
    builder.scenario.triggers = [(0, trigger0), (1, trigger1), (2, trigger2)]

    pairs = []
    for port, page in pages.items():
        pairs += reg.range_writes(port, 0, page, page + 0xFFF)
    pairs += reg.condition_writes(3, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(1, 2, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 1, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.trigger_source(0), 1, 0), (reg.source(3, 0), 1, 100)])
    builder.arm(first + 300, [(reg.PROTOTYPE_TRIGGER, 1, 0), (reg.source(1, 2), 2, 50)])
    builder.arm(first + 600, [(reg.trigger_source(1), 1, 0), (reg.source(0, 1), 1, 50)])
    builder.arm(first + 800, [(reg.trigger_source(2) | reg.source(3, 0), 1, 0)])
    builder.edit(2, marker, trigger=1)
    builder.faulty.discard(2)
    builder.build(first + 1000)

    def check(results, pod):
        for txn, cycle in ((early, trigger0 - 20), (after, trigger0 + 40), (window_first, marker + 10),
                           (window_late, marker + 70), (final, trigger1 + 30)):
            completes(txn, cycle)
        breaks(results, [trigger0 + 40, trigger1 + 30, trigger2])
        expect(results["breakpoints"][2]["source"] == 34, "trigger-only breakpoint")
        fires(results, 1, 2, count=2)
        # A trigger raised while traffic flows is stamped 2 to 5 cycles early at 10 MHz
        # (Sequencer and stop, Trigger inputs and outputs), and the testbench's
        # trigger_window test accepts such a stamp on the trigger-only breakpoint
        # alone. That holds only if a stamp anywhere in the window moves nothing
        # else, which is checked here for every shift the stamp can take.
        for shift in (-5, -4, -3, -2, -1, 1, 2):
            moved = Scenario(**{**vars(builder.scenario)})
            moved.triggers = [(index, cycle + shift) for index, cycle in builder.scenario.triggers]
            shifted, _ = predict(moved)
            expect([item for item in shifted["breakpoints"] if item["source"] < 32]
                   == [item for item in results["breakpoints"] if item["source"] < 32]
                   and len(shifted["breakpoints"]) == len(results["breakpoints"]),
                   f"breakpoints move when the trigger stamps move by {shift}")
            alone = [item for item in shifted["breakpoints"] if item["source"] >= 32]
            expect([item["cycle"] for item in alone] == [trigger2 + shift],
                   f"trigger-only breakpoint does not follow a stamp moved by {shift}")
            same = {key: value for key, value in shifted.items() if key not in ("breakpoints", "log")}
            expect(same == {key: value for key, value in results.items() if key not in ("breakpoints", "log")},
                   f"results other than the breakpoint move with a trigger stamp moved by {shift}")
            expect(len(shifted["log"]) == len(results["log"])
                   and sum(a != b for a, b in zip(shifted["log"], results["log"])) == 1,
                   f"more than one log entry moves with a trigger stamp moved by {shift}")
    return check


def reorder(builder):
    """Reads and writes completed in reverse issue order, giving every reorder
    distance from 0 to 8, against thresholds on both sides."""
    first = builder.first
    engine = builder.engines[2]
    engine.b_order = engine.r_order = "oldest"
    base = builder.page(2)
    start = builder.hits_from + 8
    reads = []
    for index in range(9):
        reads.append(engine.add(Txn(write=False, id=index, addr=base + 0x40 * index, beats=2,
                                    issue_at=start + index, latency=44 - 5 * index)))
    writes = []
    for index in range(6):
        writes.append(engine.add(Txn(write=True, id=0x10 + index, addr=base + 0x800 + 0x40 * index,
                                     issue_at=start + 100 + index, latency=40 - 6 * index)))
    tail = []
    for index, latency in enumerate((30, 8, 20, 2)):
        tail.append(engine.add(Txn(write=False, id=0x20 + index, addr=base + 0x400 + 0x40 * index,
                                   issue_at=start + 200 + index, latency=latency)))
    for port in (0, 1, 3):
        builder.background(port, first + 4, first + 400, 40)

    pairs = reg.condition_writes(2, 0, writes=False, reorder_min=4)
    pairs += reg.condition_writes(2, 1, writes=False, reorder_min=8)
    pairs += reg.condition_writes(2, 2, writes=False, reorder_min=9)
    pairs += reg.condition_writes(2, 3, reads=False, reorder_min=5)
    pairs += reg.condition_writes(2, 4, reads=False, reorder_min=6)
    builder.start(pairs)
    builder.arm(first, [(reg.source(2, 0), 5, 0)])
    builder.arm(start + 90, [(reg.source(2, 3), 1, 0)])
    builder.build(first + 450)

    def check(results, pod):
        order = sorted(reads, key=lambda txn: txn.complete_cycle)
        expect(order == reads[::-1], "reads did not complete in reverse order")
        expect(sorted(writes, key=lambda txn: txn.complete_cycle) == writes[::-1],
               "writes did not complete in reverse order")
        fires(results, 2, 0, count=5)
        fires(results, 2, 1, count=1)
        never(results, 2, 2)
        fires(results, 2, 3, count=1)
        never(results, 2, 4)
        breaks(results, [reads[0].complete_cycle, writes[0].complete_cycle])
    return check


def anomalies(builder):
    """Completions with no transaction, wrong RLAST and WLAST, a reserved burst
    type, a 257th outstanding read and a 17th staged W beat."""
    first = builder.first
    builder.faulty.update((0, 1, 3))
    engine = builder.engines[0]
    engine.b_order = engine.r_order = "oldest"
    engine.r_switch = 0.0
    pages = [builder.page(0) for _ in range(5)]
    start = first + 40
    early_read = engine.add(Txn(write=False, id=0x23, addr=pages[0], beats=8, issue_at=start,
                                latency=5))
    missing_read = engine.add(Txn(write=False, id=0x24, addr=pages[1], beats=4, issue_at=start + 20,
                                  latency=5))
    early_write = engine.add(Txn(write=True, id=0x25, addr=pages[2], beats=4, issue_at=start + 90))
    missing_write = engine.add(Txn(write=True, id=0x26, addr=pages[3], beats=4, issue_at=start + 110))
    odd_burst = engine.add(Txn(write=True, id=0x27, addr=pages[4], beats=4, issue_at=start + 130))
    builder.background(0, start + 200, first + 700, 40)
    builder.background(2, first + 4, first + 700, 50)

    # port 3: a 257th outstanding read
    port3 = builder.engines[3]
    port3.max_outstanding = [256, 257]
    rng = port3.rng
    for index in range(257):
        port3.add(Txn(write=False, id=rng.randrange(16), addr=port_base(3) + 0x40 * index,
                      issue_at=first + 20, latency=420))
    overflow_page = builder.page(3)
    later = [port3.add(Txn(write=False, id=rng.randrange(16), addr=overflow_page + 0x40 * index,
                           issue_at=first + 720, latency=6)) for index in range(20)]

    # port 1: 17 W beats ahead of any AW, between two stretches of traffic
    staged_from = first + 200
    builder.background(1, first + 4, staged_from - 60, 20)
    builder.background(1, staged_from + 100, first + 700, 30)

    pairs = reg.range_writes(0, 0, pages[0], pages[0] + 0xFFF)
    odd_beat = odd_burst.beat_address(2)
    pairs += reg.range_writes(0, 1, odd_beat, odd_beat + 7)
    past_end = missing_read.beat_address(4)
    pairs += reg.range_writes(0, 2, past_end, past_end + 7)
    pairs += reg.condition_writes(0, 0, anomaly=True, writes=False)
    pairs += reg.condition_writes(0, 1, anomaly=True, reads=False, id_value=0x25, id_mask=0xFF)
    pairs += reg.condition_writes(0, 2, anomaly=True, id_value=0x3F, id_mask=0xFF)
    pairs += reg.condition_writes(0, 3, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 4, reads=False, ranges=2)
    pairs += reg.condition_writes(0, 5, writes=False, ranges=4)
    pairs += reg.condition_writes(0, 6, anomaly=True, reads=False)
    pairs += reg.range_writes(3, 0, overflow_page, overflow_page + 0xFFF)
    pairs += reg.condition_writes(3, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(3, 1, anomaly=True)
    pairs += reg.condition_writes(1, 0, reads=False, id_value=0x11, id_mask=0xFF)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 3, 0)])
    builder.arm(first + 690, [(reg.source(3, 0), 1, 0)])
    last = first + 900
    builder.build(last)

    # faults, written into the scheduled records
    records = builder.scenario.records
    stray_b = next(c for c in range(start, last) if not records[0][c].b_valid)
    builder.edit(0, stray_b, b_valid=1, b_id=0x21, b_resp=0)
    stray_r = next(c for c in range(start, last) if not records[0][c].r_valid)
    builder.edit(0, stray_r, r_valid=1, r_id=0x22, r_data=0x1234, r_resp=0, r_last=1)
    builder.edit(0, early_read.beat_cycles[4], r_last=1)
    for cycle in early_read.beat_cycles[5:]:
        builder.edit(0, cycle, r_valid=0, r_id=0, r_data=0, r_resp=0, r_last=0)
    builder.edit(0, missing_read.beat_cycles[3], r_last=0)
    extra = next(c for c in range(missing_read.beat_cycles[3] + 1, last)
                 if not records[0][c].r_valid and c not in early_read.beat_cycles)
    builder.edit(0, extra, r_valid=1, r_id=0x24, r_data=0x5555, r_resp=0, r_last=1)
    builder.edit(0, early_write.beat_cycles[1], w_last=1)
    builder.edit(0, missing_write.beat_cycles[3], w_last=0)
    builder.edit(0, odd_burst.request_cycle, aw_burst=3)
    staged = [c for c in range(staged_from, staged_from + 40) if not records[1][c].w_valid][:17]
    for index, cycle in enumerate(staged):
        builder.edit(1, cycle, w_valid=1, w_data=0x1100 + index, w_strb=0xFF, w_last=int(index == 16))
    # the absorbing write comes after hits resume, so only its absorbed beats keep it quiet
    staged_hits_on = staged[-1] + 1 + SETTLE_CYCLES
    aw_cycle = next(c for c in range(staged_hits_on + 4, last) if not records[1][c].aw_valid)
    builder.edit(1, aw_cycle, aw_valid=1, aw_id=0x11, aw_addr=builder.page(1), aw_len=16, aw_size=3,
                 aw_burst=INCR)
    b_cycle = next(c for c in range(aw_cycle + 10, last) if not records[1][c].b_valid)
    builder.edit(1, b_cycle, b_valid=1, b_id=0x11, b_resp=0)
    builder.build(last)
    overflow_cycle = max(txn.request_cycle for txn in port3.reads[:257])
    results, _ = builder.predict()
    first_break = results["breakpoints"][0]["cycle"]
    builder.arm(first_break + 5, [(reg.source(0, 1), 1, 0), (reg.source(0, 4), 1, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        fires(results, 0, 0, count=3)
        fires(results, 0, 1, count=1)
        never(results, 0, 2)
        never(results, 0, 3)
        fires(results, 0, 4, count=1)
        fires(results, 0, 5, count=1)
        fires(results, 0, 6, count=3)
        never(results, 1, 0)
        expect(staged_hits_on <= aw_cycle < staged_from + 100, "absorbing write before hits resume or among later writes")
        never(results, 3, 1)
        fires(results, 3, 0)
        overflows = [entry for entry in results["log"] if entry["type"] == "overflow"]
        expect([(entry["port"], entry["cycle"]) for entry in overflows]
               == [(1, staged[-1]), (3, overflow_cycle)], "overflow entries")
        expect(results["counters"][3]["UNTRACKED"] == 257, "dropped completions on port 3")
        expect(len(results["breakpoints"]) == 3, "three breakpoints expected")
        expect(all(txn.complete_cycle for txn in later), "port 3 reads after the overflow unfinished")
    return check


def windows(builder):
    """Step windows met exactly and missed by one cycle, several sources in one
    cycle, a source counted once a cycle, and a count of zero."""
    first = builder.first
    pages = {port: builder.page(port) for port in range(3)}
    planned = []

    def hit(port, cycle, offset=0, write=False, axi_id=None):
        axi_id = 0x60 + len(planned) % 32 if axi_id is None else axi_id
        txn = builder.single(port, write, axi_id, pages[port] + offset, cycle)
        planned.append((txn, cycle))

    w0, w1, w2, w3 = first + 100, first + 300, first + 500, first + 800
    hit(0, w0)
    hit(0, w0 + 20, 0x100)
    hit(0, w1)
    hit(0, w1 + 21, 0x100)
    hit(0, w1 + 30)
    hit(0, w1 + 45, 0x100)
    for port in range(3):
        hit(port, w2)
    hit(0, w2 + 5)
    hit(0, w2 + 5, 0x8, write=True)
    hit(0, w2 + 8)
    hit(1, w2 + 8)
    hit(1, w2 + 12)
    hit(2, w2 + 100)
    hit(2, w3)
    builder.background(3, first + 4, first + 900, 60)

    pairs = []
    for port, page in pages.items():
        pairs += reg.range_writes(port, 0, page, page + 0xFF)
        pairs += reg.range_writes(port, 1, page + 0x100, page + 0x1FF)
        pairs += reg.condition_writes(port, 0, ranges=1)
        pairs += reg.condition_writes(port, 1, ranges=2)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0), (reg.source(0, 1), 1, 20)])
    builder.arm(w1 - 10, [(reg.source(0, 0), 1, 0), (reg.source(0, 1), 1, 20)])
    builder.arm(w2 - 10, [(reg.source(0, 0) | reg.source(1, 0) | reg.source(2, 0), 3, 0),
                          (reg.source(0, 0), 2, 0), (reg.source(1, 0), 1, 10),
                          (reg.source(2, 0), 1, 0)])
    builder.arm(w3 - 10, [(reg.source(2, 0), 0, 0)])
    builder.build(first + 900)

    def check(results, pod):
        for txn, cycle in planned:
            completes(txn, cycle)
        breaks(results, [w0 + 20, w1 + 45, w2 + 100, w3])
        two = [hit for hit in hits_of(results, 0, 0) if hit["cycle"] == w2 + 5]
        expect(len(two) == 2, "two hits of one condition in one cycle expected")
    return check


def link_events(builder):
    """A bit error on port 2, a reset of port 3's FPGA and a host flush of port 0,
    each followed by a breakpoint once the port's hits resume."""
    first = builder.first
    error_cycle = first + 300
    reset_span = (first + 500, first + 700)
    flush_cycle = first + 900
    last = first + 1200
    for port in (0, 1, 2):
        builder.background(port, first + 4, last - 100, 120, reads=0.5 if port == 1 else 0.0)
    pages = {port: builder.page(port) for port in (0, 2, 3)}

    # port 3 runs, its FPGA resets, and it starts again from an idle bus
    before = builder.engines[3]
    builder.background(3, first + 4, reset_span[0] - 10, 40, reads=0.0)
    lost = before.add(Txn(write=False, id=0x71, addr=pages[3] + 0x100, beats=4,
                          issue_at=reset_span[0] - 6, latency=200))
    before.run(reset_span[0] - 1)
    before.skip_to(reset_span[1] + 1)
    before.abandon()
    builder.background(3, reset_span[1] + 2, last - 100, 40, reads=0.0)
    after_reset = builder.single(3, False, 0x72, pages[3], reset_span[1] + 80)

    spanning = builder.single(2, False, 0x73, pages[2] + 0x100, error_cycle + 10, latency=20)
    after_error = builder.single(2, False, 0x74, pages[2], error_cycle + 70)
    spanning_flush = builder.single(0, False, 0x75, pages[0] + 0x100, flush_cycle + 4, latency=10)
    after_flush = builder.single(0, False, 0x76, pages[0], flush_cycle + 60)

    builder.scenario.bit_errors = [(2, error_cycle, 5, 7)]
    builder.scenario.resets = [(3, *reset_span)]
    pairs = []
    for port, page in pages.items():
        pairs += reg.range_writes(port, 0, page, page + 0xFF)
        pairs += reg.range_writes(port, 1, page + 0x100, page + 0x1FF)
        pairs += reg.condition_writes(port, 0, ranges=1)
        pairs += reg.condition_writes(port, 1, ranges=2)
    builder.start(pairs)
    anything = reg.source(0, 0) | reg.source(2, 0) | reg.source(3, 0)
    builder.arm(first, [(anything, 1, 0)])
    builder.arm(error_cycle + 100, [(anything, 1, 0)])
    builder.arm(flush_cycle - 5, [(anything, 1, 0)])
    builder.at(flush_cycle, [(reg.CONTROL, reg.flush(0))])
    builder.build(last)

    def check(results, pod):
        for txn, cycle in ((after_reset, reset_span[1] + 80), (after_error, error_cycle + 70),
                           (after_flush, flush_cycle + 60), (spanning, error_cycle + 10),
                           (spanning_flush, flush_cycle + 4)):
            completes(txn, cycle)
        expect(lost.complete_cycle is None, "the read cut by the reset completed")
        breaks(results, [error_cycle + 70, reset_span[1] + 80, flush_cycle + 60])
        for port in (0, 2, 3):
            never(results, port, 1)
        kinds = [(entry["type"], entry["port"]) for entry in results["log"]
                 if entry["type"] in ("loss", "flush")]
        expect(kinds == [("loss", 2), ("loss", 3), ("flush", 0)], f"log entries {kinds}")
    return check


def trace_budget(builder):
    """Trace filters and token budgets on three busy ports, oversubscribed so that
    records are dropped and gap records written, up to the first breakpoint."""
    first = builder.first
    saturate_ports(builder, (0, 1, 2), first + 2, 330)
    builder.background(3, first + 4, first + 300, 30)
    base = port_base(0)
    pairs = reg.range_writes(0, 0, base + 0x4000, base + 0x43FF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += reg.range_writes(2, 0, port_base(2), port_base(2) + 0x7FFF)
    pairs += [(reg.port_address(0, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(0, reg.TRACE_BUDGET), 16),
              (reg.port_address(1, reg.TRACE_FILTER), 0x03),
              (reg.port_address(1, reg.TRACE_ID), 0x0101),
              (reg.port_address(1, reg.TRACE_BUDGET), 8 | 8 << 8),
              (reg.port_address(1, reg.HISTOGRAM_SHIFT), 1),
              (reg.port_address(2, reg.TRACE_FILTER), 0x14),
              (reg.port_address(2, reg.TRACE_RANGES), 0x0001),
              (reg.port_address(2, reg.TRACE_BUDGET), 8),
              (reg.port_address(3, reg.TRACE_FILTER), 0x1F)]
    builder.start(pairs)
    builder.arm(first + 200, [(reg.source(0, 0), 1, 0)])
    builder.build(first + 360)

    def check(results, pod):
        records = [int(record, 16) for record in results["trace"]]
        ports = {record >> 3 & 3 for record in records}
        expect(ports == {0, 1, 2}, f"trace holds ports {sorted(ports)}")
        gaps = [record for record in records if record & 7 == 5]
        expect(len({record >> 3 & 3 for record in gaps}) >= 2, "gap records on fewer than two ports")
        keys = [(record >> 5 & (1 << 40) - 1, record >> 3 & 3) for record in records]
        expect(keys == sorted(keys), "trace out of cycle and port order")
        expect(results["trace_dropped"][0] > 0 and results["trace_dropped"][3] > 0, "drop counts")
        expect(len(results["breakpoints"]) == 1, "one breakpoint expected")
    return check


def channels(record):
    return "".join(name for name in ("b", "r", "aw", "w", "ar") if getattr(record, name + "_valid"))


def every_channel(builder, port, cycles):
    records = builder.scenario.records[port]
    short = [cycle for cycle in cycles if channels(records[cycle]) != "brawwar"]
    expect(not short, f"port {port}: not every channel busy at " + ", ".join(f"{c:#x}" for c in short[:4]))


def staged_before(builder, port, replay):
    records = builder.scenario.records[port]
    window = range(replay - 16, replay)
    expect(all(records[c].w_valid and not records[c].aw_valid for c in window)
           and records[replay].aw_valid and records[replay].aw_len == 15,
           f"port {port}: 16 W beats do not lead the AW at {replay:#x}")


def queues_full(builder):
    """Every port's hit-cycle record carries all five channels and an AW that
    releases 16 staged W beats, the deepest queue a port reaches at 10 MHz."""
    first = builder.first
    hit = first + 200
    start = hit - 120
    hits = {}
    for port in range(4):
        hand = builder.placed(port)
        base = builder.page(port)
        hits[port], _, _ = staged_burst(hand, base, start, hit, chain=8)
        hand.reads(base + 0x10000, range(start, hit + 9), range(start + 10, hit + 19))
    target = hits[0]
    pairs = reg.range_writes(0, 0, target.addr, target.addr + 7)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(hit + 60)

    def check(results, pod):
        for port in range(4):
            every_channel(builder, port, range(hit, hit + 8))
            staged_before(builder, port, hit)
        completes(target, hit)
        breaks(results, [hit])
        fires(results, 0, 0, count=1)
    return check


def queues_cap(builder):
    """The hit record is the sixth of seven records that carry every channel, the
    first of them releasing 16 staged W beats and each later one replaying the W
    beat that led its AW by a cycle. Sent faster than the link allows (see the
    testbench's burst setting), they fill the record FIFO to its cap."""
    first = builder.first
    replay = first + 200
    hit = replay + 6
    start = replay - 120
    hand = builder.placed(0)
    base = builder.page(0)
    _, _, chain = staged_burst(hand, base, start, replay, chain=9)
    hand.reads(base + 0x10000, range(start, replay + 10), range(start + 10, replay + 20))
    target = chain[4]
    for port in (1, 2, 3):
        builder.background(port, first + 4, first + 300, 30)
    pairs = reg.range_writes(0, 0, target.addr, target.addr + 7)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(hit + 100)

    def check(results, pod):
        every_channel(builder, 0, range(replay, hit + 3))
        staged_before(builder, 0, replay)
        records = builder.scenario.records[0]
        expect(all(records[c].aw_len == 0 for c in range(replay + 1, hit + 1)), "one-beat chain writes")
        completes(target, hit)
        breaks(results, [hit])
        fires(results, 0, 0, count=1)
    return check


def aw_backlog(builder):
    """AW events of one ID back to back while the record FIFO holds a backlog. Four
    times a record releases 16 staged W beats, and the two records behind it each
    carry only an AW of ID 0x5A."""
    first = builder.first
    hand = builder.placed(0)
    base = builder.page(0)
    replays = [first + 200 + 28 * group for group in range(4)]
    same_id = []
    for group, replay in enumerate(replays):
        hand.write(0x70 + group, base + 0x800 * group, replay, range(replay - 16, replay), replay + 5)
        for step in (1, 2):
            same_id.append(hand.write(0x5A, base + 0x4000 + 0x40 * len(same_id), replay + step,
                                      [replay + 2 + step], replay + 5 + step))
    hand.reads(base + 0x10000, [replay - 20 for replay in replays], [replay for replay in replays])
    for port in (1, 2, 3):
        builder.background(port, first + 4, first + 360, 40)

    marked = [same_id[2], same_id[3], same_id[4], same_id[7]]
    pairs = []
    for index, txn in enumerate(marked):
        pairs += reg.range_writes(0, index, txn.addr, txn.addr + 7)
        pairs += reg.condition_writes(0, index, reads=False, ranges=1 << index)
    pairs += reg.range_writes(0, 4, base + 0x4000, base + 0x4000 + 0x40 * len(same_id) - 1)
    pairs += reg.condition_writes(0, 4, reads=False, ranges=1 << 4, id_value=0x5A, id_mask=0xFF)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, index), 1, 0) for index in range(4)])
    builder.build(replays[-1] + 60)

    def check(results, pod):
        records = builder.scenario.records[0]
        for replay in replays:
            staged_before(builder, 0, replay)
            expect(channels(records[replay + 1]) == channels(records[replay + 2]) == "aw"
                   and records[replay + 1].aw_id == records[replay + 2].aw_id == 0x5A,
                   f"records {replay + 1:#x} and {replay + 2:#x} do not carry two AW of one ID alone")
        breaks(results, [marked[-1].complete_cycle])
        fires(results, 0, 4, count=len(same_id))
        for index in range(4):
            fires(results, 0, index, count=1)
    return check


def pull_after_hit(builder):
    """Links lost right after the record of a matching completion: port 1's cable
    is pulled in the next record frame, and port 2's next record fails its CRC.
    Each hit record releases 16 staged W beats, so it is still queued when the
    loss is seen."""
    first = builder.first
    hit1, hit2 = first + 300, first + 600
    targets = {}
    for port, hit in ((1, hit1), (2, hit2)):
        hand = builder.placed(port)
        base = builder.page(port)
        start = hit - 100
        targets[port], _, _ = staged_burst(hand, base, start, hit)
        hand.reads(base + 0x10000, range(start, hit + 1), range(start + 10, hit + 11))
    for port in (0, 3):
        builder.background(port, first + 4, first + 780, 80)
    builder.scenario.pulls = [(1, hit1 + 1, hit1 + 120)]
    builder.scenario.bit_errors = [(2, hit2 + 1, 5, 7)]
    pairs = []
    for port, txn in targets.items():
        pairs += reg.range_writes(port, 0, txn.addr, txn.addr + 7)
        pairs += reg.condition_writes(port, 0, reads=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(1, 0), 1, 0)])
    builder.arm(hit1 + 150, [(reg.source(2, 0), 1, 0)])
    builder.build(first + 800)

    def check(results, pod):
        for port, hit in ((1, hit1), (2, hit2)):
            completes(targets[port], hit)
            staged_before(builder, port, hit)
        breaks(results, [hit1, hit2])
        expect([item["port"] for item in results["breakpoints"]] == [1, 2], "breakpoint ports")
        kinds = [(entry["type"], entry["port"], entry["cycle"]) for entry in results["log"]
                 if entry["type"] == "loss"]
        expect(kinds == [("loss", 1, hit1), ("loss", 2, hit2)], f"loss entries {kinds}")
    return check


def restart_hold(builder):
    """Background traffic on every port with breakpoints on port 0 far apart, for a
    port whose FPGA restarts its cycle count in between (a directed test)."""
    first = builder.first
    for port in range(4):
        builder.background(port, first + 4, first + 1250, 110, reads=0.5 if port == 3 else 0.0)
    page = builder.page(0)
    early = builder.single(0, False, 0x41, page, first + 500)
    late = builder.single(0, False, 0x42, page + 0x100, first + 1100)
    pairs = reg.range_writes(0, 0, page, page + 0xFF)
    pairs += reg.range_writes(0, 1, page + 0x100, page + 0x1FF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 1, writes=False, ranges=2)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.arm(first + 600, [(reg.source(0, 1), 1, 0)])
    builder.build(first + 1300)

    def check(results, pod):
        completes(early, first + 500)
        completes(late, first + 1100)
        breaks(results, [first + 500, first + 1100])
    return check


def admission_notes(results):
    return [(entry["type"], entry["port"], entry["cycle"]) for entry in results["log"]
            if entry["type"] in ("admitted", "heldout")]


def same_records(builder, source, ports):
    """The ports carry copies of the source port's records, so with the links in step
    their records of every cycle reach the sequencer in the same core cycle."""
    records = builder.scenario.records
    for port in ports:
        records[port] = {cycle: dataclasses.replace(record) for cycle, record in records[source].items()}


def admit_in_step(builder):
    """For the links in step: port 1's transmitter sends the prototype's count plus
    317, so it is held out, while ports 2 and 3 must still be admitted at their first
    checks. Ports 1, 2 and 3 carry the same records, background traffic from cycle
    0x1030 and two reads, one for a breakpoint on port 2 and one for port 3. Port 0
    carries traffic of its own."""
    first = builder.first
    builder.background(0, first + 0x30, first + 560, 50)
    builder.background(2, first + 0x30, first + 560, 50)
    page = builder.page(2)
    on_port2 = builder.single(2, False, 0x52, page, first + 200)
    on_port3 = builder.single(2, False, 0x53, page + 0x100, first + 326)
    pairs = reg.range_writes(2, 0, page, page + 0xFF)
    pairs += reg.range_writes(3, 0, page + 0x100, page + 0x1FF)
    pairs += reg.condition_writes(2, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(3, 0, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(2, 0), 1, 0)])
    builder.arm(first + 250, [(reg.source(3, 0), 1, 0)])
    builder.scenario.count_offsets = {1: 317}
    builder.build(first + 600)
    same_records(builder, 2, (1, 3))

    def check(results, pod):
        completes(on_port2, first + 200)
        completes(on_port3, first + 326)
        breaks(results, [first + 200, first + 326])
        expect([item["port"] for item in results["breakpoints"]] == [2, 3], "breakpoint ports")
        expect(admission_notes(results) == [("admitted", 0, first), ("heldout", 1, first + 317),
                                            ("admitted", 2, first), ("admitted", 3, first)],
               f"admission entries {admission_notes(results)}")
    return check


def admit_two_held(builder):
    """For the links in step: ports 1 and 2 send the count plus 317 and plus 400 and
    are held out, and port 3 is admitted and breaks at cycle 0x10c8. Ports 1, 2 and 3
    carry the same records. Port 3's cable is out from cycle 0x112c to 0x1231, and at
    cycle 0x1209 the host flushes port 0, which resumes 20 cycles later. The held-out
    port re-checked at cycle 0x1209 is then admitted alone. Held-out ports take their
    re-checks in turn, and it is port 2's turn, so port 2 is admitted, port 1 stays out
    and the returning ports 0 and 3 are held out."""
    first = builder.first
    flush_cycle = first + 521
    pull = (3, first + 300, flush_cycle + 40)
    builder.background(0, first + 0x30, first + 450, 40)
    builder.background(3, first + 0x30, first + 260, 30)
    page = builder.page(3)
    on_port3 = builder.single(3, False, 0x63, page, first + 200)
    pairs = reg.range_writes(3, 0, page, page + 0xFF)
    pairs += reg.condition_writes(3, 0, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(3, 0), 1, 0)])
    builder.at(flush_cycle, [(reg.CONTROL, reg.flush(0))])
    builder.scenario.count_offsets = {1: 317, 2: 400}
    builder.scenario.pulls = [pull]
    builder.scenario.resume = {0: [flush_cycle + 20]}
    builder.build(first + 600)
    same_records(builder, 3, (1, 2))

    def check(results, pod):
        completes(on_port3, first + 200)
        breaks(results, [first + 200])
        expected = [("admitted", 0, first), ("heldout", 1, first + 317), ("heldout", 2, first + 400),
                    ("admitted", 3, first), ("admitted", 2, flush_cycle + 400),
                    ("heldout", 0, flush_cycle + 20), ("heldout", 3, pull[2] + 1)]
        expect(admission_notes(results) == expected, f"admission entries {admission_notes(results)}")
        expect(results["globals"]["RELEASED"] == first + 600 + 400, "released cycle")
    return check


def only_faults(builder, port, allowed):
    """A port marked faulty on purpose breaks the protocol only in the ways allowed."""
    scenario = builder.scenario
    faults = check_axi(scenario.records[port], scenario.first_cycle, scenario.last_cycle)
    stray = [fault for fault in faults if not any(text in fault for text in allowed)]
    expect(faults and not stray, f"{builder.name}: port {port}: " + "; ".join((stray or ["no fault"])[:5]))


def b_before_data(builder):
    """B before the last W beat of its write, on port 0. The leftover beats must raise
    no hit and no anomaly, first while the write's slot is free, then after the next
    write has taken the slot: with 255 writes held, the early B leaves the slot alone
    on the free list. The leftover beats carry data that condition 1 matches, and the
    write that took the slot does not, so a leftover beat credited to it would fire
    condition 1 at its B. The breakpoint is condition 1 on a later write Z."""
    first = builder.first
    hand = builder.placed(0)
    base = builder.page(0)
    match, other = 0x5A00, 0x1200
    t = first + 40

    # write X1: B after one beat, its slot not taken again
    x1 = hand.write(0x41, base + 0x40, t, [t + 1, t + 3, t + 4, t + 5], t + 2,
                    data=[other, match, match, match])
    t += 10

    # 255 writes held with their data complete
    held = []
    for index in range(255):
        held.append(hand.write(index % 16, base + 0x800 + 8 * index, t + index, [t + index],
                               t + 300 + index, data=[other]))
    t += 255

    # write X2: B after one beat, and Y takes its slot before the leftover beats
    x2 = hand.write(0xC8, base + 0x40, t, [t + 1, t + 4, t + 5, t + 6], t + 2,
                    data=[other, match, match, match])
    y = hand.write(0xC9, base + 0x80, t + 3, [t + 7, t + 8], t + 9, data=[other, other])
    z = hand.write(0xCA, base + 0x80, t + 20, [t + 21, t + 22], t + 23, data=[other, match])

    pairs = reg.mask_writes(0, 0, 0xFF00, match)
    pairs += reg.range_writes(0, 0, base + 0x40, base + 0x7F)
    pairs += reg.range_writes(0, 1, base + 0x80, base + 0xBF)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1, mask=0)
    pairs += reg.condition_writes(0, 1, reads=False, ranges=2, mask=0)
    pairs += reg.condition_writes(0, 2, anomaly=True)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 1), 1, 0)])
    builder.faulty.add(0)
    builder.build(t + 320)

    def check(results, pod):
        only_faults(builder, 0, ("before its data",))
        records = builder.scenario.records[0]
        for txn in (x1, x2):
            expect(records[txn.complete_cycle].b_valid and txn.beat_cycles[1] > txn.complete_cycle,
                   f"write {txn.id:#x}: B not ahead of its second beat")
        expect(y.request_cycle < x2.beat_cycles[1], "Y's AW is not ahead of X2's leftover beats")
        expect(results["counters"][0]["OVERFLOWS"] == 0, "overflow with 256 writes held")
        never(results, 0, 0)
        never(results, 0, 2)
        fires(results, 0, 1, count=1)
        breaks(results, [z.complete_cycle])
    return check


def wrap_rebuild(builder):
    """WRAP bursts are wrapped only with 2, 4, 8 or 16 beats. A 16-beat WRAP write hits
    range 0 only with its wrapped beat, and a 32-beat WRAP write, rebuilt as INCR, hits
    range 1 only with beats past its wrap boundary. The breakpoint takes both in turn,
    so it needs the 32-beat write rebuilt as INCR."""
    first = builder.first
    hand = builder.placed(0)
    base = builder.page(0)
    t = first + 40

    # 16 beats of 8 bytes from 0x40 into a 128-byte span: beat 8 wraps to the span's start
    w16 = hand.write(0x21, base + 0x40, t, range(t + 1, t + 17), t + 18, size=3, burst=WRAP)
    t += 24
    # 32 beats of 8 bytes from 0xc0 into a 256-byte span: beats 8 to 31 go past it as INCR
    w32 = hand.write(0x22, base + 0x1C0, t, range(t + 1, t + 33), t + 34, size=3, burst=WRAP)
    t += 40
    # 3 beats, rebuilt as INCR by both rules
    w3 = hand.write(0x23, base + 0x3F0, t, range(t + 1, t + 4), t + 5, size=3, burst=WRAP)

    pairs = reg.range_writes(0, 0, base, base + 7)
    pairs += reg.range_writes(0, 1, base + 0x200, base + 0x2FF)
    pairs += reg.range_writes(0, 2, base + 0x400, base + 0x407)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1)
    pairs += reg.condition_writes(0, 1, reads=False, ranges=2)
    pairs += reg.condition_writes(0, 2, reads=False, ranges=4)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0), (reg.source(0, 1), 1, 0)])
    builder.faulty.add(0)
    builder.build(t + 40)

    def check(results, pod):
        only_faults(builder, 0, ("AW breaks the burst rules",))
        expect(w16.beat_address(8) == base, "the 16-beat write does not wrap onto range 0")
        expect(w32.beat_address(8) == base + 0x200, "the 32-beat write is not rebuilt as INCR")
        expect(w3.beat_address(2) == base + 0x400, "the 3-beat write is not rebuilt as INCR")
        fires(results, 0, 0, count=1)
        fires(results, 0, 1, count=1)
        fires(results, 0, 2, count=1)
        breaks(results, [w32.complete_cycle])

    return check


def link_resets(builder):
    """Every link is reset twice while all four ports carry traffic: once by its
    manager after a bit error, with the link clock running, and once by a cable pull
    that stops the clock. A read on the port completes about 80 cycles after each
    event, once its hits resume, and each of those completions is a breakpoint."""
    first = builder.first
    last = first + 3500
    for port in range(4):
        builder.background(port, first + 4, last - 100, 300)
    pages = {port: builder.page(port) for port in range(4)}
    events = []
    for port in range(4):
        events.append((port, "pull", first + 200 + 400 * port))
        events.append((port, "error", first + 1800 + 400 * port))
    events.sort(key=lambda item: item[2])
    pulls, errors, targets = [], [], []
    for index, (port, kind, cycle) in enumerate(events):
        end = cycle + 60 if kind == "pull" else cycle
        if kind == "pull":
            pulls.append((port, cycle, end))
        else:
            errors.append((port, cycle, 5, 7))
        txn = builder.single(port, False, 0x50 + index, pages[port] + 0x10 * index, end + 80)
        targets.append((txn, end, port))
    builder.scenario.pulls = pulls
    builder.scenario.bit_errors = errors
    pairs = []
    for port, page in pages.items():
        pairs += reg.range_writes(port, 0, page, page + 0xFF)
        pairs += reg.condition_writes(port, 0, writes=False, ranges=1)
    builder.start(pairs)
    anything = sum(reg.source(port, 0) for port in range(4))
    builder.arm(first, [(anything, 1, 0)])
    builder.build(last)

    # the background traffic can delay a read, so the re-arms follow the completions
    for txn, _, _ in targets[:-1]:
        builder.arm(txn.complete_cycle + 30, [(anything, 1, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        for txn, end, port in targets:
            expect(end + 1 + SETTLE_CYCLES < txn.complete_cycle < end + 150,
                   f"port {port} read {txn.id:#x} completes at {txn.complete_cycle:#x}")
        breaks(results, [txn.complete_cycle for txn, _, _ in targets])
        losses = sorted((entry["port"], entry["cycle"]) for entry in results["log"]
                        if entry["type"] == "loss")
        expect(len(losses) == 8 and {port for port, _ in losses} == {0, 1, 2, 3},
               f"loss entries {losses}")
    return check


RATES_CYCLES = 10_400


def rates(builder):
    """Every channel of every port handshakes every cycle for over 10,000 cycles, with
    every trace filter keeping every event and the budgets summing to 2 records a
    cycle. The breakpoints come after the busy stretch, so the trace of the whole
    stretch is one capture."""
    first = builder.first
    saturate_ports(builder, range(4), first + 2, RATES_CYCLES)
    first_break = first + RATES_CYCLES - 200
    second_break = first_break + 120
    pages = {}
    for port in (0, 2):
        pages[port] = builder.page(port)
    # reads complete 10 cycles after issue, oldest first, one a cycle
    for port, cycle in ((0, first_break), (2, second_break)):
        txn = builder.engines[port].reads[cycle - 10 - (first + 2)]
        txn.addr = pages[port]
    pairs = []
    for port in range(4):
        pairs += [(reg.port_address(port, reg.TRACE_FILTER), 0x1F),
                  (reg.port_address(port, reg.TRACE_BUDGET), 8)]
    for port, page in pages.items():
        pairs += reg.range_writes(port, 0, page, page + 0xFF)
        pairs += reg.condition_writes(port, 0, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.arm(first_break + 40, [(reg.source(2, 0), 1, 0)])
    last = first + RATES_CYCLES + 100
    builder.build(last)

    def check(results, pod):
        for port in range(4):
            busy = busy_cycles(builder.scenario.records[port], first, last)
            expect(busy >= 10_000, f"port {port} busy on every channel in only {busy} cycles")
            expect(results["counters"][port]["OVERFLOWS"] == 0, f"port {port} overflows")
        breaks(results, [first_break, second_break])
        kept = len(results["trace"])
        expect(kept >= 2 * (first_break - first) - 4 * 64, f"only {kept} trace records kept")

    return check


def busy_ports(builder, ports, start, count, extra=None):
    """Every channel of the ports busy from `start` for about `count` cycles: one-beat
    writes and reads, one request of each kind a cycle, completed oldest first. The
    transactions in `extra` (port -> list) go into the same queues by request cycle."""
    for port in ports:
        engine = builder.engines[port]
        engine.b_order = engine.r_order = "oldest"
        rng = engine.rng
        base = port_base(port)
        for index in range(count):
            engine.add(Txn(write=True, id=rng.randrange(256), addr=base + rng.randrange(0, 0x10000, 8),
                           issue_at=start + index, latency=12, user=rng.getrandbits(16)))
            engine.add(Txn(write=False, id=rng.randrange(256), addr=base + rng.randrange(0, 0x10000, 8),
                           issue_at=start + index, latency=10, user=rng.getrandbits(16)))
        for txn in (extra or {}).get(port, []):
            engine.add(txn)


def keep_everything(builder, rates, resume=None):
    pairs = []
    for port, rate in enumerate(rates):
        level = resume[port] if resume else 0
        pairs += [(reg.port_address(port, reg.TRACE_FILTER), 0x1F),
                  (reg.port_address(port, reg.TRACE_BUDGET), rate | level << 8)]
    builder.start(pairs)


def first_break(results):
    expect(results["breakpoints"], "no breakpoint")
    return results["breakpoints"][0]["cycle"]


def ring_traffic(builder):
    """Mixed bursts on every port, then every channel busy, with a breakpoint on a
    read of port 2 while all four ports are saturated."""
    first = builder.first
    for port in range(4):
        builder.background(port, first + 4, first + 380, 110)
    page = builder.page(2)
    target = Txn(write=False, id=0x5C, addr=page + 0x40, issue_at=first + 560, latency=10,
                 user=0x1234)
    busy_ports(builder, range(4), first + 400, 420, extra={2: [target]})
    pairs = reg.range_writes(2, 0, page, page + 0xFF)
    pairs += reg.condition_writes(2, 0, writes=False, ranges=1)
    builder.start(pairs)
    builder.arm(first, [(reg.source(2, 0), 1, 0)])
    builder.build(first + 900)
    return target


def check_ring(builder, results, pod, target):
    first = builder.first
    hit = first_break(results)
    expect(target.complete_cycle == hit, f"breakpoint at {hit:#x}, target read completed at "
           f"{target.complete_cycle}")
    for port in range(4):
        events = len(pod.capture.history[port])
        expect(events > 2148, f"port {port}: {events} history events, the ring must wrap")
        every_channel(builder, port, range(hit - 20, hit + 10))
    expect(len(results["breakpoints"]) == 1, "one breakpoint expected")


def history_ring(builder):
    """Every port's history ring wrapped and frozen by a breakpoint with POST_COUNT
    at 0, all four ports saturated around it."""
    target = ring_traffic(builder)

    def check(results, pod):
        check_ring(builder, results, pod, target)
        expect(results["capture_end"] == first_break(results), "capture end is not the breakpoint")
    return check


def history_post_max(builder):
    """The traffic of history_ring with POST_COUNT at its largest value, so the
    capture ends where the prototype stops (held two cycles after the breakpoint)."""
    target = ring_traffic(builder)
    builder.start([(reg.POST_COUNT, 0xFFFFFFFF)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])
    results, _ = builder.predict()
    builder.scenario.capture_end = first_break(results) + 2

    def check(results, pod):
        check_ring(builder, results, pod, target)
        expect(results["capture_end"] == first_break(results) + 2, "capture end is not c + 2")
    return check


def stop_1mhz(builder):
    """Traffic for a 1 MHz prototype with POST_COUNT at 8: the prototype stops in
    the breakpoint's own cycle, long before c + 8, and the capture ends there."""
    first = builder.first
    for port in range(4):
        builder.background(port, first + 4, first + 230, 45)
    page = builder.page(1)
    hit = first + 200
    target = builder.single(1, True, 0x2B, page, hit)
    pairs = reg.range_writes(1, 0, page, page + 0xFF)
    pairs += reg.condition_writes(1, 0, reads=False, ranges=1)
    pairs += [(reg.POST_COUNT, 8)]
    builder.start(pairs)
    keep_everything(builder, (8, 8, 8, 8))
    builder.arm(first, [(reg.source(1, 0), 1, 0)])
    builder.build(hit + 40)
    builder.scenario.capture_end = hit

    def check(results, pod):
        completes(target, hit)
        breaks(results, [hit])
        expect(results["capture_end"] == hit, "capture end is not the breakpoint cycle")
        expect(len(results["trace"]) > 200, "too few trace records")
    return check


def latency_mix(builder):
    """Out-of-order completions of writes and reads, read beats interleaved across
    IDs, latencies from 2 to 700 cycles and a different histogram shift per port."""
    first = builder.first
    shifts = (0, 2, 0, 7)
    spans = ((2, 120), (2, 400), (2, 700), (2, 300))
    for port in range(4):
        engine = builder.engines[port]
        engine.r_switch = 0.5
        rng = engine.rng
        base = port_base(port)
        for index in range(70):
            write = index % 2 == port % 2 if port != 0 else index % 4 == 0
            burst = rng.choice((INCR, INCR, WRAP, FIXED))
            beats = rng.choice((2, 4, 8)) if burst == WRAP else rng.randint(1, 8)
            txn = random_request(rng, write, rng.randrange(1, 9), base, 0x20000, burst=burst, beats=beats)
            txn.issue_at = first + 8 + index * 12
            txn.latency = rng.randint(*spans[port])
            engine.add(txn)
    pairs = []
    for port, shift in enumerate(shifts):
        pairs.append((reg.port_address(port, reg.HISTOGRAM_SHIFT), shift))
    pairs += reg.condition_writes(1, 0, reads=False, latency_min=300)
    builder.start(pairs)
    builder.arm(first, [(reg.source(1, 0), 1, 0)])
    builder.build(first + 1700)

    def check(results, pod):
        for item in results["latency"]:
            expect(item["count"] > 8, f"port {item['port']} direction {item['read']}: "
                   f"{item['count']} completions")
        saturated = [item for item in results["latency"] if item["port"] == 2 and "511" in item["bins"]]
        expect(saturated, "no completion of port 2 in bin 511")
        for port in range(4):
            reordered = [event for events in pod.ports[port].events.values() for event in events
                         if event.completion and event.eligible and event.reorder > 0]
            expect(len(reordered) >= 4, f"port {port}: {len(reordered)} out-of-order completions")
        reads = sorted((cycle, txn.id, txn) for txn in builder.engines[0].reads for cycle in txn.beat_cycles)
        interleaved = sum(1 for (c0, i0, t0), (c1, i1, t1) in zip(reads, reads[1:])
                          if c1 == c0 + 1 and i0 != i1 and c1 < t0.beat_cycles[-1])
        expect(interleaved >= 4, f"{interleaved} interleaved read beats on port 0")
        expect(len(results["breakpoints"]) >= 1, "no breakpoint")
    return check


def trace_mix(builder):
    """Trace filters on data masks, IDs, ranges and conditions over mixed traffic,
    budgets oversubscribed on two ports, and a CRC error on port 3 whose loss
    record is stored; more than 512 records, so the ring spans every bank."""
    first = builder.first
    for port in range(4):
        builder.background(port, first + 4, first + 880, 150 if port < 2 else 90)
    base0, base2 = port_base(0), port_base(2)
    pairs = reg.mask_writes(0, 0, 0x3, 0x1)
    pairs += reg.range_writes(2, 0, base2, base2 + 0x7FFFF)
    pairs += reg.range_writes(2, 1, base2 + 0x80000, base2 + 0xFFFFF)
    pairs += reg.condition_writes(2, 1, writes=False, ranges=2)
    pairs += reg.condition_writes(3, 0, reads=False, latency_min=8)
    page = builder.page(0)
    pairs += reg.range_writes(0, 0, page, page + 0xFFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += [(reg.port_address(0, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(0, reg.TRACE_RANGES), 0x01 << 16),
              (reg.port_address(0, reg.TRACE_BUDGET), 8),
              (reg.port_address(1, reg.TRACE_FILTER), 0x17),
              (reg.port_address(1, reg.TRACE_ID), 0x02 | 0x06 << 8),
              (reg.port_address(1, reg.TRACE_BUDGET), 2 | 8 << 8),
              (reg.port_address(2, reg.TRACE_FILTER), 0x1F | 0x02 << 8),
              (reg.port_address(2, reg.TRACE_RANGES), 0x0003),
              (reg.port_address(2, reg.TRACE_BUDGET), 12),
              (reg.port_address(3, reg.TRACE_FILTER), 0x05 | 0x01 << 8),
              (reg.port_address(3, reg.TRACE_BUDGET), 8),
              (reg.POST_COUNT, 3)]
    builder.start(pairs)
    hit = first + 900
    target = builder.single(0, False, 0x41, page + 0x100, hit)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.scenario.bit_errors = [(3, first + 500, 4, 9)]
    builder.build(hit + 40)

    def check(results, pod):
        completes(target, hit)
        breaks(results, [hit])
        records = [int(record, 16) for record in results["trace"]]
        expect(len(records) > 512, f"{len(records)} trace records")
        kinds = {}
        for record in records:
            kinds.setdefault(record >> 3 & 3, set()).add(record & 7)
        expect(sorted(kinds) == [0, 1, 2, 3], f"trace holds ports {sorted(kinds)}")
        gapped = [port for port in kinds if 5 in kinds[port]]
        expect(len(gapped) >= 2, f"gap records on ports {gapped}")
        expect(7 in kinds.get(3, set()), "no loss record of port 3")
        expect(kinds[3] <= {0, 2, 5, 7}, f"port 3 stores kinds {sorted(kinds[3])}")
        expect(kinds[1] <= {0, 1, 2, 4, 5}, f"port 1 stores kinds {sorted(kinds[1])}")
    return check


def saturated_trace(builder, cycles, rates, resume=None, post=4):
    """All four ports busy on every channel, every event kept by the filter, and the
    budgets deciding; a breakpoint on port 0 near the end."""
    first = builder.first
    page = builder.page(0)
    start = first + 40
    hit_at = start + cycles - 30
    target = Txn(write=False, id=0x3E, addr=page, issue_at=hit_at, latency=10)
    busy_ports(builder, range(4), start, cycles, extra={0: [target]})
    pairs = reg.range_writes(0, 0, page, page + 0xFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += [(reg.POST_COUNT, post)]
    builder.start(pairs)
    keep_everything(builder, rates, resume)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(start + cycles + 40)
    return target, start


def trace_skew(builder):
    """Four saturated ports, every event kept, budgets of 12, 8, 8 and 4 sixteenths
    with different resume levels, for runs with different link skews and SDRAM
    refresh phases."""
    target, start = saturated_trace(builder, 420, (12, 8, 8, 4), (0, 16, 8, 40))

    def check(results, pod):
        hit = first_break(results)
        expect(target.complete_cycle == hit, "breakpoint is not the target read")
        for port in range(4):
            every_channel(builder, port, range(start + 20, hit))
        records = [int(record, 16) for record in results["trace"]]
        gapped = {record >> 3 & 3 for record in records if record & 7 == 5}
        expect(gapped == {0, 1, 2, 3}, f"gap records on ports {sorted(gapped)}")
        expect(len(records) > 700, f"{len(records)} trace records")
    return check


def trace_overload(builder):
    """Sustained overload: four saturated ports for 1,500 cycles, every event kept and
    budgets of 8 sixteenths each, so gap records are stored and charged all along."""
    target, start = saturated_trace(builder, 1500, (8, 8, 8, 8))

    def check(results, pod):
        hit = first_break(results)
        end = results["capture_end"]
        expect(target.complete_cycle == hit, "breakpoint is not the target read")
        records = [int(record, 16) for record in results["trace"]]
        for port in range(4):
            every_channel(builder, port, range(start + 20, hit))
            mine = [record for record in records if record >> 3 & 3 == port]
            gaps = [record for record in mine if record & 7 == 5]
            cycles = end - builder.first + 1
            # half a record a cycle, after a bucket that starts empty
            expect(len(mine) <= cycles // 2, f"port {port}: {len(mine)} records in {cycles} cycles")
            expect(len(gaps) >= 20 and 32 * len(gaps) <= len(mine) + 31,
                   f"port {port}: {len(gaps)} gap records among {len(mine)}")
            expect(results["trace_dropped"][port] > 4 * len(mine), f"port {port}: too few drops")
    return check


def pull_capture(builder):
    """Port 1's cable is pulled two cycles after a breakpoint on port 0, in the middle
    of a read and a write burst, while the capture runs to c + 4. Every event of the
    other ports is kept."""
    first = builder.first
    hit = first + 400
    # traffic starts once the buckets, empty after reset, have filled
    for port in range(4):
        builder.background(port, first + 120, first + 560, 20)
    engine = builder.engines[1]
    base = port_base(1)
    read = engine.add(Txn(write=False, id=0x21, addr=base + 0x30000, beats=16, issue_at=hit - 14,
                          latency=4, beat_gap=1))
    write = engine.add(Txn(write=True, id=0x22, addr=base + 0x31000, beats=16, issue_at=hit - 6))
    page = builder.page(0)
    target = builder.single(0, False, 0x41, page, hit)
    pairs = reg.range_writes(0, 0, page, page + 0xFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += [(reg.POST_COUNT, 4)]
    builder.start(pairs)
    keep_everything(builder, (8, 8, 8, 8))
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(first + 600)
    results, _ = builder.predict()
    hit = first_break(results)
    builder.scenario.pulls = [(1, hit + 2, hit + 80)]

    def check(results, pod):
        expect(target.complete_cycle == hit, "breakpoint is not the target read")
        breaks(results, [hit])
        expect(min(read.beat_cycles) < hit + 2 <= max(read.beat_cycles), "pull is not inside the read")
        expect(min(write.beat_cycles) < hit + 2 <= max(write.beat_cycles), "pull is not inside the write")
        expect(not any(results["trace_dropped"]), "records dropped")
        losses = [int(record, 16) for record in results["trace"] if int(record, 16) & 7 == 7]
        expect(len(losses) == 1 and losses[0] >> 3 & 3 == 1, "one loss record of port 1")
        history = [int(entry, 16) for entry in results["history"][1]]
        expect(history[-1] & 7 == 7 and history[-1] >> 4 & (1 << 40) - 1 == hit + 1,
               "port 1 history does not end with its loss entry")
        for port in (0, 2, 3):
            kept = sum(1 for record in results["trace"] if int(record, 16) >> 3 & 3 == port)
            events = sum(1 for cycle, events in pod.ports[port].events.items()
                         if cycle <= results["capture_end"] for event in events
                         if event.kind != EV_NONE and not event.staged)
            expect(kept == events, f"port {port}: {kept} records for {events} events")
    return check


# link losses beside a port at its full trace budget

def backlog_port(builder, port, replay, tail=4):
    """A port whose record FIFO holds a backlog at `replay`: the AW in that record
    releases 16 staged W beats, a B lands in every cycle up to it, writes with each
    beat one cycle ahead of its AW follow for `tail` cycles, and one-beat reads run
    throughout. Returns the write whose B lands in `replay`."""
    hand = builder.placed(port)
    base = builder.page(port)
    start = replay - 100
    target, _, _ = staged_burst(hand, base, start, replay, chain=tail)
    hand.reads(base + 0x10000, range(start, replay + tail + 1), range(start + 10, replay + tail + 11))
    return target


def budget_port(builder, start, count, rate):
    """Port 0 busy on every channel from `start`, every event kept and its budget at
    `rate`, with a target read near the end for the breakpoint."""
    page = builder.page(0)
    hit_at = start + count - 30
    target = Txn(write=False, id=0x3E, addr=page, issue_at=hit_at, latency=10)
    busy_ports(builder, [0], start, count, extra={0: [target]})
    pairs = reg.range_writes(0, 0, page, page + 0xFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += [(reg.port_address(0, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(0, reg.TRACE_BUDGET), rate),
              (reg.POST_COUNT, 4)]
    builder.start(pairs)
    builder.arm(builder.first, [(reg.source(0, 0), 1, 0)])
    return target


def lossy_budget(builder, losses, rate=24):
    """Port 0 at its full trace budget while other ports lose their links, each right
    after a record that releases 16 staged W beats, so that the port may still drain
    records when the loss is seen. `losses` lists (port, kind, cycle): a cable pulled
    at that cycle for 60 cycles, or a CRC error in that cycle's record, or after the
    port's resume point a second loss with its own staged write. The breakpoint on
    port 0 comes after every port has resumed."""
    first = builder.first
    last_loss = max(cycle for _, _, cycle in losses)
    target = budget_port(builder, first + 60, last_loss + 180 - first - 60, rate)
    lost = sorted({port for port, _, _ in losses})
    share = (32 - rate) // len(lost)
    pairs = []
    for port in lost:
        pairs += [(reg.port_address(port, reg.TRACE_FILTER), 0x1F),
                  (reg.port_address(port, reg.TRACE_BUDGET), share)]
    builder.start(pairs)
    resumed = {}
    for port, kind, cycle in sorted(losses, key=lambda item: item[2]):
        if port in resumed:
            hand = builder.placed(port)
            base = builder.page(port)
            staged_burst(hand, base, resumed[port] + 1, cycle - 1)
        else:
            backlog_port(builder, port, cycle - 1)
        if kind == "pull":
            builder.scenario.pulls.append((port, cycle, cycle + 60))
            resumed[port] = cycle + 61
        else:
            builder.scenario.bit_errors.append((port, cycle, 5, 7))
            resumed[port] = cycle + 1
    for port in range(1, 4):
        if port not in lost:
            builder.background(port, first + 4, last_loss + 200, 60)
    builder.build(last_loss + 220)
    return target


def check_lossy_budget(builder, losses, target):
    def check(results, pod):
        hit = first_break(results)
        expect(target.complete_cycle == hit, "breakpoint is not the target read")
        breaks(results, [hit])
        for port, _, cycle in losses:
            every_channel(builder, 0, range(cycle - 20, cycle + 20))
            staged_before(builder, port, cycle - 1)
        records = [int(record, 16) for record in results["trace"]]
        found = sorted((record >> 3 & 3, record >> 5 & (1 << 40) - 1) for record in records
                       if record & 7 == 7)
        expect(found == sorted((port, cycle - 1) for port, _, cycle in losses), f"loss records {found}")
        gapped = {record >> 3 & 3 for record in records if record & 7 == 5}
        expect(0 in gapped, "port 0 is not held to its budget")
    return check


def loss_budget(builder):
    """Port 1's cable is pulled while port 0 stores at its full trace budget (24
    sixteenths, every channel busy, every event kept)."""
    losses = [(1, "pull", builder.first + 300)]
    return check_lossy_budget(builder, losses, lossy_budget(builder, losses))


def loss_two_ports(builder):
    """Port 1's cable is pulled and, two cycles later, port 2's record fails its CRC
    while port 0 stores at its full trace budget."""
    losses = [(1, "pull", builder.first + 300), (2, "crc", builder.first + 302)]
    return check_lossy_budget(builder, losses, lossy_budget(builder, losses))


def loss_twice(builder):
    """Port 1's cable is pulled, and 30 cycles after its resume point its record fails
    its CRC, while port 0 stores at its full trace budget."""
    first = builder.first
    losses = [(1, "pull", first + 300), (1, "crc", first + 391)]
    return check_lossy_budget(builder, losses, lossy_budget(builder, losses))


def loss_drained_end(builder):
    """A breakpoint in a lost port's drained records. Port 1's hit is the B in a
    record that releases 16 staged W beats, the next record follows whole, and the
    one after it fails its CRC, so the loss is seen while the hit and the record
    after it are still queued. POST_COUNT is 0, so that drained record lies past the
    capture end, and every other port keeps every event."""
    first = builder.first
    hit = first + 300
    target = backlog_port(builder, 1, hit, tail=3)
    for port in (0, 2, 3):
        builder.background(port, first + 120, first + 500, 200)
    page_pairs = reg.range_writes(1, 0, target.addr, target.addr + 7)
    page_pairs += reg.condition_writes(1, 0, reads=False, ranges=1)
    builder.start(page_pairs)
    keep_everything(builder, (8, 8, 8, 8))
    builder.arm(first, [(reg.source(1, 0), 1, 0)])
    builder.build(first + 520)
    builder.scenario.bit_errors = [(1, hit + 2, 5, 7)]

    def check(results, pod):
        completes(target, hit)
        staged_before(builder, 1, hit)
        breaks(results, [hit])
        expect(results["capture_end"] == hit, "capture end is not the breakpoint cycle")
        records = [int(record, 16) for record in results["trace"]]
        expect(not any(record >> 5 & (1 << 40) - 1 > hit for record in records),
               "a record past the capture end")
        expect(not any(record & 7 == 7 for record in records), "the loss lies past the capture end")
        for port in range(4):
            kept = [record for record in records if record >> 3 & 3 == port]
            expect(kept, f"port {port} stores nothing")
        later = [event for event in pod.ports[1].events.get(hit + 1, []) if event.kind != EV_NONE]
        expect(later, "port 1 has no events in the drained record after the hit")
    return check


def loss_order(builder, order=(0, 1, 2, 3), spacing=3, again=0, behind=3):
    """Random traffic on all four ports with every event kept, the four cables pulled
    `spacing` cycles apart in the given port order (within about 1 us at 10 MHz), and
    port `again` pulled once more at the resume point of port `behind`. A breakpoint
    on port 0 comes once every port has resumed, and the capture runs to c + 4."""
    first = builder.first
    pull_at = first + 300
    for port in range(4):
        builder.background(port, first + 120, first + 860, 40)
    page = builder.page(0)
    target = builder.single(0, False, 0x4C, page, first + 780)
    pairs = reg.range_writes(0, 0, page, page + 0xFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += [(reg.POST_COUNT, 4)]
    builder.start(pairs)
    keep_everything(builder, (8, 8, 8, 8))
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(first + 900)

    # The testbench holds the prototype at every resume point until that port has
    # resynchronized, so the second pull's last good cycle is released long before its
    # loss is seen.
    pulls = [(port, pull_at + spacing * index, pull_at + spacing * index + 60)
             for index, port in enumerate(order)]
    builder.scenario.pulls = list(pulls)
    results, _ = builder.predict()
    resumes = {(entry["port"], entry["cycle"]) for entry in results["log"]
               if entry["type"] == "resume" and entry["cycle"] > pull_at}
    held = [cycle for port, cycle in resumes if port == behind]
    resumed = [cycle for port, cycle in resumes if port == again]
    expect(len(held) == 1 and len(resumed) == 1 and resumed[0] < held[0],
           f"port {again} resumes at {resumed}, port {behind} at {held}")
    repull = (again, held[0], held[0] + 60)
    builder.scenario.pulls.append(repull)

    def check(results, pod):
        hit = first_break(results)
        expect(target.complete_cycle == hit, "breakpoint is not the target read")
        breaks(results, [hit])
        records = [int(record, 16) for record in results["trace"]]
        cycle_of = lambda record: record >> 5 & (1 << 40) - 1
        every = pulls + [repull]
        losses = sorted((record >> 3 & 3, cycle_of(record)) for record in records if record & 7 == 7)
        lost = sorted((port, start - 1) for port, start, _ in every)
        expect(losses == lost, f"loss records {losses}, pulls {lost}")
        later = [record for record in records if record & 7 != 7 and cycle_of(record) == held[0] - 1
                 and record >> 3 & 3 > again]
        expect(later, f"no record of a port above {again} in cycle {held[0] - 1:#x}")
        for port in range(4):
            expect(any(record >> 3 & 3 == port and record & 7 != 7 for record in records),
                   f"port {port} stores nothing")
    return check


def loss_order_b(builder):
    """The same with the pulls in the order 0, 3, 1, 2, two cycles apart, and port 0
    pulled again at port 1's resume point."""
    return loss_order(builder, order=(0, 3, 1, 2), spacing=2, again=0, behind=1)


# trace stop and restart with the prototype held

TRACE_STOP_RATES = (16, 5, 5, 5)
KIND_B = 0


def record_cycle(record):
    return record >> 5 & (1 << 40) - 1


def kept_b(records, port, cycle):
    return any(record & 7 == KIND_B and record >> 3 & 3 == port and record_cycle(record) == cycle
               for record in records)


def light_traffic(builder, start, end, counts):
    """Random bursts on every port, every event kind kept, budgets of 16 on port 0
    and 5 on the others, no condition enabled."""
    for port, count in enumerate(counts):
        builder.background(port, start, end, count, ids=8)
    keep_everything(builder, TRACE_STOP_RATES)


def trace_stop_held(builder):
    """Light traffic on all four ports, held after a last cycle in which port 0 has
    a B, so the host stops the trace with the newest cycle's records still to leave
    the merge."""
    first = builder.first
    last = first + 420
    light_traffic(builder, first + 4, last - 60, (26, 10, 10, 10))
    closing = builder.single(0, True, 0x0B, builder.page(0), last)
    builder.build(last)

    def check(results, pod):
        completes(closing, last)
        expect(not results["breakpoints"], "no breakpoint expected")
        records = [int(record, 16) for record in results["trace"]]
        expect(kept_b(records, 0, last), f"no B of port 0 in the last cycle {last:#x}")
        expect(440 <= len(records) <= 520, f"{len(records)} trace records")
        expect({record >> 3 & 3 for record in records} == {0, 1, 2, 3}, "a port stores nothing")
    return check


def trace_restart(builder, restart, last, counts):
    """Traffic across a trace restart written at cycle `restart`, with the
    prototype held there after a cycle in which port 0 has a B, and again after the
    last cycle, which ends with a B of port 0. Port 1 has a B in the first cycle of
    the new ring."""
    first = builder.first
    light_traffic(builder, first + 4, last - 60, counts)
    ends = [builder.single(0, True, 0x0B, builder.page(0), restart - 1),
            builder.single(1, True, 0x1B, builder.page(1), restart),
            builder.single(0, True, 0x0C, builder.page(0), last)]
    builder.at(restart, [(reg.CONTROL, reg.RESTART_TRACE)])
    builder.build(last)

    def check(results, pod):
        for txn, cycle in zip(ends, (restart - 1, restart, last)):
            completes(txn, cycle)
        expect(not results["breakpoints"], "no breakpoint expected")
        rings = results.get("rings", [])
        expect(len(rings) == 1 and rings[0]["released"] == restart - 1,
               f"one ring ended at the restart, after cycle {restart - 1:#x}")
        before = [int(record, 16) for record in rings[0]["trace"]]
        after = [int(record, 16) for record in results["trace"]]
        expect(kept_b(before, 0, restart - 1), "no B of port 0 in the ring before the restart")
        expect(max(map(record_cycle, before)) == restart - 1, "the first ring ends before the restart")
        expect(min(map(record_cycle, after)) == restart, "the new ring starts after the restart")
        expect(kept_b(after, 1, restart) and kept_b(after, 0, last), "B of port 1 or 0 not kept")
        return before, after
    return check


def trace_restart_held(builder):
    """A trace restart with the prototype held after a host stop: the new ring holds
    the kept records of the cycles after the restart only."""
    first = builder.first
    check = trace_restart(builder, first + 401, first + 720, (50, 18, 18, 18))

    def sizes(results, pod):
        before, after = check(results, pod)
        expect(400 <= len(before) <= 560 and len(after) >= 300,
               f"{len(before)} records before the restart, {len(after)} after")
    return sizes


def trace_restart_partial(builder):
    """The same after a partial readout of a ring of several hundred records, with
    the prototype held by the stop latch."""
    first = builder.first
    check = trace_restart(builder, first + 521, first + 820, (55, 22, 22, 22))

    def sizes(results, pod):
        before, after = check(results, pod)
        expect(650 <= len(before) <= 800 and len(after) >= 250,
               f"{len(before)} records before the restart, {len(after)} after")
    return sizes


# release acceptance traffic

ACCEPTANCE_CYCLES = 2_000
ACCEPTANCE_LONG_CYCLES = 10_400


def mixed_port(builder, port, start, end, reads=0.6, ids=8, chain=0.15, lead=0.0):
    """Reads and writes over a few IDs with random completion order, read beats that
    switch IDs, and a share of requests chained to the last one of their ID and
    direction, so that the ID is taken again in the cycle of that completion or the
    next. With `lead`, that share of the writes sends its data ahead of the AW."""
    engine = builder.engines[port]
    engine.r_switch = 0.4
    rng = engine.rng
    base = port_base(port)
    previous = {}
    count = (end - start) // 6
    for index in range(count):
        write = rng.random() >= reads
        axi_id = rng.randrange(1, ids + 1)
        burst = rng.choice((INCR, INCR, INCR, WRAP, FIXED))
        beats = rng.choice((2, 4, 8)) if burst == WRAP else rng.randint(1, 8)
        txn = random_request(rng, write, axi_id, base, 0x10_0000, burst=burst, beats=beats,
                             size=rng.choice((3, 3, 3, 2)), unaligned=0.1)
        txn.issue_at = start + (end - start) * index // count
        txn.latency = rng.randint(2, 60)
        key = (write, axi_id)
        if key in previous and rng.random() < chain:
            txn.after = previous[key]
            txn.after_gap = rng.choice((0, 1, 1))
        if write and lead and rng.random() < lead:
            txn.w_early = txn.beats
            txn.w_from = txn.issue_at - rng.randint(2, 10)
            txn.issue_at += rng.randint(2, 6)
        previous[key] = engine.add(txn, holes=0.1 if write else 0.0)


def beats_of(txns):
    return sorted((cycle, txn.id, txn) for txn in txns for cycle in txn.beat_cycles)


def interleaved_beats(txns):
    beats = beats_of(txns)
    return sum(1 for (c0, i0, t0), (c1, i1, _) in zip(beats, beats[1:])
               if c1 == c0 + 1 and i0 != i1 and c1 < t0.beat_cycles[-1])


def same_id_beats(txns):
    """R beats of one ID in successive cycles that belong to different reads."""
    beats = beats_of(txns)
    return sum(1 for (c0, i0, t0), (c1, i1, t1) in zip(beats, beats[1:])
               if c1 == c0 + 1 and i0 == i1 and t0 is not t1)


def emptied_reuse(txns, gap):
    """Requests of an ID made `gap` cycles after the completion that left the ID
    with nothing outstanding."""
    found = 0
    done = [txn for txn in txns if txn.complete_cycle is not None]
    for txn in done:
        for other in txns:
            if other.id != txn.id or other.request_cycle != txn.complete_cycle + gap:
                continue
            busy = any(third is not txn and third is not other and third.id == txn.id
                       and third.request_cycle is not None and third.request_cycle <= txn.complete_cycle
                       and (third.complete_cycle is None or third.complete_cycle > txn.complete_cycle)
                       for third in txns)
            found += not busy
    return found


def acceptance_traffic(builder, cycles):
    """Release acceptance traffic on all four ports: out-of-order completions, read
    beats interleaved across IDs, beats of one ID back to back, IDs taken again right
    after their completion, and port 1's cable pulled in the middle of a read and a
    write burst. Three breakpoints: a sequence over ports 2, 1 and 3, a read on
    port 0 that reuses its ID, and a step that counts hits of ports 2 and 3. Every
    port's trace filter is set, with budgets that leave gap records."""
    first = builder.first
    last = first + cycles

    def at(fraction):
        return first + int(cycles * fraction)

    pull = (at(0.35), at(0.35) + 60)
    hits_on = pull[1] + 1 + SETTLE_CYCLES
    step_read_at = at(0.70)
    for port in range(4):
        mixed_port(builder, port, first + 4, last - 60, reads=0.5 if port == 2 else 0.6,
                   chain=0.0 if port == 1 else 0.15, lead=0.15 if port == 3 else 0.0)
    pages = {port: builder.page(port) for port in range(4)}
    second = builder.page(1)

    # port 1: bursts cut by the pull, data owed across it, a read that outlives it
    pulled = builder.engines[1]
    mid_read = pulled.add(Txn(write=False, id=0x31, addr=port_base(1) + 0x20_0000, beats=16,
                           issue_at=pull[0] - 24, latency=4, beat_gap=1))
    mid_write = pulled.add(Txn(write=True, id=0x32, addr=port_base(1) + 0x21_0000, beats=16,
                            issue_at=pull[0] - 8))
    lag = pulled.add(Txn(write=True, id=0x33, addr=second, beats=8, issue_at=pull[0] - 3,
                      w_delay=pull[1] - pull[0] + 30, latency=2))
    late = pulled.add(Txn(write=False, id=0x34, addr=pages[1] + 0x80, beats=4, issue_at=pull[0] - 2,
                       latency=pull[1] - pull[0] + 40))
    step_read = builder.single(1, False, 0x35, pages[1], step_read_at, latency=8)

    # Port 3 gives the sequence's last step once too early and once inside its window.
    # Port 1's step read can wait behind earlier reads, so port 1 is scheduled first
    # and the port 3 writes are placed around the step read as it turned out.
    pulled.run(step_read_at + 300)
    expect(step_read.complete_cycle is not None, "the port 1 step read did not complete")
    marker = 0xACCE_55ED_0000_0000
    decoy = builder.single(3, True, 0x36, pages[3] + 0x400, step_read.complete_cycle - 60, latency=8,
                           data=[marker | 0x1111], strobes=[0xFF])
    final = builder.single(3, True, 0x37, pages[3] + 0x500, step_read.complete_cycle + 40, latency=8,
                           data=[marker | 0x2222], strobes=[0xFF])

    # port 0: a read whose ID was emptied by the completion one cycle before
    reuse_at = at(0.82)
    lead_read = builder.engines[0].add(Txn(write=False, id=0x44, addr=pages[0] + 0x800, beats=4,
                             issue_at=reuse_at - 40, latency=6))
    reuse_read = builder.engines[0].add(Txn(write=False, id=0x44, addr=pages[0] + 0x40, beats=2,
                                            issue_at=reuse_at - 40, latency=4, after=lead_read,
                                            after_gap=1))

    # ports 2 and 3: one hit each for the counting step, the write on an ID just emptied
    count_at = at(0.92)
    lead_write = builder.engines[2].add(Txn(write=True, id=0x45, addr=pages[2] + 0x800, beats=2,
                                            issue_at=count_at - 60, latency=4))
    reuse_write = builder.engines[2].add(Txn(write=True, id=0x45, addr=pages[2] + 0x40, beats=2,
                                             issue_at=count_at - 60, latency=4, after=lead_write,
                                             after_gap=1))
    count_read = builder.single(3, False, 0x38, pages[3], count_at, latency=10)

    builder.scenario.pulls = [(1, *pull)]

    pairs = reg.range_writes(0, 0, pages[0], pages[0] + 0xFF)
    pairs += reg.condition_writes(0, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(0, 1, reads=False, reorder_min=4)
    pairs += reg.condition_writes(0, 2, writes=False, id_value=0x04, id_mask=0x07, latency_min=30)
    pairs += reg.range_writes(1, 0, pages[1], pages[1] + 0xFF)
    pairs += reg.range_writes(1, 1, second, second + 0xFFF)
    pairs += reg.condition_writes(1, 0, writes=False, ranges=1)
    pairs += reg.condition_writes(1, 1, reads=False, ranges=2)
    pairs += reg.condition_writes(1, 2, reorder_min=3)
    pairs += reg.range_writes(2, 0, pages[2], pages[2] + 0xFF)
    pairs += reg.condition_writes(2, 0, writes=False, reorder_min=2)
    pairs += reg.condition_writes(2, 1, reads=False, reorder_min=2, latency_min=20)
    pairs += reg.condition_writes(2, 2, reads=False, ranges=1)
    pairs += reg.mask_writes(3, 0, 0xFFFF_FFFF_0000_0000, marker)
    pairs += reg.range_writes(3, 0, pages[3], pages[3] + 0xFF)
    pairs += reg.range_writes(3, 1, pages[3] + 0x400, pages[3] + 0x5FF)
    pairs += reg.condition_writes(3, 0, reads=False, ranges=2, mask=0)
    pairs += reg.condition_writes(3, 1, writes=False, ranges=1)
    pairs += reg.condition_writes(3, 2, writes=False, reorder_min=3)
    pairs += [(reg.port_address(0, reg.TRACE_FILTER), 0x12),
              (reg.port_address(0, reg.TRACE_BUDGET), 4 | 16 << 8),
              (reg.port_address(1, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(1, reg.TRACE_BUDGET), 6),
              (reg.port_address(2, reg.TRACE_FILTER), 0x1F | 0x05 << 8),
              (reg.port_address(2, reg.TRACE_BUDGET), 4),
              (reg.port_address(3, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(3, reg.TRACE_ID), 0x02 | 0x06 << 8),
              (reg.port_address(3, reg.TRACE_BUDGET), 8),
              (reg.POST_COUNT, 4)]
    for port in range(4):
        pairs.append((reg.port_address(port, reg.HISTOGRAM_SHIFT), port))
    builder.start(pairs)
    builder.arm(first, [(reg.source(2, 0), 2, 0), (reg.source(1, 0), 1, 0),
                        (reg.source(3, 0), 1, 100)])
    builder.build(last)

    # the later steps are armed once the earlier breakpoint is known
    results, _ = builder.predict()
    expect(results["breakpoints"], "the sequence over ports 2, 1 and 3 never completed")
    builder.arm(results["breakpoints"][0]["cycle"] + 20, [(reg.source(0, 0), 1, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])
    results, _ = builder.predict()
    expect(len(results["breakpoints"]) >= 2, "the read on port 0 did not break")
    builder.arm(results["breakpoints"][1]["cycle"] + 20,
                [(reg.source(2, 2) | reg.source(3, 1), 2, 0)])
    builder.scenario.settings = sorted(builder.settings, key=lambda item: item[0])

    def check(results, pod):
        engines = builder.engines
        expect(mid_read.beat_cycles[0] < pull[0] <= mid_read.beat_cycles[-1], "read not cut mid-burst")
        expect(mid_write.beat_cycles[0] < pull[0] <= mid_write.beat_cycles[-1], "write not cut mid-burst")
        expect(lag.beat_cycles[0] > pull[1] and late.complete_cycle > pull[1],
               "owed data or late read not after the pull")
        expect(step_read.request_cycle >= hits_on, "the port 1 step read is requested before hits resume")
        expect(decoy.complete_cycle < step_read.complete_cycle < final.complete_cycle
               <= step_read.complete_cycle + 100, "port 3 writes not around the port 1 step")
        expect(reuse_read.request_cycle == lead_read.complete_cycle + 1,
               "port 0 read ID not reused in the next cycle")
        expect(reuse_write.request_cycle == lead_write.complete_cycle + 1,
               "port 2 write ID not reused in the next cycle")

        # traffic kinds on every port
        same_cycle = 0
        for port in range(4):
            events = [event for events in pod.ports[port].events.values() for event in events]
            for write in (0, 1):
                late_ones = [event for event in events if event.completion and event.eligible
                             and event.write == write and event.reorder > 0]
                expect(len(late_ones) >= 4, f"port {port}: {len(late_ones)} out-of-order "
                       f"{'write' if write else 'read'} completions")
            reads, writes = engines[port].reads, engines[port].writes
            expect(interleaved_beats(reads) >= 4, f"port {port}: too few interleaved read beats")
            expect(same_id_beats(reads) >= 1, f"port {port}: no R beats of one ID back to back")
            expect(emptied_reuse(reads, 1) and emptied_reuse(writes, 1) or port == 1,
                   f"port {port}: no ID taken again in the cycle after its completion")
            same_cycle += emptied_reuse(reads, 0) + emptied_reuse(writes, 0)
            expect(results["counters"][port]["OVERFLOWS"] == 0, f"port {port} overflows")
            expect(results["counters"][port]["ANOMALIES"] == 0, f"port {port} anomalies")
        expect(same_cycle, "no ID taken again in the cycle of its completion")

        # breakpoints
        found = results["breakpoints"]
        expect(len(found) == 3, f"{len(found)} breakpoints, expected 3")
        expect([item["port"] for item in found][:2] == [3, 0], "breakpoint ports")
        expect(found[0]["cycle"] == final.complete_cycle and found[0]["addr"] == final.addr,
               "the sequence did not end on the port 3 write in its window")
        expect(found[1]["addr"] == reuse_read.addr and found[1]["cycle"] == reuse_read.complete_cycle,
               "the port 0 breakpoint is not the reused ID's read")
        counted = [hit for hit in hits_of(results, 2, 2) + hits_of(results, 3, 1)
                   if hit["addr"] in (reuse_write.addr, count_read.addr)]
        expect(len(counted) == 2 and found[2]["cycle"] == max(hit["cycle"] for hit in counted),
               "the counting step did not end on the later of the port 2 write and the port 3 read")
        steps = hits_of(results, 2, 0)
        expect(len(steps) >= 2 and steps[1]["cycle"] < step_read.complete_cycle,
               "port 2 reorder hits do not come before the port 1 step")
        fires(results, 1, 0, count=1)
        never(results, 1, 1)
        fires(results, 3, 0, count=2)
        for port, condition in ((0, 1), (0, 2), (1, 2), (2, 1), (3, 2)):
            fires(results, port, condition)

        # link loss and retraining
        kinds = [(entry["type"], entry["port"], entry["cycle"]) for entry in results["log"]
                 if entry["type"] in ("loss", "resume") and entry["port"] == 1]
        expect(kinds == [("resume", 1, first), ("loss", 1, pull[0] - 1), ("resume", 1, pull[1] + 1)],
               f"port 1 loss and resume entries {kinds}")
        expect(results["counters"][1]["UNTRACKED"] > 0, "no completion dropped after the pull")

        # trace and history
        records = [int(record, 16) for record in results["trace"]]
        keys = [(record >> 5 & (1 << 40) - 1, record >> 3 & 3) for record in records]
        expect(keys == sorted(keys), "trace out of cycle and port order")
        kinds = {}
        for record in records:
            kinds.setdefault(record >> 3 & 3, set()).add(record & 7)
        expect(sorted(kinds) == [0, 1, 2, 3], f"trace holds ports {sorted(kinds)}")
        expect(kinds[0] <= {1, 4, 5}, f"port 0 stores kinds {sorted(kinds[0])}")
        expect(7 in kinds[1], "no loss record of port 1")
        gapped = [port for port in kinds if 5 in kinds[port]]
        expect(len(gapped) >= 2, f"gap records on ports {gapped}")
        expect(results["capture_end"] == found[0]["cycle"] + 4, "capture end is not c + 4")
        for port in range(4):
            events = len(pod.capture.history[port])
            expect(events > 2048 or cycles < ACCEPTANCE_LONG_CYCLES,
                   f"port {port}: {events} history events, the ring must wrap")
        if cycles == ACCEPTANCE_CYCLES:
            history = [int(entry, 16) & 7 for entry in results["history"][1]]
            expect(7 in history, "port 1 history does not hold its loss entry")
    return check


def acceptance(builder):
    """Release acceptance traffic over 2,000 cycles (see acceptance_traffic)."""
    return acceptance_traffic(builder, ACCEPTANCE_CYCLES)


def acceptance_long(builder):
    """Release acceptance traffic over 10,400 cycles, for runs over several seeds."""
    return acceptance_traffic(builder, ACCEPTANCE_LONG_CYCLES)



def disarm(builder, disarmed=True):
    """A two-step sequence disarmed after its first step: the second step's hit
    while disarmed raises no breakpoint, and arming again starts at step 0, so the
    next breakpoint needs both steps once more."""
    first = builder.first
    page = builder.page(0)
    step_0, step_1 = page, page + 0x100
    planned = [(builder.single(0, True, 0x31, step_0, first + 80), first + 80),
               (builder.single(0, True, 0x32, step_1, first + 150), first + 150),
               (builder.single(0, True, 0x33, step_1, first + 300), first + 300),
               (builder.single(0, True, 0x34, step_0, first + 350), first + 350),
               (builder.single(0, True, 0x35, step_1, first + 400), first + 400)]
    for port in (1, 2, 3):
        builder.background(port, first + 4, first + 440, 40)
    pairs = reg.range_writes(0, 0, step_0, step_0 + 0xFF)
    pairs += reg.range_writes(0, 1, step_1, step_1 + 0xFF)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1)
    pairs += reg.condition_writes(0, 1, reads=False, ranges=2)
    builder.start(pairs)
    steps = [(reg.source(0, 0), 1, 0), (reg.source(0, 1), 1, 0)]
    builder.arm(first, steps)
    if disarmed:
        builder.at(first + 100, [(reg.CONTROL, reg.DISARM)])
    builder.arm(first + 250, steps)
    builder.build(first + 460)

    def check(results, pod):
        for txn, cycle in planned:
            completes(txn, cycle)
        fires(results, 0, 0, 2)
        fires(results, 0, 1, 3)
        breaks(results, [first + 400])
    return check


# release 2: ranges 16 and 17 and the user test

USER_BASES = (0x0A35, 0x5C01, 0xBEEF)
USER_MASKS = (0xFFFF, 0xFF0F, 0xF0FF, 0xFFF0, 0x0000)


def near_misses(user):
    """The user field with one nibble changed, once for each nibble."""
    return [user ^ 0x3 << 4 * nibble for nibble in range(4)]


def user_pool():
    """A few user fields and their near misses, so that random traffic gives both."""
    pool = []
    for user in USER_BASES:
        pool += [user] + near_misses(user)
    return pool


def nibbles_off(user, value, mask):
    difference = (user ^ value) & mask
    return sum(1 for nibble in range(4) if difference >> 4 * nibble & 0xF)


def hits_on(results, port, condition, txn):
    return [hit for hit in hits_of(results, port, condition)
            if hit["cycle"] == txn.complete_cycle and hit["id"] == txn.id
            and hit["read"] == int(not txn.write)]


def range16_17(builder):
    """Ranges 16 and 17 at their edges: the first and last beat inside, one beat
    outside on each side, and a burst that enters range 16 on its third beat. The
    conditions select range 16 alone, range 17 alone, both with range 0, and every
    release 1 range, and port 0's trace keeps range 17 only."""
    first = builder.first
    range_0, page_16, page_17 = builder.page(0), builder.page(0), builder.page(0)
    low_16, high_16 = page_16 + 0x100, page_16 + 0x1FF
    low_17, high_17 = page_17 + 0x40, page_17 + 0x7F
    planned = {}
    at = [builder.hits_from + 12]

    def single(name, write, addr, **extra):
        txn = builder.single(0, write, 0x30 + len(planned), addr, at[0], **extra)
        planned[name] = txn
        at[0] += 14
        return txn

    single("below_16", False, low_16 - 8)
    single("low_16", False, low_16)
    single("high_16", False, high_16 - 7)
    single("above_16", False, high_16 + 1)
    single("burst_16", True, low_16 - 0x10, beats=4)
    single("range_0", False, range_0 + 0x20)
    single("below_17", True, low_17 - 8)
    single("low_17", True, low_17)
    single("above_17", True, high_17 + 1)
    single("high_17", True, high_17 - 7)
    for port in (1, 2, 3):
        builder.background(port, first + 4, at[0], 40)

    pairs = reg.range_writes(0, 0, range_0, range_0 + 0xFF)
    pairs += reg.range_writes(0, 16, low_16, high_16)
    pairs += reg.range_writes(0, 17, low_17, high_17)
    pairs += reg.condition_writes(0, 0, ranges=1 << 16)
    pairs += reg.condition_writes(0, 1, reads=False, ranges=1 << 17)
    pairs += reg.condition_writes(0, 2, ranges=1 | 1 << 16 | 1 << 17)
    pairs += reg.condition_writes(0, 3, ranges=0xFFFF)
    pairs += [(reg.port_address(0, reg.TRACE_FILTER), 0x1F),
              (reg.port_address(0, reg.TRACE_RANGES), reg.trace_ranges(1 << 17)),
              (reg.port_address(0, reg.TRACE_BUDGET), 32)]
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 1), 2, 0)])
    builder.build(at[0] + 20)

    def check(results, pod):
        for name, txn in planned.items():
            completes(txn, txn.issue_at + txn.latency)
        expected = {0: {"low_16", "high_16", "burst_16"}, 1: {"low_17", "high_17"},
                    2: {"low_16", "high_16", "burst_16", "range_0", "low_17", "high_17"},
                    3: {"range_0"}}
        for condition, names in expected.items():
            for name, txn in planned.items():
                found = hits_on(results, 0, condition, txn)
                expect(bool(found) == (name in names),
                       f"condition {condition} on {name}: {'fired' if found else 'quiet'}")
        records = [int(record, 16) for record in results["trace"]]
        expect(len(records) == 6 and all(record >> 3 & 3 == 0 for record in records),
               f"trace holds {len(records)} records, expected the AW, W and B of two writes")
        breaks(results, [planned["high_17"].complete_cycle])
    return check


def user_match(builder):
    """User values and masks on reads and writes: exact matches, one nibble off in
    each nibble, a mask that ignores a nibble, a zero mask, and a user test joined
    with range 16 on the same beat. The other ports draw their user fields from a
    small set and test them with user conditions."""
    first = builder.first
    range_0, page_16 = builder.page(0), builder.page(0) + 0x100
    planned = []
    at = [builder.hits_from + 12]

    def single(write, addr, user, fires_on, **extra):
        txn = builder.single(0, write, 0x40 + len(planned) % 0x20, addr, at[0], user=user, **extra)
        planned.append((txn, set(fires_on)))
        at[0] += 12
        return txn

    other = builder.page(0)
    single(True, other, 0x0A35, {0})
    for user in near_misses(0x0A35):
        single(True, other + 0x40, user, set())
    single(False, other + 0x80, 0x0A35, {1})
    for nibble, user in enumerate(near_misses(0x0A35)):
        single(False, other + 0xC0, user, {1} if nibble == 1 else set())
    single(True, other + 0x100, 0xB123, {3})
    single(False, other + 0x140, 0xB123 ^ 0x3000, set())
    single(False, range_0, 0xFFFF, {2})
    single(True, range_0 + 0x40, 0x0000, {2})
    single(True, page_16 - 0x10, 0x5C01, {4}, beats=4)
    single(True, page_16 - 0x10, 0x5C01 ^ 0x0300, set(), beats=4)
    single(True, page_16 + 0x200, 0x5C01, set(), beats=4)

    pool = user_pool()
    for port in (1, 2, 3):
        builder.background(port, first + 4, at[0], 60, users=pool)

    pairs = reg.range_writes(0, 0, range_0, range_0 + 0xFF)
    pairs += reg.range_writes(0, 16, page_16, page_16 + 0x7)
    pairs += reg.condition_writes(0, 0, reads=False) + reg.user_writes(0, 0, 0x0A35, 0xFFFF)
    pairs += reg.condition_writes(0, 1, writes=False) + reg.user_writes(0, 1, 0x0A35, 0xFF0F)
    pairs += reg.condition_writes(0, 2, ranges=1) + reg.user_writes(0, 2, 0x1234, 0x0000)
    pairs += reg.condition_writes(0, 3) + reg.user_writes(0, 3, 0xB000, 0xF000)
    pairs += reg.condition_writes(0, 4, reads=False, ranges=1 << 16)
    pairs += reg.user_writes(0, 4, 0x5C01, 0xFFFF)
    for port in (1, 2, 3):
        for condition, (user, mask) in enumerate(zip(USER_BASES, (0xFFFF, 0xFF0F, 0x0FFF))):
            pairs += reg.condition_writes(port, condition)
            pairs += reg.user_writes(port, condition, user, mask)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 1, 0)])
    builder.build(at[0] + 20)

    def check(results, pod):
        for txn, conditions in planned:
            completes(txn, txn.issue_at + txn.latency)
            for condition in range(5):
                found = hits_on(results, 0, condition, txn)
                expect(bool(found) == (condition in conditions),
                       f"condition {condition} on user {txn.user:#06x} at {txn.addr:#x}")
        matched = missed = 0
        for port in (1, 2, 3):
            engine = builder.engines[port]
            for txn in engine.writes + engine.reads:
                if txn.complete_cycle is None:
                    continue
                for condition, (user, mask) in enumerate(zip(USER_BASES, (0xFFFF, 0xFF0F, 0x0FFF))):
                    off = nibbles_off(txn.user, user, mask)
                    found = hits_on(results, port, condition, txn)
                    expect(bool(found) == (off == 0 and txn.request_cycle >= builder.hits_from),
                           f"port {port} condition {condition} on user {txn.user:#06x}")
                    matched += bool(found)
                    missed += off == 1
        expect(matched >= 10 and missed >= 10, f"{matched} matches, {missed} near misses")
        breaks(results, [planned[0][0].complete_cycle])
    return check


def user_wrong_last(builder):
    """A last flag at the wrong beat on reads and writes whose user field the anomaly
    condition accepts or rejects, and a B and an R with no transaction, which skip the
    user test."""
    first = builder.first
    builder.faulty.add(0)
    engine = builder.engines[0]
    engine.b_order = engine.r_order = "oldest"
    engine.r_switch = 0.0
    start = builder.hits_from + 10
    pages = [builder.page(0) for _ in range(6)]
    early_miss = engine.add(Txn(write=False, id=0x23, addr=pages[0], beats=8, issue_at=start,
                                latency=5, user=0x0A36))
    early_hit = engine.add(Txn(write=False, id=0x24, addr=pages[1], beats=4, issue_at=start + 30,
                               latency=5, user=0x0A35))
    missing_miss = engine.add(Txn(write=False, id=0x25, addr=pages[2], beats=4, issue_at=start + 60,
                                  latency=5, user=0x0B35))
    missing_hit = engine.add(Txn(write=False, id=0x26, addr=pages[3], beats=4, issue_at=start + 90,
                                 latency=5, user=0x0A35))
    wlast_miss = engine.add(Txn(write=True, id=0x27, addr=pages[4], beats=4, issue_at=start + 120,
                                user=0x1A35))
    wlast_hit = engine.add(Txn(write=True, id=0x28, addr=pages[5], beats=4, issue_at=start + 150,
                               user=0x0A35))
    for port in (1, 2, 3):
        builder.background(port, first + 4, start + 200, 30)

    pairs = reg.condition_writes(0, 0, anomaly=True, writes=False) + reg.user_writes(0, 0, 0x0A35, 0xFFFF)
    pairs += reg.condition_writes(0, 1, anomaly=True, reads=False) + reg.user_writes(0, 1, 0x0A35, 0xFFFF)
    pairs += reg.condition_writes(0, 2, anomaly=True, writes=False)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 3, 0)])
    last = start + 260
    builder.build(last)

    records = builder.scenario.records
    for read in (early_miss, early_hit):
        cut = 4 if read.beats == 8 else 2
        builder.edit(0, read.beat_cycles[cut], r_last=1)
        for cycle in read.beat_cycles[cut + 1:]:
            builder.edit(0, cycle, r_valid=0, r_id=0, r_data=0, r_resp=0, r_last=0)
    for read in (missing_miss, missing_hit):
        builder.edit(0, read.beat_cycles[3], r_last=0)
        extra = next(c for c in range(read.beat_cycles[3] + 1, last) if not records[0][c].r_valid)
        builder.edit(0, extra, r_valid=1, r_id=read.id, r_data=0x5555, r_resp=0, r_last=1)
    for write in (wlast_miss, wlast_hit):
        builder.edit(0, write.beat_cycles[1], w_last=1)
    quiet = [c for c in range(start + 200, last) if not records[0][c].b_valid and not records[0][c].r_valid]
    stray_r, stray_b = quiet[0], quiet[10]
    builder.edit(0, stray_r, r_valid=1, r_id=0x2A, r_data=0x1234, r_resp=0, r_last=1)
    builder.edit(0, stray_b, b_valid=1, b_id=0x2B, b_resp=0)
    builder.build(last)

    def check(results, pod):
        only_faults(builder, 0, ("RLAST", "WLAST", "outstanding"))
        cycles = lambda port, condition: sorted(hit["cycle"] for hit in hits_of(results, port, condition))
        expect(cycles(0, 0) == sorted([early_hit.beat_cycles[2], missing_hit.beat_cycles[3], stray_r]),
               f"read anomalies that take or skip the user test: {cycles(0, 0)}")
        expect(cycles(0, 1) == sorted([wlast_hit.beat_cycles[1], stray_b]),
               f"write anomalies that take or skip the user test: {cycles(0, 1)}")
        expect(cycles(0, 2) == sorted([early_miss.beat_cycles[4], early_hit.beat_cycles[2],
                                       missing_miss.beat_cycles[3], missing_hit.beat_cycles[3], stray_r]),
               f"read anomalies at mask zero: {cycles(0, 2)}")
        breaks(results, [stray_r])
    return check


def user_w_replay(builder):
    """A COND_USER write while port 0 replays 16 staged W beats of a write with AWUSER
    0x0003. The holdoff line puts the write at the fifth event of the replay record and
    holds off the last 12 replayed beats. Port 0 has no other event until the write's
    B, which comes after the hold-off. A condition set for 0x0005 never fires on the
    write, a condition switched to 0x0003 fires only on a later write, and beats inside
    the hold-off set no accumulator bit even at mask zero."""
    first = builder.first
    hand = builder.placed(0)
    page = builder.page(0)
    replay = builder.hits_from + 40
    staged = hand.write(0x70, page, replay, range(replay - 16, replay), replay + 24, user=0x0003)
    later = hand.write(0x71, page + 0x10, replay + 26, [replay + 27], replay + 30, user=0x0003)
    for port in (1, 2, 3):
        builder.background(port, first + 4, replay + 40, 30)

    pairs = reg.range_writes(0, 0, page, page + 0xFFF)
    pairs += reg.range_writes(0, 1, page + 0x18, page + 0x1F)
    pairs += reg.range_writes(0, 16, page + 0x10, page + 0x17)
    pairs += reg.range_writes(0, 17, page + 0x70, page + 0x77)
    pairs += reg.condition_writes(0, 0, reads=False, ranges=1) + reg.user_writes(0, 0, 0x0005, 0xFFFF)
    pairs += reg.condition_writes(0, 1, reads=False, ranges=1 << 16)
    pairs += reg.user_writes(0, 1, 0x0005, 0xFFFF)
    pairs += reg.condition_writes(0, 2, reads=False, ranges=1 << 17)
    pairs += reg.condition_writes(0, 3, reads=False, ranges=1)
    pairs += reg.condition_writes(0, 4, reads=False, ranges=2) + reg.user_writes(0, 4, 0x0003, 0xFFFF)
    builder.start(pairs)
    builder.at(replay, reg.user_writes(0, 1, 0x0003, 0xFFFF))
    builder.arm(first, [(reg.source(0, 3), 1, 0)])
    builder.scenario.holdoffs.append((0, replay, 5, 12))
    builder.build(replay + 60)

    def check(results, pod):
        never(results, 0, 0)
        never(results, 0, 2)
        expect([hit["cycle"] for hit in hits_of(results, 0, 1)] == [later.complete_cycle],
               "condition 1 must fire on the later write only")
        expect([hit["cycle"] for hit in hits_of(results, 0, 3)]
               == [staged.complete_cycle, later.complete_cycle], "condition 3")
        expect([hit["cycle"] for hit in hits_of(results, 0, 4)] == [staged.complete_cycle],
               "condition 4")
        expect(staged.beat_address(14) == page + 0x70 and staged.beat_address(2) == page + 0x10,
               "beat addresses of the staged write")
        breaks(results, [staged.complete_cycle])
    return check


def user_writes_back_to_back(builder):
    """Eight COND_USER writes back to back on port 2 while traffic runs. Before them
    every condition fires on its old value, after them only on its new one."""
    first = builder.first
    page = builder.page(2)
    old = [0x1000 + 0x111 * c for c in range(8)]
    new = [0x2000 + 0x10 * c for c in range(8)]
    at = [builder.hits_from + 12]
    planned = []

    def single(user, condition, fire):
        txn = builder.single(2, len(planned) % 2 == 0, 0x50 + len(planned) % 16,
                             page + 0x40 * len(planned), at[0], user=user)
        planned.append((txn, condition if fire else None))
        at[0] += 9

    for condition in range(8):
        single(old[condition], condition, True)
    change = at[0] + 4
    at[0] += 12
    for condition in range(8):
        single(old[condition], condition, False)
        single(new[condition], condition, True)
    for port in (0, 1, 3):
        builder.background(port, first + 4, at[0], 40, users=user_pool())

    pairs = []
    for condition in range(8):
        pairs += reg.condition_writes(2, condition) + reg.user_writes(2, condition, old[condition], 0xFFFF)
    builder.start(pairs)
    changes = []
    for condition in range(8):
        changes += reg.user_writes(2, condition, new[condition], 0xFFFF)
    builder.at(change, changes)
    builder.arm(first, [(reg.source(2, 7), 2, 0)])
    builder.build(at[0] + 20)

    def check(results, pod):
        for txn, condition in planned:
            completes(txn, txn.issue_at + txn.latency)
            for other in range(8):
                found = hits_on(results, 2, other, txn)
                expect(bool(found) == (other == condition),
                       f"condition {other} on user {txn.user:#06x} at {txn.complete_cycle:#x}")
        expect(all(txn.complete_cycle < change for txn, _ in planned[:8]), "old values used late")
        breaks(results, [planned[-1][0].complete_cycle])
    return check


def user_two_ports(builder):
    """COND_USER writes to ports 2 and 1 back to back while every port carries a
    one-beat transaction in every cycle. Port 2 walks first and port 1 waits for it, so
    port 1's hold-off ends one walk after port 2's, and no event of either port fires
    inside its hold-off. Condition 0 has a zero mask and fires on every completion that
    the hold-off spares; condition 1 moves from user 0x1111 to 0x2222 on ports 2 and 1."""
    first = builder.first
    start = builder.hits_from + 4
    change = builder.hits_from + 30
    end = change + 70
    pages = [builder.page(port) for port in range(4)]
    placed = {port: [] for port in range(4)}
    for port in range(4):
        hand = builder.placed(port)
        for index, cycle in enumerate(range(start, end)):
            user = (0x1111, 0x1111, 0x2222, 0x2222)[index % 4]
            addr = pages[port] + 8 * (index % 0x200)
            if index % 2:
                txn = hand.write(index % 16, addr, cycle, [cycle], cycle + 3, user=user)
            else:
                txn = hand.read(index % 16, addr, cycle, [cycle + 3], user=user)
            placed[port].append(txn)

    pairs = []
    for port in range(4):
        pairs += reg.range_writes(port, 0, pages[port], pages[port] + 0xFFF)
        pairs += reg.condition_writes(port, 0, ranges=1)
        pairs += reg.condition_writes(port, 1, ranges=1) + reg.user_writes(port, 1, 0x1111, 0xFFFF)
    builder.start(pairs)
    builder.at(change, reg.user_writes(2, 1, 0x2222, 0xFFFF) + reg.user_writes(1, 1, 0x2222, 0xFFFF))
    builder.arm(first, [(reg.source(3, 0), len(placed[3]) - 4, 0)])
    lines = [(2, change, 0, 0x2d), (1, change + 2, 0, 0x57)]
    builder.scenario.holdoffs += lines
    builder.build(end + 10)
    taken = {port: cycle for port, cycle, _, _ in lines}

    def check(results, pod):
        for port in (0, 3):
            expect(len(hits_of(results, port, 0)) == len(placed[port]),
                   f"port {port} is held off by the writes to ports 2 and 1")
        for port in (1, 2):
            held = len(placed[port]) - len(hits_of(results, port, 0))
            expect(held > 0, f"port {port}: no completion held off")
            for hit in hits_of(results, port, 1):
                txn = [txn for txn in placed[port] if txn.complete_cycle == hit["cycle"]][0]
                expect(txn.user == (0x1111 if hit["cycle"] <= taken[port] else 0x2222),
                       f"port {port} condition 1 on user {txn.user:#06x} at {hit['cycle']:#x}")
        expect(len(placed[1]) - len(hits_of(results, 1, 0)) > len(placed[2]) - len(hits_of(results, 2, 0)),
               "port 1 must be held off longer than port 2")
        breaks(results, [placed[3][-5].complete_cycle])
    return check


def user_random(builder):
    """Random traffic on every port with user fields from a small set, random user
    values and masks, ranges 16 and 17 in random conditions and trace range sets."""
    first = builder.first
    rng = builder.rng
    pool = user_pool()
    end = first + 900
    settings = {}
    pairs = []
    for port in range(4):
        builder.background(port, first + 4, end - 60, 120, users=pool)
        base = port_base(port)
        for index in (0, 16, 17):
            low = base + rng.randrange(0, 0x10_0000, 0x100)
            pairs += reg.range_writes(port, index, low, low + rng.randrange(0x1000, 0x40000, 0x100))
        for condition in range(8):
            user, mask = rng.choice(USER_BASES), rng.choice(USER_MASKS)
            ranges = rng.choice((0, 1 << 16, 1 << 17, 1 << 16 | 1 << 17, 1 | 1 << 16))
            writes, reads = rng.choice(((True, True), (True, False), (False, True)))
            pairs += reg.condition_writes(port, condition, writes=writes, reads=reads, ranges=ranges)
            pairs += reg.user_writes(port, condition, user, mask)
            settings[(port, condition)] = (user, mask, ranges, writes, reads)
        pairs += [(reg.port_address(port, reg.TRACE_FILTER), 0x1F),
                  (reg.port_address(port, reg.TRACE_RANGES),
                   reg.trace_ranges(rng.choice((1 << 16, 1 << 17, 1 << 16 | 1 << 17)))),
                  (reg.port_address(port, reg.TRACE_BUDGET), 8)]
    builder.start(pairs)
    builder.arm(first, [(reg.source(1, 0) | reg.source(2, 0), 3, 0)])
    builder.build(end)

    def check(results, pod):
        user_hits = [hit for hit in results["hits"] if settings[(hit["port"], hit["condition"])][1]]
        ranged = [hit for hit in results["hits"] if settings[(hit["port"], hit["condition"])][2] >> 16]
        near = 0
        for port in range(4):
            engine = builder.engines[port]
            for txn in engine.writes + engine.reads:
                for condition in range(8):
                    user, mask, _, writes, reads = settings[(port, condition)]
                    if nibbles_off(txn.user, user, mask) == 1 and (writes if txn.write else reads):
                        near += 1
                        expect(not hits_on(results, port, condition, txn),
                               f"port {port} condition {condition} fired on a near miss")
        expect(len(user_hits) >= 20, f"{len(user_hits)} hits of conditions with a user mask")
        expect(len(ranged) >= 10, f"{len(ranged)} hits of conditions on ranges 16 and 17")
        expect(near >= 50, f"{near} near misses")
        expect(results["trace"], "empty trace")
        expect(results["breakpoints"], "no breakpoint")
    return check


# restart of the whole prototype

RESTART_GONE = 0x3A_B2BA_FEF8     # first cycle that no transmitter sends
RESTART_FIRST = RESTART_GONE - 180
RESTART_RELOAD = 2                # cycles the transmitters drop while they reload
RESTART_HOLD = 4                  # the testbench's +stop_hold after the first breakpoint
RESTART_KEPT = 0x15               # B, AW and AR
RESTART_RATE = 8


def restart_requests(builder, start, end):
    """AW and AR each with probability 0.1 a cycle, 1 to 4 beats, random completion
    order."""
    for port in range(4):
        engine = builder.engines[port]
        rng = engine.rng
        for cycle in range(start, end):
            for write in (True, False):
                if rng.random() >= 0.1:
                    continue
                txn = random_request(rng, write, rng.randrange(16), port_base(port), 0x10_0000,
                                     beats=rng.randint(1, 4), size=rng.choice((3, 3, 2)),
                                     unaligned=0.1)
                txn.issue_at = cycle
                txn.latency = rng.randint(2, 30)
                engine.add(txn)


def whole_restart(builder, breakpoints, last, hold=RESTART_HOLD):
    """Traffic on every port, with every prototype FPGA reset at RESTART_GONE in
    mid-traffic: the open transactions are abandoned, and after the reload new ones
    start from an idle bus. The prototype trigger bit of port 0 marks each breakpoint,
    and the sequencer is armed again at the hold after the first one. The testbench
    sends the restarted cycles with a count of their own."""
    first = builder.first
    back = RESTART_GONE + RESTART_RELOAD
    restart_requests(builder, first + 100, RESTART_GONE)
    for engine in builder.engines:
        engine.run(RESTART_GONE - 1)
        engine.skip_to(back)
        engine.abandon()
    restart_requests(builder, back, breakpoints[-1])
    builder.scenario.resets = [(port, RESTART_GONE, back - 1) for port in range(4)]

    pairs = [(reg.SETTLE, 8), (reg.POST_COUNT, 2)]
    for port in range(4):
        pairs += [(reg.port_address(port, reg.TRACE_FILTER), RESTART_KEPT),
                  (reg.port_address(port, reg.TRACE_BUDGET), RESTART_RATE)]
    builder.start(pairs)
    builder.arm(first, [(reg.PROTOTYPE_TRIGGER, 1, 0)])
    builder.arm(breakpoints[0] + hold + 1, [(reg.PROTOTYPE_TRIGGER, 1, 0)])
    for cycle in breakpoints:
        builder.edit(0, cycle, trigger=1)

    # The abandoned writes leave W beats owed, which check_axi would give to the
    # first writes after the reload, so each side of the reset is checked alone.
    builder.faulty.update(range(4))
    scenario = builder.build(last)
    for port in range(4):
        for start, end in ((first, RESTART_GONE - 1), (back, last)):
            faults = check_axi(scenario.records[port], start, end)
            expect(not faults, f"{builder.name}: port {port}: " + "; ".join(faults[:5]))

    def check(results, pod):
        breaks(results, breakpoints)
        expect(not any(results["trace_dropped"]), f"trace drops {results['trace_dropped']}")
        records = [int(record, 16) for record in results["trace"]]
        losses = [record for record in records if record & 7 == KIND_LOSS]
        for port in range(4):
            expect(any(record >> 3 & 3 == port and record & 7 != KIND_LOSS for record in records),
                   f"port {port} keeps no record in the first capture")
        return records, losses
    return check


def restart_capture(builder):
    """A restart of the whole prototype ahead of two breakpoints on the prototype
    trigger bit: the first capture holds the old count, the losses and the restarted
    cycles, and the release after it starts a capture of the restarted count alone."""
    back = RESTART_GONE + RESTART_RELOAD
    breakpoints = [back + 90, back + 135]
    check = whole_restart(builder, breakpoints, breakpoints[1] + 30)

    def captures(results, pod):
        records, losses = check(results, pod)
        expect(len(losses) == 4, f"{len(losses)} loss records in the first capture")
        for port in range(4):
            mine = [record for record in records if record >> 3 & 3 == port and record & 7 != KIND_LOSS]
            expect(any(record_cycle(record) < RESTART_GONE for record in mine)
                   and any(record_cycle(record) >= back for record in mine),
                   f"port {port} keeps no record of the old count or none of the restarted one")
    captures.later = {"release": breakpoints[0] + RESTART_HOLD + 1, "trace_restart": back - 1}
    return captures


def restart_release(builder):
    """The same restart with a breakpoint before it, whose stop latch the host releases
    while every port is gone, and one after it."""
    back = RESTART_GONE + RESTART_RELOAD
    breakpoints = [RESTART_GONE - RESTART_HOLD - 1, back + 90]
    check = whole_restart(builder, breakpoints, breakpoints[1] + 30)

    def captures(results, pod):
        records, losses = check(results, pod)
        expect(not losses, "loss records in a capture that ends before the restart")
        expect(max(len(entries) for entries in results["history"]) < 2048 - 400,
               "a history wraps, so the second capture would not keep the first one's entries")
    captures.later = {"release": back - 1}
    return captures


def restart_forget(builder):
    """The same restart two cycles after a breakpoint with POST_COUNT 2, the prototype
    held after it: the last port goes while the capture waits for the cycle that
    follows, so the capture ends at the last released cycle and the losses stay out."""
    back = RESTART_GONE + RESTART_RELOAD
    breakpoints = [RESTART_GONE - 2, back + 90]
    check = whole_restart(builder, breakpoints, breakpoints[1] + 30, hold=1)
    builder.scenario.capture_end = RESTART_GONE - 1

    def captures(results, pod):
        records, losses = check(results, pod)
        expect(results["capture_end"] == RESTART_GONE - 1, "capture end")
        expect(not losses, "loss records in a capture that ends at the last released cycle")
        expect(max(len(entries) for entries in results["history"]) < 2048 - 400,
               "a history wraps, so the second capture would not keep the first one's entries")
    captures.later = {"release": back - 1}
    return captures


# resumes with a write deficit

RESUME_SETTLE = 8


def resume_reads(builder, lead=3, read_at=0):
    """Port 0 alone: `lead` W beats of a write whose AW has not been sent, a cable
    pull with the prototype held until the port has resynchronized, then a read at
    hit-enable cycle h + `read_at`, the write at h + 6 with its last beat, and a
    second read at h + 12. Only the write absorbs the deficit, so both reads hit."""
    first = builder.first
    hand = builder.placed(0)
    base = builder.page(0)
    pull = (first + 50, first + 119)
    resume = pull[1] + 1
    hits_on = resume + RESUME_SETTLE
    early = [first + 40 + beat for beat in range(lead)]
    read1 = hand.read(0x05, base, hits_on + read_at, [hits_on + read_at + 3])
    write = hand.write(0x07, base + 0x100, hits_on + 6, early + [hits_on + 6], hits_on + 9)
    read2 = hand.read(0x06, base + 0x200, hits_on + 12, [hits_on + 15])
    builder.scenario.pulls = [(0, *pull)]
    pairs = [(reg.SETTLE, RESUME_SETTLE)]
    pairs += reg.condition_writes(0, 0, writes=False)
    pairs += reg.condition_writes(0, 1, reads=False)
    builder.start(pairs)
    builder.arm(first, [(reg.source(0, 0), 2, 0)])
    builder.build(hits_on + 60)

    def check(results, pod):
        marks = [(entry["type"], entry["cycle"]) for entry in results["log"]
                 if entry["port"] == 0 and entry["type"] in ("resume", "hitson")]
        expect(marks[-2:] == [("resume", resume), ("hitson", hits_on)],
               f"port 0 resume and hit-enable entries {marks}")
        reads = [hit["cycle"] for hit in fires(results, 0, 0, count=2)]
        expect(reads == [read1.complete_cycle, read2.complete_cycle], f"read hits at {reads}")
        if lead:
            never(results, 0, 1)
        else:
            expect([hit["cycle"] for hit in fires(results, 0, 1, count=1)] == [write.complete_cycle],
                   "write hit")
        expect(results["counters"][0]["HITS"] == (2 if lead else 3), "HITS")
        breaks(results, [read2.complete_cycle])
        counted = {item["read"]: item["count"] for item in results["latency"] if item["port"] == 0}
        expect(counted == {0: 1, 1: 2}, f"completions counted {counted}")

        # the quiet bit only on the write's own entries after the resume point
        for value in (int(entry, 16) for entry in results["history"][0]):
            cycle, axi_id, quiet = value >> 4 & (1 << 40) - 1, value >> 44 & 0xFF, value >> 52 & 1
            if cycle >= resume:
                expect(quiet == (lead > 0 and axi_id == write.id),
                       f"history entry of ID {axi_id:#x} at {cycle:#x} with quiet bit {quiet}")
    return check


def resume_deficit(builder):
    """Reads after a resume with a balance of -3, the first read at the hit-enable
    cycle."""
    return resume_reads(builder)


def resume_deficit_late(builder):
    """The same with the first read two cycles after the hit-enable cycle."""
    return resume_reads(builder, read_at=2)


def resume_balanced(builder):
    """The same traffic without the early W beats (balance 0, AWLEN 0)."""
    return resume_reads(builder, lead=0)


SCENARIOS = {
    "ooo_reads": (ooo_reads, 11, FIRST),
    "write_lead": (write_lead, 12, FIRST),
    "bursts": (bursts, 13, FIRST),
    "full_256": (full_256, 14, FIRST),
    "saturate": (saturate, 15, 0xFFFF00),
    "two_port_hits": (two_port_hits, 16, FIRST),
    "cable_pull": (cable_pull, 17, FIRST),
    "trigger_hit": (trigger_hit, 18, FIRST),
    "reorder": (reorder, 19, FIRST),
    "anomalies": (anomalies, 20, FIRST),
    "windows": (windows, 21, FIRST),
    "link_events": (link_events, 22, FIRST),
    "trace_budget": (trace_budget, 23, FIRST),
    "queues_full": (queues_full, 24, FIRST),
    "queues_cap": (queues_cap, 25, FIRST),
    "aw_backlog": (aw_backlog, 26, FIRST),
    "pull_after_hit": (pull_after_hit, 27, FIRST),
    "restart_hold": (restart_hold, 28, FIRST),
    "admit_in_step": (admit_in_step, 47, FIRST),
    "admit_two_held": (admit_two_held, 48, FIRST),
    "b_before_data": (b_before_data, 29, FIRST),
    "wrap_rebuild": (wrap_rebuild, 30, FIRST),
    "link_resets": (link_resets, 30, FIRST),
    "rates": (rates, 29, FIRST),
    "history_ring": (history_ring, 29, FIRST),
    "history_post_max": (history_post_max, 29, FIRST),
    "stop_1mhz": (stop_1mhz, 30, FIRST),
    "latency_mix": (latency_mix, 31, FIRST),
    "trace_mix": (trace_mix, 32, FIRST),
    "trace_skew": (trace_skew, 33, FIRST),
    "trace_overload": (trace_overload, 34, FIRST),
    "pull_capture": (pull_capture, 35, FIRST),
    "acceptance": (acceptance, 36, FIRST),
    "acceptance_long": (acceptance_long, 1, FIRST),
    "disarm": (disarm, 36, FIRST),
    "loss_budget": (loss_budget, 37, FIRST),
    "loss_two_ports": (loss_two_ports, 38, FIRST),
    "loss_twice": (loss_twice, 40, FIRST),
    "loss_drained_end": (loss_drained_end, 39, FIRST),
    "loss_order": (loss_order, 56, FIRST),
    "loss_order_b": (loss_order_b, 59, FIRST),
    "trace_stop_held": (trace_stop_held, 60, FIRST),
    "trace_restart_held": (trace_restart_held, 61, FIRST),
    "trace_restart_partial": (trace_restart_partial, 67, FIRST),
    "range16_17": (range16_17, 40, FIRST),
    "user_match": (user_match, 41, FIRST),
    "user_wrong_last": (user_wrong_last, 42, FIRST),
    "user_w_replay": (user_w_replay, 43, FIRST),
    "user_writes_back_to_back": (user_writes_back_to_back, 44, FIRST),
    "user_random": (user_random, 45, FIRST),
    "user_two_ports": (user_two_ports, 46, FIRST),
    "resume_deficit": (resume_deficit, 53, FIRST),
    "resume_deficit_late": (resume_deficit_late, 54, FIRST),
    "resume_balanced": (resume_balanced, 55, FIRST),
    "restart_capture": (restart_capture, 68, RESTART_FIRST),
    "restart_release": (restart_release, 69, RESTART_FIRST),
    "restart_forget": (restart_forget, 70, RESTART_FIRST),
}

# Wrong expectations that the model itself writes: the scenario's traffic predicted
# with one setting left out, for the twin run that must fail. Each writes
# tests/cases/tb_negative/NAME_expected.txt.
TWINS = {
    "disarm": ("disarm", {"disarmed": False}, "the DISARM write left out"),
}


def generate(name, seed, out):
    function, default_seed, first = SCENARIOS[name]
    seed = default_seed if seed is None else seed
    builder = Builder(name, seed, first)
    check = function(builder)
    if not callable(check):
        raise SystemExit(f"gen_traffic: scenario {name} returns no check")
    results, pod = builder.predict()
    check(results, pod)
    folder = os.path.join(out, name)
    command = f"model/gen_traffic.py {name} --seed {seed}"
    write_scenario(folder, builder.scenario, "generated by " + command)
    write_results(folder, results)
    for prefix, cycle in getattr(check, "later", {}).items():
        later_capture(builder, folder, prefix, cycle, command)
    return results


def later_capture(builder, folder, prefix, cycle, command):
    """Expected results of a capture that the testbench starts itself, by a release
    of the stop latch or a trace restart: the model takes a trace restart written at
    `cycle` in its place, which starts a capture after the same released cycle."""
    settings = sorted(builder.scenario.settings + [(cycle, reg.CONTROL, reg.RESTART_TRACE)],
                      key=lambda item: item[0])
    results, _ = predict(dataclasses.replace(builder.scenario, settings=settings))
    header = (f"generated by {command}: the capture started by the testbench after cycle "
              f"{cycle - 1:#x}")
    with open(os.path.join(folder, f"{prefix}_expected.txt"), "w") as handle:
        handle.write(expected_text(results, header))
    with open(os.path.join(folder, f"{prefix}_history.txt"), "w") as handle:
        handle.write(history_text(results, header))


def generate_twin(name, out):
    scenario_name, options, what = TWINS[name]
    function, seed, first = SCENARIOS[scenario_name]
    builder = Builder(scenario_name, seed, first)
    function(builder, **options)
    results, _ = builder.predict()
    header = (f"generated by model/gen_traffic.py --twin {name}: expected results of "
              f"tests/cases/traffic/{scenario_name} with {what}")
    target = os.path.join(out, f"{name}_expected.txt")
    with open(target, "w") as handle:
        handle.write(expected_text(results, header))
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="scenarios to write, all by default")
    parser.add_argument("--seed", type=int, help="seed for a single scenario")
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases", "traffic"))
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--twin", action="append", default=[],
                        help="write this wrong expectation to tests/cases/tb_negative instead")
    args = parser.parse_args()
    if args.twin:
        unknown = [name for name in args.twin if name not in TWINS]
        if unknown:
            parser.error("unknown twin " + ", ".join(unknown))
        for name in args.twin:
            print(generate_twin(name, os.path.join(REPO, "tests", "cases", "tb_negative")))
        return 0
    if args.list:
        for name, (function, seed, _) in SCENARIOS.items():
            summary = " ".join(function.__doc__.split(".")[0].split())
            print(f"{name:14} seed {seed:3}  {summary}")
        return 0
    names = args.names or list(SCENARIOS)
    unknown = [name for name in names if name not in SCENARIOS]
    if unknown:
        parser.error("unknown scenario " + ", ".join(unknown))
    if args.seed is not None and len(names) != 1:
        parser.error("--seed needs exactly one scenario")
    for name in names:
        results = generate(name, args.seed, args.out)
        print(f"{name}: {len(results['hits'])} hits, {len(results['breakpoints'])} breakpoints, "
              f"{len(results['log'])} log entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
