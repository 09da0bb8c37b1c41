# History and latency out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus 13.

The unit is one port's `history` and `latency` with the `capture` unit, under the
harness `tb/unit/history/history_ooc_top.sv`. Two shift chains (`ooc_chain`) feed every
input from flip-flops, and the capture unit's commit bound goes straight to the history
with no transport stage. `make ooc SEED=N` in `tb/unit/history` runs:

```
yosys -p "read_slang pod_pkg.sv history.sv latency.sv capture.sv ooc_chain.sv history_ooc_top.sv --top history_ooc_top" \
      -p "synth_ecp5 -nowidelut -top history_ooc_top -json history_ooc.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed N \
  --json history_ooc.json --report report_N.json
```

## Results

| Run | LUT sites (`TRELLIS_COMB`) | FF | DP16KD | `clk` Fmax |
|---|---|---|---|---|
| seed 1 | 1,520 | 1,572 | 20 | 125.77 MHz |
| seed 2 | 1,520 | 1,572 | 20 | 128.57 MHz |
| seed 3 | 1,520 | 1,572 | 20 | 127.42 MHz |

All three seeds pass 100 MHz. The flip-flops include the 413 of the two shift chains.
Both worst paths are in the host read port of the ring. In seeds 1 and 2 the ring's
read data (the block RAM without its output register, 4.26 ns from clock to data)
goes through the word select into `read_data`, and in seed 3 the host read address
goes through the divide by 5 into the ring's address:

```
seed 1: Info:   clk-to-q  4.26  4.26 Source u_history.ring.0.6.DOB3
        Info:      setup  0.00  7.95 Source u_history.read_data_TRELLIS_FF_Q.DI
        Info: 4.62 ns logic, 3.33 ns routing
seed 3: Info:   clk-to-q  0.40  0.40 Source u_control.value_TRELLIS_FF_Q_60.Q
        Info:      setup  0.17  7.85 Source u_history.ring.0.9.ADB13
        Info: 2.65 ns logic, 5.20 ns routing
```

A netlist before a signal in `latency` was renamed gave 130.87, 127.08 and 120.61 MHz
on the same seeds, with the divider path worst in all three. Placement moves with the
names, so we take about 120 MHz as the unit's figure.

The yosys map of the same run shows the memories where we meant them: the ring and
the histogram as `DP16KD`, the pending buffer as `PDPW16KD` and the histogram update
queue as `TRELLIS_DPR16X4`.

Per-block synthesis of the same sources, kept hierarchical (yosys alone):

| Block | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| `history` | 410 | 96 | 0 | 522 | 18 |
| `latency` | 380 | 100 | 3 | 502 | 2 |
| `capture` (one for four ports) | 144 | 46 | 0 | 135 | 0 |

Counting a CCU2C as two LUT4, one port's history is about 600 LUTs and its latency
about 580, against 600 and 1,000 a port in Breakpoint pod architecture, Resources.
The capture unit adds about 240 once. Block RAMs are 20 a port against 18 there,
because of the pending buffer.

## After the loss queue

The same flow on the history with its queue of two losses (the history losses run
record), `make ooc SEED=N` at 100 MHz:

| Run | LUT sites (`TRELLIS_COMB`) | FF | DP16KD | `clk` Fmax |
|---|---|---|---|---|
| seed 1 | 1,619 | 1,620 | 20 | 126.66 MHz |
| seed 2 | 1,619 | 1,620 | 20 | 122.31 MHz |
| seed 3 | 1,619 | 1,620 | 20 | 116.66 MHz |

Seed 1's worst path ends in the freeze and seed 3's in the pending buffer's fetch
enable, both through a 40-bit cycle compare, and seed 2's is the host read address
into the ring, as before. Kept hierarchical, `history` maps to 467 LUT4,
116 CCU2C and 569 flip-flops, so one port's history is about 700 LUTs against the 600
a port of Breakpoint pod architecture, Resources.

The rule of `make ooc` used to fail a seed on any `FAIL at` in the log. nextpnr also
prints an estimate after placement, and seed 2 gave 99.08 MHz there and 122.31 MHz
after routing, so the rule now judges the last figure, the routed one. On a log whose
last line is a miss it still fails.

## Pending buffer

The pending buffer (64 events of 126 bits) was first tried in distributed RAM. A
trial synthesis and placement of that memory alone, with the same tools and options,
gave:

| Pending buffer | LUT sites | RAM write cells | DP16KD |
|---|---|---|---|
| distributed RAM, 64 x 126 | 1,151 | 128 | 0 |
| block RAM, 4 x 512 x 36 (chosen) | 0 | 0 | 4 |

