# User tests on the shared fill

The interface now gives one fill engine for the user tables of all four ports
(Interface, User tables and hold-off): a walk holds its port off for 136 core
cycles, a port written while another walks waits for it, and the reset fill holds
every port to cycle 40. The model, the scenarios and the top-level user tests were
brought to those rules, and the tests gained a check of `PORT_STATUS` bit 6 against
the hold-off in every core cycle (`+holdoff_checks`), `user_two_ports` and
`user_reset_pass`, each with a twin. They ran first on the per-port RTL of the
release 2 state, to check the testbench itself, and then on a scratch merge of this
branch with the shared-fill RTL (commit 62e316a), built once with Verilator (19 min).

## Testbench on the per-port RTL

The per-port RTL fills in 16 cycles, so the runs used the testbench's own switches
for that design (`+walk_cycles=16 +reset_held=16 +user_per_port`). The replay write
started its hold-off exactly at the C5 cycle of its event 5 (core cycle 18909) and bit
6 fell 16 cycles later, so the write and event alignment of the new checks is right.
After a core reset the per-port RTL first passed user 0x1234 at match stage 18, and
its bit 6 read 0 in cycle 1 and 1 in cycles 2 to 17. Its fill starts one cycle after
the port's reset copy releases, one cycle later than its interface said. No event can
reach a port that early, so it was never seen before, and that design is replaced.

## Shared-fill merge

`make -C tb/top user-tests JOBS=5` gave 17 of 18 on the first run. `user_two_ports`
failed with `hold-off covers the events of the holdoff line: 2 0000001040 0 2d
measured, 2 000000103f 0 2d given` and 5 missing and 3 extra hits. Its hold-off
spans and bit 6 were right (port 1's hold-off ended 136 cycles after port 2's). The
fault was in the scenario: the testbench sends a line's writes a set time after the
frame of the line's own cycle, and with 70 ns the writes landed in the next record,
so each correction of the line moved the writes by one more frame. With the writes
sent at the frame start (no `+holdoff_delay_ns`) the line for port 2 places its own
writes, and the measured lines were committed.

| Run | Before | After |
|---|---|---|
| `user_two_ports` | fail, lines `103f 0 2d` and `1041 0 56` given, `1040 0 2d` and `1042 0 56` measured | pass, `103e 0 2d` and `1040 0 57`, 494 hits equal to the model |
| `user_two_ports_wrong` | pass | pass, fails on `missing  hit port 1 condition 0 read id 0c cycle 0000001053` |
| the other 16 user tests and twins | 16 of 16 as expected | not rerun, no input changed |

Lines from the passing runs:

```
user_w_replay_write:      hold-off of port 0: 1 write(s), core cycles 18909 to 19044 (PORT_STATUS bit 6 to 19044), measured line: holdoff 0 0000001048 5 c
user_two_ports:           hold-off of port 2: 1 write(s), core cycles 18806 to 18941 (PORT_STATUS bit 6 to 18941), measured line: holdoff 2 000000103e 0 2d
user_two_ports:           hold-off of port 1: 1 write(s), core cycles 18820 to 19077 (PORT_STATUS bit 6 to 19077), measured line: holdoff 1 0000001040 0 57
user_two_ports:           hold-off of port 1 ends 136 core cycles after port 2's (PORT_STATUS bit 6)
user_reset_pass:          after the core reset: user 1234 first passes every condition of port 0 at match stage 41, PORT_STATUS bit 6 of every port first 0 in cycle 41
user_reset_mid_fill:      core reset 5.5 core cycles after the COND_USER write reached the settings bus
user_writes_back_to_back: 8 COND_USER writes back to back, at most 14 core cycles apart at the ports
```

`user_reset_pass_wrong` failed as it must on `first match stage passing user 1234 is
41, expected 17`. The model tests (`tests/model`, 431) pass, and every planted wrong
model in `test_model_release2.py` is caught, the per-port 16-cycle fill among them.

The 18 user tests and twins ran again on a merge with the later shared-fill RTL
(commit c6a85d4, whose hold flags are decoded from the walk state) in a fresh build:
`make -C tb/top user-tests` 18 of 18 as expected, with the same lines. The whole
`make -C tb/top full` list ran on the first merge (commit 62e316a): 111 of 112, and
the one failure is `trigger_live`, which is a listed miss. `acceptance` passed with
its two twins failing as they must. The list was not repeated on commit c6a85d4.
