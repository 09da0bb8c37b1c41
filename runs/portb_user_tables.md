# Port core bench with the user tables written

Tools: Verilator 5.046, Icarus 13, python3 3.11. Baseline is commit e05e303 (release
2.0 documents on the a20674e RTL). No RTL changed.

## Cause and fix

`make -C tb/unit/portb all` failed on 19 Verilator cases: every port of `acceptance`,
`user_match`, `user_random` and `user_two_ports`, and `user_w_replay_p0`,
`user_writes_back_to_back_p2` and `user_wrong_last_p0`. The bench tied the port's
table write port and hold to zero, so the tables kept their all-pass contents and every
condition with a user mask fired on every user field. The misses were all extra hits
or hits on more conditions than the model gives, for example:

```
acceptance_p0: tb_port_core FAILED: 298 failures over 2568 events
FAIL event 58: cycle 0000001033 kind 0 hit c0, expected cycle 0000001033 kind 0 hit 00
```

The bench now stands in for the fill engine. `make_case.py` turns the `COND_USER`
writes of a settings cycle into a walk made once the port is quiet, and the writes of a
holdoff line into a walk started as the line's first event reaches C4. The bench works
each word from the user test as reject bits, holds the port over every walk and over
the reset walk, and checks at C5 that exactly the holdoff line's events are held off
(Verification, Port core bench).

## Results

| Part of `all` | Before (e05e303) | After (0577c06) |
|---|---|---|
| `verilator`, 179 cases | 160 pass, 19 fail | 179 pass |
| `gaps` | 6 pass | 8 pass at 40 %, `user_two_ports_p1` passes at 80 % with 2 restarts |
| `icarus` | 17 pass | 20 pass |
| `wrong`, `mutants`, `rules`, `queue` | each copy and twin fails | unchanged |
| `tables` (new) | | 3 wrong-word twins fail on 1, 3 and 5 events, 4 moved hold-offs fail on the hold-off check |
| wall time, `-j3`, empty build folder | 1 min 44 s, with `-k` past the failures | 2 min 1 s (91d1b1d), 3 min 9 s (0577c06, load average 24 on 15 cores) |

```
user_two_ports_p1 with long gaps: tb_port_core user tables: 2 walks, 2 restarts, 1 holdoff lines, 87 events held off
acceptance_p0 with table 0 entry 5 condition 4 wrong: pass (events that differ: 3)
user_w_replay_p0 with the hold-off moved by -1 event: pass (FAIL event 76 at the match stage held off outside every holdoff line)
```

The bench is now part `portb-unit` of `make test`, where it took 137 s run alone with
three jobs. The whole of `make test` was not run on this branch, and `make -C
tb/unit/portb ooc` (nextpnr) was not run.
