# User tests: measured hold-off, walk ties and the first write after a core reset

Three changes to the top-level user tests, run in Verilator 5.046 on seed 1 with the
release 2.0 RTL, on a machine shared with other builds and runs (load 9 to 17).

`user_w_replay_write` and `user_two_ports` used to place their `COND_USER` writes at
given events by the time the host's write took to reach the bank, and failed on the
holdoff line whenever that time changed. They now read each line's span from
`PORT_STATUS` bit 6 once it is over (`+measured_holdoffs`), write the scenario's
events with the measured lines into the run's `.model` folder, run
`model/run_model.py --events` on them and load its results before anything is
compared. The span is still checked against the interface's hold-off worked from the
settings bus, and it must cover events of the record that the scenario aims at. The
twins run `tb/top/user_twins.py` on the measured events with their one change.

`user_walk_tie` aims a write of port 1's `COND_USER[0]` at 137, 135 and 136 core
cycles after a stale write of the same register on the settings bus, with port 0
pending behind it, and `user_first_write` sends port 0's `COND_USER[0]` as the first
command after a core reset. Both run `user_match` afterwards with every hit checked.

## Runs

`make -C tb/top -j 3` on the result files of the tests, with the build of commit
51ce08d's testbench minus the last fix below.

| Run | Result |
|---|---|
| `user_w_replay_write` | pass, 126 checks, 132 s; measured `holdoff 0 0000001048 5 c`, the scenario's line |
| `user_w_replay_write_wrong` | fails as it must: `missing  hit port 0 condition 1 write id 70 cycle 0000001060` |
| `user_two_ports` | pass, 134 checks, 139 s; measured `holdoff 2 000000103e 0 2d` and `holdoff 1 0000001040 0 57`, port 1 ending 136 cycles after port 2 |
| `user_two_ports_wrong` | fails as it must: 24 missing hits of port 1, first `missing  hit port 1 condition 0 read id 0c cycle 0000001053` |
| `user_walk_tie` | pass, 154 checks, 74 s; 5 attempts for the three distances |
| `user_walk_tie_wrong` | fails as it must: `extra    hit port 1 condition 0 read id 09 cycle 000000106d` |
| `user_first_write` | fail, 130 passed, 1 failed (below) |
| `user_first_write_wrong` | fails on its line, `missing  hit port 0 condition 0 write id 41 cycle 0000001038`, and on the same testbench fault |

Port 1's `PORT_STATUS` bit 6, counted from the stale write's bus cycle:

```
walk tie: B 137 core cycles after A ..., port 1: 2 to 137 139 to 409, port 0: 16 to 273
walk tie: B 135 core cycles after A ..., port 1: 2 to 272, port 0: 16 to 408
walk tie: B 136 core cycles after A ..., port 1: 2 to 273, port 0: 16 to 409
```

At 136 the write reaches the engine in the walk's last cycle, the walk restarts ahead
of the pending port 0, and port 1 has no free cycle. At 137 port 0 walks first and
port 1 is free for exactly one cycle. The interface said neither before, and the
testbench's hold-off reference let port 0 go first at 136; both now follow the RTL.

`user_first_write` showed the write on the settings bus 1,035 core cycles after
`rst_core` was released, against the reset fill's 40, and 46 of 46 hits equal to the
model, with port 0's condition 0 firing once on `AWUSER` 0x0A35 and not on the nine
writes that its twin, with the register at zero, expects to hit. Its one failure was
the testbench's: it read `PORT_STATUS` once right after the links relocked, within
the 136 cycles of the walk that the write had started, and saw bit 6 set
(`PORT_STATUS 00000049`). The check now polls the bit to zero.
With that fix, on a build of commit eeceba7's testbench, `user_first_write` passes
(131 checks, 92 s, the same 1,035 cycles and 46 of 46 hits) and
`user_first_write_wrong` fails on its line and on `port 0 HITS 7, expected 16`, and
nothing else.

The other seven user tests and their twins ran on the same build: every test passes
(`user_random` 224 s the longest) and every twin fails on its line. With the eight
runs above, the summary of the user group (`make -C tb/top summary` over the list of
`user-tests`) read `21 passed, 1 failed`, the one being `user_first_write` before its
fix, so all 22 now pass or fail as they must. The group's own target was not started
as one command, and the other 20 runs were not repeated on the fixed build, whose
change touches only `user_first_write`.

## Not run

The coverage list, other Verilator seeds and the full top-level list were not run on
this testbench. The five coverage notes added with it rest on reading the lines, not
on a coverage build.
