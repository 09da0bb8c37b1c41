# Smoke test on the synthesized netlist, and line coverage of the top-level testbench

Both release checks of the top-level testbench ran for the first time: the smoke list
against the netlist that `make synth` writes, and the full list with Verilator line
coverage. RTL as at commit 00e81c7, with a clean `rtl/` and `flow/sources.f`; the
working tree had uncommitted changes elsewhere (flow scripts, documents, and the new
targets and files of this run). Yosys 0.69, Verilator 5.046, Icarus 13.

## Netlist smoke test

`make -C tb/top netlist-smoke` takes the netlist from the synthesis stage
(`build/synth/fa66f5cae71f68c0`, 26,122 LUT4, 5,531 CCU2C, 37,444 TRELLIS_FF,
1,019 TRELLIS_DPR16X4, 44 DP16KD), writes it as Verilog with yosys, and builds the
top-level testbench around it in Verilator. Yosys's ECP5 cell models come from
`/usr/local/share/yosys/ecp5/` (`common_sim.vh` and `ccu2c_sim.vh`, the two files that
`cells_sim.v` includes), the PLL, edge clock, gearing, delay and flash clock cells
from the project's models in `sim/ecp5/`, and the block RAMs from the new DP16KD model.
The smoke list then runs as it does against the RTL.

| Test | RTL | Netlist | Worst stop, RTL (ns) | Worst stop, netlist (ns) | Netlist run time (s) |
|---|---|---|---|---|---|
| `reorder` | pass (71 passed, 0 failed) | pass (71 passed, 0 failed) | 581.5 | 581.5 | 32.9 |
| `link_events` | pass (77 passed, 0 failed) | pass (77 passed, 0 failed) | 602.9 | 598.2 | 93.1 |
| `saturate_stalls` | pass (71 passed, 0 failed) | pass (71 passed, 0 failed) | 630.0 | 626.7 | 70.4 |
| `negative` | pass (failed on the moved breakpoint; 69 passed, 2 failed) | pass (failed on the moved breakpoint; 69 passed, 2 failed) | 581.5 | 581.5 | 33 (from file times) |

Every breakpoint and log entry matched the model, and `negative` failed on its moved
breakpoint (`missing type 1 port 2 condition 0 read id 00 cycle 0000001056`). The RTL
column is the coverage run of the same commit. The worst stop times of `link_events`
and `saturate_stalls` are 4.7 ns and 3.3 ns shorter on the netlist. The cause was found
later and is given under "Stop times of the netlist run" below; it is not a fault of
the design. The breakpoint cycles are the same. The Verilator build of the netlist took
13 minutes on three cores (verilation 10 minutes, C++ 3 minutes), and the four tests
ran in 94 s side by side (`make -C tb/top netlist-smoke JOBS=3`, 102 s with the build
already done).

### Runs that failed first, and the fixes

| Run | Result | Cause | Fix |
|---|---|---|---|
| build with yosys's `TRELLIS_IO` | Verilator error, "tristate in top-level IO" | the model compares `T` with `1'bz` | the eight bidirectional USB pads are changed back to `BB` cells, which the project models, before the netlist is written |
| build at Verilator's default | C++ not finished after 50 minutes | GCC at `-Os` on one file with a 12,800-line register update function | each generated file is compiled alone at `-O1` (that file takes 88 s) |
| smoke, random start values | `reorder`, `link_events`, `saturate_stalls` fail; every log entry matches | a flip-flop of `trig_out[1]` and `trig_out[2]` started at 1 and fell at time 0 to its configured 0, which the testbench counted as a zero-width trigger pulse (`trigger output 1 pulses 3 for 2 stops`) | netlist runs start from zero (`+verilator+rand+reset+0`); the cell models then set each flip-flop to its configured value, as configuration does |

`reorder` with random start values and seed 7 failed the same way on `trig_out[0]`,
and passed with zero start values. The netlist has no state that a random start could
exercise: every flip-flop, distributed RAM and block RAM model sets its own power-up
contents.

### What the netlist run does not check

* The probes (`tb/top/pod_probes.svh`) name RTL signals, so they are left out. The
  smoke list does not use them, but the queue tests (`queues_full`, `queues_deadline`,
  `queues_cap`, `aw_backlog`, `pull_after_hit`) cannot run on the netlist.
* Timing: the cells have no delays, so this is a zero-delay functional run.
* Unknowns: Verilator is a two-state simulator. An `x` from a DP16KD collision becomes a
  random value, which shows as a mismatch only if the design uses it.
* The flash and SDRAM pins. Yosys demotes `flash_io` and `sdram_dq` from inout to
  output (`Demoting inout port pod_top.flash_io to output` in the synthesis log),
  because the RTL assigns `'z` to them without an I/O buffer. The flash read data is
  lost: the netlist has `assign \u_flash.miso = 1'hx`, and `flash_io[1]` is driven as
  an output. No top-level test reads the flash, so the smoke list cannot see it.

