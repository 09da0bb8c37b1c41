#!/bin/bash
# Route a placed image, summarize the run and pack it
set -uo pipefail
out=${STAGE_DIR:?}
top=${TOP:-pod_top}

# A listed timing miss may be packed, never a silent one (see below).
timing_options=()
[ "${TIMING:-strict}" = listed ] && timing_options=(--timing-allow-fail)

[ -s "$out/placed.json" ] || { echo "route: no placed netlist in $out"; exit 1; }

# router1 without the timing-driven cost (see flow/pnr.sh), with the clock
# constraints that nextpnr derived while placing
python3 flow/route_setup.py --place-log "$out/place.log" --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placed "$out/placed.json" --router router1 --timing-driven 0 \
  --out-json "$out/route_in.json" --out-lpf "$out/route.lpf"
status=$?

if [ $status -eq 0 ]; then
  NET_DUMP="$out/routed_nets.json" NET_DUMP_CONTINUE=1 nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --threads 4 --json "$out/route_in.json" --no-pack --no-place --no-tmdriv --router router1 \
    --lpf constraints/pod.lpf --lpf constraints/timing.lpf --lpf "$out/route.lpf" \
    "${timing_options[@]}" \
    --post-route flow/net_dump.py \
    --textcfg "$out/$top.config" \
    --report "$out/report.json" --detailed-timing-report \
    --sdf "$out/routed.sdf" \
    --write "$out/routed.json" \
    --log "$out/pnr.log"
  status=$?
  rm -f "$out/route_in.json"

  # nextpnr exits 0 even when a file it writes is cut short (a full disk, seen once),
  # so every routed output must be whole before the stage can pass.
  if [ $status -eq 0 ]; then
    python3 flow/routed_outputs.py "$out/report.json" "$out/routed.json" "$out/routed.sdf" "$out/$top.config" \
      || status=1
  fi
fi

# The summary and picture are made even when timing fails, because that is when
# they are needed. Without a routed netlist the picture and the column densities
# come from the placement.
if [ -s "$out/report.json" ] && [ -s "$out/routed.json" ]; then
  python3 flow/report.py "$out/report.json" "$out/pnr.log" > "$out/summary.md" || true
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" "$out/legend.tsv"
elif [ -s "$out/placed.json" ]; then
  python3 flow/placement_png.py "$out/placed.json" "$out/placement.png" "$out/legend.tsv"
fi
[ -s "$out/placed.json" ] && python3 flow/density.py "$out/placed.json" > "$out/density.md"

if [ $status -ne 0 ]; then
  echo "pnr: nextpnr failed with exit code $status, see $out/pnr.log and $out/summary.md"
  exit $status
fi

# Every clock that misses its target must be listed, and is reported in capitals.
bash flow/timing_miss.sh "$out/pnr.log" doc/known_issues.rst "$out/timing_miss.txt" || exit 1

ecppack --compress "$out/$top.config" "$out/$top.bit"
