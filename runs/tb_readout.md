# Top-level readout of capture, history, trace and latency

The top-level testbench now reads back everything the capture holds: the capture end,
every port's history ring, the trace ring in the SDRAM model, the trace and history
counters, and after the last cycle the latency registers and both histograms of every
port, each compared with the reference model record by record. Eleven readout runs and
nine wrong-expectation twins were added to the full list. Everything below was run on
the RTL of commit f708985 with the testbench of commit a6ea28a (`make -C tb/top full
JOBS=3`, Verilator 5.046, seed 1), on a machine shared with other jobs.

## Faults found on the way

| Run | Failure | Cause | Fix |
|---|---|---|---|
| `stop_1mhz`, `trace_mix` (first runs) | every trace word read back as `1eeea234`, `TRACE_STORED` right | the SDRAM model sat on the pins with no board delay, so with zero clock path the data was gone 1.5 ns before the pod's input register took it | the model gets the 3.6 ns round trip of the trace design notes (3.0 ns clock path, 0.6 ns back), as the trace unit testbench has |
| `core_reset`, `core_reset_stopped` (first full run) | `SDRAM timing (1 violations)`, `no refresh for 24160.0 ns` | the new SDRAM check sees the refresh gap while PLL0, and with it the SDRAM clock, is out of lock | the gap of a run that stops the reference clock is reported as a note; every other violation still fails |
| `pull_after_hit` (first full run) | `port 1 loss seen while its record of cycle 000000112c was still queued` | the queue probes looked the record's stamp up in a 65,536-entry core time ring at the end; the readout outlasts the ring (874 us), so the time was overwritten (`entered -65509 core cycles after visible`) and `queues_cap`'s rebuilt stop time passed trivially | the visible time is taken when the record leaves its FIFO; `queues_cap` now rebuilds 1,223.3 ns against 1,500 |

