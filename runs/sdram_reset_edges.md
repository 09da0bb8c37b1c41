# SDRAM side resets on clock edges, and the trace FIFO head word

Design review rows D1 and D2 left two trace unit cases failing, and the release run's
seed 1 missed `clk_sdram` on `engine.take -> trace_fifo.head.rd_data`. This record
covers the fixes, the unit runs that decided them and the out-of-context timing.

## D1, a `clk_core` reset in a WRITE decision

`core-reset` did not build at first: its probe named `write_cond` and `hold_off`,
which the one-hot engine no longer has. With the probe on the present decision terms
it failed as the review says:

```
reset: clk_core reset at 202301.0 ns, 1 ns into a WRITE decision, 49 records stored
FAIL record 49 holds record 49 after record 49 (stale or out of order)
```

The cause is in the FIFO. Its read side took the write side's reset at once, so the
head register loaded `mem[0]` at the end of the decision cycle while the engine,
which decides on a registered copy of the valid flag, went on to issue the WRITE. The
read side now takes both resets through `sync_bit` and two more flops. The valid flag
falls an edge before the pointers and head address are cleared, so a head seen valid
stays two edges, which covers the decision and the issue. The engine is unchanged for
this. The FIFO bench gained 40 resets of either side at random phases and a check
that a head seen valid and not popped is unchanged two edges later; a copy whose read
side is reset at once fails it (`FAIL head 139d seen valid two edges ago reads 1392`).

## D2, the command pins cleared between edges

`rst_sdram` cleared the command, address and DQM registers asynchronously, and the
lanes released DQ the same way. The case's fixed time no longer met a WRITE once the
engine's start moved by two cycles, so it now waits for the next edge that puts a
WRITE on the pins and resets 0.4 ns after the SDRAM registers it. On the old RTL:

```
reset: pins at the reset cs_n 0 ras_n 1 cas_n 0 we_n 0 ba 1 a 00ec
SDRAM violation at 240768.400 ns: tIH: command or address changed 0.40 ns after the edge
SDRAM violation at 240768.400 ns: tIH: DQ changed 0.40 ns after the edge
```

Clearing CS# alone would still move a pin inside tIH, and clearing the stages in front
of the pin registers would let the pin registers take a moving input. So no engine
register takes `rst_sdram` as a reset now. The bank side sees it through `halt`, the
ring side and DQM an edge later, and the command and address stages run on the
power-on reset, so the commands already decided go out on their edges. The lanes get a
synchronizer of their own in `sdram_ctrl`, two flops longer, so DQ is released after
DQM is high. The first version also stopped counting every bank as open after a
reset. That was put back (commit f7b3b01), because a PLL0 unlock can stop the clock
between a `clk_sdram` edge and the SDRAM's, and the command in the last pin register
is then never seen.

The REFRESH that a reset used to cut from the pin stages is covered by a new case,
`sdram-reset-refresh`, which resets 1 ns after a REFRESH issues and compares the
engine's REFRESH count with the SDRAM model's. Old RTL: `FAIL the engine issued 81
REFRESH commands and the SDRAM registered 80`; new RTL: 81 and 81, no model violation.

## The head word path

Synthesis merged the engine's two equal take flops (`take_q` for the head flags,
`take_pop` for the FIFO) into one, which seed 1 of the release run placed between the
engine and the FIFO head. A `(* keep *)` on one block does not stop it, because the
unkept twin is folded into the kept one; both blocks must carry it (tried on a small
module: one flop with keep on one block, two with keep on both). Keeping them apart
(commit 4907003) left the out-of-context head path where it was, since out of context
its worst path started at the FIFO's own valid flag and spent 2.3 to 2.5 ns on the
address net to the 33 RAM blocks after two LUTs. With `POP_AHEAD` (commit d3d25a2) the
engine's take goes to the FIFO as the pop of the next cycle, the pop flop sits by the
RAM and the RAM address is a register worked out a cycle early.

