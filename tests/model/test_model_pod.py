# Reference model: sequencer, breakpoint log, capture end, history and trace of the whole pod
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from podmodel import registers  # noqa: E402
from podmodel.frames import Record  # noqa: E402
from podmodel.pod import predict  # noqa: E402
from podmodel.scenario import Scenario  # noqa: E402
from podmodel.sequencer import LogEntry  # noqa: E402
from test_model_port import MASK32, TOP, ar, aw, b, cond_regs, r, w  # noqa: E402

B, R, AW, W, AR = range(5)
CONTROL, STEPS, SETTLE, POST_COUNT = 0x0002, 0x0004, 0x0006, 0x0007
ARM = 1 << 2


def port_address(port, offset):
    return 0x0100 + 0x0100 * port + offset


def port_settings(port, regs, cycle=0):
    return [(cycle, port_address(port, offset), data) for offset, data in regs]


def id_conditions(port, count=8):
    """Condition c of the port fires on any completion of ID c."""
    settings = []
    for index in range(count):
        settings += port_settings(port, cond_regs(index, id_value=index, id_mask=0xFF))
    return settings


def step_settings(*steps):
    settings = []
    for index, (sources, count, window) in enumerate(steps):
        at = 0x0010 + 4 * index
        settings += [(0, at, sources & MASK32), (0, at + 1, sources >> 32), (0, at + 2, count),
                     (0, at + 3, window)]
    return settings + [(0, STEPS, len(steps) - 1), (0, CONTROL, ARM)]


def source(port, condition):
    return 1 << (8 * port + condition)


class Traffic:
    def __init__(self):
        self.cycles = {}

    def add(self, port, cycle, *parts):
        fields = self.cycles.setdefault((port, cycle), {})
        for part in parts:
            assert not set(part) & set(fields), (port, cycle, part)
            fields.update(part)

    def read(self, port, axi_id, at, addr=0x40, latency=1):
        self.add(port, at - latency, ar(axi_id, addr))
        self.add(port, at, r(axi_id))

    def write(self, port, axi_id, at, addr=0x80, latency=2):
        self.add(port, at - latency, aw(axi_id, addr), w())
        self.add(port, at, b(axi_id))

    def scenario(self, last, settings=(), first=0, **extra):
        scenario = Scenario(name='unit', first_cycle=first, last_cycle=last)
        for (port, cycle), fields in self.cycles.items():
            assert first <= cycle <= last
            scenario.records[port][cycle] = Record(**fields)
        scenario.settings = list(settings)
        for name, value in extra.items():
            setattr(scenario, name, value)
        return scenario


def run(traffic, last, settings, **extra):
    results, _ = predict(traffic.scenario(last, settings, **extra), initial_resync=False)
    return results


def breakpoint_cycles(results):
    return [item['cycle'] for item in results['breakpoints']]


def log_of(results, kind):
    return [item for item in results['log'] if item['type'] == kind]


# At most one step per cycle (Sequencer and stop, Steps)
def test_one_step_per_cycle():
    traffic = Traffic()
    traffic.write(0, 1, 10)
    traffic.read(0, 0, 10)
    traffic.read(0, 1, 15)
    both = source(0, 0) | source(0, 1)
    results = run(traffic, 30, id_conditions(0) + step_settings((both, 1, 0), (both, 1, 0)))
    assert breakpoint_cycles(results) == [15]
    hit = results['breakpoints'][0]
    assert (hit['port'], hit['condition'], hit['read'], hit['id']) == (0, 1, 1, 1)


# The next step counts from the following cycle, ports in cycle order (Sequencer and stop, Steps)
def test_next_step_from_following_cycle():
    traffic = Traffic()
    traffic.read(0, 0, 10)
    traffic.read(1, 0, 10)
    traffic.read(0, 0, 12)
    settings = id_conditions(0) + id_conditions(1)
    results = run(traffic, 30, settings + step_settings((source(1, 0), 1, 0),
                                                        (source(0, 0), 1, 0)))
    assert breakpoint_cycles(results) == [12]
    assert results['breakpoints'][0]['port'] == 0


# Occurrence count, a source counted once per cycle (Sequencer and stop, Per-cycle inputs)
def test_count_once_per_cycle():
    traffic = Traffic()
    traffic.write(2, 3, 5)
    traffic.read(2, 3, 5)
    traffic.read(2, 3, 7)
    traffic.write(2, 3, 9)
    traffic.read(2, 3, 12)
    results = run(traffic, 20, id_conditions(2) + step_settings((source(2, 3), 3, 0)))
    assert [hit['cycle'] for hit in results['hits']] == [5, 5, 7, 9, 12]
    assert breakpoint_cycles(results) == [9]
    assert results['globals']['BREAK_COUNT'] == 1


