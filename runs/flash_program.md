# Configuration flash at the pins through the host protocol

Tools: Verilator 5.046, Icarus Verilog 13. RTL as at commit 7695e38, testbench of
commit ae573f6 (`flash_program`, its two twins, and the flash model in `tb_pod`).

Until now no top-level test sent a SPI transfer to a flash, so nothing showed that
the pod reads MISO through its own pins, and `tb_pod` pulled `flash_io` up with a
`pullup`, which Verilator drops on a net that the RTL drives with `'z`. The new test
reads the JEDEC ID, reads the old image, erases a 4 KB sector, programs a page and
reads both back, all through `FLASH_CONTROL` and `FLASH_DATA` (Verification,
Configuration flash).

## MISO pull-up

A small testbench (a module that assigns `'z` to one bit of an inout bus two levels
down, and a model that drives the bit or floats it) gave these values on the bit
while the model floats. It drives 0 and 1 correctly in every case that builds.

| Construction | Verilator | Icarus |
|---|---|---|
| `pullup` on each bit of the bus | 0 | 1 |
| `assign (pull0, pull1)` on the bus | 0 | 1 |
| `assign (weak0, weak1)` on the bus | 0 | 1 |
| `assign (weak0, weak1)` on the bit | not supported (strength on a bit select) | 1 |
| `assign (highz0, weak1)` on the bit | not supported (highz strength) | 1 |
| model on its own net, bit driven with the model's output or 1 while it floats | 1 | 1 |

`tb_pod` now uses the last. To see the top-level check catch the trap, a copy of the
testbench with the old `pullup` and the model on `flash_io[1]` was built once outside
the repository:

| Build | JEDEC ID check | Result |
|---|---|---|
| `pullup` (old) | `FAIL: JEDEC ID, FLASH_DATA reads 1640ef00, expected 1640efff` | 28 passed, 1 failed |
| assignment (committed) | `1640efff` | 29 passed, 0 failed |

Only the JEDEC ID check can see it, because every other byte is read while the flash
drives MISO.

## Runs

`make -C tb/top` with the three result targets, two runs at a time on a loaded machine,
seed 1. The Icarus run used the four-state build (`make -C tb/top four-state`, which
passes with 18 checks) with `+scenario=.../reorder +flash_program`.

| Run | Result | Wall time |
|---|---|---|
| `flash_program`, Verilator | pass (29 passed, 0 failed) | 158 s |
| `flash_program_wrong` (`+flash_wrong_byte=100`) | fails as it should: `page 023a00 read back: 1 of 264 bytes differ, first at 023a64 (read 7f, expected 7e)` | not printed |
| `flash_program_no_enable` | fails as it should: `flash model rules (1 violations)`, after `FLASH violation ... write enable: PAGE PROGRAM with the write enable latch clear` | not printed |
| `flash_program`, Icarus | pass (29 passed, 0 failed), exit 0 | 49 min 36 s |
| `flash_program` on the stand-in pod | fails: `flash clock reachable in this build (FLASH_SCK not defined)` | under 1 s |

A run that ends in `$fatal` prints no wall time. The three Verilator runs took 5 min
25 s together, two at a time. The pod build took 11 to 14 minutes with two or three
compile jobs.

```
flash: erase of sector 023000 ready after 453.2 us, 333 polls, busy on 332
flash: program of page 023a00 ready after 7.3 us, 4 polls, busy on 3
flash: 2974 host commands, ended at 3567.5 us
FLASH: 1 programs, 1 erases, 0 violations
```

Icarus gave 330 polls and 2,968 commands, ending at 3,604.8 µs, because its FT232H
stalls fall differently.

A line-coverage build (`COVERAGE_FLAGS=--coverage-line`) ran `flash_program` alone:
`rtl/host/flash_spi.sv` has 44 of 44 line points hit, against 21 of 44 over the full
list before. The full coverage run was not repeated.

## On the netlist

The netlist build of `make -C tb/top netlist-smoke` (yosys, the design at commit
7695e38) was verilated again with the flash clock taken from the `USRMCLK` model's
pin net (`dut.\u_flash.cclk .cclk`, the build command of commit ba7f00e), 22 min
51 s with two jobs. The smoke list passed
4 of 4 on it, as it did without the flash clock. `make -C tb/top netlist-flash` then
failed in 11 min:

```
FAIL: JEDEC ID, FLASH_DATA reads 00000000, expected 1640efff
FAIL: old image at 022ffc: 8 of 8 bytes differ, first at 022ffc (read 00, expected 36)
FAIL: status 00 after WRITE ENABLE, expected 02
FAIL: erase of sector 023000 seen busy in the status register
FLASH violation at 83073.333 ns: busy: opcode 03 while a program or erase runs
FAIL: page 023a00 read back: 263 of 264 bytes differ, first at 0239fc (read 00, expected ff)
21 passed, 8 failed
```

The flash is clocked and takes the commands, but nothing comes back. The netlist has
`assign flash_io[1] = 1'hx` and `assign \u_flash.miso = 1'hx`, because the RTL drives
`'z` onto `flash_io[1]` without an I/O buffer and yosys demotes the pin to an output.
Verilator also reports the pod and the testbench both driving `flash_io[1]`
(`MULTIDRIVEN`). This is the netlist MISO finding of the known issues, now with a
failing case. The test stays listed as failing until the pin has its buffer.

## Not run

- The real busy times. The model runs at a `TIME_SCALE` of 0.01, so the erase lasts
  450 µs instead of 45 ms.
- A flash access with traffic on the links.
