# Line coverage of the top-level list, per unit

The RTL is that of commit 98c3db9, the state of `rtl/` and `flow/sources.f` on which
this branch starts and which it does not change. The full list ran on the testbench of
that commit, and the two new tests (`disarm`, `trace_edges`) with their twins on the
testbench of commit 58be660, which only adds to it. Verilator 5.046, seed 1, on a
machine shared with other place and route and simulation runs (load average 13 to 44).

## Procedure

`make -C tb/top coverage JOBS=3` builds the pod with `--coverage-line`, checks the
return-arm artefact (`coverage-return-arms`), runs every test of the full list except
`negative` and the twins, merges the coverage files with `verilator_coverage
--write-info` and runs `scripts/coverage_report.py`. The report gives a figure per unit
of `tb/top/coverage_units.txt` and per file, lists every group of unhit lines with the
reason that `tb/top/coverage_notes.txt` gives for it, and fails when a unit or the total
is under 90 %. A file in no unit or in two, a unit pattern that matches no file and a
note on a missing function or file stop the report too.

The units follow the specification's units (the requirements' table of eight, with the
capture unit beside the history, as in History, latency and capture design notes) and
add one for the clocks, resets, package and common cells.

| Unit | Files |
|---|---|
| link receiver | `rtl/link/` |
| port core | `rtl/portb/` |
| matchers | `rtl/port/beat_match.sv`, `rtl/port/txn_match.sv` |
| sequencer | `rtl/seq/` |
| history and capture | `rtl/trace/history.sv`, `rtl/trace/capture.sv` |
| latency | `rtl/trace/latency.sv` |
| trace | the trace filter, merge, SDRAM controller, `trace_port` and `trace_core` |
| host bridge | `rtl/host/` |
| clocks, resets and common | `rtl/top/`, `rtl/pkg/`, `rtl/common/` |

A run that ends in `$fatal` writes no coverage file, so the 27 runs that must fail
(`negative` and the twins with a `fail_` line) cannot add a line. The target used to
run them anyway. It now leaves them out, which takes about a third off its time; they
still run in `make -C tb/top full`.

## How long it takes

| Step | Time |
|---|---|
| build with line coverage, three compile jobs | 29.5 min (05:03 to 05:32) |
| `coverage-return-arms` | under a minute |
| the 49 tests of the list on commit 98c3db9, added up | 10,126 s |
| the 2 new tests, added up | 458 s (`disarm` 121 s, `trace_edges` 337 s) |
| longest test | `saturate_stalls`, 910 s |

So the one command takes about 1.5 hours at `JOBS=3` on this machine: the build, then
10,584 s of runs three at a time. It did not run end to end in one go here. The first
invocation was stopped after 25 results to leave the twins out, and the other 24 tests
ran on the same build with `make -o build/coverage/pod/Vtb_pod ... -j 2` (50 min 23 s).
The new tests ran on a second build of the branch's testbench (46 min at two jobs and
low priority) with three jobs (7 min 38 s), and the two sets of coverage files were
merged. Both builds have the same RTL, so their coverage points have the same names.

## Results

Every unit is above 90 %. With the two new tests the total is 98.0 % (3,314 of 3,382
line points), and the full list of commit 98c3db9 alone gave 97.8 % (3,309).

| Unit | Files | Lines hit, with the new tests | Lines | Coverage, list of 98c3db9 | Coverage, with the new tests |
|---|---|---|---|---|---|
| link receiver | 6 | 392 | 410 | 95.6 % | 95.6 % |
| port core | 6 | 731 | 734 | 99.6 % | 99.6 % |
| matchers | 2 | 50 | 50 | 100.0 % | 100.0 % |
| sequencer | 9 | 561 | 561 | 99.8 % | 100.0 % |
| history and capture | 2 | 154 | 154 | 100.0 % | 100.0 % |
| latency | 1 | 77 | 78 | 98.7 % | 98.7 % |
| trace | 5 | 738 | 753 | 97.5 % | 98.0 % |
| host bridge | 8 | 548 | 579 | 94.6 % | 94.6 % |
| clocks, resets and common | 9 | 63 | 63 | 100.0 % | 100.0 % |
| total | 48 | 3,314 | 3,382 | 97.8 % | 98.0 % |