## Netlist runs on commit b8dc1c5

The smoke list and the flash test ran again on the netlist of commit b8dc1c5
(synthesis stage `77fdfe7d`), which has every unit of the image in it and the flash
balls on their own buffers.

| Test | Result | Worst stop (ns) or run time |
|---|---|---|
| `reorder` | pass (121 passed, 0 failed) | |
| `link_events` | pass (127 passed, 0 failed) | |
| `saturate_stalls` | pass (121 passed, 0 failed) | 906 s |
| `negative` | fails on its moved breakpoint, as it must | |
| `flash_program` (`make -C tb/top netlist-flash`) | pass (30 passed, 0 failed) | 972 s |

`flash_program` had failed on the netlist of commit 7695e38, whose MISO was tied to
x (every flash read returned 0); with the flash balls' own buffers the JEDEC ID, the
erase, the program and the read back all match on the netlist. The line coverage of
the full list was started on the same tree and had not finished when that session
ended; its log did not survive, so the 96.2 % figure below is still the one of commit
00e81c7.

## DP16KD model

Yosys's `cells_sim.v` declares DP16KD as a black box, so `sim/ecp5/DP16KD.v` models it:
widths 1, 2, 4, 9, 18 and 36 over one array of 2,048 bytes of 9 bits, address bits
per width, byte enables in x18 and x36, the write modes NORMAL, WRITETHROUGH and
READBEFOREWRITE, the output register with its clock enable, CSDECODE, synchronous and
asynchronous reset, and INITVAL. A read of a byte that the other port writes on the
same edge gives unknown data. It is not in `flow/sim_primitives.f`, so synthesis still
infers block RAM. The netlist uses three configurations, all with port A writing and
port B reading, no output register and asynchronous reset tied low: 512 x 36 (38
cells), 1,024 x 18 READBEFOREWRITE (2) and 2,048 x 9 READBEFOREWRITE (4).

`make -C tb/unit/ecp5` runs two tests. The directed test checks the behaviour above on
four RAMs and passes in Icarus (23 checks) and Verilator (22; the collision check needs
four states and is skipped there); with `+wrong_writemode` it fails on
`r1 write leaves DOA at 2a5a5 as NORMAL would (DOA 15a5a)`. The second test writes four
memories the way the pod writes its block RAMs, synthesizes them with
`synth_ecp5 -nowidelut` into the same three DP16KD configurations (7 cells), and runs
the netlist against the RTL for 10,000 cycles with random traffic: 40,001 checks pass,
with 147 same-edge collisions on the memory that must return the old data. The same
netlist with `REGMODE_B("OUTREG")` on every cell fails (1,470 of 2,001 checks).

The memory usage guide was not at hand. The model follows the primitive as we know it
from that guide; the INITVAL layout (18 bits in each 20-bit field) and the data pins of
the narrow widths follow yosys's mapping, and two points are our choice: a port in
reset does not write, and narrow widths use the eight data bits of each byte.

## Line coverage

