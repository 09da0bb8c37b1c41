# Pin plan check runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5`), nextpnr-ecp5 0.11.1, ecppack from
Project Trellis 1.4-12-ge821bcb, Python 3.11, pytest 8.3.4.

## Edge clocks and the bank of each link

The first plan put each link in its own bank with its clock on a PCLKT ball of that
bank: link 0 in bank 7, link 1 in bank 6, link 2 in bank 2, link 3 in bank 3, with
the SDRAM on the free balls of banks 8, 6 and 3 and the rest in banks 7 and 2. To
see how nextpnr places the edge clocks we placed a test top with the ports of
`pod_top`, one `ECLKSYNCB`, one `CLKDIVF` and eight `DELAYG` plus `IDDRX2F` per link,
both PLLs on their clock balls, an `ODDRX1F` on `sdram_clk`, `USRMCLK` and
tristate buses. The top stays in the build folder and is not part of the design.

nextpnr numbers the edge clocks itself, taking the lowest free number in each bank,
so every link got ECLK0 and the second divider of a side had no input:

```
Info: Promoted 'eclk[0]' to bank 7 ECLK0.
Info: Promoted 'eclk[1]' to bank 6 ECLK0.
Info: Promoted 'eclk[2]' to bank 2 ECLK0.
Info: Promoted 'eclk[3]' to bank 3 ECLK0.
ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI
ERROR: Packing design failed.
```

An `ECLKBRIDGECS` in front of link 1 made nextpnr use ECLK1 in bank 6 (`Promoted
'eclk[1]' to bank 6 ECLK1`), but the bridge of the right side drives ECLK0, so the
right side failed the same way with the bridge on link 2 or on link 3. The packer
takes the lowest free number unless a bridge sets it, and we found no other way to
ask it for ECLK1.

The fix keeps two links per side and puts both into one bank: the 16 data pairs of
a side in its upper bank (7, 2) and the two forwarded clocks on the PCLKT pairs of
the lower bank (6, 3). The Trellis tile data of `ECLK_L` and `ECLK_R` shows that
every PCLKT ball of a side reaches both `ECLKSYNCB` inputs of both banks. nextpnr
then gave each data bank ECLK0 and ECLK1 and placed all four dividers:

```
Info: Promoted 'eclk[0]' to bank 7 ECLK0.
Info: Promoted 'eclk[1]' to bank 7 ECLK1.
Info: Promoted 'eclk[2]' to bank 2 ECLK0.
Info: Promoted 'eclk[3]' to bank 2 ECLK1.
Info:              CLKDIVF:       4/      4   100%
Info:              IOLOGIC:      33/    224    14%
Info:           TRELLIS_IO:     122/    365    33%
Info: Program finished normally.
```

The configuration shows `W2_ECLKI0 G_JPCLKT60` and `W2_JECLKI1 G_JPCLKT61` on the
left (`CLKDIV_L0` and `CLKDIV_L1` fed from bank 7 ECLK0 and ECLK1), and the same
from PCLKT3_0 and PCLKT3_1 into bank 2 on the right. The SDRAM moved off banks 7
and 2 entirely, onto banks 8, 6 and 3.

| Layout | nextpnr result |
|---|---|
| one link per bank, clock in its own bank | packing fails, both links of each side on ECLK0 |
| same, `ECLKBRIDGECS` on link 1 | left side packs, right side fails |
| data of a side in one bank, clocks in the other bank of the side (committed) | packs, places and routes with 4 `CLKDIVF` |

The committed run took 15 s and 344 MB. Every port bit was placed on its ball with
its `IO_TYPE`, `DRIVE`, `SLEWRATE`, `PULLMODE` and `DIFFRESISTOR`, as checked by
`check_pins.py --placed` on the routed netlist:

```
check_pins: 122 port bits on 158 balls in banks 0 1 2 3 6 7 8, 4 links, pinout.rst agrees, routed netlist matches, no problems
```

`clk_ref` and `usb_clk` reach their PLLs through the dedicated pad path
(`E1_REFCLK0 E1_JREFCLK0_4` and `W1_REFCLK0 W1_JREFCLK0_4`). The test top met its
clocks after routing (`sclk` 335 to 347 MHz against 125, `clk_sdram` 179 against
125), which says nothing about the real design. `ecppack` packed the configuration.

## Pin check and its tests

`python3 scripts/check_pins.py` on the committed files:

```
check_pins: 122 port bits on 158 balls in banks 0 1 2 3 6 7 8, 4 links, pinout.rst agrees, no problems
```

