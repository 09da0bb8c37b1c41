# History: losses before the flush ahead of them is done, and capture-line stops

Tools: Verilator 5.046, Icarus 13, yosys 0.69, nextpnr-ecp5 0.11.1.

## Second loss before the first flush ends

The history kept one pending loss entry. A new `loss_valid` replaced it and cleared its
flush flag, and a `flush_done` in the same cycle as a new `loss_valid` was lost, so the
first loss's entry never reached the ring. We wrote the unit case `losses` first, from
the rule that every loss gets its own entry in loss order (History, latency and trace,
History). Port 0 loses its link again 300 core cycles into a flush walk of 600, port 1
again in the very cycle of the first `flush_done`, and port 2 twice just before the
capture end, so that it may freeze only after both walks. Port 3 has a single loss.
The testbench now runs one walk per loss, in order, and fails the case if no loss meets
a `flush_done`. On the old history:

```
tb_history: FAIL port 0: 396 history entries, expected 397
tb_history: FAIL port 0: entry 165 is 0000000000002000000a0a60000000050537, expected 0000000000010000000a09e00000000504f7
tb_history: port 1: 403 entries, ...
tb_history: port 2: 408 entries, ...
```

The fix is a queue of two losses. Each `flush_done` answers the oldest loss whose flush
is still running, never one that arrives in the same cycle, and the freeze waits while
the oldest waiting loss belongs to the capture. A third waiting loss is dropped and
counted in `overflows` (case `loss_queue`, three losses on every port).

| Case | Old history | New history |
|---|---|---|
| `losses` | fails: 396, 403, 408, 413 entries against 397, 404, 409, 413 | passes |
| `loss_queue` | fails: no overflow counted, one loss entry missing a port | passes, 1 overflow a port |

A first version had a queue of four. A synthesis of the history alone
(`synth_ecp5 -nowidelut`) gave these counts, so we kept two places, which is one more
than the top level can fill, because its link manager retrains only after `flush_done`:

| History | LUT4 | CCU2C | FF |
|---|---|---|---|
| one pending loss (before) | 413 | 116 | 523 |
| queue of two (kept) | 477 | 116 | 571 |
| queue of four | 572 | 116 | 659 |

Two scratch copies of the new history, not kept, show that `losses` catches the faults
it is meant for. With `flush_done` ignored in the cycle of a new loss, port 1 held 403
of 404 entries and the capture did not end. With the freeze no longer held by a waiting
loss, port 2 froze with 407 of 409 entries.

No top-level test makes the case, because the link manager does not retrain before
`flush_done`. The trace filter keeps a single pending loss record in the same way; it
was not changed and is listed in the known issues.

## Stops on a capture line in the unit testbench

`history_post_max` and `stop_1mhz` failed in the unit testbench because it sent no stop
for the scenario's capture line, so the capture ended at `c + POST_COUNT` instead of
where the top-level prototype stops. The testbench now does what the top-level one
does. It stops the stream after the line's cycle with the stop acknowledge high, reads
the histories once the capture has frozen, restarts the capture as the release of the
stop latch does, sends the rest of the scenario and reads the statistics after its last
cycle. Both cases then match the committed `history.txt` and `expected.txt`, so the
model needed no change. Without the release and the rest of the stream, `stop_1mhz`
fails on the statistics (`port 0 direction 0: count d ... expected 10`), as the earlier
attempt did.

## Runs

| Run | Result |
|---|---|
| `make -C tb/unit/history verilator` (`+seed=3 +batch=3`) | 41 of 41 passed (29 scenarios, 6 variants, 6 synthetic), 25 s |
| `make -C tb/unit/history icarus` (`+seed=5 +batch=2`) | 10 of 10 passed, with `losses` and `stop_1mhz` |
| `make -C tb/unit/history wrong` | failed as it must, 2 checks |
| `make lint` | no warning, 107 s |
| `make synth` (whole pod) | `synth_log: PASS`; 36,888 LUT4, 7,603 CCU2C, 1,078 DPR16X4, 51,958 FF, 140 DP16KD; 7.4 min |
| `make -C tb/top JOBS=4 -j4` on 16 runs: the readout list, `link_events`, `cable_pull`, `pull_after_hit`, `history_post_max_wrong`, `stop_1mhz_wrong` | 16 of 16 passed, 15.0 min |

Lines from the top-level summary:

```
history_post_max: pass (115 passed, 0 failed; 277 s)
stop_1mhz: pass (114 passed, 0 failed; 99 s)
pull_capture: pass (113 passed, 0 failed; 104 s)
cable_pull: pass (128 passed, 0 failed; 120 s)
stop_1mhz_wrong: pass (failed on its wrong expectation; 113 passed, 1 failed; 104 s)
```

The rest of the top-level list, the coverage run, the netlist runs and place and route
of the whole image were not run on this change.

The out-of-context figures are in the history out-of-context run record.
