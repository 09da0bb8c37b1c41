# Checks of a settings load on the fake pod's command log
from fake_pod import Command, address, image_order

CONTROL = address('CONTROL')
ORDER = image_order()
PORT_STATUS = [address('PORT_STATUS', port) for port in range(4)]
USER = ORDER[-32:]


def _find(addresses, sequence, start=0):
    size = len(sequence)
    for position in range(start, len(addresses) - size + 1):
        if addresses[position:position + size] == sequence:
            return position
    return None


def check_load(commands, flush, values=None):
    """One `pod load` as the Host software reference's load sequence gives it. flush is
    the mask of ports whose flush is expected, None when no flush may be written."""
    writes = [command for command in commands if command.opcode == 0x01]
    assert writes, 'the load wrote nothing'

    # disarm first, after reading the image
    disarm = writes[0]
    assert (disarm.address, disarm.value) == (CONTROL, 0x8), \
        f'first write is {disarm.name} = 0x{disarm.value:x}, not the disarm'
    read_before = {command.address for command in commands[:disarm.index]
                   if command.opcode == 0x02}
    unread = sorted(set(ORDER) - read_before)
    assert not unread, f'{len(unread)} image registers not read before the disarm'

    # image writes in the write order, COND_USER last and port by port
    image = writes[1:1 + len(ORDER)]
    written = [command.address for command in image]
    assert written == ORDER, _first_difference(written, ORDER)
    if values is not None:
        wrong = [(command.name, command.value, values[command.address])
                 for command in image if command.value != values[command.address]]
        assert not wrong, f'written values differ: {wrong[:8]}'
    user = image[-32:]
    assert [command.index for command in user] == \
        list(range(user[0].index, user[0].index + 32)), \
        'another command is sent between the COND_USER writes'

    # nothing but reads until the hold-off has cleared and the readback is done
    tail = commands[user[-1].index + 1:]
    held = [command.name for command in tail if command.holdoff and command.opcode != 0x02]
    assert not held, f'commands other than reads during the hold-off: {held[:8]}'
    addresses = [command.address if command.opcode == 0x02 else None for command in tail]
    readback = _find(addresses, ORDER)
    assert readback is not None, 'no readback of the image in the write order'
    waiting = tail[:readback]
    assert waiting and len(waiting) % 4 == 0, \
        f'{len(waiting)} commands between the COND_USER writes and the readback'
    passes = [waiting[at:at + 4] for at in range(0, len(waiting), 4)]
    for number, one in enumerate(passes):
        assert [command.address for command in one] == PORT_STATUS, \
            f'hold-off pass {number} reads {[command.name for command in one]}'
        clear = all(not command.reply & 0x40 for command in one)
        assert clear == (number == len(passes) - 1), \
            f'hold-off pass {number} of {len(passes)} reads clear: {clear}'

    # the flush
    after = tail[readback + len(ORDER):]
    late_writes = [command for command in after if command.opcode == 0x01]
    if not flush:
        assert not late_writes, f'writes after the readback: {[c.name for c in late_writes]}'
        return
    assert len(late_writes) == 1, f'{len(late_writes)} writes after the readback'
    control = late_writes[0]
    assert control.address == CONTROL and control.value == flush << 8, \
        f'flush write {control.name} = 0x{control.value:x}, expected 0x{flush << 8:x}'
    read_first = {command.address for command in after[:after.index(control)]
                  if command.opcode == 0x02}
    needed = {address('STATUS'), address('LOG_COUNT')} | {
        PORT_STATUS[port] for port in range(4) if flush >> port & 1}
    assert needed <= read_first, 'STATUS, LOG_COUNT and the changed PORT_STATUS not read'


def _first_difference(found, expected):
    for number, (one, other) in enumerate(zip(found, expected)):
        if one != other:
            return f'write {number} goes to 0x{one:04x}, the write order has 0x{other:04x}'
    return f'{len(found)} image writes, the write order has {len(expected)}'


def synthetic_load(flush, passes=2):
    """The command log of a correct load, built from the reference's sequence."""
    commands = []

    def add(opcode, where=None, value=None, reply=0, holdoff=False):
        commands.append(Command(len(commands), opcode, address=where, value=value,
                                reply=reply, holdoff=holdoff))

    add(0x04)
    add(0x02, address('ID'), reply=0x42504F44)
    add(0x02, address('VERSION'), reply=0x00020003)
    for where in ORDER:
        add(0x02, where)
    add(0x01, CONTROL, 0x8)
    for where in ORDER[:-32]:
        add(0x01, where, 0)
    for number, where in enumerate(USER):
        add(0x01, where, 0, holdoff=number > 0)
    for number in range(passes):
        last = number == passes - 1
        for where in PORT_STATUS:
            add(0x02, where, reply=0 if last else 0x41, holdoff=not last)
    for where in ORDER:
        add(0x02, where)
    if flush:
        add(0x02, address('STATUS'))
        add(0x02, address('LOG_COUNT'))
        for port in range(4):
            if flush >> port & 1:
                add(0x02, PORT_STATUS[port])
        add(0x01, CONTROL, flush << 8)
        add(0x02, address('LOG_COUNT'))
    return commands