`SEED=n bash tb/unit/trace/ooc.sh` (nextpnr-ecp5 0.11.1, seeds side by side); the head
word column is the worst routed path into `trace_fifo.head.rd_data`, summed by
`flow/path_estimate.py` from the routed net dump, with its rank among `clk_sdram`
endpoints.

| Netlist | Seed | `clk_sdram` (MHz) | `clk_core` (MHz) | head word (ns, rank) | `clk_sdram` limit |
|---|---|---:|---:|---|---|
| f7b3b01, D1 and D2 | 1 | 172.41 | 116.27 | 5.91, 17 | readout slice enables |
| f7b3b01, D1 and D2 | 2 | 176.93 | 120.13 | 5.76, 22 | |
| f7b3b01, D1 and D2 | 3 | 182.25 | 114.57 | 5.53, 59 | |
| 4907003, flops kept apart | 1 | 188.79 | 116.60 | 5.64, 21 | readout slice enables |
| 4907003, flops kept apart | 2 | 168.38 | 122.25 | 5.78, 56 | readout slice to the reader, 6 LUT levels |
| 4907003, flops kept apart | 3 | 180.51 | 114.04 | 5.77, 15 | readout slice enables |
| d3d25a2, pop a cycle ahead | 1 | **185.70** | 107.39 | 3.58, 614 | FIFO head read address, 7 LUT levels |
| d3d25a2, pop a cycle ahead | 2 | **178.09** | 113.52 | 3.81, 429 | same |
| d3d25a2, pop a cycle ahead | 3 | **172.95** | 117.41 | 3.49, 710 | same |

All three seeds of the final netlist meet the unit target of 166 MHz, a third above
125 MHz, with 4 to 12 % to spare. The new limit is the head's next read address:
the pop flop, the fire gate, the Gray compare of the valid flag and the address
multiplexer, seven LUTs in one slice cluster with short wires. A first build of
d3d25a2's FIFO, the same logic but for a wider `after_next`, gave 160.62 MHz on seed 1
(`readout_slice` ready to the 56 enables of `readout_near`, 2.19 and 2.62 ns of
routing) and 181.46 and 169.84 MHz on seeds 2 and 3, so that readout slice path can
still fall under 166 MHz on a bad placement. Seed 2 of the final run stopped before
printing its figures, because `head` closed the pipe of a grep under `pipefail`; the
figures above were read from its log and dump, and the script now uses `grep -m 4`.

## Tests on the final RTL

| Command | Result |
|---|---|
| `make -C tb/unit/trace all` | pass: FIFO bench in both pop modes and four planted faults caught, `onehot`, `depth` (engine alone at most four LUT levels), four cases, wrap, wrong, dense, rate 30.63 M records/s (98.0 %), `sdram-reset` (ready 611 ns after the release), `sdram-reset-phase`, `sdram-reset-refresh`, `core-reset` and its issue-cycle twin |
| `make -C tb/unit/trace icarus` | pass |
| `bash tb/unit/trace/place.sh` | pass at 125 MHz (133.10 MHz, seed 1), 55 output, 31 tristate and 31 input I/O cell registers |
| `make lint` | pass |
| `make start-values`, `make cdc-synth` | pass on the final RTL (crossings by structure only) |
| `make -C tb/top full JOBS=3` | 81 of 82 pass, `trigger_live` failing as listed; `core_reset`, `core_reset_stopped`, `core_reset_first` and its wrong twin, the trace and acceptance runs pass, and no crossing watch saw a transfer in reset |
| `make -C tb/top rates JOBS=2` | 2 of 2 pass: 20.000 million records a second stored, `rates_capacity` 30.665 million a second, 98.1 % of 31.25 million |

The three PLL0 unlock runs of the list write nothing to the SDRAM (0 writes), so no
command was in the pin stages and no record in the trace FIFO when the clock stopped.
The drain of those stages, and the read side's pops in the edges after the clock
returns, are therefore not run at the top level. The watches `SDRAM pins, commands` and
`trace FIFO, SDRAM side` judge against `rst_sdram` itself and would count such a
command or pop as a transfer in reset. The whole image was not placed and routed, so the release run's seed 1 path itself has
not been timed again.
