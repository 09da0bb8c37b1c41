"""The reference model's expected files, decoded into the pod command's records.

Field positions are those of the Host software reference, section Decoded output, typed
apart from reunion_pod's decoders so that the two are compared, not shared.
"""

import os

LOG_TYPES = {1: "breakpoint", 2: "link_loss", 3: "resume", 4: "hits_resumed", 5: "held_out",
             6: "admitted", 7: "tracking_overflow", 8: "host_flush"}
KINDS = {0: "b", 1: "r", 2: "aw", 3: "w", 4: "ar", 5: "gap", 6: "overflow_gap", 7: "loss"}
BURSTS = ["fixed", "incr", "wrap", "reserved"]
RESPONSES = ["okay", "exokay", "slverr", "decerr"]
LOSS_REASONS = ["crc", "cycle_number", "framing", "clock_stopped"]
SOURCES = ["trig0", "trig1", "trig2", "proto"]
CYCLES = 1 << 40


def field(value, high, low):
    return value >> low & (1 << (high - low + 1)) - 1


def names(value, table):
    return [name for bit, name in enumerate(table) if value >> bit & 1]


class Expected:
    def __init__(self, folder):
        self.folder = folder
        self.log, self.trace, self.hits, self.breaks = [], [], [], []
        self.globals, self.counts, self.latency, self.bins = {}, {}, [], {}
        self.inexact = set()
        self.capture_end = None
        with open(os.path.join(folder, "expected.txt")) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                kind = words[0]
                if kind == "log":
                    self.log.append(int(words[2], 16))
                elif kind == "trace":
                    self.trace.append(int(words[2], 16))
                elif kind == "break":
                    self.breaks.append(int(words[1], 16))
                elif kind == "hit":
                    self.hits.append(words[1:])
                elif kind == "global":
                    self.globals[words[1]] = int(words[2], 16)
                elif kind == "count":
                    self.counts[(int(words[1]), words[2])] = int(words[3], 16)
                    if words[4] == "0":
                        self.inexact.add((int(words[1]), words[2]))
                elif kind == "latency":
                    self.latency.append(tuple(int(word, 16) for word in words[1:]))
                elif kind == "bin":
                    port, read, number, count = (int(word, 16) for word in words[1:])
                    self.bins.setdefault((port, read), []).append((number, count))
                elif kind == "capture":
                    self.capture_end = int(words[1], 16)
        self.history = {port: [] for port in range(4)}
        with open(os.path.join(folder, "history.txt")) as file:
            for line in file:
                words = line.split()
                if len(words) == 3 and not words[0].startswith("//"):
                    self.history[int(words[0], 16)].append(int(words[2], 16))

    # breakpoint log
    def resume_cycles(self):
        """(port, last good cycle) of every link loss, to the first resume entry of its port after it."""
        spans, open_losses = {}, {}
        for entry in self.log:
            kind, port, cycle = field(entry, 3, 0), field(entry, 5, 4), field(entry, 57, 18)
            if kind == 2:
                open_losses.setdefault(port, []).append(cycle)
            elif kind == 3:
                for last_good in open_losses.pop(port, []):
                    spans.setdefault((port, last_good), cycle)
        return spans

    def span_last(self, port, last_good):
        resume = self.resume_cycles().get((port, last_good))
        return None if resume is None else (resume - 1) % CYCLES

    def log_records(self, count=None):
        count = len(self.log) if count is None else count
        records = []
        for index in range(max(0, count - 256), count):
            entry = self.log[index]
            kind, port, cycle = field(entry, 3, 0), field(entry, 5, 4), field(entry, 57, 18)
            record = {"record": "log", "index": index, "position": index % 256, "type": LOG_TYPES[kind],
                      "port": f"p{port}", "cycle": cycle}
            if kind == 1:
                record.update(condition=field(entry, 8, 6), direction=["write", "read"][field(entry, 9, 9)],
                              id=field(entry, 17, 10), addr=f"0x{field(entry, 97, 58):010x}",
                              latency=field(entry, 113, 98), sources=names(field(entry, 117, 114), SOURCES))
            elif kind == 2:
                record.update(reason=names(field(entry, 117, 114), LOSS_REASONS),
                              span_first=(cycle + 1) % CYCLES, span_last=self.span_last(port, cycle))
            records.append(record)
        return records

    # payload of history entries and trace records, from bit 53
    def _payload(self, record, value, with_user):
        kind = record["record"]
        if kind in ("aw", "ar"):
            record.update(addr=f"0x{field(value, 92, 53):010x}", len=field(value, 100, 93),
                          size=field(value, 103, 101), burst=BURSTS[field(value, 105, 104)])
            if with_user:
                record["user"] = f"0x{field(value, 121, 106):04x}"
        elif kind == "w":
            record.update(data=f"0x{field(value, 116, 53):016x}", strb=f"0x{field(value, 124, 117):02x}",
                          last=bool(field(value, 125, 125)))
        elif kind == "r":
            record.update(data=f"0x{field(value, 116, 53):016x}", resp=RESPONSES[field(value, 118, 117)],
                          last=bool(field(value, 119, 119)))
        elif kind == "loss":
            last_good = field(value, 92, 53)
            port = int(record["port"][1])
            record.update(last_good=last_good, reason=names(field(value, 96, 93), LOSS_REASONS),
                          span_first=(last_good + 1) % CYCLES, span_last=self.span_last(port, last_good))

    def history_records(self, port):
        records = []
        entries = self.history[port]
        # the ring position of the oldest entry: 0 until the ring wraps
        first = 0 if len(entries) < 2048 else None
        for index, value in enumerate(entries):
            kind = KINDS[field(value, 2, 0)]
            record = {"record": kind, "port": f"p{port}", "index": index,
                      "position": None if first is None else index, "cycle": field(value, 43, 4),
                      "end_of_cycle": bool(field(value, 3, 3)), "id": field(value, 51, 44),
                      "without_hits": bool(field(value, 52, 52))}
            if kind == "b":
                record["resp"] = RESPONSES[field(value, 54, 53)]
            else:
                self._payload(record, value, True)
            records.append(record)
        return records

    def trace_records(self):
        records = []
        for index, value in enumerate(self.trace):
            kind = KINDS[field(value, 2, 0)]
            record = {"record": kind, "index": index, "port": f"p{field(value, 4, 3)}",
                      "cycle": field(value, 44, 5), "id": field(value, 52, 45)}
            if kind == "b":
                record.update(resp=RESPONSES[field(value, 54, 53)], latency=field(value, 70, 55))
            elif kind in ("gap", "overflow_gap"):
                end = record["cycle"] if kind == "overflow_gap" else (record["cycle"] - 1) % CYCLES
                record.update(dropped=field(value, 84, 53), span_first=field(value, 124, 85), span_last=end)
            else:
                self._payload(record, value, False)
            records.append(record)
        return records

    def latency_records(self, shifts):
        records = []
        for port in range(4):
            rows = {read: row for row in self.latency if row[0] == port for read in [row[1]]}
            for read, direction in ((0, "write"), (1, "read")):
                _, _, count, minimum, maximum, total = rows.get(read, (port, read, 0, 0, 0, 0))
                records.append({"record": "latency", "port": f"p{port}", "direction": direction, "count": count,
                                "minimum": minimum, "maximum": maximum, "sum": total})
            for read, direction in ((0, "write"), (1, "read")):
                for number, count in sorted(self.bins.get((port, read), [])):
                    records.append({"record": "bin", "port": f"p{port}", "direction": direction, "count": count,
                                    "bin": number, "low": number << shifts[port],
                                    "high": None if number == 511 else ((number + 1) << shifts[port]) - 1})
        return records
