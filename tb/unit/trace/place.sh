#!/bin/bash
# SDRAM controller placed and routed on its balls; every SDRAM pin register must go into its I/O cell
set -euo pipefail
cd "$(dirname "$0")/../../.."
seed=${SEED:-1}
out=build/trace/place-seed$seed
mkdir -p "$out"
export TMPDIR=/tmp

yosys -q -l "$out/synth.log" -p "
  read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
  read_slang rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv rtl/trace/sdram_lanes.sv rtl/trace/sdram_engine.sv rtl/trace/sdram_ctrl.sv tb/unit/trace/sdram_pins.sv --top sdram_pins
  synth_ecp5 -nowidelut -top sdram_pins -json $out/sdram_pins.json
"

# the SDRAM balls of the pin plan, and three more for the clock, the reset and the output
{
  grep -E '"(sdram_[a-z_]+(\[[0-9]+\])?|clk_ref|stop_ack|clk_stop)"' constraints/pod.lpf | grep -v FREQUENCY
  echo 'FREQUENCY PORT "clk_ref" 125 MHZ;'
} > "$out/sdram_pins.lpf"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --seed "$seed" \
  --json "$out/sdram_pins.json" --lpf "$out/sdram_pins.lpf" \
  --textcfg "$out/sdram_pins.config" --report "$out/report.json" --log "$out/pnr.log" > /dev/null 2>&1 \
  || { grep -E "ERROR|Max frequency" "$out/pnr.log"; exit 1; }

grep -E "^Info:\s+(TRELLIS_FF|TRELLIS_COMB|DP16KD):" "$out/pnr.log" | head -n 3
grep "Max frequency for clock" "$out/pnr.log" | tail -n 1

# The bitstream text must hold 55 output registers (CKE, command, bank, address,
# masks, data), 31 tristate and 31 input registers, and the clock's ODDRX1F. DQ7's three
# registers are fabric flops, because its ball's tile takes no I/O cell registers.
count() { grep -cE "^enum: S?IOLOGIC[A-D]\.$1\$" "$out/sdram_pins.config" || true; }
outputs=$(count "OUTREG.OUTREGMODE FF")
tristates=$(count "TSREG.OUTREGMODE FF")
inputs=$(count "FF.INREGMODE FF")
ddr=$(count "MODE IDDRX1_ODDRX1")
echo "I/O cell registers: $outputs output, $tristates tristate, $inputs input; $ddr ODDRX1F"
[ "$outputs" = 55 ] && [ "$tristates" = 31 ] && [ "$inputs" = 31 ] && [ "$ddr" = 1 ] \
  || { echo "an SDRAM pin register is not in its I/O cell"; exit 1; }
