# Release 2.0 run (full run 28)

Release 2.0 adds ranges 16 and 17 and the AXI user-field test to release 1.1. The
ranges sit in `beat_match` beside ranges 0 to 15. The user test reads four nibble
tables a port, each in a `DP16KD` of its own, which one fill engine beside the
register bank writes from a copy of the 32 `COND_USER` words (Matchers, release 2
design; run records Shared user-table fill and User tests on the shared fill). The
RTL, constraints and flow are those of commit a20674e; the commits after it change
documents, tests, the model and run records, the committed seed (`SEED ?= 2`) and,
in b178a9e, the condition of a simulation-only assertion in `user_fill`, after which
`make synth` gives a netlist byte-identical to a20674e's (stage `8e2d19bd` against
`78be354c`).
Synthesis stage `78be354c`: 60,250 of 83,640 LUT4 and carry cells after packing,
53,159 flip-flops, 157 of 208 block RAMs, 122 I/O. Yosys 0.69, nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus 13.

## Pins, clocks and constraints

The pin plan, the clock table and the LPF constraints are those of release 1.1
(commit fa9d189). The diff over the pin plan, the constraints, the clock generator and
the place-and-route scripts is empty:

```
$ git diff --stat fa9d189 a20674e -- constraints/ doc/pinout.rst rtl/top/clocks.sv \
    flow/floorplan.py flow/pnr.sh flow/route.sh
$
```

## Place and route

`make full SEED=n` for seeds 1 to 4 side by side in a clean clone of a20674e with an
empty `HOME` (`/var/cache/reunion-bkpt/rel2clean`, nothing reused from another build).

| Seed | `clk_core` | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | `clk_ref` | Hold, worst | Crossings | Pins | DQ7 | `make full` |
|---|---:|---:|---:|---|---:|---|---|---|---|---|
| 1 | 73.1 (missed) | 159.9 | 129.9 | 156.6, 148.1, 147.8, 149.1 | 334.9 | 0 violations, 0.258 ns | pass | pass | pass | FAIL (`clk_core`) |
| **2** (committed) | **77.2** | **167.5** | 127.4 | 143.6, 147.0, 162.4, 166.4 | 357.4 | 0 violations, 0.359 ns | pass | pass | pass | **PASS**, packed |
| 3 | **80.0** | **161.9** | 133.3 | 146.9, 153.4, 142.0, 145.7 | 378.6 | 0 violations, 0.317 ns | pass | pass | pass | **PASS**, packed |
| 4 | 71.2 (missed) | 159.4 | 146.6 | 162.5, 140.1, 135.8, 164.6 | 355.2 | 0 violations, 0.317 ns | pass | pass | pass | FAIL (`clk_core`) |

Seeds 5 and 6 were run the same way afterwards, beside the four: seed 5 passes `make
full` (`clk_core` 76.1, `clk_sdram` 160.6, `clk_usb` 125.0, `sclk` 150.1, 153.9,
155.6, 134.5 MHz, hold worst 0.263 ns), and seed 6 misses `clk_core` (70.9 MHz) and
passes every other check (`clk_sdram` 133.1 MHz). Over six seeds `clk_core` lands
between 70.9 and 80.0 MHz, and three of six pass.

Clocks in MHz against `clk_core` 75, `clk_sdram` 125, `clk_usb` 60, `sclk` 125 and
`clk_ref` 25. Seeds 2 and 3 end with `full: PASS` (every clock, hold, the crossings,
the routed pins and every DQ7 margin, bitstream packed, 1.71 MB). Seeds 1 and 4 miss
`clk_core` and pass every other check. Every seed placed; none stalled in the heap
legaliser, which stopped seeds 2 and 3 of release 1.1. Each seed took 48 to 58
minutes and 2.5 GB.

The committed seed is now 2, because seed 1 misses `clk_core`. The clean clone ran
seed 2 as `make full SEED=2`, which is what `make full` does with the committed
default, and the stage reads no other changed input.

Worst `clk_core` paths of the seeds that miss:

