# Host bridge out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Icarus 13, Verilator 5.046.

The unit is the host bridge (`host_bridge`: FT232H port, both byte FIFOs, parser,
register bank) together with `global_settings`, `flash_spi` and four
`port_settings`, under a wrapper that brings every port of these blocks out. The
wrapper and the scripts stay in the build folder. `clk` is constrained to 100 MHz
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
