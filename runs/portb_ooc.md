# Port core out-of-context runs

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1,
Verilator 5.046, Icarus 13.

`make -C tb/unit/portb ooc` synthesizes `port_core` of `rtl/portb/` as the top, with
`beat_match` and `txn_match`, and places and routes it at seeds 1 and 2:

```
yosys -p "read_slang <sources> --top port_core; synth_ecp5 -nowidelut -top port_core -json port_core.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --placer static \
  --seed N --threads 1 --json port_core.json --report report_seedN.json
```

The ports stay unplaced, so the settings and the record FIFO head count as ideal
inputs. In the pod both come from registers.

## Results

LUT4, CCU2C, `TRELLIS_DPR16X4` and DP16KD are yosys's counts, LUT sites
(`TRELLIS_COMB`) and FF are nextpnr's.

| Run | LUT4 | CCU2C | DPR16X4 | LUT sites | FF | DP16KD | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|---|---|
| 1, first netlist | 5,330 | 1,137 | 223 | not kept | 4,551 | 12 | 69.48 MHz | 67.04 MHz |
| 2, AW deficit path | 5,290 | 1,109 | 223 | 9,224 | 4,553 | 12 | 77.88 MHz | 76.61 MHz |
| 3, queue heads in registers | 5,400 | 1,109 | 223 | 9,334 | 4,608 | 12 | 92.64 MHz | 96.67 MHz |
| 4, full flags, kinds decoded at C1 | 5,494 | 1,102 | 223 | 9,410 | 4,692 | 12 | 101.47 MHz | 100.05 MHz |
| 5, open-write bits in LUT RAM, no read-first emulation | 4,498 | 1,105 | 240 | 8,526 | 4,170 | 12 | 95.94 MHz | 100.28 MHz |
| 6, C4 forwarding resolved at C1 | 4,447 | 1,102 | 240 | 8,465 | 4,116 | 12 | 100.34 MHz | 104.60 MHz |
| 7, slots freed at C2, 256-slot pool | 4,389 | 1,101 | 195 | 8,139 | 4,095 | 8 | 99.69 MHz | 107.90 MHz |
| 8, head chosen last | 4,384 | 1,101 | 195 | 8,134 | 4,095 | 8 | 105.65 MHz | 105.71 MHz |
| 8 again, sources of d7ab09d | 4,344 | 1,101 | 195 | 8,094 | 4,096 | 8 | 104.68 MHz | 103.30 MHz |
| 9, W beat ID and address, WRAP lengths | 4,368 | 1,101 | 195 | 8,118 | 4,096 | 8 | 98.67 MHz | 107.37 MHz |

Run 9 is the delivered netlist. Seed 2 meets 100 MHz, and seed 1 misses it by 1.3 %
on the ID table loop, which run 9 did not change (see below). Run 8 met it on both
seeds with about 0.5 ns to spare, and again at d7ab09d with 0.3 ns.

A hierarchical synthesis of run 8 splits the LUTs as follows (LUT4 plus two per
CCU2C): `beat_match` 2,638, `txn_match` 332, pipeline tables and stages 1,616,
`burst_addr` 207, the two queues 446, front 610, splitter 337, counters and log 519.
The matchers therefore take about 2,970 LUTs against the plan's 3,200, and the rest
of the port about 3,700 against 3,500. LUT RAM adds 195 `TRELLIS_DPR16X4`: next-slot
tables and accumulators (8 bits and 10 bits by 256 per direction), open-write bits
and W staging. The 8 block RAMs are the pool (4, 512 by 135), the ID table (2, 512 by
51), the AW order queue (1) and both free lists (1), against 12 in the plan.

## Cause and fix

Run 1 failed in the front. The AW length came through the splitter's channel mux
and was compared with the 24-bit deficit, and the result chose the replay count and
the end-of-cycle flag, 14.4 ns. The front now takes the AW length straight from the
record register, keeps a deficit of 256 or more as a flag so that 8-bit compares
suffice, and forms the remaining deficit as `deficit + ~len` beside the compare.

In run 2 the AW order queue's head came from the block RAM output (4.26 ns clock to
output) through the beat count and the last-beat compare into the queue's pop and
pointer logic. Both queues now keep their first two entries in registers and copy
the RAM output into the second one a cycle after the read.

