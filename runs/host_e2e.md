# Host end-to-end tests

Tools: Verilator 5.046, Python 3.11. RTL of release 2.0 as on the main line at d9a0901;
bridge, package and tests of this branch (`make host-e2e`, `tests/host_e2e`). Every
test starts its own `make -C tb/top host-sim` simulation with `+pod_reconnect` and
runs the real `pod` command line as a subprocess with `--sim`. The five simulations
ran side by side on a machine shared with place-and-route runs (load average 5 to 10
on 15 cores), at 13 to 17 µs of pod time a wall second.

## Bridge and package changes

The first `pod` command ended the simulation, because the bridge closed the run when
its data connection closed and every `pod` command opens and closes its own. The bridge
now takes `+pod_reconnect`, which keeps the run and takes the next client, dropping
what the pod writes while nobody is connected. It also writes a byte log of both
directions (`+pod_byte_log`), which the write order, rate and held-open tests read, and
answers a control command `flash F N` that dumps the flash model's array.

The simulation transport's time-outs were wall-clock figures picked without a
measurement. The history reads did not reach the response time-out: that time-out
bounds the silence inside an answer, and a history block streams a word every 120 ns
of pod time, so its 80 s of wall time never sat silent. The flash erase did come close.
The flash model's 450 µs erase took about 30 s of wall time, half of the 60 s
`flash_erase`. Each simulation time-out is now the pod time its wait can take over a
floor of 2 µs a wall second (`flash_erase` 600 s, `settle` 3,600 s), and the reference
says so. `make host-tests` passes 180 of 180 with the new figures.

## Fixes to the tests from their first runs

