"""The pod command."""

import argparse
import os
import sys

from . import __version__, decoders, flash, readout, settings
from .errors import PodError, ReadbackMismatch, StateError, UsageError
from .protocol import Pod
from .registers import PORTS, address, register
from .transport import open_transport


class _Parser(argparse.ArgumentParser):
    def error(self, message):
        raise UsageError(f"{message} (pod --help for usage)")


def _port(text):
    if text not in {f"p{port}" for port in range(PORTS)}:
        raise argparse.ArgumentTypeError(f"port must be p0 to p{PORTS - 1}, not {text!r}")
    return int(text[1:])


def _seconds(text):
    try:
        value = float(text)
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a number of seconds: {text!r}") from None
    if not value > 0:
        raise argparse.ArgumentTypeError(f"seconds must be above 0, not {text}")
    return value


def build_parser():
    parser = _Parser(prog="pod", description="Host command for the four-port AXI breakpoint pod.")
    parser.add_argument("--version", action="version", version=f"pod {__version__}")
    parser.add_argument("--sim", metavar="HOST:PORT", help="simulation bridge of the testbench")
    parser.add_argument("--url", metavar="URL", help="FTDI URL of the FT232H (default ftdi://ftdi:232h/1)")
    parser.add_argument("--timeout", metavar="S", type=_seconds, dest="response_timeout",
                        help="response time-out in seconds")
    commands = parser.add_subparsers(dest="command", metavar="COMMAND", parser_class=_Parser)
    commands.required = True

    # --sim and --url are taken after the command word too, since no command has its own
    connection = _Parser(add_help=False)
    connection.add_argument("--sim", metavar="HOST:PORT", default=argparse.SUPPRESS,
                            help="simulation bridge of the testbench")
    connection.add_argument("--url", metavar="URL", default=argparse.SUPPRESS,
                            help="FTDI URL of the FT232H")
    add = lambda name, **keywords: commands.add_parser(name, parents=[connection], **keywords)

    status = add("status", help="status and counters")
    status.add_argument("--format", choices=("text", "jsonl", "csv"), default="text")
    status.add_argument("--out", metavar="FILE")

    load = add("load", help="load a settings file")
    load.add_argument("file", metavar="FILE")
    load.add_argument("--no-flush", action="store_true",
                      help="skip the flush of ports whose match settings changed")
    load.add_argument("--settle-timeout", metavar="S", type=_seconds)

    add("arm", help="arm the sequencer")

    wait = add("wait", help="wait for the capture to freeze")
    wait.add_argument("--timeout", metavar="S", type=_seconds, dest="capture_timeout")
    wait.add_argument("--format", choices=("text", "jsonl"), default="text")

    add("release", help="release the stop latch and start a new capture")

    read = add("read", help="read the log, histories, latency or trace")
    read.add_argument("kind", choices=("log", "history", "latency", "trace"))
    read.add_argument("--format", choices=("jsonl", "csv"), default="jsonl")
    read.add_argument("--out", metavar="FILE")
    read.add_argument("--port", type=_port, help="history and latency: one port, p0 to p3")
    read.add_argument("--stop", action="store_true", help="trace: stop the trace first")

    flash_command = add("flash", help="write a bitstream to the configuration flash")
    flash_command.add_argument("image", metavar="IMAGE")
    return parser


def _notice(text):
    print(f"pod: {text}", file=sys.stderr)


class _Output:
    """Records to standard output or to --out, opened when the first line is written."""

    def __init__(self, path, form, columns):
        self.path = path
        self.form = form
        self.columns = columns
        self.stream = None
        self.writer = None

    def _open(self):
        if self.path is None:
            self.stream = sys.stdout
        else:
            try:
                self.stream = open(self.path, "w", newline="", encoding="utf-8")
            except OSError as error:
                raise UsageError(f"cannot write {self.path}: {error.strerror}") from None
        if self.form == "csv":
            self.writer = decoders.CsvWriter(self.stream, self.columns)
        else:
            self.writer = decoders.JsonLinesWriter(self.stream)

    def write(self, record):
        if self.writer is None:
            self._open()
        self.writer.write(record)

    def close(self):
        if self.writer is None:
            self._open()
        self.writer.close()
        if self.stream is not sys.stdout:
            self.stream.close()