Run 3 ended in the free-list pop: the overflow test compared the outstanding count
and the queue occupancy with 256 and fed the allocation. Counts never pass 256, so
bit 8 is the full flag, and the event kind is decoded one stage early. The overflow
kill to C0 and C1 is registered as well, and C2 ignores the event behind an overflow.
Run 4 met 100 MHz on both seeds with the ID table loop as the worst path.

Run 5 took 800 LUTs out. The 256 open-write flags with their write decode became a
LUT RAM, and `no_rw_check` on the block RAMs removed yosys's read-first emulation
(a 53-bit register and compare on the ID table write), since the forwarding already
covers a read that meets a write. The loop still ran from the forwarding select
through the entry mux, the next-slot LUT RAM read and the entry update into the ID
table, and seed 1 fell to 95.94 MHz, 80 % of it routing.

Run 6 resolves the entry of the event two stages ahead while the event is at C1, so
C2 keeps a single 2:1 choice before the next-slot read. Run 7 frees a slot at C2, in
the cycle its completion pops it, instead of at C7. The pool entry has been read by
then, and a later owner clears the accumulator at its own C7, behind every event of
the old transaction. The pool is then 256 slots, the slot number 8 bits, each LUT RAM
16 deep, and the pool 4 block RAMs instead of 8. Run 8 chooses the head field last,
right before the table write, with the walk's zero folded into the kept value.

The worst path of run 8, seed 1, is the pop of a list head:

```
Info:   clk-to-q  0.40  0.40 Source u_pipe.c2_base_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.69 Source u_pipe.entry_LUT4_Z_15.F
Info:      logic  0.18  2.82 Source u_pipe.next_write.0.8$DPRAM_COMB3.F
...
Info:      logic  0.18  8.36 Source u_pipe.entry_new_LUT4_Z_24.F
Info:      setup  0.18  9.47 Sink u_pipe.id_table.0.0.DIA3
Info: 2.01 ns logic, 7.45 ns routing
```

Seed 2 ends in the splitter, from the pending channels through the record pop into
the load of the next record (9.46 ns).

Run 9 changes two things. A W beat behind an early B takes its ID and addresses from
the slot only when the open bit and the sequence byte show that the beat still
belongs to its write, so C4 selects the ID and both addresses with that test where it
used the event kind before. `burst_addr` wraps only the lengths 2, 4, 8 and 16 and
compares the length field with four constants instead of testing for a power of two.
The netlist grows by 24 LUT4. Seed 1's worst path is the same list head pop as in
run 8, with routing up from 7.45 ns to 8.12 ns:

```
Info:   clk-to-q  0.40  0.40 Source u_pipe.c2_fwd3_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.40 Source u_pipe.entry_LUT4_Z_17.F
Info:      logic  0.18  3.66 Source u_pipe.next_write.0.4$DPRAM_COMB2.F
...
Info:      logic  0.18  9.08 Source u_pipe.entry_new_LUT4_Z_1.F
Info:      setup  0.18  10.14 Source u_pipe.id_table.0.0.DIA2
Info: 2.01 ns logic, 8.12 ns routing
```

Seed 2 ends in the AW order queue, from its head register to the enable of the
second entry (9.31 ns). Two more seeds of run 9 were placed beside the first two to
see the spread. Seed 3 gave 109.19 MHz and seed 4 107.52 MHz, against 106.51 MHz for
seed 3 at d7ab09d. The loop has about 5 % margin on a good placement, and one seed in
four loses it. That stays listed in Known issues until the loop is shortened.

The changed W beat logic was run against two cases made in the build folder and not
committed: a write whose B comes after two of its four beats while every slot is in
use, so that the next write takes the slot at once, and WRAP bursts of 1, 4, 6, 16, 32,
64, 128 and 256 beats in both directions. Run 9 passed both. The RTL of d7ab09d failed
both (4 and 886 of 1,157 and 1,207 events): its stale beats carried the next write's
ID `0xC9` and the addresses `0x50` and `0x58` from that write's pool entry. The
directed W-address tests at the port core and at the pins replace these cases.

## Stage plan as built

The pipeline keeps the stage plan of the Murphi pipeline model with these
differences:

| Item | Model | Port core |
|---|---|---|
| free of a slot | C7 | C2, the pop itself; pool of 256 slots |
| C3 forwarding | C3's write, when it wrote | the updated entry of the event ahead whenever it read the same entry, chosen at the end of C1 (release 2.1) |
| C4 forwarding | C4's write, chosen at C2 | chosen at the end of C1 with the C3 forwarding |
| kill after an overflow at C2 | at once | one cycle later, with the event then in C2 held from the tables |
| output | C7 | C8, after `txn_match` |

