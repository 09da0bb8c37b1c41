#!/bin/bash
# Link unit testbenches in Icarus and Verilator, with the runs that must fail: a wrong
# transmitter CRC and a wrong expectation of the resync forwarding order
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

exit $status
