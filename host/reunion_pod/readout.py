"""Reading status, the breakpoint log, histories, latency and the trace ring."""

from . import decoders, registers
from .errors import DecodeError, ProtocolError, StateError
from .registers import PORTS, address, register

LOG_READ_ATTEMPTS = 4


def _flag(name, word, field):
    return bool(register(name).get(word, field))


# status
def read_status(pod):
    port_names = ("PORT_STATUS", "RECORDS", "LOSSES", "OVERFLOWS", "UNTRACKED", "ANOMALIES", "HITS",
                  "OUTSTANDING", "HISTORY_STATUS", "HISTORY_OVERFLOWS", "HISTOGRAM_MISSES",
                  "TRACE_DROPPED", "TRACE_OVERFLOWS")
    global_names = ("ID", "VERSION", "STATUS", "STEPS", "POST_COUNT", "SETTLE", "LOG_COUNT",
                    "BREAK_COUNT", "LATE_COUNT", "DEADLINE_COUNT", "SEQUENCER_DROPS",
                    "CAPTURE_STATUS", "TRACE_STATUS", "TRACE_STORED")
    with pod.batch() as batch:
        values = {name: batch.read_register(address(name)) for name in global_names}
        # each pair back to back, low word first, so the high byte is of the same sample
        for name in ("RELEASED_LOW", "RELEASED_HIGH", "CAPTURE_END_LOW", "CAPTURE_END_HIGH"):
            values[name] = batch.read_register(address(name))
        ports = [{name: batch.read_register(address(name, port)) for name in port_names}
                 for port in range(PORTS)]
    word = {name: reply.value for name, reply in values.items()}

    status = word["STATUS"]
    capture = word["CAPTURE_STATUS"]
    trace = word["TRACE_STATUS"]
    frozen = _flag("CAPTURE_STATUS", capture, "frozen")
    record = {
        "record": "status",
        "id": decoders.hex_digits(word["ID"], 8),
        "version": decoders.hex_digits(word["VERSION"], 8),
        "stop_latched": _flag("STATUS", status, "stop_latch"),
        "armed": _flag("STATUS", status, "armed"),
        "active_step": register("STATUS").get(status, "active_step"),
        "stop_ack": _flag("STATUS", status, "stop_acknowledge"),
        "pll0_lock": _flag("STATUS", status, "pll0_lock"),
        "pll1_lock": _flag("STATUS", status, "pll1_lock"),
        "usb_order_fault": _flag("STATUS", status, "usb_order_fault"),
        "steps": register("STEPS").get(word["STEPS"], "last_step") + 1,
        "post_count": word["POST_COUNT"],
        "settle": word["SETTLE"],
        "log_count": word["LOG_COUNT"],
        "break_count": word["BREAK_COUNT"],
        "released_cycle": _cycle(word["RELEASED_LOW"], word["RELEASED_HIGH"], "RELEASED_HIGH"),
        "late_count": word["LATE_COUNT"],
        "deadline_count": word["DEADLINE_COUNT"],
        "sequencer_drops": word["SEQUENCER_DROPS"],
        "capture_waiting": _flag("CAPTURE_STATUS", capture, "waiting"),
        "capture_frozen": frozen,
        "capture_end": _cycle(word["CAPTURE_END_LOW"], word["CAPTURE_END_HIGH"], "CAPTURE_END_HIGH")
        if frozen else None,
        "trace_ready": _flag("TRACE_STATUS", trace, "initialized"),
        "trace_running": _flag("TRACE_STATUS", trace, "running"),
        "trace_stopped": _flag("TRACE_STATUS", trace, "stopped"),
        "trace_wrapped": _flag("TRACE_STATUS", trace, "wrapped"),
        "trace_at_capture_end": _flag("TRACE_STATUS", trace, "at_capture_end"),
        "trace_stored": word["TRACE_STORED"],
    }
    records = [record]

    live = register("STATUS").get(status, "port_live")
    for port, replies in enumerate(ports):
        value = {name: reply.value for name, reply in replies.items()}
        flags = value["PORT_STATUS"]
        history = value["HISTORY_STATUS"]
        outstanding = value["OUTSTANDING"]
        records.append({
            "record": "port_status",
            "port": decoders.port_name(port),
            "locked": _flag("PORT_STATUS", flags, "locked"),
            "admitted": _flag("PORT_STATUS", flags, "admitted"),
            "held_out": _flag("PORT_STATUS", flags, "held_out"),
            "resynchronizing": _flag("PORT_STATUS", flags, "resynchronizing"),
            "settling": _flag("PORT_STATUS", flags, "settling"),
            "ids_synchronized": _flag("PORT_STATUS", flags, "ids_synchronized"),
            "user_holdoff": _flag("PORT_STATUS", flags, "user_holdoff"),
            "live": bool(live >> port & 1),
            "records": value["RECORDS"],
            "losses": value["LOSSES"],
            "overflows": value["OVERFLOWS"],
            "untracked": value["UNTRACKED"],
            "anomalies": value["ANOMALIES"],
            "hits": value["HITS"],
            "outstanding_writes": register("OUTSTANDING").get(outstanding, "writes"),
            "outstanding_reads": register("OUTSTANDING").get(outstanding, "reads"),
            "history_position": register("HISTORY_STATUS").get(history, "position"),
            "history_wrapped": _flag("HISTORY_STATUS", history, "wrapped"),
            "history_frozen": _flag("HISTORY_STATUS", history, "frozen"),
            "history_overflows": value["HISTORY_OVERFLOWS"],
            "histogram_misses": value["HISTOGRAM_MISSES"],
            "trace_dropped": value["TRACE_DROPPED"],
            "trace_overflows": value["TRACE_OVERFLOWS"],
        })
    return records


