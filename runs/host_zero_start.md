# Host bridge from an all-zero start

Tools: Verilator 5.046, Icarus 13, yosys 0.69. RTL and testbench as at commits
164d1ee (checks added, bridge unchanged) and d6d1384 (bridge fixed).

## Cause

Run from an all-zero start (`+verilator+rand+reset+0`), the RTL never answered the
host, and the FT232H model saw WR# low with OE# low. The netlist passes from the same
start, because yosys's `TRELLIS_FF` model sets each flip-flop to its `REGSET` value at
time 0, as configuration does.

In the RTL every reset starts low. `por_count` starts at zero, so `por_n` is low, and
the PLL models hold `LOCK` low, so every `reset_sync` output is low from time 0. It
never falls, so no `negedge rst_n` event occurs, and an asynchronous reset branch
first runs at a clock edge. `clk_usb` comes from the PLL1 model, which starts it only
after 32 steady CLKOUT periods, about 550 ns. Until then `rd_n_q`, `wr_n_q`, `oe_n_q`
and `hiz_q` in `usb_fifo` held their start value of zero. The pod drove the data bus
and held RD#, WR# and OE# low. The FT232H model turned the bus around and took a byte
at every edge with TXE# low. Those 0x00 bytes reached the host driver before any
answer, so each command read a wrong opcode and the run stopped after four.

The device cannot show this. The four registers are mapped to `TRELLIS_FF` with
`REGSET` SET and `SRMODE` ASYNC, and the reset is low from configuration, so they are
held at 1 with or without a clock. It is a gap between the RTL and the device, not a
fault of the board. Any simulator that starts variables at zero shows it (Verilator
does unless `+verilator+rand+reset` says otherwise), and the testbench cannot tell
it from a real contention.

## Fix

The four registers are declared with their reset value as power-up value, as
`stop_latch` and `trigger_out` already do for their pins. `flow/lint.vlt` waives
PROCASSINIT for `usb_fifo.sv` on the same grounds. `usb_fifo` was synthesized alone
before and after (`read_slang`, `synth_ecp5 -nowidelut`). Both give 59 `TRELLIS_FF`,
the same cell statistics, and `REGSET` SET, `SRMODE` ASYNC on the strobes and the
eight bus enables, so the netlist does not change.

## Checks

The FT232H model checked WR# against OE# only on clocks with TXE# low, and unknown
strobes only after 60 µs. Both are now checked at every falling CLKOUT edge from
time 0. A stand-in pod run with `+oracle_contention`, which lowers WR# and OE#
together for half a clock at 65 µs, is part of `make -C tb/top self-test` and must
fail on it.

| Run | Before (164d1ee) | After (d6d1384) |
|---|---|---|
| `zero_start` (reorder, Verilator, all zero) | fail, 6 passed, 3 failed, WR# low with OE# low on 33 edges from 16.7 ns, 4 commands unanswered | pass, 72 passed, 0 failed, worst stop 581.5 ns |
| `make -C tb/top four-state` (Icarus, x start) | fail, 16 passed, 1 failed, 33 unknown strobe samples from 16.7 ns | pass, 17 passed, 0 failed |
| `make -C tb/top smoke` | not run | 4 of 4 (reorder 72/0, link_events 78/0, saturate_stalls 72/0, negative failed on its moved breakpoint 70/2) |
| `make -C tb/top self-test` | not run | pass; `+oracle_contention` fails with one violation at 65.02 µs (71 passed, 1 failed) |
| `tb/unit/host/run.sh` | not run | 8 of 8 ok |
| `make lint` | not run | exit 0, no warning, 108 s |

Lines from the failing runs:

```
               16668 ft232h: WR# low while OE# is low
               41670 host: read 0000: response opcode 00, expected 82
FAIL: host bridge answers (4 commands unanswered, run stopped)
FAIL: FT232H interface timing (33 violations)

               16668 ft232h: unknown strobe RD#=x WR#=x OE#=x
FAIL: FT232H strobes known from time 0 (33 unknown samples)
```

## Icarus from zero

We tried a VPI module that sets every variable of the pod that is still x to zero
at `cbStartOfSimulation`, before any process runs. On the unfixed bridge it passed
(16 passed, 0 failed), with RD#, WR# and OE# already high at 20 ns. The change from x
to zero reaches the nets behind the variables (part selects, continuous assignments)
as events at time 0, after the processes wait on them, and Icarus takes x to 0 as a
falling edge. Every asynchronous reset therefore acts at time 0, and the run never
shows the fault. The module was not kept. The x start with the strobes checked from
time 0 fails on the same fault, so the four-state run uses that instead.

## Not run

The full list and the netlist smoke run were not run on the fixed bridge. Only
`usb_fifo` was synthesized, not the whole design.
