# Four-port AXI transaction breakpoint pod

FPGA image for the LFE5U-85F-8BG381 that watches four AXI4 ports of a multi-FPGA
prototype over LVDS links, rebuilds every burst, tracks outstanding transactions per
ID, matches beats and completions against address, data and ordering conditions,
sequences the hits of all four ports, and stops the prototype's clock within 1.5 µs of
a matching completion. The specification starts at `doc/specification.rst`; what the
host sees is in `doc/interface.rst` and the pins in `doc/pinout.rst`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the pin check, the model's expected results, the planted faults, the testbench self-test, lint, the short top-level testbench run, the four-state run, whole-design synthesis (which fails if ABC aborts), the pin direction check, nextpnr's packer alone on the netlist and the crossing check on the synthesized netlist; it ends with every part's result and time, and prints `NOT PACKED, NOT A PASS` because the whole image does not route yet |
| `make model` | runs both Murphi models to a verdict (outside CI) |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full` | every top-level test of `doc/verification.rst` |
| `make -C tb/top reset-tests` | resets of one clock domain alone in mid-traffic, with the clock-crossing checks |
| `make -C tb/top rates` | the stated rates: 10,400 cycles of every channel busy, trace rate and SDRAM efficiency (outside CI) |
| `make full SEED=n` | full-size synthesis, place and route (heap placer, floorplan, router2, never an allow-fail option) and packing, with the report summary and the placement picture; `make pack` fails without a bitstream, and `make pack TIMING=listed` packs past a clock miss only if a timing-miss row of the known issues names it |
| `make pindir` | direction of every ball in the latest synthesized netlist against the pin plan |
| `make paths SEED=n CLOCK=c` | the longest estimated register-to-register paths of one clock after placement, since nextpnr prints none without routing |
| `make cdc`, `make hold` | clock-crossing and hold checks on the latest place and route; `make cdc-synth` checks the crossings on the synthesized netlist alone, `make pindir` the pin directions |

`.ci/run` installs what the checks need and runs `make test`. Build output goes to
`build/`, and each stage is keyed on the content of its inputs.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec/`), interface, pin plan, review table, verification plan, known issues |
| `rtl/` | SystemVerilog: `top`, `link`, `portb` (port core), `port` (matchers), `seq`, `host`, `trace`, `common`, `pkg` |
| `sim/ecp5/` | simulation models of the ECP5 primitives that have no behavioural model installed |
| `tb/` | top-level testbench and bus-functional models (`top`, `models`), unit testbenches (`unit`) |
| `model/` | Python reference model and traffic generator |
| `formal/murphi/` | Murphi models of transaction tracking and of the context pipeline |
| `constraints/` | LPF pin and clock constraints, bank plan |
| `flow/`, `scripts/` | flow scripts and checks |
| `tests/` | unit tests; test inputs written by the project in `tests/cases/` |
| `runs/` | records of the runs that decided something |

## Status

Figures name the run that made them; the run records are in `runs/`. Place and route
figures of the whole image come from full runs 14 to 17 (netlists of commits cc37bb1
to fdd1144); the main-path figures from full run 6 (netlist of commit 79d790e).
Top-level test figures come from `make -C tb/top full` on commit fdd1144 unless a
row names another run; CI figures from `.ci/run` in a clean clone.