def _cycle(low, high, high_name):
    return low | register(high_name).get(high, "cycle") << 32


def read_capture_end(pod):
    with pod.batch() as batch:
        low = batch.read_register(address("CAPTURE_END_LOW"))
        high = batch.read_register(address("CAPTURE_END_HIGH"))
    return _cycle(low.value, high.value, "CAPTURE_END_HIGH")


# breakpoint log
def read_log(pod):
    """Log records of entries max(0, n - 256) to n - 1, with the spans of link losses."""
    count_address = address("LOG_COUNT")
    count = pod.read_register(count_address)
    for _ in range(LOG_READ_ATTEMPTS):
        words = pod.block_read(registers.SPACE_LOG, 0, registers.LOG_WORDS)
        again = pod.read_register(count_address)
        if again == count:
            break
        count = again
    else:
        raise ProtocolError(f"LOG_COUNT kept changing over {LOG_READ_ATTEMPTS} reads of the log")

    records = []
    raw = []
    for index in range(max(0, count - registers.LOG_ENTRIES), count):
        position = index % registers.LOG_ENTRIES
        entry = words[4 * position:4 * position + 4]
        records.append(decoders.decode_log(entry, index))
        raw.append(entry)
    decoders.LossSpans(records).fill(records)
    return records, raw


def log_records(pod):
    records, raw = read_log(pod)
    return _checked(records, raw, registers.SPACE_LOG)


def _checked(records, raw, space):
    """Yield every record, then raise DecodeError for the first of undefined kind."""
    unknown = None
    for record, words in zip(records, raw):
        if record["record"] == "unknown" and unknown is None:
            unknown = (record["index"], words)
        yield record
    if unknown is not None:
        raise DecodeError(space, unknown[0], unknown[1])


def newest_breakpoint(log, capture_end):
    cycle = None
    for record in log:
        if record.get("type") == "breakpoint" and record["cycle"] <= capture_end:
            cycle = record["cycle"]
    return cycle


# history
def _require_frozen(pod):
    value = pod.read_register(address("CAPTURE_STATUS"))
    if not _flag("CAPTURE_STATUS", value, "frozen"):
        raise StateError("CAPTURE_STATUS", value, "the capture must be frozen before the history is read")