The distributed version alone would have nearly tripled a port's history LUTs, so
the buffer went into block RAM. Its head then passes through a head register, which keeps
the 40-bit commit compare off the RAM's clock-to-output time. We did not cut the ring
or the buffer to meet the 16 block RAMs given for the history there.

## Testbench runs

`make verilator icarus wrong` in `tb/unit/history`:

| Run | Cases | Result |
|---|---|---|
| Verilator, `+seed=3 +batch=3` | 13 scenarios, 5 variants, 4 synthetic | 22 passed |
| Icarus, `+seed=5 +batch=2` | `ooo_reads`, `cable_pull:edge`, `write_lead:stop`, `trace_budget`, `burst`, `bound`, `restart` | 7 passed, 40 s |
| Verilator, `+wrong_expectation` on `ooo_reads` | one history bit and one bin changed | failed as it must, 2 checks |
| Verilator sweep, seeds 1 to 10, rate 30 to 100 %, hold 0 to 40, skew 0 to 5, batch 1 to 3 | all 22 | 220 passed |

Lines from the Verilator runs:

```
bound.log:   tb_history: port 0: 2048 entries, peak 65 held, 0 and 0 completions, 0 overflows, ...
overflow.log: tb_history: port 0: 2048 entries, peak 68 held, 0 and 0 completions, 369 overflows, ...
burst.log:   tb_history: port 0: 1281 entries, peak 15 held, 579 and 580 completions, 0 overflows, forwarded 171 and 190, peak 4 queued
```

In `bound` every port sends one event per core cycle and each cycle is released 60
core cycles after its first event, the longest the sequencer allows after the 15-cycle
port pipeline, with three transport stages for the commit bound. At most 65 events
were held against a capacity of 68, with no overflow. `overflow` releases 72 cycles
after the first event and overflows, which the counter shows. In the scenario cases at
most 33 events were held (`saturate`, `trace_budget`). In `burst`, bursts of 16
completions with host reads every four cycles queued at most five updates.

To see that the cases catch the faults they are meant for, we ran the Verilator cases
against copies of the RTL with one change each (scratch copies, not kept):

| Change | Caught by | Not caught by |
|---|---|---|
| no forwarding from the write one cycle ahead | `burst` | `saturate` |
| no forwarding from the write at the read's edge | `burst`, `saturate` | |
| commit bound takes the released cycle at the breakpoint pulse | `ooo_reads`, `trigger_hit`, `windows`, `two_port_hits` | `ooo_reads:post`, `restart` |
| end-of-cycle bit of a NONE event ignored | `write_lead` | `anomalies` |
| loss entry committed with its last good cycle | `cable_pull:edge` | `cable_pull` |
| history freezes without draining | `bound` | `ooo_reads` |
| stop acknowledge never ends the capture | `ooo_reads:stop` | |
| restart ignored | `restart` | |
| divider shifted by one bit | `ooo_reads` | |
| bin not saturated at 511 | `burst` | |

## Cause and fix

The first testbench runs failed for reasons in the testbench, not the RTL. Traffic
started during the histogram's clear walk and overflowed the update queue, which no
real port can do, so traffic now starts after the walk. Ports could run any distance
ahead of each other and deliver a record every core cycle, which filled the pending
buffers far past anything the link rate allows, so each port is now held to one record
every 7.2 core cycles with a six-record backlog and a few cycles of skew. The last
event of every stream was cleared in the cycle it was driven. After these fixes the
scenario cases passed, but a bound taken from the released cycle at the breakpoint
pulse was no longer caught, because records 7.2 core cycles apart never let the next
release meet the pulse. The release therefore comes in bursts with `+batch`, and the
breakpoint cycle waits for its successor, so that every scenario with a breakpoint
has the pulse and the next release in one core cycle.

Icarus refused three constructs: a `case` on a `string` in the testbench, a variable
index into a packed array in the latency statistics (now unpacked arrays inside and
flat vectors at the ports), and testbench stages written partly by `assign` and partly
in `always_ff`. Verilator went on past `$finish` into the `$fatal` below it, so the end
of the test is now an `if` with an `else`.

## Not checked

- No port core exists yet, so the stream comes from the reference model. The two
  conventions the history needs from it (the staging pass of a W beat and records
  dropped before the resume point as `NONE` events, and an end-of-cycle event for
  every record) are assumptions here.
- The pending buffer bound rests on a port pipeline of at least 15 core cycles from
  the stamp and at most three transport stages for the commit bound. Neither is built.
- The loss input timing (after the port's last event) and the equal staging of
  `break_pulse` and the released cycle are for the top level to keep.
- No hold check and no run in the full image.