# Two sources in one cycle count twice (Sequencer and stop, Steps)
def test_count_two_sources_one_cycle():
    traffic = Traffic()
    traffic.read(0, 0, 5)
    traffic.read(1, 0, 5)
    settings = id_conditions(0) + id_conditions(1)
    results = run(traffic, 10, settings + step_settings((source(0, 0) | source(1, 0), 2, 0)))
    assert breakpoint_cycles(results) == [5]


# Count 0 is taken as 1 (Sequencer and stop, Steps)
def test_count_zero_taken_as_one():
    traffic = Traffic()
    traffic.read(0, 0, 6)
    results = run(traffic, 10, id_conditions(0) + step_settings((source(0, 0), 0, 0)))
    assert breakpoint_cycles(results) == [6]


# Window met on its last cycle, missed by one, counts cleared (Sequencer and stop, Steps)
@pytest.mark.parametrize('fires, count, expected', [
    ([(0, 10), (1, 15)], 1, [15]),
    ([(0, 10), (1, 16)], 1, []),
    ([(0, 10), (1, 16), (0, 20), (1, 22)], 1, [22]),
    ([(0, 10), (1, 12), (0, 20), (1, 22)], 2, []),
    ([(0, 10), (1, 12), (0, 20), (1, 22), (1, 24)], 2, [24]),
])
def test_window_restart(fires, count, expected):
    traffic = Traffic()
    for axi_id, at in fires:
        traffic.read(0, axi_id, at)
    steps = step_settings((source(0, 0), 1, 0), (source(0, 1), count, 5))
    results = run(traffic, 40, id_conditions(0) + steps)
    assert breakpoint_cycles(results) == expected


# Step 0 window is ignored (Sequencer and stop, Steps)
def test_step_zero_window_ignored():
    traffic = Traffic()
    traffic.read(0, 0, 50)
    results = run(traffic, 60, id_conditions(0) + step_settings((source(0, 0), 1, 1)))
    assert breakpoint_cycles(results) == [50]


# Condition c of port p is source bit 8p+c (Sequencer and stop, Per-cycle inputs)
def test_port_condition_source_bit():
    traffic = Traffic()
    traffic.read(3, 6, 18)
    traffic.read(3, 7, 20)
    results = run(traffic, 30, id_conditions(3) + step_settings((1 << 31, 1, 0)))
    assert breakpoint_cycles(results) == [20]
    assert (results['breakpoints'][0]['port'], results['breakpoints'][0]['condition']) == (3, 7)


# Trigger inputs are bits 32 to 34 (Sequencer and stop, Per-cycle inputs)
def test_trigger_input_source_bits():
    traffic = Traffic()
    results = run(traffic, 60, step_settings((1 << 33, 1, 0)), triggers=[(0, 30), (1, 40)])
    assert breakpoint_cycles(results) == [40]


# Breakpoint on a trigger alone carries the trigger bits as its reason (Scenarios and the
# reference model, Rules the model applies)
def test_trigger_breakpoint_log_entry():
    traffic = Traffic()
    results = run(traffic, 60, step_settings((1 << 33, 1, 0)), triggers=[(1, 40)])
    entries = log_of(results, 'break')
    assert [item['entry'] for item in entries] == [f'{1 | 40 << 18 | 0b0010 << 114:032x}']


# Prototype trigger of any port is bit 35 (Sequencer and stop, Per-cycle inputs)
def test_prototype_trigger_source_bit():
    traffic = Traffic()
    traffic.add(2, 45, {'trigger': 1})
    results = run(traffic, 60, step_settings((1 << 35, 1, 0)))
    assert breakpoint_cycles(results) == [45]


# A trigger then a port hit (Sequencer and stop, Steps)
def test_trigger_then_hit():
    traffic = Traffic()
    traffic.read(0, 0, 15)
    traffic.read(0, 0, 25)
    results = run(traffic, 40, id_conditions(0)
                  + step_settings((1 << 34, 1, 0), (source(0, 0), 1, 0)),
                  triggers=[(2, 20)])
    assert breakpoint_cycles(results) == [25]


