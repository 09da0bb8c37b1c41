# Trace unit out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Icarus 13, Verilator 5.046.

`tb/unit/trace/ooc.sh` synthesizes `trace_top` (four filters, merge, both
asynchronous FIFOs, SDRAM controller, readout) and places and routes it out of context
with `clk_core` at 100 MHz and `clk_sdram` at 166 MHz, given by a pre-pack script.
Out of context there are no pins, so the SDRAM pin registers stay in fabric
(`setattr -unset syn_useioff`). `tb/unit/trace/place.sh` places `sdram_ctrl` on the
SDRAM balls of `constraints/pod.lpf` at 125 MHz under the harness
`tb/unit/trace/sdram_pins.sv` and counts the I/O cell registers in the bitstream text.

```
yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
          read_slang <rtl> --top trace_top; setattr -unset syn_useioff
          synth_ecp5 -nowidelut -top trace_top -json trace_top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed N \
  --json trace_top.json --pre-pack clocks.py --report report.json
```

## Results

| Run | LUT sites (`TRELLIS_COMB`) | FF | DP16KD | `clk_core` Fmax (100 MHz) | `clk_sdram` Fmax (166 MHz) |
|---|---|---|---|---|---|
| first netlist, seed 1 | 14,379 | 6,349 | 16 | 59.06 MHz | 77.31 MHz |
| budget from registered thresholds, head register in fabric, seed 1 | not kept | not kept | 16 | 94.24 MHz | 114.93 MHz |
| loss and overflow records on an idle stage, seed 1 | not kept | not kept | 16 | 108.79 MHz | 124.08 MHz |
| controller: pin stages, planned ACTIVE and PRECHARGE, seed 1 | 15,132 | 7,370 | 16 | 109.36 MHz | 115.06 MHz |
| controller: command conditions side by side, seed 1 | 15,093 | 7,371 | 16 | 103.61 MHz | 135.06 MHz |
| controller: command conditions side by side, seed 2 | 15,093 | 7,371 | 16 | 113.02 MHz | 138.14 MHz |
| final, seed 1 | 14,527 | 7,372 | 16 | 113.70 MHz | 133.82 MHz, fails 166 |
| final, seed 2 | 14,527 | 7,372 | 16 | 102.43 MHz | 136.26 MHz, fails 166 |
| final, seed 3 | 14,527 | 7,372 | 16 | 95.84 MHz, fails 100 | 129.27 MHz, fails 166 |

The final netlist is 5,825 LUT4, 3,744 CCU2C, 47 `TRELLIS_DPR16X4` (the two
asynchronous FIFOs) and 7,372 flip-flops in yosys's count. With hierarchy kept:

| Unit | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| filter, each of four | 1,027 | 841 | 1,384 | 4 |
| merge | 604 | 240 | 277 | 0 |
| SDRAM controller | 993 | 101 | 889 | 0 |
| both asynchronous FIFOs | 52 | 12 | 224 | 0 |
| settings, status, readout | 160 | 27 | 422 | 0 |

Against the plan's 3,500 LUTs and 8 block RAMs for this unit, the run needs 14,527
LUT sites and 16 block RAMs. Of each filter's 841 carry cells, 672 are the 32
comparators of the trace range test (16 ranges, base and limit, 40 bits), about 5,400
LUT sites over the four ports. The matchers of each port already hold the same
comparators. The block RAMs are four per port, because a port can store a record of
128 bits every core cycle and a DP16KD takes 36 bits a cycle.

## Cause and fix

The first netlist missed both clocks. In `clk_core` the token budget refilled, tested,
charged a gap record and charged the event in one chain of adders and comparators,
17 ns on port 0. The budget now keeps the refilled value and four threshold flags as
registers computed a cycle ahead, and the decision chooses among them. The merge
compared heads straight from the RAM output (4.3 ns clock to output), and a head
register in fabric now sits behind it. Loss and overflow records first waited for the
budget's decision to find an idle cycle. They now wait for a cycle with no event in
the budget stage, which a register tells.

