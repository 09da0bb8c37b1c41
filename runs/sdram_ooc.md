# SDRAM side out of context: prefetched FIFO head and decisions a cycle ahead

Full runs 14 to 21 left `clk_sdram` at 94 to 106 MHz in the whole image against 125
MHz. Two causes were in the logic itself: the trace FIFO's read-valid flag waited for
the increment and Gray compare of its own read pointer after the pop, and the
controller decided each command in one cycle through about nine LUT levels, from its
state flops to its command and address registers. This record times the trace unit
alone at each step, with the flow of `tb/unit/trace/ooc.sh` (`trace_top`, pin registers
in fabric, `clk_core` at 100 MHz and `clk_sdram` at 166 MHz, nextpnr-ecp5 0.11.1 with
one thread, seeds run side by side). `tb/unit/trace/path_levels.py` reads each log's
final Fmax and the LUT levels of each clock's critical path.

```
SEED=n bash tb/unit/trace/ooc.sh
python3 tb/unit/trace/path_levels.py build/trace/ooc-seed<n>/pnr.log
```

## Results

| Netlist | Seed | `clk_sdram` (MHz) | LUT levels | `clk_core` (MHz) | `clk_sdram` worst path |
|---|---|---:|---:|---:|---|
| a3d15ab (before) | 1 | 132.91 | 8 | 120.67 | controller decisions (stop marker) to address register |
| a3d15ab (before) | 2 | 130.92 | 6 + 2 carry | 116.86 | controller decisions to address register |
| c955fb2, prefetched FIFO head | 1 | 133.12 | 9 | 118.81 | write position through the decisions to address register |
| c955fb2, prefetched FIFO head | 2 | 134.63 | 9 | 122.62 | same |
| 0a29be7, decisions a cycle ahead | 1 | 138.77 | 9 | 111.52 | decision register to the write plan, through the row compare |
| 0a29be7, decisions a cycle ahead | 2 | 134.48 | 8 | 106.13 | decision register to the decision stage |
| 0a29be7, decisions a cycle ahead | 3 | 141.60 | 9 | 93.73 | decision register to the decision stage |
| 27f6a60, phase flop, registered row compares | 2 | 136.54 | 5 | 119.77 | readout FIFO full flag to the readout slice's 56 enables |
| 56a2deb, registered full flag | 1 | 148.61 | 8 | 112.94 | decision register to the state register |
| 56a2deb, registered full flag | 2 | **167.36** | 7 | 105.01 | state register to itself |
| 56a2deb, registered full flag | 3 | **169.55** | 8 | 103.03 | decision register to the state register |

Seed 1 of 27f6a60 was stopped when the readout path turned up on seed 2. The
`clk_core` figures are the filters' token budget in every run but 0a29be7 seed 3
(93.73 MHz, also a filter path); the trace FIFO's write side and the readout FIFO's
read side are not among them. Utilization of 56a2deb: 9,216 `TRELLIS_COMB`, 7,799
flip-flops, 47 `TRELLIS_RAMW`, 16 DP16KD.

```
a3d15ab seed 1: 8 LUT, 7.52 ns: core.controller.is_stop ... -> core.controller.a_next ... .CE
27f6a60 seed 2: 5 LUT, 7.32 ns: core.readout_fifo.pointer_sync[3].wr_to_rd.d -> ...
                readout_slice.out_free (26,56) -> (5,33) 2.48 ns -> readout_slice.out_data.CE
56a2deb seed 1: 8 LUT, 6.73 ns (1.84 logic, 4.89 routing): core.controller.engine.<decision
                register> -> ... -> core.controller.engine.<state register>.CE
```

## What changed

The trace FIFO (`prefetch_fifo`) keeps on its read side the read pointer and the one
after it, each also in Gray code, and registers the next valid flag and the next RAM
address for a pop and for no pop, so the pop only selects. Its RAM moved into the read
side's instance. The FIFO alone gained nothing out of context, because the controller's
decisions were still the longest path.

The controller is now an engine and data lanes. A command is decided into a one-hot
set of registers from registered state, registered ok flags per bank and rule and a
registered plan, and is issued the next cycle, when the pin values and bank state are
formed from those registers. The first version blocked a decision with an OR of every
decision register and compared bank rows inside the plan, and the worst path moved to
those. Decisions on every other cycle from one phase flop, and per-bank row compares
registered ahead of the row tests and the plan, cut the engine to a five-level worst
path in yosys's netlist and exposed the readout FIFO's full flag, which drove the 56
enables of the readout slice through the write pointer's Gray compare. The FIFO's full
flag is now registered the same way as its valid flag, and the readout FIFO uses it.

## Open

The target of about four LUT levels is not met. The worst `clk_sdram` paths of the last
netlist are the state register's next-state logic (issue-driven transitions, the CLOSE
exit test and the reset override in one cone), seven and eight levels after nextpnr's
packing. `clk_sdram` met 166 MHz on two of three seeds and reached 148.61 MHz on the
third. The whole image has not been placed and routed with these changes, so the
floorplan regions for the engine and lanes and the full-run figure are still to come.

## Tests on the last netlist

| Command | Result |
|---|---|
| `make -C tb/unit/trace all` | pass: FIFO bench both clock ratios and both planted faults caught, four cases, wrong, dense, rate 30.64 M records/s (98.1 %), `sdram-reset` with no SDRAM model violation and the SDRAM ready 614 ns after the release (before: 3 violations, 200.6 µs) |
| `bash tb/unit/trace/place.sh` | pass at 125 MHz (169.95 MHz, seed 1), 55, 31 and 31 I/O cell registers |
| `make lint`, `make synth`, `make cdc-synth` | pass; whole image 54,090 LUT sites and 51,865 flip-flops, SDRAM controller 1,240 and 1,115 (`flow/unit_usage.py`) |
| `make -C tb/top smoke` | 4 of 4 pass |
| `make -C tb/top rates` | 2 of 2 pass: `rates` stores 20.000 million records a second (2.0000 a cycle at 10 MHz), `rates_capacity` writes 30.664 million a second, 98.1 % of 31.25 million (before: 20.000 and 98.4 %) |
| `tb/top` trace and reset runs | 13 of 13 pass: `trace_mix`, `trace_skew_a` to `c`, `trace_overload`, `trace_budget`, `pull_capture`, `core_reset`, `core_reset_stopped`, `core_reset_first` and the wrong twins `trace_mix_wrong`, `trace_skew_wrong`, `core_reset_first_wrong` |

The PLL0 unlocks of the core reset runs still leave one waived refresh gap each (17.7 to
24.2 µs), since `clk_sdram` stops with PLL0. The SDRAM pins' crossing watch saw no
command while `rst_sdram` was low. The rest of the top-level list was not run.
