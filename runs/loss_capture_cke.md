# Link loss at the capture end, and CKE through a PLL0 unlock

Runs on commits d3ce15e to d383faf, Verilator 5.046, seed 1, three runs at a time:
`make -C tb/top` for single tests and the full list, `make -C tb/unit/history
verilator icarus wrong`, `make -C tb/unit/trace all`, and `pytest tests/model`.

## Loss entry missing from the frozen history (`pull_capture`)

The history wrote a loss entry only at the port's `flush_done`, after the 512-cycle
flush walk, while the capture froze once the released cycle reached its end. A pull
whose last good cycle was 0x1193, inside a capture ending at 0x1196, therefore never
reached port 1's ring (`missing  port 1 history entry 096`). The first fix wrote the
entry right after the port's drain instead. `pull_capture` then passed, but
`pull_after_hit` failed with one extra entry in port 1's ring: its breakpoint comes
from a record drained after the loss, so it is a late summary, and in the window
before the breakpoint pulse pulled the commit cycle back to 0x112c the early entry
(last good cycle 0x112c) committed.

```
FAIL: port 1 history holds 462 entries, expected 461
  extra    port 1 history entry 1cd: 00000000000000010000000225800000000112c7
queue: releases at the deadline 0, late summaries 3, dropped summaries 0
```

The entry is now written at `flush_done` again, and the history does not freeze while
a loss entry waits whose last good cycle is before the commit cycle. The unit
testbench used to pulse the loss right after the port's last events; it now pulses
`flush_done` 512 to 575 cycles later and holds the port's events meanwhile. Its first
version released those events in the cycle of `flush_done`, which put them ahead of
the entry and failed `pull_capture` and `trace_mix` there; they now wait four more
cycles, as after a real flush.

## Loss record at the capture end (`pull_after_hit`)

The merge let a loss record leave when its cycle, the last good cycle, was at or
before the capture end, and stored `0000000100000002258000000002258f` where the model
and the history keep nothing. The specification now says that a loss belongs to the
capture when its first lost cycle is at or before the end, and the merge keeps a loss
record of the end cycle itself back. It also waits for a loss record that belongs to
the capture and has not left its FIFO before it stops.

## CKE through a PLL0 unlock

The controller's reset took CKE low. A trace unit run that resets `clk_sdram` 100 µs
into the power-up wait shows it on the old RTL:

```
SDRAM violation at 100104.000 ns: power-up wait: CKE 0 before initialization completed
RESULT: FAIL (1 errors)
```

CKE now has a power-on reset of its own and stays high, and the controller repeats the
whole sequence from the 200 µs wait (`reset: SDRAM initialized 200584.9 ns after the
release`, no violation).

At the top level the three core-reset tests no longer reach the power-up wait: the
testbench starts the prototype once the SDRAM has initialized, so PLL0 unlocks later.
With CKE held they failed on the tREFI rule instead, because PLL0 stops the SDRAM
clock and no refresh can be sent without it:

```
SDRAM violation at 288704.000 ns: tREFI: no refresh for 24160.0 ns, limit 7812.5 ns
```

The same line appears with the old CKE reset, since the rule does not look at CKE.
Commit 97949b4 had turned this one gap into a note, and the later merge of the SDRAM
model had lost it. The testbench now leaves out at most one tREFI violation per stop
of the reference clock and prints `note: 1 SDRAM refresh gap(s) across 1 stop(s) of
the reference clock, not counted`.

## Results

| Test | Before | After |
|---|---|---|
| `pull_capture` | fail, 1 history entry missing | pass, 113 checks |
| `pull_after_hit` | fail, `TRACE_STORED 1` | pass, 128 checks |
| `core_reset`, `core_reset_stopped`, `core_reset_first` | fail, 1 SDRAM violation each | pass, 23, 25 and 59 checks |
| `pull_capture_wrong`, `pull_after_hit_wrong`, `core_reset_first_wrong` | fail on their lines | fail on their lines |
| history unit, Verilator | `history_post_max` and `stop_1mhz` fail (old RTL run on 5 cases only) | 37 of 39 pass; the same two fail |
| history unit, Icarus | | 8 of 8 pass, `wrong` fails as it should |
| trace unit, `make all` | pass | pass, with the new power-up wait run |
| model unit tests | not run | 274 pass, 3 of them new |

Without the freeze hold, the history unit cases `pull_capture` and
`cable_pull:inside` fail on port 1's missing entry.

## Not run

Synthesis, the crossing check on the netlist, and place and route were not run, so
the new `rst_sdram_power` synchronizer and the CKE registers are unchecked there. The
out-of-context runs of the history and trace units (`make ooc`) were not repeated
after the change. Of the planted faults, rows F001 to F004 were run from a copy of the
table and all four were caught; F005, whose check is `make sim` on a rebuilt copy of
the pod, was not run.

The full list (`make -C tb/top full`, 74 runs) passed 73 in 48 minutes; the one
failure is `trigger_live`, listed in Known issues. `make sim` passed its 4 runs in
3.6 minutes.
