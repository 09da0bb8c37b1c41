# Top-level testbench at the pins, first runs of the pod

The whole top level (four links with the primitive models, four port cores, the
sequencer, the host bridge) ran under the top-level testbench in Verilator for the first
time, driven by the committed scenarios through the link transmitter, FT232H and
prototype models. RTL as at commit 4e20e85 (`make -C tb/top full`, JOBS 2).

## First run and the fixes that followed

The first short run (`make sim`) failed three of its four tests. Every breakpoint
matched the model already; the failures were at the edges of the pod:

| Failure | Cause | Fix |
|---|---|---|
| extra trigger pulse of 1,340 ns before any breakpoint | trigger and stop registers started at a random value until the core clock ran | power-up values on the pin registers |
| link loss entries all logged as port 0 | the receiver does not know its port number | the top level sets the port field |
| admitted entries at cycles 1001 and 1002 instead of 1000 | the sequencer checks one port a cycle and logged the checked record | the entry names the port's first record after it went live |

## Results

| Test | Result | Worst stop time at the pin (ns) |
|---|---|---|
| `anomalies` | pass (79 passed, 0 failed) | 570.0 |
| `bursts` | pass (63 passed, 0 failed) | 556.4 |
| `cable_pull` | pass (78 passed, 0 failed) | 563.1 |
| `core_reset` | pass (19 passed, 0 failed) | none |
| `core_reset_stopped` | pass (21 passed, 0 failed) | none |
| `dead_lanes` | pass (21 passed, 0 failed) | none |
| `full_256` | pass (71 passed, 0 failed) | 583.1 |
| `link_events` | pass (77 passed, 0 failed) | 602.9 |
| `negative` | pass (failed on the moved breakpoint; 69 passed, 2 failed) | 568.2 |
| `ooo_reads` | pass (71 passed, 0 failed) | 567.7 |
| `relock_slow` | pass (20 passed, 0 failed) | none |
| `relock_stopped` | pass (23 passed, 0 failed) | none |
| `reorder` | pass (71 passed, 0 failed) | 568.2 |
| `restart_count` | fail (exit 1; 19 passed, 2 failed) | none |
| `saturate` | pass (71 passed, 0 failed) | 630.0 |
| `saturate_stalls` | pass (71 passed, 0 failed) | 617.2 |
| `silent` | pass (20 passed, 0 failed) | none |
| `trace_budget` | pass (63 passed, 0 failed) | 621.0 |
| `trigger_hit` | pass (79 passed, 0 failed) | 577.9 |
| `trigger_live` | fail (exit 1; 77 passed, 2 failed) | 567.0 |
| `two_port_hits` | pass (71 passed, 0 failed) | 583.1 |
| `usb_reset` | pass (75 passed, 0 failed) | 568.2 |
| `windows` | pass (87 passed, 0 failed) | 573.4 |
| `write_lead` | pass (71 passed, 0 failed) | 576.4 |

22 of 24 pass; `negative` passes by failing on its edited expectation. The stop time
is measured from the end of the matching completion's cycle at the transmitter to
`clk_stop` at the pin; the worst is 630 ns against 1.5 µs, in `saturate`, where every
channel of every port handshakes every cycle. No run holds every queue at its cap yet,
so the 1.5 µs bound is not shown at its worst case.

## Misses

- `trigger_live`: a breakpoint on a trigger input raised while traffic flows is logged
  3 cycles before the model's cycle. The specification gives the stamp as 2 to 5 cycles
  early at 10 MHz, while the test expects the exact cycle. The test or the model must
  take the stated uncertainty into account.
- `restart_count`: the port whose transmitter restarts its count is not seen as held
  out. The reset comes 60 cycles before the first breakpoint and the link is down for
  50 of them, so the port relocks only after the breakpoint has stopped the prototype
  and no record reaches the sequencer to be checked. The test needs a longer run before
  its breakpoint.
