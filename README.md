# Four-port AXI transaction breakpoint pod

FPGA image for the LFE5U-85F-8BG381 that watches four AXI4 ports of a multi-FPGA
prototype over LVDS links, rebuilds every burst, tracks outstanding transactions per
ID, matches beats and completions against address, data and ordering conditions,
sequences the hits of all four ports, and stops the prototype's clock within 1.5 µs of
a matching completion. The specification starts at `doc/specification.rst`; what the
host sees is in `doc/interface.rst` and the pins in `doc/pinout.rst`.

## Release 2.0

This state is release 2.0. Its RTL, constraints and flow are those of commit a20674e;
the commits after it change documents, tests, the model, run records, the committed
seed and one simulation-only assertion (b178a9e), whose synthesized netlist is
byte-identical to a20674e's. The release record is `runs/release_2_0.md` (release 1.1's is
`runs/release_1_1.md`, release 1.0's `runs/release_1_0.md`). Release 2.0 adds address
ranges 16 and 17 and a per-condition value and mask on the request's 16-bit AXI user
field (`doc/interface.rst`, Ranges 16 and 17 and the user test), with the user tables
of the four ports filled by one engine beside the register bank. The pins, clocks and
LPF constraints are release 1.1's, unchanged.

| Requirement | Target | Measured | Run |
|---|---|---|---|
| Device and resources | LFE5U-85F-8BG381, about 44,800 LUTs and 142 block RAMs | 60,250 of 83,640 LUT4 and carry cells, 53,159 flip-flops, 157 of 208 block RAMs, 122 I/O cells on 158 balls | full run 28 |
| Release 2 LUT bar | the logic both features add under a tenth of the four ports' release 1 matchers | 1,026 LUT sites added against a bar of 988 (not met, see below); 1,672 before the shared fill | `make lut-bar` on a20674e (`runs/lut_bar.md`) |
| Clocks | link `sclk` 125, `clk_core` 75, `clk_sdram` 125, `clk_dq7` 125, `clk_usb` 60 MHz, met on the committed seed and one of three others, hold too, no allow-fail option | seed 2 (committed): 143.6/147.0/162.4/166.4, 77.2, 167.5, 127.4 MHz; seed 3: 146.9/153.4/142.0/145.7, 80.0, 161.9, 133.3 MHz; seeds 1 and 4 miss `clk_core` (73.1, 71.2 MHz) and meet the rest; of two more seeds, 5 passes (76.1) and 6 misses (70.9); no hold violation on any seed (worst 0.258 ns) | full run 28 (`runs/release_2_0.md`) |
| Stop latency | 1.5 µs from a matching completion, every queue full | worst 1,195.6 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with the budget's 370 ns; `clk_stop` pad step bounded at 10.6 ns | `make -C tb/top full` on the release RTL, External interface timing |
| Breakpoint cycle | each breakpoint names its exact prototype cycle | exact for every port source in every run; a trigger-input source is stamped 2 to 5 cycles early (not met, see below) | `make -C tb/top full` |
| Ranges 16 and 17, user test | the same base and limit test as ranges 0 to 15; value and mask on `AWUSER`/`ARUSER` applied to every beat and the completion | `range16_17`, `user_match`, `user_wrong_last`, `user_w_replay_write`, `user_writes_back_to_back`, `user_random`, `user_reset_mid_fill`, `user_two_ports`, `user_reset_pass` pass with every hit checked against the model, each twin fails | `make -C tb/top full` on the release RTL |
| Throughput | every channel of every port busy every cycle at 10 MHz | `rates` passes: 10,400 cycles on all four ports, breakpoints and trace equal to the model | `make -C tb/top rates` on the release RTL |
| Trace | 20 M records/s stored at 70 % SDRAM efficiency, marked gap on overflow | 20.000 M records/s stored with the specification's budgets; SDRAM capacity 30.665 M records/s, 98.1 % efficiency (`rates_capacity`) | `make -C tb/top rates` |
| Link loss | flush, log and retrain within 100 µs of the clock's return, other ports lose nothing | a lost port leaves the live set within 74 core cycles of the loss; `loss_budget`, `loss_two_ports`, `loss_twice`, `loss_drained_end` pass with a port at its full trace budget beside the loss | `make -C tb/top full` on the release RTL |
| Pin plan | 36 LVDS pairs, 57 SDRAM, 15 USB, 8 trigger and stop, 6 flash; links two a side, USB and triggers on top at 3.3 V LVCMOS, SDRAM on the bottom | 158 balls as planned and as in release 1.1, every I/O cell of the routed image on its ball with its standard on all four seeds; the SDRAM takes bank 8 and the lower banks 6 and 3 (not met, see below) | `make pins`, `make pins-routed` |
| Acceptance traffic | out-of-order completions, interleaved reads, same-ID beats, ID reuse, a cable pulled mid-burst, every breakpoint cycle and trace record matching the model | `acceptance` (with conditions on ranges 16 and 17 and on user values) passes, both twins fail; `acceptance-long` passes on generator seeds 1 to 5, 10,401 cycles each (6,430 to 6,591 trace records) | `make -C tb/top full`, `acceptance-long` |
| Clock crossings | listed, synchronized, bounded in the routed delays | every crossing passes on the routed netlist and SDF of all four seeds; `clk_dq7` to `clk_sdram` at 0.950 ns (seed 2) of its 7.167 ns window | `make cdc` in full run 28 |
| External interfaces | a timing budget each, assumed figures marked | links, SDRAM, FT232H, flash, trigger and stop pins in External interface timing; DQ7 on `clk_dq7`: read setup 0.647 and hold 0.818 ns, write 0.594 / 2.703 ns on seeds 2 and 3 | `make dq7-margin` |
| Line coverage | 90 % of the RTL's lines, per unit | 98.1 % in all; link receiver 95.8, port core 99.6, matchers (with the user lookup) 100, sequencer 99.5, history and capture 100, latency 98.7, trace 98.6, host bridge (with the fill engine, 100 % of its lines) 94.8, clocks and common 100 % | `make -C tb/top coverage` on the release RTL |
| Netlist smoke test | passes on the synthesized netlist | 4 of 4 (`negative` fails on its moved breakpoint as it must) | `make -C tb/top netlist-smoke` |
| Four-state run | no unknown control output after reset (Icarus) | 19 passed, 0 failed | `make sim4` on the release RTL |
| Protocol models | the message and pipeline models run to a verdict | no error: message model 129,618 and 5,100 states, pipeline model 2,518,903 states; not rerun for this release, the context pipeline's state machine is unchanged | `make model` (`runs/make_model.md`) |
| Planted faults | at least three, one in constraints or flow settings, each caught | 5 rows (one in the pin constraints), each caught | `make test` |
| Bitstream | packs | `make full` ends with `full: PASS` on seeds 2 (committed) and 3 in a clean clone with an empty HOME, bitstreams packed (1.71 MB) | full run 28 |
| CI | about 20 minutes, clean checkout, empty HOME | 17 of 17 parts pass in a clean clone of bc09e9b with an empty HOME, 21 min 49 s (planted faults 999 s and the short top-level run 1,093 s in parallel) | `.ci/run` |

