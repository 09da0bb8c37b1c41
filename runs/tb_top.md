# Top-level testbench at the pins, first runs of the pod

The whole top level (four links with the primitive models, four port cores, the
sequencer, the host bridge) ran under the top-level testbench in Verilator for the first
time, driven by the committed scenarios through the link transmitter, FT232H and
prototype models. RTL as at commit 4e20e85 (`make -C tb/top full`, JOBS 2).

## First run and the fixes that followed

The first short run (`make sim`) failed three of its four tests. Every breakpoint
matched the model already; the failures were at the edges of the pod:

| Failure | Cause | Fix |
|---|---|---|
| extra trigger pulse of 1,340 ns before any breakpoint | trigger and stop registers started at a random value until the core clock ran | power-up values on the pin registers |
| link loss entries all logged as port 0 | the receiver does not know its port number | the top level sets the port field |
| admitted entries at cycles 1001 and 1002 instead of 1000 | the sequencer checks one port a cycle and logged the checked record | the entry names the port's first record after it went live |

## Results

| Test | Result | Worst stop time at the pin (ns) |
|---|---|---|
| `anomalies` | pass (79 passed, 0 failed) | 570.0 |
| `bursts` | pass (63 passed, 0 failed) | 556.4 |
| `cable_pull` | pass (78 passed, 0 failed) | 563.1 |
| `core_reset` | pass (19 passed, 0 failed) | none |
| `core_reset_stopped` | pass (21 passed, 0 failed) | none |
| `dead_lanes` | pass (21 passed, 0 failed) | none |
| `full_256` | pass (71 passed, 0 failed) | 583.1 |
| `link_events` | pass (77 passed, 0 failed) | 602.9 |
| `negative` | pass (failed on the moved breakpoint; 69 passed, 2 failed) | 568.2 |
| `ooo_reads` | pass (71 passed, 0 failed) | 567.7 |
| `relock_slow` | pass (20 passed, 0 failed) | none |
| `relock_stopped` | pass (23 passed, 0 failed) | none |
| `reorder` | pass (71 passed, 0 failed) | 568.2 |
| `restart_count` | fail (exit 1; 19 passed, 2 failed) | none |
| `saturate` | pass (71 passed, 0 failed) | 630.0 |
| `saturate_stalls` | pass (71 passed, 0 failed) | 617.2 |
| `silent` | pass (20 passed, 0 failed) | none |
| `trace_budget` | pass (63 passed, 0 failed) | 621.0 |
| `trigger_hit` | pass (79 passed, 0 failed) | 577.9 |
| `trigger_live` | fail (exit 1; 77 passed, 2 failed) | 567.0 |
| `two_port_hits` | pass (71 passed, 0 failed) | 583.1 |
| `usb_reset` | pass (75 passed, 0 failed) | 568.2 |
| `windows` | pass (87 passed, 0 failed) | 573.4 |
| `write_lead` | pass (71 passed, 0 failed) | 576.4 |

22 of 24 pass; `negative` passes by failing on its edited expectation. The stop time
is measured from the end of the matching completion's cycle at the transmitter to
`clk_stop` at the pin; the worst is 630 ns against 1.5 µs, in `saturate`, where every
channel of every port handshakes every cycle. No run holds every queue at its cap yet,
so the 1.5 µs bound is not shown at its worst case.

## Misses

- `trigger_live`: a breakpoint on a trigger input raised while traffic flows is logged
  3 cycles before the model's cycle. The specification gives the stamp as 2 to 5 cycles
  early at 10 MHz, while the test expects the exact cycle. The test or the model must
  take the stated uncertainty into account.
- `restart_count`: the port whose transmitter restarts its count is not seen as held
  out. The reset comes 60 cycles before the first breakpoint and the link is down for
  50 of them, so the port relocks only after the breakpoint has stopped the prototype
  and no record reaches the sequencer to be checked. The test needs a longer run before
  its breakpoint.

# Review cases R6, R7 and S5 at the pins, and the two failing tests again

Seven tests were added to the full list: `queues_full`, `queues_deadline` and
`queues_cap` for R6, `aw_backlog` for R7, `pull_after_hit` for S5, and
`trigger_window` and `restart_hold` beside the failing `trigger_live` and
`restart_count`, which stay in the list unchanged. Each new test has a second run with
a wrong expectation (`*_wrong`) that passes only when the run fails on the line named
in the makefile. RTL as at commit 1157275, built from a clean export of that commit
with the new testbench files (`make -C tb/top full`, JOBS 3, Verilator 5.046, seed 1).

