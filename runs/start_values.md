# Start values

Tools: Verilator 5.046, Icarus 13, yosys 0.69, nextpnr-ecp5 0.11.1. Before: main at
a3d15ab. After: the RTL of 91fafc8 (start values), with the testbench of the commits
that follow it on the same branch.

## Cause

Every reset is low from the end of configuration, and a simulator applies an
asynchronous reset only at an edge. In the Verilator run a register therefore kept its
random start value until its clock's first edge, and a reset synchronizer whose clock
did not run before its reset rose (the beat counters' synchronizers on `sclk_N`) kept
it for good. The netlist run and the device start every flip-flop at its `REGSET`
value. Only the stop, trigger and FT232H strobe registers and the power-on counter
declared start values.

On a3d15ab the symptoms listed in Known issues no longer showed in `link_events`:
seeds 2 to 5 each passed (127 passed, 0 failed, stops 594.1, 592.8 and 575.2 ns on
every seed). The USB strobes and the trigger outputs had received their start values
since that row was written. From an all-one start (`+verilator+rand+reset+1`),
however, `reorder` failed 12 trigger checks on a3d15ab. Each trigger output showed
one pulse of 0 ns at time 0, because the testbench's own `trig_out` net started at 1
and fell when the pod's value of 0 reached it.

## Fix

The RTL now declares a start value, equal to the reset value, on every register that
can be seen before its clock's first edge: the reset synchronizers and copies (so
every domain starts in reset), the level and toggle synchronizers, the link manager's
edge clock, divider, link reset, FIFO clear, hold and slip grant outputs, the
receiver's lock, loss, loss reason, last good cycle and slip request, the record FIFO
write pointer, the beat counters, the FT232H I/O registers and the flash chip select,
SCK and MOSI. Clocks and resets, Start values, gives the rule and the table.

`make start-values` reads the design after `proc; opt` and fails on a start value that
differs from its register's asynchronous reset value. It also compares each declared
start value with `REGSET` of the synthesized flip-flop of the same name. On
`tests/cases/start_values/disagree.sv` it fails as it should:

```
start_values: FAIL, 1 start values disagree with their reset values:
  disagree: held[0] starts at 1 but its async reset value is 0 ($adff $driver$held)
```

On the design:

```
start_values: declared start value bits on a mapped flip-flop of the same name: 436 with REGSET equal, 0 with REGSET different, 147 not traced by name
start_values: flip-flop bits with an asynchronous reset: 572 with a start value equal to it, 23424 without one
start_values: flip-flop bits with a synchronous reset: 0 with a start value equal to it, 1 with another, 889 without one
  pod_top: u_clocks.por_count[10] starts at 0 but its sync reset value is 1 ($sdff $auto$ff.cc:337:slice$27170)
start_values: PASS, every start value on a register with an asynchronous reset equals its reset value
```

The one listed bit is the top bit of the power-on counter, whose hold at 1 yosys reads
as a synchronous set. Synthesis builds it in logic and keeps the start value, and the
mapped flip-flop has `REGSET` RESET, so `por_n` is low at the end of configuration.

Synthesis of a3d15ab and of the branch gives the same cells (97,390, of which 36,662
LUT4, 51,774 `TRELLIS_FF`, 7,611 `CCU2C`, 1,078 `TRELLIS_DPR16X4`, 140 `DP16KD`) and
the same `REGSET` and `SRMODE` counts on the flip-flops, so the start values change no
logic. nextpnr's packer (`make pack-check`) packs both netlists to the same figures
(51,628 `TRELLIS_FF`, 61,040 `TRELLIS_COMB`, 81 IOLOGIC and 20 SIOLOGIC), and the I/O
tile check passes.

The testbench no longer counts a fall of `trig_out` at time 0 as a pulse and instead
checks that `trig_out` and `clk_stop` are low at 1 ns. The crossing watches of the
reset tests now judge from time 0, so the release of every reset at power-up is judged
as well, and `ones_start` runs `reorder` from an all-one start.

## First run of the list, and the fix that followed

`make -C tb/top full-seeds SEEDS=1 JOBS=2` and `SEEDS=2` side by side on the binary
with the watches judging from time 0 (52 min 40 s each): 71 of 75 passed on each seed.
Besides `trigger_live`, the three `*_reset_first` tests failed on the same check:

