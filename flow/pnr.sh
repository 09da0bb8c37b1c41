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

# The heap legaliser's limit of tries per cell is max(10,000, cells^2 / N), with the
# square taken in a 32-bit int that wraps: with the default N of 8 it was 77,047,017 for
# release 2.4's netlist and 147,157,896 for release 2.5's (118,584 cells). A cell that
# cannot be placed then holds the run for hours (full run 34, 80 minutes on every seed).
# N of 2,000,000,000 gives 10,000 whatever the count, so such a run fails within minutes
# and names the cell. Release 2.4's netlist passes its first legalisation with either
# limit (seed 1, 270 s). No limit at all (N = 0) kept seeds 3 and 4 of full run 9 there
# for 20 minutes.

# Placement is timing-driven, routing is not. With timing-driven costs the arcs of a
# failing clock hardly pay for congestion, and router2 stalled near 5,000 overused
# wires on every seed (full runs 8 to 17). router1 without them routed seed 1 of full
# run 18 in 24 minutes. The thread count is fixed, so a run gives the same result on a
# machine with another core count.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 4 \
  --json "$netlist" \
  --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
  --placer "$placer" --seed "$seed" "${floorplan[@]}" \
  --placer-heap-cell-placement-timeout 2000000000 \
  --no-route --write "$out/placed.json" \
  --log "$out/place.log"
status=$?

[ $status -eq 0 ] || { echo "pnr: placement failed with exit code $status, see $out/place.log"; exit $status; }

bash flow/route.sh
