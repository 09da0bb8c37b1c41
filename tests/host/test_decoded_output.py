# Decoded records of pod read, status and wait, from words built by hand
import csv
import io
import json

from fake_pod import FakePod, SimServer
from support import CASES, must_fail, run_pod

DECODE = CASES / 'decode'
MASK_40 = (1 << 40) - 1

# CSV columns of the Host software reference, section Decoded output
TRACE_COLUMNS = ('record,index,port,cycle,id,addr,len,size,burst,data,strb,last,resp,'
                 'latency,dropped,last_good,reason,span_first,span_last,stored,wrapped,'
                 'at_capture_end,capture_end').split(',')
LOG_COLUMNS = ('record,index,position,type,port,cycle,condition,direction,id,addr,latency,'
               'sources,reason,span_first,span_last,raw').split(',')
HISTORY_COLUMNS = ('record,port,index,position,cycle,end_of_cycle,id,without_hits,addr,len,'
                   'size,burst,user,data,strb,last,resp,last_good,reason,span_first,'
                   'span_last,raw').split(',')
LATENCY_COLUMNS = 'record,port,direction,count,minimum,maximum,sum,bin,low,high'.split(',')


def pack(*fields):
    """A record from (lowest bit, width, value) fields."""
    word = 0
    for low, width, value in fields:
        assert 0 <= value < 1 << width, (low, width, value)
        word |= value << low
    return word


def words(entry, count):
    return [(entry >> (32 * number)) & 0xFFFFFFFF for number in range(count)]


# Trace record table (History, latency and trace, section Trace)

def trace_record(kind, port, cycle, ident=0, *payload):
    return pack((0, 3, kind), (3, 2, port), (5, 40, cycle), (45, 8, ident), *payload)


def trace_request(kind, port, cycle, ident, addr, length, size, burst):
    return trace_record(kind, port, cycle, ident, (53, 40, addr), (93, 8, length),
                        (101, 3, size), (104, 2, burst))


def trace_w(port, cycle, ident, data, strobes, last):
    return trace_record(3, port, cycle, ident, (53, 64, data), (117, 8, strobes),
                        (125, 1, last))


def trace_r(port, cycle, ident, data, response, last):
    return trace_record(1, port, cycle, ident, (53, 64, data), (117, 2, response),
                        (119, 1, last))


def trace_b(port, cycle, ident, response, latency):
    return trace_record(0, port, cycle, ident, (53, 2, response), (55, 16, latency))


def trace_gap(kind, port, cycle, dropped, first):
    return trace_record(kind, port, cycle, 0, (53, 32, dropped), (85, 40, first))


def trace_loss(port, cycle, last_good, reason):
    return trace_record(7, port, cycle, 0, (53, 40, last_good), (93, 4, reason))


TRACE = [
    trace_request(2, 1, 100, 42, 0x0080001F00, 3, 3, 1),
    trace_w(1, 100, 42, 0x0123456789ABCDEF, 0xFF, 0),
    trace_w(1, 101, 42, 0xFEDCBA9876543210, 0x0F, 1),
    trace_b(1, 110, 42, 2, 17),
    trace_request(4, 2, 110, 7, 0xFFFFFFFFF0, 0, 2, 2),
    trace_r(2, 112, 7, 0xDEADBEEF00000000, 1, 1),
    trace_r(3, 113, 200, 0, 3, 0),
    trace_gap(5, 3, 4096, 1234, 3968),
    trace_gap(6, 0, 8192, 5, 8190),
    trace_loss(2, 12288, 12288, 0b1001),
    trace_loss(3, 16384, 16384, 0b0100),
    trace_request(4, 0, MASK_40 - 15, 255, 0, 255, 7, 3),
    trace_gap(5, 0, 0, 0xFFFFFFFF, MASK_40 - 15),
    trace_request(2, 0, 20000, 0, 4, 1, 0, 0),
]


# Log entry table (Interface, section Breakpoint log)

def log_entry(kind, port, cycle, top=0):
    return pack((0, 4, kind), (4, 2, port), (18, 40, cycle), (114, 4, top))


def log_breakpoint(port, cycle, condition, direction, ident, addr, latency, sources):
    return pack((0, 4, 1), (4, 2, port), (6, 3, condition), (9, 1, direction),
                (10, 8, ident), (18, 40, cycle), (58, 40, addr), (98, 16, latency),
                (114, 4, sources))


