# Release 2 matchers: ranges 16 and 17 and the user test

Tools: yosys 0.69 (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`),
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13. LUT sites count each LUT4 once, each
CCU2C twice and each `TRELLIS_DPR16X4` six times.

## The port core alone, first figure

We synthesized `port_core` of release 1.0 (90a2891) and of this branch with their
hierarchy kept, sources as in `tb/unit/portb/Makefile`, before anything else was
built on the two features. The figures are for one port.

| Unit | 90a2891 LUT sites | This branch | Change | DP16KD |
|---|---:|---:|---:|---:|
| `beat_match` | 2,623 (1,343 LUT4, 640 CCU2C) | 2,876 (1,436 LUT4, 720 CCU2C) | +253 | 0 |
| `txn_match` | 332 | 341 | +9 | 0 |
| `user_match` | | 178 (178 LUT4) | +178 | 4 |
| `ctx_pipeline` | 2,689 | 2,683 | -6 | 6 |

The release 1 matchers measure 2,955 LUT sites a port here, 15 fewer than the port
core record, so the bar is a tenth of 4 x 2,955, that is 1,182 LUT sites for four
ports. The two features add 440 a port in these three units alone, 1,760 for four
ports, before the settings registers and the read path. The bar is missed by this
count already.

The range compares take the 80 CCU2C (160 sites) that the plan expected. The other
93 LUT4 of `beat_match` are the wider range sets of the eight conditions. `user_match`
maps its four tables to one DP16KD each with no LUT RAM, and almost all of its 178
LUT4 are the fill's word logic. Each of the 32 reject bits of an entry is a function
of the 4-bit entry counter and the condition's 4-bit value and mask nibbles, twelve
inputs, which no fewer than four LUT4 can make, so the word logic costs at least
128 LUT4 a port however it is written. The plan's 70 for the whole user test did not
count this.

The whole-design count of both releases, with release 1's compares in the same form,
is in the run record LUT bar of the second release: 1,672 LUT sites added against a
bar of 988, so the bar is missed.

## The limit compare

Written as release 1 writes it (`addr <= limit`), each range's second compare takes
about 30 LUT4s beside its 20 CCU2C. `beat_match` alone with 18 ranges:

| Limit test | LUT4 | CCU2C | LUT sites |
|---|---:|---:|---:|
| `addr <= limit` | 1,425 | 720 | 2,865 |
| `limit >= addr` | 883 | 720 | 2,323 |

All 18 ranges now use `limit >= addr` (bd01bd1).

## Out of context at 100 MHz

`make -C tb/unit/portb ooc SEEDS="1 2 3"` places and routes `port_core`, flat,
`--placer static`, one thread a seed. `make -C tb/unit/seq match-ooc` does the same for
one port's `beat_match`, `user_match` and `txn_match` fed from shift chains.

| Build | Commit | Seed 1 | Seed 2 | Seed 3 |
|---|---|---:|---:|---:|
| port core, tables inferred, `addr <= limit` | 75b7e22 | 101.01 | 112.26 | 110.53 |
| port core, tables inferred, `limit >= addr` | bd01bd1 | 103.23 | 89.77 | 106.80 |
| port core, DP16KD instances | 2fef0b3 | 107.41 | 110.22 | 105.34 |
| matchers alone, DP16KD instances | 2fef0b3 | 179.08 | 170.13 | 180.70 |

Figures are MHz after routing. The port core's worst path is the ID table loop of
release 1 (`c2_fwd3` through the next-slot LUT RAM into the ID table's DIA) on every
seed but seed 3 of 2fef0b3, where it is the AW order queue's head register into its
write logic. The miss of bd01bd1 seed 2 was in the front, the splitter's event kind to
the W staging LUT RAM's write enable, 8.86 ns of its 11.14 ns in routing between
(80,38) and (53,60):

```
Info: 2.28 ns logic, 8.86 ns routing
ERROR: Max frequency for clock 'clk': 89.77 MHz (FAIL at 100.00 MHz)
```

Neither unit changed there, and 2fef0b3 places it well, so we take it as a placement
of the release 1 front that the port core's small margin does not cover. The
matchers' own worst path is the user table's clock-to-output (4.10 ns) into the
`user_pass` flip-flops, 5.6 to 5.9 ns in all.

The port core target judged the placer's estimate as well as the routed figure, and
failed seeds 1 and 3 of 75b7e22 (81.63 and 98.66 MHz estimated, 101.01 and 110.53
routed). Both ooc targets now read the figure after routing and fail on a routed miss
or on a run that did not finish; a doctored log of each kind, run through a stand-in
`nextpnr-ecp5`, failed both targets.

## Unit benches

| Bench | Commit | Result |
|---|---|---|
| `make -C tb/unit/portb all` (Verilator and Icarus cases, gaps, queue, mutants, rules, wrong expectation) | 2fef0b3 | pass |
| `make -C tb/unit/seq all` | bd01bd1 with the tie-off | pass, planted faults caught |
| `tb/unit/host/run.sh` | bd01bd1 with the tb_host edits | pass, planted miss seen alone |
| `make -C tb/unit/ecp5 directed directed-verilator directed-wrong` | 2fef0b3 | pass (23 Icarus, 22 Verilator), wrong write mode caught |
| `make lint` | 2fef0b3 | pass |

The port benches run release 1 settings, so every user mask is zero and they cover
neither ranges 16 and 17 nor the user test. Those tests are written separately from
the specification. Every case passes, so no expected hit fell in the hold-off of the
fill after reset.

## Top-level list with release 1 settings

`make -C tb/top full JOBS=4` on 2fef0b3 ran 82 runs in 40 minutes, 11.5 of them the
Verilator build, beside other jobs: 81 passed and `trigger_live` failed as listed in
the known issues, on the same entry as release 1.0 (breakpoint logged at cycle 0x134f
against 0x1352). Every wrong-expectation twin failed as it must, `acceptance` passed
its 130 checks, and the queue tests stop at the pin as in the release record:

| Test | Stop after the cycle end (ns) |
|---|---:|
| `queues_full` | 835.6 |
| `queues_deadline` | 1,195.6 |
| `queues_cap` | 928.9 |
| `aw_backlog` | 582.3 |

The list ran with one line of `tb/top/tb_pod.sv` changed in the working tree and not
committed: the power-up check expects `VERSION` 0x00020000, as the interface now
gives, where the committed testbench still expects 0x00010000 and so fails every test
at power-up. The four-state run (`make -C tb/top four-state`, Icarus) with the same
change gave 19 passed, 0 failed. None of the release 2 top-level tests were run.

## Whole design, netlist and packer

`make synth` on 2fef0b3 (flat, as the release flow): 35,974 LUT4, 7,932 CCU2C, 1,078
`TRELLIS_DPR16X4`, 54,083 flip-flops and 156 DP16KD, against 36,616, 7,614, 1,078,
51,797 and 140 in the release 1 record. `make pack-check` passes: 61,062 of 83,640
`TRELLIS_COMB`, 156 of 208 DP16KD, every I/O logic cell in a tile with I/O logic
settings. `make -C tb/top netlist-smoke JOBS=4` passes 4 of 4 on that netlist
(`negative` fails on its moved breakpoint as it must), with the same uncommitted
`VERSION` line as the list above. Place and route of the whole image was not run.
