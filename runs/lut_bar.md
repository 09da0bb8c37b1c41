# LUT bar of the second release

Tools: yosys 0.69 (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`),
run by `make lut-bar` (`flow/unit_sites.sh`, `flow/unit_sites.py`, `flow/lut_bar.py`).
Each unit's LUT sites are summed over all its instances, one site for a LUT4, two for a
CCU2C and six for a `TRELLIS_DPR16X4`.

## Result on release 1.1's base

Release 2 is built on release 1.1, so `make lut-bar` now takes release 1.1's RTL
(3ba4516) as its base, with `limit >= addr` as below. Release 2 is a20674e, the shared
fill with the copy RAM taking the bank's `set_data` without a clearing multiplexer.
Every unit whose count changed:

| Unit | Release 1.1 | Release 2 | Change |
|---|---:|---:|---:|
| `beat_match` | 8,560 | 9,296 | +736 |
| `user_fill` | | 95 | +95 |
| `ctx_pipeline` | 10,680 | 10,732 | +52 |
| `user_match` | | 36 | +36 |
| `port_settings` | 576 | 612 | +36 |
| `txn_match` | 1,328 | 1,364 | +36 |
| `trace_filter` | 5,484 | 5,504 | +20 |
| `port_readout` | 3,141 | 3,152 | +11 |
| `port_core` | 2,088 | 2,092 | +4 |
| `regbank` | 806 | 779 | -27 |

```
release 1 matchers, 4 ports: 9888 LUT sites
bar: 988 LUT sites
added over the units that grow: 1026 LUT sites (net change +999)
lut_bar: FAIL, 1026 is not under 988
```

The bar is missed by 38. The run from release 1.0 below counted 65 sites of release
1.1's fixes in `ctx_front`, `link_manager`, `prefetch_fifo_read`, the SDRAM units and
`sync_bit`, which the features do not touch; against release 1.1 these units are
equal. The engine fell from 130 to 95 sites when the copy's write data lost its
clearing multiplexer (87 LUT4 and 4 CCU2C now). Four attempts at the user test have
now been made: three forms of the per-port fill's word logic (178, 178 and 242 a port)
and the shared engine, which took the added total from 1,672 to 1,026. What is left
over the bar is the ranges' 736 and about 290 for the user test's lookups and gates,
the settings and the trace filter, and no further form of that logic was found that
keeps the function.

## Release 2.1

`make lut-bar LUT_BAR_COMMIT=bb5a050` (release 2.1's RTL) against the same base:

```
unit                   release 1 release 2  change
beat_match                  8560      9296    +736
ctx_pipeline               10680     10702     +22
flash_spi                     99        97      -2
port_core                   2088      2092      +4
port_readout                3141      3152     +11
port_settings                576       612     +36
regbank                      806       763     -43
trace_filter                5484      5504     +20
trace_merge                 1272      1292     +20
txn_match                   1328      1364     +36
user_fill                      0        95     +95
user_match                     0        36     +36
release 1 matchers, 4 ports: 9888 LUT sites
bar: 988 LUT sites
added over the units that grow: 1016 LUT sites (net change +971)
block RAMs added beside the bar: 17 DP16KD (user_fill 1, user_match 16)
lut_bar: FAIL, 1016 is not under 988
```

Against release 2.0 (1,026), three closure changes moved the count: the context
pipeline chooses its forwarded entry at the end of C1 (`ctx_pipeline` +52 to +22), the
trace merge keeps a head register a port (`trace_merge` 0 to +20; e1bd609 alone gave
+11, and the held host stop adds the rest), and the host bridge registers its read
decode and the flash master's bus decode (`regbank` -27 to -43, `flash_spi` -2, which
the count leaves out as a shrinking unit). The bar is missed by 28. The block RAM line
is new in `flow/lut_bar.py`: it states the user test's 17 block RAMs beside the LUT
sites, since the bar itself counts LUT sites only.

## Result with the shared fill, from release 1.0

Release 1.0 is 90a2891 with `limit >= addr` as below, and release 2 is 914b99a, whose
user tables are filled by one engine for the four ports (run record Shared user-table
fill). Every unit whose count changed:

| Unit | Release 1.0 | Release 2 | Change |
|---|---:|---:|---:|
| `beat_match` | 8,560 | 9,296 | +736 |
| `user_fill` | | 130 | +130 |
| `trace_filter` | 5,452 | 5,504 | +52 |
| `user_match` | | 36 | +36 |
| `port_settings` | 576 | 612 | +36 |
| `txn_match` | 1,328 | 1,364 | +36 |
| `ctx_front` | 2,920 | 2,940 | +20 |
| `link_manager` | 520 | 536 | +16 |
| `ctx_pipeline` | 10,717 | 10,732 | +15 |
| `port_core` | 2,080 | 2,092 | +12 |
| `port_readout` | 3,141 | 3,152 | +11 |
| `prefetch_fifo_read` | 341 | 348 | +7 |
| `sdram_engine` | 1,084 | 1,088 | +4 |
| `sync_bit` | 111 | 114 | +3 |
| `sdram_lanes` | 106 | 108 | +2 |
| `sdram_ctrl` | 0 | 1 | +1 |
| `prefetch_fifo` | 54 | 51 | -3 |
| `sequencer` | 3,948 | 3,945 | -3 |
| `hit_collect` | 336 | 332 | -4 |
| `pod_top` | 62 | 58 | -4 |
| `reset_sync` | 22 | 20 | -2 |
| `latency` | 2,401 | 2,389 | -12 |
| `regbank` | 806 | 765 | -41 |
| `trace_merge` | 1,352 | 1,272 | -80 |

```
release 1 matchers, 4 ports: 9888 LUT sites
bar: 988 LUT sites
added over the units that grow: 1117 LUT sites (net change +968)
lut_bar: FAIL, 1117 is not under 988
```

The bar is still missed, by 129 LUT sites. `user_fill` is one instance with one
DP16KD (the copy) and `user_match` keeps its 16, so the image holds 157 block RAMs.
The user test now costs 166 LUT sites for the pod where it cost 712, and
`port_settings` lost its 36 of COND_USER decode.

This state holds release 1.1, so `ctx_front`, `link_manager`, `port_core`,
`prefetch_fifo_read`, `sync_bit` and the SDRAM units grow by 65 through release 1.1's
fixes, not through the features. Release 1.1 (fa9d189), synthesized the same way with
the same edit, against 914b99a gives 1,061 added, 73 over the bar:

```
beat_match                  8560      9296    +736
ctx_pipeline               10680     10732     +52
port_core                   2088      2092      +4
port_readout                3141      3152     +11
port_settings                576       612     +36
regbank                      806       765     -41
trace_filter                5484      5504     +20
txn_match                   1328      1364     +36
user_fill                      0       130    +130
user_match                     0        36     +36
added over the units that grow: 1061 LUT sites (net change +1020)
lut_bar: FAIL, 1061 is not under 988
```

The `make lut-bar` target was not run as one command for these figures: release
1.0's synthesis was run once by `flow/unit_sites.sh` with the target's edit and
compared with each commit's synthesis by `flow/lut_bar.py`, the same three steps.

### Changes tried after the engine

| Commit | Change | Added | Kept |
|---|---|---:|---|
| 62e316a | the shared engine | 1,127 | yes |
| 914b99a | hold flags decoded from the walk state, not registered in the engine | 1,117 | yes |
| 9a7eef6 | beat test takes the user lookup at C6 and drops the accumulator's user gate | 1,142 | no, reverted in 5a4c64f |

In 9a7eef6 `beat_match` grew by 40 and `ctx_pipeline` shrank by 30, below release 1,
so the design as a whole grew by 10 and the check counted only the growth.

The other release 2 additions were read for a shorter form of the same function and
none was found that is not also a change of release 1's own logic. `txn_match` (+9 a
port) is one more input on each condition's final AND, `port_settings` (+9 a port)
the decode of offsets 0xA0 to 0xA7, `user_match` (9 a port) one four-input NOR per
condition with the hold-off on the flip-flops' synchronous reset, and `port_readout`
one more status bit in its read multiplexer. The range-set test of `beat_match` and
`trace_filter` (`select == 0 || (select & hits) != 0`) would take fewer LUTs with
the empty-set flag stored when the condition is written (not synthesized), but that
test is
release 1's, and the saving would pass as room for the features, as the limit compare
would have, so it was not made. In `user_fill`, zeroing only the mask halves of the
copy during the reset walk would save 16 LUT4 with the same tables, because a word
with a zero mask rejects nothing, but the fill's definition clears the whole copy.
Neither was built.

## Result of 2fef0b3, per-port fill

Release 1.0 is 90a2891 with its range compares written as release 2 writes them
(`limit >= addr`), and release 2 is 2fef0b3. Every unit whose count changed:

| Unit | Release 1.0 | Release 2 | Change |
|---|---:|---:|---:|
| `beat_match` | 8,560 | 9,296 | +736 |
| `user_match` | | 712 | +712 |
| `port_settings` | 576 | 648 | +72 |
| `trace_filter` | 5,452 | 5,504 | +52 |
| `ctx_pipeline` | 10,717 | 10,766 | +49 |
| `txn_match` | 1,328 | 1,364 | +36 |
| `port_readout` | 3,141 | 3,152 | +11 |
| `sequencer` | 3,948 | 3,952 | +4 |
| `sdram_engine` | 1,084 | 1,083 | -1 |
| `regbank` | 806 | 767 | -39 |

```
release 1 matchers, 4 ports: 9888 LUT sites
bar: 988 LUT sites
added over the units that grow: 1672 LUT sites (net change +1632)
lut_bar: FAIL, 1672 is not under 988
```

The bar is missed by 684 LUT sites. The release 1 matchers measure 2,472 a port in
this form, so the bar is a tenth of 9,888 rather than 1,188. `user_match` has its 16
DP16KD and no LUT RAM, and the image goes from 140 to 156 block RAMs. The same figures
came from bd01bd1, whose tables were inferred at 2,048 by 9.

Per port, the two ranges and the wider range sets take 184 sites in `beat_match`
(160 of them the four carry chains), the user test 178 (160 of them the fill's word
logic), and the settings, the trace filter's range set and the pipeline's user field
about 45 together. The ranges and their selects alone use 736 of the 988.

## Against release 1 as it stands

With release 1 synthesized unedited, `beat_match` measures 10,492 and shrinks by 1,196
in release 2, because `addr <= limit` costs about 30 LUT4s a range beside the carry
chain. A unit that shrinks is not counted, so the check then reports 936 against a bar
of 1,182 and passes, while the features cost as much as before. That is why
`make lut-bar` edits release 1's compare first. The edit must change the file, or the
run stops.

## First run and what failed

The first `make lut-bar` (commit 2d32a07) stopped in release 1's synthesis with
`blackboxes: command not found`, because `flow/unit_sites.sh` was edited while bash was
still reading it. It was run again unchanged.

## Checks of the check

`tests/model/test_lut_bar.py` runs both scripts on inputs in `tests/cases/lut_bar/`:
a release 2 under the bar passes, and one over it, one without `beat_match`, one with
the user tables in LUT RAM, a missing file, statistics with an unmapped `$mem_v2`
cell and statistics without modules each fail (8 tests, all pass).

## Not done

Fewer LUTs for the fill's word logic were tried three ways in `user_match` alone: the
masked compare as written (178 LUT4), written as `(entry & mask) != (value & mask)` and
as an OR reduction (178 each), and as a chain of four terms with kept intermediate
nets (242). Each of the 32 bits is a function of 12 inputs, so four LUT4 a bit is the
floor, 128 a port, which would still leave the total over the bar. A fill engine
shared by the four ports changes the hold-off and the plan and was not built at
2fef0b3. It is built since, with the result at the top of this record.
