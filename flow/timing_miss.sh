#!/bin/bash
# Clocks that missed their target in a nextpnr log, each of which must have a
# "timing miss" row in the known issues that names it
set -uo pipefail
log=${1:?nextpnr log}
issues=${2:?known issues}
out=${3:?report}

[ -s "$log" ] || { echo "timing_miss: no log $log"; exit 1; }
grep -q "Max frequency for clock" "$log" || { echo "timing_miss: no clock figures in $log"; exit 1; }

# nextpnr prints a failing clock as Info, Warning (with --timing-allow-fail) or ERROR, so
# every prefix is read, and a clock line that is neither PASS nor FAIL fails the check.
pattern="^\(Info\|Warning\|ERROR\): Max frequency for clock *'\([^']*\)': \([0-9.]*\) MHz (\(PASS\|FAIL\) at \([0-9.]*\) MHz)$"
total=$(grep -c "Max frequency for clock" "$log")
parsed=$(grep -c "$pattern" "$log")
if [ "$total" != "$parsed" ]; then
  echo "timing_miss: $((total - parsed)) of $total clock lines in $log not understood:"
  grep "Max frequency for clock" "$log" | grep -v "$pattern"
  exit 1
fi

: > "$out"
unlisted=0
while read -r clock achieved target; do
  short=${clock#\$glbnet\$}
  echo "TIMING MISS, listed in doc/known_issues.rst, not a pass: $short $achieved MHz against $target MHz" >> "$out"
  if ! grep -i "timing miss" "$issues" | grep -qF "$short"; then
    echo "timing_miss: $short misses its target ($achieved MHz against $target MHz) and no timing miss row of $issues names it"
    unlisted=1
  fi
done < <(sed -n "s/^\(Info\|Warning\|ERROR\): Max frequency for clock *'\([^']*\)': \([0-9.]*\) MHz (FAIL at \([0-9.]*\) MHz)$/\2 \3 \4/p" "$log")

cat "$out"
exit $unlisted
