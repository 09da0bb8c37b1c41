"""Settings file: checks against the specification's limits, register image, load sequence."""

import re
import time
import tomllib
from dataclasses import dataclass, field

from . import decoders, registers
from .errors import ReadbackMismatch, SettingsError, UsageError, WaitTimeout
from .registers import CONDITIONS, MASKS, PORTS, RANGES, STEPS

ADDRESS_LIMIT = 2**40
RATE_TOTAL = 32
RESUME_DEFAULT = 32
SETTLE_DEFAULT = 4096

DIRECTIONS = ("write", "read")
RESPONSES = ("okay", "exokay", "slverr", "decerr")
TRACE_KINDS = ("b", "r", "aw", "w", "ar")
TRIGGER_SOURCES = ("trig0", "trig1", "trig2", "proto")
ANOMALY_KEYS = {"enable", "kind", "directions", "id_value", "id_mask", "user_value", "user_mask"}

_INDEX = re.compile(r"0|[1-9][0-9]*")
_PORT_NAME = re.compile(r"p([0-3])")
_CONDITION_SOURCE = re.compile(r"p([0-3])\.c([0-7])")
_TOML_POSITION = re.compile(r"\s*\((at line (\d+), column (\d+)|at end of document)\)$")


@dataclass
class Condition:
    enable: bool = True
    anomaly: bool = False
    directions: tuple = DIRECTIONS
    mask: int = None
    responses: tuple = RESPONSES
    ranges: tuple = ()
    id_value: int = 0
    id_mask: int = 0
    latency_min: int = 0
    reorder_min: int = 0
    user_value: int = 0
    user_mask: int = 0


@dataclass
class Trace:
    kinds: tuple = ()
    conditions: tuple = ()
    id_value: int = 0
    id_mask: int = 0
    ranges: tuple = ()
    masks: tuple = ()
    rate: int = 0
    resume: int = RESUME_DEFAULT


@dataclass
class Port:
    histogram_shift: int = 0
    ranges: dict = field(default_factory=dict)
    masks: dict = field(default_factory=dict)
    conditions: dict = field(default_factory=dict)
    trace: Trace = field(default_factory=Trace)


@dataclass
class Step:
    sources: tuple
    count: int = 1
    window: int = 0


@dataclass
class Settings:
    post_count: int = 0
    settle: int = SETTLE_DEFAULT
    trigger_outputs: tuple = ()
    trigger_width: int = 1
    steps: list = field(default_factory=list)
    ports: list = field(default_factory=lambda: [Port() for _ in range(PORTS)])


# reading and checking
class _Checker:
    def __init__(self):
        self.violations = []

    def fail(self, path, message):
        self.violations.append((path, message))

    def table(self, value, path, keys):
        if not isinstance(value, dict):
            self.fail(path, "must be a table")
            return {}
        for key in value:
            if key not in keys:
                self.fail(f"{path}.{key}" if path else key, "is not a known key")
        return value

    def integer(self, table, key, path, low, high, default):
        if key not in table:
            return default
        value = table[key]
        where = f"{path}.{key}" if path else key
        if isinstance(value, bool) or not isinstance(value, int):
            self.fail(where, f"must be an integer, not {_type_name(value)}")
            return default
        if not low <= value <= high:
            self.fail(where, f"{value} is outside {low} to {high}")
            return default
        return value

    def required(self, table, key, path, low, high):
        if key not in table:
            self.fail(f"{path}.{key}", "is required")
            return None
        return self.integer(table, key, path, low, high, None)

    def boolean(self, table, key, path, default):
        if key not in table:
            return default
        value = table[key]
        if not isinstance(value, bool):
            self.fail(f"{path}.{key}", f"must be a boolean, not {_type_name(value)}")
            return default
        return value

    def choice(self, table, key, path, choices, default):
        if key not in table:
            return default
        value = table[key]
        if not isinstance(value, str) or value not in choices:
            self.fail(f"{path}.{key}", f"must be one of {', '.join(choices)}")
            return default
        return value

    def names(self, table, key, path, choices, default):
        return self._list(table, key, path, default, lambda item: isinstance(item, str) and item in choices,
                          f"one of {', '.join(choices)}")

    def indices(self, table, key, path, high, default):
        return self._list(table, key, path, default,
                          lambda item: isinstance(item, int) and not isinstance(item, bool)
                          and 0 <= item <= high, f"an integer from 0 to {high}")

    def _list(self, table, key, path, default, valid, wanted):
        if key not in table:
            return default
        value = table[key]
        where = f"{path}.{key}"
        if not isinstance(value, list):
            self.fail(where, f"must be a list, not {_type_name(value)}")
            return default
        items = []
        for position, item in enumerate(value):
            if not valid(item):
                self.fail(f"{where}[{position}]", f"{item!r} is not {wanted}")
            elif item in items:
                self.fail(f"{where}[{position}]", f"{item!r} is given twice")
            else:
                items.append(item)
        return tuple(items)

    def indexed(self, table, key, path, count):
        """A table of tables keyed by index, such as range.17."""
        if key not in table:
            return {}
        value = table[key]
        where = f"{path}.{key}"
        if not isinstance(value, dict):
            self.fail(where, "must be a table")
            return {}
        entries = {}
        for name, entry in value.items():
            if not _INDEX.fullmatch(name) or int(name) >= count:
                self.fail(f"{where}.{name}", f"is not an index from 0 to {count - 1}")
            elif not isinstance(entry, dict):
                self.fail(f"{where}.{name}", "must be a table")
            else:
                entries[int(name)] = entry
        return entries


