#!/bin/bash
# Place, route and pack the whole image, then summarize the run
set -uo pipefail
out=${STAGE_DIR:?}
netlist=${NETLIST:?}
seed=${SEED:-1}
placer=${PLACER:-static}
top=${TOP:-pod_top}
floorplan=()
[ -n "${FLOORPLAN:-}" ] && floorplan=(--pre-place "$FLOORPLAN")

# router2: router1 did not converge on the whole image (runs/ has it)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placer "$placer" --router router2 --seed "$seed" "${floorplan[@]}" \
  --textcfg "$out/$top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --sdf "$out/routed.sdf" \
  --write "$out/routed.json" \
  --log "$out/pnr.log"
status=$?

# The summary and picture are made even when timing fails, because that is when
# they are needed.
if [ -s "$out/report.json" ] && [ -s "$out/routed.json" ]; then
  python3 flow/report.py "$out/report.json" "$out/pnr.log" > "$out/summary.md" || true
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" "$out/legend.tsv"
fi

if [ $status -ne 0 ]; then
  echo "pnr: nextpnr failed with exit code $status, see $out/pnr.log and $out/summary.md"
  exit $status
fi

ecppack --compress "$out/$top.config" "$out/$top.bit"
