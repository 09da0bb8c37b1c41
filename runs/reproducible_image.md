# Reproducible image

Two clean clones of commit e05e303 (release 2.0), in two different folders, each ran
`make full SEED=2` with an empty HOME, side by side on one machine while other jobs ran
(load average 7 to 46). Tools: yosys 0.69, nextpnr-ecp5 0.11.1, ecppack of the same
Trellis database.

Both runs ended with `full: PASS, seed 2, every clock met, bitstream packed,
hold-routed cdc-routed pins-routed dq7-margin pass` and the same figures as seed 2 of
full run 28: `clk_core` 77.2, `clk_sdram` 167.5, `clk_usb` 127.4 MHz, link clocks
143.6, 147.0, 162.4 and 166.4 MHz. Each took about two hours under that load.

| Output | Same in both clones |
|---|---|
| synthesized netlist `pod_top.json` (synthesis key `8e2d19bd`) | yes, byte for byte |
| placed netlist `placed.json` | yes |
| routed netlist `routed.json` | all but 16 bytes: the `input/lpf` attribute names the stage folder |
| `routed.sdf` | yes |
| `pod_top.config` | yes |
| `pod_top.bit`, 1.71 MB | yes, SHA-256 `3d22bec4558f5e92...` |

The heap placer's iterations and the router's progress lines were identical in both
logs line for line, although nextpnr ran with four threads.

## The one difference

The stage folders had different keys (`0738acb8` and `c81561d2`). `flow/stage.py`
hashed each input's path with its content, and the place and route stage gets the
netlist as an absolute path, in its inputs and in its command line, so the clone's own
folder went into the key. A clone elsewhere therefore never reused a stage, and the
routed netlist's `input/lpf` attribute, which names the stage folder, differed. The
key now replaces the build folder's real location with `build/` before hashing
(`tests/model/test_stage.py`: two clones with equal content share a key, changed
content changes it; the first test fails on the old `stage.py`).

## Release 1.1

Release 1.1's record found a bitstream that differed between a clean clone and the
working checkout. That working-checkout bitstream had been routed a second time by hand
from its placement after a full disk, so the two did not come from one procedure. We
did not rebuild release 1.1 to settle it; the runs above show that the flow itself
gives one image from one commit.
