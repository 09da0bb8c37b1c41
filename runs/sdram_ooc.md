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

## Open after 56a2deb

The target of about four LUT levels was not met. The worst `clk_sdram` paths of that
netlist were the state register's next-state logic (issue-driven transitions, the CLOSE
exit test and the reset override in one cone), seven and eight levels after nextpnr's
packing. `clk_sdram` met 166 MHz on two of three seeds and reached 148.61 MHz on the
third. The section below takes it up.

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

## Next-state logic split

The same flow, the same three seeds run side by side, on 1ffdbe3 (the RTL of 56a2deb)
and then on each step. `tb/unit/trace/lut_depth.py` reads the synthesized netlist and
gives the LUT depth of every `clk_sdram` flip-flop input, so every deep cone shows, not
only each log's critical path. Carry chains count one level where they are entered.

```
python3 tb/unit/trace/lut_depth.py build/trace/ooc-seed<n>/trace_top.json --clock clk_sdram
make -C tb/unit/trace depth
```

The state register of 1ffdbe3 took its next value from the decision registers through
the issue-driven transitions, the CLOSE exit test (every bank's open, tRAS and write
recovery flags) and the reset override, and the write plan picked its banks with
multiplexers on the bank number behind a priority chain. Both sat at six to eight
levels, and 253 engine flip-flop inputs were deeper than four.

The engine's state is now one hot. Each transition is a state bit ANDed with
registered flags, and a transition that follows a command (CLOSE exit, REFRESH,
initialization commands, restart while stopped, readout start) is decided with the
command into a register of its own and applied in the issue cycle, so no command moves.
The power-up, short-wait, refresh and last-position compares are registered a cycle
early, the FIFO head's record, stop and restart flags are registered from its valid
flag and marker bits, and the ages and ok flags take one-hot per-bank hits. The plan is
worked out per bank from the bank's place after the write bank and kept one hot, and
only bank 0 is compared with the row after. Two further paths showed up once the
engine was shorter: the DQ pin registers' reset net from one copy to all 32 balls
(seed 2 of the plan step, 155.45 MHz at one LUT level), now one reset copy per byte,
and the readout word multiplexer's select, placed 3.6 ns away from the push buffer
(seed 1, 173.40 MHz), now a kept copy of the push index by the buffer.

| Netlist | Seed | `clk_sdram` (MHz) | LUT levels | `clk_core` (MHz) | `clk_sdram` worst path |
|---|---|---:|---:|---:|---|
| 1ffdbe3 (before) | 1 | 148.61 | 8 | 112.94 | decision register to the state register |
| 1ffdbe3 (before) | 2 | 167.36 | 7 | 105.01 | state register to itself |
| 1ffdbe3 (before) | 3 | 169.55 | 8 | 103.03 | decision register to the state register |
| 4ef5c67, one-hot state, registered flags | 1 | 156.47 | 8 | 114.86 | engine, into the write plan |
| 975766e, one-hot plan, byte resets | 1 | 173.40 | 3 | 114.74 | word select to the readout slice's data |
| 975766e, one-hot plan, byte resets | 2 | 180.57 | 2 | 115.19 | readout slice enables |
| 975766e, one-hot plan, byte resets | 3 | 196.85 | 6 | 115.73 | engine register to engine register |
| d4836f8, push index copy | 1 | **197.86** | 2 | 115.93 | readout slice enables |
| d4836f8, push index copy | 2 | **188.86** | 6 | 116.13 | engine register to engine register |
| d4836f8, push index copy | 3 | **181.36** | 6 | 112.28 | engine register to engine register |

The plan step's seed 2 before the byte resets gave 155.45 MHz (DQ reset net, above) and
is not in the table. A registered readout word, loaded from the push buffer at every
word taken, was tried before the index copy and gave 134.86, 142.98 and 158.43 MHz,
five LUT levels into the word register, so it was dropped. Utilization of the d4836f8
netlist: 9,160 `TRELLIS_COMB`, 7,862 flip-flops, 47 `TRELLIS_RAMW`, 16 DP16KD (before
9,216 and 7,799).

```
1ffdbe3  trace_top clk_sdram: 3878 inputs, by LUT depth: ... 4: 15, 5: 98, 6: 144, 7: 9, 8: 5
         FAIL: 256 inputs deeper than 4 LUT levels
d4836f8  trace_top clk_sdram: 4025 inputs, by LUT depth: ... 4: 28, 5: 12, 6: 3
         FAIL: 15 inputs deeper than 4 LUT levels
1ffdbe3  engine alone: 1589 inputs, by LUT depth: ... 4: 179, 5: 26   FAIL: 26 inputs
d4836f8  engine alone: PASS: no input deeper than 4 LUT levels (make -C tb/unit/trace depth)
```

Synthesized alone, the engine has no input deeper than four LUT levels. In the whole
trace unit 15 `clk_sdram` inputs, all in the engine, are five or six levels deep. ABC
maps the whole netlist against one required time, set by the deepest path of any clock
(the filters' token budget on `clk_core`), and its area recovery lets shorter cones grow
up to it, so those cones are deeper than the same RTL mapped alone. Seeds 2 and 3 have
such a cone as their critical path (synthesis renames both ends after the logic around
them, so the log does not say which registers) and still meet 166 MHz with 13 % and
9 % to spare.

## Tests on the final netlist

| Command | Result |
|---|---|
| `make -C tb/unit/trace all` | pass: FIFO bench and its two planted faults, `onehot` (the planted copy trips the one-hot assertion: state `0001100000`), `depth` (engine alone at most four levels, the planted copy 26 inputs deeper), four cases, wrong, dense, rate 30.64 M records/s (98.1 %), `sdram-reset` with no SDRAM model violation and the SDRAM ready 614 ns after the release |
| `bash tb/unit/trace/place.sh` | pass at 125 MHz (172.53 MHz, seed 1; before 169.95), 55, 31 and 31 I/O cell registers |
| `make lint` | pass |
| `make synth`, `make cdc-synth` | pass (crossings by structure only); whole image 54,069 LUT sites and 51,928 flip-flops, SDRAM controller 1,181 and 1,181 (`flow/unit_usage.py`; before 54,090, 51,865, 1,240 and 1,115) |
| `make -C tb/top rates` | 2 of 2 pass: `rates` stores 20.000 million records a second (2.0000 a cycle at 10 MHz), `rates_capacity` writes 30.664 million a second, 98.1 % of 31.25 million, with no cycle of the window idle |
| `make -C tb/top smoke` | 4 of 4 pass |

`make lint` failed on 1ffdbe3 itself (a 2-bit constant added to `prefetch_fifo`'s 5-bit
write pointer, WIDTHEXPAND), which is fixed here. It also failed once on the one-hot
check's first form, which tested the power-on reset in a clocked block
(SYNCASYNCNET); the check now starts from a flag set by that reset, like the filter's
checks, with a lint waiver like theirs. The top-level rates and smoke runs, synthesis and
the crossing check ran on the RTL of d4836f8, before that change to the check, which
is simulation only; the trace unit bench and lint ran on the final RTL. The whole image
has not been placed and routed with these changes, and the rest of the top-level list
was not run.
