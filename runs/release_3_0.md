# Release 3.0: host software

Release 3.0 is the host package `reunion_pod` (folder `host/`, command `pod`), its
tests and its user guide. It runs against image release 2.1, whose figures come from
full run 29 on commit bb5a050 (release 2.1 record). The image, pins and clocks are
release 2.1's; the host needed no new register. Tools: Python 3.11.7, Verilator 5.046,
Icarus 13. The hardware transport cannot be run on these machines, which have no
FT232H.

## What was built

| Part | Where | Specified in |
|---|---|---|
| package: transports (pyftdi FT232H in synchronous FIFO mode, TCP simulation), protocol, register map, settings loader, readout and decoders, flash update, command line | `host/reunion_pod` | Host software reference |
| tests against a byte-level fake pod, written from the reference apart from the package | `tests/host`, `make host-tests` | Host software reference |
| simulation transport: DPI socket bridge into the top-level testbench's FT232H model, control connection | `tb/top/host_socket.cpp`, `host_bridge.svh`, `make -C tb/top host-sim` | Host simulation transport |
| end-to-end tests of the `pod` command line on the real top level | `tests/host_e2e`, `make host-e2e` | Host software reference, plan of the release |
| user guide | `doc/host_guide.rst` | |

## Results

| Test | Result | Run |
|---|---|---|
| `make host-tests`: protocol against the fake pod (corrupted opcode, short block, time-out, time-out in the middle of a 65,536-word block followed by resynchronization), settings limits (60 files, each rejected with the field named before any write), a file that sets every field loaded and read back, the loader's write order (H4) and flush of changed ports (H5), register map against the RTL constants, decoders for every record kind, `pod flash` with the image check, exit codes; each check with a twin that must fail | 196 of 196 pass, 414 s | f77532d, working checkout |
| `make host-e2e`, acceptance: `pod load`, `arm`, the acceptance traffic, `wait`, `read log`, `history`, `latency`, `trace`; every decoded record equal to the reference model's files | 51 of 51 checks; twin with the first breakpoint one cycle late fails | f77532d, clean clone, 808 s |
| `make host-e2e`, slow stop (H2): 1 MHz prototype, `POST_COUNT` 100 | capture frozen at `15a1`, the last cycle the prototype ran; `pod wait` exits 6 after its time-out on a held prototype and 9 with nothing armed; `pod read trace --stop` passes; twin expecting `c + P` fails | f77532d, 293 s |
| `make host-e2e`, held-open load (H5) | with the loader's flush no hit after it; with `--no-flush` the old result fires a breakpoint at `1045` on p2; twin fails | f77532d, 167 s and 171 s |
| `make host-e2e`, write order at the bridge (H4) | 32 `COND_USER` writes last and port by port, only `PORT_STATUS` reads until the hold-off clears; twin with two ports swapped and a write in the wait fails | f77532d |
| `make host-e2e`, `pod flash` | 5,000-byte image with an LFE5U-85F bitstream header written, compared by `pod` and equal to the flash model's array; twin fails | f77532d, 648 s |
| `make -C tb/top host-sim-smoke`, `host-sim-acceptance`, `host-sim-slow-stop` | pass, twins fail | run record Simulation transport for host software |
| `make host-e2e` as a whole | 11 of 11, 811 s of wall time | f77532d, clean clone |

`make host-tests` is part of `make test`. `make host-e2e` takes about 14 minutes with
its build and stays out of CI.

## Readout rate

From the bridge's byte log of the acceptance run (run record Host end-to-end tests):

| Block | Words | Time at the pins | Rate |
|---|---:|---:|---:|
| history, one port | 10,240 | 1,229.3 µs | 8.330 M words/s |
| trace ring, 1,220 records | 4,880 | 391.2 µs | 12.475 M words/s |
| breakpoint log | 1,024 | 68.8 µs | 14.89 M words/s |

A full ring of 4,194,304 records is 16,777,216 words. At 12.475 M words/s the pod side
delivers it in 1.345 s (49.9 MB/s), so on a board the FT232H, at the plan's assumed
40 MB/s or so, would set the time at about 1.7 s. That figure is worked out, not run.
Decoding is slower than either: the package takes 11.6 to 13.6 µs a record to JSON
lines on this machine (run record Host trace decode rate), about a minute for a full
ring.

## Not run, and open

The hardware transport on `pyftdi` was not run; no claim is made for it beyond an
install without pyftdi and its error exit when pyftdi or the device is missing. A full
trace ring was not read in simulation (more than a day at 11 to 15 µs of pod time a
wall second). The twins of the end-to-end tests rerun the comparisons on kept outputs,
not a second simulation. The other open items are in the known issues under Design
weaknesses, Missing tests and Simulation transport.
