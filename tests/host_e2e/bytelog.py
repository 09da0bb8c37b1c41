"""The bridge's byte log parsed into host packet commands and their answers."""

from dataclasses import dataclass

ARGUMENTS = {0x01: 6, 0x02: 2, 0x03: 7, 0x04: 0}


@dataclass
class Command:
    opcode: int
    operands: bytes
    sent_ns: float              # time of the command's last byte at the bridge
    connection: int
    answer: bytes = b""
    answer_start_ns: float = None
    answer_end_ns: float = None
    address: int = None
    value: int = None
    space: int = None
    start: int = None
    words: int = None

    def answer_length(self):
        if self.opcode == 0x03:
            return 1 + 4 * self.words
        return {0x01: 1, 0x02: 5, 0x04: 1}.get(self.opcode, 1)


def read_log(path, live=False):
    """Commands in the order the bridge handed them to the pod, each with its answer. With
    live set, a last line not yet ended is left for the next read."""
    commands = []
    connection = 0
    pending = bytearray()
    pending_connection = 0
    answers = []                     # (time, byte) of the pod's bytes, in order
    with open(path) as file:
        lines = file.readlines()
    if live and lines and not lines[-1].endswith("\n"):
        lines.pop()
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[1] == "connection":
            connection = int(words[2])
            continue
        if len(words) != 3 or words[1] not in "<>":
            raise ValueError(f"unparsed byte log line: {line!r}")
        time_ns = float(words[0])
        data = bytes.fromhex(words[2])
        if words[1] == "<":
            answers.extend((time_ns, byte) for byte in data)
            continue
        for byte in data:
            if not pending:
                pending_connection = connection
            pending.append(byte)
            needed = 1 + ARGUMENTS.get(pending[0], 0)
            if len(pending) == needed:
                commands.append(_command(bytes(pending), time_ns, pending_connection))
                pending.clear()

    # answers come in command order; a connection change drops what was owed
    position = 0
    for command in commands:
        length = command.answer_length()
        if position >= len(answers):
            break
        chunk = answers[position:position + length]
        command.answer = bytes(byte for _, byte in chunk)
        command.answer_start_ns = chunk[0][0]
        command.answer_end_ns = chunk[-1][0]
        position += length
    return commands


def _command(data, time_ns, connection):
    command = Command(data[0], data[1:], time_ns, connection)
    if command.opcode in (0x01, 0x02):
        command.address = int.from_bytes(data[1:3], "little")
    if command.opcode == 0x01:
        command.value = int.from_bytes(data[3:7], "little")
    if command.opcode == 0x03:
        command.space = data[1]
        command.start = int.from_bytes(data[2:6], "little")
        command.words = int.from_bytes(data[6:8], "little") or 65536
    return command
