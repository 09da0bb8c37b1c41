#!/bin/bash
# Host bridge out of context: synthesis and place-and-route of one commit's RTL
# usage: tb/unit/host/ooc.sh COMMIT OUTDIR SEED...
set -euo pipefail
[ $# -ge 3 ] || { echo "usage: ooc.sh COMMIT OUTDIR SEED..."; exit 2; }
commit=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)

for tool in git yosys nextpnr-ecp5 timeout; do
  command -v $tool > /dev/null || { echo "host ooc: $tool not found"; exit 1; }
done
git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "host ooc: no commit $commit"; exit 1; }

# sources of the commit, wrapper and clocks of this checkout
rm -rf "$out"
mkdir -p "$out/src"
git archive "$commit" rtl sim/ecp5 flow/sim_primitives.f flow/blackboxes.txt | tar -x -C "$out/src"
git rev-parse "$commit" > "$out/commit.txt"
cp "$here/host_ooc.sv" "$here/clocks.py" "$out/"
cd "$out"
sources=$(ls src/rtl/pkg/pod_pkg.sv src/rtl/common/*.sv src/rtl/host/*.sv)
primitives=$(sed 's|^|src/|' src/flow/sim_primitives.f)
blackboxes=""
for cell in $(grep -v '^#' src/flow/blackboxes.txt); do
  blackboxes="$blackboxes --blackboxed-module $cell"
done

# synthesis
# The ECP5 primitives are read from their models and kept as cells, as in the
# whole-design synthesis. Out of context there are no pins, so the FT232H port's I/O
# cell registers stay in fabric here.
yosys -q -l synth.log -p "
  read_slang $(echo $sources $primitives) host_ooc.sv --top host_ooc $blackboxes
  setattr -unset syn_useioff
  synth_ecp5 -nowidelut -top host_ooc -json host_ooc.json
  tee -q -o stat.txt stat
"
grep -qE "^ +[0-9]+ +cells" stat.txt || { echo "host ooc: no cell statistics"; exit 1; }

# place and route, seeds side by side
# The clock targets go in before packing, because an LPF out of context asks for a
# location for every port.
limit=${PNR_TIMEOUT:-1800}
pids=()
for seed in "$@"; do
  timeout "$limit" nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json host_ooc.json \
    --out-of-context --router router2 --pre-pack clocks.py --seed "$seed" \
    --report "report_$seed.json" --log "pnr_$seed.log" > /dev/null 2>&1 &
  pids+=($!)
done

rcs=()
for pid in "${pids[@]}"; do
  rc=0
  wait "$pid" || rc=$?
  rcs+=($rc)
done

# verdict per seed from the log, since nextpnr exits 0 on a missed clock
index=0
for seed in "$@"; do
  rc=${rcs[$index]}
  index=$((index + 1))
  log=pnr_$seed.log
  verdict=PASS
  [ "$rc" -eq 0 ] || verdict="FAIL (exit $rc)"
  for clock in clk usb_clk; do
    line=$(grep -E "Max frequency for clock +'$clock'" "$log" 2>/dev/null | tail -1 || true)
    if [ -z "$line" ]; then
      verdict="FAIL (no Fmax for $clock)"
    elif ! echo "$line" | grep -q "(PASS at"; then
      verdict="FAIL ($clock missed)"
    fi
    echo "seed $seed $clock: $(echo "$line" | sed 's/^[A-Za-z]*: *//')"
  done
  grep -E "Max delay posedge" "$log" 2>/dev/null | sed "s/^Info: /seed $seed crossing: /" || true
  for clock in clk usb_clk; do
    echo "seed $seed $clock worst path:"
    awk -v want="Critical path report for clock '$clock'" '
      index($0, want) { on = 1 }
      on && /Source|Sink/ { sub(/^Info: +/, "  "); print }
      on && /ns logic,/ { sub(/^Info: +/, "  "); print; exit }' "$log" 2>/dev/null || true
  done
  echo "seed $seed: $verdict"
done > summary.txt
cat summary.txt

[ "$(grep -c "^seed [0-9]*: " summary.txt)" -eq $# ] || { echo "host ooc: a seed gave no verdict"; exit 1; }
! grep -q "^seed [0-9]*: FAIL" summary.txt