Files under 100 %, with the new tests (every other file of `flow/sources.f` is at
100 % or has no line points: `pod_pkg.sv`, `seq_pkg.sv`, `toggle_sync.sv`, `link_io.sv`):

| File | Unit | Lines hit | Lines | Coverage |
|---|---|---|---|---|
| `rtl/link/crc16.sv` | link receiver | 7 | 25 | 28.0 % |
| `rtl/host/regbank.sv` | host bridge | 180 | 204 | 88.2 % |
| `rtl/trace/trace_core.sv` | trace | 51 | 55 | 92.7 % |
| `rtl/host/host_proto.sv` | host bridge | 103 | 108 | 95.4 % |
| `rtl/trace/trace_filter.sv` | trace | 187 | 194 | 96.4 % |
| `rtl/portb/ctx_front.sv` | port core | 168 | 171 | 98.2 % |
| `rtl/host/port_readout.sv` | host bridge | 64 | 65 | 98.5 % |
| `rtl/trace/latency.sv` | latency | 77 | 78 | 98.7 % |
| `rtl/host/usb_fifo.sv` | host bridge | 85 | 86 | 98.8 % |
| `rtl/trace/sdram_ctrl.sv` | trace | 350 | 354 | 98.9 % |

`trigger_live` failed as listed in the known issues, so it added nothing. Every other
test of the list passed. `disarm` and `trace_edges` passed, and their twins failed on
their lines:

```
disarm_wrong:  missing  type 1 port 0 condition 1 write id 32 cycle 0000001096 addr 8040001100 latency 6 reason 0
trace_edges_wrong:  FAIL: trace read while the capture runs: 8 of 8 words differ from 00000001
                    FAIL: trace ring past the stored count: 8 of 8 words differ from 00000001
```

## Lines the tests added

After the list, five groups in three files were unhit and open. Three were reachable
from the pins with behaviour the specification states, so we wrote tests for them.

| Lines | What reaches them | Test |
|---|---|---|
| `sequencer.sv` 640, the disarm | a `CONTROL` write of bit 3 | `disarm` |
| `trace_core.sv` 303 to 304, the zero answer | a space 9 read while the capture runs, and one at four times `TRACE_STORED` (Trace design notes, Readout) | `trace_edges` |
| `sdram_ctrl.sv` 882 to 883, a new start while a word is pushed | records read out of order | `trace_edges` |

## Lines left unhit

All 68 unhit line points have a reason in `tb/top/coverage_notes.txt`, and the report
prints it beside each group. They stay counted as unhit.

| File and lines | Points | Reason |
|---|---|---|
| `crc16.sv` 20 to 44 | 18 | the functions `step`, `terms_of` and `count_of` run only at elaboration, for localparams (`position_of` is called at run time and is hit) |
| `regbank.sv` 127, 158 to 191 | 24 | Verilator artefact, in `is_mirrored` and `defined_bits`, below |
| `host_proto.sv` 70 to 73 | 4 | Verilator artefact, in `operand_count` |
| `host_proto.sv` 231, `usb_fifo.sv` 212, `sdram_ctrl.sv` 823 | 3 | `default` arms of state machines whose states all have arms; no arm goes to an unused code |
| `port_readout.sv` 153 | 1 | `default` arm of the read space, which the register bank sets to 0, 1 or 2 only |
| `latency.sv` 115 | 1 | `HISTOGRAM_MISSES`, which the update queue's depth keeps at zero; every readout test checks the zero |
| `trace_core.sv` 313 to 316 | 4 | a waiting block read that sees the trace restart; the host protocol takes one command at a time, and only a host command or a reset restarts the trace, so we see no way to it from the pins |
| `ctx_front.sv` 217 to 219 | 3 | the flush log entry of a tracking overflow (a record that finds the record FIFO full); `queues_cap` holds the FIFO at its cap without overflowing it |
| `trace_filter.sv` 443 to 449 | 6 | a port trace FIFO overflow and its gap record; at the top level the FIFO fills only with budgets over the specification's sum, or with a `clk_sdram` reset alone, which PLL0's shared lock does not allow |
| `trace_filter.sv` 461 | 1 | a loss whose last good cycle has not passed the filter when the flush ends; every loss of the list comes after that cycle's end-of-cycle event |
| `sdram_ctrl.sv` 502 to 504 | 3 | the ring's next bank open at another row when writes resume; writes close every other bank ahead of time, and no test resumes writing with such a bank left open by a readout |

