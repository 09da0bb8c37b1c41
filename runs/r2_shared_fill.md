# Shared user-table fill

Tools: yosys 0.69, nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13. LUT sites count
each LUT4 once, each CCU2C twice and each `TRELLIS_DPR16X4` six times.

The per-port fills were replaced by one engine beside the register bank (62e316a),
as in Matchers, release 2 design, section Fill and hold-off. The engine's hold flags
were then decoded from its walk state rather than registered (914b99a). A third change,
the beat test taking the table lookup at C6 (9a7eef6), was reverted (5a4c64f) because
the whole-design count rose with it. The port core's sources are the same in 62e316a
and 5a4c64f.

## Port core out of context

`make -C tb/unit/portb ooc` (flat synthesis, DP16KD as black boxes), before and after
the change:

| Commit | LUT4 | CCU2C | DPR16X4 | LUT sites | FF | DP16KD |
|---|---:|---:|---:|---:|---:|---:|
| fe005c6, per-port fill | 4,123 | 1,181 | 195 | 7,655 | 4,203 | 12 |
| 62e316a, shared fill | 3,950 | 1,178 | 195 | 7,476 | 4,235 | 12 |

The port loses 179 LUT sites and gains 32 flip-flops, the registered entry, words,
write enable and hold flag less the old fill counter.

Place and route at 100 MHz, `--placer static`, one thread a seed, seeds 1 to 3 side
by side and seed 4 after them:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| 2fef0b3, per-port fill (run record Release 2 matchers) | 107.41 | 110.22 | 105.34 | |
| 62e316a, shared fill | 106.29 | 90.38 (FAIL) | 109.69 | 113.53 |
| 9a7eef6, lookup at C6 (reverted) | 110.06 | 104.19 | 108.58 | |

Figures are MHz after routing. Seed 2 of 62e316a misses on the release 1 ID table loop,
from `c2_fwd3` through the next-slot LUT RAM into the ID table's DIA, which the change
does not touch:

```
Info: 2.01 ns logic, 9.05 ns routing
ERROR: Max frequency for clock 'clk': 90.38 MHz (FAIL at 100.00 MHz)
```

Seeds 1 and 3 end on the same loop (7.39 and 7.10 ns of routing) and seed 4 on the ID
table's `c3_entry` register. The loop's small margin on some placements is listed in
the known issues, and this seed is one more case of it. The pod runs the port core at
75 MHz. The engine was not timed alone.

## LUT bar

`make lut-bar`'s two syntheses (`flow/unit_sites.sh`, `flow/lut_bar.py`), release 1.0
as 90a2891 with release 2's limit compare, run once and compared with each commit:

| Commit | Added over the units that grow | Bar | Verdict |
|---|---:|---:|---|
| 2fef0b3, per-port fill (run record LUT bar) | 1,672 | 988 | FAIL |
| 62e316a | 1,127 | 988 | FAIL |
| 914b99a | 1,117 | 988 | FAIL |
| 9a7eef6 (reverted) | 1,142 | 988 | FAIL |

The per-unit table of 914b99a is in the run record LUT bar of the second release.
At 9a7eef6 `beat_match` grew by 40 and `ctx_pipeline` shrank by 30, so the design
grew by 10, and because `ctx_pipeline` then fell below release 1 its saving did not
count either. In the hierarchical port core synthesis alone the same change had shown
beat_match +12 and ctx_pipeline -18 a port, which is why it was tried.

The count from release 1.0 includes 65 LUT sites of release 1.1's fixes. Release 1.1
(fa9d189) synthesized the same way against 914b99a gives 1,061, still over 988.

## Whole design

`make pack-check` on 62e316a (it runs `make synth` first): synthesis passes with
35,566 LUT4, 7,842 CCU2C, 1,078 `TRELLIS_DPR16X4`, 53,309 flip-flops and 157 DP16KD,
and the packer passes:

```
Info: 	              DP16KD:     157/    208    75%
Info: 	        TRELLIS_COMB:   60444/  83640    72%
pack-check: PASS, the netlist packs (placement and routing not run):
```

Place and route of the whole image was not run.

## Benches

| Bench | Commit | Result |
|---|---|---|
| `tb/unit/fill/run.sh` (Icarus) | 62e316a, 914b99a, 9a7eef6 | pass; the twin with its hold-off moved by one cycle fails as it must |
| `tb/unit/host/run.sh` | 62e316a | pass, planted miss seen |
| `make lint` | 914b99a, 9a7eef6 | pass |
| `make -C tb/top user-tests JOBS=4` | 62e316a | 13 of 14 pass, `user_w_replay_write` fails |
| `make -C tb/unit/seq icarus verilator` | ce759d7 | pass |
| `make -C tb/unit/portb all` | ce759d7 | stops at its first case, `acceptance_p0`: 298 failures over 2,568 events, all extra hits |

`user_w_replay_write` expects the 16-cycle hold-off of the per-port fill. With 136
cycles, two hits that it expects after the hold-off fall inside it:

```
FAIL: port 0 HITS 2, expected 4
FAIL: every hit against the model: 2 missing, 0 extra
hold-off of port 0: 1 write(s), core cycles 18909 to 18924, measured line: holdoff 0 0000001048 5 c
```

The later breakpoint, capture end and histories differ from the model for the same
reason. The other user tests and every wrong-expectation twin pass. The top-level
tests and the model follow the new hold-off in separate work, so they were not edited
here.

The port core bench ties the user tables to pass every field, before this change
through zero user registers and now through tables that are never written, while the
acceptance traffic has carried user conditions since the release 2 tests were merged
(6d2a58d). Its extra hits are the events that those conditions reject in the model
(`FAIL event 58: ... hit c0, expected ... hit 00`). We take it to fail on fe005c6 in
the same way, but the bench was not run there. The netlist smoke test, `make full` and
the routed checks were not run on these commits.