# Log entry layout (Interface, Breakpoint log)
def test_log_entry_pack():
    entry = LogEntry(type=1, port=2, condition=5, read=1, id=0x5A, cycle=0x12_3456_789A,
                     addr=0xFE_DCBA_9876, latency=70000, reason=0)
    expected = (1 | 2 << 4 | 5 << 6 | 1 << 9 | 0x5A << 10 | 0x12_3456_789A << 18
                | 0xFE_DCBA_9876 << 58 | 0xFFFF << 98)
    assert entry.pack() == expected
    loss = LogEntry(type=2, port=3, cycle=TOP, reason=8)
    assert loss.pack() == 2 | 3 << 4 | TOP << 18 | 8 << 114
    assert LogEntry.unpack(loss.pack()) == loss


# Breakpoint entry fields (Sequencer and stop, Steps; Interface, Breakpoint log)
def test_breakpoint_log_entry():
    traffic = Traffic()
    traffic.add(2, 0x1D, ar(5, 0x12_3456_7890))
    traffic.add(2, 0x20, r(5))
    results = run(traffic, 0x30, id_conditions(2) + step_settings((1 << 21, 1, 0)))
    entries = log_of(results, 'break')
    assert len(entries) == 1
    expected = (1 | 2 << 4 | 5 << 6 | 1 << 9 | 5 << 10 | 0x20 << 18 | 0x12_3456_7890 << 58
                | 3 << 98)
    assert entries[0]['entry'] == f'{expected:032x}'
    assert results['globals']['LOG_COUNT'] == len(results['log'])


# Lowest-numbered selected source names the port and condition (Sequencer and stop, Steps)
@pytest.mark.parametrize('fired, expected', [
    ([(1, 2), (2, 0)], (1, 2)),
    ([(1, 2), (2, 0), (0, 6)], (0, 6)),
])
def test_breakpoint_lowest_source(fired, expected):
    traffic = Traffic()
    for port, condition in fired:
        traffic.read(port, condition, 30)
    traffic.write(0, 5, 30)
    settings = id_conditions(0) + id_conditions(1) + id_conditions(2)
    sources = source(1, 2) | source(0, 6) | source(2, 0)
    results = run(traffic, 40, settings + step_settings((sources, 1, 0)))
    assert breakpoint_cycles(results) == [30]
    entry = log_of(results, 'break')[0]
    assert (entry['port'], entry['condition']) == expected


# First event of the port in the cycle names the transaction (Sequencer and stop, Steps)
def test_breakpoint_first_event_transaction():
    traffic = Traffic()
    traffic.add(0, 28, aw(0, 0xAAA0), w())
    traffic.add(0, 29, ar(0, 0xBBB0))
    traffic.add(0, 30, b(0), r(0))
    results = run(traffic, 40, id_conditions(0) + step_settings((source(0, 0), 1, 0)))
    entry = log_of(results, 'break')[0]
    assert (entry['cycle'], entry['read'], entry['id'], entry['addr'], entry['latency']) == \
        (30, 0, 0, 0xAAA0, 2)


# Capture end at c + P (History, latency and trace, Capture end)
def ar_every_cycle(last):
    traffic = Traffic()
    for cycle in range(last + 1):
        traffic.add(0, cycle, ar(cycle & 0xFF, 0x1000 + 0x40 * cycle, size=3, user=0xBEEF))
    return traffic


def history_fields(entry):
    value = int(entry, 16)
    return value & 7, value >> 3 & 1, value >> 4 & TOP, value >> 44 & 0xFF


@pytest.mark.parametrize('given, end', [(None, 25), (22, 22), (25, 25)])
def test_capture_end(given, end):
    traffic = ar_every_cycle(59)
    settings = step_settings((1 << 32, 1, 0)) + [(0, POST_COUNT, 5)]
    extra = {'triggers': [(0, 20)]}
    if given is not None:
        extra['capture_end'] = given
    results = run(traffic, 59, settings, **extra)
    assert breakpoint_cycles(results) == [20]
    assert results['capture_end'] == end
    history = results['history'][0]
    assert [history_fields(entry)[2] for entry in history] == list(range(end + 1))
    kind, end_of_cycle, cycle, axi_id = history_fields(history[-1])
    assert (kind, end_of_cycle, cycle, axi_id) == (AR, 1, end, end)
    assert results['history'][1] == []