def _type_name(value):
    if isinstance(value, bool):
        return "a boolean"
    if isinstance(value, str):
        return "a string"
    if isinstance(value, float):
        return "a float"
    if isinstance(value, list):
        return "a list"
    if isinstance(value, dict):
        return "a table"
    return type(value).__name__


def parse(document, check):
    settings = Settings()
    root = check.table(document, "", {"format", "post_count", "settle", "trigger_out", "step", "port"})

    # top level
    if "format" not in root:
        check.fail("format", "is required")
    else:
        check.integer(root, "format", "", 1, 1, None)
    settings.post_count = check.integer(root, "post_count", "", 0, 2**32 - 1, 0)
    settings.settle = check.integer(root, "settle", "", 0, 2**32 - 1, SETTLE_DEFAULT)
    if "trigger_out" in root:
        trigger = check.table(root["trigger_out"], "trigger_out", {"outputs", "width"})
        settings.trigger_outputs = check.indices(trigger, "outputs", "trigger_out", 2, ())
        settings.trigger_width = check.integer(trigger, "width", "trigger_out", 1, 255, 1)

    # steps
    steps = root.get("step", [])
    if not isinstance(steps, list):
        check.fail("step", "must be an array of tables ([[step]])")
        steps = []
    if len(steps) > STEPS:
        check.fail("step", f"{len(steps)} steps given, at most {STEPS}")
    for number, entry in enumerate(steps[:STEPS]):
        path = f"step[{number}]"
        entry = check.table(entry, path, {"sources", "count", "window"})
        sources = ()
        if "sources" not in entry:
            check.fail(f"{path}.sources", "is required")
        else:
            sources = check._list(entry, "sources", path, (), _valid_source,
                                  "pP.cC, trig0 to trig2 or proto")
            if not sources and isinstance(entry["sources"], list) and not entry["sources"]:
                check.fail(f"{path}.sources", "must not be empty")
        count = check.integer(entry, "count", path, 1, 65535, 1)
        window = check.integer(entry, "window", path, 0, 2**24 - 1, 0)
        if number == 0 and window:
            check.fail(f"{path}.window", "must be 0 on the first step, which has no window")
        settings.steps.append(Step(sources, count, window))

    # ports
    ports = check.table(root.get("port", {}), "port", {f"p{index}" for index in range(PORTS)})
    for name, table in ports.items():
        match = _PORT_NAME.fullmatch(name)
        if match:
            settings.ports[int(match.group(1))] = _parse_port(check, table, f"port.{name}")

    _cross_check(check, settings, root)
    return settings


def _valid_source(item):
    return isinstance(item, str) and (item in TRIGGER_SOURCES or _CONDITION_SOURCE.fullmatch(item))


