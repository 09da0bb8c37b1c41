# Stated rates in full-length Verilator runs

`make -C tb/top rates` on commit 9875d06 (RTL as at f708985), Verilator 5.046, seed 1,
both runs side by side. The scenario (`model/gen_traffic.py rates`, seed 29) keeps
every channel of all four ports busy for 10,400 cycles at 10 MHz with every trace
filter open. `rates` keeps each budget at 8 sixteenths, the specification's sum of 2
records a cycle; `rates_capacity` opens every budget to 32 so that the SDRAM is the
limit.

## First run and the fix that followed

The first run passed every check, but its wall-clock SDRAM figure was 22.05 million
records a second with budgets that allow 20.0. The prototype had started before the
SDRAM finished its 200 µs initialization, so records waited in the port FIFOs and
drained inside the measurement window. The rate runs now wait for `TRACE_STATUS` bit 0
before the traffic starts.

| Figure | First run | After the fix |
|---|---|---|
| `rates`, SDRAM writes from cycle 1,000 to 9,000 | 17,642 (22.052 M/s) | 16,020 (20.025 M/s) |
| `rates`, stored rate between gap records | 20.000 M/s | 20.000 M/s |
| `rates_capacity`, SDRAM writes in the same window | 24,609 (30.761 M/s, 98.4 %) | 24,609 (30.761 M/s, 98.4 %) |

## Results

```
port 0 stores 0.5000 records a cycle over 10010 cycles between its gap records
stored rate 20.000 million records a second (2.0000 records a cycle at 10.00 MHz), 64.0 % of 31.25 million
with record 9945 of port 0 removed: 19.999 million records a second
SDRAM writes from cycle 13e8 to 3328: 24609 in 800.0 us, 30.761 million records a second, 98.4 % of 31.25 million
SDRAM cycles in the window with no record waiting: 0
with every third write left out: 20.507 million records a second, 65.6 %
```

| Check | `rates` | `rates_capacity` |
|---|---|---|
| result | pass, 86 checks | pass, 82 checks |
| tracking overflows | 0 on every port | 0 on every port |
| breakpoints against the model | 2 of 2, worst stop 623.2 ns | 2 of 2, worst stop 615.5 ns |
| trace records at the SDRAM pins against the model | 20,304 of 20,304 | not compared |
| port trace FIFO overflows | 0 | not checked |
| stored rate (target 20 M/s) | 20.000 M/s | |
| SDRAM efficiency (target 70 %) | 64.1 % of raw, set by the budgets | 98.4 % |
| wall time | 56.3 s | 56.6 s |

The stored rate with the specification's budgets cannot exceed 2 records a cycle, so
20.000 is the most the run can show; it shows that no record the budgets passed was
lost. The SDRAM's own rate needs budgets beyond the specification's sum, and there the
port FIFOs overflow, so that run compares only the breakpoints with the model. Only
seed 1 was run, and the trace was taken at the SDRAM pins, not read back over USB.

## Rerun on commit fdd1144

`make -C tb/top rates` (JOBS 2) on commit 9ab1c29, whose RTL is that of fdd1144 (trace
filters beside their ports, the SDRAM controller's head register, read path, reset
copies and readout register slice). The rates scenario had not generated since commit
e19158d (its scenario function returned no check, fixed in 178e013), and
`rates_capacity` then failed 10 checks because the readout tests added in e19158d
compared its trace ring and trace counters, which its raised budgets change, with the
model's expected results; it now prints that it does not compare them (9ab1c29).

| Check | `rates` | `rates_capacity` |
|---|---|---|
| result | pass, 136 checks | pass, 122 checks |
| stored rate (target 20 M/s) | 20.000 M/s, 0.5000 records a cycle on every port | |
| SDRAM writes in the window | 16,020 (20.025 M/s, 64.1 %) | 24,609 (30.761 M/s, 98.4 %), no cycle without a record waiting |
| wall time | 307 s | 162 s |

## Rerun on commit c42442f

`make -C tb/top rates` on the RTL of commit c42442f (the trace FIFO popped two cycles
after the take, a record taken at most every fourth cycle), 6 min 18 s: `rates` 136
passed, 0 failed, and `rates_capacity` 122 passed, 0 failed. Stored rate 20.000 million
records a second with the specification's budgets (0.5000 records a cycle on each
port); with every budget raised, the SDRAM wrote 24,609 records in 800 µs, 30.761
million a second, 98.4 % of the bus, as before.

## Release RTL

`make -C tb/top rates` on the release RTL (commit 996b613, testbench of commit
308f1e5), with the release runs sharing the machine: `rates` 137 passed, 0 failed
(372 s), `rates_capacity` 123 passed, 0 failed (198 s).

```
port 0 stores 0.5000 records a cycle over 10010 cycles between its gap records
stored rate 20.000 million records a second (2.0000 records a cycle at 10.00 MHz), 64.0 % of 31.25 million
with record 9945 of port 0 removed: 19.999 million records a second
SDRAM writes from cycle 13e8 to 3328: 24532 in 800.0 us, 30.665 million records a second, 98.1 % of 31.25 million
```

The SDRAM efficiency is 98.1 % against 98.4 % before the rebuild, because the engine
decides on every other cycle, which rounds tRP and tRFC up to whole decision steps.
