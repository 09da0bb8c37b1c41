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
| `make test` | the CI test command: unit tests of the reference model and of the flow checks, the pin check, the model's expected results, the planted faults, the testbench self-test, lint, the short top-level testbench run, the four-state run, synthesis, place and route and packing |
| `make model` | runs both Murphi models to a verdict (outside CI) |
| `make sim`, `make sim4` | the short top-level run in Verilator, the four-state run in Icarus |
| `make -C tb/top full` | every top-level test of `doc/verification.rst` |
| `make full SEED=n` | full-size synthesis, place and route and packing, with the report summary and the placement picture |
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

STATUS_TABLE

The one list of misses, unchecked items and unbuilt parts is `doc/known_issues.rst`.