## How the queues were filled

Budgets, Stop latency, counts 6 records of 5 events, a 16-beat W replay and 4 events
of the hit's own record ahead of the hit. At 10 MHz the record FIFO cannot get there. A
record frame takes 96 ns (7.2 core cycles) on the link, and a port takes a record in 5
core cycles (its fetch of five rows, or five events), so only a replay builds a backlog,
and staging holds 16 beats at most. The deepest queue a port reaches at 10 MHz is
therefore the 16-beat replay in the hit's own record, with every channel busy. We
tested that case as it is (`queues_full`), with a live port that goes silent 12
cycles before the hit so that the release waits for its deadline
(`queues_deadline`), and with the record FIFO at its cap (`queues_cap`). For the
last, the testbench sends the seven records ending with the hit at 40 ns a cycle over
links at three times their rate, which is beyond the specification. The first of
them releases 16 staged beats and each later one replays the W beat that led its AW by
a cycle. A burst shortens the transmitter and link part of the stop time, so the test
also rebuilds the stop time from the record's stamp plus the 370 ns that the budget
places ahead of the stamp.

The fills are read inside the pod by probes that only the RTL build has
(`tb/top/pod_probes.svh`, `+define+POD_PROBES`): records ahead of the hit when it
became visible (FIFO entries plus the one in the splitter), events and replayed beats
from then to its end of cycle, the record FIFO's peak as its write side counts it,
the sequencer's port queues, and pairs of AW events of one ID in successive cycles.

| Test | Records ahead | Events (replayed) to its end of cycle | Summary out (core cycles after visible) | Stop after the cycle end (ns) | Stop from the stamp plus 370 ns (ns) |
|---|---|---|---|---|---|
| `queues_full` | 1 | 25 (16) | 38 | 823.1 | 1,010.0 |
| `queues_deadline` | 1 | 25 (16) | 38 | 1,196.4 | 1,383.3 |
| `queues_cap` | 6 | 49 (16) | 56 | 929.8 | 1,223.3 |

The record FIFO peaked at 4 entries at 10 MHz and at 6, its cap, in the burst. In
`queues_deadline` 73 cycles were released at their deadline, and the sequencer's port
queues held 5 summaries at the breakpoint and 8 at most. Their stated bound of 11 is
not reached, because a summary enters its queue about 38 core cycles after its stamp
and leaves at 72. No summary was dropped in any run.

## Results

| Test | Result | Worst stop time at the pin (ns) |
|---|---|---|
| `queues_full` | pass (68 passed, 0 failed) | 823.1 |
| `queues_deadline` | pass (24 passed, 0 failed) | 1,196.4 |
| `queues_cap` | pass (70 passed, 0 failed) | 929.8 |
| `aw_backlog` | pass (68 passed, 0 failed) | 576.4 |
| `pull_after_hit` | fail (exit 1; 53 passed, 9 failed) | none |
| `trigger_window` | pass (79 passed, 0 failed) | 567.0 |
| `restart_hold` | pass (29 passed, 0 failed) | 569.3 |
| `trigger_live` | fail (exit 1; 77 passed, 2 failed) | 567.0 |
| `restart_count` | fail (exit 1; 19 passed, 2 failed) | none |

The list ran 38 tests in 3 minutes after an 8-minute build: 34 passed, and
`trigger_live`, `restart_count`, `pull_after_hit` and `pull_after_hit_wrong` failed.
The other 22 tests of the first runs passed as before. The log comparison now skips
expected entries only beyond the log's 256, because it used to skip the oldest ones
whenever the pod logged fewer than the model and then reported them as extra. `aw_backlog` saw four
pairs of AW events of ID 0x5A in successive core cycles, each with records queued
behind them, and its four-step breakpoint named the eighth write with its address and
latency. `trigger_window` found the trigger-only breakpoint stamped 3 cycles early,
inside the 2 to 5 cycles that Sequencer and stop allows at 10 MHz. Its expected results
differ from the model's only in that entry's cycle, and the generator now checks that a
stamp moved by 1 to 5 cycles moves nothing else. `restart_hold` saw port 3 held out
once (with its restarted count 0xfa), the count reload logged as a loss on the cycle
number, the port admitted again after its second lock, and both breakpoints of port 0
stop in under 570 ns, so the held-out port held up no release.

Every wrong-expectation run but one failed on its line:

