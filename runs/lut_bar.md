# LUT bar of the second release

Tools: yosys 0.69 (`read_slang --keep-hierarchy`, `synth_ecp5 -nowidelut -noflatten`),
run by `make lut-bar` (`flow/unit_sites.sh`, `flow/unit_sites.py`, `flow/lut_bar.py`).
Each unit's LUT sites are summed over all its instances, one site for a LUT4, two for a
CCU2C and six for a `TRELLIS_DPR16X4`.

## Result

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
shared by the four ports changes the hold-off and the plan and was not built.
