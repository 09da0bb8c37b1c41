"""Decoding of log entries, history entries, trace records and statistics, and their writers."""

import csv
import json

CYCLE_MODULUS = 2**40

BURSTS = ("fixed", "incr", "wrap", "reserved")
RESPONSES = ("okay", "exokay", "slverr", "decerr")
DIRECTIONS = ("write", "read")
LOSS_REASONS = ("crc", "cycle_number", "framing", "clock_stopped")
BREAKPOINT_SOURCES = ("trig0", "trig1", "trig2", "proto")

LOG_TYPES = {
    1: "breakpoint", 2: "link_loss", 3: "resume", 4: "hits_resumed",
    5: "held_out", 6: "admitted", 7: "tracking_overflow", 8: "host_flush",
}
HISTORY_KINDS = {0: "b", 1: "r", 2: "aw", 3: "w", 4: "ar", 7: "loss"}
TRACE_KINDS = {0: "b", 1: "r", 2: "aw", 3: "w", 4: "ar", 5: "gap", 6: "overflow_gap", 7: "loss"}

PAYLOAD = 53


def join_words(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * position)
    return value


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def hex_digits(value, digits):
    return f"0x{value:0{digits}x}"


def port_name(port):
    return f"p{port}"


def flag_names(value, names):
    return [name for bit, name in enumerate(names) if value >> bit & 1]


def cycle_add(cycle, amount):
    return (cycle + amount) % CYCLE_MODULUS


# breakpoint log
def log_type_and_port(word):
    return bits(word, 3, 0), bits(word, 5, 4)


def decode_log(words, index):
    """One log entry from its four words; `index` is the entry number since reset."""
    value = join_words(words)
    kind = bits(value, 3, 0)
    if kind not in LOG_TYPES:
        return {"record": "unknown", "index": index, "raw": hex_digits(value, 32)}
    record = {
        "record": "log",
        "index": index,
        "position": index % 256,
        "type": LOG_TYPES[kind],
        "port": port_name(bits(value, 5, 4)),
        "cycle": bits(value, 57, 18),
    }
    if kind == 1:
        record.update(
            condition=bits(value, 8, 6),
            direction=DIRECTIONS[bits(value, 9, 9)],
            id=bits(value, 17, 10),
            addr=hex_digits(bits(value, 97, 58), 10),
            latency=bits(value, 113, 98),
            sources=flag_names(bits(value, 117, 114), BREAKPOINT_SOURCES))
    elif kind == 2:
        record.update(
            reason=flag_names(bits(value, 117, 114), LOSS_REASONS),
            span_first=cycle_add(record["cycle"], 1),
            span_last=None)
    return record


class LossSpans:
    """Resume cycles of link losses, taken from the log: each loss entry's port and last
    good cycle, and the first resume point entry of that port after it."""

    def __init__(self, log_records):
        self.resume = {}
        pending = {}
        for record in log_records:
            if record["record"] != "log":
                continue
            if record["type"] == "link_loss":
                pending.setdefault(record["port"], []).append(record)
            elif record["type"] == "resume":
                for loss in pending.pop(record["port"], []):
                    self.resume.setdefault((loss["port"], loss["cycle"]), record["cycle"])

    def last(self, port, last_good):
        resume = self.resume.get((port, last_good))
        return None if resume is None else cycle_add(resume, -1)

    def fill(self, log_records):
        for record in log_records:
            if record.get("type") == "link_loss":
                record["span_last"] = self.last(record["port"], record["cycle"])
        return log_records


def _request(value, record, with_user):
    record.update(
        addr=hex_digits(bits(value, 92, 53), 10),
        len=bits(value, 100, 93),
        size=bits(value, 103, 101),
        burst=BURSTS[bits(value, 105, 104)])
    if with_user:
        record["user"] = hex_digits(bits(value, 121, 106), 4)


def _write_beat(value, record):
    record.update(
        data=hex_digits(bits(value, 116, 53), 16),
        strb=hex_digits(bits(value, 124, 117), 2),
        last=bool(bits(value, 125, 125)))


def _read_beat(value, record):
    record.update(
        data=hex_digits(bits(value, 116, 53), 16),
        resp=RESPONSES[bits(value, 118, 117)],
        last=bool(bits(value, 119, 119)))


def _loss(value, record, spans):
    last_good = bits(value, 92, 53)
    record.update(
        last_good=last_good,
        reason=flag_names(bits(value, 96, 93), LOSS_REASONS),
        span_first=cycle_add(last_good, 1),
        span_last=spans.last(record["port"], last_good) if spans else None)


# history
def decode_history(words, port, index, position, spans=None):
    """One history entry from its five words (the fifth holds bits 143 to 128)."""
    value = join_words(words[:4]) | (words[4] & 0xFFFF) << 128
    kind = bits(value, 2, 0)
    if kind not in HISTORY_KINDS:
        return {"record": "unknown", "port": port_name(port), "index": index,
                "raw": hex_digits(value, 36)}
    name = HISTORY_KINDS[kind]
    record = {
        "record": name,
        "port": port_name(port),
        "index": index,
        "position": position,
        "cycle": bits(value, 43, 4),
        "end_of_cycle": bool(bits(value, 3, 3)),
        "id": bits(value, 51, 44),
        "without_hits": bool(bits(value, 52, 52)),
    }
    if name in ("aw", "ar"):
        _request(value, record, True)
    elif name == "w":
        _write_beat(value, record)
    elif name == "r":
        _read_beat(value, record)
    elif name == "b":
        record["resp"] = RESPONSES[bits(value, 54, 53)]
    else:
        _loss(value, record, spans)
    return record


