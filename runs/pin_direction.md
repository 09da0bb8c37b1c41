# Flash and SDRAM data ball directions

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus 13, Python 3.11, pytest 8.3.4.

## The defect

`flash_spi` set `flash_io[1]` to `'z` and `pod_top` set `sdram_dq` to `'z`, with no
I/O buffer on either. yosys demotes an inout port that is only ever driven, so the
netlist of commit d7ab09d has both as plain outputs, and the flash master read x:

```
sdram_dq output ['x', 'x', 'x', 'x', 'x', 'x', ...]
flash_io output [63, 'x', '1', '1']
```

The new pin direction check fails on that netlist with 33 problems:

```
pindir: flash_io[1]: input ball is a plain output
pindir: sdram_dq[0]: bidirectional ball is a plain output
...
pindir: FAIL, 33 problem(s) in pod_top (45 input, 37 output, 40 bidirectional balls planned)
```

## Why a BB on MISO stopped abc9

A `BB` on `flash_io[1]` alone made synthesis stop in `write_xaiger` inside abc9 with
`Visited AIG node more than once; this could be a combinatorial loop that has not
been broken`. We cut it down to this module, which fails the same way under
`read_slang` and `synth_ecp5 -nowidelut`:

```
module inout_split (input logic clk, input logic rst_n, input logic d, inout wire [1:0] io);
  logic q;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= 1'b0; else q <= d;
  assign io[0] = q;
  BB pad (.I(1'b0), .T(1'b1), .O(), .B(io[1]));
endmodule
```

| Bit 0 of the inout port driven by | Bit 1 | Result |
|---|---|---|
| flip-flop with asynchronous reset | `BB`, `O` open | stops |
| flip-flop with asynchronous reset, `D` from the `BB`'s `O` | `BB` | stops |
| carry out of an 8-bit adder (`CCU2C`) | `BB`, `O` open | stops |
| flip-flop without reset | `BB` | passes |
| LUT (`x & y`) | `BB` | passes |
| flip-flop with asynchronous reset | `'z`, no buffer | passes, port becomes an output |
| flip-flop with asynchronous reset on a scalar inout port | `BB` on another port | passes, that port becomes an output |
| `BB` on both bits, flip-flops with asynchronous reset on `I` and `T` | | passes |

So the `BB`'s output path plays no part. What matters is an inout port bit driven
straight by the output of an abc9 box. yosys keeps one direction for all bits of a
port, and the `BB`'s inout `B` pin stops `deminout` from demoting the port (the `BB`
becomes a `TRELLIS_IO` later, in `techmap -D NO_LUT -map +/lattice/cells_map.v`,
before abc9). `flash_io[0]` is then an inout bit whose driver is `mosi_q`, a
`TRELLIS_FF` with an asynchronous reset. The ECP5 library gives that cell a
combinational `LSR => Q` specify arc, so `abc9_ops -prep_bypass` puts a bypass box
between the flop and its loads, and the box output is the port bit itself. The
netlist handed to `write_xaiger` shows it:

```
cell $paramod$...\TRELLIS_FF_$abc9_byp $techmap...prep_bypass$462
  connect \Q \io [0]
  connect $abc9byp$\Q ...
  connect \LSR $auto$rtlil.cc:3488:NotGate$440
```

The writer takes every bit of an inout port as a primary input, and as a port output
it also wants the bit's driver, here the same bit as a box output, so one bit enters
the AIG twice. Deleting the `TRELLIS_IO` right before `write_xaiger` still fails, so
the buffer matters only because it keeps the port inout. We did not read the 0.69
writer itself, since its source is not on the machine. The mechanism is what the
cases above and the netlist before `write_xaiger` show. The USB bus never hit this
because each of its bits has a `BB`, and its flip-flops drive only the buffers.

## Fix

Every bit of the flash bus now has its own `BB` in `flash_spi`: MOSI, `WP#` and
`HOLD#` with the output enabled, MISO with `T` tied high and read through `O`. No
fabric cell drives the port, so abc9 has no box output on it. `pod_top` gives each
`sdram_dq` bit a `BB` with `T` tied high until the SDRAM controller, which has its
own registered buffers, is wired in. No synthesis option changed.

