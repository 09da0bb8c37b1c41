# Host bridge out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Icarus 13, Verilator 5.046.

The unit is the host bridge (`host_bridge`: FT232H port, both byte FIFOs, parser,
register bank) together with `global_settings`, `flash_spi` and four
`port_settings`, under a wrapper that brings every port of these blocks out. The
wrapper and the scripts of these first runs stayed in the build folder and are lost;
the release 2.1 runs at the end use committed ones. `clk` is constrained to 100 MHz
and `usb_clk` to 80 MHz through a pre-pack script (`ctx.addClock`), because an LPF
in out-of-context mode asks for a location for every port.

```
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
read_slang rtl/pkg/pod_pkg.sv rtl/common/*.sv rtl/host/*.sv host_ooc.sv --top host_ooc
setattr -unset syn_useioff
synth_ecp5 -nowidelut -top host_ooc -json host_ooc.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json host_ooc.json --out-of-context \
  --router router2 --pre-pack clocks.py --seed N --report report_N.json
```

The `read_verilog -lib` line gives `read_slang` the `BB` and `USRMCLK` cells. The
`setattr` line is for this run only: out of context there are no pins, so the
I/O cell registers of the FT232H port stay in fabric here. Their packing is checked
by the pin-placed run below.

## Results

| Run | Router | LUT4 (logic, carry, RAM) | FF | DP16KD | `clk` Fmax | `usb_clk` Fmax |
|---|---|---|---|---|---|---|
| first netlist, seed 1 | router1 | 2,576 (2,374, 154, 48) | 12,555 | 2 | 133.2 MHz | 127.2 MHz |
| registered settings bus, seed 1 | router1 | 2,579 | 12,601 | 2 | not routed | not routed |
| final, seed 1 | router2 | 2,663 (2,459, 156, 48) | 12,721 | 2 | 107.9 MHz | 142.2 MHz |
| final, seed 2 | router2 | 2,663 (2,459, 156, 48) | 12,721 | 2 | 117.7 MHz | 134.1 MHz |

Both final seeds pass (100 and 80 MHz). The worst core path of seed 1 starts at the
parser's operand register, which holds the register address, and ends in the read
data register behind the mirror, with 7.8 ns of its 9.3 ns in routing:

```
Info: Max frequency for clock 'usb_clk': 142.17 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock     'clk': 107.94 MHz (PASS at 100.00 MHz)
Info: Max delay posedge clk     -> posedge usb_clk: 1.35 ns
Info: Max delay posedge usb_clk -> posedge clk    : 1.11 ns
```

The two cross-domain lines are the Gray pointer bits of the two FIFOs into their
first synchronizer flops. The longest over both seeds, 1.35 ns, is well inside one
period of the faster clock (12.5 ns at 80 MHz). The earlier router2 runs of the same
design before a lint clean-up of `regbank` and `flash_spi` gave 112.8 and 117.0 MHz
for `clk` and 2,653 LUT4.

The second run moved the settings bus through a register in each `port_settings`,
so that the bus can cross the die. router1 had not converged after 21 minutes (about
480 overused wires at iteration 64,000) and was stopped; we did not find the cause.
yosys had also merged the four ports' new registers into one set, which defeats
their purpose, so they now carry `keep`. With that netlist router2 routes each seed
in about 50 s.

## Where the LUTs go

Per-block synthesis of the same sources (yosys alone, no placement):

| Block | LUT4 | CCU2C | FF | DP16KD |
|---|---|---|---|---|
| `usb_fifo` | 57 | 0 | 59 | 0 |
| `host_proto` | 275 | 35 | 254 | 0 |
| `regbank` | 1,424 | 26 | 264 | 2 |
| `port_settings`, one port | 144 | 0 | 2,897 | 0 |
| `global_settings` | 52 | 0 | 381 | 0 |
| `flash_spi` | 70 | 3 | 77 | 0 |

The plan gives the host bridge and register bank 2,000 LUTs and 4 block RAMs. The
unit as run here takes 2,663 LUT4 and 2 block RAMs, so the LUT estimate is missed by
663. Most of the excess is the multiplexer of the 32 per-port status and counter
words. A trial synthesis of `regbank` with that multiplexer tied to zero (before the
lint clean-up) dropped it from 1,358 to 358 LUT4: without wide multiplexers every
2-to-1 step takes a LUT4, and in this run all 1,024 input bits are live. In the full image the unused bits of
`PORT_STATUS` and `OUTSTANDING` are constant and drop out. The design was not cut
to reach the estimate.

