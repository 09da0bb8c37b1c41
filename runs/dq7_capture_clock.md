# DQ7 capture clock and lane reset

Release 1.0 met every clock on seeds 2 and 3, but `make full` failed on every seed
because DQ7's read setup was −0.057 ns (seed 2) and −0.244 ns (seed 4), and
`clk_sdram` missed on seeds 1 and 4. On seed 4 the limit was the data lanes' reset:

```
Net u_trace.controller.engine.halt_sync.d (110,80) -> (5,93)   5.16 ns
```

## Cause

The lanes' reset copies took `rst_sdram_n`, and their asynchronous clear needs it
inverted for the active-high LSR pin. In the release netlist (`make synth`, read with
a short script over `pod_top.json`) that inverter is one LUT4 named
`u_trace.controller.engine.halt_sync.d`, the `!rst_n` input of the engine's halt
synchronizer, with 48 loads: the engine's DQM pins, the trace unit's `clk_sdram`
synchronizers and the lanes' five copies. Yosys had merged every `!rst_sdram_n` into
it, and the placer put it with the engine at the right edge.

A first version gave the lanes a copy of `reset_sync` under `(* keep *)`. Yosys then
merged `u_rst_sdram` into the kept copy (both had the same inputs), so `rst_sdram_n`
came from the lanes' flop and the shared inverter stayed. The synchronizer in
`sdram_lanes.sv` now runs active high (set while asserted, shifting in zeros), so no
other flop matches it, and its second stage drives the five copies' LSR pins without
a LUT. Its input is `rst_pll0_n` (`por_n & pll0_locked`), the input of `u_rst_sdram`.
In the merge with the SDRAM reset changes its input became the controller's own
flop that follows `rst_sdram_n` two edges after the engine (`lanes_delay[1]`), so DQ
is released after DQM is high; the lanes' synchronizer and its LSR drive are kept.
After the change `halt_sync.d` has 43 loads and none in the lanes.

DQ7's read is captured on `clk_dq7`, PLL0 `CLKOS3` with `DIV` 6, `CPHASE` 5 and
`FPHASE` 5, five eighths of the 1.333 ns VCO period after `clk_sdram`. The capture
flop has no reset. The phase convention (`CPHASE` counted from the primary's, plus
`FPHASE` eighths) is the one of Project Trellis's `ecppll`, and the PLL simulation
model follows it. The reference documents handed over with the plan hold nothing on
the ECP5 PLL, so no vendor phase rule was checked.

## Runs

`make full SEED=2` and `make full SEED=4` side by side in one build folder,
nextpnr-ecp5 0.11.1, with other engineers' runs sharing the machine.

Run A, commit 978c27d (synthesis `b83166bd`). Placement first stopped at once on both
seeds: `ERROR: Bel 'X18/Y93/SLICEB.FF0' of type 'TRELLIS_FF' is not valid for cell
...in_f_TRELLIS_FF_Q`, and the same on `SLICEC.FF0`, because nextpnr gives all eight
flip-flops of a slice tile one clock and one LSR net. The capture flop moved to
X18/Y92, chosen by placing ball T3 and one flop alone in seven tiles (pad to flop
0.659 ns at most in rows 92 and 93, 0.721 to 0.867 ns elsewhere). The runs then
routed and packed, and every clock met. `make full` reported FAIL because the
crossing check read a newer synthesis; the routed checks were then run by hand on
run A's netlist, and `cdc`, `hold` and `pins-routed` passed.

`make dq7-margin` passed on run A, but wrongly: `clk_dq7` had one flop load, nextpnr
promotes only clocks with five or more, and the SDF showed

```
(INTERCONNECT u_clocks.pll0/CLKOS3 ...in_f_TRELLIS_FF_Q/CLK (5307:5704:6102) ...)
```

