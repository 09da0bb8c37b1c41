#!/bin/bash
# Place, route and pack the whole image
set -euo pipefail
out=${STAGE_DIR:?}
netlist=${NETLIST:?}
seed=${SEED:-1}
top=${TOP:-pod_top}

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" \
  --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placer static --seed "$seed" \
  --textcfg "$out/$top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --sdf "$out/routed.sdf" \
  --write "$out/routed.json" \
  --log "$out/pnr.log"

ecppack --compress "$out/$top.config" "$out/$top.bit"