## I/O cell registers

A second, pin-placed run checks that the FT232H port's registers go into the I/O
cells. `usb_echo` wraps `usb_fifo` with its receive stream fed back to its transmit
stream, with the USB pins of `constraints/pod.lpf` and a reset input on ball D9:

```
Info: 	            SIOLOGIC:      13/    141     9%
Info: 	          TRELLIS_FF:      31/  83640     0%
Info: Max frequency for clock '$glbnet$usb_clk$TRELLIS_IO_IN': 160.93 MHz (PASS at 60.00 MHz)
```

All 13 pins (8 data, `RXF#`, `TXE#`, `RD#`, `WR#`, `OE#`) use their `IOLOGIC`. The
bitstream text shows 10 input registers, 11 output registers and 8 tristate
registers, with `REGSET SET` on the tristate registers and on `RD#`, `WR#`, `OE#`,
`RXF#` and `TXE#`. The first try failed to pack `WR#`, because the logic read the
pin register back:

```
ERROR: Failed to pack flipflop 'usb.wr_n_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.
```

The logic now keeps its own copies of `RD#` and `WR#`.

## Development testbench

`tb/unit/host/run.sh` builds `tb_async_fifo` and `tb_host` in Icarus and Verilator.
The four plain runs pass, and the two runs with `+plant_wrong` (an ID expectation of
`0x42504F45`) fail on that check as they must:

```
FAIL read 0000 gave 42504f44, expected 42504f45
FAIL tb_host: 1 errors
block read: 4095 bytes at 1.000 bytes per USB clock
write stream: 2100 bytes in, 300 out, 0.829 bus bytes per USB clock
```

With `+txe_pulse` the FT232H model may hold `TXE#` high for a single clock, which the
port does not handle. The run sets the out-of-order flag and loses bytes (4,094 of
4,097 in Icarus), as the design document says.

## Not checked

nextpnr reports no hold figures in these logs and does not time the FT232H pins, so
the pin budget in the host bridge document rests on data sheet and assumed figures.
The out-of-context runs do not include the routes from the far-side ports to the
settings registers or to the status multiplexer, which only the full image shows.
Seeds 3 and 4 were not run.

## Release 2.1: registered read decode and flash decode

Release 2.0's `clk_core` misses on seeds 1, 4 and 6 of the full run, and seed 4's
path is the host register path. We rebuilt the out-of-context run so that it can be
repeated from the checkout: `tb/unit/host/host_ooc.sv` (the same unit, every port
out), `tb/unit/host/clocks.py` (`clk` 100 MHz, `usb_clk` 80 MHz, before packing) and
`tb/unit/host/ooc.sh`, which synthesizes one commit's RTL and places and routes the
seeds side by side (`make host-ooc HOST_OOC_COMMIT=c HOST_OOC_SEEDS="1 2"`). A seed
passes only if nextpnr exits with 0 and both routed Fmax lines say PASS, since
nextpnr exits with 0 on a missed clock. The first try read the cell library with
`read_verilog -lib` as above and stopped on the user-table fill's block RAM
(`parameter 'DATA_WIDTH_A' does not exist in 'DP16KD'`), so the script reads the
primitives from `sim/ecp5` and keeps them as cells, as the whole-design synthesis
does. The netlist therefore differs from the one of the tables above, and the LUT
figures of the two are not compared.

| RTL | Seed | LUT4, CCU2C, FF | `clk` (MHz) | `usb_clk` (MHz) | Worst `clk` path |
|---|---|---|---:|---:|---|
| release 2.0 (e05e303) | 1 | 1,925, 106, 13,803 | 117.81 | 143.41 | request stage `reg_address` through the bank's read decode (7 LUTs and a carry chain) to the status register, 5.98 of 8.49 ns in routing |
| | 2 | | 109.13 | 133.69 | settings bus `set_address` through a decode shared by the global settings and the flash master (8 LUTs over four regions) to a flash register's enable, 7.33 of 9.16 ns in routing |
| read decode registered (71aa294) | 1 | 1,968, 110, 13,843 | 114.98 | 140.81 | settings bus to a flash enable, as seed 2 above |
| | 2 | | 123.27 | 130.70 | the same |
| | 3 | | **96.76 (missed)** | 150.35 | the same, 8.50 of 10.34 ns in routing |
| | 4 | | 116.67 | 125.53 | the same |
| flash decode registered too (3a151f7) | 1 | 1,946, 106, 13,878 | 122.90 | 143.84 | settings bus to a global step register's enable (7 LUTs) |
| | 2 | | 120.35 | 122.06 | response FIFO pointer to the parser's block word register |
| | 3 | | 116.54 | 116.28 | `set_write` to a global step register's enable |
| | 4 | | 126.39 | 106.83 | request stage `reg_address` to the mirror's write data |

