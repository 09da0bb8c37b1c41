#!/bin/bash
# Whole-design synthesis for the LFE5U-85F
set -euo pipefail
out=${STAGE_DIR:?}
top=${TOP:-pod_top}

blackboxes=""
for cell in $(grep -v '^#' flow/blackboxes.txt); do
  blackboxes="$blackboxes --blackboxed-module $cell"
done

# Synchronous resets and sets are mapped into the logic ahead of each flip-flop rather
# than onto its LSR pin. nextpnr gives all flip-flops of a slice tile one clock and one
# LSR net, so each reset cone of a few flops took whole tiles of its own: 164 such control
# sets in release 2.5's netlist, and the heap legaliser then found no free tile for some
# of them on any seed (full runs 34 and 35).
yosys -q -l "$out/synth.log" -p "
  read_slang -f flow/sources.f -f flow/sim_primitives.f --top $top $blackboxes
  synth_ecp5 -top $top -nowidelut -run :map_ffs
  dfflegalize -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r
  synth_ecp5 -top $top -nowidelut -json $out/$top.json -run map_ffs:
  tee -q -o $out/stat.txt stat
"
grep -qE "^ +[0-9]+ +cells" "$out/stat.txt" || { echo "synth: no cell statistics"; exit 1; }
python3 flow/synth_log.py "$out/synth.log"