Not met, in short (each with its reason in `doc/known_issues.rst`):

- The release 2 LUT bar: the features add 1,026 LUT sites against 988. The two
  ranges and their selects take 736 of them, the carry chains the plan priced; the
  user test takes 131 in the fill engine and the lookups, and its gates, the settings,
  the trace filter's range set and the status bit the rest. Four attempts at the user
  test's cost were made, the last the shared fill (1,672 to 1,026).
- `clk_core` is met on seeds 2 and 3 with 2.9 and 6.7 % to spare and missed on seeds
  1 and 4 (73.1 and 71.2 MHz), on release 1 paths: the trace merge's `head_pop` to a
  port's FIFO pointer across the die, and the host register decode. The committed
  seed is now 2.
- A breakpoint whose last source is a trigger input cannot name its exact prototype
  cycle on these pins (no prototype clock pin), so `trigger_live` fails as listed; the
  prototype trigger bit in the record gives the exact cycle.
- The SDRAM is not on the bottom edge alone, because CABGA381 bonds too few balls
  there, and each link's forwarded clock sits on a PCLKT ball of the other bank of
  its side; both are forced by the package and the tools (`doc/pinout.rst`).
- The image takes 60,250 LUT4 and carry cells against the plan's 44,800 LUTs, with the
  reasons per unit in the known issues; nothing was padded or cut.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the host package's tests against the fake pod, the pin check, the model's expected results, the planted faults, the testbench self-test, the unit benches of the host bridge and user-table fill, sequencer, trace unit, history and port core, lint, the start-value check, the short top-level run, the four-state run, whole-design synthesis (which fails if ABC aborts), the pin direction check, nextpnr's packer alone with the I/O tile check, and the crossing check on the synthesized netlist; it ends with every part's result and time. It does not place, route or make a bitstream |
| `make full SEED=n` | the release run of one seed: synthesis, timing-driven heap placement with the floorplan, routing of the placed netlist with router1 without the timing-driven cost (`flow/route.sh`), packing only with every clock met (no allow-fail option), then the hold, clock-crossing, routed pin and DQ7 margin checks; every step runs, and the target fails if any failed |
| `make model` | runs both Murphi models to a verdict |
| `make host-tests` | installs the host package from `host/` into the venv and runs its tests against the byte-level fake pod (`tests/host`); fails while `host/` is missing |
| `make host-e2e` | the `pod` command line end to end on the simulation transport, each test on a simulation of its own (`tests/host_e2e`, run record `runs/host_e2e.md`); builds `host-sim` if needed and installs `host/` first. It takes about 14 minutes, so it runs in the release run, not in CI |
| `make lut-bar` | hierarchical syntheses of release 1.1's RTL and of `HEAD`, LUT sites per unit and the release 2 bar's verdict |
| `make host-ooc` | the host bridge out of context on one commit's RTL, seeds side by side (`HOST_OOC_COMMIT`, `HOST_OOC_SEEDS`), `clk` at 100 and `usb_clk` at 80 MHz |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full`, `full-seeds SEEDS="1 2 3"` | every top-level test of `doc/verification.rst`, on one or several Verilator seeds |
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