```
queues_full_wrong      FAIL: stop for port 0 cycle 00000010c8 823.1 ns after the cycle end, limit 400 ns
queues_deadline_wrong  FAIL: stop for port 0 cycle 00000010c8 1196.4 ns after the cycle end, limit 1000 ns
queues_cap_wrong       FAIL: records ahead of the first hit 6, expected 7
aw_backlog_wrong         missing  type 1 port 0 condition 3 write id 5a cycle 0000001123 addr 8040005180 latency 5 reason 0
trigger_window_wrong     missing  type 1 port 0 condition 0 write id 00 cycle 0000001352 addr 0000000000 latency 0 reason 4
restart_hold_wrong     FAIL: port 3 held out 1 times in the log, expected 0
```

`pull_after_hit_wrong` moves port 1's breakpoint by a cycle and must show the pod's
breakpoint as extra. It cannot while the pod loses that breakpoint, so it fails too.

## Misses

- `pull_after_hit`: neither breakpoint is taken. The link manager leaves its drain
  when the record FIFO is empty, but the last good record has then only just moved to
  the splitter. The flush cuts its remaining events, the end-of-cycle event never
  enters the pipeline, and no summary is sent for the cycle. On port 1 (cable pull) 8
  of the 16 replayed beats and the AR were cut, and on port 2 (CRC error in the next
  record) the loss came one core cycle after the pop and cut the AW, its replays and
  the AR. Link, Training, lock and loss, requires records received whole before the
  loss to be processed before the flush. The drain must also wait for the splitter and
  any replay of the held record. Probe trace of port 1 (manager state 7 run, 8 loss, 9
  drain, 10 flush):

  ```
  179193333 probe 1: manager 7 empty 0 queued 1 valid 1 pop 1 control 0 cycle 000000112c held 0 flush 0 c0 0 kind 5 ...
  179326667 probe 1: manager 8 empty 1 queued 0 valid 0 pop 0 control 0 cycle 000000112c held 1 flush 0 c0 1 kind 3 ...
  179353333 probe 1: manager 10 empty 1 queued 0 valid 0 pop 0 control 0 cycle 000000112c held 1 flush 1 c0 1 kind 3 ...
  179366667 probe 1: manager 10 empty 1 queued 0 valid 0 pop 0 control 0 cycle 000000112c held 1 flush 1 c0 0 kind 3 ...
  ```

- `trigger_live`: unchanged, it expects the exact cycle for a trigger raised while
  traffic flows, where the specification allows 2 to 5 cycles early.
- `restart_count`: unchanged. Besides the short run, the port must synchronize all 512
  ID pairs before it is live and checked, and at 10 MHz the count frames take 4,096
  cycles to arrive between records. `restart_hold` holds the prototype after each lock
  until the port is synchronized, as the runner does at every resume point.

## Weaknesses found and not covered by a run

- The queue line of the stop budget counts 5 events for each of the 6 records ahead.
  A record whose W beat leads its AW by one cycle costs 6 (Budgets, Rates), so the
  line can reach 56 events (747 ns) and the total 1,467 ns, still under 1.5 µs. The
  hit's summary would then reach its queue about 75 core cycles after its stamp, past
  the 72-cycle deadline, and be processed as a late summary. `queues_cap` shows 49
  events, because at three times the link rate the first record has been running 18
  core cycles before the hit becomes visible. The worse case needs a link faster still.
- In `restart_hold` the admitted entry carries the hit-enable cycle (0x1384) and not
  the resume point (0x131c) that Sequencer and stop, Cycle-window admission, names.
  Everywhere else the runner holds the prototype at the resume point until the port
  is synchronized, so the two are the same cycle.
- In the same run port 3 delivered 102 summaries of its restarted count between its
  resume point and its hit-enable cycle, and the sequencer counted them as late. They
  carry no hits, so no breakpoint moved.
- The fills come from probes on RTL names. A netlist run leaves them out, and a test
  that needs them then fails on "queue probes compiled in".

## Full list on commit 31ebd7d

