# Full run 12: a region for the SDRAM controller fails the legaliser

Run 12 took the netlist of runs 10 and 11 (commit e19158d, synthesis stage `c6550ff9`)
with the floorplan of commit 7e6db09: port regions holding only each port's core,
link logic and settings, and a region of 27 by 13 tiles (columns 50 to 76, rows 80 to
92) at the bottom middle for the SDRAM controller and the trace FIFO's read side.
Seeds 1 to 4 ran side by side, and a fifth run on seed 2 kept the SDRAM region
without the port regions.

Every run stopped in the heap placer's first legalisation, for example:

```
ERROR: Unable to find legal placement for cell 'u_trace.controller.held_record_TRELLIS_FF_Q_98'
  of type 'TRELLIS_FF' after 10001 attempts
```

The region held 1,470 LUT cells, 943 flip-flops and 33 distributed RAM write cells on
2,592 LUT and 2,592 flip-flop bels, 37 control sets, so it was not full by count. The
cause was not found in the time left. Since the fifth run failed the same way, the
overlap with the port regions is not it. The SDRAM region was taken out for run 13,
and `clk_sdram` stays open (known issues).