`make -C tb/top coverage` builds the pod with `--coverage-line`, runs the full list
(38 runs), merges the coverage files with `verilator_coverage --write-info` and reports
each file of `flow/sources.f` with `scripts/coverage_report.py`. A line counts when
Verilator puts a line coverage point on it, which is the first line of every statement
block and every branch arm; a line with several points counts as hit only when all of
them are. Primitive models and testbench files are not counted.

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/pkg/pod_pkg.sv | 0 | 0 | no line points |
| rtl/seq/seq_pkg.sv | 0 | 0 | no line points |
| rtl/common/sync_bit.sv | 3 | 3 | 100.0% |
| rtl/common/reset_sync.sv | 3 | 3 | 100.0% |
| rtl/common/reset_copy.sv | 3 | 3 | 100.0% |
| rtl/common/toggle_sync.sv | 0 | 0 | no line points |
| rtl/common/async_fifo.sv | 22 | 22 | 100.0% |
| rtl/link/crc16.sv | 7 | 25 | 28.0% |
| rtl/link/link_io.sv | 0 | 0 | no line points |
| rtl/link/link_rx.sv | 167 | 167 | 100.0% |
| rtl/link/record_fifo.sv | 102 | 102 | 100.0% |
| rtl/link/link_manager.sv | 113 | 113 | 100.0% |
| rtl/link/link_receiver.sv | 3 | 3 | 100.0% |
| rtl/port/beat_match.sv | 35 | 35 | 100.0% |
| rtl/port/txn_match.sv | 15 | 15 | 100.0% |
| rtl/portb/burst_addr.sv | 10 | 10 | 100.0% |
| rtl/portb/event_split.sv | 83 | 83 | 100.0% |
| rtl/portb/ctx_queue.sv | 63 | 63 | 100.0% |
| rtl/portb/ctx_front.sv | 168 | 171 | 98.2% |
| rtl/portb/ctx_pipeline.sv | 364 | 364 | 100.0% |
| rtl/portb/port_core.sv | 40 | 40 | 100.0% |
| rtl/seq/seq_sync.sv | 4 | 4 | 100.0% |
| rtl/seq/seq_queue.sv | 17 | 17 | 100.0% |
| rtl/seq/hit_collect.sv | 51 | 51 | 100.0% |
| rtl/seq/sequencer.sv | 351 | 354 | 99.2% |
| rtl/seq/trigger_in.sv | 41 | 41 | 100.0% |
| rtl/seq/trigger_out.sv | 14 | 14 | 100.0% |
| rtl/seq/stop_latch.sv | 14 | 14 | 100.0% |
| rtl/seq/bkpt_log.sv | 38 | 38 | 100.0% |
| rtl/host/usb_fifo.sv | 80 | 82 | 97.6% |
| rtl/host/host_proto.sv | 103 | 108 | 95.4% |
| rtl/host/regbank.sv | 121 | 149 | 81.2% |
| rtl/host/port_settings.sv | 32 | 32 | 100.0% |
| rtl/host/global_settings.sv | 25 | 26 | 96.2% |
| rtl/host/flash_spi.sv | 21 | 44 | 47.7% |
| rtl/host/host_bridge.sv | 0 | 0 | no line points |
| rtl/top/clocks.sv | 4 | 4 | 100.0% |
| rtl/top/pod_top.sv | 3 | 3 | 100.0% |
| total | 2120 | 2203 | 96.2% |

The total is 96.2% (2,120 of 2,203 lines) against the 90% bar (coverage run on
00e81c7, `JOBS=3`, 951 s). A run that ends in `$fatal` writes no coverage file, so 28
of the 38 runs count. The ten left out are `negative` and the seven runs with a wrong
expectation, which repeat the stimulus of passing runs, and the two failing tests
`restart_count` and `trigger_live`. An earlier run on e6a607d with uncommitted RTL
changes (one job, 2,839 s) gave 96.2% with the same unhit lines, two of the
sequencer's moved by its later edit.

Two things bear on the figure:

* `reorder` alone reaches 92.5% (2,038 lines). Block-level points pass the 90% bar
  with one smoke test, so the bar says little about how well the tests exercise the
  RTL.
* 46 of the 83 unhit lines are not reachable this way. Eighteen in `crc16.sv` are
  functions evaluated only at elaboration. The other 28 are in three functions that
  run on every register access or command (`defined_bits` and `is_mirrored` in
  `regbank.sv`, `operand_count` in `host_proto.sv`); `TRIGGER_OUT`, which every test
  writes, passes through one of them. A 20-line test module shows Verilator 5.046
  never marking case arms that end in `return`, while it marks the same arms written
  as assignments to the function name. That explains most of these lines, not all.
  They stay counted as unhit.

The report fails on a total below its limit and on a line it cannot parse
(`make -C tb/top coverage-negative`: `total 96.2% is below 100.1%`, and
`garbled.info:3: unparsed line: DA:garbled`).

## Other observations

* The RTL build started with every value zero (`+verilator+rand+reset+0`) fails
  `reorder`, `link_events` and `saturate_stalls`: the FT232H model reports
  `WR# low while OE# is low` from 25 ns on and the host bridge never answers. The
  netlist from the same RTL passes from zero, because its cell models load each
  flip-flop's configured value. The section below traces the same symptom on other
  seeds to asynchronous resets that are low from time 0 and so never see an edge in
  the RTL run: the USB strobes keep their start values until the USB clock runs, and
  from an all-zero start `WR#` and `OE#` are both low. The zero start itself was not
  traced further.

## Stop times of the netlist run

The 4.7 ns and 3.3 ns above are differences between worst cases, and the worst case is
a different breakpoint in each run. Per breakpoint, `link_events` stops exactly one
core cycle (13.4 ns) earlier on the netlist for its second and third breakpoints, and
`saturate_stalls` moves both of its stops. We compared the two builds with the
testbench's new `+timing_probes`, which prints every record commit at every receiver,
the edge clock start-up at the `ECLKSYNCB` and `CLKDIVF` instances, and every rise of
`clk_stop`. These are the only points that can be compared: after abc9 most register
names in the netlist are undriven aliases, so the record FIFO's write pointer after
its synchronizer and the summaries into the sequencer read as constants there. Runs
on commit bfe5796 (RTL build) and the netlist of `build/synth/fa66f5cae71f68c0`, which
is the same RTL.

