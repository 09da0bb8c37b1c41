# Clock crossings of the release run

Excerpt of the crossing check's report (`make cdc`, `flow/cdc_check.py` on the routed netlist
and SDF of seed 2 in the release run, RTL of commit 996b613): every crossing kind with its
count, the ten longest routed first-stage delays, and every Gray bus skew. The full report,
with each waived static control and its reason from `flow/cdc_waivers.txt`, is written to the
run's folder. Clocks and resets lists the synchronizer of each crossing.

## Crossings

Counts are capturing register groups.

| From | To | Kind | Count | Result |
|---|---|---|---|---|
| `PLL lock` | `clk_core` | two-flop synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `clk_core` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `clk_sdram` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `clk_usb` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `g_port[0].u_link.sclk` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `g_port[1].u_link.sclk` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `g_port[2].u_link.sclk` | reset synchronizer | 2 | pass |
| `PLL lock, clk_ref` | `g_port[3].u_link.sclk` | reset synchronizer | 2 | pass |
| `clk_core` | `clk_sdram` | dual-clock RAM read | 130 | pass |
| `clk_core` | `clk_sdram` | Gray pointer bus | 10 | pass |
| `clk_core` | `clk_sdram` | reset synchronizer | 2 | pass |
| `clk_core` | `clk_sdram` | static control (waived) | 24 | pass |
| `clk_core` | `clk_sdram` | two-flop synchronizer | 2 | pass |
| `clk_core` | `clk_usb` | dual-clock RAM read | 8 | pass |
| `clk_core` | `clk_usb` | Gray pointer bus | 10 | pass |
| `clk_core` | `clk_usb` | reset synchronizer | 2 | pass |
| `clk_core` | `g_port[0].u_link.sclk` | Gray pointer bus | 4 | pass |
| `clk_core` | `g_port[0].u_link.sclk` | reset synchronizer | 2 | pass |
| `clk_core` | `g_port[0].u_link.sclk` | static control (waived) | 8 | pass |
| `clk_core` | `g_port[0].u_link.sclk` | two-flop synchronizer | 3 | pass |
| `clk_core` | `g_port[1].u_link.sclk` | Gray pointer bus | 4 | pass |
| `clk_core` | `g_port[1].u_link.sclk` | reset synchronizer | 2 | pass |
| `clk_core` | `g_port[1].u_link.sclk` | static control (waived) | 8 | pass |
| `clk_core` | `g_port[1].u_link.sclk` | two-flop synchronizer | 3 | pass |
| `clk_core` | `g_port[2].u_link.sclk` | Gray pointer bus | 4 | pass |
| `clk_core` | `g_port[2].u_link.sclk` | reset synchronizer | 2 | pass |
| `clk_core` | `g_port[2].u_link.sclk` | static control (waived) | 8 | pass |
| `clk_core` | `g_port[2].u_link.sclk` | two-flop synchronizer | 3 | pass |
| `clk_core` | `g_port[3].u_link.sclk` | Gray pointer bus | 4 | pass |
| `clk_core` | `g_port[3].u_link.sclk` | reset synchronizer | 2 | pass |
| `clk_core` | `g_port[3].u_link.sclk` | static control (waived) | 8 | pass |
| `clk_core` | `g_port[3].u_link.sclk` | two-flop synchronizer | 3 | pass |
| `clk_core` | `link0_clk` | static control (waived) | 2 | pass |
| `clk_core` | `link1_clk` | static control (waived) | 2 | pass |
| `clk_core` | `link2_clk` | static control (waived) | 2 | pass |
| `clk_core` | `link3_clk` | static control (waived) | 2 | pass |
| `clk_ref` | `clk_core` | reset synchronizer | 2 | pass |
| `clk_ref` | `clk_sdram` | reset synchronizer | 2 | pass |
| `clk_sdram` | `clk_core` | dual-clock RAM read | 56 | pass |
| `clk_sdram` | `clk_core` | Gray pointer bus | 10 | pass |
| `clk_sdram` | `clk_core` | reset synchronizer | 2 | pass |
| `clk_sdram` | `clk_core` | static control (waived) | 25 | pass |
| `clk_sdram` | `clk_core` | two-flop synchronizer | 4 | pass |
| `clk_usb` | `clk_core` | dual-clock RAM read | 8 | pass |
| `clk_usb` | `clk_core` | Gray pointer bus | 10 | pass |
| `clk_usb` | `clk_core` | reset synchronizer | 2 | pass |
| `clk_usb` | `clk_core` | two-flop synchronizer | 1 | pass |
| `g_port[0].u_link.sclk` | `clk_core` | dual-clock RAM read | 24 | pass |
| `g_port[0].u_link.sclk` | `clk_core` | Gray pointer bus | 4 | pass |
| `g_port[0].u_link.sclk` | `clk_core` | static control (waived) | 44 | pass |
| `g_port[0].u_link.sclk` | `clk_core` | two-flop synchronizer | 4 | pass |
| `g_port[1].u_link.sclk` | `clk_core` | dual-clock RAM read | 24 | pass |
| `g_port[1].u_link.sclk` | `clk_core` | Gray pointer bus | 4 | pass |
| `g_port[1].u_link.sclk` | `clk_core` | static control (waived) | 44 | pass |
| `g_port[1].u_link.sclk` | `clk_core` | two-flop synchronizer | 4 | pass |
| `g_port[2].u_link.sclk` | `clk_core` | dual-clock RAM read | 24 | pass |
| `g_port[2].u_link.sclk` | `clk_core` | Gray pointer bus | 4 | pass |
| `g_port[2].u_link.sclk` | `clk_core` | static control (waived) | 44 | pass |
| `g_port[2].u_link.sclk` | `clk_core` | two-flop synchronizer | 4 | pass |
| `g_port[3].u_link.sclk` | `clk_core` | dual-clock RAM read | 24 | pass |
| `g_port[3].u_link.sclk` | `clk_core` | Gray pointer bus | 4 | pass |
| `g_port[3].u_link.sclk` | `clk_core` | static control (waived) | 44 | pass |
| `g_port[3].u_link.sclk` | `clk_core` | two-flop synchronizer | 4 | pass |
| `pins` | `clk_core` | synchronous input (declared) | 33 | pass |
| `pins` | `clk_core` | two-flop synchronizer | 4 | pass |
| `pins` | `clk_sdram` | synchronous input (declared) | 32 | pass |
| `pins` | `clk_usb` | synchronous input (declared) | 10 | pass |

