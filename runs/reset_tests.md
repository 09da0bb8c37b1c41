# Resets of one clock domain alone

`make -C tb/top reset-tests` on commit 9875d06 (RTL as at f708985), Verilator 5.046,
seed 1, three runs at a time, and `make -C tb/unit/trace sdram-reset` on commit
07fd420. The tests reset the core domain (PLL0 unlock), the USB domain (PLL1 unlock),
each link domain (cable pull, and the manager's reset after a bit error) and, on
`trace_top` alone, the SDRAM domain, all in mid-traffic.

## First runs and the fixes that followed

The SDRAM case first held its reset for 1 µs. No record waited at the first live cycle
of the trace FIFO, because the port FIFOs happened to be empty then, so the
first-cycle access was never made and the check failed as it should. The reset now
lasts 10 µs, long enough for records to collect behind the merge.

The first top-level runs failed all three tests. Each counted a transfer in reset at
power-up (558 ns on the response FIFO, 41.1 µs on two record FIFOs), where reset
synchronizers that never saw an edge still held Verilator's random start values. The
crossing checks now start once power-up has passed. `link_reset_first` also failed a
bound of 16 `sclk` cycles from lock to the first commit; the receiver commits idle
frames only while the port resynchronizes, so the rule was replaced by the one the
link receiver design states: the first record frame that passes its checks after a
release is committed. Reading the code then showed that the first-command task lost
its opcode check when the data bytes arrived, which was fixed before the runs below.

| Run | First result | Final result |
|---|---|---|
| `core_reset_first` | fail, 24 passed, 1 failed | pass, 25 checks |
| `usb_reset_first` | fail, 75 passed, 1 failed | pass, 76 checks |
| `link_reset_first` | fail, 124 passed, 2 failed | pass, 125 checks |
| the three `_wrong` runs | fail on their lines | fail on their lines |
| `sdram-reset` | fail, no first-cycle access made | pass |
| `sdram-reset` with the wrong expectation | | fails on the first record after the reset |

## Figures

```
first command after the reset: released at 189956.9 ns, first byte taken in USB cycle 5
core reset at 173580.0 ns, bank ready 13636.5 ns after the port reset ended, read 53.3 ns after that
port 0: link reset released 3 times, first record frame taken (us after each release): 104.4 102.1 102.1
reset: first record after the reset taken at the first live cycle, 35.2 ns after the release
reset: port 3 560 records after the reset, 46 lost to a full FIFO in 1 gaps, counter 46
reset: SDRAM model reported 27916 errors between the reset and the end of initialization
```

The SDRAM model's errors in the reset window are tRAS max on the two banks the reset
left open (27,914) and one refresh gap of 211,760 ns; Known issues lists them. At the
top level no asynchronous FIFO was offered a transfer in its first live cycle, since
the logic feeding each one is reset with it, so that rule is shown on the trace unit
only. The existing `core_reset`, `usb_reset` and `core_reset_stopped` tests and the
smoke list still pass on this build.
