# Murphi pipeline model run

The pipeline model (`formal/murphi/pipeline.m`) checks the context pipeline of the
stage plan in Context pipeline, cycle by cycle, against a reference of the AXI
stream. It was run with rumur 2025.02.02 on this machine with two threads:

```
rumur --threads 2 formal/murphi/pipeline.m -o build/murphi/pipeline.c
cc -O2 -mcx16 -o build/murphi/pipeline build/murphi/pipeline.c -lpthread
build/murphi/pipeline
```

rumur fixes the thread count when it generates the verifier, so the command
without `--threads` uses every core of the machine that generates it.

## Verdict

```
Status:

	No error found.

State Space Explored:

	1902846 states, 9377984 rules fired in 166s.
```

Wall time 2 min 47 s, 218 MB resident. The model has four runs in one search: writes
alone and reads alone with link loss and resynchronization, both directions together
from a synchronized start, and a read run in which the port tracks one read so that
the second overflows in C2 with events behind it.

## Checks

| Check | Kind |
|---|---|
| every slot is free, in one ID list, or popped and on its way to its free list, exactly once | invariant |
| held count equals the length of the ID lists | invariant |
| each request is tracked, untracked or overflows as the reference expects | assertion at C2 |
| each W beat goes to its own write at its own beat number, or is discarded, staged or replayed as the reference expects | assertions at accept and C2 |
| each completion and R beat reads its own transaction's pool entry at its own beat number, or is dropped as the reference expects | assertion at C2 |
| a B never pops a write whose data is incomplete | assertion at C2 |
| the accumulator before each beat holds exactly the earlier beats of its own transaction, and at the completion all of them | assertion at C7 |
| no anomaly in legal traffic, no free list empty at an allocation, no FIFO overflow | assertions |
| no state without a next step | deadlock (stuck) detection |
| no read of a table entry that no live transaction owns | rumur's undefined-value check |

## Each forwarding path is needed

Each path was switched off in a copy of the model and the run gave a counterexample
at once (one thread, shortest trace first). The traces are the test cases named.

| Change | States | Failed check | Test case |
|---|---|---|---|
| `FWD_C3` false | 951 | slots owned once, none leaked | `pipeline_fwd_c3.txt` |
| `FWD_C4` false | 4,307 | slots owned once, none leaked | `pipeline_fwd_c4.txt` |
| `FWD_ACC` false | 4,316 | read of an undefined accumulator entry | `pipeline_fwd_acc.txt` |
| `POOL` 2 | 108,954 | allocation finds the free list empty | `pipeline_pool_size.txt` |
| `POOL` 3 | 1,902,866 | none, 227 s | |

A pool of three is enough for the model's two tracked transactions and two stages
between allocation and free. This agrees with the bound derived in Context
pipeline, section Pool size, and shows that one slot per stage is more than the
pipeline needs.

## Counterexamples in the model's reference

Two counterexamples came from errors of the reference, not of the stage plan. Each is
kept as a test case, because the event sequence is a case the port must handle.

* `pipeline_absorb_whole.txt`: two W beats ahead of any AW, a balance of -2, then a
  two-beat AW. The port lets the AW absorb both beats, and the reference had room
  for an absorbed count of one. The reference was widened.
* `pipeline_overflow_discard.txt`: a third tracked write overflowed in C2, the link
  was lost, and the balance at the resume point owed the overflowing write's beat.
  The port discarded it, as it must, but the reference had not marked the
  overflowing AW as sent before the resume point. The reference now marks it. This
  case needs three writes in flight, a size the final runs no longer have (see
  below), so the committed model does not reach it.

No counterexample was found against the stage plan itself, so the plan needed no fix
from the model.

## Size and cuts

The first version kept every stage from C0 to C7, seven slots per direction, three
transactions per direction, two staging entries, and a global transaction tag as a
symmetric type, all in one search of both directions. It explored 600 states a
second, and without symmetry reduction it grew faster than it could be explored.
The cuts below brought it to one search under three minutes.

| Model | States | Time | Result |
|---|---|---|---|
| first version, symmetric tags | 70,000 | 109 s | stopped, queue growing |
| first version, no symmetry reduction | 3,030,000 | 60 s | stopped, queue growing |
| no loss, no W lead, two per direction, plain tags | 3,460,000 | 120 s | stopped, queue growing |
| the same with one ID | 6,320,000 | 200 s | stopped, queue growing |
| transaction named by ID and issue parity, free list as a set, one ID, no loss | 1,150,055 | 87 s | no error |
| C0 and C1 merged, C5 and C6 dropped, two IDs, no loss | 1,689,042 | 67 s | no error |
| writes alone with loss, three writes, two staging entries | 4,410,000 | 289 s | stopped |
| writes alone, two writes, one staging entry | 1,172,510 | 130 s | no error |
| reads alone with loss, three reads | 966,022 | 109 s | no error |
| final: four runs in one search | 1,902,846 | 166 s | no error |

The two runs of each direction alone were made with `--pack-state off`, which is
about a sixth faster than the default.

What the model leaves out:

* C0 and C1 are one model stage, because the ID table is read as the event arrives
  and used two edges later, as in the design. C5 and C6 touch no table, so the
  accumulator read of C6 and the write and free of C7 are made in the model's C3
  and C4. Every pair of table accesses keeps its distance except the free list's,
  and the pool is sized for the model's own two stages.
* The free list is a set, which covers every order a FIFO can hand out slots in.
* The forwarded ID entry is the table's current value, which is what the newest of
  C3 and C4 holds. The priority of C3 over C4 is checked by the testbench, not by
  the model.
* Two IDs, two tracked transactions per direction, two per ID, bursts of one or two
  beats, one W staging entry and two W beats of lead. The outstanding overflow is
  reached only in the read overflow run, and the AW order queue never fills.
* Both directions run together only from a synchronized start, with two-beat
  bursts, two events in flight and no W lead.
* Addresses, data, cycles, sequence numbers, latency, reorder distance, matchers,
  hits, the settle window, eligibility, and the held count landing at the end of C3
  (C2 adds the change of the event in C3, which gives the value the model keeps).
* Illegal traffic: anomalies and a B before its write's data. A host flush and
  `rx_overflow` behave as a link loss. The 512-cycle walk is one step.