## Longest routed first-stage delays

Delay is the launch clock-to-out plus the longest routed path to the first capture register, in ns, against the capture clock period.

| Launch | Capture clock | Kind | Delay | Limit | Result |
|---|---|---|---|---|---|
| `por_n` | `g_port[1].u_link.sclk` | reset synchronizer | 6.807 | 8.000 | pass |
| `por_n` | `g_port[1].u_link.sclk` | reset synchronizer | 6.807 | 8.000 | pass |
| `por_n` | `g_port[0].u_link.sclk` | reset synchronizer | 6.683 | 8.000 | pass |
| `por_n` | `g_port[3].u_link.sclk` | reset synchronizer | 6.235 | 8.000 | pass |
| `por_n` | `g_port[0].u_link.sclk` | reset synchronizer | 6.185 | 8.000 | pass |
| `por_n` | `g_port[2].u_link.sclk` | reset synchronizer | 6.005 | 8.000 | pass |
| `por_n` | `g_port[2].u_link.sclk` | reset synchronizer | 6.005 | 8.000 | pass |
| `por_n` | `g_port[3].u_link.sclk` | reset synchronizer | 5.963 | 8.000 | pass |
| `por_n` | `clk_sdram` | reset synchronizer | 5.584 | 8.000 | pass |
| `por_n` | `clk_sdram` | reset synchronizer | 5.584 | 8.000 | pass |

## Gray bus skew

Skew is the latest bit arrival minus the earliest, in ns, against the period of the faster clock.

| Bus | From | To | Bits | Skew | Limit | Result |
|---|---|---|---|---|---|---|
| `g_port[0].u_link.fifo.rd_gray` | `clk_core` | `g_port[0].u_link.sclk` | 4 | 0.351 | 8.000 | pass |
| `g_port[0].u_link.fifo.wr_gray` | `g_port[0].u_link.sclk` | `clk_core` | 4 | 0.507 | 8.000 | pass |
| `g_port[1].u_link.fifo.rd_gray` | `clk_core` | `g_port[1].u_link.sclk` | 4 | 0.426 | 8.000 | pass |
| `g_port[1].u_link.fifo.wr_gray` | `g_port[1].u_link.sclk` | `clk_core` | 4 | 0.594 | 8.000 | pass |
| `g_port[2].u_link.fifo.rd_gray` | `clk_core` | `g_port[2].u_link.sclk` | 4 | 0.393 | 8.000 | pass |
| `g_port[2].u_link.fifo.wr_gray` | `g_port[2].u_link.sclk` | `clk_core` | 4 | 0.488 | 8.000 | pass |
| `g_port[3].u_link.fifo.rd_gray` | `clk_core` | `g_port[3].u_link.sclk` | 4 | 0.343 | 8.000 | pass |
| `g_port[3].u_link.fifo.wr_gray` | `g_port[3].u_link.sclk` | `clk_core` | 4 | 0.358 | 8.000 | pass |
| `u_host.command_fifo.rd_gray` | `clk_core` | `clk_usb` | 5 | 0.432 | 13.333 | pass |
| `u_host.command_fifo.wr_gray` | `clk_usb` | `clk_core` | 5 | 0.401 | 13.333 | pass |
| `u_host.response_fifo.rd_gray` | `clk_usb` | `clk_core` | 5 | 0.531 | 13.333 | pass |
| `u_host.response_fifo.wr_gray` | `clk_core` | `clk_usb` | 5 | 0.445 | 13.333 | pass |
| `u_trace.readout_fifo.head.rd_gray` | `clk_core` | `clk_sdram` | 5 | 0.280 | 8.000 | pass |
| `u_trace.readout_fifo.head.wr_gray` | `clk_sdram` | `clk_core` | 5 | 0.306 | 8.000 | pass |
| `u_trace.trace_fifo.head.rd_gray` | `clk_sdram` | `clk_core` | 5 | 0.343 | 8.000 | pass |
| `u_trace.trace_fifo.head.wr_gray` | `clk_core` | `clk_sdram` | 5 | 0.269 | 8.000 | pass |

## Not checked

- Pad-side inputs of I/O registers (IDDRX2F data) are source-synchronous and are not part of this check.
- The Gray property of a bus is taken from the waiver file, not proved here.
- Synchronizers fed from pins or a PLL lock output have no launching register and get no routed bound.
- A signal synchronized twice into one clock (divergence), and the reconvergence of separately synchronized bits that are not a declared Gray bus, are not detected.
- Dual-clock RAM reads are accepted on their structure; that the pointers keep a word stable while it is read is left to the FIFO design and its tests.
