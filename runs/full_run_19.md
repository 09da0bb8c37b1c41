# Full run 19: four seeds routed, `clk_core` met on all four, `clk_sdram` short

The netlist of commit b11d509 (synthesis stage `20d4ca46`): run 18's netlist with a
register slice between the trace FIFO and the SDRAM controller and the host bridge's
request stage. Heap placer with the port regions, then router1 without the
timing-driven cost (`flow/pnr.sh`, `flow/route.sh` of commit dd0d55c). Seeds 1 to 4
side by side, four threads each, with other jobs on the machine.

The first attempt of seeds 2 to 4 stopped in `flow/route_setup.py`: the clock pins'
FREQUENCY lines are in `constraints/pod.lpf`, not `timing.lpf`, so `clk_ref` had no
frequency and the check failed as it should. With both files read, the placed stages
were routed again alone with `flow/route.sh`.

## Results

| Seed | Heap, annealing (s) | Router1 (s) | `clk_core` (MHz) | `clk_sdram` (MHz) | `clk_usb` | Link `sclk` 0 to 3 |
|---|---:|---:|---:|---:|---:|---|
| 1 | 524, 492 | 1,144 | **78.78** | 107.09 | 137.19 | 159.13, 150.56, 158.03, 160.33 |
| 2 | 402, 428 | 1,282 | **81.79** | 109.29 | 117.94 | 159.31, 135.12, 149.59, 160.95 |
| 3 | 289, 451 | 1,361 | **79.20** | 103.70 | 140.69 | 143.76, 164.58, 159.92, 146.35 |
| 4 | 352, 438 | 1,216 | **76.93** | 109.31 | 139.72 | 155.28, 155.96, 172.59, 165.10 |

Targets: `clk_core` 75, `clk_sdram` 125, `clk_usb` 60, link `sclk` 125, `clk_ref` 25
(met on every seed, 356 to 387 MHz). Seed 1 was routed last, after the others had
freed the machine. After placement the estimates were `clk_core`
66.8 to 73.1 and `clk_sdram` 69.2 to 77.5 MHz.

Utilization (seed 2): 61,050 of 83,640 LUT4 and carry cells, 51,859 flip-flops, 140
block RAMs, 122 I/O, 9 global buffers. Per unit (`flow/unit_usage.py`): port cores
27,133 LUT sites, hit collection 4,278, trace filters 4,861, sequencer 4,468, link
receivers 3,221, histories 2,363, SDRAM controller 1,189, merge 1,133, host bridge
1,431; total 54,062 LUT sites, 52,008 flip-flops.

## Hold and crossings on the routed image

`flow/hold_check.py` on the SDF of seeds 2 to 4: no violation; worst `clk_core` slack
0.358, 0.258 and 0.317 ns over 129,233 endpoints, and 0.359 ns on the other clocks of
seed 2. The checks on I/O cell registers (371) are not made, because nextpnr writes
placeholder figures for them. `flow/cdc_check.py` on the routed netlist and SDF of
seeds 2 to 4: every crossing passes, with its routed first-stage delay and Gray bus
skew inside their limits. These are the commands of `make hold` and `make cdc`, run on
each stage folder. On seed 2 the routed crossing table bounds the
`por_n` paths into `clk_sdram` reset synchronizers at 3.7 to 5.2 ns against 8, among
them `u_rst_sdram_power`, the CKE power-on reset, and the CKE register sits in its I/O
cell (`sdram_cke$tr_io$IOL` at X126/Y92), which no run had shown since CKE got its own
reset.

## What limits `clk_sdram`

```
seed 2, 9.15 ns: readout slice ready flag (69, 89) -> 2.30 ns -> seven levels of the
         controller's reader and command decisions at (116, 89) to (124, 88)
seed 3, 9.64 ns: controller take register (117, 88) -> trace record slice out_free
         LUT at (11, 87) -> 3.92 ns back to the slice's data enables
```

The readout FIFO sits in the middle, so its slice's ready flag was placed beside it and
far from the controller's decisions. The trace record slice's 260 data registers follow
the write data to the DQ balls, which are all on the left edge (bank 6), while the
controller sits by the command balls on the right; its enable crossed the die twice.

## Fixes for the next run

- A second slice on the readout path (`readout_near`), whose ready flag stays by the
  controller (commit ee98094).
- The record slice removed again; the FIFO is popped from a second flop after the
  take, which can sit by the FIFO's read pointer, and a record can be taken every
  fourth cycle, as long as its burst takes (commit 331cedf). Trace unit bench at 30.75
  million records a second, 98.4 % of the bus, as before.

## Top-level list on this RTL

`make -C tb/top full` on commit 0f6ebdb: 72 of 74 pass. `trigger_live` fails as listed.
`pull_after_hit` fails for the first time: a loss record of port 1 (cycle 0x112C, the
capture end cycle, link pulled in the next cycle) is stored in the trace, where the
model keeps none. The same test passes on fb2b88b and on 9ff32f6 (the trace slice
alone), so the host bridge's request stage brought it out; it moves every host write
by a core clock and the prototype's start by 100 ns against the SDRAM refresh. This is
the case of the listed weakness of a lost port's last records: the breakpoint comes
from the lost port's drained records in a late summary, after the released cycle has
moved on, and the loss record left before the capture end reached the merge. Commit
7999693 holds the merge while a loss record is new at a FIFO head.

![placement, seed 2, routed](full/run19_placement.png)
