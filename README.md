# Four-port AXI transaction breakpoint pod

FPGA image for the LFE5U-85F-8BG381 that watches four AXI4 ports of a multi-FPGA
prototype over LVDS links, rebuilds every burst, tracks outstanding transactions per
ID, matches beats and completions against address, data and ordering conditions,
sequences the hits of all four ports, and stops the prototype's clock within 1.5 µs of
a matching completion. The specification starts at `doc/specification.rst`; what the
host sees is in `doc/interface.rst` and the pins in `doc/pinout.rst`.

## Release 3.0 and image release 2.5

This state is release 3.0, the host software, running against image release 2.5. The
host package `reunion_pod` (`host/`, command `pod`) loads settings, arms, waits for a
breakpoint, reads the log, histories, latency figures and trace as decoded records and
updates the flash; its reference is `doc/host_reference.rst` and its user guide
`doc/host_guide.rst`. Its figures come from commit f77532d (release record
`runs/release_3_0.md`). Image release 2.5 mends the trace for several restarts of the
whole prototype while records wait in the port FIFOs, for example with the SDRAM side in
reset: the merge's one-bit count tag could tell two counts apart, not three, so after two
restarts it stored one record where 972 were kept. Each record now carries a 16-bit count
tag beside it in its port FIFO, and each count comes before the next (Trace design notes,
Restart of the whole prototype). `VERSION` reads 0x00020005. Its RTL is that of commit
29e027e; later commits change tests, documents and the synthesis and place-and-route
scripts.

No layout of release 2.5 finished. With the synthesis of 29e027e the heap placer fails its
first legalisation on every seed and the static placer, which legalises, misses
`clk_sdram`; with synchronous resets mapped into logic (fe98092) every seed legalises,
but none had routed when this state was written (release record `runs/release_2_5.md`). The last finished layout is full run 33 of commit 38e67b3
(release 2.4, `runs/release_2_4.md`), and every place-and-route figure below is that
layout's. No ECO script or patch exists in the tree. Earlier records are
`runs/release_2_3.md`, `runs/release_2_2.md`, `runs/release_2_1.md` and
`runs/release_2_0.md`.

### Host software

| Target | Measured | Run |
|---|---|---|
| package with a hardware transport on `pyftdi` and a simulation transport into the top-level testbench | both built; the simulation transport runs every test below; the hardware transport was not run (no FT232H on these machines) | `make host-tests`, `make host-e2e` |
| protocol: opcode checks, block reads split at 65,536 words, time-outs, resynchronization | each fault against the byte-level fake pod raises its error naming the command, resynchronization after a time-out in the middle of a 65,536-word block succeeds, each check's twin fails | `make host-tests`: 196 of 196 |
| settings file checked before anything is written, `COND_USER` last and port by port, hold-off waited out, read back, changed ports flushed | 60 limit files rejected with the field named and no write sent; every field loaded and read back; write order and flush checked on the fake pod's log and, for the order, at the bridge | `make host-tests`, `make host-e2e` |
| acceptance scenario end to end on the real top level, every decoded record equal to the model | 51 of 51 checks: breakpoints, log, four histories, 1,220 trace records, 238 latency and bin records, counters; the twin fails | `make host-e2e`: 11 of 11, 811 s on f77532d and 537 s on da00504 |
| a slow prototype with `POST_COUNT` beyond the stop (review H2) | capture frozen at the last cycle the prototype ran, `pod wait` returns; its time-out exits with 6 | `make host-e2e` |
| a transaction held open across a load (review H5) | no hit after the loader's flush; the old result fires with `--no-flush` | `make host-e2e` |
| flash update | JEDEC ID, erase, program, read-back compare of an image with an LFE5U-85F bitstream header, equal to the flash model's array; a file that is not such a bitstream is refused before the flash is touched | `make host-e2e`, `make host-tests` |
| readout rate | history 8.330 M words/s and trace 12.475 M words/s at the FT232H pins in simulation; a full ring of 4,194,304 records works out to 1.345 s on the pod side, about 1.7 s at the FT232H's assumed 40 MB/s (worked out, not run) | `runs/host_e2e.md` |
| user guide | installation, bring-up from `ID`, `VERSION`, the lock bits and counters, a worked settings example kept loadable by a test, sessions, trace reading, flash update, what was run | `doc/host_guide.rst` |

### Image release 2.5