LOG = [
    log_breakpoint(1, 1000, 3, 1, 0x55, 0x00DEADBE00, 42, 0b1010),
    log_entry(2, 2, 2000, 0b0110),
    log_entry(3, 1, 2050),
    log_entry(3, 2, 2100),
    log_entry(4, 2, 6196),
    log_entry(5, 3, 3000),
    log_entry(6, 3, 3010),
    log_entry(7, 0, 4000),
    log_entry(8, 0, 4500),
    log_entry(2, 0, 5000),
    log_breakpoint(0, MASK_40, 7, 0, 255, MASK_40, 65535, 0),
]

# spans of the trace's losses: a resume of port 2 before its loss, which must not
# count, the loss, another port's resume, then port 2's resume
TRACE_LOG = [
    log_entry(3, 2, 8192),
    log_entry(2, 2, 12288, 0b1001),
    log_entry(3, 1, 12368),
    log_entry(3, 2, 12544),
]


# History entry table (History, latency and trace, section History)

def history_entry(kind, end, cycle, ident, without_hits, *payload):
    return pack((0, 3, kind), (3, 1, end), (4, 40, cycle), (44, 8, ident),
                (52, 1, without_hits), *payload)


def history_request(kind, end, cycle, ident, addr, length, size, burst, user):
    return history_entry(kind, end, cycle, ident, 0, (53, 40, addr), (93, 8, length),
                         (101, 3, size), (104, 2, burst), (106, 16, user))


HISTORY = [
    history_request(2, 0, 500, 0x11, 0x0000400000, 7, 3, 1, 0xBEEF),
    history_entry(3, 0, 500, 0x11, 0, (53, 64, 0x1111222233334444), (117, 8, 0xF0),
                  (125, 1, 0)),
    history_entry(3, 1, 501, 0x11, 1, (53, 64, 0x5555666677778888), (117, 8, 0xFF),
                  (125, 1, 1)),
    history_entry(0, 1, 520, 0x11, 0, (53, 2, 0)),
    history_entry(7, 1, 600, 0, 0, (53, 40, 600), (93, 4, 0b1000)),
    history_request(4, 0, 800, 3, 0x100, 15, 2, 2, 0),
    history_entry(1, 1, 801, 3, 0, (53, 64, 0xA5A5A5A5A5A5A5A5), (117, 2, 1), (119, 1, 0)),
]
HISTORY_LOG = [log_entry(2, 2, 600, 0b1000), log_entry(3, 2, 700)]


# checks

def expected_lines(name):
    return (DECODE / name).read_text().splitlines()


def check_jsonl(result, expected, code=0):
    assert result.returncode == code, \
        f'exit {result.returncode}, not {code}\n{result.stderr}'
    found = result.stdout.splitlines()
    for number, (line, wanted) in enumerate(zip(found, expected)):
        assert line == wanted, f'line {number}:\n  found    {line}\n  expected {wanted}'
    assert len(found) == len(expected), f'{len(found)} lines, expected {len(expected)}'


def csv_cell(value):
    if value is None:
        return ''
    if isinstance(value, bool):
        return 'true' if value else 'false'
    if isinstance(value, list):
        return '+'.join(value)
    return str(value)


def check_csv(result, columns, expected, code=0):
    assert result.returncode == code, \
        f'exit {result.returncode}, not {code}\n{result.stderr}'
    rows = list(csv.reader(io.StringIO(result.stdout)))
    assert rows and rows[0] == columns, f'header {rows[:1]}'
    records = [json.loads(line) for line in expected]
    wanted = [[csv_cell(record.get(column)) for column in columns] for record in records]
    for number, (row, one) in enumerate(zip(rows[1:], wanted)):
        assert row == one, f'row {number}:\n  found    {row}\n  expected {one}'
    assert len(rows) - 1 == len(wanted), f'{len(rows) - 1} rows, expected {len(wanted)}'


def changed(expected, number, old, new):
    lines = list(expected)
    assert old in lines[number]
    lines[number] = lines[number].replace(old, new)
    return lines


def run(device, *arguments):
    server = SimServer(device)
    try:
        return run_pod(*arguments, sim=server.address)
    finally:
        server.close()


# trace

def trace_pod():
    device = FakePod()
    for entry in TRACE_LOG:
        device.add_log(entry)
    device.trace_status = 0x1 | 0x4 | 0x10
    device.trace_stored = len(TRACE)
    device.spaces[9] = [word for record in TRACE for word in words(record, 4)]
    device.capture_frozen = True
    device.capture_end = 20010
    return device


