# Link loss tests on the release RTL and with the drain-first loss rule

The four top-level loss tests (`loss_budget`, `loss_two_ports`, `loss_twice`,
`loss_drained_end`), their eight twins and the trace unit case `losses` were run on
commit 90a2891 (release RTL, tests of this branch on top), and again on a scratch merge
of these tests with the RTL that keeps a lost port live until its drain is done
(`loss_drained`). Commands: `make -C tb/top full FULL="<the 12 runs>" JOBS=6`
(Verilator, seed 1) and `make -C tb/unit/trace losses losses-wrong`. The bounds are
those of Budgets, Link loss, in core cycles after `rx_lost`.

## Release RTL

Every test fails, as it should. The port leaves the live set in the cycle its loss is
seen, so the summaries it still drains reach the sequencer late.

| Test | How it fails |
|---|---|
| `loss_budget` | `LATE_COUNT` 0 to 1; loss record at port 1's FIFO head after 97 (bound 80) |
| `loss_two_ports` | `LATE_COUNT` 0 to 3 |
| `loss_twice` | `LATE_COUNT` 0 to 2; first loss record at its head after 97 |
| `loss_drained_end` | ports 0, 2 and 3 commit two history entries of 0x112d past the capture end 0x112c; `LATE_COUNT` 0 to 2 |
| trace unit `losses` | `TRACE_STORED` 1,019 against 1,021; both first loss records missing |

```
loss: port 1 loss 0, rx_lost at 272206.7 ns: port_live low after 0, loss record written after 24, at the FIFO head after 97 core cycles
FAIL: LATE_COUNT unchanged across the losses (0 at the first loss, 3 at the end)
  extra    port 0 history entry 1da: 0000000000137c5121ab42f68a008000000112d1
```

The three bound twins first passed their tests without failing: a plusarg is read from
its first occurrence, and the twins had put their bound after the test's own. With the
bound first, all eight twins fail on their lines on both RTLs.

## With the drain-first loss rule

| Test | Release RTL | Scratch merge |
|---|---|---|
| `loss_budget` | fail | fail: loss record at its FIFO head after 97 (bound 80) |
| `loss_two_ports` | fail | pass |
| `loss_twice` | fail | fail: first loss record at its FIFO head after 97 |
| `loss_drained_end` | fail | pass |
| trace unit `losses` | fail | pass (`losses-wrong` fails on its line) |

| Figure, merge | `loss_budget` | `loss_two_ports` | `loss_twice` | `loss_drained_end` |
|---|---|---|---|---|
| `port_live` low after `rx_lost` | 25 | 23, 35 | 25, 31 | 32 |
| loss record written | 23 | 21, 33 | 23, 29 | 30 |
| loss record at its FIFO head | 97 | 24, 36 | 97, 32 | 33 |
| other ports' cycles released after `rx_lost` | 23 | 26 | 24, 20 | 21 |
| port 0 trace FIFO peak (records) | 45 | 45 | 45 | 39 |
| `LATE_COUNT` across the losses | 0 | 0 | 0 | 0 |

In the two failing runs the loss record is written 23 core cycles after `rx_lost`, well
inside 74, and then waits 74 cycles in port 1's trace FIFO behind port 1's own earlier
records, which leave in cycle order (port 1's FIFO peaked at 53 records). The merge is
not held by port 1 meanwhile, because its head is not empty. The limit of 80 in the
table of Budgets, Link loss is written for "loss record at its FIFO head", which holds
only when the lost port's FIFO is empty at the loss. The tests check the figure as the
specification writes it, so they fail until the specification bounds the merge's wait
(lost port's loss open and head empty) instead, or the bound covers a backlog.

Not run: the rest of the top-level list, coverage and the netlist smoke test on the
merge; the scratch merge is not a branch of the project.
