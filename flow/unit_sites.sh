#!/bin/bash
# Hierarchical synthesis of one commit's RTL, LUT sites per unit
# usage: flow/unit_sites.sh COMMIT OUTDIR [SED-EXPRESSION FILE]
set -euo pipefail
[ $# -eq 2 ] || [ $# -eq 4 ] || { echo "usage: unit_sites.sh COMMIT OUTDIR [SED-EXPRESSION FILE]"; exit 2; }
commit=$1
out=$2

git rev-parse --verify -q "$commit^{commit}" > /dev/null || { echo "unit_sites: no commit $commit"; exit 1; }
rm -rf "$out/src"
mkdir -p "$out/src"
git archive "$commit" rtl sim/ecp5 flow/sources.f flow/sim_primitives.f flow/blackboxes.txt \
  | tar -x -C "$out/src"
git rev-parse "$commit" > "$out/commit.txt"

# An edit of one source, such as release 1's range compares written in release 2's
# form, must change that file, or the run stops.
if [ $# -eq 4 ]; then
  cp "$out/src/$4" "$out/unedited"
  sed -i "$3" "$out/src/$4"
  if cmp -s "$out/src/$4" "$out/unedited"; then
    echo "unit_sites: the edit '$3' does not change $4"; exit 1
  fi
  echo "$4: $3" >> "$out/commit.txt"
fi

blackboxes=""
for cell in $(grep -v '^#' "$out/src/flow/blackboxes.txt"); do
  blackboxes="$blackboxes --blackboxed-module $cell"
done

# The hierarchy is kept, so every instance is its own module and nothing is shared
# across a unit's boundary.
rm -f "$out/stat.json"
(cd "$out/src" && TMPDIR=${TMPDIR:-/tmp} yosys -q -l ../synth.log -p "
  read_slang --keep-hierarchy -f flow/sources.f -f flow/sim_primitives.f --top pod_top $blackboxes
  synth_ecp5 -top pod_top -nowidelut -noflatten
  tee -q -o ../stat.json stat -json
")
python3 "$(dirname "$0")/unit_sites.py" "$out/stat.json" > "$out/sites.json"