def test_trace_jsonl():
    expected = expected_lines('trace.jsonl')
    result = run(trace_pod(), 'read', 'trace', '--format', 'jsonl')
    check_jsonl(result, expected)
    must_fail(check_jsonl, result, changed(expected, 8, '"span_last": 4095',
                                           '"span_last": 4096'))


def test_trace_csv(tmp_path):
    expected = expected_lines('trace.jsonl')
    result = run(trace_pod(), 'read', 'trace', '--format', 'csv')
    check_csv(result, TRACE_COLUMNS, expected)
    must_fail(check_csv, result, TRACE_COLUMNS,
              changed(expected, 10, '"span_last": 12543', '"span_last": 12544'))


def test_trace_to_file(tmp_path):
    out = tmp_path / 'trace.jsonl'
    out.write_text('old contents\n')
    result = run(trace_pod(), 'read', 'trace', '--out', out)
    assert result.returncode == 0, result.stderr
    assert out.read_text().splitlines() == expected_lines('trace.jsonl')


# breakpoint log

def log_pod(entries=LOG):
    device = FakePod()
    for entry in entries:
        device.add_log(entry)
    return device


def test_log_jsonl():
    expected = expected_lines('log.jsonl')
    result = run(log_pod(), 'read', 'log', '--format', 'jsonl')
    check_jsonl(result, expected)
    must_fail(check_jsonl, result, changed(expected, 0, '"trig1", "proto"', '"proto", "trig1"'))


def test_log_csv():
    expected = expected_lines('log.jsonl')
    result = run(log_pod(), 'read', 'log', '--format', 'csv')
    check_csv(result, LOG_COLUMNS, expected)
    must_fail(check_csv, result, LOG_COLUMNS, changed(expected, 1, '"span_last": 2099',
                                                      '"span_last": null'))


def test_log_unknown_type():
    expected = expected_lines('log_unknown.jsonl')
    device = log_pod([LOG[0], pack((0, 4, 9), (4, 2, 1), (18, 40, 5)), LOG[2]])
    result = run(device, 'read', 'log', '--format', 'jsonl')
    check_jsonl(result, expected, code=4)
    must_fail(check_jsonl, result, expected, code=0)


def test_log_after_wrap():
    device = log_pod([log_entry(5, index % 4, index) for index in range(300)])
    result = run(device, 'read', 'log', '--format', 'jsonl')
    assert result.returncode == 0, result.stderr
    records = [json.loads(line) for line in result.stdout.splitlines()]
    assert [record['index'] for record in records] == list(range(44, 300))
    assert all(record['position'] == record['index'] % 256 and
               record['cycle'] == record['index'] and
               record['port'] == f'p{record["index"] % 4}' and
               record['type'] == 'held_out' for record in records)


# history

def history_pod():
    device = FakePod()
    for entry in HISTORY_LOG:
        device.add_log(entry)
    device.capture_frozen = True
    device.ports[2].history_position = len(HISTORY)
    device.spaces[3] = [word for entry in HISTORY for word in words(entry, 5)]
    return device


def test_history_jsonl():
    expected = expected_lines('history.jsonl')
    result = run(history_pod(), 'read', 'history', '--port', 'p2', '--format', 'jsonl')
    check_jsonl(result, expected)
    must_fail(check_jsonl, result, changed(expected, 0, '"user": "0xbeef"',
                                           '"user": "0xefbe"'))


def test_history_csv():
    expected = expected_lines('history.jsonl')
    result = run(history_pod(), 'read', 'history', '--port', 'p2', '--format', 'csv')
    check_csv(result, HISTORY_COLUMNS, expected)
    must_fail(check_csv, result, HISTORY_COLUMNS,
              changed(expected, 2, '"without_hits": true', '"without_hits": false'))


def test_history_unknown_kind():
    expected = expected_lines('history_unknown.jsonl')
    device = FakePod()
    device.capture_frozen = True
    device.ports[1].history_position = 2
    entries = [history_entry(0, 1, 7, 1, 0, (53, 2, 3)), history_entry(5, 0, 8, 0, 0)]
    device.spaces[2] = [word for entry in entries for word in words(entry, 5)]
    result = run(device, 'read', 'history', '--port', 'p1', '--format', 'jsonl')
    check_jsonl(result, expected, code=4)
    must_fail(check_jsonl, result, expected, code=0)


