# Core clock paths of full runs 19 to 21

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus 13. Baseline is commit a3d15ab.

## The paths

We read the `clk_core` critical path of every routed seed of full runs 19, 20 (both
routed netlists in its logs) and 21 and of CI's place and route of seed 2 on c42442f
and on 1bc8caf, and mapped each one to its RTL through the routed netlist's cell
locations. nextpnr reports one path a clock, so this is the worst path of each run, not
every path within the margin. The table holds every one that came within 10 % of the
13.33 ns period (12.00 ns or more).

| Run, seed | Delay (ns) | Path | Unit | Here |
|---|---:|---|---|---|
| 21, 1 | 14.03 | release decision (not-empty flag) -> pop, placed by port 3's queue head multiplexers at (74, 8) -> read pointer at (65, 37) | sequencer | fixed |
| CI c42442f, 2 | 12.84 | same, from a deadline flag | sequencer | fixed |
| 20, 2 | 12.94 | same, port 2's queue | sequencer | fixed |
| 20, 4 | 12.93 | same, into `popped_q` through a LUT at (63, 18) | sequencer | fixed |
| 20, 3 | 13.93 | port 0's transaction hit -> kept-event enables of its hit collection | hit collection | input stage since c42442f, decision registered here |
| 20, 3 | 14.00 | parser register -> logic at rows 41 and 56 -> parser register | host bridge | fixed |
| 21, 2 | 12.40 | response FIFO ready -> parser fetch -> logic at (79, 42) -> parser register | host bridge | fixed |
| CI 1bc8caf, 2 | 13.76 | parser opcode -> logic at rows 43 and 55 -> parser register | host bridge | fixed |
| 20, 4 | 13.83 | port 0 pipeline C3 entry -> next-slot read -> ID table write | port core | open |
| 21, 3 | 12.78 | port 0 pipeline C2 -> allocation -> free list write | port core | open |
| 19, 3 and 4 | 12.63, 13.00 | splitter state -> record pop -> record FIFO newest-cycle registers | record FIFO | fixed |
| 19, 2; 20, 1 | 12.23, 12.89 | splitter state -> record pop (`record_arrival`) -> capture quiet counter | port core, capture | open |
| 19, 1; 20, 1 and 2 | 12.69, 13.58, 13.81 | trace merge and filters | trace | trace design, not changed here |

Seed 4 of run 21 (11.90 ns) is the sequencer path again, just outside the margin.

## Cause and fix

**Sequencer.** The release decision pops each queue, and the pop also chose between two
words for the queue's 134-bit head register. Placement put the pop LUT among those 134
multiplexers, up to 30 rows from the sequencer, and the decision crossed that distance
twice. The port and trigger queues now load their head from the read pointer alone
(`LAGGING_HEAD`), so the new head shows one cycle after the pop and the pop drives only
the read pointer and the processed entry. The sequencer already takes no decision in the
two cycles after a pop, so no decision sees the stale head, and the release order, the
step counts and the stop latency are unchanged: `tb_seq` still matches its model on
every breakpoint, and `tb_seq_bound` gives the same stop time as at a3d15ab. Two
simulation checks hold the rule: the sequencer stops on a decision whose heads differ from those its flags came
from, and the queue stops on a pop in the cycle after a pop. Two planted copies (the
decision waiting only one cycle, or only the second cycle) fail on them.

**Hit collection.** The test whether an event replaces the kept one drove the 67 detail
flip-flops and the summary multiplexer from the input stage. It is now made a cycle
ahead, against the allowed mask as it will stand, into a register (`in_take`). The
select setting is ANDed with the hit into the input stage, so the decision uses the
same setting in the same cycle as before. With the decision registered, the summary's
detail bits equal the kept event's registers, and synthesis shares them (63 fewer
flip-flops a port).

**Host bridge.** The parser's word registers loaded straight from the register bank's
read multiplexers, which are spread over the die, and placement drew the parser's
control logic down to rows 41 to 56 with them. The bridge now registers the bank's
answers (`reg_ack`, `reg_rdata`, `block_valid`, `block_data`) beside the parser, as
it already registered the requests. To keep block reads at the USB rate, the parser
holds two words ahead and fetches in the clock the answer arrives, and the fetch no
longer depends on the response FIFO's ready. Register accesses take one core clock
more, so streamed writes fall from 0.77 to 0.71 bytes per USB clock.

**Record FIFO.** The splitter's pop, decided late from the splitter's state, loaded the
last popped cycle (40 bits) and the queued count, which placement had drawn toward the
adder that feeds the trigger stamps. The FIFO now registers the pop and the head's
cycle first and applies the registered pop at the output, so `rx_newest_cycle` and the
count that the probes read keep their values in every cycle. A testbench in the build
folder (not committed) ran the new and the a3d15ab FIFO side by side for 400,000 core
cycles with random commits, gap markers, control entries, pops and clears and found no
difference on any output. With the count's correction left out it failed in 374,463
cycles.

## Out-of-context runs

