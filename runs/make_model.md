# make model, both Murphi models together

`make model` at commit 0442f63 (rumur with two threads, C built with `-O2 -mcx16`),
every model under its five-minute limit:

| Model | States | Rules fired | Time | Verdict |
|---|---|---|---|---|
| `msg_write` (message model, write direction) | 129,618 | 1,119,727 | 18 s | no error |
| `msg_read` (message model, read direction) | 5,100 | 49,428 | 1 s | no error |
| `pipeline` (context pipeline, stage plan) | 1,902,846 | 9,377,984 | 174 s | no error |

The same run checks that each rule switch of the message model, turned off, gives its
counterexample again (`msg_no_count`, `msg_no_carry`, `msg_replay_first`,
`msg_no_placeholder`, `msg_queue_first`, `msg_skip_beats`), and that every committed
test case matches a fresh counterexample. What each model leaves out is in the run
records of each model and in the specification pages Tracking model and Context
pipeline.

## After the pipeline model followed the port core

The pipeline model now follows the port core as built (`runs/murphi_pipeline_port_core.md`).
`make model` on the working tree after commit 3d522ca passed in 12 min 31 s: both
message-model directions with all seven switches, and the pipeline model (2,518,903
states, 131 s, no error) with its five switches (`FWD_C3`, `FWD_C4`, `FWD_ACC`,
`FREE_C2`, `KILL_C2`), each giving its committed counterexample again. rumur takes 50
to 90 s to generate each copy of the pipeline model, which is most of the total.

## Release 2.1 (0cc5dc2)

`make model` in a clean clone of 0cc5dc2, Debian's `rumur` 2025.02.02, 15 min 32 s
of wall time: `msg_write` pass (129,618 states, 24 s), `msg_read` pass (5,100 states,
1 s), `pipeline` pass (2,518,903 states, 153 s), and each of the 7 broken message
models and 5 broken pipeline models ends in its expected counterexample. The
`formal/murphi` files are unchanged since the previous run.
