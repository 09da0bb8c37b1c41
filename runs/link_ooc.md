# Link receiver out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Icarus 13, Verilator 5.046.

`tb/unit/link/ooc.sh` times two pieces of one link alone. The front end is `link_rx`,
its CRC and the whole `record_fifo` under the harness `tb/unit/link/ooc_link_front.sv`,
with `sclk` at 166 MHz and the FIFO's read side (`clk`) at 100 MHz. The manager is
`link_manager` alone at 100 MHz. Clocks are given to nextpnr by a pre-pack script
(`ctx.addClock`).

```
yosys -p "read_slang <sources> --top ooc_link_front; synth_ecp5 -nowidelut -top ooc_link_front -json front.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed N \
  --json front.json --pre-pack front_clocks.py --report front_report.json
```

`tb/unit/link/place.sh` places and routes four whole `link_receiver` units, input
cells included, on the link balls of `constraints/pod.lpf`, with `clk_ref` standing
in for `clk_core` at 75 MHz, and runs `flow/cdc_check.py` on the result.

## Results

| Run | LUT sites (`TRELLIS_COMB`) | FF | DP16KD | `sclk` Fmax | `clk` Fmax |
|---|---|---|---|---|---|
| front end, first netlist, seed 1 | not kept | not kept | 2 | 147.71 MHz, fails 166 | 163.83 MHz |
| front end, CRC seed chosen last, seed 1 | not kept | not kept | 2 | 147.78 MHz, fails 166 | 161.00 MHz |
| front end, final, seed 1 | 566 | 1,087 | 2 | 193.27 MHz | 161.08 MHz |
| front end, final, seed 2 | 566 | 1,087 | 2 | 197.82 MHz | 161.26 MHz |
| front end, final, seed 3 | 566 | 1,087 | 2 | 191.02 MHz | 160.98 MHz |
| manager, seed 1 | 144 | 164 | 0 | | 259.54 MHz |
| manager, seed 2 | 144 | 164 | 0 | | 263.99 MHz |
| manager, seed 3 | 144 | 164 | 0 | | 261.71 MHz |

The final front end is 406 LUT4, 43 CCU2C and 10 `TRELLIS_DPR16X4` in yosys's count.
One link therefore takes about 710 LUT sites (566 + 144) and 2 block RAMs against
the plan's 900 and 2. The eight `IDDRX2F`, `DELAYG` and the word register add no
LUTs.

## Cause and fix

The first netlist missed 166 MHz on a path from the frame position register through
the sync byte decode, the choice of CRC seed and the 32-bit CRC step into the CRC
register, nine LUTs deep with 4.9 ns of its 6.8 ns in routing. We split the CRC into
a state term and a word term, which the CRC's linearity allows, and choose the seed
after both.

The second netlist moved the worst path to the check stage: the 16-bit CRC compare
fed the lock, slip and loss logic in the same cycle. We now keep the XOR of the
computed and received CRC as a syndrome register and act on a registered verdict one
cycle later for search, lock and loss. FIFO commits stay in the check stage, so the
next frame's rows still go to the next slot.

The worst `sclk` path of the final netlist, seed 1, runs from the synchronized read
pointer through the Gray decode, the occupancy and the control-entry compare into the
enable of the control tracking register, six LUTs. The CRC loop is next to it at the
same depth:

```
Info:   clk-to-q  0.40  0.40 Source fifo.rd_pointer_sync[3].bit_sync.stage_..._TRELLIS_FF_Q.Q
Info:      logic  0.18  1.30 Source fifo.rd_pointer_sync[0].bit_sync.stage_..._LUT4_Z.F
...
Info:      logic  0.18  4.88 Source fifo.wr_pointer_sync[3].bit_sync.d_..._CE_LUT4_Z.F
Info:      setup  0.00  5.17 Source fifo.wr_pointer_sync[3].bit_sync.d_..._TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 3.70 ns routing
```

