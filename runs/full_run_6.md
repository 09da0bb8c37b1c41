# Full run 6: every clock met on seed 2

The netlist of commit 79d790e (Yosys 0.69, `synth_ecp5 -nowidelut`) was placed and
routed with the floorplan of commit 86fbf1b: the heap placer, the port regions with
their carry chains inside, router2, nextpnr-0.11.1, no allow-fail or
allow-unconstrained option. Three seeds ran side by side.

Two changes since run 5 made the difference. The reset tree removed the die-wide reset
net, and the sequencer's queues now have registered heads, with the head equality
taken from the heads rather than from the end of a 40-bit subtraction. Run 5's routed
worst path had been a queue's read pointer through its distributed RAM and that
subtraction, with 5.9 ns and 4.0 ns of routing across the crowded middle columns.

## Results

Seed 2 meets every clock and packs (`pod_top.bit` written by ecppack). Seeds 1 and 3
placed with the same estimates (82.0 and 82.7 MHz on `clk_core` before routing) but
router2 did not converge: after 54 and 215 iterations it still had 2,157 and 404
overused wires, rising, and both were stopped.

| Clock | Target (MHz) | Seed 2, routed |
|---|---|---|
| `clk_core` | 75 | 76.4 |
| `g_port[0].u_link.sclk` | 125 | 154.1 |
| `g_port[1].u_link.sclk` | 125 | 151.1 |
| `g_port[2].u_link.sclk` | 125 | 167.1 |
| `g_port[3].u_link.sclk` | 125 | 146.4 |
| `clk_usb` | 60 | 126.4 |
| `clk_ref` | 25 | 365.6 |

| Resource | Used | Available |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 45,196 | 83,640 |
| flip-flops (TRELLIS_FF) | 37,415 | 83,640 |
| block RAMs (DP16KD) | 44 | 208 |
| I/O (TRELLIS_IO) | 122 | 365 |
| I/O logic (IOLOGIC) | 33 | 224 |
| PLLs, edge clock syncs, clock dividers | 2, 4, 4 | 4, 10, 4 |
| global clock buffers (DCCA) | 8 | 56 |

Run time on a loaded machine: heap placer 321 s, simulated-annealing refinement
531 s, router2 314 s. Seed 2 ran twice more on the same netlist, once with the
committed `--threads 4` and once with nextpnr's default thread count; both gave the
same router iterations and the same 76.41 MHz, so the result does not hang on the
machine's core count.

## Hold and clock crossings

`flow/hold_check.py` on the routed SDF: no violation. Worst hold slack 0.263 ns on
`clk_core`, 0.359 ns on every link clock and on `clk_usb`, 0.469 ns on `clk_ref`
(100,230 `clk_core` endpoints). The I/O cell registers and their edge clock paths
are left out, as nextpnr does not time them.

`flow/cdc_check.py` on the synthesized and routed netlists: PASS, 172 crossing groups,
no unsynchronized crossing. The slowest routed first stage is a link's reset
synchronizer input (5.9 ns against 8.0 ns), and the largest Gray pointer skew is
0.69 ns against 13.3 ns. Before this run the check failed on the full image with 18
faults: the port core's combinational resync level and the receivers' loss reason,
whose name synthesis had dropped. Both were fixed before run 6 (registered resync,
kept names), and the check now accepts the pin registers that nextpnr moves into I/O
cells, and no other difference between the two netlists.

## Where the margin is

The worst `clk_core` path (13.09 ns against 13.33 ns) is the sequencer's release
decision: a queue's not-empty flag through the head comparison, the release choice
and the pop into the queue's write pointer, 11.1 ns of it routing in the middle
columns. The link clocks have 17 % margin or more.

```
posedge $glbnet$clk_core -> posedge $glbnet$clk_core total 13.09 routing 11.07 steps 21
    clk-to-q 0.40 u_sequencer.not_empty_q_TRELLIS_FF_Q_1
      route 2.56 [63, 39] [63, 43] u_sequencer.not_empty_q[3]
      route 2.46 [63, 38] [63, 31] u_sequencer.same_q_LUT4_B_Z_LUT4_D_Z[3]
      route 1.66 [64, 43] [71, 61] u_sequencer.popped_q_TRELLIS_FF_Q_DI_LUT4_Z_D[1]
    setup 0.00 u_sequencer.g_queue[2].u_queue.write_ptr_...
```

![placement, seed 2](full/run6_placement.png)

Colours follow the units with the most cells: red port 2, green port 0, yellow port 1,
blue port 3, orange the sequencer, purple the host bridge.

Not met: a second seed. The requirement for a release is the committed seed and at
least one of three others; seeds 1 and 3 did not finish routing.