- Seed 1 (73.1 MHz), and seed 3 at 80.0 MHz, end in the merge's take stage: from the
  merge's registered usable cycle through the winner and `stop_now` to `head_pop`, then
  across the die to port 3's trace FIFO read pointer. On seed 1 that is 9.85 ns of
  routing in 13.7 ns. The same path limited seeds 1 and 3 of the release 2 RTL with
  the per-port fill (full run 28's trial below).
- Seed 4 (71.2 MHz) runs from the host protocol's register read through the bank's
  decode, the global settings and the flash port's decode to a clock enable, eight
  LUTs over four regions of the free area (12.03 ns of routing in 14.05 ns).

Neither path is in logic that release 2 adds.

## Against release 1.1

| Clock | Release 1.1 (full run 27), seeds 1 to 4 | Release 2.0 (full run 28), seeds 1 to 4 |
|---|---|---|
| `clk_core` (MHz) | 76.2, not placed, not placed, 77.2 | 73.1, 77.2, 80.0, 71.2 |
| `clk_sdram` (MHz) | 161.0, not placed, not placed, 178.2 | 159.9, 167.5, 161.9, 159.4 |
| `clk_usb` (MHz) | 141.5, not placed, not placed, 141.3 | 129.9, 127.4, 133.3, 146.6 |
| Link `sclk`, lowest (MHz) | 141.4, not placed, not placed, 142.3 | 147.8, 143.6, 142.0, 135.8 |
| Hold, worst (ns) | 0.317 | 0.258, 0.359, 0.317, 0.317 |
| `make full` | PASS on 1 and 4 | PASS on 2 and 3 |

## DQ7

`make dq7-margin` on the routed image, margins in ns (seed 1 and 4 figures the same
way, in the run logs):

| Seed | Write setup | Write hold | Read setup | Read hold | Routed bound of the `clk_dq7` to `clk_sdram` crossing (`make cdc`) |
|---|---:|---:|---:|---:|---|
| 1 | 0.594 | 2.703 | 0.711 | 0.760 | 0.990 of 7.167 |
| 2 | 0.594 | 2.703 | 0.647 | 0.818 | 0.950 of 7.167 |
| 3 | 0.594 | 2.703 | 0.647 | 0.818 | 0.937 of 7.167 |
| 4 | 0.594 | 2.703 | 0.647 | 0.818 | 1.130 of 7.167 |

## Trial run of the per-port fill

Before the shared fill, the release 2 RTL with a per-port fill (commit fe005c6,
synthesis `fddb1214`) ran `make full` on seeds 1 to 4 in the working checkout: seed
1 missed `clk_core` (74.07 MHz, the merge's `head_pop` path above), seeds 2 and 3
passed (`clk_core` 82.58 and 76.71, `clk_sdram` 161.66 and 137.97 MHz), and seed 4
stayed in the heap legaliser's first legalisation for 50 minutes and was stopped.
That RTL missed the LUT bar by 684 sites and was replaced.

## LUT bar

`make lut-bar` (run record LUT bar of the second release) on a20674e against release
1.1's RTL with release 2's compare form:

| Unit | Release 1.1 | Release 2.0 | Change |
|---|---:|---:|---:|
| `beat_match` | 8,560 | 9,296 | +736 |
| `user_fill` | | 95 | +95 |
| `ctx_pipeline` | 10,680 | 10,732 | +52 |
| `user_match` | | 36 | +36 |
| `port_settings` | 576 | 612 | +36 |
| `txn_match` | 1,328 | 1,364 | +36 |
| `trace_filter` | 5,484 | 5,504 | +20 |
| `port_readout` | 3,141 | 3,152 | +11 |
| `port_core` | 2,088 | 2,092 | +4 |
| `regbank` | 806 | 779 | -27 |
| added over the units that grow | | | 1,026 |

The bar is 988 LUT sites, a tenth of the 9,888 that the release 1 matchers measure in
that synthesis, so it is missed by 38 (listed in the known issues). The whole image,
packed: 60,250 LUT4 and carry cells (release 1.1: 61,202), 53,159 flip-flops and 157
block RAMs (release 1.1: 140).

## Simulation on the release RTL

All on the RTL of a20674e in the working checkout, Verilator seed 1 unless named.

| Run | Result |
|---|---|
| `make -C tb/top full` | 111 of 112 pass (1 h 04 min); `trigger_live` fails as listed. The nine range and user tests and their twins are in the list |
| Stop bound | worst stop 1,195.6 ns after the cycle end at the pin (`queues_deadline`), 1,383.3 ns rebuilt from the stamp with the budget's 370 ns, as in release 1.1 |
| `make -C tb/top rates` | `rates` and `rates_capacity` pass: 20.000 M records/s stored, SDRAM capacity 30.665 M records/s, 98.1 % |
| `make -C tb/top acceptance-long SEEDS="1 2 3 4 5"` | all five pass, 10,401 cycles each with the range 16 and 17 and user conditions, 6,431, 6,587, 6,430, 6,591 and 6,550 trace records |
| `make -C tb/top coverage` | 98.1 % of 3,706 lines; every unit 94.8 % or more; `user_fill.sv` and `user_match.sv` 100 %; 5 unhit lines without a note, as in release 1.1 |
| `make -C tb/top netlist-smoke` | 4 of 4 on synthesis `78be354c` |
| `make sim4` | 19 passed, 0 failed |
| `tb/unit/fill/run.sh` | passes, and its twin with the hold-off moved a cycle fails |

The first coverage report stopped with `coverage: no unit for rtl/port/user_match.sv`,
because the coverage units did not name the new file. `user_match.sv` joined the
matchers unit and the report was made again from the same coverage data.

## Placement

![seed 2](release_2_0_seed2.png)

Seed 2 as placed, coloured by top-level instance (`legend.tsv` of the run): ports 1
(red), 3 (blue), 0 (green) and 2 (yellow), the sequencer (orange), the trace units
(purple), the host bridge with the fill engine (cyan) and the global settings
(magenta).