def _open_pod(options):
    transport = open_transport(options.sim, options.url)
    try:
        pod = Pod(transport, options.response_timeout)
        operations = pod.resynchronize()
        if operations > 1:
            _notice(f"warning: resynchronizing took {operations} no-operations, so a cut command may "
                    "have written a register; load the settings again")
        # pod flash takes a pod of any VERSION, so that an older image can be replaced
        pod.check_identity(check_version=options.command != "flash")
    except BaseException:
        transport.close()
        raise
    return transport, pod


# commands
def command_status(pod, options):
    records = readout.read_status(pod)
    if options.format == "text":
        _write_status_text(records, options.out)
        return
    output = _Output(options.out, options.format, decoders.STATUS_COLUMNS)
    for record in records:
        output.write(record)
    output.close()


def _write_status_text(records, path):
    lines = []
    for record in records:
        if record["record"] == "status":
            lines.append("pod")
        else:
            lines.append(f"port {record['port']}")
        for key, value in record.items():
            if key in ("record", "port"):
                continue
            if isinstance(value, bool):
                value = "yes" if value else "no"
            elif value is None:
                value = "-"
            lines.append(f"  {key.replace('_', ' ')}: {value}")
    text = "\n".join(lines) + "\n"
    if path is None:
        sys.stdout.write(text)
        return
    try:
        with open(path, "w", encoding="utf-8") as stream:
            stream.write(text)
    except OSError as error:
        raise UsageError(f"cannot write {path}: {error.strerror}") from None


def command_load(pod, options, writes):
    result = settings.load_image(pod, writes, flush=not options.no_flush,
                                 settle_timeout=options.settle_timeout, notice=_notice)
    names = lambda ports: " ".join(f"p{port}" for port in ports) or "none"
    parts = [f"loaded {options.file}: {result.written} registers written, {result.compared} compared"]
    if result.flush_skipped:
        _notice(f"warning: --no-flush given, ports {names(result.changed)} changed their match settings "
                "and keep the beat results of transactions open across the load")
        parts.append(f"match settings changed on {names(result.changed)}, not flushed")
    elif not result.changed:
        parts.append("no match settings changed, no port flushed")
    else:
        parts.append(f"flushed {names(result.flushed)}")
        if result.prototype_stopped:
            _notice(f"the prototype is stopped, so {names(result.settling)} will settle once it runs")
            parts.append(f"settling {names(result.settling)}")
        else:
            parts.append(f"settled {names(result.settled)}")
        if result.unlocked:
            parts.append(f"not waited for (unlocked) {names(result.unlocked)}")
    print(", ".join(parts))


def command_arm(pod, options):
    status = register("STATUS")
    control = register("CONTROL")
    before = pod.read_register(address("BREAK_COUNT"))
    pod.write_register(control.offset, control.pack(arm=1))
    value = pod.read_register(status.offset)
    after = pod.read_register(address("BREAK_COUNT"))
    if not status.get(value, "armed") and after == before:
        raise ReadbackMismatch([], f"STATUS reads 0x{value:08x} after arming: not armed and no breakpoint")
    capture = pod.read_register(address("CAPTURE_STATUS"))
    if register("CAPTURE_STATUS").get(capture, "frozen"):
        _notice("warning: the capture is frozen, so the next breakpoint keeps it until a release")


def command_wait(pod, options):
    status = register("STATUS")
    capture_status = register("CAPTURE_STATUS")
    value = pod.read_register(status.offset)
    capture = pod.read_register(capture_status.offset)
    capturing = capture_status.get(capture, "waiting") or capture_status.get(capture, "frozen")
    if not status.get(value, "armed") and not capturing:
        raise StateError("STATUS", value, "the sequencer is not armed and no capture is running")
    timeout = options.capture_timeout or pod.timeouts.capture
    frozen = capture_status.field("frozen")
    pod.poll(capture_status.offset, frozen.get, timeout,
             f"the capture to freeze (CAPTURE_STATUS bit {frozen.low})")

    capture_end = readout.read_capture_end(pod)
    post_count = pod.read_register(address("POST_COUNT"))
    log, _ = readout.read_log(pod)
    breakpoint_cycle = readout.newest_breakpoint(log, capture_end)
    ended = breakpoint_cycle is not None and \
        capture_end == decoders.cycle_add(breakpoint_cycle, post_count)
    record = {
        "record": "capture",
        "breakpoint_cycle": breakpoint_cycle,
        "post_count": post_count,
        "capture_end": capture_end,
        "ended_by": "post_count" if ended else "prototype_stop",
    }
    if options.format == "jsonl":
        output = _Output(None, "jsonl", decoders.CAPTURE_COLUMNS)
        output.write(record)
        output.close()
    else:
        shown = "none in the log" if breakpoint_cycle is None else f"0x{breakpoint_cycle:010x}"
        print(f"capture frozen: breakpoint cycle {shown}, post count {post_count}, "
              f"capture end 0x{capture_end:010x}, ended by {record['ended_by'].replace('_', ' ')}")


