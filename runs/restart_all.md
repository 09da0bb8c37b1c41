# Restart of the whole prototype: the sequencer's released cycle

## Why no test saw it

The sequencer forgets its last released cycle once no port is live and admitted and
its queues are empty (`released_valid` falls in `rtl/seq/sequencer.sv`). A copy of
the RTL in which that line sets the flag instead of clearing it passed every part of
`make test`. No test brought every port back with a count below the last released
cycle, and with any higher count the flag makes no difference. The rule was not
written down either; it now is, in Sequencer and stop (Release rule) and the
Interface rows of `LATE_COUNT` and `RELEASED_LOW`.

## Tests added

- `restart_all` (top level, in the CI short list): on `restart_hold`, the prototype
  is held after cycle 0x1286, all four transmitter FPGAs reset together and count
  from the hold, and the prototype runs on once every port has relocked and
  synchronized. The last cycle, 0x1514, arrives as 0x28d.
- `restart_all_wrong`: the same run expecting `LATE_COUNT` to rise by 1.
- `tb_seq_restart` (sequencer unit, in `make -C tb/unit/seq all`): a run from reset
  and two restarts of every port, to cycle 0 and to one below the last released
  cycle, with a planted copy `released_kept` that carries the fault.

## Runs

| Run | Tree | Result |
|---|---|---|
| `restart_all`, Verilator seed 1 | cb1d4c0 | pass, 47 checks, 21 to 25 s |
| `restart_all_wrong` | cb1d4c0 | fails on `FAIL: LATE_COUNT rose by 0 across the restart, expected 1` |
| `restart_all` | clone of cb1d4c0 with the faulty line | fails, 45 passed, 2 failed, 26 s |
| `make -C tb/unit/seq all` | c372acc | pass, 53 checks in `tb_seq_restart`, 6 of 6 planted copies caught, 1 min 29 s |

The faulty copy's failures:

```
before the restart: RELEASED 0000001286, LATE_COUNT 0, DEADLINE_COUNT 0
FAIL: RELEASED 0000001286 at the end, expected 000000028d
FAIL: LATE_COUNT rose by 1679 across the restart, expected 0
```

and on the unit bench:

```
released_kept: caught, 9 failed checks, first: 20014000 FAIL restart to 0: late_count rose by 134
```

On the unit bench's faulty copy 21 summaries were also dropped, no cycle was
released after the restart and the breakpoint was lost.

## Found on the way

A probe copy of `restart_all`, not committed, read the capture, port 0's history and
the trace ring at each stop. The sequencer restarts in order, but the trace and the
histories keep comparing against the cycles from before the restart: the capture of
the second breakpoint holds no event with a restarted count, and after the stop
latch is released no record reaches the SDRAM while port 0's trace FIFO fills. This
is listed in the known issues (Design weaknesses). No RTL was changed.

## Not run

The full top-level list, line coverage and the netlist smoke test were not rerun.
The smoke list now includes `restart_all`, so the netlist smoke test at the next
release runs it on the synthesized netlist. Verilator seed 2 stops every top-level
run on the `user_fill` reset-walk check (known issues), `restart_all` included.
