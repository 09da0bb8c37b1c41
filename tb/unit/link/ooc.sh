#!/bin/bash
# Out-of-context synthesis and place and route of the link front end and manager
set -euo pipefail
cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
out=build/link/ooc-seed$seed
mkdir -p "$out"
export TMPDIR=${TMPDIR:-/tmp}

common="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv"

# front end: link_rx, CRC and record FIFO; sclk at 166 MHz, FIFO read side at 100 MHz
yosys -q -l "$out/front_synth.log" -p "
  read_slang $common rtl/link/crc16.sv rtl/link/link_rx.sv rtl/link/record_fifo.sv tb/unit/link/ooc_link_front.sv --top ooc_link_front
  synth_ecp5 -nowidelut -top ooc_link_front -json $out/front.json
  tee -q -o $out/front_stat.txt stat
"
cat > "$out/front_clocks.py" <<PY
ctx.addClock("sclk", 166)
ctx.addClock("clk", 100)
PY
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/front.json" --pre-pack "$out/front_clocks.py" \
  --report "$out/front_report.json" --log "$out/front_pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$out/front_pnr.log"; exit 1; }

# manager, clk_core at 100 MHz
yosys -q -l "$out/manager_synth.log" -p "
  read_slang $common rtl/link/link_manager.sv --top link_manager
  synth_ecp5 -nowidelut -top link_manager -json $out/manager.json
  tee -q -o $out/manager_stat.txt stat
"
cat > "$out/manager_clocks.py" <<PY
ctx.addClock("clk", 100)
PY
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/manager.json" --pre-pack "$out/manager_clocks.py" \
  --report "$out/manager_report.json" --log "$out/manager_pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$out/manager_pnr.log"; exit 1; }

for unit in front manager; do
  grep -q "Max frequency for clock" "$out/${unit}_pnr.log" \
    || { echo "$unit: no frequency report in $out/${unit}_pnr.log"; exit 1; }
  clocks=$([ "$unit" = front ] && echo 2 || echo 1)
  echo "== $unit"
  grep -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" "$out/${unit}_pnr.log" | head -n 4
  grep "Max frequency for clock" "$out/${unit}_pnr.log" | tail -n "$clocks"
done
