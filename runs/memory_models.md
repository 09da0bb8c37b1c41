# SDRAM and flash models

Tools: Icarus Verilog 13 (`iverilog -g2012`), Verilator 5.046.

The SDRAM model used by the trace unit testbench checked command spacing, refresh gaps
and setup and hold. It took CAS latency 3 and bursts of 4 as fixed values, registered a
command on the edge where CKE was high, counted the power-up wait from time zero, and had
no refresh window, no DQM masking of read words and no end of a burst by PRECHARGE (a
write burst went on writing into the closed bank). Its flag for a refresh overdue while
idle was never cleared, so after one late refresh a controller that stopped refreshing
for good went unreported (a late refresh that did come was still caught). Violations
reached the testbench only through a count that it had to read. The flash model of the host testbench
answered the JEDEC ID and nothing else. Both models were rewritten (commits 9ffc166 and
02e9589) and each got a unit testbench with one passing sequence and one failing
sequence per rule (commit 1bfe97d).

## Model testbenches

`make -C tb/unit/models clean test` on commit 1bfe97d, 17.7 s of wall time with three
runs at a time. The same cases took 25.9 s in an earlier run and 31.9 s in a fresh clone
of commit b83ba71, both on a busier machine:

```
ok   trc                expected tRC            exit 1   rules tRC
ok   tref               expected tREF           exit 1   rules tREF
ok   cas_sampling       expected read data      exit 1   rules read data
PASS sdram: every case ended as its table says
ok   cs_mid_erase       expected chip select    exit 1   rules chip select
PASS flash: every case ended as its table says
```

| Model | Cases | Passing as listed | Failing on their own rule |
|---|---|---|---|
| SDRAM | 32 | 3 | 29 |
| flash | 8 | 1 | 7 |

The check of the checks was run as well. With the table line for `trc` changed to
expect `tRP`, `run_cases.sh` printed `FAIL trc expected tRP exit 1 rules tRC` and
exited 1. With `vvp` off the path it printed `FAIL vvp not found` and exited 1. The first
version of the flash case `busy_write_enable` sent WRITE ENABLE during a page program,
which the scaled busy time (0.4 µs) had already ended, and the runner failed it on the
testbench's status check; the case now uses a sector erase.

## Faults planted in copies

Each copy was built and run once by hand; none of them is committed.

| Copy | Run | Result |
|---|---|---|
| model with sequential order for interleaved bursts | SDRAM case `good` | 4 `read data` mismatches, FAIL |
| model without DQM masking of read words | SDRAM case `good` | `DQ contention` and a `read data` mismatch, FAIL |
| `sdram_ctrl.sv` with tRCD of 2 cycles | trace `filters` case, Icarus | `tRCD: ACTIVE to READ on bank 2 16.00 ns, needs 18.00 ns`, FAIL |
| `sdram_ctrl.sv` with 7 initialization refreshes | trace `filters` case, Icarus | `init order: LOAD MODE REGISTER after 7 refreshes, needs 8`, FAIL |
| `sdram_ctrl.sv` sampling read data one cycle early | trace `filters` case, Icarus | `RESULT: FAIL (2048 errors)`, every record read with high-impedance words |

## Users of the models

`make -C tb/unit/trace all icarus` on commit 1bfe97d (1 min 44 s) passes, and
`tb/unit/host/run.sh` passes in Icarus and Verilator with the flash model's 32-Mbit
ID and no flash violation. The trace figures are those of the old model:

| Trace run | Old model: writes, reads, refreshes, activates | New model |
|---|---|---|
| `oversubscribed` | 2940, 2940, 89, 146 | 2940, 2940, 89, 146, no violation |
| `skewed` | 2148, 2148, 80, 134 | 2148, 2148, 80, 134, no violation |
| `filters` | 2075, 2075, 67, 110 | 2075, 2075, 67, 110, no violation |
| `oversubscribed`, ring of 2,048 | 2940, 2048, 70, 122 | 2940, 2048, 70, 122, no violation |
| `rate` | not compared | 30.75 million records a second, 98.4 % of the bus |

## Not run

The Icarus trace run was not repeated with the old model. The model testbenches run in
Icarus only. No run reaches the 64 ms refresh window or the 100 µs tRAS maximum at
full size, and the flash master still sends only the JEDEC ID to the flash model.
