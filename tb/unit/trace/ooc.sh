#!/bin/bash
# Out-of-context synthesis and place and route of trace_top, clk_core at 100 MHz, clk_sdram and clk_dq7 at 166 MHz
set -euo pipefail
cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
out=build/trace/ooc-seed$seed
mkdir -p "$out"
export TMPDIR=/tmp

rtl="rtl/pkg/pod_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/common/async_fifo.sv rtl/common/prefetch_fifo_read.sv rtl/common/prefetch_fifo.sv rtl/common/reg_slice.sv \
     rtl/trace/trace_filter.sv rtl/trace/trace_merge.sv rtl/trace/sdram_lanes.sv rtl/trace/sdram_engine.sv rtl/trace/sdram_ctrl.sv rtl/trace/trace_port.sv rtl/trace/trace_core.sv rtl/trace/trace_top.sv"

# Out of context there are no pins, so the SDRAM pin registers stay in fabric here.
# place.sh checks that they go into the I/O cells.
yosys -q -l "$out/synth.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang $rtl --top trace_top
  setattr -unset syn_useioff
  synth_ecp5 -nowidelut -top trace_top -json $out/trace_top.json
  tee -q -o $out/stat.txt stat
"

cat > "$out/clocks.py" <<PY
ctx.addClock("clk_core", 100)
ctx.addClock("clk_sdram", 166)
ctx.addClock("clk_dq7", 166)
PY

NET_DUMP="$out/routed_nets.json" NET_DUMP_CONTINUE=1 \
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/trace_top.json" --pre-pack "$out/clocks.py" --post-route flow/net_dump.py \
  --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$out/pnr.log"; exit 1; }

grep -q "Max frequency for clock" "$out/pnr.log" || { echo "no frequency report in $out/pnr.log"; exit 1; }
grep -m 4 -E "TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD" "$out/pnr.log"
grep "Max frequency for clock" "$out/pnr.log" | tail -n 2

# the worst routed path into the trace FIFO's head word, estimated as flow/path_estimate.py does
python3 flow/path_estimate.py "$out/routed_nets.json" clk_sdram 100000 > "$out/paths_clk_sdram.txt"
head_path=$(grep -n -m 1 "ns to core.trace_fifo.head.rd_data" "$out/paths_clk_sdram.txt") \
  || { echo "no path into core.trace_fifo.head.rd_data in $out/paths_clk_sdram.txt"; exit 1; }
echo "head word: ${head_path#*:}, rank $(grep -c "ns to " <(head -n "${head_path%%:*}" "$out/paths_clk_sdram.txt"))"
