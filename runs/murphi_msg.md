# Murphi message model runs

Tools: rumur v2025.02.02-1, gcc 12.4 (`-O2 -mcx16`), two verifier threads for the model
runs and one for the counterexample runs.

The model is `formal/murphi/msg.m`, described in the specification under Transaction
tracking model. Every run below comes from `make model` on this tree, which calls
`make -C formal/murphi`. For each run the Makefile does the same three steps:

```
rumur --threads 2 build/murphi/msg_write.m -o build/murphi/msg_write.c
cc -O2 -mcx16 -o build/murphi/msg_write build/murphi/msg_write.c -lpthread
timeout 300 build/murphi/msg_write > build/murphi/msg_write.log
```

The counterexample runs add `--threads 1 --max-errors 200 --counterexample-trace full`
and then turn the trace into a test case with `formal/murphi/trace_to_case.py`.

## Results

| Run | Rules | States | Rules fired | Time (s) | Verdict |
|---|---|---|---|---|---|
| `msg_write` | all on, writes only | 129,618 | 1,119,727 | 19 | No error found |
| `msg_read` | all on, reads only | 5,100 | 49,428 | under 1 | No error found |
| `msg.m` as written, both directions | all on | over 3.6 million, 1.1 million queued | | 300 | stopped by the limit |
| `msg_no_count` | `RULE_COUNT` off, reads | 529 | 2,812 | under 1 | counterexample, R beat matched to its own read |
| `msg_no_count_anomaly` | `RULE_COUNT` off, reads | 529 | 2,812 | under 1 | counterexample, R beat with no outstanding read on a synchronized ID |
| `msg_no_carry` | `RULE_CARRY` off, writes | 26,717 | 109,365 | 2 | counterexample, W beat given to its own write |
| `msg_replay_first` | `RULE_DEFICIT_FIRST` off, writes | 25,091 | 102,765 | 3 | counterexample, W beat given to its own write |
| `msg_no_placeholder` | `RULE_PLACEHOLDER` off, writes | 5,118 | 18,882 | 1 | counterexample, W beat given to its own write |
| `msg_queue_first` | `RULE_OWED_FIRST` off, writes | 4,783 | 17,552 | 1 | counterexample, W beat given to its own write |
| `msg_skip_beats` | `RULE_SKIP_AT_RLAST` off, reads | 3,442 | 22,021 | 1 | counterexample, R beat matched to its own read |

The counterexample runs stop at 200 errors, so their state counts are partial. In
`msg_write` and `msg_read` every one of the ten cover points is reached (the cover
points of the other direction are true by construction in each run), and the
liveness property "port returns to synchronized tracking" is proved.

```
msg_write: exit 0, 19 s, 129618 states, 1119727 rules fired, No error found.
msg_read: exit 0, 0 s, 5100 states, 49428 rules fired, No error found.
	cover "deficit carried past a tracked write" hit 1248 times
	cover "old R pending while a new read of its ID is tracked" hit 1536 times
	cover "old read half returned when its ID synchronizes" hit 1300 times
```

## Both directions in one run

The first version of the model checked both directions together. It stopped at the
five-minute limit with about 4.8 million states explored and the queue still
growing. The rerun of the final `msg.m` as written, with both directions, gave the
third row above. The verifier fires about 60,000 rules a second on two threads, and
`perf` puts most of the time in reading packed state fields. Symmetry reduction over
the transaction identities is already on. In an earlier version of the write run,
turning it off raised the count from 129,618 to 3,035,218 states (148 s).

The fix is to check each direction alone. Read events touch only read state and
write events only write state, and the two share only the link, the flush and the
balance frame, so a product run would add interleavings and no new behaviour of
either direction. `WRITE_TRAFFIC` and `READ_TRAFFIC` in `msg.m` select the direction,
and the Makefile writes `msg_write.m` and `msg_read.m` from `msg.m` with one of them
set to false.

## Counterexamples

With `RULE_COUNT` off, every ID counts as synchronized at the resume point. A read of
ID 0 owed from before the loss then takes the place of the first new read of ID 0
(`tests/cases/murphi/msg_no_count.txt`). The shortest error of that run is a false
"no outstanding transaction" anomaly, one step earlier, which is kept as
`msg_no_count_anomaly.txt`.

With `RULE_CARRY` off, two single-beat writes whose W data led at the resume point
leave a balance of -2. The first AW takes one beat, the rest is forgotten, and the
next write's beat goes to the second write (`msg_no_carry.txt`).

The other four switches test answers that the model had to choose
(`msg_replay_first`, `msg_no_placeholder`, `msg_queue_first`, `msg_skip_beats`). Each
gives a counterexample within six to eight link events. With every switch on, the
same model finds no error in either direction.

| Rule | Off | On |
|---|---|---|
| per-ID outstanding count (`RULE_COUNT`) | R beat matched to another read after 6 events | no error |
| deficit carried across AWs (`RULE_CARRY`) | W beat given to another write after 8 events | no error |
| deficit before staged beats (`RULE_DEFICIT_FIRST`) | W beat given to another write after 6 events | no error |
| placeholders absorb the deficit (`RULE_PLACEHOLDER`) | W beat given to another write after 6 events | no error |
| owed beats before the AW order queue (`RULE_OWED_FIRST`) | W beat given to another write after 6 events | no error |
| skip counts completions at RLAST (`RULE_SKIP_AT_RLAST`) | R beat matched to another read after 8 events | no error |

## Checks of the checks

Each way the Makefile can fail was made to happen once, in a copy of
`formal/murphi` under `build/murphi/selftest`:

| Input | Result |
|---|---|
| a model with an error run as an ordinary model (`msg_no_carry` copied to `pipeline.m`) | `pipeline: failed`, exit 1 |
| `LIMIT=3` on `msg_write` | `msg_write: not finished in 3 s` |
| `RUMUR=rumur-missing` | make stops, exit 127 |
| a line added to a committed test case | `counterexample differs`, with the diff |
| a rule constant missing from `msg.m` | the variant is not written, exit 1 |
| a wrong check name for `msg_no_placeholder` | `no counterexample fails "B matched to its own write"` |
| `msg_no_placeholder` run with its rule left on | `expected a counterexample` |

`trace_to_case.py` stops with an error when no trace fails the named check, and when
a trace holds a rule it does not know.

## Not done or failing

`make model` exits with an error on this tree because `pipeline.m`, the context
pipeline model, ran past the 300 s limit in the same run. That model is outside this
record.

The settle window, hits and the idle frame rotation are not modelled, and the
liveness property is existential, as the specification explains. The forwarding
hazard of the record FIFO's control entries was found by reasoning and has not been
run in any testbench.
