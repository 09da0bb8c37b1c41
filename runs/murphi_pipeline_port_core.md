# Murphi pipeline model on the port core's stage plan

The pipeline model (`formal/murphi/pipeline.m`) was changed from the stage plan to
the port core as built in `rtl/portb`, and run to a verdict on the working tree at
commit 92a9692 with rumur 2025.02.02 (C built with `-O2 -mcx16`, two threads). The
stage plan version and its run record stay in the history at commit 0442f63.

## What the model now follows

The changes were read from `ctx_pipeline.sv`, `ctx_front.sv` and `ctx_queue.sv`, not
only from the documents.

| Item | Stage plan model | Port core model |
|---|---|---|
| slot free | C7, pool of limit plus stages (4 of 2) | C2 by the pop itself, pool equal to the limit (2 of 2) |
| free list | a set | FIFO filled in slot order by the walk, as the never-used counter and queue hand slots out |
| ID table read | sampled before the C2 write | same edge as the C2 write, undefined when both hit one entry |
| C3 forwarding | when the event in C3 wrote | when the event in C2 (C3 by then) read the same key, chosen in C1 and registered |
| C4 forwarding | when the event in C4 wrote, chosen at C2 | entry of the event in C3 taken into the base entry at C1 |
| held count | changed at C2 | changed at C2 (the plan's C3 write was already left out) |
| overflow | every later event passed C2 as dead | overflowing event leaves; next cycle C2 held from the tables, C2, C1 and C0 dropped, front flushes |
| write state | pending flag checked by B | open bit set by AW, cleared by B, read by W at C3 before the C2 work |
| output | C7 | C8, which touches no table and is left out |

The two ID table paths in the port core pass an entry whenever the event ahead read
the same key. An event that read the key without writing it leaves the entry it was
given, so this gives the same value as forwarding only writes. The model keeps the
port core's rule.

## Verdict

```
rumur --threads 2 pipeline.m -o pipeline.c
cc -O2 -mcx16 -o pipeline pipeline.c -lpthread

Status:

	No error found.

State Space Explored:

	2518903 states, 13892861 rules fired in 131s.
```

`make model` gave the same count in 132 s. Each state is 697 bits. No error was found
against the port core's stage plan, so no RTL fix follows from the model.

## Size

The first version kept the overflow run of the stage plan model but with the
port core's limit, so three reads of one or two beats had to be sent for the third
to overflow. That run alone took 1,567,581 states. It was cut to two-beat reads,
which keeps a beat of another read in flight behind the overflowing request.

| Model | States | Time | Result |
|---|---|---|---|
| stage plan model (make model at 0442f63) | 1,902,846 | 174 s | no error |
| port core, first version, four runs | 3,748,244 | 206 s | no error |
| writes run alone | 1,631,042 | 100 s | no error |
| reads run alone | 240,831 | 16 s | no error |
| both directions alone | 308,790 | 7 s | no error |
| read overflow alone, one- or two-beat reads | 1,567,581 | 107 s | no error |
| read overflow alone, two-beat reads, no link loss | 310,640 | 17 s | no error |
| read overflow alone, two-beat reads | 338,240 | 20 s | no error |
| final, four runs | 2,518,903 | 131 s | no error |

The machine was shared, with a load average between 9 and 19, so times vary by a
third from run to run.

## Switches

Each switch was turned off in a copy of the model and run with one thread, so the
first counterexample is a shortest one. `make model` now does this for the pipeline
model as it does for the message model, and compares the cycles of each
counterexample with the committed case.

| Switch off | States | Failed check | Case |
|---|---|---|---|
| `FWD_C3` | 943 | slots owned once, none leaked | `pipeline_fwd_c3.txt` |
| `FWD_C4` | 4,621 | read of undefined value in `e.sync` | `pipeline_fwd_c4.txt` |
| `FWD_ACC` | 4,630 | read of undefined value in `acc[x.d][x.slot]` | `pipeline_fwd_acc.txt` |
| `FREE_C2` (slot freed at C7) | 99,170 | allocation finds the free list empty | `pipeline_pool_size.txt` |
| `KILL_C2` | 236,889 | event after the overflow tracked | `pipeline_no_kill.txt` (new) |

The first four give the same cycles as the cases of the stage plan model. `FWD_C4`
now fails on the undefined read of the colliding ID table entry rather than on a
leaked slot, because the model no longer takes the old value. The pool case now
comes from moving the free back to C7 with a pool equal to the limit, in place of a
pool one slot short.

The `KILL_C2` counterexample, in cycles of the model's read overflow run (limit 2):

```
start power-on
balance 0
count dir=read id=0 n=0
count dir=read id=1 n=0
ar R0 id=1 len=2
ar R1 id=1 len=2
ar R2 id=0 len=2        R2 overflows when it reaches C2, two cycles later
r R2 id=0 beat=0 last=0 right behind R2, in C1 during the overflow cycle
idle                    R2 at C2: overflow, R2 leaves the pipeline
idle                    the R beat is in C2 and, not held, works on the ID table
```

This is the rule that the port core implements with `kill` on `c2_live`, and it
holds there.

The open bit check was seen to fail once on a copy of the model that reads the bit
after the C2 work of the same cycle, as a read at C4 would. The shortest trace is a
one-beat write with its B right behind its W (`aw`, `w`, `b`, `idle`, `idle` after
the balance and count), failing "W beat finds its write closed at C3" after 22,349
states. This copy is not part of `make model`.

`make model` itself was seen to fail on a case folder in which one line of
`pipeline_fwd_c3.txt` was changed (the diff of the cycles is printed), and on one
without `pipeline_no_kill.txt` ("no committed case").

## Port core test of the overflow

`tests/cases/portb/overflow_257` (written by `gen_directed.py`) holds 256 writes
outstanding and then sends a 257th AW with its W beat and an AR in one record, so
that both follow the AW through C2 back to back. A first version with the R beat of
the next record behind a 257th AR did not test the rule, because the testbench feeds
records with a gap behind a lone AR.

| Run | Result |
|---|---|
| Verilator, `ctx_pipeline.sv` as committed | PASSED, 955 events, 5 log entries |
| Icarus, `ctx_pipeline.sv` as committed | PASSED, 955 events, 5 log entries |
| Verilator, copy with `assign c2_live = c2_valid;` | FAILED at event 552, the W of the overflowing record comes out of the pipeline |

## Not run or not checked

* The message model was not changed, and its seven switches still give their
  committed counterexamples in the same `make model` run.
* Everything in the list of what the model leaves out in Context pipeline, section
  Model check: addresses, data, sequence numbers, matchers, hits, illegal traffic
  (so the path for W beats after their B is not reached), the AW order queue
  overflow, log entries and counters.
* `make model` took 12 min 31 s in all, run one target at a time. rumur needs 50 to
  90 s to generate the C of each pipeline model copy and the compiler 20 s more, so
  the five switch runs add about 8 minutes although each verifier finishes in
  seconds. Every model stays under its five-minute limit.
* The case file `pipeline_no_kill.txt` is new, and the four older pipeline case
  files keep their comments from the stage plan model.
