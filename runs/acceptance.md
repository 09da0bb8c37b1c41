# Release acceptance traffic

The acceptance scenario (Scenarios and the reference model, Acceptance traffic) runs
out-of-order completions, read beats interleaved across IDs, R beats of one ID back
to back, IDs taken again right after their completion and a cable pulled mid-burst on
all four ports in one run. Three breakpoints are armed in turn: a sequence over ports
2, 1 and 3, a read on port 0 that reuses its ID, and a step counting hits of ports 2
and 3. Every trace filter is set and two ports run over their budgets. The testbench
compares every log entry (breakpoints with their cycles, loss, resume and admission
entries), the counters, the trace ring with its gap and loss records, `TRACE_STORED`
and `TRACE_DROPPED`, all four frozen histories, the latency statistics and the
histograms with the reference model. All runs were made on the RTL of commit a3d15ab,
Verilator 5.046, `SEED` 1 (the start values), on a machine shared with place and route
runs.

## Committed scenario and its twins

`acceptance` (seed 36, 2,001 cycles) and its two twins, on commit 9ac6c4b, three at a
time (`make -C tb/top -j 3` on the three result files). `acceptance` and
`acceptance_trace_wrong` ran again on commit 26f79ae and passed in 143 s and 147 s.

| Run | Result | Checks | Time (s) |
|---|---|---|---|
| `acceptance` | pass | 129 passed, 0 failed | 176 |
| `acceptance_wrong` | pass, failed on its line | 127 passed, 2 failed | 166 |
| `acceptance_trace_wrong` | pass, failed on its line | 128 passed, 1 failed | 177 |

```
trace: 1220 records read, digest 6247d07a3d64fec3
breakpoint at cycle 00000015a1 port 3 condition 0: stop 560.9 ns after the cycle end
breakpoint at cycle 0000001657 port 0 condition 0: stop 584.3 ns after the cycle end
breakpoint at cycle 0000001730 port 3 condition 1: stop 568.9 ns after the cycle end
```

The twins failed on the lines they name:

```
acceptance_wrong         missing  type 1 port 0 condition 0 read id 44 cycle 0000001658 addr 8040001040 latency 10 reason 0
acceptance_trace_wrong   differs  trace record 00025c: expected 0000000100000002574000000002576f (kind 7 port 1 cycle 00000012bb id 00), read 0000000100000002576000000002576f (kind 7 port 1 cycle 00000012bb id 00)
```

