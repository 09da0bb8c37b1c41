#!/bin/bash
# Clocks that missed their target in a nextpnr log, each of which must have a
# "timing miss" row in the known issues that names it
set -uo pipefail
log=${1:?nextpnr log}
issues=${2:?known issues}
out=${3:?report}

[ -s "$log" ] || { echo "timing_miss: no log $log"; exit 1; }
grep -q "Max frequency for clock" "$log" || { echo "timing_miss: no clock figures in $log"; exit 1; }

: > "$out"
unlisted=0
while read -r clock achieved target; do
  short=${clock#\$glbnet\$}
  echo "TIMING MISS, listed in doc/known_issues.rst, not a pass: $short $achieved MHz against $target MHz" >> "$out"
  if ! grep -i "timing miss" "$issues" | grep -qF "$short"; then
    echo "timing_miss: $short misses its target ($achieved MHz against $target MHz) and no timing miss row of $issues names it"
    unlisted=1
  fi
done < <(sed -n "s/^Info: Max frequency for clock *'\([^']*\)': \([0-9.]*\) MHz (FAIL at \([0-9.]*\) MHz)$/\1 \2 \3/p" "$log")

cat "$out"
exit $unlisted
