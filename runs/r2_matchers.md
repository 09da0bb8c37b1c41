# Release 2 matchers: ranges 16 and 17 and the user test

Tools: yosys 0.69 (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`).
LUT sites count each LUT4 once, each CCU2C twice and each `TRELLIS_DPR16X4` six times.

## The port core alone

We synthesized `port_core` of release 1.0 (90a2891) and of this branch with their
hierarchy kept, sources as in `tb/unit/portb/Makefile`, before anything else was
built on the two features. The figures are for one port.

| Unit | 90a2891 LUT sites | This branch | Change | DP16KD |
|---|---:|---:|---:|---:|
| `beat_match` | 2,623 (1,343 LUT4, 640 CCU2C) | 2,876 (1,436 LUT4, 720 CCU2C) | +253 | 0 |
| `txn_match` | 332 | 341 | +9 | 0 |
| `user_match` | | 178 (178 LUT4) | +178 | 4 |
| `ctx_pipeline` | 2,689 | 2,683 | -6 | 6 |

The release 1 matchers measure 2,955 LUT sites a port here, 15 fewer than the port
core record, so the bar is a tenth of 4 x 2,955, that is 1,182 LUT sites for four
ports. The two features add 440 a port in these three units alone, 1,760 for four
ports, before the settings registers and the read path. The bar is missed by this
count already.

The range compares take the 80 CCU2C (160 sites) that the plan expected. The other
93 LUT4 of `beat_match` are the wider range sets of the eight conditions. `user_match`
maps its four tables to one DP16KD each with no LUT RAM, and almost all of its 178
LUT4 are the fill's word logic. Each of the 32 reject bits of an entry is a function
of the 4-bit entry counter and the condition's 4-bit value and mask nibbles, twelve
inputs, which no fewer than four LUT4 can make, so the word logic costs at least
128 LUT4 a port however it is written. The plan's 70 for the whole user test did not
count this.
