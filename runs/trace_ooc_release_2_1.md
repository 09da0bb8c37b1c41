# Trace unit out of context with the merge's head registers

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Verilator 5.046. Baseline is release 2.0 (e05e303), the change is commit 150d5c8 of
the head-register merge.

## Cause and change

In the release 2.0 full run `clk_core` missed 75 MHz on three of six seeds, and on
seeds 1 and 3 the worst path was the merge's take. The usable released cycle, the
winner and `stop_now` drove `head_pop` combinationally across the die into port 3's
trace FIFO read logic, with about 10 ns of routing. The merge now compares head
registers of its own, one a port, loaded from the FIFO heads, and pops each FIFO from a
flop one cycle later (Trace design notes, Merge). The take reaches only the head
registers' clock enables and the pop flops. One register a port is enough because the
merge takes one record every second core cycle, and the FIFO's refill is back before
the next take.

## Runs

`make -C tb/unit/trace ooc` (`ooc.sh`) synthesizes `trace_top` flat and places and
routes it out of context with `clk_core` at 100 MHz and `clk_sdram` and `clk_dq7` at
166 MHz. The baseline ran from an archive of e05e303 on seeds 1 and 2, and the change
on seeds 1 to 4.

| Run | `TRELLIS_COMB` | `TRELLIS_FF` | `clk_core` | `clk_core` limiting path | `clk_sdram` | `clk_sdram` limiting path |
|---|---:|---:|---:|---|---:|---|
| e05e303, seed 1 | 9,078 | 7,863 | 116.12 | merge usable cycle and limit -> `stop_now` -> `head_pop` -> port 2 filter's write queue and RAM count (2.41 ns logic, 6.20 ns routing) | 181.46 | readout FIFO write reset -> readout slice enables |
| e05e303, seed 2 | 9,078 | 7,863 | 113.70 | port 3 filter, `s2_valid` -> token budget | 170.15 | trace FIFO read side, `valid_next` -> `read_address` |
| 150d5c8, seed 1 | 9,052 | 8,383 | 122.88 | port 1 filter, `s2_new_record` -> `dropping_next` (2.50 ns logic, 5.64 ns routing) | 173.25 | readout FIFO write reset -> readout slice enables |
| 150d5c8, seed 2 | 9,052 | 8,383 | 123.17 | port 3 filter, token budget carry chain -> `tokens_next` | **163.83** | trace FIFO read side, `valid_next` -> `read_address` (1.65 ns logic, 4.45 ns routing) |
| 150d5c8, seed 3 | 9,052 | 8,383 | 111.99 | port 0 filter, `dropping_next` -> token budget carry chain | 170.42 | trace FIFO read side, `valid_next` -> `read_address` |
| 150d5c8, seed 4 | 9,052 | 8,383 | 124.64 | port 1 filter, token budget carry chain -> `s2_keep` | 178.28 | trace FIFO read side, `valid_next` -> `read_address` |

Frequencies in MHz, the routed figures of `pnr.log`. On every seed of the change
`clk_core` is limited inside a filter's token budget, and no path from the merge to a
filter is the worst. The merge's own worst path, by `flow/path_estimate.py` on seed
1's routed nets, now ends at the head registers' clock enables (host stop request ->
`stop_now` -> `load`, 9.41 ns by the estimate, 18th of its endpoints), where it used
to end at a port's read pointer. Against the target of about a third above 75 MHz,
`clk_core` gives 112.0 to 124.6 MHz, against 113.7 and 116.1 MHz before.

```
e05e303 seed 1: Info: Max frequency for clock  'clk_core': 116.12 MHz (PASS at 100.00 MHz)
150d5c8 seed 1: Info: Max frequency for clock  'clk_core': 122.88 MHz (PASS at 100.00 MHz)
150d5c8 seed 2: ERROR: Max frequency for clock 'clk_sdram': 163.83 MHz (FAIL at 166.00 MHz)
```

## Sizes

LUT sites (each LUT4, two a CCU2C) from a synthesis of `trace_top` with its hierarchy
kept (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, counted with
`flow/unit_sites.py`), same sources as `ooc.sh`:

| Unit | e05e303 | 150d5c8 | Change |
|---|---:|---:|---:|
| `trace_merge` | 1,268 | 1,285 | +17 |
| `trace_core`, its own logic | 247 | 247 | 0 |
| `trace_core` with the merge, crossings and controller | 3,110 | 3,127 | +17 |
| trace unit (`trace_top`) | 8,844 | 8,861 | +17 |
| `trace_merge` flip-flops | 279 | 799 | +520 |

The 520 flip-flops are the four 128-bit head registers, their valid flags and the pop
flops. The record bits load straight from the FIFO heads under a clock enable, so they
take no multiplexer. In the flat out-of-context build the LUT count falls by 26, as
the compare stage now reads flops beside it.

## Top level

On the same RTL with the loss tests' probes moved to the merge's head register
(fc5146f), Verilator seed 1, three runs at a time:

| Run | Result |
|---|---|
| `rates` | pass, 137 checks, 20.000 million records a second stored, 0.5000 records a cycle a port |
| `rates_capacity` | pass, 123 checks, 30.665 million records a second, 98.1 % of the bus |
| `acceptance`, `acceptance_wrong`, `acceptance_trace_wrong` | pass, both twins fail on their wrong expectations |
| `loss_budget`, `loss_two_ports`, `loss_twice`, `loss_drained_end` and their eight twins | pass, each twin fails on its own check |

The merge waits on a lost port for at most 37 core cycles after `rx_lost` in these
runs, against the bound of 80, and the largest trace fill of a port is 54 of 515
places. The rest of the full list was not run.

## Not met, not run

Seed 2 of the change misses `clk_sdram` at 163.83 MHz against 166 on the trace FIFO's
read address, which the change does not touch, and `ooc.sh` stops there without its
head-word path report. The same path limits the baseline's seed 2 at 170.15 MHz. It is
listed with the unit's out-of-context timing in the known issues. The baseline was not
run on seeds 3 and 4. Out of context the ports sit close together, so these runs do
not show the cross-die routing of the full image. Whether the full run now meets
`clk_core` on every seed is not known from them, and the full run was not made here.