The model predicts 180 hits, 19 log entries, 1,220 trace records (22 gap records and
port 1's loss record), 5,648 history entries over the four ports and 1,255 latency
samples, and the pod matched every one that the testbench reads.

## Full length on five seeds

`make -C tb/top JOBS=4 acceptance-long SEEDS="1 2 3 4 5"`: 10,401 prototype cycles per
seed at 10 MHz, four at a time. It ran first on commit 9ac6c4b (12 min 37 s, every seed
passed) and again on commit 26f79ae with the same-ID probe below (9 min 5 s). The two
runs gave the same breakpoints, stop times and trace digests on every seed, and the
table gives the second. Writing the five scenarios took about 3 s each.

| Seed | Result | Checks | Breakpoints (cycle) | Worst stop (ns) | Trace records (gap) | History entries | Hits | Time (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | pass | 129, 0 failed | 0x2c97, 0x3138, 0x357a | 591.4 | 6,431 (114) | 8,192 | 913 | 278 |
| 2 | pass | 129, 0 failed | 0x2c99, 0x313c, 0x3562 | 580.7 | 6,587 (116) | 8,192 | 961 | 274 |
| 3 | pass | 129, 0 failed | 0x2c97, 0x3137, 0x3564 | 591.4 | 6,430 (116) | 8,192 | 920 | 287 |
| 4 | pass | 129, 0 failed | 0x2c97, 0x313a, 0x3560 | 580.7 | 6,591 (116) | 8,192 | 879 | 283 |
| 5 | pass | 129, 0 failed | 0x2c9d, 0x3144, 0x3560 | 580.7 | 6,550 (119) | 8,192 | 883 | 271 |

Every trace record and every history entry was compared, each seed's trace holds port
1's loss record, and every history ring had wrapped. The third breakpoint fell on port
2 in seed 1 and on port 3 in the others, because the counting step ends on whichever
of its two hits comes later. The record FIFOs peaked at 2 or 3 records, and no summary
was released at its deadline, late or dropped.

## Full list

`make -C tb/top JOBS=4 full` on commit 26f79ae took 32 min 9 s: 76 of 77 runs passed.
The one failure is `trigger_live` (127 passed, 2 failed), the failing test that Known
issues lists, unchanged. `acceptance` passed (129 checks, 152 s), and
`acceptance_wrong` and `acceptance_trace_wrong` failed on their lines (145 s and
148 s).

## Same-ID events at the context pipeline

At 10 MHz a record takes 7.5 core cycles, so R beats of one ID in successive prototype
cycles reach the pipeline several core cycles apart. The ID table's forwarding covers
the events one and two stages ahead (Context pipeline, Stages), so the probes of the
RTL build now count B, R, AW and AR events of one ID and direction that enter the
pipeline one or two core cycles apart. Most of them are a completion and a new
request of the same ID in one record, which is what the chained requests of the mixed
traffic give, and an R beat followed by the AR of its ID.

```
acceptance          queue: events of one ID and direction in successive core cycles 14 4 14 16, two cycles apart 3 1 2 0
acceptance_long_1   queue: events of one ID and direction in successive core cycles 66 62 62 67, two cycles apart 15 10 14 11
acceptance_long_3   queue: events of one ID and direction in successive core cycles 64 49 55 54, two cycles apart 23 10 17 10
```

| Run | One core cycle apart (ports 0 to 3) | Two core cycles apart (ports 0 to 3) |
|---|---|---|
| `acceptance` | 14, 4, 14, 16 | 3, 1, 2, 0 |
| seed 1 | 66, 62, 62, 67 | 15, 10, 14, 11 |
| seed 2 | 53, 48, 44, 48 | 14, 9, 18, 21 |
| seed 3 | 64, 49, 55, 54 | 23, 10, 17, 10 |
| seed 4 | 59, 65, 44, 45 | 10, 9, 13, 18 |
| seed 5 | 66, 44, 52, 51 | 14, 6, 23, 19 |

The counts are printed, not checked. `aw_backlog` (4, 2, 0, 0 and 0, 0, 1, 0) and
`queues_full` passed as before with the new probe, on commit 26f79ae.

## What these runs do not show

- `RECORDS` of port 1 is not compared, because the specification does not make it
  exact for a port that lost its link.
- Only `SEED` 1 of the start values was run. Known issues lists why other start
  values fail in the RTL run.
- Neither a second link loss before the first flush ends nor a drain longer than 16
  core cycles was reached. There is one pull per run, and port 1's record FIFO never
  held more than 2 records, so the drain was short and the merge kept cycle order.
- No queue on the hit path was near its cap, so the stop times (at most 591.4 ns) say
  nothing about the 1.5 µs bound at its worst case.
- The coverage target was not run with the new entries, so the line coverage figure
  of Verification does not include them.

## Release RTL

`make -C tb/top acceptance-long JOBS=3 SEEDS="1 2 3 4 5"` on the release RTL (commit
996b613, testbench of commit 308f1e5, in a build folder of its own), with the release
runs and CI sharing the machine: every seed passes, 130 checks each.

| Seed | Trace records | Time (s) |
|---|---:|---:|
| 1 | 6,431 | 250 |
| 2 | 6,587 | 246 |
| 3 | 6,430 | 252 |
| 4 | 6,591 | 258 |
| 5 | 6,550 | 257 |

Each run has 3 breakpoints over cycles 0x1000 to 0x38a0, and the trace counts equal
those on the RTL of commit a3d15ab. The digests were not compared with that run.