Sequencer unit alone (`tb/unit/seq/seq_ooc_top.sv` with `MATCHERS=0`), host bridge alone
(`host_bridge` as top, all ports out, `clk` at 100 MHz and `usb_clk` at 80 MHz by a
pre-pack script, router2) and the link front (`tb/unit/link/ooc.sh`, `sclk` at 166
MHz and `clk` at 100 MHz). `--out-of-context --threads 1`, seeds side by side.

| Unit | Seed | a3d15ab (MHz) | This branch (MHz) |
|---|---:|---:|---:|
| sequencer | 1 | 129.87 | 128.67 |
| sequencer | 2 | 123.81 | 121.71 |
| sequencer | 3 | 123.96 | 128.19 |
| sequencer with matchers (`MATCHERS=1`) | 1 | 132.80 | 127.75 |
| host bridge | 1 | 118.20 | 117.32 |
| host bridge | 2 | 118.02 | 118.54 |
| link front, `clk` | 1 | 162.63 | 160.93 |
| link front, `clk` | 2 | 161.08 | 163.67 |

| Unit (yosys) | LUT4 | FF | a3d15ab LUT4 | a3d15ab FF |
|---|---:|---:|---:|---:|
| sequencer, with harness | 3,684 | 6,690 | 4,002 | 6,942 |
| host bridge | 1,071 | 957 | 1,013 | 858 |
| link front (nextpnr LUT sites) | 842 | 1,332 | 797 | 1,290 |

Every unit met 100 MHz before and after, and out of context the change is within the
seed spread. None of these runs shows the fault, which came from placement in the whole
image, with the queue heads placed toward the far ports and the bank's multiplexers
spread over the die.
The baseline's worst paths were the hit collection's kept-event enables (seeds 1 and
3) and the step counts (seed 2). On this branch the release decision to a read pointer
is the worst (seeds 2 and 3) with the head comparisons to `processed_cycle` (seed 1):

```
Info:   clk-to-q  0.40  0.40 Source u_sequencer.late_q_TRELLIS_FF_Q_1.Q
Info: 1.84 ns logic, 6.38 ns routing
Info: Max frequency for clock 'clk': 121.71 MHz (PASS at 100.00 MHz)
```

With the matchers in, both sides end in the step counts (`processed_active` to
`counted_active`, 7.5 and 7.8 ns). The host bridge's worst path is in the bank's
register address decode on both sides,
not in the parser. Out of context the link front's pop is an ideal input, and its worst
`clk` path is the block RAM output into the staging register on both sides.

## Tests

| Test | Result |
|---|---|
| `make seq-unit` (Verilator and Icarus, five planted copies) | pass; `tb_seq_bound` fill 11, stop 1,396.7 ns at the pin before the pad, as at a3d15ab |
| `make host-unit` | pass; block read 1.000 bytes per USB clock, write stream 0.711 |
| `tb/unit/link/run.sh` | pass, and the six runs that must fail fail |
| `make -C tb/top smoke` | 4 of 4 pass (`reorder`, `link_events`, `saturate_stalls`, `negative`) |
| `queues_full`, `queues_deadline`, `queues_cap`, `aw_backlog` | pass |
| `trigger_hit`, `core_reset`, `usb_reset` | pass |
| `trigger_live` | fails as listed in Known issues: the trigger breakpoint is stamped at cycle 0x134f against 0x1352, the same 3 cycles early |
| `make lint` | pass |
| `make synth` | pass; 36,616 LUT4, 7,614 CCU2C, 51,797 FF, 1,078 DPR16X4, 140 DP16KD (36,662, 7,611, 51,774 at 1bc8caf, whose RTL is that of a3d15ab) |

Stop times of the queue tests (the testbench's stop from the record's stamp with the
budget's 370 ns ahead of it, and after the cycle end):

| Test | Records ahead | Summary out (core cycles after visible) | From the stamp plus 370 ns (ns) | After the cycle end (ns) |
|---|---:|---:|---:|---:|
| `queues_full` | 1 | 38 | 1,023.3 | 835.6 |
| `queues_deadline` | 1 | 38 | 1,383.3 | 1,195.6 |
| `queues_cap` | 6 | 56 | 1,223.3 | 928.9 |
| `aw_backlog` | 1 | 18 | 783.3 | 582.3 |

The worst is `queues_deadline`, 1,383.3 ns against 1,500. A clean export of a3d15ab,
built and run the same way in the build folder, gives 1,036.7 ns for `queues_full` and
1,223.3 ns for `queues_cap`. In `queues_full` this branch's hit is one core cycle
quicker from visible to stop. The host's register accesses take a clock more here, so
the links lock 50 ns later and the traffic meets the sequencer at another phase. We
take that as the cause and did not look further.

## Not run or open

The whole image was not placed and routed here, so the fixes are not yet shown on the
seeds that failed. The port core's read-modify-write loop and the record pop from the
splitter to the capture unit were not changed. The sequencer with matchers was placed
on seed 1 only. A register on
`record_arrival` would move the capture unit's quiet count by a core cycle, and that
unit belongs to the trace design.