def _parse_port(check, table, path):
    port = Port()
    table = check.table(table, path, {"histogram_shift", "range", "mask", "condition", "trace"})
    port.histogram_shift = check.integer(table, "histogram_shift", path, 0, 7, 0)

    for index, entry in check.indexed(table, "range", path, RANGES).items():
        where = f"{path}.range.{index}"
        entry = check.table(entry, where, {"base", "limit"})
        base = check.required(entry, "base", where, 0, ADDRESS_LIMIT - 1)
        limit = check.required(entry, "limit", where, 0, ADDRESS_LIMIT - 1)
        if base is not None and limit is not None and base > limit:
            check.fail(where, f"base 0x{base:010x} is above limit 0x{limit:010x}")
        port.ranges[index] = (base or 0, limit or 0)

    for index, entry in check.indexed(table, "mask", path, MASKS).items():
        where = f"{path}.mask.{index}"
        entry = check.table(entry, where, {"mask", "value"})
        mask = check.required(entry, "mask", where, 0, 2**64 - 1)
        value = check.required(entry, "value", where, 0, 2**64 - 1)
        port.masks[index] = (mask or 0, value or 0)

    for index, entry in check.indexed(table, "condition", path, CONDITIONS).items():
        port.conditions[index] = _parse_condition(check, entry, f"{path}.condition.{index}")

    if "trace" in table:
        where = f"{path}.trace"
        entry = check.table(table["trace"], where,
                            {"kinds", "conditions", "id_value", "id_mask", "ranges", "masks", "rate", "resume"})
        port.trace = Trace(
            kinds=check.names(entry, "kinds", where, TRACE_KINDS, ()),
            conditions=check.indices(entry, "conditions", where, CONDITIONS - 1, ()),
            id_value=check.integer(entry, "id_value", where, 0, 255, 0),
            id_mask=check.integer(entry, "id_mask", where, 0, 255, 0),
            ranges=check.indices(entry, "ranges", where, RANGES - 1, ()),
            masks=check.indices(entry, "masks", where, MASKS - 1, ()),
            rate=check.integer(entry, "rate", where, 0, RATE_TOTAL, 0),
            resume=check.integer(entry, "resume", where, 1, 64, RESUME_DEFAULT))
    return port


def _parse_condition(check, table, path):
    known = {"enable", "kind", "directions", "mask", "responses", "ranges", "id_value", "id_mask",
             "latency_min", "reorder_min", "user_value", "user_mask"}
    table = check.table(table, path, known)
    condition = Condition()
    condition.enable = check.boolean(table, "enable", path, True)
    condition.anomaly = check.choice(table, "kind", path, ("transaction", "anomaly"), "transaction") == "anomaly"
    if condition.anomaly:
        for key in table:
            if key in known and key not in ANOMALY_KEYS:
                check.fail(f"{path}.{key}", "is not taken by an anomaly condition")
    condition.directions = check.names(table, "directions", path, DIRECTIONS, DIRECTIONS)
    if condition.enable and not condition.directions and isinstance(table.get("directions"), list):
        check.fail(f"{path}.directions", "an enabled condition needs at least one direction")
    condition.id_value = check.integer(table, "id_value", path, 0, 255, 0)
    condition.id_mask = check.integer(table, "id_mask", path, 0, 255, 0)
    condition.user_value = check.integer(table, "user_value", path, 0, 65535, 0)
    condition.user_mask = check.integer(table, "user_mask", path, 0, 65535, 0)
    if not condition.anomaly:
        condition.mask = check.integer(table, "mask", path, 0, MASKS - 1, None)
        condition.responses = check.names(table, "responses", path, RESPONSES, RESPONSES)
        condition.ranges = check.indices(table, "ranges", path, RANGES - 1, ())
        condition.latency_min = check.integer(table, "latency_min", path, 0, 65535, 0)
        condition.reorder_min = check.integer(table, "reorder_min", path, 0, 511, 0)
    return condition


def _cross_check(check, settings, root):
    total = sum(port.trace.rate for port in settings.ports)
    if total > RATE_TOTAL:
        check.fail("port.*.trace.rate", f"rates add up to {total} sixteenths, above {RATE_TOTAL}")

    for number, port in enumerate(settings.ports):
        path = f"port.p{number}"
        for index, condition in port.conditions.items():
            where = f"{path}.condition.{index}"
            for position, selected in enumerate(condition.ranges):
                if selected not in port.ranges:
                    check.fail(f"{where}.ranges[{position}]", f"range {selected} is not given in {path}.range")
            if condition.mask is not None and condition.mask not in port.masks:
                check.fail(f"{where}.mask", f"data mask {condition.mask} is not given in {path}.mask")
        for position, selected in enumerate(port.trace.ranges):
            if selected not in port.ranges:
                check.fail(f"{path}.trace.ranges[{position}]", f"range {selected} is not given in {path}.range")
        for position, selected in enumerate(port.trace.masks):
            if selected not in port.masks:
                check.fail(f"{path}.trace.masks[{position}]", f"data mask {selected} is not given in {path}.mask")

    for number, step in enumerate(settings.steps):
        for position, source in enumerate(step.sources):
            match = _CONDITION_SOURCE.fullmatch(source)
            if not match:
                continue
            port, index = int(match.group(1)), int(match.group(2))
            condition = settings.ports[port].conditions.get(index)
            if condition is None:
                check.fail(f"step[{number}].sources[{position}]", f"condition {source} is not given")
            elif not condition.enable:
                check.fail(f"step[{number}].sources[{position}]", f"condition {source} is not enabled")


