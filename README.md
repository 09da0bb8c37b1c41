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
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the pin check, the model's expected results, the planted faults, the testbench self-test, the unit benches of the host bridge, sequencer and trace unit, lint, the short top-level testbench run, the four-state run, whole-design synthesis (which fails if ABC aborts), the pin direction check, nextpnr's packer alone on the netlist with the I/O tile check, and the crossing check on the synthesized netlist; it ends with every part's result and time. It does not place, route or make a bitstream |
| `make model` | runs both Murphi models to a verdict (outside CI) |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full` | every top-level test of `doc/verification.rst` |
| `make -C tb/top reset-tests` | resets of one clock domain alone in mid-traffic, with the clock-crossing checks |
| `make -C tb/top rates` | the stated rates: 10,400 cycles of every channel busy, trace rate and SDRAM efficiency (outside CI) |
| `make full SEED=n` | the release run of one seed: full-size synthesis, timing-driven heap placement with the floorplan, routing of the placed netlist with router1 without the timing-driven cost (`flow/route.sh`), packing only with every clock met (no allow-fail option), then the hold, clock-crossing, pin and DQ7 margin checks on the routed image; every step runs and the target fails if any failed. `make pack TIMING=listed` packs past a clock miss only if a timing-miss row of the known issues names it |
| `make pindir` | direction of every ball in the latest synthesized netlist against the pin plan |
| `make paths SEED=n CLOCK=c` | the longest estimated register-to-register paths of one clock after placement, since nextpnr prints none without routing; `make routed-paths` lists them from the routed delays of the last run |
| `make cdc`, `make hold` | clock-crossing and hold checks on the latest place and route; `make cdc-synth` checks the crossings on the synthesized netlist alone, `make pindir` the pin directions |
| `make pins-routed`, `make dq7-margin`, `make io-paths` | on the latest routed image, without running place and route: every I/O cell against the pin plan, DQ7's write and read margins from its routed delays, and the routed delays between each ball and its fabric registers (External interface timing) |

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
figures of the whole image come from full run 21 (netlist of commit c42442f, four
seeds) and CI's place and route of seed 2 on commit 1bc8caf; runs 18 to 20 are the
earlier routed runs. Top-level test figures come from
`make -C tb/top full` on commit c42442f unless a row names another run; CI figures
from `.ci/run` in a clean clone.

| Area | State | Figures and source |
|---|---|---|
| specification, interface, pin plan, floorplan, review table | written | `doc/` |
| pin plan | 158 balls on banks 0, 1, 2, 3, 6, 7 and 8, checked against the device database, and every I/O cell of the routed images of run 21 seed 1 and CI's seed 2 on commit 1bc8caf on its ball with its standard, drive and direction | `make pins`, `make pins-routed`, `runs/pins.md` |
| Murphi models | both run to a verdict with no error | message model 129,618 and 5,100 states, pipeline model (port core as built) 2,518,903 states (`runs/make_model.md`) |
| reference model | 26 scenarios with expected results; model and flow unit tests pass | `make test` |
| link receiver and manager | built, unit-tested | sclk 190 MHz out of context against 166; lock 6.6 to 9.1 µs after a cable pull (`runs/link_ooc.md`) |
| port core (event split, context pipeline, matchers) | built, matches the model event by event | run 9 out of context: 98.67 MHz on seed 1 (missed, see known issues) and 107.37 MHz on seed 2 against 100, 8,118 LUT sites, 8 block RAMs (`runs/portb_ooc.md`) |
| sequencer, triggers, stop latch, breakpoint log | built, unit-tested | 126.2 MHz out of context against 100 (`runs/seq_ooc.md`) |
| host bridge, register bank, settings, flash master | built; the unit bench (`tb/unit/host/run.sh`) runs in CI again since commit 0f6ebdb | 107.9 MHz core side, 142 MHz USB side out of context (`runs/host_ooc.md`); a request stage between parser and register bank since commit b11d509 |
| whole pod under the top-level testbench | 73 of 74 runs pass on commit c42442f, with every unit in; breakpoints, capture end, histories, trace records, latency statistics and histograms are read back at the pins and compared with the model | `trigger_live` fails, as listed below and in the known issues; worst stop time at the pin 1,185.6 ns in `queues_deadline` (`runs/tb_top.md`, `runs/tb_readout.md`) |
| four-state run (Icarus) | no unknown control output after reset, no unknown FT232H strobe from time 0 | 17 passed, 0 failed (`runs/host_zero_start.md`) |
| pod from an all-zero start (`zero_start`, Verilator) | host answered, no FT232H violation, full compare | 72 passed, 0 failed (`runs/host_zero_start.md`) |
| resets of one domain alone | core, USB and every link domain reset in mid-traffic at the top level, the SDRAM domain on the trace unit; no transfer taken in reset | 3 of 3 pass, each wrong expectation fails (`runs/reset_tests.md`) |
| stated rates | 10,400 cycles of every channel busy on all ports at 10 MHz, no tracking overflow, breakpoints and trace equal to the model | 20.0 M records/s stored with the specification's budgets, SDRAM efficiency 98.4 % (30.76 M/s), rerun on the RTL of commit c42442f (`runs/rates.md`) |
| smoke test on the synthesized netlist, line coverage | 4 of 4 and `flash_program` on the netlist of commit b8dc1c5; line coverage of the full list on the RTL of commit 98c3db9 98.0 % (3,314 of 3,382 line points), every unit at 94.6 % or more against 90 % a unit, each unhit line group with its reason | `runs/netlist_coverage.md`, `runs/coverage.md`; the coverage ran in two parts on two builds of the same RTL, not as one command |
| CI | `make test` runs lint, unit and model tests, the unit benches of the host bridge, sequencer and trace unit, the planted faults, the short top-level and four-state runs, synthesis, the pin direction check, the packer with the I/O tile check, the crossing check on the netlist, and places, routes and packs seed 2 (`pack-ci`) with the hold and crossing checks on the routed image; a clock miss is packed past only when listed, and named in capitals | `.ci/run` in a clean clone with an empty HOME on commit 1bc8caf: 16 of 16 parts in 40 min 7 s (`pack-ci` 2,085 s, planted faults 685 s, `sim` 722 s). Its summary said every clock met while `clk_core` (72.70 MHz) and `clk_sdram` (97.73 MHz) missed, because `flow/timing_miss.sh` read only misses printed as Info and nextpnr prints them as warnings under `--timing-allow-fail`. Commit e5e5357 fixes the check, and on that run's log it names both misses as listed. A second clean-clone run on commit c1d786a passed its 15 other parts (planted faults 785 s, `sim` 839 s); its place, route and pack part was still routing when this was written, so no run after the fix has finished that part |
| history, latency, capture end | in the image since commit b0775b8, beside each port with its own host read port; read back at the pins and compared with the model; a loss inside the capture holds the lost port's freeze until its entry is written (`runs/loss_capture_cke.md`) | 125.8 MHz out of context (`runs/history_ooc.md`) |
| trace filter, merge, SDRAM controller | in the image since commit b0775b8; each filter sits beside its port and selects from the port core's range and data-mask results, with no comparators of its own; the trace ring is read back at the pins from the SDRAM model | the same 856 records under three link skews and SDRAM refresh phases (`runs/tb_readout.md`); 7,492 LUT sites and 16 block RAMs in the whole-pod synthesis of cc37bb1, against 3,500 and 8 (known issues); trace unit timing out of context in `runs/trace_ooc.md` is older than the SDRAM changes of 65f0554 to 331cedf |
| SDRAM and flash models | every checked rule fails its own bad sequence, the good sequences pass | 40 cases as listed in 18 s, `make -C tb/unit/models test` (`runs/memory_models.md`) |
| whole image, place and route | routed on every seed since full run 18 (timing-driven heap placement, then router1 without the timing-driven cost on the placed netlist); `clk_core` met on three seeds of four, `clk_sdram` on none; hold and clock crossings pass on the routed image | run 21, seeds 1 to 4: `clk_core` 71.27, 80.67, 78.27, 84.07 MHz against 75; `clk_sdram` 101.94, 99.03, 94.30, 105.83 MHz against 125 (best 111.26, run 20 seed 4); link `sclk` 131.8 to 171.1 against 125; `clk_usb` 122.7 to 151.0 against 60; no hold violation on any seed (worst slack 0.258 ns); every crossing within its routed bound; 60,953 of 83,640 LUT4 and carry cells, 51,625 flip-flops, 140 block RAMs; router1 21 to 23 minutes a seed (`runs/full_run_18.md` to `runs/full_run_21.md`). CI's seed 2 on commit 1bc8caf: `clk_core` 72.70, `clk_sdram` 97.73 MHz, link clocks, `clk_usb` and `clk_ref` met, no hold violation, crossings pass, bitstream packed (1.67 MB) |

Not met or open, in short:

- `clk_sdram` misses 125 MHz on every routed seed: 103.70 to 109.31 MHz on the four
  seeds of full run 19 and 94.30 to 105.83 MHz on those of run 21. The limits are the
  trace FIFO's read pointer, which its read-valid flag still waits for after the pop,
  and the controller's own decisions, nine LUT levels deep (`runs/full_run_21.md`).
  `clk_core` met 75 MHz on all four seeds of run 19 and on three of run 21 (78.27 to
  84.07 MHz), but 71.27 MHz on seed 1 of run 21, so a seed can still miss it. Both are timing-miss rows of the known issues, which `make test`
  packs past and names in capitals.
- CI took 40 minutes against its aim of 20, because it now places, routes and packs
  the image (35 minutes of it); the other parts end within 13 minutes.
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
- The top-level list has run on Verilator seeds 1 to 3 since the RTL declares the
  start values that configuration gives (run record Start values); `trigger_live`
  fails on each seed as listed.
- The netlist smoke test and the coverage figure were not rerun on the RTL of this
  stop; the top-level list ran on c42442f, and commit 1bc8caf after it only moves DQ7's
  registers out of the I/O cell (the same logic in simulation), so CI's short run is
  the only top-level run on it.
- DQ7's setup margins are negative on CI's image of commit 1bc8caf, the only routed
  image with its fabric flops: -1.101 ns for writes at the SDRAM, because the data
  flop was placed 27 rows from ball T3, and -0.059 ns for reads on the assumed input
  buffer (`make dq7-margin`, `runs/dq7_margin.md`). The fixes, a placement beside the
  ball and a later capture clock, are described in the trace design notes and not
  yet made.

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
