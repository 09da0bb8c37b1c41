#!/bin/bash
# Link unit testbenches in Icarus and Verilator, with the runs that must fail: a wrong
# transmitter CRC, a wrong expectation of the resync forwarding order, and the directed
# rule tests on copies of the receiver with a planted fault
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/link/unit
mkdir -p "$out"

rtl="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
     rtl/link/crc16.sv rtl/link/link_rx.sv rtl/link/record_fifo.sv
     rtl/link/link_manager.sv rtl/link/link_io.sv rtl/link/link_receiver.sv"
models="sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/DELAYG.v sim/ecp5/ECLKSYNCB.v
        sim/ecp5/EHXPLLL.v sim/ecp5/IDDRX2F.v sim/ecp5/ODDRX1F.v sim/ecp5/USRMCLK.v"
tb="tb/unit/link/link_source.sv tb/unit/link/tb_link_unit.sv"

status=0

# A run passes only with its RESULT: PASS line; anything else, a crash included, fails.
expect() {
  local want=$1 name=$2 log=$3
  shift 3
  if "$@" > "$log" 2>&1; then :; fi
  if grep -q "^RESULT: PASS" "$log"; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok    $name ($got as expected)"
  else
    echo "WRONG $name: $got, expected $want (see $log)"
    status=1
  fi
}

iverilog -g2012 -o "$out/link.vvp" $models $rtl $tb -s tb_link_unit 2> "$out/iverilog_link.log" \
  || { cat "$out/iverilog_link.log"; exit 1; }
iverilog -g2012 -o "$out/models.vvp" $models tb/unit/link/tb_ecp5_models.sv -s tb_ecp5_models \
  || exit 1

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD --top-module tb_link_unit -Mdir "$out/vl_link" -o tb_link_unit \
  $models $rtl $tb > "$out/verilator_link_build.log" 2>&1 \
  || { tail -20 "$out/verilator_link_build.log"; exit 1; }
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ecp5_models \
  -Mdir "$out/vl_models" -o tb_ecp5_models $models tb/unit/link/tb_ecp5_models.sv \
  > "$out/verilator_models_build.log" 2>&1 \
  || { tail -20 "$out/verilator_models_build.log"; exit 1; }

expect pass "models, icarus"        "$out/models_icarus.log"    vvp -n "$out/models.vvp"
expect pass "models, verilator"     "$out/models_verilator.log" "$out/vl_models/tb_ecp5_models"
expect pass "link, icarus"          "$out/link_icarus.log"      vvp -n "$out/link.vvp"
expect pass "link, verilator"       "$out/link_verilator.log"   "$out/vl_link/tb_link_unit"
expect fail "link, wrong CRC, verilator" "$out/link_wrong_crc.log" "$out/vl_link/tb_link_unit" +wrong_crc
expect fail "link, wrong forwarding order, verilator" "$out/link_wrong_order.log" \
  "$out/vl_link/tb_link_unit" +wrong_order

# directed rule tests, Icarus
rules_tb="tb/models/link_frame_pkg.sv tb/models/link_tx.sv tb/unit/link/tb_link_rules.sv"
iverilog -g2012 -o "$out/rules.vvp" $models $rtl $rules_tb -s tb_link_rules \
  2> "$out/iverilog_rules.log" || { cat "$out/iverilog_rules.log"; exit 1; }

for test in order lock slip; do
  expect pass "rule $test, icarus" "$out/rules_$test.log" vvp -n "$out/rules.vvp" +test=$test
done

# Each copy of link_rx breaks one rule, and the test of that rule must fail on it with
# the message given.
planted() {
  local name=$1 test=$2 message=$3 edit=$4
  local copy="$out/planted/$name"
  mkdir -p "$copy"
  sed "$edit" rtl/link/link_rx.sv > "$copy/link_rx.sv"
  if cmp -s rtl/link/link_rx.sv "$copy/link_rx.sv"; then
    echo "WRONG planted fault $name: the edit changed nothing"
    status=1
    return
  fi
  if ! iverilog -g2012 -o "$copy/rules.vvp" $models ${rtl/rtl\/link\/link_rx.sv/$copy/link_rx.sv} \
       $rules_tb -s tb_link_rules 2> "$copy/iverilog.log"; then
    echo "WRONG planted fault $name: does not build (see $copy/iverilog.log)"
    status=1
    return
  fi
  expect fail "rule $test, $name" "$copy/run.log" vvp -n "$copy/rules.vvp" +test=$test
  if ! grep -q "FAIL: $message" "$copy/run.log"; then
    echo "WRONG rule $test, $name: failed without \"$message\""
    status=1
  fi
}

planted lock_after_3 lock "locked [0-9]* times on runs of three" \
  's/if (good_count == 2'"'"'d3) locked <= 1'"'"'b1;/if (good_count == 2'"'"'d2) locked <= 1'"'"'b1;/'
planted slip_after_15 slip "slip asked" \
  's/localparam int SEARCH_WORDS = 16;/localparam int SEARCH_WORDS = 15;/'
planted pair_twice order "pair [0-9]* forwarded twice" \
  's/check_kind == IDLE_KIND_COUNT \&\& balance_sent \&\& pair_fresh;/check_kind == IDLE_KIND_COUNT \&\& balance_sent;/'

exit $status
