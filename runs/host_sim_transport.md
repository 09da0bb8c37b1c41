# Simulation transport for host software

Tools: Verilator 5.046, Python 3.11. RTL of release 2.0 (e05e303); testbench, bridge and
scripts of commit 0a871b8 (`make -C tb/top host-sim`, `doc/host_sim_transport.rst`). The
machine was shared with other builds and runs, with a load average between about 8 and
48 on 15 cores, so the speed figures below are for that load.

The build takes about 8 minutes at `JOBS=3` (7 min 10 s, 8 min 35 s), against about an
hour for the pod build with the probes on the same machine. The probes are left out of
the transport build.

## First runs and fixes

The first smoke run answered `time` with `error unknown command`. Verilator's `$sscanf`
returns -1, not the count of fields read, when a line has fewer words than the format
(`"time"` against `"%s %s %s"`), which a small test module confirmed. The bridge now
splits a control line into words itself.

The first rate run stopped with a division by zero: `usb` gave the same time, 0 ns, for
the last byte each way. An `always @(host.usb.bytes_to_pod)` on the model's counter is
never woken in this build. The bridge now compares the counters one nanosecond after
every USB clock edge, so a pin time is exact to one USB clock (16.7 ns).

Reading the idle rule again before the acceptance run showed that `wait` mode would
block while the prototype sat at one of the runner's own pauses (a restore or a resume
hold), because the runner looks at the prototype every 100 ns and the prototype was not
clocking in between. Each pause would then have cost one wall second per USB clock.
The rule now treats the traffic as busy whenever its state is `running`.

The first acceptance run in `wait` mode then sat for minutes after the scenario was
loaded: every command took one wall second and 500 ns of simulated time. The bridge
reads the control socket in the same clock in which it tests for idle, so a control
line that had just arrived was in its buffer, not in the socket, and the blocking wait
ran to its one-second limit. A complete line waiting in the buffer now counts as busy,
and a register read takes about 0.04 s of wall time in `wait` mode (commit 3a994b0).

| Run | Before | After |
|---|---|---|
| `host_sim_smoke.py` | `FAIL: time: error unknown command` | ID `42504f44`, VERSION `00020000`, pass; twin fails on `ID 42504f44, expected 42504f45` |
| `host_sim_rates.py` | `ZeroDivisionError` after the capture froze | rates below |
| `host_sim_acceptance.py --idle wait` | about 1 s of wall time a command, stopped by hand | pass, the same stops and log as in `run` mode |

## Results

`make -C tb/top host-sim-smoke`: pass, simulation `6 passed, 0 failed`, the twin fails
as it must. `make -C tb/top host-sim-acceptance`: the three stops at cycles `15a7`,
`165d` and `1736`, `LOG_COUNT 19, BREAK_COUNT 3`, every log entry equal to the model's,
pass; its twin fails with `FAIL: breakpoint log: 1 missing, 1 extra, 19 read, 19
expected`. The same script with `--idle wait` passes with the same three stops.

`make -C tb/top host-sim-slow-stop` (1 MHz, `POST_COUNT` 100): the first breakpoint at `15a1`, the stop
with `15a2` in progress, `pass: CAPTURE_END 00000015a1, expected 00000015a1`, the other
two stops at `1658` and `1731` and the same log, pass; its twin expects `c + P` and
fails with `FAIL: CAPTURE_END 00000015a1, expected 0000001605`. Each run takes about
three minutes of wall time for 2.4 ms of simulated time.

`host_sim_rates.py`, two runs (the first at a load of about 48, the second at about 9):

| Figure | First run | Second run |
|---|---|---|
| idle, `run` mode, 20 s wall | 11,009 ns a wall second | 15,162 ns a wall second |
| idle, `wait` mode, about 5 s wall | 66.6 ns a wall second (before the change to one-second waits) | 16.7 ns a wall second |
| acceptance traffic, 1,447 prototype cycles to the first stop | 14,364 ns a wall second | 12,538 ns a wall second |
| history of port 0, 10,240 words | not reached | 1,229,082 ns at the pins, 8.331 M words/s, 85.9 s wall |
| trace ring, 1,220 records, 4,880 words | not reached | 390,965 ns at the pins, 12.482 M words/s, 31.1 s wall |

From the second run a full ring of 4,194,304 records (16,777,216 words) takes 1.34 s
at the pins, and the four histories 4.9 ms. The history rate is 9 core cycles a word,
not the "about six" that the interface gives; this is listed in the known issues and
was not looked into.

`make -C tb/top smoke` on this branch (pod build without `HOST_BRIDGE`): `link_events`,
`negative`, `reorder` and `saturate_stalls` pass, 4 passed, 0 failed.

The remaining commands were tried once by hand on the `reorder` folder (not a committed
test): `period 200` after `start 100` took the prototype from 50 to 25 and 26 cycles per
5 µs, `pull 0` took port 0's `PORT_STATUS` from `19` to `08` and `STATUS` bits 11 to 8
from `f` to `e`, `restore 0` brought both back with `LOSSES` 1, `trigger 0` was
answered, and `hold 1` on a passed cycle was refused with `error cycle 0000000001 has
passed`. The simulation closed on the data connection with `6 passed, 0 failed`.

## Not run

The full list, the four-state run and the netlist smoke test were not run on this
branch; the bridge is compiled only with `+define+HOST_BRIDGE`, and the FT232H model's
transmit limit is zero unless the bridge sets it. A full trace ring was not read in
simulation. A transaction held open across a settings load was not run through the
transport. No committed test uses the `period`, `pull`, `restore` and `trigger`
commands, which were tried by hand only (above).
The rate figures were taken before the change of commit 3a994b0, which touches only the
idle test of `wait` mode.