| Area | State | Figures and source |
|---|---|---|
| specification, interface, pin plan, floorplan, review table | written | `doc/` |
| pin plan | 158 balls on banks 0, 1, 2, 3, 6, 7 and 8, checked against the device database | `make pins`, `runs/pins.md` |
| Murphi models | both run to a verdict with no error | message model 129,618 and 5,100 states, pipeline model (port core as built) 2,518,903 states (`runs/make_model.md`) |
| reference model | 26 scenarios with expected results; model and flow unit tests pass | `make test` |
| link receiver and manager | built, unit-tested | sclk 190 MHz out of context against 166; lock 6.6 to 9.1 µs after a cable pull (`runs/link_ooc.md`) |
| port core (event split, context pipeline, matchers) | built, matches the model event by event | run 9 out of context: 98.67 MHz on seed 1 (missed, see known issues) and 107.37 MHz on seed 2 against 100, 8,118 LUT sites, 8 block RAMs (`runs/portb_ooc.md`) |
| sequencer, triggers, stop latch, breakpoint log | built, unit-tested | 126.2 MHz out of context against 100 (`runs/seq_ooc.md`) |
| host bridge, register bank, settings, flash master | built, unit-tested | 107.9 MHz core side, 142 MHz USB side (`runs/host_ooc.md`) |
| whole pod under the top-level testbench | 73 of 74 runs pass on commit fdd1144, with every unit in; breakpoints, capture end, histories, trace records, latency statistics and histograms are read back at the pins and compared with the model | `trigger_live` fails, as listed below and in the known issues; worst stop time at the pin 1,188 ns on commit 97e2769 (`runs/tb_top.md`, `runs/tb_readout.md`) |
| four-state run (Icarus) | no unknown control output after reset, no unknown FT232H strobe from time 0 | 17 passed, 0 failed (`runs/host_zero_start.md`) |
| pod from an all-zero start (`zero_start`, Verilator) | host answered, no FT232H violation, full compare | 72 passed, 0 failed (`runs/host_zero_start.md`) |
| resets of one domain alone | core, USB and every link domain reset in mid-traffic at the top level, the SDRAM domain on the trace unit; no transfer taken in reset | 3 of 3 pass, each wrong expectation fails (`runs/reset_tests.md`) |
| stated rates | 10,400 cycles of every channel busy on all ports at 10 MHz, no tracking overflow, breakpoints and trace equal to the model | 20.0 M records/s stored with the specification's budgets, SDRAM efficiency 98.4 % (30.76 M/s), rerun on the RTL of commit fdd1144 (`runs/rates.md`) |
| smoke test on the synthesized netlist, line coverage | 4 of 4 and `flash_program` on the netlist of commit b8dc1c5; 96.2 % of the RTL's line points over the full list as it was before the flash and readout tests, against 90 % | `runs/netlist_coverage.md` |
| CI | `make test` runs lint, unit and model tests, the planted faults, the short top-level and four-state runs, synthesis, the pin direction check, nextpnr's packer alone on the netlist and the crossing check on the synthesized netlist, and ends with every part's result and time; it does not place, route or pack, and says so (`NOT PACKED, NOT A PASS`) | `.ci/run` in a clean clone with an empty HOME passed on commit 4bdd8af in 25 minutes 48 seconds, with one placement run sharing the machine: 13 of 13 parts, planted faults 5 of 5 (the planted faults took 1,462 s, the longest part); the commits after it change only documents and run records |
| history, latency, capture end | in the image since commit b0775b8, beside each port with its own host read port; read back at the pins and compared with the model; a loss inside the capture holds the lost port's freeze until its entry is written (`runs/loss_capture_cke.md`) | 125.8 MHz out of context (`runs/history_ooc.md`) |
| trace filter, merge, SDRAM controller | in the image since commit b0775b8; each filter sits beside its port since commit cc37bb1 and selects from the port core's range and data-mask results, with no comparators of its own; the trace ring is read back at the pins from the SDRAM model | the same 856 records under three link skews and SDRAM refresh phases (`runs/tb_readout.md`); 7,492 LUT sites and 16 block RAMs in the whole-pod synthesis of cc37bb1, against 3,500 and 8 (known issues); trace unit timing in `runs/trace_ooc.md`, not rerun after the SDRAM changes of 65f0554 to fdd1144 |
| SDRAM and flash models | every checked rule fails its own bad sequence, the good sequences pass | 40 cases as listed in 18 s, `make -C tb/unit/models test` (`runs/memory_models.md`) |
| whole image, place and route | not routed: no seed gives a routed image with every unit in, after options, regions toward the middle, regions for the port cores only, and cutting the wires into the middle (trace filters beside their ports) | 72 % of the LUT sites, 61 % of the flip-flops, 140 block RAMs; router2's overuse flattens between 5,500 and 6,000 wires after about 200 iterations (5,574 at iteration 238 on seed 2 with the port regions, run 14; 5,505 in run 13); the middle of the die stays at 80 to 90 % of its LUT bels; after placement `clk_core` 67.0 to 70.2 MHz and `clk_sdram` 78.6 to 96.5 MHz on seeds 1 to 4 of run 17 (targets 75 and 125; best `clk_core` 79.61 MHz on seed 1 of run 15), link clocks and `clk_usb` met (`runs/full_run_14.md` to `runs/full_run_17.md`). The main path alone met every clock on seed 2 in full run 6 (`clk_core` 76.4 MHz) |

Not met or open, in short:

- The whole image with every unit in does not route on any seed (full runs 8 to 17),
  so no bitstream of it exists, its timing is known only from placement estimates
  (`clk_core` and `clk_sdram` miss), and CI does not pack; it runs nextpnr's packer
  alone on the netlist. Router2 flattens near 5,600 overused wires because the middle
  of the die, which every port feeds, stays above 80 % full; moving the trace filters
  beside their ports (run 14) did not change that. `clk_sdram` after placement rose
  only on one seed of run 17 (96.5 MHz against 125) after the paths found with
  `make paths` were registered in turn.
- CI takes about 26 minutes against its aim of 20 (commit 4bdd8af); the planted faults
  (24 minutes, each a Verilator build of the pod) are the longest part.
- The SDRAM is not on the bottom edge, and each link's forwarded clock sits on a PCLKT
  ball of the other bank of its side; both are forced by the package and the tools, with
  the arithmetic in `doc/pinout.rst`.
- The top-level reset tests stop the reference clock, which stops the SDRAM clock with
  PLL0, so each stop leaves one SDRAM refresh gap longer than the controller's 7.8 µs
  schedule; the testbench notes that gap and does not count it.
- A breakpoint on a trigger input cannot name its exact prototype cycle: the pod has
  no prototype clock pin and cannot see the transmitter's latency, so the stamp is 2
  to 5 cycles early at 10 MHz. `trigger_live` fails for that reason and stays in the
  list; the prototype trigger bit in the record gives the exact cycle.
- Of seeds 1 to 5, the RTL run of `link_events` passes on seed 1 only, because
  registers whose reset is asserted from time 0 keep random start values in Verilator
  (see the known issues). The test list runs on seed 1.

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
