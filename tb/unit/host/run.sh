#!/bin/sh
# Host bridge development tests in Icarus and Verilator
#
# Every run must print its PASS line, and the run with a planted wrong expectation
# must print FAIL; anything else, including a missing tool, fails the script.
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/unit
mkdir -p "$out"
cd "$root"

rtl="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
     rtl/common/async_fifo.sv rtl/common/toggle_sync.sv rtl/host/usb_fifo.sv
     rtl/host/host_proto.sv rtl/host/regbank.sv rtl/host/host_bridge.sv
     rtl/host/global_settings.sv rtl/host/port_settings.sv rtl/host/flash_spi.sv
     sim/ecp5/BB.v"
models="tb/unit/host/ft232h_model.sv tb/models/spi_flash_model.sv"

status=0

expect() {
  # expect WORD LOG: the log must hold a line starting with WORD
  if grep -q "^$1" "$2"; then
    echo "ok   $2"
  else
    echo "FAIL $2 (no $1 line)"
    status=1
  fi
}

planted() {
  # the planted run must fail on the planted check itself
  if grep -q "FAIL read 0000 gave 42504f44, expected 42504f45" "$1"; then
    echo "ok   $1 (planted miss seen)"
  else
    echo "FAIL $1 (planted miss not seen)"
    status=1
  fi
}

# Icarus
iverilog -g2012 -o "$out/fifo.vvp" -s tb_async_fifo $rtl tb/unit/host/tb_async_fifo.sv
vvp -n "$out/fifo.vvp" > "$out/fifo_icarus.log" || true
expect PASS "$out/fifo_icarus.log"

iverilog -g2012 -o "$out/host.vvp" -s tb_host $rtl $models tb/unit/host/tb_host.sv 2> "$out/icarus_build.log"
vvp -n "$out/host.vvp" > "$out/host_icarus.log" || true
expect PASS "$out/host_icarus.log"
vvp -n "$out/host.vvp" +plant_wrong > "$out/host_icarus_planted.log" || true
expect FAIL "$out/host_icarus_planted.log"
planted "$out/host_icarus_planted.log"

# Verilator
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_async_fifo \
  -Mdir "$out/vl_fifo" $rtl tb/unit/host/tb_async_fifo.sv > "$out/vl_fifo_build.log" 2>&1
"$out/vl_fifo/Vtb_async_fifo" > "$out/fifo_verilator.log" || true
expect PASS "$out/fifo_verilator.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_host \
  -Mdir "$out/vl_host" $rtl $models tb/unit/host/tb_host.sv > "$out/vl_host_build.log" 2>&1
"$out/vl_host/Vtb_host" > "$out/host_verilator.log" || true
expect PASS "$out/host_verilator.log"
"$out/vl_host/Vtb_host" +plant_wrong > "$out/host_verilator_planted.log" || true
expect FAIL "$out/host_verilator_planted.log"
planted "$out/host_verilator_planted.log"

exit $status
