# CI time: the top-level testbench build

## The failing run

CI on 3a14b44 (release 3.0 on image release 2.1) failed after 95 min 9 s: 18 of 19
parts passed, and the planted fault F005 (`make sim` on a mutant of
`rtl/common/async_fifo.sv`) hit its 2,400 s time-out. The short top-level run took
5,104 s and the testbench self-test 1,826 s. A local clean-clone run of the same
tree had given 85 min with the same F005 time-out, which was then put down to the
place-and-route runs beside it.

## Cause

Read from that local run's Verilator output folder (`build/tb/pod`):

| Item | Figure |
|---|---|
| Verilator's report | 17.7 MB of sources into 646.9 MB of C++ in 667 files; 3,692 s of its 4,056 s wall time was the C++ build |
| `crc16` | 583 of the files, 611.6 MB: in each `output_bits[*].pick[*]` term, `inputs[position_of(MASK, k)]` was evaluated at run time, with the search over all 48 mask bits unrolled, in both the settle and the evaluation code |
| `tb_pod` itself | one coroutine of 127,745 lines (the test's `initial` block with every task inlined), in `Vtb_pod_tb_pod__0.cpp`, 9.7 MB |

Compiling that one file by hand: `g++ -O0` 47.8 s (1.6 GB); `-O1` had not finished
after 6 minutes and `-Os`, Verilator's default, after 38 minutes, when both were
stopped. The oracle build of the self-test and every planted-fault copy of the pod
compile the same testbench.

## Fix (0cc5dc2)

- `rtl/link/crc16.sv`: the term's position is a `localparam`, so it is folded at
  elaboration. Verilator's output for `tb_pod` drops to 21.8 MB in 47 files. Yosys's
  netlist of the whole image is byte-identical to full run 29's (SHA-256
  `b5f54f3a2170e97b...` both), so the image and its figures do not change.
- `tb/top/tb_compile.mk`, read by Verilator's make through `MAKEFILES`: the
  testbench module's own files (`Vtb_pod_tb_pod__*`) are compiled at `-O0` without
  the precompiled header; the RTL's files keep `-Os`. `/*verilator no_inline_task*/`
  on the host driver's tasks was tried first and refused by Verilator (IMPURE:
  the tasks use the module's signals).

## After

| Run | Before | After |
|---|---:|---:|
| `make sim`, working tree, machine otherwise idle | (74 min in the failing CI) | 6 min 34 s; Verilator 72 s wall, of which C++ 49 s |
| short run times: `reorder`, `link_events`, `saturate_stalls`, `negative` | 95, 177, 405, 97 s (local run under load) | 75, 160, 321, 76 s |
| `.ci/run`, clean clone of 0cc5dc2, empty `HOME` | 95 min 9 s, 18 of 19 | 13 min 1 s, 19 of 19; planted faults 5 of 5 caught in 395 s |

The clean-clone CI ran beside `make -C tb/top full JOBS=6` in a second clone (load
average 6 on 15 cores). Its longest parts were the short top-level run (413 s), the
planted faults (395 s), the host tests (386 s) and synthesis (385 s).

A second clean-clone run, on b36f9d7 (records and one coverage note changed since
0cc5dc2), passed 19 of 19 in 18 min 5 s, with `make model` running beside it for its
first 15 minutes. Its longest parts were the short top-level run (479 s), synthesis
(466 s) and the planted faults (462 s).

## Release 2.2

`.ci/run` in a clean clone with an empty `HOME`, beside the coverage run and the
netlist smoke test's build:

| Commit | Result | Time | Cause and fix |
|---|---|---|---|
| ae15e39 | 18 of 20 parts, `tbself` and `portb-unit` failed | 17 min 21 s | the oracle build, which uses `-Wall`, stopped on four VARHIDDEN warnings in `admission_tests.svh`; the port core bench expected `admit_in_step_p1`'s log entries in port 1's own count (317 ahead) while it sends the global count. abd1f2d renames the variables and takes the offset back out in `make_case.py` |
| abd1f2d | 20 of 20 parts pass | 20 min 30 s | the short top-level run 583 s, synthesis 595 s, planted faults 526 s (5 of 5 caught), host tests 401 s |

The new part `hierarchy` takes 8 s; the trace unit's new cases add about 6 s to its
part.

## Release 2.3

`.ci/run` in a clean clone of 3f67cb1 with an empty `HOME`, beside the end of full run
31's routing and the netlist smoke test:

| Commit | Result | Time | Longest parts |
|---|---|---|---|
| 3f67cb1 | 20 of 20 parts pass | 17 min 47 s | the short top-level run 466 s, the trace unit 444 s, synthesis 442 s, planted faults 441 s (5 of 5 caught), host tests 391 s |

The trace unit's part grew from about 5 to 7.4 minutes with its new stop and restart
cases and the merge restart bench.

## Restart of the whole prototype

`.ci/run` in a clean clone with an empty `HOME`, on a machine otherwise idle apart
from one Verilator build of a faulty copy:

| Commit | Result | Time | Longest parts |
|---|---|---|---|
| ce63f6f | 20 of 20 parts pass | 11 min 20 s | host tests 375 s, synthesis 272 s, the short top-level run 258 s, planted faults 239 s |
| cb1d4c0 | 20 of 20 parts pass | 12 min 19 s | host tests 384 s, synthesis 321 s, the trace unit 305 s, the short top-level run 280 s (`restart_all` 25 s of it), planted faults 275 s |

The sequencer unit part grew from 116 to 141 s with `tb_seq_restart` and its planted
copy.

## Release 2.4

`.ci/run` in clean clones with an empty `HOME`, beside full runs and the netlist build:

| Commit | Result | Time | Longest parts |
|---|---|---|---|
| 790361a | 18 of 20 parts, `tbself` and `host-unit` failed | 12 min 34 s | the stand-in pod and the host bridge bench still expected `VERSION` 0x00020003; 0965a5a moves both to 0x00020004 |
| 0965a5a | 20 of 20 parts pass | 13 min 28 s | host tests 380 s, the trace unit 392 s, the short top-level run 329 s, planted faults 325 s |
| ce83d77 | 20 of 20 parts pass | 11 min 45 s | host tests 379 s, the short top-level run 338 s (`restart_capture` 60 s, `restart_all` 22 s), synthesis 313 s, planted faults 313 s, the trace unit 253 s |
| f1601aa | 20 of 20 parts pass | 14 min 16 s | host tests 383 s, the trace unit 375 s, the short top-level run 370 s, planted faults 343 s, synthesis 299 s |

The short top-level run gained `restart_capture`; the history and trace unit parts gained
`tb_history_restart` and `tb_merge_count` with their planted copies.

## Release 2.5

`.ci/run` in clean clones with an empty `HOME`, beside four place-and-route runs and the
netlist build (machine load 12 to 16):

| Commit | Result | Time | Longest parts |
|---|---|---|---|
| b8236c7 | 20 of 20 parts pass | 21 min 25 s | the trace unit 662 s, planted faults 544 s, the short top-level run 451 s, synthesis 413 s, host tests 392 s |
| fe98092 | 20 of 20 parts pass | 28 min 37 s | the trace unit 989 s, the short top-level run 788 s, synthesis 669 s, planted faults 584 s, host tests 431 s |

The trace unit part gained `backlog-twice`, `backlog-thrice` and ten more merge bench
runs, and took 5 min 10 s alone on 7ac9630. The times above are of a loaded machine;
fe98092's synthesis also maps synchronous resets into logic.