`python3 -m pytest -q tests/model/test_pins.py`: 23 passed. The tests cover the
committed constraints, twelve bad constraint files in `tests/cases/pins/`, a top
level with an extra port, an unparsable port list, a missing constraint file, a
missing device database, an incomplete bank plan, a mismatch in the pin plan
tables, a missing document, and a routed netlist that matches or does not. Each
bad input fails with its expected line. Output on `link_wrong_bank.lpf`, exit code 1:

```
link_wrong_bank.lpf:61: link2_data[4] on ball L16 is in bank 3, planned bank 2
link link2 spreads its data over banks 2, 3, one edge clock serves one bank
pinout.rst:429: ball E20 is listed as used, the constraints disagree
pinout.rst:433: ball F19 is listed as used, the constraints disagree
pinout.rst:600: ball L16 is listed as free, the constraints disagree
pinout.rst:601: ball L17 is listed as free, the constraints disagree
pinout.rst: used ball L16 is missing from the ball table
pinout.rst: used ball L17 is missing from the ball table
pinout.rst: free ball E20 is missing from the free ball table
pinout.rst: free ball F19 is missing from the free ball table
check_pins: 10 problems
```

## Not checked

- The test top used one seed and is not the real receiver. Which link of a side
  gets ECLK0 follows nextpnr's cell order and is seen only in each run's log.
- nextpnr reports no timing for the 250 MHz edge clock into the `IDDRX2F`, so the
  capture window and the lane skew along a bank are unchecked.
- The SDRAM drive rests on assumed figures (driver resistance bound, 50 Ω traces,
  LVTTL thresholds). No signal integrity simulation was run.
- Whether the bitstream leaves T2, U2, R3 and T3 as user I/O after configuration
  was not checked in the bitstream.

## Pin check on the routed image

`check_pins.py --placed` looked up each port bit's I/O cell as `<bit>$tr_io`, the
name nextpnr gives the cells it inserts. The 44 bidirectional balls (`usb_d`,
`sdram_dq`, `flash_io`) have a `BB` in the RTL, whose cell keeps its RTL name
(`u_trace.controller.data_pin[7].pad`), so the check reported 44 balls with no I/O
cell on every real image and could not pass.

The check now takes every `TRELLIS_IO` cell of the routed netlist and finds its
port through the net on its `B` pin, which nextpnr names after the port bit in both
cases. Each cell's site (`NEXTPNR_BEL`) is turned into a ball through the package
table of `iodb.json` and compared with the `LOCATE`, and `IO_TYPE`, `DRIVE`,
`SLEWRATE`, `PULLMODE`, `DIFFRESISTOR`, `HYSTERESIS` and `OPENDRAIN` with the `IOBUF`
line (an attribute on one side only is a mismatch). The direction must match the
port. A cell whose pad net names no port, a port with no cell or two, and two cells
on one ball are faults.

| Routed image | Before | After |
|---|---|---|
| run 21, seed 1 (`pnr-heap-fp-seed1/8d150af21786c4f4`) | 44 problems, starting `routed: no I/O cell for sdram_dq[0]` | passes |
| CI pack of commit 1bc8caf, seed 2 (DQ7 in fabric flops) | 44 problems | passes |

```
$ make pins-routed TIMING=listed
check_pins: 122 port bits on 158 balls in banks 0 1 2 3 6 7 8, 4 links, pinout.rst agrees, routed netlist matches (122 I/O cells, 44 of them instantiated in the RTL), no problems
$ make pins-routed SEED=3      # no routed image in that stage folder
pins-routed: FAIL, no routed image build/pnr-heap-fp-seed3/latest/routed.json
```

`tests/cases/pins/routed_io.json` holds the 122 I/O cells and their pad nets of the
CI image, written by `tests/cases/pins/trim_routed.py`, which also writes
`routed_io_wrong_ball.json` with the cell of `sdram_dq[7]` moved to the free ball K3.
The first passes and the second fails with exactly one line:

```
routed: sdram_dq[7] is on ball K3 (bank 6), constrained to T3
check_pins: 1 problem
```

`build/venv/bin/python -m pytest -q tests/model/test_pins.py`: 28 passed. Besides
those two files the tests build a netlist from the constraints with both kinds of
cell name and change a ball, a drive, a standard, a direction and a pull, drop a
cell, add a cell on no port, give one port two cells, put two ports on one ball,
leave out the net names and the file itself.

The routed check reads the netlist that nextpnr writes, not the bitstream. Whether
ecppack sets each pad as the netlist says was not checked.