def load(path):
    """Read and check a settings file, reporting every violation at once."""
    try:
        with open(path, "rb") as file:
            content = file.read()
    except OSError as error:
        raise UsageError(f"cannot read settings file {path}: {error.strerror}") from None
    try:
        document = tomllib.loads(content.decode("utf-8"))
    except UnicodeDecodeError as error:
        raise SettingsError(path, [("file", f"not UTF-8 text: {error.reason}")]) from None
    except tomllib.TOMLDecodeError as error:
        raise SettingsError(path, [_syntax_violation(str(error))]) from None
    check = _Checker()
    settings = parse(document, check)
    if check.violations:
        raise SettingsError(path, check.violations)
    return settings


def _syntax_violation(message):
    match = _TOML_POSITION.search(message)
    if match is None:
        return ("syntax", message)
    text = message[:match.start()]
    if match.group(2):
        return (f"line {match.group(2)}, column {match.group(3)}", text)
    return ("end of document", text)


# register image
@dataclass(frozen=True)
class Write:
    name: str
    port: int
    address: int
    value: int

    @property
    def label(self):
        return self.name if self.port is None else f"p{self.port}.{self.name}"


def image(settings):
    """Every RW register but the flash registers, in write order, COND_USER last."""
    writes = []

    def put(name, value, port=None):
        writes.append(Write(name, port, registers.address(name, port), value))

    def pack(name, **values):
        return registers.register(name).pack(**values)

    # global
    put("STEPS", pack("STEPS", last_step=max(len(settings.steps) - 1, 0)))
    put("TRIGGER_OUT", pack("TRIGGER_OUT", outputs=_bits(settings.trigger_outputs),
                            width=settings.trigger_width))
    put("SETTLE", settings.settle)
    put("POST_COUNT", settings.post_count)

    low_sources = registers.register("STEP_SOURCES_LOW[0]").field("sources").width
    for number in range(STEPS):
        step = settings.steps[number] if number < len(settings.steps) else None
        sources = count = window = 0
        if step is not None:
            for source in step.sources:
                match = _CONDITION_SOURCE.fullmatch(source)
                if match:
                    sources |= 1 << (CONDITIONS * int(match.group(1)) + int(match.group(2)))
                else:
                    sources |= 1 << (low_sources + TRIGGER_SOURCES.index(source))
            count, window = step.count, step.window
        put(f"STEP_SOURCES_LOW[{number}]", sources & (2**low_sources - 1))
        put(f"STEP_SOURCES_HIGH[{number}]", sources >> low_sources)
        put(f"STEP_COUNT[{number}]", count)
        put(f"STEP_WINDOW[{number}]", window)

    # ports
    for number, port in enumerate(settings.ports):
        for index in range(RANGES):
            base, limit = port.ranges.get(index, (0, 0))
            put(f"RANGE_BASE_LOW[{index}]", base & 0xFFFFFFFF, number)
            put(f"RANGE_BASE_HIGH[{index}]", base >> 32, number)
            put(f"RANGE_LIMIT_LOW[{index}]", limit & 0xFFFFFFFF, number)
            put(f"RANGE_LIMIT_HIGH[{index}]", limit >> 32, number)
        for index in range(MASKS):
            mask, value = port.masks.get(index, (0, 0))
            put(f"MASK_LOW[{index}]", mask & 0xFFFFFFFF, number)
            put(f"MASK_HIGH[{index}]", mask >> 32, number)
            put(f"VALUE_LOW[{index}]", value & 0xFFFFFFFF, number)
            put(f"VALUE_HIGH[{index}]", value >> 32, number)
        for index in range(CONDITIONS):
            condition = port.conditions.get(index)
            control = ranges = identity = limits = 0
            if condition is not None:
                control = pack(f"COND_CONTROL[{index}]",
                               enable=condition.enable, anomaly=condition.anomaly,
                               writes="write" in condition.directions,
                               reads="read" in condition.directions,
                               mask_enable=condition.mask is not None,
                               mask_index=condition.mask or 0,
                               responses=sum(1 << RESPONSES.index(name) for name in condition.responses))
                ranges = _bits(condition.ranges)
                identity = pack(f"COND_ID[{index}]", id_value=condition.id_value, id_mask=condition.id_mask)
                limits = pack(f"COND_LIMITS[{index}]", latency_minimum=condition.latency_min,
                              reorder_minimum=condition.reorder_min)
            put(f"COND_CONTROL[{index}]", control, number)
            put(f"COND_RANGES[{index}]", ranges, number)
            put(f"COND_ID[{index}]", identity, number)
            put(f"COND_LIMITS[{index}]", limits, number)
        trace = port.trace
        lower = registers.register("TRACE_RANGES").field("ranges").width
        selected = _bits(trace.ranges)
        put("TRACE_FILTER", pack("TRACE_FILTER",
                                 kinds=sum(1 << TRACE_KINDS.index(kind) for kind in trace.kinds),
                                 conditions=_bits(trace.conditions)), number)
        put("TRACE_ID", pack("TRACE_ID", id_value=trace.id_value, id_mask=trace.id_mask), number)
        put("TRACE_RANGES", pack("TRACE_RANGES", ranges=selected & (2**lower - 1), masks=_bits(trace.masks),
                                 upper_ranges=selected >> lower), number)
        put("TRACE_BUDGET", pack("TRACE_BUDGET", rate=trace.rate, resume=trace.resume), number)
        put("HISTOGRAM_SHIFT", port.histogram_shift, number)

    # user words last, port by port
    for number, port in enumerate(settings.ports):
        for index in range(CONDITIONS):
            condition = port.conditions.get(index)
            value = 0
            if condition is not None:
                value = pack(f"COND_USER[{index}]", user_value=condition.user_value,
                             user_mask=condition.user_mask)
            put(f"COND_USER[{index}]", value, number)
    return writes


