# Sequencer unit out of context at 100 MHz

The beat and transaction tests of four ports, their hit collectors, the sequencer, the
trigger inputs and outputs, the stop latch and the breakpoint log were placed and routed
together out of context on the LFE5U-85F-8BG381, with the core clock constrained to
100 MHz. The last run meets it at 126.23 MHz on seed 1.

Commands, from `tb/unit/seq`:

```
make ooc          # yosys 0.69 synth_ecp5 -nowidelut, then
                  # nextpnr-ecp5 0.11.1 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed 1
make match-ooc    # the same for one port's beat_match and txn_match alone
```

The harness (`seq_ooc_top.sv`) feeds every input bus from a flip-flop shift chain on its
own pin, so each path starts at a register and no port's logic can merge with another's.
The matcher settings chains stand for the settings flip-flops beside the matchers. The
eight port log sources carry only their own fields (type, port, cycle, reason), as the
link managers and port cores will. The chains hold 13,584 flip-flops, which are counted
in the device totals below and taken out of the unit figures.

## Result

```
Info: Max frequency for clock 'clk': 126.23 MHz (PASS at 100.00 MHz)
Info: 1.84 ns logic, 6.09 ns routing
Info:           TRELLIS_FF:   18330/  83640    21%
Info:         TRELLIS_COMB:   18795/  83640    22%
Info:         TRELLIS_RAMW:     159/  10455     1%
Info:               DP16KD:       2/    208     0%
```

The critical path runs from the registered head comparisons (`before_q`) through the
choice of the oldest head and the head cycle multiplexer into `processed_cycle`, eight
LUT levels with most of the delay in routing. One port's matchers alone reach 172.86 MHz
(critical path: address bit into a range comparator's carry chain and the range
register), with 3,133 logic cells and 3,056 flip-flops, of which 3,015 are harness chains.

| Part (hierarchical synthesis, yosys stat) | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| beat_match, per port | 1,353 | 640 | 0 | 33 | 0 |
| txn_match, per port | 142 | 96 | 0 | 8 | 0 |
| hit_collect, per port | 122 | 0 | 0 | 498 | 0 |
| sequencer | 2,372 | 620 | 0 | 1,961 | 0 |
| six queues in the sequencer | 108 | 36 | 159 | 60 | 0 |
| trigger_in with synchronizers | 175 | 60 | 0 | 382 | 0 |
| trigger_out, stop_latch | 24 | 8 | 0 | 15 | 0 |
| bkpt_log, 9 sources | 950 | 32 | 0 | 172 | 2 |

A CCU2C holds two LUTs and a DPR16X4 four. The hierarchical run keeps module boundaries,
so the log's source multiplexer is not reduced by the constant fields of the port
sources. The flat run that was placed has 9,423 LUT4 and 3,708 CCU2C against 10,143 and
3,708 for the hierarchical run, and most of the difference is that multiplexer.

Counted the same way, the sequencer unit (hit collectors, sequencer, queues, triggers,
stop latch and log) comes to about 6,200 logic cells, against the 2,500 LUTs that the
architecture's resource table estimates for the sequencer, timestamps and stop. The
largest shares are the four 16-deep summary queues (136 DPR16X4, about 540 cells), the
ten 40-bit head comparisons and five late tests (about 800), the admission window adders
and newest-cycle maximum (about 500), the hit collectors (about 490) and the log's source
multiplexer. The two block RAMs match the estimate. The overrun is reported as it is and
not cut to fit. Comparing cycles on their low 16 bits would save roughly 450 cells but
needs every held cycle to lie within 2^15 of the others, which the sequencer design
notes do not find guaranteed.

## Runs that decided something

All on seed 1 with the full harness unless marked. Each fix was checked with the
development testbenches (`make verilator`) before the next run.

| Run | Change before the run | Fmax (MHz) | Critical path |
|---|---|---|---|
| 1 | first build | 65.71 | active step's source multiplexer, 36-bit count, completion compare, breakpoint flag into the drop counter's carry chain |
| 2 | step sources registered, counters no longer fed by the breakpoint flag | 67.44 | step settings through the count into the wide enable of the breakpoint entry |
| 3 | breakpoint entry built every cycle and frozen while pending | 77.00 | count and compare into the step state |
| 4 | step logic split into a count stage and an update stage | 89.26 | admission window adder into the drop counter |
| 5 | counter increments registered | 94.26 | hit collector: select setting through the kept-event test into its enable |
| 6 | select registered in the collector, kept-event test as a mask | 83.51 | last-step source multiplexer into the breakpoint entry's priority logic, routed across the die and back |
| 7 | step settings registered in the sequencer | 82.87 | same path, 3.56 ns and 3.37 ns detours |
| 8 | breakpoint entry in two stages, trigger merge independent of the release, admission check registered, drop events registered | 99.32 | 36-bit count and compare in the count stage |
| 9 | each port's count taken at the release, decisions two cycles apart after a pop | 126.23 | head comparisons, oldest head, head cycle multiplexer |

Sequencer-only runs (matchers and their settings chains left out, `MATCHERS=0`) took
3.5 minutes instead of 15 and were used between full runs: 99.48, 103.44, 103.04,
102.77 and, with the fix of run 9, 117.87 MHz. One variant, a plain loop population
count in place of the nibble tree, gave 97.57 MHz and was dropped.

Runs 4 and 9 each cost latency or throughput. The step split adds one core cycle from
release to `break_pulse`, and the two blocked cycles after a pop add up to one more when
cycles are released back to back. The sequencer design notes carry the resulting stop
latency (9 to 11 core cycles from the port core to `clk_stop`, at most 1,434 ns plus pad
in the architecture's budget).

## Not checked

- Only seed 1 was run. The release criteria ask for one passing seed of four on the whole
  image, and this unit run does not stand for that.
- nextpnr-ecp5 0.11.1 reports no hold analysis here, so hold was not checked.
- The harness drives no real placement constraint. The floorplan's positions for the
  transport stages (first stage beside the port, third beside the sequencer) are not
  modelled, so the routed delay of the transport across the die is not measured.
- The flat device totals include the harness chains. The unit figures above come from
  the hierarchical synthesis, not from placement.
