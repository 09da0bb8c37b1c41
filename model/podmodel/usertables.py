"""User tables of the four ports and the fill engine they share, core cycle by core cycle."""

PORTS = 4
CONDITIONS = 8
NIBBLES = 4
ENTRIES = 16
EVERY = (1 << CONDITIONS) - 1

WRITE_DELAY = 3            # bank sees a write in cycle 0, the engine takes it in cycle 3
WALK = 136                 # 128 copy reads and the path of the last word to the tables
RESET_FILL = 41            # cycles 0 to 40 after the release of rst_core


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


class FillEngine:
    """Call cycle() once for every core cycle. Block RAM keeps its contents through a
    reset, so the tables start with whatever `contents` holds (one list of four tables
    a port)."""

    def __init__(self, contents=None):
        self.copy = [[0] * CONDITIONS for _ in range(PORTS)]
        self.tables = contents or [[[EVERY] * ENTRIES for _ in range(NIBBLES)]
                                   for _ in range(PORTS)]
        self.pending = [False] * PORTS
        self.walking = None
        self.step = 0
        self.words = [0] * NIBBLES
        self.reset_left = 0
        self.in_reset = False
        self.held = [False] * PORTS
        self.walks = []            # (port, first cycle, last cycle) of every walk begun
        self.now = -1

    def values(self, port):
        return [word & 0xFFFF for word in self.copy[port]]

    def masks(self, port):
        return [word >> 16 & 0xFFFF for word in self.copy[port]]

    def cycle(self, writes=(), reset=False):
        """One core cycle. `writes` are (port, condition, data) in their cycle 3;
        `reset` is rst_core in this cycle. Returns the held-off flag of each port for
        an event whose match stage is this cycle."""
        self.now += 1
        if reset:
            self.pending = [False] * PORTS
            self.walking = None
            self.in_reset = True
            self.held = [True] * PORTS
            return list(self.held)
        if self.in_reset:
            self.in_reset = False
            self.reset_fill()
        if self.reset_left:
            self.reset_left -= 1
            self.held = [True] * PORTS
            return list(self.held)

        for port, condition, data in writes:
            self.take(port, condition, data)
        if self.walking is None and any(self.pending):
            self.start(self.next_port())
        self.held = [self.holds(port) for port in range(PORTS)]
        if self.walking is not None:
            self.walk_step()
        return list(self.held)

    def reset_fill(self):
        self.reset_left = RESET_FILL
        self.copy = [[0] * CONDITIONS for _ in range(PORTS)]
        self.tables = [[[EVERY] * ENTRIES for _ in range(NIBBLES)] for _ in range(PORTS)]

    def take(self, port, condition, data):
        self.copy[port][condition] = data & 0xFFFFFFFF
        if port == self.walking:
            self.step = 0
        else:
            self.pending[port] = True

    def next_port(self):
        return self.pending.index(True)

    def start(self, port):
        self.walking = port
        self.pending[port] = False
        self.step = 0
        self.walks.append((port, self.now, None))

    def holds(self, port):
        return self.pending[port] or port == self.walking

    def walk_step(self):
        """One copy read, entry v and condition c, and the table write after c = 7."""
        port = self.walking
        if self.step < ENTRIES * CONDITIONS:
            entry, condition = divmod(self.step, CONDITIONS)
            word = self.copy[port][condition]
            for nibble in range(NIBBLES):
                value = word >> 4 * nibble & 0xF
                mask = word >> 16 + 4 * nibble & 0xF
                accept = int(not (entry ^ value) & mask)
                self.words[nibble] = self.words[nibble] >> 1 | accept << CONDITIONS - 1
            if condition == CONDITIONS - 1:
                for nibble in range(NIBBLES):
                    self.tables[port][nibble][entry] = self.words[nibble]
        self.step += 1
        if self.step == WALK:
            self.walks[-1] = (port, self.walks[-1][1], self.now)
            self.walking = None

    def lookup(self, port, user):
        """Conditions of `port` that accept `user` on an event whose match stage is the
        cycle just run; none while the port is held off."""
        if self.held[port]:
            return 0
        hits = EVERY
        for nibble in range(NIBBLES):
            hits &= self.tables[port][nibble][user >> 4 * nibble & 0xF]
        return hits


def held_cycles(writes=(), reset_release=None, last=None):
    """Held-off cycles of each port, counted like the interface's hold-off table.
    `writes` are (cycle, port) or (cycle, port, condition, data) with the cycle in
    which the register bank sees the COND_USER write; `reset_release` is the first
    cycle with rst_core released (the reset runs before it). Returns {port: cycles}."""
    taken = {}
    for write in writes:
        cycle, port = write[:2]
        condition, data = write[2:] if len(write) > 2 else (0, 0)
        taken.setdefault(cycle + WRITE_DELAY, []).append((port, condition, data))
    start = 0 if reset_release is None else reset_release
    if last is None:
        last = max(list(taken) + [start + RESET_FILL]) + PORTS * WALK + 2
    engine = FillEngine()
    held = {port: [] for port in range(PORTS)}
    first = 0 if reset_release is None else min(0, reset_release - 1)
    for cycle in range(first, last + 1):
        in_reset = reset_release is not None and cycle < reset_release
        flags = engine.cycle(taken.get(cycle, ()) if not in_reset else (), reset=in_reset)
        for port in range(PORTS):
            if flags[port] and cycle >= 0:
                held[port].append(cycle)
    return held
