# Release 2 matcher budget, probe syntheses

Tools: yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`, as `flow/synth.sh`).

Before the release 2 RTL was written we synthesized the pieces that the budget of the
second release prices, each alone as a small module with registered outputs, to check
the plan's per-port figures. Each module was run as

```
yosys -p "read_slang <module>.sv; synth_ecp5 -top <module> -nowidelut; stat"
```

The modules are short enough to give here in full. The fill's word logic, for one
port (the four nibble tables, eight conditions, `entry` the fill's 4-bit counter):

```
always_ff @(posedge clk)
  for (int n = 0; n < 4; n++)
    for (int c = 0; c < 8; c++) begin
      logic [3:0] value, mask;
      value = user_settings[32*c + 4*n +: 4];
      mask  = user_settings[32*c + 16 + 4*n +: 4];
      words[8*n + c] <= ((entry ^ value) & mask) == 4'd0;
    end
```

The others were the same shape: a plain masked compare of the 16-bit user field for
eight conditions (`direct`), the lookup AND of four table bits with the hold-off for
eight conditions (`lookup`), two ranges written as `addr >= base && addr <= limit`
like release 1's `beat_match` (`ranges2`), the same with the limit test written as
`limit >= addr` (`ranges2b`), one 40-bit `>=` (`ge1`), and the word logic with its
counter and start (`engine`).

## Results

LUT sites count a LUT4 as one and a CCU2C as two.

| Module | LUT4 | CCU2C | LUT sites | Plan, per port |
|---|---|---|---|---|
| `word_a`, fill word logic of one port | 160 | 0 | 160 | part of about 70 |
| `engine`, word logic, counter and start | 171 | 0 | 171 | part of about 70 |
| `lookup`, 8 conditions | 16 | 0 | 16 | part of about 70 |
| `direct`, 8 masked 16-bit compares | 168 | 0 | 168 | at least 128 |
| `ranges2`, `addr <= limit` | 59 | 80 | 219 | 160 |
| `ranges2b`, `limit >= addr` | 2 | 80 | 162 | 160 |
| `ge1`, one 40-bit compare | 0 | 20 | 40 | 40 |

## What it decided

The plan gives the whole user test about 70 LUTs a port. The fill's word logic alone
takes 160, because every one of its 32 output bits is a 12-input function (four bits
each of the counter, the value and the mask), which LUT4s without wide muxes build in
five. So the tables cost about as much as plain comparators (176 against 168), and
the port estimate grows to about 380 to 400 LUT sites, or 1,510 to 1,600 for four
ports, against the bar of 1,188. The design notes of the matchers derive this, and
the miss is in the known issues. One structure that fits is a single fill engine for
all four ports, which is an architecture change and was not adopted.

The range compares cost what the plan says only when the limit test is written with
the limit on the left. Written like release 1 (`addr <= limit`), yosys builds the
second compare with 59 extra LUT4s for two ranges.

Not run: no place and route, no timing, and no synthesis of the real port. These are
estimates for the budget, and the figure that counts is the hierarchical synthesis of
both releases.