| Requirement | Target | Measured | Run |
|---|---|---|---|
| Device and resources | LFE5U-85F-8BG381, about 44,800 LUTs and 142 block RAMs | release 2.5 synthesizes to 62,224 of 83,640 LUT4 and carry cells, 54,877 flip-flops, 157 of 208 block RAMs, 122 I/O (no layout); release 2.4's layout: 60,758 LUT4 and carry cells, 53,954 flip-flops, 157 block RAMs, 122 I/O cells on 158 balls (seed 4) | `make synth` on 29e027e, full run 33 |
| Release 2 LUT bar | the logic both features add under a tenth of the four ports' release 1 matchers | 1,016 LUT sites added against a bar of 988 (not met, see below), beside 17 block RAMs for the user test; not rerun on releases 2.2 to 2.4, whose mends change the image by +45, +351 and -79 LUT4 and carry cells | `make lut-bar` on bb5a050 (`runs/lut_bar.md`) |
| Clocks | link `sclk` 125, `clk_core` 75, `clk_sdram` 125, `clk_dq7` 125, `clk_usb` 60 MHz, met on the committed seed and one of three others, hold too, no allow-fail option | not met on release 2.5, which has no finished layout: with 29e027e's synthesis the heap placer fails its first legalisation on all four seeds, and the static placer's routed seeds 3 and 4 meet `clk_core` (78.4 and 82.4 MHz) but miss `clk_sdram` (116.4 and 113.5 MHz); with fe98092's synthesis every seed of full run 36 legalises but none had routed when this state was written. Release 2.4's layout met them on the committed seed 4 and on seeds 1 and 3: `clk_core` 76.0 (seed 4), 76.6 and 75.4 MHz, `clk_sdram` 141.1, 168.2 and 145.8, `clk_usb` 140.9, 138.0 and 133.4, link `sclk` 142.7 to 175.9; seed 2 missed `clk_core` at 71.8 MHz; no hold violation (worst 0.258 ns) | full runs 34 to 36 (`runs/release_2_5.md`), full run 33 (`runs/release_2_4.md`) |
| Stop latency | 1.5 µs from a matching completion, every queue full | worst 1,188.9 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with the budget's 370 ns (`silent`); `clk_stop` pad step bounded at 10.6 ns (release 2.4's layout) | `make -C tb/top full` on 29e027e (148 of 149, `trigger_live` as listed), External interface timing |
| Breakpoint cycle | each breakpoint names its exact prototype cycle | exact for every port source in every run; a trigger-input source is stamped 2 to 5 cycles early (not met, see below) | `make -C tb/top full` |
| Ranges 16 and 17, user test | the same base and limit test as ranges 0 to 15; value and mask on `AWUSER`/`ARUSER` applied to every beat and the completion | `range16_17`, `user_match`, `user_wrong_last`, `user_w_replay_write`, `user_writes_back_to_back`, `user_random`, `user_reset_mid_fill`, `user_two_ports`, `user_reset_pass`, `user_walk_tie`, `user_first_write` pass with every hit checked against the model, each twin fails | `make -C tb/top full` on 38e67b3 |
| Resynchronization and admission | every transaction requested at or after the hit-enable cycle takes part in hits; a port within 64 cycles of an admitted port is admitted | `resume_deficit`, `resume_deficit_late` (2 hits after a resume with three W beats owed, 1 on release 2.1), `resume_balanced`, `admit_in_step` and `admit_two_held` (ports in step with a held-out port admitted, re-checks in turn) pass, twins fail | `make -C tb/top full` on 38e67b3 |
| Prototype restart | a prototype restarted as a whole, every count below the last released cycle, is sequenced in order (Sequencer and stop, Release rule), and the histories and trace carry on (History, latency and trace, Capture end) | `restart_all` passes: `RELEASED` reaches exactly the restarted last cycle, `LATE_COUNT` and `DEADLINE_COUNT` unchanged, both stops in time. `restart_capture`, `restart_capture_trace`, `restart_release` and `restart_forget` compare the trace ring and every port's frozen history exactly at each capture end across such a restart, with a release of the stop latch, a trace restart or a release while every port is gone, and a capture that ends when the last port goes; all four fail on 506d795 (`TRACE_STORED 99, expected 206`, `port 0 HISTORY_OVERFLOWS 24`) and each twin fails. Unit benches `tb_history_restart` and `tb_merge_count` pass with their planted copies caught. With the SDRAM side in reset across two and three restarts, the trace unit's `backlog-twice` and `backlog-thrice` compare the whole ring, `TRACE_STORED` and `TRACE_OVERFLOWS` exactly, before and after a trace restart, and the merge bench's `twice_backlog` passes; on eae2234 they fail (`TRACE_STORED 1, expected 972`, `TRACE_STORED 720, expected 1263`) | `make -C tb/top full` on 29e027e, `make test` (`runs/release_2_5.md`) |
| Throughput | every channel of every port busy every cycle at 10 MHz | `rates` passes: 10,400 cycles on all four ports, breakpoints and trace equal to the model | `make -C tb/top rates` on 29e027e |
| Trace | 20 M records/s stored at 70 % SDRAM efficiency, marked gap on overflow, records in order of cycle, port and event | 20.000 M records/s stored with the specification's budgets; SDRAM capacity 30.664 M records/s, 98.1 % efficiency (`rates_capacity`); the ring in cycle, port and event order across losses on all four ports (`loss_order`, `loss_order_b`, trace unit `loss_order`); a read after the ring's last word answered (trace unit `readout`); with the prototype held a host stop writes every record of the cycles it ran (`trace_stop_held`), a restart starts the ring after the newest released cycle (`trace_restart_held`) and takes effect after a partial read within 28 core cycles (`trace_restart_partial`, 9 core cycles), a stop k core cycles after a restart, k from 1 to 20, leaves the trace stopped and empty (trace unit `restart_stop`, 40 rounds), and after a restart of the whole prototype the old count, its loss records and the restarted count follow in that order (`restart_capture`, trace unit `merge-count`), also for two and three restarts queued at once (trace unit `backlog-twice`, `backlog-thrice`) | `make -C tb/top rates` and `make -C tb/top full` on 29e027e, `make trace-unit` on 7ac9630 |
| Link loss | flush, log and retrain within 100 µs of the clock's return, other ports lose nothing | a lost port leaves the live set within 74 core cycles of the loss; `loss_budget`, `loss_two_ports`, `loss_twice`, `loss_drained_end` pass with a port at its full trace budget beside the loss | `make -C tb/top full` on 38e67b3 |
| Pin plan | 36 LVDS pairs, 57 SDRAM, 15 USB, 8 trigger and stop, 6 flash; links two a side, USB and triggers on top at 3.3 V LVCMOS, SDRAM on the bottom | 158 balls as planned and as in release 1.1, every I/O cell of the routed image on its ball with its standard on all four seeds; the SDRAM takes bank 8 and the lower banks 6 and 3 (not met, see below) | `make pins`, `make pins-routed` in full run 33 |
| Acceptance traffic | out-of-order completions, interleaved reads, same-ID beats, ID reuse, a cable pulled mid-burst, every breakpoint cycle and trace record matching the model | `acceptance` passes, both twins fail; `acceptance-long` passed on generator seeds 1 to 5 on bb5a050 and was not rerun | `make -C tb/top full` on 38e67b3 |
| Clock crossings | listed, synchronized, bounded in the routed delays | release 2.5 adds no crossing and passes the check on its synthesized netlist; on the static placer's routed seeds 3 and 4 port 1's `eclk_stop` (4.939 and 5.164 ns against 4) and on seed 4 its `divider_reset` (4.245 ns) fail. In release 2.4's layout every crossing passes on the routed netlist and SDF of all four seeds, the 265 static crossings included: tightest static bound 2.379 ns against 4 ns (seed 3), longest first stage 7.481 ns against 8 ns (seed 1), largest Gray skew 0.944 ns | `flow/cdc_check.py` in `make full`, full run 33 (`runs/release_2_4.md`) |
| External interfaces | a timing budget each, assumed figures marked | links, SDRAM, FT232H, flash, trigger and stop pins in External interface timing; every DQ7 margin at least 0 on every seed | `make dq7-margin` in full run 33 |
| Line coverage | 90 % of the RTL's lines, per unit | 97.9 % in all; link receiver 94.2 (the CRC's 25 lines run at elaboration only), port core 99.6, matchers (with the user lookup) 100, sequencer 99.5, history and capture 100, latency 98.7, trace 98.6, host bridge (with the fill engine) 95.0, clocks and common 100 %; all 78 unhit lines have a noted reason; not rerun on releases 2.3 and 2.4, whose mends change the trace merge, SDRAM engine, readout, history, capture and sequencer | `make -C tb/top coverage` on a17c2d8 (`runs/coverage.md`) |
| Netlist smoke test | passes on the synthesized netlist | 6 of 6 on release 2.5's RTL as synthesized by 29e027e's flow (`reorder`, `link_events`, `saturate_stalls`, `restart_all` and `restart_capture` pass, `negative` fails on its moved breakpoint as it must); not run on the netlist of fe98092's synthesis, which maps synchronous resets into logic (not met, see below) | `make -C tb/top netlist-smoke` on 29e027e |
| Four-state run | no unknown control output after reset (Icarus) | 19 passed, 0 failed | `make sim4` on 29e027e |
| Hierarchy | no dead code | every module of the source list is instantiated under `pod_top` (51 of 51) | `make hierarchy` in CI |
| Protocol models | the message and pipeline models run to a verdict | no error on 0cc5dc2 (`runs/make_model.md`); not rerun on releases 2.2 and 2.3, and whether the C1 forwarding choice of release 2.1 changes what the pipeline model describes was not checked | `make model` |
| Planted faults | at least three, one in constraints or flow settings, each caught | 5 rows (one in the pin constraints), each caught, in 441 s in the clean-clone CI of 3f67cb1 | `make test` |
| Bitstream | packs | none for release 2.5 (no layout). Release 2.4: `make full` ends with `full: PASS` on seeds 1, 3 and 4 in a clean clone with an empty HOME, bitstreams packed; seed 2 fails on `clk_core` and packs none | full run 33 |
| CI | about 20 minutes, clean checkout, empty HOME | 20 of 20 parts pass in clean clones with an empty HOME: b8236c7 in 21 min 25 s and fe98092 in 28 min 37 s, both beside four place-and-route runs (the trace unit 989 s, the short top-level run 788 s, synthesis 669 s on fe98092); 11 min 45 s on ce83d77 on a quiet machine (`runs/ci_time.md`) | `.ci/run` |

