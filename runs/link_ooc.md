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