```
     558378 response FIFO, USB side: transfer taken 0.0 ns after a reset was last seen
    1340000 record FIFO 0, core side: transfer taken 0.0 ns after a reset was last seen
   41108354 record FIFO 1, link side: transfer taken 0.0 ns after a reset was last seen
FAIL: no transfer accepted while its logic is in reset (4 taken)
```

Each time is the first edge of that side's clock (`clk_usb` once PLL1 has locked,
`clk_core` once PLL0 has locked, the first `sclk`). A watch reads its signals before
the edge acts, so at the first edge it read the random start values of the FIFO's
valid and commit registers, which the device holds at zero. No logic of the pod reads
them there, because every register that could is in reset at that edge. The watches
now judge from their clock's second edge.

## Results

`make -C tb/top full-seeds`, one seed per call, JOBS 2 each, two seeds side by side.
Seeds 1 and 2 ran the whole list on the binary of the first run, and their six
`*_reset_first` tests (with the wrong-expectation twins) again on the binary with the
second-edge rule. The watches are checked only in those six tests, so the other 69
results stand for both binaries. Seed 3 ran the whole list on the second binary.

| Seed | Passed | Failed | Worst stop over the runs that are not wrong-expectation twins |
|---|---|---|---|
| 1 | 74 of 75 | `trigger_live` (128 passed, 2 failed) | 1,185.6 ns in `queues_deadline` |
| 2 | 74 of 75 | `trigger_live` (128 passed, 2 failed) | 1,185.6 ns in `queues_deadline` |
| 3 | 74 of 75 (50 min 52 s) | `trigger_live` (128 passed, 2 failed) | 1,185.6 ns in `queues_deadline` |

`trigger_live` is the listed miss (Known issues, Failing tests): its trigger-only
breakpoint is stamped 3 cycles early. `zero_start` (all zero) and `ones_start` (all
one) pass on every seed, as they do not depend on it. Every wrong-expectation twin
failed on its planted line. `link_events` stops at 594.1, 592.8 and 575.2 ns on every
seed, the same as on a3d15ab. `saturate_stalls` moves by a core cycle between seeds
(625.6 and 616.7 ns on seed 1, 618.8 and 630.0 ns on seed 2), because the FT232H
model stalls on other edges and the prototype starts at another phase.

With judging from time 0, each crossing watch of `core_reset_first` counts two
resets, power-up and the core reset, and gives the first transfer after each release:

```
  command FIFO, USB side   resets 2, taken in reset 0, offered in the first live cycle 0, refused 0, first transfer after a release in cycle 8 9
  record FIFO 0, link side resets 2, taken in reset 0, offered in the first live cycle 0, refused 0, first transfer after a release in cycle 390 124
  SDRAM pins, commands     resets 2, taken in reset 0, offered in the first live cycle 0, refused 0, first transfer after a release in cycle 25006
```

| Run | Before (a3d15ab) | After (this branch) |
|---|---|---|
| `reorder` from an all-one start | fail, 109 passed, 12 failed (a 0 ns trigger pulse at time 0 on each output) | `ones_start` pass, 122 passed, 0 failed, seeds 1 to 3 |
| `link_events`, seeds 2 to 5 | pass, 127 passed each | seeds 1 to 3 pass, 128 passed each (one check more, the pins at 1 ns) |
| reset tests, power-up judged | not judged | pass on seeds 1 to 3 |
| `make -C tb/top netlist-smoke JOBS=2` | not rerun | 4 of 4, 31 min 8 s with the netlist build; `reorder`, `link_events` and `saturate_stalls` stop at exactly the RTL's times of seed 1 |
| `make sim4` (Icarus, four-state) | | 19 passed, 0 failed |
| `make -C tb/top self-test JOBS=2` | | pass, including the planted contention and unknown-output runs |
| `make lint` | | clean |
| `make synth`, `make pack-check` | | as above, same cells and packed figures as a3d15ab |

The netlist run of `link_events` now gives the RTL's stops without `+zero_beat`, whose
deposit of zero is now the declared start value (run record Smoke test on the
synthesized netlist, Stop times of the netlist run, for the earlier difference).

## Not run

Seeds 4 and 5 were not run on the whole list, and `make -C tb/top coverage`, the rates
runs and place and route were not run on this branch. Seed 3's whole list and the
reruns of seeds 1 and 2 ran with other engineers' jobs on the machine, so their times
are not comparable with earlier records. The start-value table of Clocks and resets
was worked out by reading the reset tree; `make start-values` checks only the values
that are declared.