Not met, in short (each with its reason in `doc/known_issues.rst`):

- Release 2.5 has no finished layout, so no clock is met on it. With the synthesis of
  29e027e nextpnr's heap placer fails its first legalisation on every seed, with 10,000
  or 1,000,223 tries per cell, with or without the floorplan and with a lower density
  limit, on flip-flops of small control sets; the static placer legalises but misses
  `clk_sdram` (116.4 and 113.5 MHz) and two routed crossing bounds. fe98092 maps
  synchronous resets into logic, which cuts the control sets from 224 to 57, and every
  seed of full run 36 then legalises; it was stopped while routing.
  The last finished layout is release 2.4's (38e67b3).
- The netlist smoke test passed on release 2.5's RTL as 29e027e synthesized it, not on
  the netlist of fe98092's synthesis.
- The release 2 LUT bar: the features add 1,016 LUT sites against 988 (17 block RAMs beside). The two
  ranges and their selects take 736 of them, the carry chains the plan priced; the
  user test takes 131 in the fill engine and the lookups, and its gates, the settings,
  the trace filter's range set and the status bit the rest. Four attempts at the user
  test's cost were made, the last the shared fill (1,672 to 1,026).
- In release 2.4's layout `clk_core` is met on the committed seed 4 (76.0 MHz) and seeds
  1 and 3 (76.6 and 75.4 MHz) of full run 33 but missed on seed 2 (71.8 MHz), the committed seed of releases
  2.0 to 2.3, by the merge's capture end compare, whose carry chain the placer puts 36
  rows from the merge; two changes to that compare were made (full runs 32 and 33) and a
  third form without the compare was not tried.