def command_release(pod, options):
    status = register("STATUS")
    control = register("CONTROL")
    before = pod.read_register(address("BREAK_COUNT"))
    pod.write_register(control.offset, control.pack(release_stop=1))
    value = pod.read_register(status.offset)
    after = pod.read_register(address("BREAK_COUNT"))
    if status.get(value, "stop_latch"):
        if after == before:
            raise ReadbackMismatch([], f"STATUS reads 0x{value:08x}: the stop latch is still set "
                                       "after the release and no new breakpoint was counted")
        _notice(f"a new breakpoint set the stop latch as it was released (BREAK_COUNT {before} to "
                f"{after}); release again to run on")


def command_read(pod, options):
    ports = range(PORTS) if options.port is None else [options.port]
    if options.kind == "log":
        records, columns = readout.log_records(pod), decoders.LOG_COLUMNS
    elif options.kind == "history":
        records, columns = readout.history_records(pod, ports), decoders.HISTORY_COLUMNS
    elif options.kind == "latency":
        records, columns = readout.latency_records(pod, ports), decoders.LATENCY_COLUMNS
    else:
        records, columns = readout.trace_records(pod, options.stop), decoders.TRACE_COLUMNS
    output = _Output(options.out, options.format, columns)
    try:
        for record in records:
            output.write(record)
    except BaseException:
        # keep what was decoded, but make no file for a read that never started
        if output.writer is not None:
            output.close()
        raise
    output.close()


def command_flash(pod, options, image):
    summary = flash.update(pod, image, progress=_notice)
    print(f"flash: {summary['bytes']} bytes written from address 0, {summary['sectors']} sectors erased, "
          f"{summary['pages']} pages programmed, {summary['compared']} bytes compared")


def _read_image(path):
    try:
        with open(path, "rb") as file:
            image = file.read()
    except OSError as error:
        raise UsageError(f"cannot read image {path}: {error.strerror}") from None
    if not image:
        raise UsageError(f"image {path} is empty")
    return image


def run(arguments):
    options = build_parser().parse_args(arguments)
    if options.command == "read" and options.port is not None and options.kind not in ("history", "latency"):
        raise UsageError("--port is taken by read history and read latency only")
    if options.command == "read" and options.stop and options.kind != "trace":
        raise UsageError("--stop is taken by read trace only")

    # checks that need no pod come first
    extra = ()
    if options.command == "load":
        extra = (settings.image(settings.load(options.file)),)
    elif options.command == "flash":
        image = _read_image(options.image)
        flash.check_image(image)
        extra = (image,)

    handlers = {
        "status": command_status, "load": command_load, "arm": command_arm, "wait": command_wait,
        "release": command_release, "read": command_read, "flash": command_flash,
    }
    transport, pod = _open_pod(options)
    with transport:
        handlers[options.command](pod, options, *extra)


def main(arguments=None):
    try:
        run(sys.argv[1:] if arguments is None else arguments)
    except PodError as error:
        for line in error.message.splitlines():
            print(f"pod: {line}", file=sys.stderr)
        return error.exit_code
    except BrokenPipeError:
        # the reader of standard output went away; say so once and stop writing
        sys.stdout = open(os.devnull, "w")
        print("pod: standard output was closed", file=sys.stderr)
        return 1
    except KeyboardInterrupt:
        print("pod: interrupted; the next command resynchronizes", file=sys.stderr)
        return 130
    except Exception as error:
        print(f"pod: internal error: {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