In `clk_sdram` the read address was an adder behind the wrap flag, and the row tests
compared 13-bit rows inside a ten-level priority chain. The read position and the
records left are now registers stepped once a record, the row tests are registered a
cycle ahead, and the write side's ACTIVE and PRECHARGE commands are planned a cycle
ahead and only checked against the bank's open flag when they issue. Each command's
condition is now formed on its own and the pin values are picked from those
conditions. The pin-placed run showed the other half of the problem: the SDRAM balls
lie on the left, right and bottom edges, and the first netlist reached 58.10 MHz with
15 ns of routing. Every pin value now passes two fabric registers before its I/O
cell, the write data takes a registered copy of the WRITE decision and no longer
depends on the decision logic, and the FIFO is popped a cycle after its head is taken.

The four-state run in Icarus failed at first with 1,210 of 2,075 records stored. The
testbench's stand-in for the sequencer drove an unknown released cycle before its
first valid one, the merge sampled it, and the limit it compared the heads against
was unknown for one cycle after the sample turned valid. The unknown reached a FIFO
pointer through `head_pop`. The limit now carries its own valid flag, and the
testbench starts its released cycle at zero.

| Pin-placed run, seed 1 | `clk_sdram` Fmax (125 MHz) |
|---|---|
| first netlist | 58.10 MHz, fails |
| one fabric stage before the I/O cells | 62.10 MHz, fails |
| two fabric stages | 73.38 MHz, fails |
| write data away from the decision logic | 86.45 MHz, fails |
| harness inputs registered like the FIFO | 109.43 MHz, fails |
| FIFO popped a cycle later | 128.73 MHz |
| final | 131.01 MHz |
| final, seed 2 | 143.25 MHz |
| final, seed 3 | 135.59 MHz |

The final rows of the first table differ from the ones before them by two changes
that the Icarus run asked for (above) and by writing the budget and the write queue as
continuous assignments, which yosys maps to 566 fewer LUT4 (6,391 before).

The worst `clk_sdram` path of the final run, seed 1, runs from the refresh timer's
enable through the command conditions into the address multiplexer, with 5.6 of its
7.5 ns in routing. The worst `clk_core` path of seed 3 is the budget loop: the choice
of the next token count, its decrement and the threshold compares behind it, 10.4 ns
with 7.8 ns in routing:

```
Info: 1.84 ns logic, 5.64 ns routing
ERROR: Max frequency for clock 'clk_sdram': 133.82 MHz (FAIL at 166.00 MHz)
Info: Max frequency for clock  'clk_core': 113.70 MHz (PASS at 100.00 MHz)
Info:   clk-to-q  0.40  0.40 Source port[1].filter.s2_valid_TRELLIS_FF_Q.Q
Info: 2.68 ns logic, 7.75 ns routing
ERROR: Max frequency for clock  'clk_core': 95.84 MHz (FAIL at 100.00 MHz)
```

The next step for the budget loop is to keep the decremented values as registers too,
so that the next count is a choice among registers and each flag one carry chain
behind it.

Every SDRAM pin register is in its I/O cell in all three pin-placed seeds:

```
I/O cell registers: 56 output, 32 tristate, 32 input; 1 ODDRX1F
```

## Unit testbench

`make -C tb/unit/trace all` (Verilator, 68 s with both builds) and `make -C
tb/unit/trace icarus` (45 s), both on the final RTL:

