#!/bin/bash
# Whole-design synthesis for the LFE5U-85F
set -euo pipefail
out=${STAGE_DIR:?}
top=${TOP:-pod_top}

blackboxes=""
for cell in $(grep -v '^#' flow/blackboxes.txt); do
  blackboxes="$blackboxes --blackboxed-module $cell"
done

yosys -q -l "$out/synth.log" -p "
  read_slang -f flow/sources.f -f flow/sim_primitives.f --top $top $blackboxes
  synth_ecp5 -top $top -nowidelut -json $out/$top.json
  tee -q -o $out/stat.txt stat
"
grep -qE "^ +[0-9]+ +cells" "$out/stat.txt" || { echo "synth: no cell statistics"; exit 1; }
python3 flow/synth_log.py "$out/synth.log"
