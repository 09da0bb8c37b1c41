# External interface paths

Tools: nextpnr-ecp5 0.11.1 (routed netlists and SDF), Python 3.11, pytest 8.3.4.

The interface budgets took every delay between a ball and its registers as an
assumed figure, although the routed image holds the fabric part of many of them.
`flow/io_paths.py` now lists, for each port bit, whether its registers are in the
I/O cell (placeholder timing only) or in fabric, and for fabric registers the routed
delay from the launching flop's clock to the pad, or from the pad to the capturing
flops with their setup and hold. It finds each I/O cell by its pad net and walks
through LUTs and carry cells, skipping LUT inputs that the truth table ignores.
`make io-paths` runs it on the last routed image (14 s, 0.75 GB).

Two images were read, both read-only: CI's place and route of commit 1bc8caf on seed
2 (DQ7 in fabric flops) and full run 21 on seed 1 (`pnr-heap-fp-seed1/8d150af21786c4f4`,
DQ7 still in its I/O cell). On both, 101 and 102 port bits have I/O cell registers,
the four link clocks go to their `ECLKSYNCB`, `clk_ref` to its `DCCA` and `usb_clk`
to PLL1. The fabric paths, in ns:

| Ball | Path | CI, 1bc8caf, seed 2 | Run 21, seed 1 |
|---|---|---|---|
| `clk_stop` (B9) | flop clock to pad | 3.895 to 4.556 | 4.201 to 4.853 |
| `stop_ack` (C10) | pad to first flop | 0.910 to 1.069 | 1.080 to 1.239 |
| `trig_in[2:0]` | pad to first flop | 0.717 to 0.977 | 0.780 to 0.972 |
| `trig_out[2:0]` | flop clock to pad | 0.972 to 1.317 | 0.924 to 1.300 |
| `flash_cs_n` (R2) | flop clock to pad, one inverter | 4.505 to 5.197 | 4.450 to 5.191 |
| `flash_io[0]` MOSI (W2) | flop clock to pad | 4.003 to 4.584 | 3.742 to 4.241 |
| `flash_io[1]` MISO (V2) | pad to 33 flops | 4.023 to 6.397 | 3.798 to 5.509 |
| SCK, `sck_q` to `USRMCLK` | flop clock to cell | 4.567 to 5.250 | 4.063 to 4.631 |
| `sdram_dq[7]` (T3) | data, enable, input | 2.352 to 2.801, 0.937 to 1.155, 0.590 to 0.659 | I/O cell registers |

The SCK line was read from the SDF by hand (clock-to-Q 0.329 to 0.395 ns plus the
wire to `u_flash.cclk/PADDO`), because CCLK is not a port. On run 21 every one of the
33 flops behind MISO carries the source line of the flash master's register block.
Synthesis shares the byte-lane logic of `received` with the MISO bit, so the walk
reaches more flops than the five that take MISO itself (`in_byte[0]` and the low bit
of each received byte). They take MISO only at the sampling point, so the longest
path counts for the MISO budget.

What changed in the budgets (External interface timing, Host bridge):

| Budget | Before | After |
|---|---|---|
| MISO setup | 28.33 ns (MISO ball to flop 6.0 ns, assumed) | 26.93 ns (input buffer 1.0 assumed, routed 6.397) |
| MISO hold | 0.77 ns (every on-chip delay 0) | 4.99 ns (input buffer 0.2, routed 4.023) |
| `clk_stop` pad step | not bounded | at most 10.6 ns (routed 4.556, slow buffer 6.0 assumed) |
| MOSI at the flash | none | 16.59 ns setup, 19.17 ns hold |

The routed MISO path (6.397 ns) is longer than the 6.0 ns the host page had assumed
for ball to flop, buffer included, so the assumption would not have held on the CI
image. Output and input buffers, I/O cell registers and the clock tree are still
assumed everywhere, and the link and FT232H budgets contain no routed figure at all.

`build/venv/bin/python -m pytest -q tests/model/test_io_paths.py`: 3 passed, on the
trimmed DQ7 image of `tests/cases/dq7`, including a missing wire into the pad that
stops the script with exit code 2.