| Run | Records | Gap records | Peak FIFO fill per port | Result |
|---|---|---|---|---|
| `oversubscribed`, budgets 8 + 8 + 8 + 8, every channel every cycle | 2,940 | 84 | 35, 35, 35, 35 | pass |
| `skewed`, full buckets then rates 29, 1, 1, 1 | 2,148 | 39 | 141, 58, 59, 59 | pass |
| `filters`, kind, ID, range and condition filters, a loss, a capture end | 2,075 | 12 | 12, 16, 4, 13 | pass |
| `oversubscribed` on a ring of 2,048 records (wraps) | 2,940 | 84 | 35, 35, 35, 35 | pass, newest 2,048 read back |
| `oversubscribed` with every event back to back (`+dense`) | 2,940 | 84 | 35, 35, 35, 35 | pass, same records |
| `filters` in Icarus on a ring of 2,048 records | 2,075 | 12 | 12, 16, 4, 13 | pass |
| `oversubscribed` with one bit of the first gap record flipped (`+wrong_expectation`) | | | | fails as it must |
| `filters` back to back, so the lost link returns at once (`+dense`) | | | | stopped by the loss-order assertion as it must |
| every budget at 32 (`+rate`) | | | 513 (full) | 30.75 million records a second, 98.4 % of the bus |

```
FAIL record 0: read 000000020000000027600000000207e5, expected 000000020000000027400000000207e5
%Error: trace_filter.sv:418: Assertion failed in tb_trace.dut.port[2].filter: trace_filter: an event of cycle 00000013b6 ahead of the loss record of cycle 0000001320
rate: 3690 records in 120.0 us, 30.75 million records a second, 98.4 % of the bus
```

In every passing run the SDRAM model found no timing violation, the stored records
matched the model's trace records in order, `TRACE_STORED` matched, each port's drop
count matched the model's, and no port lost a record to a full FIFO. The `skewed`
run's 141 records in port 0's FIFO is the case against the specification's 96.

## Not checked

- `clk_sdram` misses the out-of-context target of 166 MHz on all three seeds (133.82,
  136.26 and 129.27 MHz). It meets the working 125 MHz there and on the balls.
- `clk_core` misses the out-of-context target of 100 MHz on seed 3 (95.84 MHz) and
  meets it on seeds 1 and 2. All three meet the working 75 MHz.
- The LUT and block RAM counts exceed the plan's figures for this unit (14,527 LUT
  sites against 3,500, 16 DP16KD against 8).
- The overflow gap records of the `+rate` run were not compared with the overflow
  counters, and no run has a `clk_sdram` or `clk_core` reset in mid-traffic.
- The write queue's two-entry assertion never fired. No traffic that would overfill it
  was found.
- Readout speed was not measured, and readout with the capture running is only
  checked to answer zero by the code, not by a run.
- The SDRAM interface budget rests on assumed I/O figures, and nextpnr does not time the
  pins.

## Lost port in the merge order

After a link loss the port is no longer live, so the sequencer releases later cycles
at once, while the port still drains the records it received whole and its filter
writes the loss record last. The merge compared only the heads it had, so whenever
the lost port's head was empty between two drained records, the other ports' records
of later cycles left first. The `drain` case of `tb/unit/trace/gen_cases.py` makes
this happen: port 1 runs 45 core cycles behind the others, its link is lost with seven
records still to pass its port core (65 core cycles of events, one record with a
16-beat W replay), and it keeps only AR, so its head is often empty. The testbench's
stand-in for the sequencer now keeps a lost port out of the released cycle until it
sends a record of a later cycle, as the sequencer does. On the merge of commit ed803ec
the case failed:

```
FAIL record 226: read 000000021680000003600000000218e5, expected 00000105820000001e00c0000002186c
RESULT: FAIL (17 errors)
```

Record 226 is port 1's AR of cycle 0x10c3. The merge read back a gap record of port 0
of cycle 0x10c7 in its place. The 63-cycle hold on a new loss record did not help,
because the records out of place are the drained ones before it.

The merge now keeps a lost port in its order until the port's loss record has left.
`loss_open` already rose with the loss and fell when the loss record left its FIFO
head, so the merge registers whether any port has `loss_open` high and its head
empty, and while it has, no record leaves and the capture does not end. No port
interface changed. `loss_open` rises two core cycles after `port_live` falls, and the
merge uses a released cycle at least 16 cycles old, so the rule holds without a time
bound. The `drain-wrong` twin swaps the expected loss record with the record after it
and must fail.

