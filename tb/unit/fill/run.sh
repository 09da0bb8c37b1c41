#!/bin/bash
# User-table fill bench, Icarus: the bench must pass, and its shifted-expectation twin must fail
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${BUILD:-build}/fill
mkdir -p "$out"

iverilog -g2012 -o "$out/tb_user_fill.vvp" rtl/pkg/pod_pkg.sv rtl/common/reset_copy.sv \
  rtl/host/user_fill.sv rtl/port/user_match.sv sim/ecp5/DP16KD.v tb/unit/fill/tb_user_fill.sv \
  || { echo "tb_user_fill: build failed"; exit 1; }

status=0
vvp -n "$out/tb_user_fill.vvp" > "$out/tb_user_fill.log" 2>&1
if grep -q "^tb_user_fill PASSED" "$out/tb_user_fill.log"; then echo "tb_user_fill: pass"
else echo "tb_user_fill: FAIL, see $out/tb_user_fill.log"; status=1; fi

vvp -n "$out/tb_user_fill.vvp" +wrong > "$out/tb_user_fill_wrong.log" 2>&1
if grep -q "^tb_user_fill FAILED" "$out/tb_user_fill_wrong.log" && grep -q "^FAIL port" "$out/tb_user_fill_wrong.log"
then echo "tb_user_fill, hold-off shifted by a cycle: pass (failed as it must)"
else echo "tb_user_fill, hold-off shifted by a cycle: FAIL (not caught)"; status=1; fi
exit $status