`make -C tb/top full` (Verilator, JOBS 4, seed 1) after the core reset tree, the
registered resync level and the drain fix: 36 of 38 runs pass. `pull_after_hit` now
passes (78 passed, 0 failed), since the link manager waits for the port to split the
last popped record and replay its staged beats before it asks for the flush, and
`pull_after_hit_wrong` fails on its wrong expectation as it should. The two failures
are the old `trigger_live` and `restart_count`, unchanged. The worst stop time at the
pin is 1,187.9 ns in `silent`; `queues_deadline` stops 1,183.1 ns after the cycle end
(1,383.3 ns when rebuilt from the stamp with the budget's 370 ns ahead of it).

The sequencer's registered queue heads (commit 79d790e) were checked with the short
list only (`make sim`, 4 of 4) and the sequencer unit tests.

# restart_count reaches its case, and the full list on bfe5796

`restart_count` had never checked the held-out rule. Port 3's FPGA reset 60 cycles
before the first breakpoint, its link was down for the next 50 (a 5 µs reset), and a
relocked port is checked for admission only once all 512 ID pairs are synchronized,
which takes 4,096 cycles at 10 MHz. The breakpoint stopped the prototype first, so no
record with the restarted count reached the sequencer.

The runner now holds the prototype 20 cycles before the breakpoint until port 3 has
relocked and synchronized, which it did at 268.6 µs, and then lets it run. Port 3
sends 18 records with its restarted count (0x1868e in global cycle 0x1066, 100,000 in
the breakpoint's cycle), is held out on the first of them, and the breakpoint on port 0
stops the prototype 573.5 ns after its cycle. The name and the checks are unchanged,
so this is the same test run long enough. No fault was found in the design.

```
port 3 relocked and synchronized at 268596.486 ns, prototype held at cycle 0000001064
breakpoint at cycle 0000001078: stop 573.5 ns after the cycle end
  port 3: type 2 port 3 condition 0 write id 00 cycle 000000103a addr 0000000000 latency 0 reason 8
  port 3: type 3 port 3 condition 0 write id 00 cycle 000001868e addr 0000000000 latency 0 reason 0
  port 3: type 5 port 3 condition 0 write id 00 cycle 000001868e addr 0000000000 latency 0 reason 0
```

`restart_count_wrong` brings port 3 back with the global count (`+restart_offset=0`).
It is admitted at 0x1066 and the run fails on `FAIL: port 3 logged as held out` and
`FAIL: port 3 held out in PORT_STATUS`, the two checks that the short run had failed.

| `restart_count` | Before | After |
|---|---|---|
| result | fail (19 passed, 2 failed) | pass (23 passed, 0 failed) |
| port 3 records before the breakpoint | 0 | 18 |
| held-out entry | none | cycle 0x1868e |
| first stop after its cycle | 569.8 ns | 573.5 ns |

The full list (`make -C tb/top full`, RTL as at bfe5796, Verilator 5.046, seed 1,
JOBS 2) ran 39 runs in 4 min 53 s after an 8.5-minute build: 38 passed and
`trigger_live` failed as before. The worst stop time was 1,187.9 ns in
`queues_deadline`, where a silent port holds the release to its deadline.

`trigger_live` stays a listed miss. Its trigger-only breakpoint is stamped at
0x134f, 3 cycles before the 0x1352 that the model expects, inside the 2 to 5 cycles
of Sequencer and stop. Known issues gives the arithmetic by which no design on these
pins can name that cycle exactly.

# restart_live, and a flush that now ends a port's admission

`restart_count` holds the prototype until the restarted port has synchronized every
ID, so it never sees records of that port arrive while it resynchronizes. A run of it
with a 400 µs FPGA reset (`+restart_down_ns=400000`), made to see its relock check fail,
let the prototype run on while port 3 relocked. Besides the two relock checks it failed
on the first breakpoint, which named port 2 instead of port 0 and stopped the prototype
1,820.2 ns after its cycle, with 433 late summaries and 34 deadline releases.

`restart_live` makes that case on purpose: port 3 resets as in `restart_count`, and the
prototype runs on as soon as port 3 has relocked. Port 3 then resynchronizes with its
restarted count while the other ports deliver. The test runs the whole scenario and
checks the breakpoints in order, every stop under 1.5 µs, and `LATE_COUNT` and
`DEADLINE_COUNT` at zero, because no port is silent. On the RTL of 9c39aa7:

```
FAIL: order of the breakpoint entries (1 read, 2 expected)
FAIL: stop 1 for cycle 00000010e1 within 1.5 us (-1.0 ns)
FAIL: no late summary and no deadline release while port 3 resynchronizes (LATE_COUNT 1290, DEADLINE_COUNT 58)
queue: releases at the deadline 58, late summaries 1290, dropped summaries 659
```

The cause is in the sequencer. A port's admission was cleared only when the port
became live again, so port 3 kept the admission it had before its link was lost, and
the summaries it sent while resynchronizing were queued. Their cycles (near 100,000)
are far ahead of the others' (0x10xx), so port 3's head was never the oldest, its
queue filled, and once its head was overdue it forced a release at every decision.
The other ports' summaries then arrived after their cycles had gone and were
processed alone as late ones, and port 0's second breakpoint was lost.

The fix clears a port's admitted and held-out state once its synced flag has been low
for 7 core cycles. The flag falls when the flush walk starts, which is after the port's
pipeline has emptied, and the delay covers the transport stages, so the drained
summaries of records received before the loss are still queued (`pull_after_hit` takes
its breakpoint as before). After the flush nothing from the port is queued until it is
live and checked again.

| Run | Before (9c39aa7) | After (97e2769) |
|---|---|---|
| `restart_live` | fail (19 passed, 3 failed) | pass (23 passed, 0 failed) |
| its breakpoints taken | 1 of 2 | 2 of 2, stops 568.2 and 573.9 ns |
| late summaries, deadline releases, dropped summaries | 1,290, 58, 659 | 0, 0, 0 |
| `restart_count` with a 400 µs reset | first stop 1,820.2 ns, port 2 named | first stop 580.2 ns, port 0 named |
| `restart_hold`, late summaries | 102 | 0 |

The 102 late summaries of `restart_hold`, noted above as harmless, had the same cause.
The full list on 97e2769 (`make -C tb/top full`, JOBS 2) ran 40 runs in 4 min 7 s:
39 passed and `trigger_live` failed as listed, with the worst stop 1,187.9 ns in
`queues_deadline` as before. The sequencer unit testbench passed in Verilator (1,256
checks, 300 seeds) and Icarus (235 checks), with the new input tied high, and the
four-state run gave 16 passed, 0 failed. Synthesis of 97e2769 gives 26,142 LUT4 and
37,456 flip-flops (20 and 12 more than before), and on that netlist the smoke list
passed 4 of 4 with the same stops (`make -C tb/top netlist-smoke JOBS=2`, 21 min 25 s
with synthesis and the build) and `restart_live` passed with stops of 568.2 and
573.9 ns. The fix has not been placed and routed.

# pull_after_hit after the host request stage, and the full list on 7999693

On commit 0f6ebdb, with the host bridge's request stage, `make -C tb/top full` gave
72 of 74: `trigger_live` as listed, and `pull_after_hit` with one loss record of port
1 (cycle 0x112C, the capture end cycle, the link pulled in the next cycle) in the
trace ring, where the model keeps none. The test alone passed on fb2b88b and on
9ff32f6 (the trace FIFO change without the request stage). The request stage moves
every host write by a core clock, and the run's prototype started 100 ns later
against the SDRAM refresh (1,222.4 ns against 1,122.4 ns), which brought out the
listed weakness of a lost port's last records: the breakpoint came from port 1's
drained records in a late summary, after the merge's released cycle had moved on.

Commit 7999693 holds the merge while a loss record is new at a FIFO head. The full
list on 7999693 (JOBS 4, 32 min 34 s with place and route runs sharing the machine):
73 of 74, `trigger_live` failing as listed, `pull_after_hit` 128 passed, 0 failed,
and every wrong-expectation twin failing on its planted line. Worst stop time over
the runs that are not wrong-expectation twins: 1,185.6 ns in `queues_deadline`
(1,187.9 ns on 97e2769).

The list again on commit c42442f (the merge's hold registered, the trace FIFO's pop
flop, the hit collection's input stage; JOBS 4, 32 min 26 s with place and route and
CI sharing the machine): 73 of 74, `trigger_live` failing as listed, the same worst
stop of 1,185.6 ns in `queues_deadline`.

## Release 1.0

The list on the release RTL (commit 996b613, testbench of commit 310fa4a; JOBS 4,
with the release place and route runs and the coverage run sharing the machine): 81 of
82, `trigger_live` failing as listed (128 passed, 2 failed), `acceptance` 130 passed, 0
failed, and every wrong-expectation twin failing on its planted line. Worst stop time
over the runs that are not wrong-expectation twins: 1,195.6 ns after the cycle end in
`queues_deadline` (1,383.3 ns when rebuilt from the stamp with the budget's 370 ns
ahead of it), against 1,185.6 ns on c42442f. We did not trace which change added the
10 ns; the sequencer queue heads that follow a pop a cycle later are the likeliest.