def _bits(indices):
    return sum(1 << index for index in indices)


def _is_user(write):
    return write.name.startswith("COND_USER[")


def _writable(write):
    return registers.register(write.name).writable


# load sequence
@dataclass
class LoadResult:
    written: int = 0
    compared: int = 0
    changed: list = field(default_factory=list)
    flushed: list = field(default_factory=list)
    settled: list = field(default_factory=list)
    settling: list = field(default_factory=list)
    unlocked: list = field(default_factory=list)
    prototype_stopped: bool = False
    flush_skipped: bool = False


def load_image(pod, writes, flush=True, settle_timeout=None, notice=print):
    """Write a register image with the sequencer disarmed, then wait, compare and flush."""
    timeouts = pod.timeouts
    result = LoadResult()
    control = registers.register("CONTROL")

    # image before the load
    with pod.batch() as batch:
        before = [batch.read_register(write.address) for write in writes]

    pod.write_register(control.offset, control.pack(disarm=1))

    with pod.batch() as batch:
        for write in writes:
            if not _is_user(write):
                batch.write_register(write.address, write.value)

    # Every user word goes in one batch, port by port, so that each port's walk
    # restarts only while its own words arrive.
    with pod.batch() as batch:
        for write in writes:
            if _is_user(write):
                batch.write_register(write.address, write.value)
    result.written = len(writes)

    _wait_holdoff(pod, timeouts.holdoff)

    with pod.batch() as batch:
        after = [batch.read_register(write.address) for write in writes]
    mismatches = []
    for write, reply in zip(writes, after):
        expected = write.value & _writable(write)
        if reply.value != expected:
            mismatches.append((write.label, write.address, expected, reply.value))
    result.compared = len(writes)
    if mismatches:
        raise ReadbackMismatch(mismatches)

    result.changed = _changed_ports(writes, before)
    if not result.changed:
        return result
    if not flush:
        result.flush_skipped = True
        return result
    _flush(pod, result, settle_timeout if settle_timeout is not None else timeouts.settle, notice)
    return result


def _wait_holdoff(pod, timeout):
    holdoff = registers.register("PORT_STATUS").field("user_holdoff")
    addresses = [registers.address("PORT_STATUS", port) for port in range(PORTS)]
    start = time.monotonic()
    while True:
        expired = time.monotonic() - start >= timeout
        values = [pod.read_register(address) for address in addresses]
        held = [port for port, value in enumerate(values) if holdoff.get(value)]
        if not held:
            return
        if expired:
            names = " ".join(f"p{port}" for port in held)
            raise WaitTimeout(f"the user-table hold-off to clear on {names}",
                              values[held[0]], time.monotonic() - start)
        time.sleep(pod.timeouts.poll_interval)