The worst `clk` path is the block RAM's read output into the staging register, 4.26
ns of clock to output (the RAM's output register is not used) and 1.95 ns of
routing.

## Four links on their pins

| Run | LUT sites | FF | DP16KD | `sclk_0` to `sclk_3` Fmax (125 MHz) | core Fmax (75 MHz) | CDC |
|---|---|---|---|---|---|---|
| place-seed1 | 3,454 | 4,998 | 8 | 163.77, 164.55, 171.17, 176.40 MHz | 154.89 MHz | pass |
| place-seed2 | 3,454 | 4,998 | 8 | 161.42, 162.07, 169.03, 177.40 MHz | 158.60 MHz | pass |

The LUT count includes the harness, which folds each link's outputs into one pin.
Both seeds put the edge clocks at `ECLKSYNC0_BK7` and `ECLKSYNC1_BK7` (links 0 and
1) and `ECLKSYNC0_BK2` and `ECLKSYNC1_BK2` (links 2 and 3), with `CLKDIV0` and
`CLKDIV1` on each side, which uses all four `CLKDIVF` of the device. The longest
routed path into a first synchronizer flop was 1.66 ns (place-seed1) and 1.89 ns
(place-seed2), and the largest Gray pointer skew 0.46 ns and 0.49 ns, against the
8 ns `sclk` period.

## Unit testbenches

`tb/unit/link/run.sh` (both testbenches in Icarus and Verilator, and the run with the
transmitter's CRC seeded wrongly):

```
ok    models, icarus (pass as expected)
ok    models, verilator (pass as expected)
ok    link, icarus (pass as expected)
ok    link, verilator (pass as expected)
ok    link, wrong CRC, verilator (fail as expected)
```

The link testbench also passed with Verilator seeds 1 to 12. Five mutants of the RTL,
built by hand outside the repository, each failed it:

| Mutant | First failure |
|---|---|
| CRC result ignored | record sent corrupted reached the port |
| FIFO full at 7 | 7 entries ahead of the overflow, expected 6 |
| flush requested without drain | an entry arrived during the flush |
| cycle number not checked | payload of a record differs |
| clock monitor ignored | pull reported as a CRC loss |

Three mutants of the primitive models each failed `tb_ecp5_models` in Icarus:

| Mutant | First failure |
|---|---|
| `IDDRX2F` slips two bits | words after one slip are not a one-bit rotation |
| `ECLKSYNCB` gates with the raw `STOP` | 7 runt pulses on the edge clock |
| `EHXPLLL` ignores the feedback output's phase | CLKOP 6,667 ps off CLKI |

## Not checked

The `eclk_N` paths into the `IDDRX2F` are not timed by nextpnr and are covered only
by the link input budget. The start-up sequence's cycle counts are our own, not taken
from the technical note. The harness runs used router1, the default of this
nextpnr.

## Full device with the stand-in port core

The whole design was synthesized with the stand-in port core of `build/stub` and
placed with `--placer static`:

```
yosys -p "read_slang -f flow/sources.f -f flow/sim_primitives.f build/stub/port_core.sv --top pod_top <blackboxes>;
          synth_ecp5 -top pod_top -nowidelut -json pod_top.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pod_top.json --lpf constraints/pod.lpf \
  --lpf constraints/timing.lpf --placer static --seed N --report reportN.json
```

Run `stub2` is the full-device run that showed the problem. For the other runs we
froze one copy of the sources outside `rtl/link` and built it once with the link files
as they were before this work (`full-before`) and once after each step below, so the
sources differ only in the link receiver.

### Cause and fix

In `stub2` the left links missed 125 MHz. Link 0's worst path ran from the CRC
syndrome register through the zero test, `frame_good`, `accept`, the choice of what to
take and `commit` into the next state of the FIFO's Gray write pointer, nine LUTs and
9.37 ns, 7.35 ns of it routing. The check stage decided on the entry and moved the
pointer in the same cycle. Out of context the front end also failed 166 MHz (150.26
MHz, seed 1), on the read of the 512-bit map of forwarded pairs, a 512-to-1 selection
eight LUTs deep from the idle frame's word 0 into `pair_fresh`.

Step 1 registers the commit. The check stage still decides, with the same inputs and
at the same time, and updates the receiver's own state (gap marker, balance flag,
expected cycle). `commit`, `commit_control` and `commit_side` leave `link_rx` from
registers, so the pointer moves one cycle later. Commits stay two cycles apart,
so the FIFO's registered `full` and `control_queued` still include the last commit at
the next check stage. A row written in the commit cycle goes to the slot after the
committed one. `last_good` now moves with the commit, so a clock that stops between the
two edges cannot leave a record reported good that the FIFO lacks. The map is read in
two steps (a 32-to-1 selection of 16 groups from word 0, then 16-to-1 on the last
word) and written one cycle after the check stage. The cases where the lookup is stale
are never used, as argued in the link receiver design, and the testbench compares every
lookup that decides a commit with a map written at the check stage. Step 1 met 125 MHz
on all links, but link 3 reached only 135.26 and 129.37 MHz. Its worst path, and the
worst of most links, was now the CRC step: the word register through eight or nine
LUTs into `crc`.

Those trees are five LUTs deep when `link_rx` is synthesized alone and eight or nine
deep in the whole design, counted on the netlists. We read this as synthesis sharing
partial sums between the CRC bits wherever a cone stays within the depth of the
deepest logic in the design, ten LUTs in `clk_core`, since it does not know that the
link clock is faster. Step 2 computed the word's CRC terms from the `IDDRX2F` outputs
into registers beside the word, which made things worse (116.92 to 144.97 MHz). The
route from the I/O cells into the fabric took 2.4 to 3.4 ns, and the moved trees were
still eight LUTs deep. That step was dropped.

Step 3, the final version, builds every CRC bit as an explicit XOR of its terms, found
at elaboration, in kept groups of four, two levels deep (`rtl/link/crc16.sv`). The
CRC registers are now four LUTs deep in the whole design. The word register moves from
`link_io` into `link_rx`, and the sync byte is decoded from the `IDDRX2F` outputs into
two registers beside it, which takes the decode off the frame start. The new `crc16`
was proved equal to the old one for a 16-bit step with a SAT miter in yosys. For the
32-bit step the SAT proof did not finish in 40 minutes and was stopped. Instead, since
both are linear, all 48 unit vectors and zero were compared in Icarus, with 20,000
random vectors on top, with no mismatch. The final netlist is identical to that of the
step 3 runs below.

Worst link path of the final design, seed 1, link 0:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_link.rx.have_good_LUT4_A_Z_..._TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.44 Source g_port[0].u_link.rx.have_good_LUT4_A_Z_..._LUT4_Z_3.F
Info:      logic  0.18  2.13 Source g_port[0].u_link.rx.have_good_LUT4_A_Z_..._LUT4_Z.F
Info:      logic  0.18  2.95 Source g_port[0].u_link.rx.frame_good_LUT4_Z.F
Info:      logic  0.18  3.46 Source g_port[0].u_link.rx.hold_sync.stage_TRELLIS_FF_DI_Q_LUT4_Z.F
Info:      logic  0.18  4.83 Source g_port[0].u_link.rx.record_passed_LUT4_Z.F
Info:      setup  0.00  6.00 Source g_port[0].u_link.rx.last_word_..._TRELLIS_FF_Q_1.CE
Info: 1.29 ns logic, 4.70 ns routing
```

It runs from the syndrome through the zero test and `accept` to the enable of the
expected cycle register. The other worst link paths of seeds 1 to 3 are
the same check stage cone ending at the enable of `gap_pending` or of the cycle
registers, the search state through the frame start into the tracking enables (link 2,
seed 1), and the word through the cycle number compare into `check_rest_ok` (link 0,
seed 3), 4.75 to 6.24 ns and five or six LUTs. The worst `clk_core` path is in the
sequencer (`u_sequencer.first_ones` into `counted_first`, 10.44 ns, seed 1, and from
`g_port[0].u_collect` through a compare in `u_sequencer.u_trigger_queue`, 10.24 ns,
seed 2), outside the link receiver.

### Results

Full device, Fmax in MHz (125 for `sclk_N`, 75 for `clk_core`):

| Run | Seed | `sclk_0` | `sclk_1` | `sclk_2` | `sclk_3` | `clk_core` |
|---|---|---|---|---|---|---|
| `stub2` | 1 | 106.76 | 123.29 | 132.61 | 127.70 | 88.96 |
| `stub2` netlist | 2 | 126.45 | 134.59 | 137.14 | 136.71 | 98.87 |
| `full-before` | 1 | 116.40 | 139.43 | 124.94 | 129.77 | 99.29 |
| `full-before` | 2 | 119.60 | 119.90 | 136.80 | 125.68 | 101.19 |
| step 1, registered commit | 1 | 157.51 | 140.98 | 146.71 | 135.26 | 93.55 |
| step 1, registered commit | 2 | 140.11 | 150.01 | 159.82 | 129.37 | 97.54 |
| step 2, CRC terms from the I/O cells | 1 | 144.95 | 124.25 | 128.95 | 120.64 | 93.14 |
| step 2, CRC terms from the I/O cells | 2 | 144.97 | 116.92 | 121.64 | 122.91 | 100.67 |
| final | 1 | 166.69 | 175.65 | 210.70 | 181.98 | 95.80 |
| final | 2 | 160.26 | 187.83 | 207.30 | 168.92 | 97.64 |
| final | 3 | 177.62 | 185.15 | 188.93 | 183.39 | 98.13 |

| Whole design (yosys) | LUT4 | CCU2C | FF |
|---|---|---|---|
| `full-before` | 5,695 | 1,078 | 8,804 |
| final | 6,169 | 1,080 | 9,052 |

The final design costs about 119 LUT4 and 62 flip-flops more per link. The flip-flops
are the commit registers, the passed cycle, the map's group register and the sync
flags. The LUTs are the kept CRC trees, which share nothing between bits.

Out of context at 166 MHz (`tb/unit/link/ooc.sh`):

| Run | LUT sites | FF | `sclk` Fmax | `clk` Fmax |
|---|---|---|---|---|
| before this work, seed 1 | 1,566 | 1,611 | 150.26 MHz, fails 166 | 161.94 MHz |
| step 1, seed 1 | 1,593 | 1,698 | 203.58 MHz | 161.06 MHz |
| step 1, seed 2 | 1,593 | 1,698 | 196.35 MHz | 162.23 MHz |
| step 2, seeds 1 to 3 | 1,574 | 1,796 | 184.26, 192.23, 193.84 MHz | 166.56 to 171.64 MHz |
| final, seed 1 | 1,725 | 1,764 | 190.69 MHz | 173.64 MHz |
| final, seed 2 | 1,725 | 1,764 | 183.82 MHz | 171.88 MHz |
| final, seed 3 | 1,725 | 1,764 | 190.29 MHz | 173.28 MHz |

The step 1 runs were made before the fix for a take in the cycle of a resync rise
(see Testbench), which changes one term of `take_control`. The manager is unchanged
(259.54, 263.99 and 261.71 MHz). The final front end's worst
paths are the check stage cone into the balance flag's enable (seeds 1 and 2) and the
word into the map's group register (seed 3), five LUTs each.

`tb/unit/link/place.sh`, seed 1, final: `sclk_0` to `sclk_3` 164.45, 154.68, 165.70
and 162.79 MHz, `clk_ref` 152.81 MHz, and `flow/cdc_check.py` passed every crossing.
The longest routed path into a first synchronizer flop was 1.88 ns and the largest
Gray pointer skew 1.05 ns, against 8 ns.

### Testbench

The record FIFO's read pointer could step two Gray codes at once: when the port popped
the record ahead of a gap marker in the cycle the marker was dropped, `rd_bin` moved
by two. A new check of both Gray pointers and a port model that lets each head wait
until the next entry is staged found it (`read pointer Gray code 0001 after 1000`).
The marker now waits for an empty head. The new directed check of the forwarding order
also found that a count frame reaching the check stage in the cycle `rx_resync` rose
was taken with the old balance flag and map (`count frame forwarded before the balance
frame` in Verilator). No control entry is now taken in that cycle. Run against the
link RTL as it was before this work, the new testbench fails both checks in Verilator
and the Gray check in Icarus.

```
ok    models, icarus (pass as expected)
ok    models, verilator (pass as expected)
ok    link, icarus (pass as expected)
ok    link, verilator (pass as expected)
ok    link, wrong CRC, verilator (fail as expected)
ok    link, wrong forwarding order, verilator (fail as expected)
```

All 512 pairs were forwarded 117.6 µs (Icarus) and 121.5 µs (Verilator) after the
resync level rose. The link testbench also passed with Verilator seeds 1 to 8. Two
mutants were each caught: the group select taken from word bits 12 to 8 (`map lookup
for pair 314 differs`) and a take allowed in the cycle of the rise (`count frame
forwarded before the balance frame`, Icarus).

### Not checked

Hold time was not analysed. The place harness ran for seed 1 only. Step 1 was not run
out of context for seed 3, and `full-before` not for seed 3. The registered commit
adds 8 ns to the record latency, which the link receiver design counts against the
stop latency budget.

The 512-bit map of forwarded pairs, added before this work, raised the front end from
566 to 1,566 LUT sites and from 1,087 to 1,611 flip-flops (the seed 1 runs above).
With this work it is 1,725 and 1,764, so one link with its manager takes about 1,870
LUT sites against the plan's 900. This is not solved here.