Removing each forwarding path in a copy of the pipeline makes the cases fail
(`make -C tb/unit/portb mutants`): C3 forwarding fails 4 of 7 cases, C4 forwarding 5
and accumulator forwarding 4.

## Not run or not met

No simulation ran on the synthesized netlist. yosys's DP16KD model is a black box,
and the repository has no block RAM model. Seed 3 was not run before run 9. Run 9
misses 100 MHz on seed 1 (98.67 MHz).

## Release 2.1: forwarding chosen before C2

Release 2.0's port core (the RTL of a20674e, unchanged on main at 2584615) missed 100 MHz
on seed 2, and all four seeds ended on the ID table loop. The worst path of seed 2:

```
Info:   clk-to-q  0.40  0.40 Source u_pipe.c2_fwd3_TRELLIS_FF_Q.Q
Info:    routing  2.00  2.39 Net u_pipe.c2_fwd3 (77,47) -> (66,64)
Info:      logic  0.18  2.57 Source u_pipe.entry_LUT4_Z_17.F
Info:    routing  1.21  3.79 Net u_pipe.e_head[3] (66,64) -> (65,71)
Info:      logic  0.18  3.96 Source u_pipe.next_write.0.24$DPRAM_COMB1.F
...
Info:    routing  1.42  10.89 Net u_pipe.entry_new[1] (76,56) -> (80,46)
Info:      setup  0.18  11.06 Source u_pipe.id_table.0.0.DIA1
Info: 2.01 ns logic, 9.05 ns routing
ERROR: Max frequency for clock 'clk': 90.38 MHz (FAIL at 100.00 MHz)
```

The C3 forwarding select `c2_fwd3` chose between `c3_entry` and the base entry at the
start of C2, and the selected head addressed the next-slot LUT RAM. That head fans out
to the read address of every `TRELLIS_DPR16X4` of both next-slot tables, so the select
cost a LUT and two long routes before the read even started.

We now make that choice at the end of C1, as run 6 did for the event two stages
ahead. The C2 entry register `c2_entry` is loaded with `entry_new` of the event in C2
when the event in C1 has its key, else with `c3_entry` when the event in C3 has it,
else with the ID table read. This is the value that the old select gave one cycle
later, so the pipeline's behaviour does not change and no bypass is added. The loop is
now the register, the next-slot read, the head select and the ID table write, with
the forwarding select behind `entry_new` on the way back into the register.

The first synthesis of the change had 14 DP16KD and 131 `TRELLIS_DPR16X4`. With a
register as the read address, yosys folded it into a block RAM read port and moved
both next-slot tables into block RAM (`merged address FF to cell`, then `mapping
memory port_core.u_pipe.next_write via $__DP16KD_`). That run was stopped before
routing. The tables now carry `ram_style = "distributed"`, as the open bits and
accumulators already do, and yosys keeps them in LUT RAM with the address register in
front of them.

| Netlist | LUT4 | CCU2C | DPR16X4 | LUT sites | FF | DP16KD |
|---|---|---|---|---|---|---|
| a20674e, release 2.0 | 3,950 | 1,178 | 195 | 7,476 | 4,235 | 12 |
| forwarding chosen before C2 | 3,928 | 1,178 | 195 | 7,454 | 4,234 | 12 |

LUT sites count each LUT4, two for each CCU2C and six for each `TRELLIS_DPR16X4`.
The change saves 22 LUT sites and one flip-flop, and the LUT RAM and block RAM counts
do not change. `make -C tb/unit/portb ooc SEEDS="1 2 3 4"` with `-j4`, the four seeds
side by side, one thread each:

| Seed | Release 2.0 | Limiting path | Forwarding before C2 | Limiting path |
|---|---:|---|---:|---|
| 1 | 106.29 | `c2_fwd3` through `next_read` to the ID table's DIA, 9.41 ns | 116.81 | `c2_entry` through the B and R decode to the free list's write pointer, 8.56 ns |
| 2 | 90.38 (FAIL) | `c2_fwd3` through `next_write` to the ID table's DIA, 11.06 ns | 110.39 | `c2_read` through the AW decode and `alloc` to the open bits' write enable, 9.06 ns |
| 3 | 109.69 | `c2_fwd3` through `next_read` to the ID table's DIA, 9.12 ns | 103.59 | `c2_read` through `alloc` to the free list's write pointer carry chain, 9.65 ns |
| 4 | 113.53 | `c3_entry` through `next_write` to the ID table's DIA, 8.81 ns | 109.41 | `c2_entry` through the B and R decode to the free list's write address enable, 9.14 ns |

