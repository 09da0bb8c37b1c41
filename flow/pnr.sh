#!/bin/bash
# Place, route and pack the whole image
set -euo pipefail
out=${STAGE_DIR:?}
netlist=${NETLIST:?}
seed=${SEED:-1}
top=${TOP:-pod_top}
floorplan=${FLOORPLAN:-flow/floorplan.py}

# router1 did not converge on the whole image (243,000 arcs left after 27 minutes)

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placer static --router router2 --seed "$seed" \
  ${floorplan:+--pre-place "$floorplan"} \
  --textcfg "$out/$top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --sdf "$out/routed.sdf" \
  --write "$out/routed.json" \
  --log "$out/pnr.log"

ecppack --compress "$out/$top.config" "$out/$top.bit"
