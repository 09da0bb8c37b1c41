#!/bin/sh
# Host bridge development tests in Icarus and Verilator
#
# Every run must print its PASS line, and the runs with a planted wrong expectation
# or an earlier read time must fail on that check alone. A missing tool, a failed build, a crash or a
# time-out fails the script.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/host/unit
mkdir -p "$out"
cd "$root"

# no log or binary of an earlier run may stand in for this one
rm -f "$out"/*.log "$out"/*.vvp "$out/vl_fifo/Vtb_async_fifo" "$out/vl_host/Vtb_host"

rtl="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
     rtl/common/async_fifo.sv rtl/host/usb_fifo.sv
     rtl/host/host_proto.sv rtl/host/regbank.sv rtl/host/user_fill.sv rtl/host/host_bridge.sv
     rtl/host/global_settings.sv rtl/host/port_settings.sv rtl/host/flash_spi.sv
     sim/ecp5/BB.v sim/ecp5/DP16KD.v"
models="tb/unit/host/ft232h_model.sv tb/models/spi_flash_model.sv"
limit=900

status=0

fail() {
  echo "FAIL $1"
  status=1
}

for tool in iverilog vvp verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

expect() {
  # expect WORD LOG: the log must hold a line starting with WORD
  if [ -f "$2" ] && grep -q "^$1" "$2"; then
    echo "ok   $2"
  else
    fail "$2 (no $1 line)"
  fi
}

planted() {
  # the planted run must fail on the planted check and nothing else
  if grep -q "FAIL read 0000 gave 42504f44, expected 42504f45" "$1" &&
     grep -q "^FAIL tb_host: 1 errors" "$1"; then
    echo "ok   $1 (planted miss seen)"
  else
    fail "$1 (planted miss not seen alone)"
  fi
}

answer_twin() {
  # the twin expecting release 2.0's read time must fail on read timing alone
  if grep -q "FAIL read .* answered 5 clocks after the request, expected 4" "$1" &&
     grep -q "^FAIL tb_host: [0-9]* errors" "$1" &&
     ! grep "FAIL" "$1" | grep -v "answered 5 clocks after the request, expected 4" |
       grep -qv "^FAIL tb_host: "; then
    echo "ok   $1 (read time twin fails on its expectation)"
  else
    fail "$1 (read time twin did not fail on read timing alone)"
  fi
}

built() {
  # built LOG: report a failed build with its first errors
  if [ "$2" -ne 0 ]; then
    fail "$1 (build exit $2)"
    grep -i "error" "$1" | head -20
  fi
}

# Icarus
iverilog -g2012 -o "$out/fifo.vvp" -s tb_async_fifo $rtl tb/unit/host/tb_async_fifo.sv \
  > "$out/icarus_fifo_build.log" 2>&1
built "$out/icarus_fifo_build.log" $?
timeout $limit vvp -n "$out/fifo.vvp" > "$out/fifo_icarus.log" 2>&1
expect PASS "$out/fifo_icarus.log"

iverilog -g2012 -o "$out/host.vvp" -s tb_host $rtl $models tb/unit/host/tb_host.sv \
  > "$out/icarus_build.log" 2>&1
built "$out/icarus_build.log" $?
timeout $limit vvp -n "$out/host.vvp" > "$out/host_icarus.log" 2>&1
expect PASS "$out/host_icarus.log"
timeout $limit vvp -n "$out/host.vvp" +plant_wrong > "$out/host_icarus_planted.log" 2>&1
expect FAIL "$out/host_icarus_planted.log"
planted "$out/host_icarus_planted.log"
timeout $limit vvp -n "$out/host.vvp" +read_answer=4 > "$out/host_icarus_answer.log" 2>&1
answer_twin "$out/host_icarus_answer.log"

# Verilator
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_async_fifo \
  -Mdir "$out/vl_fifo" $rtl tb/unit/host/tb_async_fifo.sv > "$out/vl_fifo_build.log" 2>&1
built "$out/vl_fifo_build.log" $?
timeout $limit "$out/vl_fifo/Vtb_async_fifo" > "$out/fifo_verilator.log" 2>&1
expect PASS "$out/fifo_verilator.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module tb_host \
  -Mdir "$out/vl_host" $rtl $models tb/unit/host/tb_host.sv > "$out/vl_host_build.log" 2>&1
built "$out/vl_host_build.log" $?
timeout $limit "$out/vl_host/Vtb_host" > "$out/host_verilator.log" 2>&1
expect PASS "$out/host_verilator.log"
timeout $limit "$out/vl_host/Vtb_host" +plant_wrong > "$out/host_verilator_planted.log" 2>&1
expect FAIL "$out/host_verilator_planted.log"
planted "$out/host_verilator_planted.log"

exit $status