# trace
def decode_trace(words, index, spans=None):
    value = join_words(words)
    name = TRACE_KINDS[bits(value, 2, 0)]
    record = {
        "record": name,
        "index": index,
        "port": port_name(bits(value, 4, 3)),
        "cycle": bits(value, 44, 5),
        "id": bits(value, 52, 45),
    }
    if name in ("aw", "ar"):
        _request(value, record, False)
    elif name == "w":
        _write_beat(value, record)
    elif name == "r":
        _read_beat(value, record)
    elif name == "b":
        record.update(resp=RESPONSES[bits(value, 54, 53)], latency=bits(value, 70, 55))
    elif name in ("gap", "overflow_gap"):
        # A gap is stored ahead of the events of its own cycle, so its span ends one
        # cycle earlier. The overflow gap's stamp is taken as the last cycle that can
        # have lost records.
        end = record["cycle"] if name == "overflow_gap" else cycle_add(record["cycle"], -1)
        record.update(dropped=bits(value, 84, 53), span_first=bits(value, 124, 85), span_last=end)
    else:
        _loss(value, record, spans)
    return record


def trace_start(stored, wrapped):
    return {"record": "start", "stored": stored, "wrapped": wrapped}


def trace_stop(at_capture_end, capture_end):
    return {"record": "stop", "at_capture_end": at_capture_end, "capture_end": capture_end}


# latency statistics and histograms
def latency_record(port, direction, count, minimum, maximum, total):
    return {"record": "latency", "port": port_name(port), "direction": direction, "count": count,
            "minimum": minimum, "maximum": maximum, "sum": total}


def bin_records(port, direction, counts, shift):
    last = len(counts) - 1
    for number, count in enumerate(counts):
        if count:
            yield {"record": "bin", "port": port_name(port), "direction": direction, "count": count,
                   "bin": number, "low": number << shift,
                   "high": None if number == last else ((number + 1) << shift) - 1}


# columns of every command
LOG_COLUMNS = ("record", "index", "position", "type", "port", "cycle", "condition", "direction", "id",
               "addr", "latency", "sources", "reason", "span_first", "span_last", "raw")
HISTORY_COLUMNS = ("record", "port", "index", "position", "cycle", "end_of_cycle", "id", "without_hits",
                   "addr", "len", "size", "burst", "user", "data", "strb", "last", "resp", "last_good",
                   "reason", "span_first", "span_last", "raw")
LATENCY_COLUMNS = ("record", "port", "direction", "count", "minimum", "maximum", "sum", "bin", "low",
                   "high")
TRACE_COLUMNS = ("record", "index", "port", "cycle", "id", "addr", "len", "size", "burst", "data", "strb",
                 "last", "resp", "latency", "dropped", "last_good", "reason", "span_first", "span_last",
                 "stored", "wrapped", "at_capture_end", "capture_end")
STATUS_KEYS = ("id", "version", "stop_latched", "armed", "active_step", "stop_ack", "pll0_lock",
               "pll1_lock", "usb_order_fault", "steps", "post_count", "settle", "log_count",
               "break_count", "released_cycle", "late_count", "deadline_count", "sequencer_drops",
               "capture_waiting", "capture_frozen", "capture_end", "trace_ready", "trace_running",
               "trace_stopped", "trace_wrapped", "trace_at_capture_end", "trace_stored")
PORT_STATUS_KEYS = ("port", "locked", "admitted", "held_out", "resynchronizing", "settling",
                    "ids_synchronized", "user_holdoff", "live", "records", "losses", "overflows",
                    "untracked", "anomalies", "hits", "outstanding_writes", "outstanding_reads",
                    "history_position", "history_wrapped", "history_frozen", "history_overflows",
                    "histogram_misses", "trace_dropped", "trace_overflows")
STATUS_COLUMNS = ("record",) + STATUS_KEYS + PORT_STATUS_KEYS
CAPTURE_COLUMNS = ("record", "breakpoint_cycle", "post_count", "capture_end", "ended_by")


# writers
class JsonLinesWriter:
    def __init__(self, stream):
        self.stream = stream

    def write(self, record):
        self.stream.write(json.dumps(record) + "\n")

    def close(self):
        self.stream.flush()


def csv_cell(value):
    if value is None:
        return ""
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, list):
        return "+".join(value)
    return str(value)


class CsvWriter:
    def __init__(self, stream, columns):
        self.columns = columns
        self.writer = csv.writer(stream, lineterminator="\n")
        self.writer.writerow(columns)
        self.stream = stream

    def write(self, record):
        self.writer.writerow([csv_cell(record.get(column)) for column in self.columns])

    def close(self):
        self.stream.flush()