def _changed_ports(writes, before):
    changed = set()
    for write, reply in zip(writes, before):
        if write.port is None:
            continue
        offset = registers.register(write.name).offset
        if offset not in registers.MATCH_OFFSETS:
            continue
        mask = _writable(write)
        if write.value & mask != reply.value & mask:
            changed.add(write.port)
    return sorted(changed)


# log entry types that mark a port's flush and its recovery
LOG_LINK_LOSS = 2
LOG_RESUME = 3
LOG_HITS_RESUMED = 4
LOG_TRACKING_OVERFLOW = 7
LOG_HOST_FLUSH = 8
_SETTLE_TYPES = {LOG_LINK_LOSS, LOG_RESUME, LOG_HITS_RESUMED, LOG_TRACKING_OVERFLOW, LOG_HOST_FLUSH}


def _flush(pod, result, timeout, notice):
    status_register = registers.register("STATUS")
    port_status = registers.register("PORT_STATUS")
    control = registers.register("CONTROL")

    with pod.batch() as batch:
        status = batch.read_register(status_register.offset)
        log_count = batch.read_register(registers.address("LOG_COUNT"))
        port_values = {port: batch.read_register(registers.address("PORT_STATUS", port))
                       for port in result.changed}
    first_entry = log_count.value
    stopped = status_register.get(status.value, "stop_latch") or \
        status_register.get(status.value, "stop_acknowledge")

    flush_bits = sum(1 << port for port in result.changed)
    pod.write_register(control.offset, control.pack(flush=flush_bits))
    result.flushed = list(result.changed)

    waiting = [port for port in result.changed if port_status.get(port_values[port].value, "locked")]
    result.unlocked = [port for port in result.changed if port not in waiting]
    if stopped:
        result.prototype_stopped = True
        result.settling = waiting
        return

    log = _LogFollower(pod, first_entry)
    start = time.monotonic()
    while waiting:
        expired = time.monotonic() - start >= timeout
        entries = log.update()
        for port in list(waiting):
            value = pod.read_register(registers.address("PORT_STATUS", port))
            if not port_status.get(value, "locked"):
                notice(f"p{port} reads unlocked during the settle wait; its link loss flushes it again")
                waiting.remove(port)
                result.unlocked.append(port)
                continue
            logged = entries is None or _resumed_after_flush(entries, port)
            if logged and not port_status.get(value, "resynchronizing") and \
                    not port_status.get(value, "settling"):
                waiting.remove(port)
                result.settled.append(port)
        if not waiting:
            break
        if expired:
            result.settling = waiting
            names = " ".join(f"p{port}" for port in waiting)
            raise WaitTimeout(f"flushed ports to settle ({names} still settling)", None,
                              time.monotonic() - start)
        time.sleep(pod.timeouts.poll_interval)


def _resumed_after_flush(entries, port):
    """The newest of the port's flush and recovery entries is hits resumed, after a host flush."""
    flushed = False
    newest = None
    for kind, entry_port in entries:
        if entry_port != port or kind not in _SETTLE_TYPES:
            continue
        if kind == LOG_HOST_FLUSH:
            flushed = True
        if kind == LOG_HITS_RESUMED and flushed:
            newest = "resumed"
        else:
            newest = kind
    return newest == "resumed"


class _LogFollower:
    """Types and ports of the log entries written since a given count, read as they come."""

    def __init__(self, pod, first):
        self.pod = pod
        self.first = first
        self.entries = []

    def update(self):
        count = self.pod.read_register(registers.address("LOG_COUNT"))
        if (count - self.first) % 2**32 > registers.LOG_ENTRIES:
            return None
        next_entry = self.first + len(self.entries)
        while next_entry != count:
            position = next_entry % registers.LOG_ENTRIES
            run = min((count - next_entry) % 2**32, registers.LOG_ENTRIES - position)
            words = self.pod.block_read(registers.SPACE_LOG, 4 * position, 4 * run)
            for entry in range(run):
                self.entries.append(decoders.log_type_and_port(words[4 * entry]))
            next_entry = (next_entry + run) % 2**32
        return self.entries