so the capture edge came 5.3 to 6.1 ns late through fabric routing. The check did not
look at clock wires. Two fixes followed: a `DCCA` on `clk_dq7` in `clocks.sv`
(commit d728fe4), and `dq7_margin.py` now stops with exit code 2 when any DQ7 flop's
clock wire has a delay (commit 199532d). On run A's images it gives `cannot run:
the clock of ...in_f_TRELLIS_FF_Q comes from u_clocks.pll0/CLKOS3 through fabric
routing (5.307 to 6.102 ns), not from a global net`.

Run B, RTL, constraints and flow of commit d728fe4 with the checks of 199532d
(synthesis `8ea1c892` with the `DCCA`, stage folders
`pnr-heap-fp-seed2/19851aff3f321f5a` and `pnr-heap-fp-seed4/e1280b496dd9b598`):
`clk_dq7` is promoted to a global net, placement about 30 minutes and routing about
20 per seed, and

```
full: PASS, seed 2, every clock met, bitstream packed, hold-routed cdc-routed pins-routed dq7-margin pass
full: PASS, seed 4, every clock met, bitstream packed, hold-routed cdc-routed pins-routed dq7-margin pass
```

with the capture flop's clock wire now `u_clocks.u_dq7_buffer/CLKO ... (0:0:0)`.

| Seed | Run | `clk_core` | `clk_sdram` | `clk_usb` | Link `sclk` 0 to 3 | DQ7 read setup, hold | Crossing setup, hold |
|---|---|---:|---:|---:|---|---|---|
| 2 | release | 84.8 | 132.2 | 149.3 | 155.4, 137.6, 146.9, 157.1 | −0.057, 1.558 | none |
| 2 | A | 79.6 | 159.7 | 127.5 | 163.1, 131.5, 167.6, 148.3 | clock on fabric | clock on fabric |
| 4 | release | 82.2 | 121.8 | 145.8 | 163.6, 145.8, 165.1, 150.7 | −0.244, 1.694 | none |
| 4 | A | 81.4 | 143.2 | 133.0 | 161.4, 145.0, 154.3, 143.5 | clock on fabric | clock on fabric |
| 2 | B | 84.8 | 171.7 | 141.3 | 143.6, 144.0, 140.3, 159.7 | 0.774, 0.726 | 5.762, 1.072 |
| 4 | B | 76.9 | 144.4 | 144.7 | 155.5, 150.2, 149.7, 145.2 | 0.390, 1.028 | 5.920, 0.942 |

Clocks in MHz, margins in ns. The write margins stay 0.594 and 2.703 ns on every run,
since the output and enable flops did not move. The lanes' synchronizer reaches its
five copies' LSR pins from its own flop in 4.11 and 3.72 ns at most on run A (seeds
2 and 4) and 1.23 and 0.31 ns on run B. `make cdc` bounds the `clk_dq7` crossing at
0.922 ns (seed 2) and 0.775 ns (seed 4) against 7.167 ns. On seed 4 the pad's wire
to the capture flop came out at 1.043 ns against 0.659 on seed 2, although both fix
the flop in the same tile, so seed 4 keeps 0.39 ns of read setup. The `clk_sdram`
limit on every seed of runs A and B is now the trace FIFO head read after the
engine's take, for example on seed 4 of run A:

```
Net u_trace.controller.engine.take_TRELLIS_FF_DI_Q[0] (91,85) -> (62,72)   2.39 ns
Net u_trace.trace_fifo.head.rd_fire (62,72) -> (35,72)                     1.60 ns
Net ...head.rd_later_gray_LUT4_Z_2_D_LUT4_C_Z[1] (35,72) -> (49,74)        1.94 ns
```

## Trace unit out of context

`SEED=n bash tb/unit/trace/ooc.sh` for seeds 1 to 3 side by side, commit 978c27d with
`clk_dq7` constrained at 166 MHz (it has no path of its own, so nextpnr reports no
figure for it):

| Seed | `clk_sdram` (MHz) | `clk_core` (MHz) | `clk_dq7` into `clk_sdram` |
|---|---:|---:|---:|
| 1 | 180.08 | 104.06 | 0.94 ns |
| 2 | 176.03 | 116.21 | 0.92 ns |
| 3 | 175.62 | 112.88 | 0.92 ns |

Every clock meets the unit targets (166 and 100 MHz); before, 197.86, 188.86 and
181.36 MHz for `clk_sdram`.

## Simulation

| Command | Result |
|---|---|
| `make -C tb/unit/trace all` (with the new `icarus` and `dq7-late` parts) | pass, 2 min 5 s |
| Icarus filters case, `+dq7_delay` 0.833, 2.0 / 2.3, 4.833 ns | pass, pass / fail, fail (2,048 records, DQ7's bits only) |
| `make -C tb/unit/ecp5 all` (with `pll` and `pll-wrong`) | pass; `clk_dq7` 0.833 ns and `clk_sdram_pin` 4.000 ns after `clk_sdram` over 250 edges; `FPHASE` 0 fails |
| `make -C tb/top full JOBS=2`, RTL of a5001b1 (before the `DCCA`, whose model is a gate) | 81 passed, 1 failed (`trigger_live`, listed) |
| `pytest tests/model/test_cdc.py` | 20 passed, 5 of them new fixed-phase cases |

Verilator reads the SDRAM model's X as a value, and the trace bench passes there even
with `clk_dq7` at 4.833 ns, so the phase is shown in Icarus only.

## Not checked

The `DCCA` output's extra delay against `clk_sdram`'s buffer and any static phase
error between PLL outputs are inside the assumed 0.3 ns skew, not measured. The
crossing check bounds the `clk_dq7` path against 7.167 ns without clock skew or setup
time, and does not itself look at clock wires; `dq7_margin.py` does both for DQ7.
The top-level list and the four-state run were not repeated on the `DCCA` netlist,
and neither was the netlist smoke test.
