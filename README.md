# Four-port AXI transaction breakpoint pod

FPGA image for the LFE5U-85F-8BG381 that watches four AXI4 ports of a multi-FPGA
prototype over LVDS links, rebuilds every burst, tracks outstanding transactions per
ID, matches beats and completions against address, data and ordering conditions,
sequences the hits of all four ports, and stops the prototype's clock within 1.5 µs of
a matching completion. The specification starts at `doc/specification.rst`; what the
host sees is in `doc/interface.rst` and the pins in `doc/pinout.rst`.

## Release 1.1

This state is release 1.1. Its RTL is that of commit 3ba4516, and its constraints and
flow those of commit c311caf, the last change to any of them; the commits after it
change documents and run records only. The release record is `runs/release_1_1.md`
(release 1.0's is `runs/release_1_0.md`). Release 1.1 captures DQ7's read on a clock
of its own, gives the SDRAM data lanes their own reset synchronizer, makes every SDRAM
pin change on a clock edge through a reset, stops a `clk_core` reset from repeating a
trace record, and lets a lost port leave the live set once its drain is done.

| Requirement | Target | Measured | Run |
|---|---|---|---|
| Device and resources | LFE5U-85F-8BG381, about 44,800 LUTs and 142 block RAMs | 61,202 of 83,640 LUT4 and carry cells, 140 block RAMs, 122 I/O cells on 158 balls | release 1.1 run |
| Clocks | link `sclk` 125, `clk_core` 75, `clk_sdram` 125, `clk_dq7` 125, `clk_usb` 60 MHz, met on the committed seed and one of three others, hold too, no allow-fail option | seed 1 (committed): 154.4/156.4/157.2/141.4, 76.2, 161.0, 141.5 MHz; seed 4: 151.1/149.6/160.4/142.3, 77.2, 178.2, 141.3 MHz; no hold violation (worst 0.317 ns); seeds 2 and 3 did not place (heap legaliser, see below) | release 1.1 run (`runs/release_1_1.md`) |
| Stop latency | 1.5 µs from a matching completion, every queue full | worst 1,195.6 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with the budget's 370 ns; `clk_stop` pad step bounded at 10.6 ns | `make -C tb/top full` on the release RTL, External interface timing |
| Breakpoint cycle | each breakpoint names its exact prototype cycle | exact for every port source in every run; a trigger-input source is stamped 2 to 5 cycles early (not met, see below) | `make -C tb/top full` |
| Throughput | every channel of every port busy every cycle at 10 MHz | `rates` passes: 10,400 cycles on all four ports, breakpoints and trace equal to the model | `make -C tb/top rates` on the release RTL |
| Trace | 20 M records/s stored at 70 % SDRAM efficiency, marked gap on overflow | 20.000 M records/s stored with the specification's budgets; SDRAM capacity 30.665 M records/s, 98.1 % efficiency (`rates_capacity`); the trace unit's `rate` case gives 30.63 M records/s, 98.0 % | `make -C tb/top rates`, trace unit |
| Link loss | flush, log and retrain within 100 µs of the clock's return, other ports lose nothing | a lost port leaves the live set within 74 core cycles of the loss (Budgets, Link loss); `loss_budget`, `loss_two_ports`, `loss_twice`, `loss_drained_end` pass with a port at its full trace budget beside the loss (FIFO peak within 308 and 329 of 514, no record lost, `LATE_COUNT` unchanged); lock 6.6 to 9.1 µs after a cable pull | `make -C tb/top full`, `runs/loss_tests.md`, `runs/loss_drain.md` |
| Pin plan | 36 LVDS pairs, 57 SDRAM, 15 USB, 8 trigger and stop, 6 flash; links two a side, USB and triggers on top at 3.3 V LVCMOS, SDRAM on the bottom | 158 balls as planned, every I/O cell of the routed image on its ball with its standard; the SDRAM takes bank 8 and the lower banks 6 and 3 (not met, see below) | `make pins`, `make pins-routed` on every routed seed |
| Acceptance traffic | out-of-order completions, interleaved reads, same-ID beats, ID reuse, a cable pulled mid-burst, every breakpoint cycle and trace record matching the model | `acceptance` passes, both twins fail; `acceptance-long` passes on generator seeds 1 to 5, 10,401 cycles each (6,430 to 6,591 trace records) | `make -C tb/top full`, `acceptance-long` |
| Clock crossings | listed, synchronized, bounded in the routed delays | every crossing passes on the routed netlist and SDF of seeds 1 and 4, the new `clk_dq7` to `clk_sdram` crossing at 0.974 ns of its 7.167 ns window | `make cdc` in the release run |
| External interfaces | a timing budget each, assumed figures marked | links, SDRAM, FT232H, flash, trigger and stop pins in External interface timing; DQ7 on `clk_dq7`: read setup 0.711 and 0.647 ns, hold 0.760 and 0.818 ns, write 0.594 / 2.703 ns on seeds 1 and 4 | `make dq7-margin`, `make io-paths` |
| Line coverage | 90 % of the RTL's lines, per unit | 98.1 % in all; link receiver 95.8, port core 99.6, matchers 100, sequencer 99.5, history and capture 100, latency 98.7, trace 98.6, host bridge 94.5, clocks and common 100 % | `make -C tb/top coverage` on the release RTL |
| Netlist smoke test | passes on the synthesized netlist | 4 of 4 (`negative` fails on its moved breakpoint as it must) | `make -C tb/top netlist-smoke` |
| Four-state run | no unknown control output after reset (Icarus) | 19 passed, 0 failed | `make sim4` on the release RTL |
| Protocol models | the message and pipeline models run to a verdict | no error: message model 129,618 and 5,100 states, pipeline model 2,518,903 states; not rerun for this release, the context pipeline's state machine is unchanged | `make model` (`runs/make_model.md`) |
| Planted faults | at least three, one in constraints or flow settings, each caught | 5 rows (one in the pin constraints), each caught | `make test` |
| Bitstream | packs | packed on seeds 1 and 4 (1.68 MB), `make full` ends with `full: PASS` on both, and on seed 1 in a clean clone with an empty HOME (`clk_core` 75.5 MHz there) | release 1.1 run |
| CI | about 20 minutes, clean checkout, empty HOME | 17 parts; on commit c311caf in a clean clone with an empty HOME, 16 passed and `sim` was killed by the out-of-memory killer while two full runs, a second CI run and simulations shared the machine (26 min 40 s); `make sim` then passed 4 of 4 in that clone. The last unloaded run took 15 min 42 s (release 1.0) | `.ci/run` |

Not met, in short (each with its reason in `doc/known_issues.rst`):

- Seeds 2 and 3 of the four do not place: nextpnr's heap placer stayed in its first
  legalisation for 55 minutes on each and was stopped, on two floorplans of the DQ7
  capture flop. Seeds 1 and 4 meet every clock and every routed check, so the
  committed seed is now 1. The cause of the stall was not found.
- `clk_core` holds 1.6 to 2.9 % of margin on the seeds that place (76.2 and 77.2 MHz),
  against 79.6 to 84.8 MHz in release 1.0, on paths that release 1.1 did not change.
- The trace unit out of context misses its 166 MHz unit target on one seed of three
  (161.19 MHz, the readout slice's enables); the full image meets `clk_sdram` with
  29 to 43 % to spare.

- A breakpoint whose last source is a trigger input cannot name its exact prototype
  cycle on these pins (no prototype clock pin), so `trigger_live` fails as listed; the
  prototype trigger bit in the record gives the exact cycle.
- The SDRAM is not on the bottom edge alone, because CABGA381 bonds too few balls
  there, and each link's forwarded clock sits on a PCLKT ball of the other bank of
  its side; both are forced by the package and the tools (`doc/pinout.rst`).
- The image takes 61,202 LUT4 and carry cells against the plan's 44,800 LUTs, with the
  reasons per unit in the known issues; nothing was padded or cut.

## Release 2

Release 2 adds address ranges 16 and 17 and a match on the 16-bit AXI user field to
every port. It is specified in `doc/interface.rst` (section Ranges 16 and 17 and the
user test) and the matcher pages, and the reference model and the scenarios carry it.
Its RTL and top-level tests are not built yet, and the budget estimate lies over the
LUT bar (`doc/known_issues.rst`, section Release 2).

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the pin check, the model's expected results, the planted faults, the testbench self-test, the unit benches of the host bridge, sequencer, trace unit and history, lint, the start-value check, the short top-level run, the four-state run, whole-design synthesis (which fails if ABC aborts), the pin direction check, nextpnr's packer alone with the I/O tile check, and the crossing check on the synthesized netlist; it ends with every part's result and time. It does not place, route or make a bitstream |
| `make full SEED=n` | the release run of one seed: synthesis, timing-driven heap placement with the floorplan, routing of the placed netlist with router1 without the timing-driven cost (`flow/route.sh`), packing only with every clock met (no allow-fail option), then the hold, clock-crossing, routed pin and DQ7 margin checks; every step runs, and the target fails if any failed |
| `make model` | runs both Murphi models to a verdict |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full`, `full-seeds SEEDS="1 2 3"` | every top-level test of `doc/verification.rst`, on one or several Verilator seeds |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | the acceptance traffic over 10,400 prototype cycles per generator seed |
| `make -C tb/top rates` | the stated rates: 10,400 cycles of every channel busy, trace rate and SDRAM efficiency |
| `make -C tb/top coverage`, `netlist-smoke` | line coverage of the full list per unit and file, the smoke list on the synthesized netlist |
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
| `formal/murphi/` | Murphi models of transaction tracking and of the context pipeline |
| `constraints/` | LPF pin and clock constraints |
| `flow/`, `scripts/` | flow scripts and checks |
| `tests/` | unit tests; test inputs written by the project in `tests/cases/` |
| `runs/` | records of the runs that decided something |

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