| Run (`make -C tb/unit/trace all`) | commit ed803ec | commit 6cc50fc |
|---|---|---|
| `drain`, 467 records, 45 gap records | fails, 17 records out of place | pass, peak FIFO fill 11, 3, 11, 11 |
| `drain-wrong` (`+wrong_order`) | fails as it must | fails as it must, on records 239 and 240 |
| `oversubscribed`, `skewed`, ring of 2,048, `+dense` | pass | pass, same records and fills |
| `filters` | pass | pass, peak fill on port 0 13 instead of 12 |
| `wrong`, `dense` on `filters`, `rate`, `sdram-reset` | as before | as before (30.75 million records a second) |

A probe bound into the testbench (not committed) counted 10 takes held by the rule in
the `drain` case, the longest wait 7 core cycles, and none in `filters`, whose loss
record follows its last record by a few cycles. `make -C tb/unit/trace icarus` passes
on commit 6cc50fc as well, and `make -C tb/unit/trace all` gives the same results on
commit a2c39bc.

Out of context (`tb/unit/trace/ooc.sh`, seeds 1 and 2, one thread each, with the
base commit a3d15ab run side by side):

| Netlist | Seed | `TRELLIS_COMB` | FF | `clk_core` Fmax (100 MHz) | `clk_sdram` Fmax (166 MHz) |
|---|---|---|---|---|---|
| a3d15ab | 1 | 9,137 | 7,708 | 120.67 MHz | 132.91 MHz, fails |
| a3d15ab | 2 | 9,137 | 7,708 | 116.86 MHz | 130.92 MHz, fails |
| 6cc50fc | 1 | 9,107 | 7,709 | 115.39 MHz | 121.09 MHz, fails |
| 6cc50fc | 2 | 9,107 | 7,709 | 117.33 MHz | 130.70 MHz, fails |
| a2c39bc | 1 | 9,117 | 7,708 | 107.99 MHz | 130.40 MHz, fails |
| a2c39bc | 2 | 9,117 | 7,708 | 112.96 MHz | 137.91 MHz, fails |

On commit 6cc50fc the rule had a register of its own and added one term to each
port's pop. The worst `clk_core` path of both its seeds ran, as on the base, from the
merge's compare registers through a port's pop into its filter (8.67 ns, 6.16 ns of it
routing, on seed 1). Commit a2c39bc folds the wait into the loss hold's register, so
the pops have the terms they had before. Its worst `clk_core` paths lie inside the
filters (a loss flag into the write queue on seed 1, 9.25 ns with 6.84 ns routing, and
a record flag into the drop counter's enable on seed 2), and the spread between seeds
is placement. The `clk_sdram` logic did not change, and its miss of 166 MHz is the one
already listed.

| Top level and whole design | commit 6cc50fc | commit a2c39bc |
|---|---|---|
| `pull_capture`, `pull_after_hit`, `cable_pull`, `trace_mix`, `trace_skew_a`, `trace_skew_b`, `trace_skew_c`, `trace_overload` (`JOBS=4`) | 8 pass | 8 pass |
| their five wrong twins | fail on their lines as they must | fail on their lines as they must |
| `make -C tb/top smoke` (`JOBS=3`, `link_events` among them) | 4 of 4 | 4 of 4 |
| `make lint` | clean | clean |
| `make synth` | 36,569 LUT4, 7,612 CCU2C, 51,775 FF, 140 DP16KD | 36,796 LUT4, 7,612 CCU2C, 51,774 FF, 140 DP16KD |

The 227 LUT4 between the two netlists come from the mapping of the whole design, since
the change removes one flip-flop and one pop term.

Not checked: no top-level scenario makes a drain long enough to meet the rule, and
the merge's wait for a port whose loss record comes only after its flush walk (about
8 µs) was reasoned, not run. Seed 3 was not run out of context, and Icarus was not
rerun on commit a2c39bc.