def test_history_after_wrap():
    device = FakePod()
    device.capture_frozen = True
    port = device.ports[0]
    port.history_position, port.history_wrapped = 3, True
    entries = [history_request(2, 1, 10 * position, 0, position, 0, 0, 1, 0)
               for position in range(2048)]
    device.spaces[1] = [word for entry in entries for word in words(entry, 5)]
    result = run(device, 'read', 'history', '--port', 'p0', '--format', 'jsonl')
    assert result.returncode == 0, result.stderr
    records = [json.loads(line) for line in result.stdout.splitlines()]
    positions = list(range(3, 2048)) + [0, 1, 2]
    assert [record['position'] for record in records] == positions
    assert [record['index'] for record in records] == list(range(2048))
    assert [record['cycle'] for record in records] == [10 * place for place in positions]
    assert records[0]['addr'] == '0x0000000003'


# latency

def latency_pod():
    device = FakePod()
    port = device.ports[1]
    port.counters.update(WRITE_LATENCY=3 | 900 << 16, READ_LATENCY=4 | 7 << 16,
                         WRITE_COUNT=12, READ_COUNT=4)
    port.write_sum, port.read_sum = 0x1_0000_0010, 22
    device.mirror[0x0100 + 0x100 + 0x0C] = 2
    histogram = [0] * 1024
    histogram[0], histogram[5], histogram[511], histogram[512 + 1] = 2, 7, 3, 4
    device.spaces[6] = histogram
    return device


def test_latency_jsonl():
    expected = expected_lines('latency.jsonl')
    result = run(latency_pod(), 'read', 'latency', '--port', 'p1', '--format', 'jsonl')
    check_jsonl(result, expected)
    must_fail(check_jsonl, result, changed(expected, 4, '"high": null', '"high": 2047'))


def test_latency_csv():
    expected = expected_lines('latency.jsonl')
    result = run(latency_pod(), 'read', 'latency', '--port', 'p1', '--format', 'csv')
    check_csv(result, LATENCY_COLUMNS, expected)
    must_fail(check_csv, result, LATENCY_COLUMNS,
              changed(expected, 0, '"sum": 4294967312', '"sum": 16'))


# status and wait

def status_pod():
    device = FakePod()
    device.version = 0x00020003
    device.stop_latched, device.active_step, device.stop_ack = True, 2, True
    device.mirror[0x0004], device.mirror[0x0007] = 2, 64
    for entry in LOG:
        device.add_log(entry)
    device.break_count = 2
    device.released_cycle = 0x12_0000_0005
    device.values.update(LATE_COUNT=1, DEADLINE_COUNT=2, SEQUENCER_DROPS=3)
    device.capture_frozen, device.capture_end = True, 0x01_0000_0000
    device.trace_status, device.trace_stored = 0x1D, 4194304
    first, second, third, fourth = device.ports
    first.admitted = True
    first.counters.update(RECORDS=1000, LOSSES=1, OVERFLOWS=2, UNTRACKED=3, ANOMALIES=4,
                          HITS=5, OUTSTANDING=256 | 17 << 16, HISTORY_OVERFLOWS=6,
                          HISTOGRAM_MISSES=7, TRACE_DROPPED=8, TRACE_OVERFLOWS=9)
    first.history_position, first.history_wrapped = 2047, True
    second.locked = second.ids_synchronized = second.history_frozen = False
    third.held_out, third.history_position = True, 5
    third.counters['HITS'] = 0xFFFFFFFF
    fourth.resynchronizing = fourth.settling = fourth.holdoff = True
    fourth.ids_synchronized = fourth.history_frozen = False
    return device


def test_status_jsonl():
    expected = expected_lines('status.jsonl')
    result = run(status_pod(), 'status', '--format', 'jsonl')
    check_jsonl(result, expected)
    must_fail(check_jsonl, result, changed(expected, 0, '"steps": 3', '"steps": 2'))


def test_wait_capture_record():
    expected = expected_lines('capture.jsonl')
    device = log_pod()
    device.mirror[0x0007] = 64
    device.capture_waiting, device.freeze_after_reads = True, 3
    device.capture_end = 1064
    result = run(device, 'wait', '--format', 'jsonl')
    check_jsonl(result, expected)
    stopped = changed(expected, 0, '"capture_end": 1064', '"capture_end": 1010')
    stopped = changed(stopped, 0, '"post_count"}', '"prototype_stop"}')
    must_fail(check_jsonl, result, stopped)
    device = log_pod()
    device.mirror[0x0007] = 64
    device.capture_frozen, device.capture_end = True, 1010
    check_jsonl(run(device, 'wait', '--format', 'jsonl'), stopped)