The return-arm artefact was shown on a small module,
`tests/cases/coverage/return_arms.sv`: an `if` or `case` arm of a function that ends in
`return` keeps a count of zero when it runs, and the same arm written as an assignment to
the function's name is counted. It looks as if Verilator counts a block's line point only
when the block runs to its end. `make -C tb/top coverage-return-arms` checks the eight
marked lines of that module (8 of 8 as expected) and fails if one is counted otherwise,
which it did on a copy with one expectation flipped (`line 13 counted 5, expected
zero`). The remaining lines of `regbank.sv` and `host_proto.sv` are hit.

## Checks of the report

`make -C tb/top coverage-negative` on the merged file of this run:

```
coverage: total 97.8% is below 100.1%
coverage: unit latency 0.0% is below 90.0%
coverage: .../build/coverage/garbled.info:3: unparsed line: DA:garbled
```

The second case sets every count of `latency.sv` to zero, so the total stays at 95.6 %
and only the unit bar fails. The target itself also ran once end to end with a list of
two tests (`make -C tb/top coverage JOBS=3 COVERAGE=.../build/cover2
COVERAGE_LIST="disarm reorder"`, 2 min 13 s on the branch's build): the return-arm
check passed, both tests passed and wrote their coverage files, and the report failed
as it must, with three units under the bar:

```
coverage: unit link receiver 87.8% is below 90.0%
coverage: unit trace 85.1% is below 90.0%
coverage: unit host bridge 88.4% is below 90.0%
``` `tests/model/test_coverage_report.py` (10 cases, in `make
pytest`) runs the report on small inputs of `tests/cases/coverage`: a unit at 75 % with
the total at 91.7 % must fail, and so must a total under its bar, a garbled line, a file
in no unit or in two, a pattern that matches no file, a note on a missing function and
a missing input.

## Not run

* The one-command run end to end on this branch, as said above. The final figures will
  be taken again on the release RTL, where the trace, sequencer and port core files
  are changing.
* Line coverage of the unit benches as a whole. Only the trace unit's `clk_sdram`
  reset run was measured, built by hand with the trace unit's own Verilator command
  plus `--coverage-line -GRING_LOG2=22` and run as the first run of `make -C
  tb/unit/trace sdram-reset` (`+case=tests/cases/trace/oversubscribed
  +sdram_reset=40000`, RESULT: PASS, 40, 40 and 41 records lost to a full FIFO on
  ports 0 to 2). It hits both overflow groups of `trace_filter.sv` (443 to 445 four
  times, 447 to 449 167 times) and none of the other trace lines left unhit above.
  Its counts are not merged into the figures.
* Other seeds, the netlist, branch or toggle coverage.
* The 90 % bar is per block: `write_lead` alone gave 91.6 % of the same points.

## Release RTL

`make -C tb/top coverage JOBS=3` on the release RTL (commit 996b613, testbench of
commit 310fa4a), started 07:54, with the release place and route runs, the top-level
list, the netlist smoke test and CI sharing the machine. Every test ran (53 of the 82
of the full list; the twins and `negative` are left out as before), and the target then
stopped in the report: the rebuilt SDRAM side's new files `sdram_engine.sv` and
`sdram_lanes.sv` belonged to no unit of `tb/top/coverage_units.txt`. They now belong to
the trace unit, and the report step alone was run again on the same coverage files.

| Unit | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| link receiver | 414 | 432 | 95.8 % |
| port core | 731 | 734 | 99.6 % |
| matchers | 50 | 50 | 100.0 % |
| sequencer | 585 | 587 | 99.7 % |
| history and capture | 156 | 156 | 100.0 % |
| latency | 77 | 78 | 98.7 % |
| trace | 844 | 865 | 97.6 % |
| host bridge | 569 | 602 | 94.5 % |
| clocks, resets and common | 100 | 100 | 100.0 % |
| total | 3,526 | 3,604 | 97.8 % |

Of the 78 unhit lines, 64 have a reason in `tb/top/coverage_notes.txt`. The other 14
were not read: 10 in `sdram_engine.sv`, whose lines moved with the rebuild, and 4 in
`trace_core.sv`. Two notes of the old controller match no line any more.

## SDRAM resets on clock edges

`make -C tb/top coverage JOBS=3` on the RTL of commit d3d25a2 (the SDRAM engine and
trace FIFO with resets on clock edges and the pop a cycle ahead), 14:05 to 15:11 with
a top-level full run and out-of-context runs sharing the machine. All 53 tests ran and
passed, and the report passed its bar.

| Unit | Lines hit | Lines | Coverage |
|---|---:|---:|---:|
| trace | 857 | 870 | 98.5 % |
| total | 3,549 | 3,619 | 98.1 % |

The other units are as on the release RTL. `sdram_engine.sv` has 419 of 421 lines hit,
and its two unhit lines are the refresh taken while the engine holds for a
`clk_sdram` reset. That needs a reset longer than 960 cycles with the clock running,
which the top level cannot make, and the trace unit's `sdram-reset` run reaches it
once (a line-coverage build of the trace unit bench over its ten cases). They now have
a note. The four unhit lines of `trace_core.sv` are the waiting block read that sees
the trace restart, which the existing note covers. The report step was run again after
the note was added and after the two notes of the old controller, which matched no line,
were removed: 66 of the 70 unhit lines have a reason, and the four without one are in
`sequencer.sv` (an `end else begin` of two lines) and `usb_fifo.sv` (two
`out_of_order` lines), which were not read here.

## Release 2.1 (0cc5dc2)

`make -C tb/top coverage JOBS=6` in a clean clone of 0cc5dc2 with an empty `HOME`,
right after the top-level list in the same clone: 68 tests of the full list (the runs
that must fail are left out), 67 coverage files, `trigger_live` failing as listed and
writing none; 41 min 43 s with the build. The report passed its bar.

| Unit | Lines hit | Lines | Coverage | Unhit with a note |
|---|---:|---:|---:|---:|
| link receiver | 407 | 432 | 94.2 % | 25 |
| port core | 766 | 769 | 99.6 % | 3 |
| matchers | 66 | 66 | 100.0 % | 0 |
| sequencer | 584 | 587 | 99.5 % | 3 |
| history and capture | 156 | 156 | 100.0 % | 0 |
| latency | 77 | 78 | 98.7 % | 1 |
| trace | 852 | 864 | 98.6 % | 12 |
| host bridge | 651 | 685 | 95.0 % | 34 |
| clocks, resets and common | 110 | 110 | 100.0 % | 0 |
| total | 3,669 | 3,747 | 97.9 % | 78 |

The link receiver falls from 95.8 % to 94.2 % because `crc16.sv` now has 0 of its 25
lines hit: with the term position a parameter (0cc5dc2), every function of the module
runs at elaboration only, where before `position_of` ran in the simulation and its
lines counted as hit. Those lines were noted already as elaboration only, and
`position_of` got a note of its own after the run; the report step, run again on the
same data, gives the same figures. Every one of the 78 unhit lines has a note.

## Release 2.2

`make -C tb/top coverage` in a clean clone of a17c2d8 (the RTL of full run 30),
Verilator seed 1, `JOBS=5`, 62 min 10 s beside the CI run and the netlist build. The
coverage list is the full list less `negative` and the twins: 75 runs, 74 pass and
`trigger_live` fails as listed. The new tests `resume_*`, `admit_*` and `loss_order*`
are in it.

| Unit | Lines hit | Lines | Coverage | Unhit with a note |
|---|---:|---:|---:|---:|
| link receiver | 407 | 432 | 94.2 % | 25 |
| port core | 766 | 769 | 99.6 % | 3 |
| matchers | 66 | 66 | 100.0 % | 0 |
| sequencer | 595 | 598 | 99.5 % | 3 |
| history and capture | 156 | 156 | 100.0 % | 0 |
| latency | 77 | 78 | 98.7 % | 1 |
| trace | 853 | 865 | 98.6 % | 12 |
| host bridge | 651 | 685 | 95.0 % | 34 |
| clocks, resets and common | 110 | 110 | 100.0 % | 0 |
| total | 3,681 | 3,759 | 97.9 % | 78 |

The totals are those of release 2.1. `toggle_sync`, which had no line points, is gone
from the file list, and the lines the mends add in `sequencer.sv`, `trace_core.sv`,
`trace_merge.sv` and `ctx_front.sv` are hit.