| Figure | Before (d7ab09d) | After |
|---|---|---|
| LUT4 | 26,122 | 26,305 |
| TRELLIS_FF | 37,444 | 37,451 |
| CCU2C | 5,531 | 5,528 |
| DP16KD | 44 | 44 |
| TRELLIS_IO | 8 | 44 |
| `flash_io` in the netlist | output, bit 1 x | inout, four BIDIR buffers, MISO's `T` tied high |
| `sdram_dq` in the netlist | output, all x | inout, 32 BIDIR buffers, `T` tied high |
| `make pindir` | FAIL, 33 problems | PASS, 45 input, 37 output, 40 bidirectional |
| `make synth` wall time, loaded machine | 5 min 18 s | 4 min 54 s |

The flash master's receive shift register (`in_byte`), constant zero while MISO was
x, is now made of flip-flops. We did not attribute the rest of the difference, part of
which is abc9 mapping a changed netlist.

Also run on the fixed tree: `make lint` (no warnings), `tb/unit/host/run.sh` (all
eight lines ok, the JEDEC ID read through the `BB` model), `make -C tb/unit/trace`
(every case, the planted wrong expectation and the loss-order assertion as
expected), `tb/unit/trace/place.sh` on seed 1 (56 output, 32 tristate and 32 input
I/O cell registers, `clk_ref` 131.0 MHz against 125), `make sim` (4 of 4 pass),
`make sim4` (16 passed, 0 failed), `make pins` and the model and flow unit tests
(262 pass).

## Place and route

The fixed netlist was placed and routed with the committed flow (heap placer,
floorplan, router2, `--threads 4`) on seeds 1, 2 and 3, and the netlist of d7ab09d
on seed 2 again for comparison. Router2 did not converge on seeds 1 and 2 of the fixed
netlist: the overused wires fell to a minimum and then rose, and we stopped both.

| Netlist | Seed | `clk_core` placed estimate (MHz) | Router2 | `clk_core` routed (MHz) |
|---|---|---|---|---|
| d7ab09d | 2 | 82.04 | converged at iteration 77 | 76.41 |
| fixed | 1 | 75.48 | 80 overused at iteration 54, 1,056 at 126, stopped | none |
| fixed | 2 | 72.82 | 79 overused at iteration 71, 615 at 202, stopped | none |
| fixed | 3 | 78.45 | converged at iteration 80 | 77.09 |

Seed 3 of the fixed netlist meets every clock and packs:

```
| `$glbnet$clk_core` | 77.1 | 75.0 | met |
| `$glbnet$clk_usb` | 137.8 | 60.0 | met |
| `$glbnet$g_port[0].u_link.sclk` | 161.4 | 125.0 | met |
| `$glbnet$g_port[1].u_link.sclk` | 157.0 | 125.0 | met |
| `$glbnet$g_port[2].u_link.sclk` | 144.1 | 125.0 | met |
| `$glbnet$g_port[3].u_link.sclk` | 164.6 | 125.0 | met |
```

`make cdc SEED=3` passes, with MISO listed as a declared synchronous input of
`clk_core` (33 captures). Without its waiver line the crossing check, run on the
synthesized netlist alone, fails those 33 captures as unsynchronized. `make hold SEED=3` passes with a worst slack of 0.359 ns.
The d7ab09d netlist on seed 2 routes to the figures of full run 6 (76.41 MHz), so the
loss of seed 2 comes with the changed netlist and not with the tools or the machine.
The first attempts of seed 3 and of the d7ab09d comparison were ended from outside
the flow at the same moment as every other nextpnr process on the machine, and were
run again.

`check_pins.py --placed` cannot judge either routed netlist. It looks only for the
I/O cells that nextpnr inserts (`<bit>$tr_io`), so every ball with a `BB` from the RTL
is reported as having no I/O cell: `usb_d` on the d7ab09d netlist, and `usb_d`,
`sdram_dq` and `flash_io` on the fixed one. On the d7ab09d netlist it does report
`flash_io` and `sdram_dq` as placed `OUTPUT` on an inout port.

## Not checked

The SDRAM data buffers of `pod_top` are never enabled, so the check passes them as
bidirectional although the pod cannot drive the bus yet. The flash master's MISO
timing rests on assumed figures (host page, MISO timing), and no top-level test
drives a flash transfer. The smoke run on the synthesized netlist, the planted faults
and `make test` as a whole were not run on this change.
