"""Exceptions of the pod host software and their exit codes."""


class PodError(Exception):
    exit_code = 1

    def __init__(self, message):
        super().__init__(message)
        self.message = message


class UsageError(PodError):
    exit_code = 2


class SettingsError(PodError):
    exit_code = 3

    def __init__(self, file, violations):
        self.file = file
        self.violations = list(violations)
        lines = [f"settings {file}: {field}: {text}" for field, text in self.violations]
        super().__init__("\n".join(lines))


class ProtocolError(PodError):
    exit_code = 4

    def __init__(self, message, command=None, received=b""):
        self.command = command
        self.received = bytes(received)
        if command is not None:
            message = f"{command}: {message}"
        super().__init__(message)


class BadOpcode(ProtocolError):
    def __init__(self, command, opcode, received=b""):
        self.opcode = opcode
        if opcode == 0xFF:
            text = "answered 0xff, the pod took a byte as an unknown opcode"
        else:
            text = f"answer opcode 0x{opcode:02x} out of step"
        super().__init__(text, command, received)


class ResponseTimeout(ProtocolError):
    def __init__(self, command, expected, received=b"", piece=None, words=None):
        self.expected = expected
        self.piece = piece
        self.words = words
        text = f"no answer byte within the time-out, {len(received)} of {expected} bytes received"
        if piece is not None:
            text += f" in piece {piece}, {words} whole words of it"
        super().__init__(text, command, received)


class ResyncError(ProtocolError):
    def __init__(self, attempts, received=b"", message=None):
        self.attempts = attempts
        if message is None:
            shown = bytes(received[:16]).hex(" ") or "nothing"
            message = (f"resynchronization failed after {attempts} attempts, "
                       f"last attempt received {shown}")
        super().__init__(message, None, received)


class PodIdentityError(ProtocolError):
    def __init__(self, id, version):
        self.id = id
        self.version = version
        super().__init__(f"not a pod of this release: ID 0x{id:08x}, VERSION 0x{version:08x}")


class DecodeError(ProtocolError):
    def __init__(self, space, index, raw):
        self.space = space
        self.index = index
        self.raw = list(raw)
        words = " ".join(f"0x{word:08x}" for word in self.raw)
        super().__init__(f"block space {space}, record {index} is of undefined kind: {words}")


class ReadbackMismatch(PodError):
    exit_code = 5

    def __init__(self, mismatches, message=None):
        self.mismatches = list(mismatches)
        if message is None:
            lines = [f"{len(self.mismatches)} registers did not read back as written"]
            for name, address, written, read in self.mismatches:
                lines.append(f"  {name} at 0x{address:04x}: wrote 0x{written:08x}, read 0x{read:08x}")
            message = "\n".join(lines)
        super().__init__(message)


class WaitTimeout(PodError):
    exit_code = 6

    def __init__(self, what, last, seconds):
        self.what = what
        self.last = last
        self.seconds = seconds
        text = f"timed out after {seconds:g} s waiting for {what}"
        if isinstance(last, int):
            text += f", last read 0x{last:08x}"
        super().__init__(text)


class FlashError(PodError):
    exit_code = 7

    def __init__(self, step, address, seen):
        self.step = step
        self.address = address
        self.seen = seen
        super().__init__(f"flash {step} failed at 0x{address:06x}: {seen}")


class TransportError(PodError):
    exit_code = 8

    def __init__(self, transport, cause):
        self.transport = transport
        self.cause = cause
        super().__init__(f"transport {transport}: {cause}")


class StateError(PodError):
    exit_code = 9

    def __init__(self, register, value, needed):
        self.register = register
        self.value = value
        self.needed = needed
        super().__init__(f"{register} reads 0x{value:08x}, {needed}")