# A link loss belongs to the capture when its first lost cycle is at or before the capture
# end, in history and trace alike (History, latency and trace, Capture end)
@pytest.mark.parametrize('first_lost, kept', [(24, True), (25, True), (26, False)])
def test_loss_at_capture_end(first_lost, kept):
    traffic = ar_every_cycle(59)
    for cycle in range(first_lost):
        traffic.add(1, cycle, ar(1, 0x2000 + 0x40 * cycle))
    settings = step_settings((1 << 32, 1, 0)) + [(0, POST_COUNT, 5)]
    results = run(traffic, 59, settings, triggers=[(0, 20)], pulls=[(1, first_lost, 40)])
    assert results['capture_end'] == 25
    history = [history_fields(entry) for entry in results['history'][1]]
    losses = [item for item in history if item[0] == 7]
    trace = [int(record, 16) for record in results['trace'] if int(record, 16) & 7 == 7]
    assert history[-1][2] == min(first_lost - 1, 25)
    if kept:
        assert losses == [(7, 0, first_lost - 1, 0)]
        assert len(trace) == 1 and trace[0] >> 3 & 3 == 1 and trace[0] >> 5 & TOP == first_lost - 1
    else:
        assert losses == [] and trace == []


# A capture end past c + P cannot occur, so the model refuses it or holds to c + P (History,
# latency and trace, Capture end)
def test_capture_end_past_post_count():
    traffic = ar_every_cycle(59)
    settings = step_settings((1 << 32, 1, 0)) + [(0, POST_COUNT, 5)]
    try:
        results = run(traffic, 59, settings, triggers=[(0, 20)], capture_end=40)
    except ValueError:
        return
    assert results['capture_end'] == 25


# History entry of an AR (History, latency and trace, History)
def test_history_entry_layout():
    traffic = ar_every_cycle(30)
    results = run(traffic, 30, step_settings((1 << 32, 1, 0)), triggers=[(0, 25)])
    addr = 0x1000 + 0x40 * 25
    request = addr | 0 << 40 | 3 << 48 | 1 << 51 | 0xBEEF << 53
    expected = AR | 1 << 3 | 25 << 4 | 25 << 44 | 0 << 52 | request << 53
    assert results['history'][0][-1] == f'{expected:036x}'


# Frozen history holds exactly the last 2,048 events (History, latency and trace, History)
def test_history_depth():
    traffic = Traffic()
    for cycle in range(1101):
        traffic.add(0, cycle, aw(1, 0x2000 + cycle), w())
        if cycle:
            traffic.add(0, cycle, b(1))
    results = run(traffic, 1100, step_settings((1 << 32, 1, 0)), triggers=[(0, 1000)])
    assert results['capture_end'] == 1000
    history = [history_fields(entry) for entry in results['history'][0]]
    assert len(history) == 2048
    assert history[0][0] == AW and history[0][2] == 318
    assert history[1][0] == W and history[1][2] == 318
    assert history[2][0] == B and history[2][2] == 319
    assert history[-1] == (W, 1, 1000, 1)


# Start after reset, hit-enable cycle at the first record plus SETTLE, hits only on reads
# requested from then on (Scenarios and the reference model, Rules the model applies; Port data
# path, Resynchronization after a flush)
def test_start_after_reset():
    traffic = Traffic()
    for at in (13, 14, 15):
        traffic.read(0, at & 0xF, at, addr=0x100 * at)
    scenario = traffic.scenario(30, [(10, SETTLE, 4)] + port_settings(0, cond_regs(0)), first=10)
    results, _ = predict(scenario)
    assert [(hit['cycle'], hit['addr']) for hit in results['hits']] == [(15, 0xF00)]
    port0 = [(item['type'], item['cycle']) for item in results['log'] if item['port'] == 0]
    assert port0 == [('resume', 10), ('admitted', 10), ('hitson', 14)]


# After power-on, a write requested one cycle before the hit-enable cycle neither fires nor
# counts in latency, and one requested at it does (Port data path, Resynchronization after a
# flush; History, latency and trace, Latency)
def test_power_on_eligibility_boundary():
    traffic = Traffic()
    traffic.add(0, 13, aw(1, 0x100), w())
    traffic.add(0, 14, aw(2, 0x200), w())
    traffic.add(0, 16, b(2))
    traffic.add(0, 18, b(1))
    scenario = traffic.scenario(30, [(10, SETTLE, 4)] + port_settings(0, cond_regs(0)), first=10)
    results, _ = predict(scenario)
    assert [item['cycle'] for item in log_of(results, 'hitson') if item['port'] == 0] == [14]
    hits = [(hit['cycle'], hit['port'], hit['condition'], hit['read'], hit['id'], hit['addr'],
             hit['latency']) for hit in results['hits']]
    assert hits == [(16, 0, 0, 0, 2, 0x200, 2)]
    assert results['counters'][0]['HITS'] == 1
    writes = [item for item in results['latency'] if item['port'] == 0 and item['read'] == 0]
    assert [(item['count'], item['minimum'], item['maximum'], item['total'], item['bins'])
            for item in writes] == [(1, 2, 2, 2, {'2': 1})]


