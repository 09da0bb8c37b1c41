# Four-port AXI transaction breakpoint pod

FPGA image for the LFE5U-85F-8BG381 that watches four AXI4 ports of a multi-FPGA
prototype over LVDS links, rebuilds every burst, tracks outstanding transactions per
ID, matches beats and completions against address, data and ordering conditions,
and stops the prototype's clock within 1.5 µs of a matching completion.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI test command: model and pin-check unit tests, lint, the short top-level testbench, the four-state run, synthesis and packing |
| `make model` | runs both Murphi models to a verdict (outside CI) |
| `make full` | the full-size synthesis, place and route and packing, with its run record |

`.ci/run` installs what the checks need and runs `make test`. Build output goes to
`build/`, keyed on the content of each stage's inputs.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, pin plan, review table, verification plan, known issues |
| `rtl/` | SystemVerilog: `top`, `link`, `port`, `seq`, `host`, `common`, `pkg` |
| `sim/ecp5/` | simulation models of the ECP5 primitives that have no behavioural model installed |
| `tb/` | testbenches and bus-functional models |
| `model/` | Python reference model and traffic generator |
| `formal/murphi/` | Murphi models of transaction tracking and of the context pipeline |
| `constraints/` | LPF pin and clock constraints |
| `flow/`, `scripts/` | flow scripts and checks |
| `tests/` | unit tests, test cases written by the project (`tests/cases/`) |
| `runs/` | records of runs that decided something |

## Status

Open: everything below the specification is being built. The list of misses and
unbuilt parts is `doc/known_issues.rst`.
