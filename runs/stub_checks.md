# Crossing and hold checks on the stub design

Tools: yosys 0.69 (`read_slang`, `synth_ecp5`), nextpnr-ecp5 0.11.1, Python 3.11,
pytest 8.3.4.

The design is the whole top level with a stand-in port core. `port_core` is a few
registers in place of the context pipeline, matchers and counters, so the core clock
holds far less logic than it will, and the SDRAM controller is not built yet. The USB
FIFO interface is an earlier copy of `rtl/host/usb_fifo.sv` without its I/O register
attributes. The links, the rest of the host bridge, the resets and the pin
synchronizers are the RTL of the time.

The synthesized netlist `build/stub/pod_top.json` was placed and routed again with
the command of `flow/pnr.sh` plus `--sdf` (seed 1, static placer, about 4 minutes on
one core). The result has the same maximum frequencies as the earlier stub run, so
setup still fails on `clk_core` and all four `sclk` and nextpnr exits with an error,
but it writes the routed netlist, the report and the SDF:

```
ERROR: Max frequency for clock '$glbnet$g_port[3].u_link.sclk': 87.00 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_core': 67.42 MHz (FAIL at 75.00 MHz)
```

Both checks then ran on that result, as `make cdc` and `make hold` would on a
stage folder:

```
python3 flow/cdc_check.py --netlist build/stub/pod_top.json --waivers flow/cdc_waivers.txt \
  --routed routed.json --sdf routed.sdf --report report.json --markdown cdc.md
python3 flow/hold_check.py --sdf routed.sdf --netlist routed.json --markdown hold.md
```

## Clock crossings

The check finds 12 clocks (four `sclk`, four link balls for the edge clocks,
`clk_core`, `clk_usb`, `clk_ref` and `clk_sdram_pin`) and 443 capturing register
groups that see another clock. It fails with 172 unsynchronized crossings, 43 per
port:

```
| `g_port[0].u_link.sclk` | `clk_core` | unsynchronized | 43 | FAIL |
| `g_port[1].u_link.last_good[38]`, `g_port[1].u_link.rx.last_word_LUT4_Z_D_..._LUT4_D_Z[0]` | `u_log.write_data_LUT4_Z_48_D_TRELLIS_FF_Q` | unsynchronized |
cdc: FAIL, 172 fault(s)
```

These are the link manager's loss record: 40 bits of `rx_last_good` loaded from the
receiver's `last_good` under its `have_good`, and 3 bits of `reason` loaded from
`loss_reason`. The manager samples them only after the receiver has frozen them, so
they are the static controls that `flow/cdc_waivers.txt` lists by the manager's input
ports (`rx_good_cycle`, `rx_have_good`, `rx_reason`). yosys kept the name of
`last_good` but dropped `have_good`, `loss_reason` and the manager's ports, and named
the flops after neighbouring LUTs. The two waiver lines for them matched nothing,
which the report lists.

To confirm the cause, the RTL of the time was copied into the build folder and
synthesized twice, as it is and with `(* keep *)` on the `loss_reason` and
`have_good` outputs of `link_rx`. The attribute is not in the committed RTL.

| Netlist | Unsynchronized | Static (waived) | Other accepted | Result |
|---|---|---|---|---|
| `build/stub/pod_top.json` | 172 | 40 | 231 | FAIL |
| RTL snapshot, as it is | 172 | 40 | 231 | FAIL |
| RTL snapshot, `keep` on the two `link_rx` outputs | 0 | 212 | 231 | pass |

The fix belongs in the link RTL: keep the names of the ports that carry a static
crossing, so that the waivers can see them.

Everything else is accepted. The 231 other groups are 112 dual-clock RAM reads (the
record FIFO rows and side words, the host FIFOs), 52 Gray pointer bits in 12 buses,
31 two-flop synchronizers (link status and slip handshake, PLL locks, trigger inputs,
stop acknowledge, the USB order fault), 26 reset synchronizer flops and the 10 USB
balls declared against `clk_usb`. The 40 waived groups are the `ECLKSYNCB` stop and
the `CLKDIVF` and `IDDRX2F` resets of each link.

All 103 routed first stages and all 12 Gray buses are within their bounds. The worst
of each kind:

| Crossing | Delay (ns) | Limit (ns) |
|---|---|---|
| core reset into link 1 `sclk` (reset synchronizer) | 3.016 | 8.000 |
| port 3 write pointer bit 2 into `clk_core` (Gray bit) | 1.386 | 13.333 |
| port 2 lock into `clk_core` (two-flop synchronizer) | 1.197 | 13.333 |
| port 3 write pointer skew (4 bits) | 0.746 | 8.000 |
| host command FIFO write pointer skew (5 bits) | 0.461 | 13.333 |

## Hold

No violations. The worst slack per clock:

| Clock | Endpoints | Worst slack (ns) |
|---|---|---|
| `clk_core` | 16,957 | 0.359 |
| `sclk`, each port | 917 | 0.359 to 0.361 |
| `clk_usb` | 328 | 0.361 |
| `clk_ref` | 21 | 0.469 |

The worst paths are flop-to-flop shifts with no logic: 0.329 ns clock-to-out and
0.261 ns of routing against a 0.231 ns hold. Because nextpnr writes zero delay on the
global clock wires, these slacks carry no clock skew.

## Not checked

- The 33 `IOLOGIC` cells (195 checks) and the 128 fabric endpoints that the
  `IDDRX2F` outputs feed, since nextpnr gives them placeholder figures, and the edge
  clock paths into `IDDRX2F`, which are not in the SDF.
- Skew of the global clock network, which is not in the SDF.
- 675 endpoints fed only from other clocks, pins or constants, which belong to the
  crossing check.
- The Gray property of the 12 buses, taken from the `gray` line of the waiver file.
- Crossings into and out of `clk_sdram`, which has no logic in the stub, and the
  `rx_resync` synchronizer of each link, which synthesis removed because the
  stand-in core ties `rx_resync` low.
- Setup, which nextpnr reports and which fails on this stub.

## Tests

`tests/model/test_cdc.py` and `tests/model/test_hold.py` pass (25 tests, about 17 s).
Among them the check fails as it should on a bad input: the test design with one
unsynchronized bit, with a binary pointer through synchronizers, without its static
waiver, with a capture clock too fast for its first stages (0.333 ns) or a launch
clock too fast for its Gray skew (0.05 ns), and a hand-written SDF with a 482 ps hold
violation. Incomplete SDF files and bad waiver lines stop both checks with exit
code 2.
