#!/bin/sh
# Run every case of a table and compare how it ended with the table
#
# usage: run_cases.sh TABLE BUILD_DIR PREFIX
#
# A table line is "name build expected". The case runs as
# BUILD_DIR/PREFIX_build.vvp +case=name. A passing case must exit 0 with its PASS line
# and print no violation. A failing case must exit non-zero with a FAIL line, and the
# violations and mismatches it prints must name the expected rule and no other.
set -eu

if [ "$1" = "--one" ]; then
  # one case, called by xargs below
  out=$2 prefix=$3 name=$4 build=$5
  status=0
  timeout 120 vvp -n "$out/${prefix}_$build.vvp" +case="$name" > "$out/$name.log" 2>&1 ||
    status=$?
  echo "exit $status" >> "$out/$name.log"
  exit 0
fi

table=$1
out=$2
prefix=$3

command -v vvp > /dev/null || { echo "FAIL vvp not found"; exit 1; }
[ -f "$table" ] || { echo "FAIL no table $table"; exit 1; }
grep -v '^#' "$table" | awk 'NF' > "$out/${prefix}_cases.txt"

# the table must list exactly the testbench's cases
awk '{ print $1 }' "$out/${prefix}_cases.txt" | sort > "$out/${prefix}_table.list"
vvp -n "$out/${prefix}_plain.vvp" +list | awk '$1 == "case" { print $2 }' | sort \
  > "$out/${prefix}_tb.list"
if [ ! -s "$out/${prefix}_tb.list" ] ||
   ! cmp -s "$out/${prefix}_table.list" "$out/${prefix}_tb.list"; then
  echo "FAIL the table and the testbench do not list the same cases"
  diff "$out/${prefix}_table.list" "$out/${prefix}_tb.list" || true
  exit 1
fi

# three runs at a time
awk '{ print $1, $2 }' "$out/${prefix}_cases.txt" |
  xargs -n 2 -P 3 sh "$0" --one "$out" "$prefix"

status=0
while read -r name build expected; do
  log=$out/$name.log
  code=$(sed -n 's/^exit //p' "$log" | tail -n 1)
  rules=$(sed -n -E 's/^[A-Z]+ (violation|mismatch) at [0-9.]+ ns: ([^:]+):.*/\2/p' "$log" |
          sort -u | paste -s -d ',' -)
  if [ "$expected" = "pass" ]; then
    if [ "$code" = "0" ] && [ -z "$rules" ] && grep -q "^PASS " "$log"; then
      result=ok
    else
      result=FAIL
    fi
  else
    if [ "$code" != "0" ] && [ -n "$code" ] && [ "$rules" = "$expected" ] &&
       grep -q "^FAIL " "$log"; then
      result=ok
    else
      result=FAIL
    fi
  fi
  [ "$result" = ok ] || status=1
  printf '%-4s %-18s expected %-14s exit %-3s rules %s\n' "$result" "$name" "$expected" \
    "$code" "${rules:-none}"
done < "$out/${prefix}_cases.txt"

if [ $status -eq 0 ]; then
  echo "PASS $prefix: every case ended as its table says"
else
  echo "FAIL $prefix: some cases did not end as their table says"
fi
exit $status
