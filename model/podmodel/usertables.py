"""User tables of one port, their fill and hold-off, core cycle by core cycle."""

CONDITIONS = 8
NIBBLES = 4
ENTRIES = 16
PORT_SETTING_DELAY = 3     # bank sees a write in cycle 0, the port register holds it from 3
RESET_COPY_DELAY = 1       # the port's reset copy releases one cycle after rst_core


def entry_word(values, masks, nibble, entry):
    """Bit c set when condition c accepts nibble value `entry` in nibble `nibble`."""
    word = 0
    shift = 4 * nibble
    for condition in range(CONDITIONS):
        value = values[condition] >> shift & 0xF
        mask = masks[condition] >> shift & 0xF
        if not (entry ^ value) & mask:
            word |= 1 << condition
    return word


def direct_hits(values, masks, user):
    """The user test written as the specification gives it."""
    return sum(1 << c for c in range(CONDITIONS) if not (user ^ values[c]) & masks[c])


class UserTables:
    """Call cycle() once for every core cycle of the port. Block RAM keeps its
    contents through a reset, so the tables start with whatever `contents` holds."""

    def __init__(self, contents=None):
        self.values = [0] * CONDITIONS
        self.masks = [0] * CONDITIONS
        self.tables = contents or [[0xFF] * ENTRIES for _ in range(NIBBLES)]
        self.entry = None          # next entry of a running fill
        self.in_reset = False
        self.held = False
        self.now = -1

    def cycle(self, write=None, reset=False):
        """One core cycle. `write` is (condition, data) in the cycle the port's
        register takes it; `reset` is the port's reset copy in this cycle. Returns
        True when an event whose match stage is this cycle is held off."""
        self.now += 1
        if reset:
            self.values = [0] * CONDITIONS
            self.masks = [0] * CONDITIONS
            self.entry = None
            self.in_reset = True
            self.held = True
            return True
        if self.in_reset:
            self.in_reset = False
            self.entry = 0
        if write is not None:
            condition, data = write
            self.values[condition] = data & 0xFFFF
            self.masks[condition] = data >> 16 & 0xFFFF
            self.entry = 0
        self.held = self.entry is not None
        if self.held:
            for nibble in range(NIBBLES):
                self.tables[nibble][self.entry] = entry_word(self.values, self.masks, nibble,
                                                             self.entry)
            self.entry = self.entry + 1 if self.entry + 1 < ENTRIES else None
        return self.held

    def lookup(self, user):
        """Conditions that accept `user` on an event whose match stage is the cycle
        just run; none while held off."""
        if self.held:
            return 0
        hits = (1 << CONDITIONS) - 1
        for nibble in range(NIBBLES):
            hits &= self.tables[nibble][user >> 4 * nibble & 0xF]
        return hits


def held_cycles(writes=(), reset_release=None, last=None):
    """Held-off cycles, counted like the interface's hold-off table: `writes` are
    the cycles in which the register bank sees COND_USER writes, `reset_release`
    the first cycle with rst_core released (the reset runs before it)."""
    seen = {cycle + PORT_SETTING_DELAY: (0, 0) for cycle in writes}
    start = 0 if reset_release is None else reset_release + RESET_COPY_DELAY
    if last is None:
        last = max(list(seen) + [start]) + ENTRIES + 2
    tables = UserTables()
    held = []
    for cycle in range(last + 1):
        in_reset = reset_release is not None and cycle < start
        if tables.cycle(seen.get(cycle) if not in_reset else None, reset=in_reset):
            held.append(cycle)
    return held