Figures are MHz after routing. Every seed meets 100 MHz, and the ID table loop is the
worst path of none of them, so its own margin is at least that of the path shown.
Seeds 5 and 6 were then placed on both netlists, two at a time, to see the spread:

| Seed | Release 2.0 | Limiting path | Forwarding before C2 | Limiting path |
|---|---:|---|---:|---|
| 5 | 109.51 | `c2_fwd3` through the next-slot read to the ID table's DIA, 9.13 ns | 104.20 | the front's event kind decode through the record pop to the load of the next record, 9.60 ns |
| 6 | 113.64 | `c3_entry` through the next-slot read to the ID table's DIA, 8.80 ns | 108.28 | `c2_entry` through the B and R decode to the free list's write pointer, 9.23 ns |

Over the six seeds the lowest figure rises from 90.38 to 103.59 MHz and the mean from
107.2 to 108.8 MHz. Seeds 3, 4, 5 and 6 come out lower than before, on the free list
and front paths outside the ID table loop, which move with the placement, so the gain
is in the worst seed rather than in every one.

nextpnr reports only the worst path, and the loop's own delay was not extracted. The
new limits are the allocation and free paths into the free list queue and the open
bits on five seeds and the front's record pop on seed 5. All of them were there in
release 2.0, and none is part of the ID table loop. Seed 3's path:

```
Info:   clk-to-q  0.40  0.40 Source u_pipe.c2_read_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.66 Source u_pipe.c2_aw_LUT4_D_Z_LUT4_Z.F
Info:      logic  0.18  3.55 Source u_pipe.alloc_LUT4_Z.F
Info:    routing  1.78  5.33 Net u_pipe.alloc (63,37) -> (52,21)
...
Info:      setup  0.00  9.65 Source u_pipe.u_free.ram_write_..._CCU2C_S1_B1_T
Info: 2.57 ns logic, 7.08 ns routing
```

The port core testbench (`make -C tb/unit/portb all`, rebuilt from scratch) was run
twice. The bench of 2584615, which ties the user tables off, gives the same result on
the new RTL as on a20674e's: 183 case runs pass and the same 19 fail with the same
failure counts (the acceptance and user cases, because that bench passes every user
field), and every event line is equal. The bench of 5839184, which writes the user
tables and the hold itself, passes all 207 case runs on the new RTL and on 5839184's
own, again with every event line equal, and the target ends with exit 0 on both. The
queue, rule, hold-off, wrong-expectation and mutant targets pass in every run. The
`no_fwd_c3` mutant now removes the match with the event in C2 from the C1 select and
is caught by the same four cases as before.

The top-level tests that load the ID table loop were run on the new RTL in Verilator,
on simulator seed 1:

| Test | Result |
|---|---|
| `ooo_reads` | pass, 122 checks |
| `full_256` | pass, 122 checks |
| `aw_backlog` | pass, 119 checks |
| `b_before_data` | pass, 114 checks |
| `write_lead` | pass, 122 checks |
| `bursts` | pass, 114 checks |
| `latency_mix` | pass, 114 checks |
| `reorder` | pass, 122 checks |
| `acceptance` | pass, 135 checks, 1,220 trace records, 472 of 472 hits from the port cores |
| `acceptance_wrong` | fails on its moved breakpoint, as it must |

The four-state run in Icarus (`make sim4`) gives 19 passed, 0 failed. The rest of the
full list, the other simulator seeds, coverage, the netlist smoke test and a full
place and route of the pod were not run for this change. The Murphi pipeline model was not changed or
rerun, since the values that C2 works on are the same cycle by cycle.

## Choice of port core

A second port core was written from the same stage plan in parallel, as a hedge while
the Murphi pipeline model was still running. It timed at 103.6 and 104.1 MHz out of
context with 8,612 LUT sites and 13 block RAMs, and passed its own random testbench, but
it had not been run against the reference model scenarios or in the top level. The core
recorded here was already integrated and matched the model event by event, so it was
kept and the other was not committed.