def history_records(pod, ports):
    _require_frozen(pod)
    log, _ = read_log(pod)
    spans = decoders.LossSpans(log)
    frozen = register("HISTORY_STATUS").field("frozen")
    for port in ports:
        status = pod.poll(address("HISTORY_STATUS", port), frozen.get, pod.timeouts.freeze,
                          f"p{port} history to freeze (HISTORY_STATUS bit {frozen.low})")
        position = register("HISTORY_STATUS").get(status, "position")
        wrapped = _flag("HISTORY_STATUS", status, "wrapped")
        words = pod.block_read(registers.SPACE_HISTORY + port, 0, registers.HISTORY_WORDS)
        if wrapped:
            order = list(range(position, registers.HISTORY_ENTRIES)) + list(range(position))
        else:
            order = list(range(position))
        records = []
        raw = []
        for index, slot in enumerate(order):
            entry = words[5 * slot:5 * slot + 5]
            records.append(decoders.decode_history(entry, port, index, slot, spans))
            raw.append(entry)
        yield from _checked(records, raw, registers.SPACE_HISTORY + port)


# latency
def latency_records(pod, ports):
    names = ("WRITE_LATENCY", "READ_LATENCY", "WRITE_SUM_LOW", "WRITE_SUM_HIGH", "READ_SUM_LOW",
             "READ_SUM_HIGH", "WRITE_COUNT", "READ_COUNT", "HISTOGRAM_SHIFT")
    for port in ports:
        with pod.batch() as batch:
            replies = {name: batch.read_register(address(name, port)) for name in names}
        value = {name: reply.value for name, reply in replies.items()}
        shift = register("HISTOGRAM_SHIFT").get(value["HISTOGRAM_SHIFT"], "shift")
        counts = pod.block_read(registers.SPACE_HISTOGRAM + port, 0, registers.HISTOGRAM_WORDS)
        for direction in decoders.DIRECTIONS:
            prefix = direction.upper()
            latency = value[f"{prefix}_LATENCY"]
            yield decoders.latency_record(
                port, direction, value[f"{prefix}_COUNT"],
                register(f"{prefix}_LATENCY").get(latency, "minimum"),
                register(f"{prefix}_LATENCY").get(latency, "maximum"),
                value[f"{prefix}_SUM_LOW"] | value[f"{prefix}_SUM_HIGH"] << 32)
        for number, direction in enumerate(decoders.DIRECTIONS):
            bins = counts[number * registers.HISTOGRAM_BINS:(number + 1) * registers.HISTOGRAM_BINS]
            yield from decoders.bin_records(port, direction, bins, shift)


# trace
def stop_trace(pod):
    control = register("CONTROL")
    stopped = register("TRACE_STATUS").field("stopped")
    pod.write_register(control.offset, control.pack(trace_stop=1))
    pod.poll(address("TRACE_STATUS"), stopped.get, pod.timeouts.freeze,
             f"the trace to stop (TRACE_STATUS bit {stopped.low})")


def trace_records(pod, stop=False):
    if stop:
        stop_trace(pod)
    with pod.batch() as batch:
        stored = batch.read_register(address("TRACE_STORED"))
        status = batch.read_register(address("TRACE_STATUS"))
        capture = batch.read_register(address("CAPTURE_STATUS"))
    if not _flag("TRACE_STATUS", status.value, "stopped"):
        raise StateError("TRACE_STATUS", status.value,
                         "the trace must be stopped before it is read (pod read trace --stop)")
    capture_end = None
    if _flag("CAPTURE_STATUS", capture.value, "frozen"):
        capture_end = read_capture_end(pod)
    log, _ = read_log(pod)
    spans = decoders.LossSpans(log)

    count = stored.value
    yield decoders.trace_start(count, _flag("TRACE_STATUS", status.value, "wrapped"))
    per_record = registers.TRACE_WORDS_PER_RECORD
    piece = 65536 // per_record
    for first in range(0, count, piece):
        size = min(piece, count - first)
        words = pod.block_read(registers.SPACE_TRACE, per_record * first, per_record * size)
        for offset in range(size):
            yield decoders.decode_trace(words[per_record * offset:per_record * (offset + 1)],
                                        first + offset, spans)
    yield decoders.trace_stop(_flag("TRACE_STATUS", status.value, "at_capture_end"), capture_end)
