#!/bin/bash
# Place, route and pack the whole image, then summarize the run
set -uo pipefail
out=${STAGE_DIR:?}
netlist=${NETLIST:?}
seed=${SEED:-1}
placer=${PLACER:-heap}
top=${TOP:-pod_top}
floorplan=()
[ -n "${FLOORPLAN:-}" ] && floorplan=(--pre-place "$FLOORPLAN")

# The heap legaliser's limit of tries per cell is max(10,000, cells^2 / N), but nextpnr
# squares the cell count in a 32-bit int, which overflows beyond 46,340 cells, so this
# image gets 10,000 whatever N is. No limit at all (N = 0) kept seeds 3 and 4 of full
# run 9 in their first legalisation for 20 minutes, so the default stays.

# A listed timing miss may be packed, never a silent one (see below).
timing_options=()
[ "${TIMING:-strict}" = listed ] && timing_options=(--timing-allow-fail)

# Placement is timing-driven, routing is not. With timing-driven costs the arcs of a
# failing clock hardly pay for congestion, and router2 stalled near 5,000 overused
# wires on every seed (full runs 8 to 17). router1 without them routed seed 1 of full
# run 18 in 24 minutes. The thread count is fixed, so a run gives the same result on a
# machine with another core count.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 4 \
  --json "$netlist" \
  --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placer "$placer" --seed "$seed" "${floorplan[@]}" \
  --no-route --write "$out/placed.json" \
  --log "$out/place.log"
status=$?

if [ $status -eq 0 ]; then
  python3 flow/route_setup.py --place-log "$out/place.log" --lpf constraints/timing.lpf \
    --placed "$out/placed.json" --router router1 --timing-driven 0 \
    --out-json "$out/route_in.json" --out-lpf "$out/route.lpf"
  status=$?
fi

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