Registering the read decode takes the read path out of every seed, but the worst
path of all four seeds is then the write path of release 2.0's seed 2, and seed 3
misses 100 MHz on it:

```
Info:   clk-to-q  0.40  0.40 Source set_address_TRELLIS_FF_Q_3.Q
Info:    routing  2.34  5.11 Net set_write_LUT4_A_Z_LUT4_D_Z_LUT4_D_Z[2] (63,8) -> (35,8)
Info:    routing  2.90  9.58 Net armed_LUT4_B_D_LUT4_Z_C_LUT4_B_Z_LUT4_D_Z_LUT4_B_Z_TRELLIS_FF_CE_DI[3] (35,14) -> (76,14)
Info:      setup  0.00  10.34 Source port_locked_LUT4_D_2_A_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 8.50 ns routing
ERROR: Max frequency for clock     'clk': 96.76 MHz (FAIL at 100.00 MHz)
```

The sink is a flash master register (`flash_spi.sv`, the SPI process). It is placed
beside the bank's read multiplexer, which it feeds through `FLASH_CONTROL` and
`FLASH_DATA`, while synthesis builds its enable partly from the global settings'
decode of the same bus, so the path crosses the die twice. The release record's
description of seed 4 in the full image (eight LUTs over four regions through the
global settings and the flash port's decode to a clock enable) fits this path, which
starts at the settings bus rather than at the parser; the full image was not rerun
to confirm it. The flash master now registers its two
write strobes and the data, and the bank waits one more clock before it reads
`flash_busy`. With that, all four seeds pass at 116.54 MHz or more. The worst path
of seeds 1 and 3 is now the global settings' own enable, 7 LUTs from the settings
bus, which passes with 16 % to spare here and was left as it is.

The two Gray pointer crossings stay short: at most 1.30 ns over the ten runs, against
12.5 ns. In the hierarchical synthesis of the whole image (`flow/unit_sites.sh`),
`regbank` goes from 779 LUT sites (671 LUT4, 54 CCU2C, 357 flip-flops) on e05e303 to
765 with the read decode and 762 with both changes (658, 52, 398), and `flash_spi`
from 99 to 97 sites (84 to 118 flip-flops). The image's total goes from 62,100 to
62,081 sites.

A register read is now answered five core clocks after the parser's request instead
of four, and `tb_host` times every answer against the parser's request: 352 reads in
5 clocks and 624 writes in 4, with 89 port words and flash transfers checked for one
answer each. Run with release 2.0's `regbank.sv`, it fails on all 352 reads
(`FAIL read 0355 answered 4 clocks after the request, expected 5`), and `run.sh` keeps
a twin with `+read_answer=4` that must fail on read timing alone. Leaving out the
bank's extra wait before `flash_busy` makes the JEDEC ID read fail (`FAIL read 0021
gave 00000000, expected 1640efff`).

The top-level testbench ran on 3a151f7's RTL (Verilator seed 1, `JOBS=3`): the
flash group (`flash_program` 30 passed, both twins fail on their lines), the reset
group (`core_reset_first`, `usb_reset_first`, `link_reset_first` pass, their three
twins fail on their lines), `make -C tb/top smoke` (4 of 4), and `core_reset`,
`usb_reset` and `core_reset_stopped` pass. `user_w_replay_write` fails (119 passed, 3
failed): its `COND_USER` write now reaches port 0 one core cycle later, behind reads
that each answer a cycle later, and the measured hold-off line is
`holdoff 0 0000001048 4 d` against the scenario's `5 c`. The test places its write by
the bridge's fixed latencies and is listed with the failing tests. `make sim4` gives
19 passed, 0 failed.

Not run: the full image with these changes, so the release run's `clk_core` seeds
are not yet known to pass; the pin-placed `usb_echo` run; hold, which these logs do
not report.