| Full run | Passed | Failed |
|---|---|---|
| first, testbench of commit e6a1958 | 52 of 58 | `trigger_live`, `restart_count`, `core_reset`, `core_reset_stopped`, `pull_after_hit`, `pull_capture` |
| second, commit b76bdca | 54 of 58 | `trigger_live`, `restart_count`, `pull_after_hit`, `pull_capture` |
| third, commit a6ea28a (adds only the smoke list's readout option) | 54 of 58 | the same four |

## Results

Time is the wall time of each run, three at a time; the whole list took 35.7 minutes.

| Run | Result | Checks | Time (s) |
|---|---|---|---|
| `write_lead` | pass | 119 passed, 0 failed | 41 |
| `ooo_reads` | pass | 119 passed, 0 failed | 54 |
| `bursts` | pass | 111 passed, 0 failed | 131 |
| `full_256` | pass | 119 passed, 0 failed | 126 |
| `two_port_hits` | pass | 119 passed, 0 failed | 57 |
| `saturate` | pass | 119 passed, 0 failed | 173 |
| `trigger_hit` | pass | 127 passed, 0 failed | 60 |
| `cable_pull` | pass | 126 passed, 0 failed | 82 |
| `trigger_live` | fail | 125 passed, 2 failed | 66 |
| `reorder` | pass | 119 passed, 0 failed | 48 |
| `windows` | pass | 135 passed, 0 failed | 40 |
| `anomalies` | pass | 127 passed, 0 failed | 54 |
| `link_events` | pass | 125 passed, 0 failed | 87 |
| `silent` | pass | 22 passed, 0 failed | 15 |
| `dead_lanes` | pass | 23 passed, 0 failed | 16 |
| `restart_count` | fail | 21 passed, 2 failed | 17 |
| `trace_budget` | pass | 111 passed, 0 failed | 132 |
| `relock_stopped` | pass | 25 passed, 0 failed | 15 |
| `core_reset_stopped` | pass | 23 passed, 0 failed | 12 |
| `relock_slow` | pass | 22 passed, 0 failed | 23 |
| `core_reset` | pass | 21 passed, 0 failed | 16 |
| `usb_reset` | pass | 123 passed, 0 failed | 39 |
| `negative` | pass | failed on the moved breakpoint; 117 passed, 2 failed | 45 |
| `saturate_stalls` | pass | 119 passed, 0 failed | 497 |
| `queues_deadline` | pass | 26 passed, 0 failed | 15 |
| `queues_full` | pass | 116 passed, 0 failed | 85 |
| `aw_backlog` | pass | 116 passed, 0 failed | 65 |
| `queues_cap` | pass | 118 passed, 0 failed | 119 |
| `pull_after_hit` | fail | 124 passed, 2 failed | 73 |
| `trigger_window` | pass | 127 passed, 0 failed | 63 |
| `restart_hold` | pass | 31 passed, 0 failed | 26 |
| `queues_deadline_wrong` | pass | failed on its wrong expectation; 25 passed, 1 failed | 14 |
| `aw_backlog_wrong` | pass | failed on its wrong expectation; 114 passed, 2 failed | 63 |
| `queues_full_wrong` | pass | failed on its wrong expectation; 115 passed, 1 failed | 96 |
| `queues_cap_wrong` | pass | failed on its wrong expectation; 117 passed, 1 failed | 112 |
| `pull_after_hit_wrong` | pass | failed on its wrong expectation; 119 passed, 6 failed | 67 |
| `trigger_window_wrong` | pass | failed on its wrong expectation; 125 passed, 2 failed | 60 |
| `restart_hold_wrong` | pass | failed on its wrong expectation; 30 passed, 1 failed | 31 |
| `history_ring` | pass | 111 passed, 0 failed | 227 |
| `history_post_max` | pass | 113 passed, 0 failed | 238 |
| `history_lag` | pass | 111 passed, 0 failed | 246 |
| `latency_mix` | pass | 111 passed, 0 failed | 52 |
| `stop_1mhz` | pass | 112 passed, 0 failed | 81 |
| `trace_mix` | pass | 111 passed, 0 failed | 140 |
| `trace_skew_b` | pass | 112 passed, 0 failed | 180 |
| `trace_skew_a` | pass | 112 passed, 0 failed | 203 |
| `pull_capture` | fail | 109 passed, 2 failed | 63 |
| `trace_skew_c` | pass | 112 passed, 0 failed | 237 |
| `trace_overload` | pass | 112 passed, 0 failed | 274 |
| `history_ring_wrong` | pass | failed on its wrong expectation; 110 passed, 1 failed | 225 |
| `history_post_max_wrong` | pass | failed on its wrong expectation; 112 passed, 1 failed | 237 |
| `stop_1mhz_wrong` | pass | failed on its wrong expectation; 111 passed, 1 failed | 84 |
| `latency_mix_wrong` | pass | failed on its wrong expectation; 110 passed, 1 failed | 54 |
| `history_lag_wrong` | pass | failed on its wrong expectation; 110 passed, 1 failed | 225 |
| `trace_mix_wrong` | pass | failed on its wrong expectation; 110 passed, 1 failed | 166 |
| `pull_capture_wrong` | pass | failed on its wrong expectation; 108 passed, 3 failed | 60 |
| `trace_skew_wrong` | pass | failed on its wrong expectation; 111 passed, 1 failed | 233 |
| `trace_overload_wrong` | pass | failed on its wrong expectation; 111 passed, 1 failed | 254 |

The three `trace_skew` runs read the same 856 records, digest `d618dcc8d4000596` in
each, with record skews of 0/20/50/10, 250/0/120/60 and 40/300/0/180 ns and the
prototype starting 663.7, 3,263.7 and 5,963.7 ns after an SDRAM refresh (of 7,680).
`trace_overload` read 3,036 records with `TRACE_OVERFLOWS` zero on every port.
`history_lag`, with port 2 three records behind, stopped 875.6 ns after the cycle end,
against 622.3 ns for the same traffic without the lag.

Lines from the failing runs:

```
pull_capture:   FAIL: port 1 history holds 150 entries, expected 151
                  missing  port 1 history entry 096: 000000000001000000023260000000011937
pull_after_hit: FAIL: TRACE_STORED 1, expected 0
                  extra    trace record 000000: 0000000100000002258000000002258f (kind 7 port 1 cycle 000000112c id 00)
```

`pull_capture` is an RTL fault: as `pod_top` reads, the history's loss entry comes
with the port core's `flush_done`, after the walk of its tables, and the capture,
which ends when the released cycle reaches c + 4 without waiting for the lost port,
has frozen the ring by then. The timing was read from the RTL, not traced. `pull_after_hit` is a disagreement between the model and the RTL about a loss
record whose last good cycle is the capture end, which the pages leave open. Both are
in the known issues with their cases; `trigger_live` and `restart_count` failed as
before.

## Full list on the merged tree

After the readout work joined the tree beside the flash tests, the crossing watch and
the reset tests, `make -C tb/top full JOBS=8` on commit e19158d passed 68 of 74 runs in
46 minutes, the Verilator build included. The six failures are the listed ones:
`trigger_live`, `core_reset`, `core_reset_stopped`, `core_reset_first` (the SDRAM
model's power-up rule), `pull_capture` and `pull_after_hit`. `restart_count` passes on
this tree, and every wrong-expectation twin fails on its line.

## Other runs

| Target | Result | Time |
|---|---|---|
| `make -C tb/top smoke JOBS=3`, readout with the run's USB stalls (commit b76bdca) | 4 of 4 | 7.6 min, `saturate_stalls` 458 s of it |
| `make -C tb/top smoke JOBS=3`, readout without USB stalls (commit a6ea28a) | 4 of 4 | 2.8 min, `saturate_stalls` 166 s of it |
| `make -C tb/top self-test JOBS=3` | passes, including the edited history failing on `differs  port 0 history entry 008` | 7.1 min with the builds |
| `make -C tb/top four-state` | 17 passed, 0 failed | 2.3 min |
| `python3 model/check_expected.py` | 26 of 26 scenarios match | |

## Not run or not checked

- `make -C tb/top coverage` and `netlist-smoke` were not run with the readout.
- No scenario without a breakpoint, so the readout after a host trace stop has not run
  against the pod.
- `TRACE_DROPPED` is only a lower bound where `POST_COUNT` is below the port's lead
  (`trace_budget`: 1,018, 143 and 248 read against 1,011, 142 and 245).
- Only one SDRAM board delay (3.6 ns) is modelled.
