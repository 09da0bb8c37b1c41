#!/bin/bash
# Four link receivers placed and routed on the pin plan's link balls
set -euo pipefail
cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
out=build/link/place-seed$seed
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

primitives="ECLKSYNCB CLKDIVF DELAYG IDDRX2F"
blackboxed=""
for cell in $primitives; do blackboxed="$blackboxed --blackboxed-module $cell"; done

sources="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
  rtl/link/crc16.sv rtl/link/link_rx.sv rtl/link/record_fifo.sv rtl/link/link_manager.sv
  rtl/link/link_io.sv rtl/link/link_receiver.sv tb/unit/link/place_links.sv
  sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYG.v sim/ecp5/IDDRX2F.v"
sources=$(echo $sources)

yosys -q -l "$out/synth.log" -p "
  read_slang $sources --top place_links $blackboxed
  synth_ecp5 -nowidelut -top place_links -json $out/place_links.json
  tee -q -o $out/stat.txt stat
"

# pins of the harness taken from the pin plan; clk_ref is timed as clk_core
grep -E '"(clk_ref|link[0-3]_(clk|data\[[0-7]\])|trig_out\[[0-2]\]|clk_stop)"' constraints/pod.lpf \
  | grep -v FREQUENCY > "$out/place_links.lpf"
cat >> "$out/place_links.lpf" <<LPF
FREQUENCY PORT "clk_ref" 75 MHZ;
FREQUENCY PORT "link0_clk" 250 MHZ;
FREQUENCY PORT "link1_clk" 250 MHZ;
FREQUENCY PORT "link2_clk" 250 MHZ;
FREQUENCY PORT "link3_clk" 250 MHZ;
LPF

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed "$seed" \
  --json "$out/place_links.json" --lpf "$out/place_links.lpf" \
  --write "$out/routed.json" --report "$out/report.json" --sdf "$out/routed.sdf" \
  --log "$out/pnr.log" > /dev/null 2>&1 || { grep -E "ERROR" "$out/pnr.log"; exit 1; }

grep -E "Max frequency for clock|Max delay" "$out/pnr.log" | tail -n 12
python3 - "$out/routed.json" <<PY
import json, sys
design = json.load(open(sys.argv[1]))
for module in design["modules"].values():
    for name, cell in module["cells"].items():
        if cell["type"] in ("ECLKSYNCB", "CLKDIVF", "DCCA"):
            print(cell["type"], cell["attributes"].get("NEXTPNR_BEL", "?"), name)
PY

# clock crossings of the link unit, with routed bounds
cat > "$out/waivers.txt" <<WAIVE
static links[*].receiver.eclk_stop  Edge clock stop, changed only in the start-up sequence while the link is held in reset
static links[*].receiver.divider_reset  CLKDIVF and IDDRX2F reset, changed only while the edge clock is stopped
static links[*].receiver.last_good[*]  Last good cycle, frozen by the loss or the stopped clock before the manager samples it
static links[*].receiver.have_good  Frozen with the last good cycle
static links[*].receiver.loss_reason[*]  Latched by the receiver before its loss level is synchronized
gray *_gray  record_fifo pointers, converted to Gray code in a register of the writing side
WAIVE
python3 flow/cdc_check.py --netlist "$out/place_links.json" --waivers "$out/waivers.txt" \
  --routed "$out/routed.json" --sdf "$out/routed.sdf" --report "$out/report.json" \
  --markdown "$out/cdc.md"