| Run | `link_events` stops (ns) | `saturate_stalls` stops (ns) |
|---|---|---|
| RTL, random start values, seed 1 (the test list's run) | 598.2, 602.9, 568.6 | 617.2, 630.0 |
| netlist, as `netlist-smoke` ran it before (no seed) | 598.2, 589.5, 555.2 | 626.7, 616.7 |
| netlist, seed 1 | 598.2, 589.5, 555.2 | 617.2, 630.0 |
| RTL, seed 1, `+zero_beat` | 598.2, 589.5, 555.2 | 617.2, 630.0 |

There are two causes, and neither is in the design.

**`saturate_stalls`: the FT232H stalls.** The netlist run was started without
`+verilator+seed`, so the FT232H model stalled on other edges, the host commands took
other times, and the prototype started at 187,123.3 ns instead of 181,039.5 ns. The
phase between the prototype, link and core clocks is then different, and each stop
moves by up to a core cycle. With seed 1 the netlist run gives the RTL's record
commits at all four receivers and both stops to the picosecond (1,846 probe lines
identical). `netlist-smoke` now passes the seed. Run again on bfe5796
(`make -C tb/top netlist-smoke JOBS=3`, 13 min 48 s with the build), it passed 4 of 4
with the stops of the third row, and again on the netlist of 97e2769, which changes
the sequencer's admission after a flush (`build/synth/dcc8c8a821804e86`).

**`link_events`: the start value of a reset synchronizer.** Power-up is identical in
both runs (ID read at 54,929.4 ns, prototype start at 148,853.6 ns), and so is every
record commit until port 2 relocks after its bit error in cycle 0x112c:

```
RTL     probe 189726.667 eclk_stop 2 1      netlist  probe 189740.000 eclk_stop 2 1
RTL     probe 190086.667 eclk_stop 2 0      netlist  probe 190100.000 eclk_stop 2 0
RTL     probe 190095.506 first sclk 2       netlist  probe 190107.505 first sclk 2
RTL     probe 193263.388 commit 2           netlist  probe 193259.388 commit 2
```

Port 2's manager left its wait for a steady clock one core cycle earlier in the RTL
run, so the edge clock restarted one core cycle earlier, the divider came up in its
other phase, and from then on the netlist committed each of port 2's records 4 ns (one
edge clock period) earlier. Port 2 has the largest transmitter skew (50 ns), so it is
the last port to deliver each cycle, and in the netlist the second and third
breakpoints were released one core cycle earlier.

The wait counts 256 core cycles from the first change of the clock monitor's beat,
and the beat counter's phase comes from its reset synchronizer (`beat_reset` in
`link_receiver`). That reset, `por_n & pll0_locked`, is low from time 0 and no `sclk`
edge comes before it rises, so Verilator never applies it and the synchronizer keeps
its random start value. In seed 1 port 2's stages start at `01`, so its counter leaves
reset one `sclk` edge early. Configuration, and the netlist run, start them at zero.
`+zero_beat` deposits zero into the four beat counters and their synchronizers at time
0, and the RTL run of seed 1 then matches the netlist run event for event (6,163 probe
lines; the only differences are two places where two events of one time step print in
the other order).

In hardware either divider phase can come out of a relock, depending on the phase
between the link clock and `clk_core`, so a stop one core cycle earlier or later after
a relock is within the design. The stops are 555 to 603 ns against the 1.5 µs limit.

The same mechanism makes the RTL run depend on its seed. With random start values,
`link_events` passes on seed 1 only of seeds 1 to 5: on seeds 2 and 3 the USB strobes
are random from time 0 until the USB clock runs, the FT232H model reports `WR# low
while OE# is low` or `RD# low without OE# low` from 25 ns and the host bridge stops
answering, seed 4 loses three commands, and on seed 5 a trigger output register goes
from a random 1 to its start value at time 0, which counts as a zero-width pulse. Seeds
2 and 3 stopped before the traffic, and on seeds 4 and 5 every breakpoint and log entry
matched the model. This is listed in Known issues.

## Not done

* No four-state run of the netlist; Icarus was not tried on it.
* The netlist run was compared with the RTL only at the record commits, the edge clock
  primitives and `clk_stop`, and only on `link_events` and `saturate_stalls`.
* The DP16KD model against the memory usage guide itself, and the narrow widths and
  mixed port widths, which the netlist does not use.

## Release netlist

`make -C tb/top netlist-smoke JOBS=2` on the netlist of the release run (synthesis
stage `22322e85`, RTL of commit 996b613), with the release runs sharing the machine:
4 of 4, `reorder` 122 passed, `link_events` 128 passed, `saturate_stalls` 122 passed,
and `negative` failing on its moved breakpoint as it must. Worst stop time on the
netlist 630.0 ns.
