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
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the pin check, the model's expected results, the planted faults, the testbench self-test, lint, the short top-level testbench run, the four-state run, and whole-design synthesis, place and route on the committed seed, packing, and the hold and clock-crossing checks on the routed image |
| `make model` | runs both Murphi models to a verdict (outside CI) |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full` | every top-level test of `doc/verification.rst` |
| `make full SEED=n` | full-size synthesis, place and route (heap placer, floorplan, router2) and packing, with the report summary and the placement picture; `make pack` fails without a bitstream |
| `make cdc`, `make hold` | clock-crossing and hold checks on the latest place and route |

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

Figures name the run that made them; the run records are in `runs/`. The place and
route figures come from full run 6, on the netlist of commit 79d790e with the floorplan
of commit 86fbf1b; the top-level test figures from `make -C tb/top full` on commit
a6ea28a; CI figures from `.ci/run` in a clean clone.

| Area | State | Figures and source |
|---|---|---|
| specification, interface, pin plan, floorplan, review table | written | `doc/` |
| pin plan | 158 balls on banks 0, 1, 2, 3, 6, 7 and 8, checked against the device database | `make pins`, `runs/pins.md` |
| Murphi models | both run to a verdict with no error | message model 129,618 and 5,100 states, pipeline model (port core as built) 2,518,903 states (`runs/make_model.md`) |
| reference model | 26 scenarios with expected results; model and flow unit tests pass | `make test` |
| link receiver and manager | built, unit-tested | sclk 190 MHz out of context against 166; lock 6.6 to 9.1 µs after a cable pull (`runs/link_ooc.md`) |
| port core (event split, context pipeline, matchers) | built, matches the model event by event | 105.7 MHz out of context against 100, 8,134 LUT sites, 8 block RAMs (`runs/portb_ooc.md`) |
| sequencer, triggers, stop latch, breakpoint log | built, unit-tested | 126.2 MHz out of context against 100 (`runs/seq_ooc.md`) |
| host bridge, register bank, settings, flash master | built, unit-tested | 107.9 MHz core side, 142 MHz USB side (`runs/host_ooc.md`) |
| whole pod under the top-level testbench | 54 of 58 runs pass; breakpoints, capture end, histories, trace records, latency statistics and histograms read back at the pins and compared with the model | worst stop time at the pin 1,188 ns, with a silent port holding the release to its deadline (`runs/tb_top.md`, `runs/tb_readout.md`) |
| four-state run (Icarus) | no unknown control output after reset | 17 passed, 0 failed |
| smoke test on the synthesized netlist, line coverage | 4 of 4 on the netlist; 96.2 % of the RTL's line points over the full list, against 90 % | `runs/netlist_coverage.md` |
| CI | passes in a clean clone with an empty HOME, 29 minutes, including place and route, packing and the routed hold and crossing checks | commit c0b1a18 |
| history, latency, capture end | in the image, read back at the pins; the loss entry of a pull inside the capture is missing from the frozen history | 125.8 MHz out of context (`runs/history_ooc.md`) |
| trace filter, merge, SDRAM controller | in the image, the trace ring read back at the pins from the SDRAM model | the same 856 records under three link skews and SDRAM refresh phases (`runs/trace_ooc.md`, `runs/tb_readout.md`) |
| whole image, place and route | every clock met on the committed seed (2), packed; hold and crossing checks pass | 54 % of the LUTs, 44 block RAMs; `clk_core` 76.4 MHz against 75, link clocks 146.4 to 167.1 against 125, USB 126.4 against 60; worst hold slack 0.263 ns (`runs/full_run_6.md`) |

Not met or open, in short:

- Timing holds on the committed seed only: on seeds 1 and 3 router2 did not converge,
  and a release needs one of three other seeds as well. `clk_core` has 2 % margin.
- The SDRAM is not on the bottom edge, and each link's forwarded clock sits on a PCLKT
  ball of the other bank of its side; both are forced by the package and the tools, with
  the arithmetic in `doc/pinout.rst`.
- Four top-level tests fail. `trigger_live` and `restart_count` each have a passing
  companion that checks the specification's rule (`trigger_window`, `restart_hold`);
  `pull_capture` shows the history losing a loss entry inside the capture, and
  `pull_after_hit` a loss record at the capture end that the model and the RTL treat
  differently.
- CI takes 29 minutes against its aim of 20, set by synthesis and place and route.
- The flash's MISO pin is driven by the pod in the netlist (no I/O buffer in the RTL);
  see the known issues.

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