| Run | Before | After |
|---|---|---|
| acceptance | 2 of 39 checks failed: the log at the first capture and at the end differed in the order of the `resume` and `admitted` entries of cycle `1000` | the log is compared as a set and then in order per writer (breakpoints, each port's flush entries), as `tb_pod` does; 47 of 47 on the kept outputs |
| held-open load, no flush | expected 2 hits on p2 and saw 1 | the ID 2 write was requested at `101c`, before hits were enabled at `1020`, so it never raises a hit; 1 expected |
| held-open load, flush | `pod load` waited in its settle loop with `PORT_STATUS` `0x31` until killed (242 s) | hits come back at the first record after every ID is synchronized, so the prototype now runs in steps of 8 cycles with 50 µs held between them; settled with the prototype at `1118` |

The held-open run also showed a weakness of the loader, listed in the known issues:
a prototype that pauses without the stop latch keeps `pod load` in its settle wait
until the time-out.

## Results of `make host-e2e`

`make host-e2e` ran twice in full, with the binary already built, in 714 s and 735 s
of wall time (about 12 minutes), so the target belongs to the release run and stays
out of CI. The five simulations run side by side, and the acceptance test sets the
time. Both runs failed on one check, the trace stop below, and gave the same results
otherwise. The wall times in the table are those of the second run, since the first
run's summary waited for the tests in turn and gave each the acceptance test's time.

| Test | Checks | Result | Wall |
|---|---|---|---|
| acceptance | `pod load --no-flush`, `arm`, the traffic held at `15a6`, `pod wait`, `read log`, `history`, `trace`, then `release` and the loads and arms of `15b5` and `166b` through to the end, `read log`, `read latency`, `status` | 51 of 51: capture record `15a1`, end `15a5`, `post_count`; the log of 17 entries at the capture and 19 at the end, as a set and in order per writer; histories of 1,406, 1,381, 1,459 and 1,402 entries; 1,220 trace records with the start and stop records; 238 latency and bin records; `LOG_COUNT` 19, `BREAK_COUNT` 3; 3 stops (`15a6` held, `165d`, `1736`); every port counter the model marks exact | 722 s |
| slow stop | `start 100`, then `period 1000`, `POST_COUNT` 100 | 6 of 7: stopped with `15a2` in progress, capture end `15a1`, `prototype_stop`; `pod wait` exits 9 with nothing armed and 6 after 20 s on a held prototype, with no record; `pod read trace --stop` exits 6 (fails, below) | 296 s |
| held-open load, flush | write of ID 8 on p2 held after its first beat at `103b`, range 17 moved by a load in the background, the traffic resumed once the flush was written | 6 of 6: one `host_flush` of p2, settled with the prototype at `1118`, no hit and no breakpoint on p2 up to `1200`, 38 and 29 completions untracked in the two runs | 142 s |
| held-open load, no flush | the same with `--no-flush`, armed before the traffic resumes | 6 of 6: the warning names p2, breakpoint at `1045` on p2 condition 0, write, ID 8, `0x82000a3530`, latency 11, one hit | 153 s |
| flash | `pod flash` of 5,000 made-up bytes (page 5 all `0xFF`), then the model's array | 2 of 2: 2 sectors erased, 19 pages programmed, 5,000 bytes compared by `pod`; bytes 0 to `0x1fff` of the model equal the image and then `0xFF`; `pod flash` took 506 and 499 s of wall time for 6.2 ms of pod time | 524 s |
| write order | the bytes of the first load in the byte log | pass: 32 `COND_USER` writes, port by port with no command between them and no settings write after them; only `PORT_STATUS` reads until a pass read the hold-off clear on all four ports; one read showed it set, and the wait ended 7.8 and 6.4 µs after the last write's answer | 1 s |

Each twin failed as it must: the acceptance comparisons with the first breakpoint one
cycle later (`log at the end: entries as a set, 19 read, 19 expected, 1 missing, 1
extra`), the slow-stop capture expected at `c + P`, the flash array against an image
with byte 100 changed, the run without the flush against the flushed run's
expectations, and the write order with ports 0 and 1 swapped and a settings write put
into the hold-off wait.

A `pod` command that only reads a few registers takes 4.4 to 6 s of wall time (about
70 µs of pod time), most of it the 2 s quiet time of its first drain and Python's
start. `pod load` takes 27 to 35 s (about 420 µs of pod time for 1,848 register
commands), `pod read history` of four ports 381 s, `pod read trace` 59 s and `pod read
latency` 46 s.

## Readout rate at the pins

Each block read is timed from the command's last byte handed to the FT232H model to
the answer's last byte taken from it, in the bridge's byte log of the acceptance run.

| Block | Words | This run | Run record Simulation transport |
|---|---|---|---|
| history, each of ports 0 to 3 | 10,240 | 1,229.3 µs, 8.330 M words/s | 1,229.1 µs, 8.331 M words/s (port 0) |
| trace ring, 1,220 records | 4,880 | 391.2 µs, 12.475 M words/s | 391.0 µs, 12.482 M words/s |
| breakpoint log | 1,024 | 68.8 µs, 14.89 M words/s | not measured |

A full ring of 4,194,304 records is 16,777,216 words, which at 12.475 M words/s takes
1.345 s at the pins in 256 reads of 65,536 words, as the transport record found. That
is 49.9 MB/s at the pins. The plan takes the FT232H at about 40 MB/s in synchronous
FIFO mode, an assumed figure, so on a board the USB side would set the time, about
1.7 s for 64 MB. The latency a real host adds between blocks is left out, and a full
ring was not read.

## Runs on the release commits

After the merge held the host's trace stop (5891fa5), `make host-e2e` ran on a clean
clone of 6c4b791 and passed 11 of 11 in 827 s of wall time, `pod read trace --stop`
included. `pod flash` then began to refuse files that are not an LFE5U-85F bitstream,
so the flash test now writes a 5,000-byte image with a bitstream header from
`tests/host/bitstream_image.py`. On f77532d, with the package's image check, the same
clone passed 11 of 11 again in 811 s:

```
  pass  hold_open_flush            167 s  exit 0
  pass  hold_open_no_flush         171 s  exit 0
  pass  slow_stop                  293 s  exit 0
  pass  flash                      648 s  exit 0
  pass  acceptance                 808 s  exit 0
  pass  pins                         1 s  exit 0
  pass  acceptance twin              0 s  failed as it must
  pass  slow_stop twin               0 s  failed as it must
  pass  flash twin                   0 s  failed as it must
  pass  hold_open twin               0 s  failed as it must
  pass  pins twin                    1 s  failed as it must
host-e2e: 11 of 11 pass, 811 s wall
```

On da00504, where the top-level testbench builds in about a minute (run record CI
time), a clean clone with an empty `HOME` passed 11 of 11 again: 537 s for the tests
and 9 min 58 s with the `host-sim` build, beside the top-level list.

## Not run or not met

In the first two runs above (before 5891fa5) `pod read trace --stop` failed: the
trace stop written by the host was lost in the merge, `TRACE_STATUS` read `0x3` for
the whole 60 s `freeze` time-out, and the command exited with 6. The acceptance test
reads the trace after the capture has ended, where the ring stops by itself.

The twins rerun the comparisons on the outputs kept by their runs, not a second
simulation. The acceptance test's first load and its loads at `15b5` and `166b` use
`--no-flush`, as the model and the scripted run have no flush. The 544-cycle hold-off
bound is not measured (the loader polls every 0.2 s of wall time). A full trace ring
was not read; its time is worked out from the rate. The hardware transport was not
run.