# Latency statistics (History, latency and trace, Latency)
def test_latency_statistics():
    traffic = Traffic()
    traffic.read(1, 1, 10, latency=1)
    traffic.read(1, 2, 20, latency=4)
    traffic.read(1, 3, 30, latency=2)
    results = run(traffic, 40, [])
    stats = [item for item in results['latency'] if item['port'] == 1 and item['read'] == 1]
    assert len(stats) == 1
    stats = stats[0]
    assert (stats['count'], stats['minimum'], stats['maximum'], stats['total']) == (3, 1, 4, 7)
    assert stats['bins'] == {'1': 1, '2': 1, '4': 1}


# Token budget, gap records charged and resume level (History, latency and trace, Trace)
def trace_fields(record):
    value = int(record, 16)
    return {'kind': value & 7, 'port': value >> 3 & 3, 'cycle': value >> 5 & TOP,
            'id': value >> 45 & 0xFF, 'dropped': value >> 53 & MASK32,
            'first': value >> 85 & TOP}


def test_trace_budget_gaps():
    cycles, rate, resume = 4000, 8, 4
    traffic = Traffic()
    for cycle in range(cycles):
        traffic.add(0, cycle, aw(1, 0x100), w(), ar(2, 0x200))
        if cycle:
            traffic.add(0, cycle, b(1), r(2))
    settings = port_settings(0, [
        (registers.TRACE_FILTER, 1 << AW | 1 << AR),
        (registers.TRACE_BUDGET, rate | resume << 8),
    ])
    results = run(traffic, cycles - 1, settings)
    records = [trace_fields(item) for item in results['trace']]
    assert records and all(item['port'] == 0 for item in records)

    candidates = [(cycle, kind) for cycle in range(cycles) for kind in (AW, AR)]
    index = {key: position for position, key in enumerate(candidates)}
    following = 0
    pending_gap = None
    gaps = events = 0
    for item in records:
        if item['kind'] == 5:
            assert pending_gap is None
            pending_gap = item
            gaps += 1
            continue
        assert item['kind'] in (AW, AR)
        events += 1
        position = index[(item['cycle'], item['kind'])]
        assert position >= following
        missed = position - following
        if missed:
            assert pending_gap is not None, item
            assert pending_gap['dropped'] == missed
            first_cycle = candidates[following][0]
            assert pending_gap['first'] == first_cycle
            assert pending_gap['cycle'] - first_cycle >= 5
            pending_gap = None
        else:
            assert pending_gap is None, item
        following = position + 1

    stored = gaps + events
    assert stored <= 64 + cycles * rate // 16
    assert stored >= cycles * rate // 16 - resume - 1
    assert gaps > 0
    assert gaps * resume <= stored + resume


# Empty bucket at reset, gap stored ahead of the events of the cycle that reaches the resume
# level (History, latency and trace, Trace; Scenarios and the reference model, Rules the
# model applies)
def test_trace_budget_first_gaps():
    traffic = Traffic()
    for cycle in range(40):
        traffic.add(0, cycle, aw(1, 0x100), w(), ar(2, 0x200))
        if cycle:
            traffic.add(0, cycle, b(1), r(2))
    settings = port_settings(0, [
        (registers.TRACE_FILTER, 1 << AW | 1 << AR),
        (registers.TRACE_BUDGET, 8 | 4 << 8),
    ])
    records = [trace_fields(item) for item in run(traffic, 39, settings)['trace']]
    summary = [(item['cycle'], item['kind'], item['dropped'] if item['kind'] == 5 else None,
                item['first'] if item['kind'] == 5 else None) for item in records[:8]]
    assert summary == [(7, 5, 14, 0), (7, AW, None, None), (7, AR, None, None),
                       (8, AW, None, None),
                       (15, 5, 13, 8), (15, AW, None, None), (15, AR, None, None),
                       (16, AW, None, None)]
