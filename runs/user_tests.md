# Range 16 and 17 and user tests at the top level

The top-level testbench gained a check of every hit against the model (`+hit_checks`),
`COND_USER` writes sent back to back (`+user_burst`), writes placed by a `holdoff`
line with the hold-off measured at C5, and a core reset inside a fill. The seven
tests and their twins (Verification, Ranges 16 and 17 and the user test) ran twice:
on the release 1 RTL, where they must fail, and on a merge of the release 2
specification and model (commit 533f77b), the release 2 RTL (commit bd01bd1) and the
testbench (commit d464ebf).

## Release 1 RTL

`make -C tb/top -o build/tb/pod/Vtb_pod full JOBS=3` on the RTL of commit 90a2891 with
the testbench of commit 74f10b0 and the Makefile of commit 6d2a58d, scenarios from the
release 2 specification: 81 of 96 runs passed.

| Runs | Result |
|---|---|
| the release 1 list | pass, but `trigger_live` (listed) and `acceptance` |
| `acceptance` | fails: `port 0 HITS 848, expected 118`, `every hit against the model: 6 missing, 2938 extra`, the port 2 breakpoint moves (release 1 keeps 16 range select bits, so conditions 4 to 7 select no range, and has no user test) |
| the seven new tests | fail as they must, for example `range16_17`: `port 0 HITS 17, expected 12`, `5 missing, 10 extra`; `user_w_replay_write`: `holdoff line 0: its COND_USER writes reach port 0` |
| the seven twins | six fail without their line, because release 1 gives other hits; `user_reset_mid_fill_wrong` passes, since release 1 reads the unmapped register as zero |

`acceptance_wrong` and `acceptance_trace_wrong` pass on release 1, because the moved
breakpoint and the changed trace record are still wrong there.

## Release 2 merge

The build (Verilator, seed 1) found one testbench fault first. The power-up check
still wanted `VERSION` 0x00010000, which the interface now gives as 0x00020000, so
every run failed once. The check now takes the interface's value, and `+version`
gives the old one for a run on release 1. The twins whose hit line names a read also
failed, because the testbench printed `condition 0  read` with the padding that a
conditional string operator gives, and the twin lines have one space.

| Run | Before | After (commit d464ebf) |
|---|---|---|
| `make -C tb/top user-tests` | 4 of 14 (only the VERSION failure in the tests) | 14 of 14 |
| `acceptance`, `acceptance_wrong`, `acceptance_trace_wrong` | not run | 3 of 3, `hits: 472 expected, 472 from the port cores` |
| `reorder`, `anomalies`, `link_events`, `cable_pull` with `+hit_checks` | not run | pass, 7, 29, 3 and 4 hits equal to the model |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5" JOBS=5` | not run | 5 of 5, 10,401 cycles each (0x1000 to 0x38A0), 2,394, 2,435, 2,409, 2,419 and 2,318 hits equal to the model, 3 breakpoints each, 288 to 299 s a seed |

Lines from the passing runs:

```
range16_17:               hits: 12 expected, 12 from the port cores
user_w_replay_write:      hold-off of port 0: 1 write(s), core cycles 18909 to 18924, measured line: holdoff 0 0000001048 5 c
user_writes_back_to_back: 8 COND_USER writes back to back, at most 14 core cycles apart at the ports
user_reset_mid_fill:      core reset 4.5 core cycles after the COND_USER write reached the settings bus
user_random:              hits: 297 expected, 297 from the port cores
```

The same runs on a merge with the later release 2 commits (specification a8d56d4,
RTL 9f626f3, whose user tables are explicit DP16KD cells) gave the same results:
`make -C tb/top user-tests` 14 of 14, `acceptance`, `acceptance_wrong` and
`acceptance_trace_wrong` pass, and
the replay write again measured `holdoff 0 0000001048 5 c`. `acceptance-long` was
not repeated there.

## Placing the replay write

`user_w_replay_write` must land its write so that the hold-off starts at the C5 cycle
of event 5 of cycle 0x1048. With the write sent at the start of the record's frame it
started at event 0 (`holdoff 0 0000001048 0 f`), six cycles early. Delays of 70 to 100
ns after the frame start gave these lines:

| Delay (ns) | Port 0 skew (ns) | Measured line |
|---|---|---|
| 70, 72 | 0 | `4 d` |
| 74 to 90 | 0 | `6 b` |
| 100 | 0 | `7 a` |
| 70 | 4, 8 | `4 d` |
| 70 | 12 | `5 c` |
| 78 | 12 | `6 b` |

The FT232H clock runs at 4/5 of the core clock, so the write reaches the settings bus
in only four of every five core cycles, and with port 0 on its default skew event 5
falls on the fifth. Sending port 0's records 12 ns later moves the replay by one core
cycle. The test runs with `+skew0_ns=12 +holdoff_delay_ns=70`. Landings of `4 d` gave
a missing hit against the model made for `5 c`, and `6 b` gave the same hits, so
only the measured line tells those two apart.

## Not run

The full list was not run on the release 2 merge, only the runs above. The timing of the replay write holds for
this RTL and Verilator's fixed clock phases; a change in the bridge's or the
receiver's latency moves the landing, which the run then reports as a failure with
the measured line.