- A host trace stop within 288 core cycles of the last release, or with the prototype
  running, stops the ring at once and leaves out the newest released cycles.
- A breakpoint whose last source is a trigger input cannot name its exact prototype
  cycle on these pins (no prototype clock pin), so `trigger_live` fails as listed; the
  prototype trigger bit in the record gives the exact cycle.
- The SDRAM is not on the bottom edge alone, because CABGA381 bonds too few balls
  there, and each link's forwarded clock sits on a PCLKT ball of the other bank of
  its side; both are forced by the package and the tools (`doc/pinout.rst`).
- The image takes 60,758 LUT4 and carry cells against the plan's 44,800 LUTs, with the
  reasons per unit in the known issues; nothing was padded or cut.


The top-level list (149 runs), `rates`, the four-state run and the netlist smoke test
ran on release 2.5's RTL (29e027e), the smoke test on its synthesized netlist. The line
coverage is release 2.2's, on a17c2d8. `acceptance-long`, the LUT bar, the Murphi models
and the host end-to-end tests were not rerun on releases 2.3 to 2.5
(`runs/release_2_5.md`).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the host package's tests against the fake pod, the pin check, the model's expected results, the planted faults, the testbench self-test, the unit benches of the host bridge and user-table fill, sequencer, trace unit, history and port core, lint, the hierarchy check (every module of the source list instantiated), the start-value check, the short top-level run, the four-state run, whole-design synthesis (which fails if ABC aborts), the pin direction check, nextpnr's packer alone with the I/O tile check, and the crossing check on the synthesized netlist; it ends with every part's result and time. It does not place, route or make a bitstream |
| `make full SEED=n` | the release run of one seed: synthesis, timing-driven heap placement with the floorplan, routing of the placed netlist with router1 without the timing-driven cost (`flow/route.sh`), packing only with every clock met (no allow-fail option), then the hold, clock-crossing, routed pin and DQ7 margin checks; every step runs, and the target fails if any failed |
| `make model` | runs both Murphi models to a verdict |
| `make host-tests` | installs the host package from `host/` into the venv and runs its tests against the byte-level fake pod (`tests/host`); fails while `host/` is missing |
| `make host-e2e` | the `pod` command line end to end on the simulation transport, each test on a simulation of its own (`tests/host_e2e`, run record `runs/host_e2e.md`); builds `host-sim` if needed and installs `host/` first. It took 9 min 58 s with the build on da00504 (537 s for the tests), so it runs in the release run, not in CI |
| `make lut-bar` | hierarchical syntheses of release 1.1's RTL and of `HEAD`, LUT sites per unit and the release 2 bar's verdict |
| `make host-ooc` | the host bridge out of context on one commit's RTL, seeds side by side (`HOST_OOC_COMMIT`, `HOST_OOC_SEEDS`), `clk` at 100 and `usb_clk` at 80 MHz |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full`, `full-seeds SEEDS="1 2 3"` | every top-level test of `doc/verification.rst`, on one or several Verilator seeds (149 runs, 61 minutes at `JOBS=4` on 38e67b3) |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | the acceptance traffic over 10,400 prototype cycles per generator seed |
| `make -C tb/top rates` | the stated rates: 10,400 cycles of every channel busy, trace rate and SDRAM efficiency |
| `make -C tb/top coverage`, `netlist-smoke` | line coverage of the full list per unit and file, the smoke list on the synthesized netlist |
| `make -C tb/top host-sim`, `host-sim-smoke`, `host-sim-acceptance`, `host-sim-slow-stop`, `host-sim-rates` | the top level with the simulation transport for host software (`doc/host_sim_transport.rst`), its ID and VERSION smoke test, the acceptance traffic driven through it at 10 and 1 MHz, and its speed and readout rates |
| `make pins-routed`, `make dq7-margin`, `make io-paths`, `make hold`, `make cdc` | checks on the latest routed image of seed `SEED` |
| `make paths SEED=n CLOCK=c`, `make routed-paths` | the longest estimated or routed register-to-register paths of one clock |

`.ci/run` installs what the checks need and runs `make test`. Build output goes to
`build/`, and each stage is keyed on the content of its inputs.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec/`), interface, pin plan, floorplan, review table, verification plan, known issues |
| `rtl/` | SystemVerilog: `top`, `link`, `portb` (port core), `port` (matchers), `seq`, `host`, `trace`, `common`, `pkg` |
| `sim/ecp5/` | simulation models of the ECP5 primitives that have no behavioural model installed |
| `tb/` | top-level testbench and bus-functional models (`top`, `models`), unit testbenches (`unit`) |
| `model/` | Python reference model and traffic generator |
| `host/` | host software: the Python package `reunion_pod` and its `pod` command (`pip install ./host`, described in `doc/host_reference.rst`, user guide `doc/host_guide.rst`) |
| `formal/murphi/` | Murphi models of transaction tracking and of the context pipeline |
| `constraints/` | LPF pin and clock constraints |
| `flow/`, `scripts/` | flow scripts and checks |
| `tests/` | unit tests; test inputs written by the project in `tests/cases/` |
| `runs/` | records of the runs that decided something |

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
