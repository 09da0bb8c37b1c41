# DQ7 margins from the routed delays

Tools: nextpnr-ecp5 0.11.1 (routed netlist and SDF of CI's place and route), Python
3.11, pytest 8.3.4.

DQ7's output, enable and input registers became fabric flops beside ball T3 in
commit 1bc8caf, because the Trellis database has no I/O logic settings for that
tile. Nothing bounded the wires between those flops and the pad, so the margins of
DQ7 were unknown. `flow/dq7_margin.py` now finds the pad through its net
(`sdram_dq[7]`), walks the routed netlist to the flops on the pad's I, T and O pins,
checks that they are rising-edge `clk_sdram` flops wired straight to the pad, reads
their clock-to-Q, wires and setup and hold from the SDF, and works the four margins
with the figures of the trace design notes (SDRAM interface timing).

The only routed image with fabric flops on DQ7 is CI's place and route of commit
1bc8caf on seed 2 (stage folder `pnr-heap-fp-seed2-listed/3abb87ad0a7aa712` of that clone). Full
run 21 predates them. `make dq7-margin` with `build/pnr-heap-fp-seed2-listed/latest`
pointing at the CI image, 8 s:

```
Routed delays (ns, min to max)
  data flop clock to Q        0.329 to  0.395  u_trace.controller.data_pin[7].fabric.out_f_TRELLIS_FF_Q
  data flop Q to pad I        2.023 to  2.406
  enable flop clock to Q      0.329 to  0.395  u_trace.controller.data_pin[7].fabric.hiz_f_TRELLIS_FF_Q
  enable flop Q to pad T      0.608 to  0.760
  pad O to capture flop       0.590 to  0.659  u_trace.controller.data_pin[7].fabric.in_f_TRELLIS_FF_Q
  capture flop setup          0.000 to  0.000
  capture flop hold           0.196 to  0.231
Margins (ns)
  write setup at the SDRAM        4 + 0 - 2.801 - 0.5 - 0.3 - 1.5 = -1.101  NEGATIVE
  write hold at the SDRAM         8 - 4 + 0.937 - 0.5 - 0.5 - 0.3 - 0.8 = 2.837
  read setup at the capture flop  32 - (4 + 4.1 + 16 + 5.4 + 0.6 + 1 + 0.659) - 0.3 - 0.000 = -0.059  NEGATIVE
  read hold at the capture flop   (4 + 2.4 + 24 + 2.5 + 0.4 + 0.2 + 0.590) - 32 - 0.3 - 0.231 = 1.559
dq7_margin: FAIL, 2 margins of sdram_dq[7] negative
```

| Margin | Routed image of 1bc8caf, seed 2 | Data flop beside the ball (0.760 ns wire) | Capture 0.83 ns later |
|---|---|---|---|
| write setup | -1.101 | 0.545 | |
| write hold | 2.837 | 2.837 | |
| read setup | -0.059 | | 0.774 |
| read hold | 1.559 | | 0.726 |

The two right columns are arithmetic on the same figures, not runs. The data flop
sits at X24/Y68, inside port 0's region, 27 rows from the pad at X18/Y95, while the
enable and input flops are at Y93 and Y92. The write setup therefore fails on
placement, and the read setup by 0.06 ns on the assumed input buffer (0.2 to 1.0 ns)
and clock tree skew (0.3 ns). Neither fix is made here: the RTL and the floorplan
belong to the controller's pipeline work, and no place and route was run.

On the routed image of full run 21, seed 1, the check stops with exit code 2, as it
should, because DQ7 still had I/O registers there:

```
dq7_margin: cannot run: sdram_dq[7]: pad u_trace.controller.data_pin[7].pad has no I, T pin (it uses I/O cell register pins IOLDO, IOLTO)
```

`tests/cases/dq7/routed.json` and `routed.sdf` hold the pad, its three flops and
their SDF entries from the CI image, written by `tests/cases/dq7/trim_routed.py`.
`build/venv/bin/python -m pytest -q tests/model/test_dq7_margin.py`: 10 passed. The
trimmed image fails with both setups negative, and with the two wires shortened it
passes (0.545 and 0.050 ns). With every flop renamed it finds the same flops through
the pad. A missing wire, a missing setup figure, a pad in I/O register mode, a LUT
between flop and pad, a flop on `clk_sdram_pin`, a missing row of the figure table
and a missing SDF each stop it with exit code 2.

Not checked: the output and input buffer delays, the I/O register's own
clock-to-out and the clock tree skew are assumed, since nextpnr writes no delay for
a `TRELLIS_IO` and zero for global clock wires. Bus turnaround between a write and a
read on DQ7 was not worked.
