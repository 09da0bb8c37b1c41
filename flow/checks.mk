# Pin directions of the latest synthesis; clock crossings, hold and pins on the latest place
# and route of seed $(SEED)

PNR_LATEST   = build/$(PNR_NAME)/latest
SYNTH_LATEST = build/synth/latest

.PHONY: pindir pack-check paths routed-paths cdc cdc-synth hold hold-routed cdc-routed pins-routed dq7-margin io-paths start-values

# checks that make full runs on the routed image of the seed, whether or not it met timing
ROUTED_CHECKS := hold-routed cdc-routed pins-routed dq7-margin

pindir: synth
	$(PYTHON) flow/pin_direction.py --netlist $(SYNTH_LATEST)/pod_top.json --plan doc/pinout.rst

# the Trellis database that ecppack reads
TRELLIS_DB ?= $(shell dirname "$$(command -v ecppack)")/../share/trellis/database/ECP5

# nextpnr's packer alone (about 15 s): I/O cell registers, edge clocks and the pin
# constraints must be legal before any placement. A register pair that cannot share an
# I/O cell stops here rather than at the start of a place and route run.
pack-check: synth
	@mkdir -p build/pack-check
	@nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(SYNTH_LATEST)/pod_top.json \
	  --lpf constraints/pod.lpf --lpf constraints/timing.lpf --pack-only \
	  --write build/pack-check/packed.json --log build/pack-check/pack.log > /dev/null 2>&1 \
	  || { echo "pack-check: FAIL, nextpnr could not pack the netlist:"; grep -E "^ERROR" build/pack-check/pack.log; exit 1; }
	@grep -q "Program finished normally" build/pack-check/pack.log || { echo "pack-check: FAIL, nextpnr did not finish"; exit 1; }
	@$(PYTHON) flow/io_tiles.py --netlist build/pack-check/packed.json --database $(TRELLIS_DB) --device LFE5U-85F
	@echo "pack-check: PASS, the netlist packs (placement and routing not run):"
	@sed -n '/Device utilisation/,/^$$/p' build/pack-check/pack.log | grep -E "TRELLIS_(COMB|FF|IO|RAMW)|DP16KD|IOLOGIC"

# Longest estimated paths of CLOCK after placement of seed SEED with the floorplan
# (nextpnr places, flow/net_dump.py writes every net's predicted delays and stops it)
CLOCK ?= clk_sdram
paths: synth
	@mkdir -p build/paths
	NET_DUMP=build/paths/seed$(SEED).json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 4 \
	  --json $(SYNTH_LATEST)/pod_top.json --lpf constraints/pod.lpf --lpf constraints/timing.lpf \
	  --placer $(PLACER) --seed $(SEED) $(if $(FLOORPLAN),--pre-place $(FLOORPLAN)) \
	  --pre-route flow/net_dump.py --log build/paths/seed$(SEED).log > /dev/null
	$(PYTHON) flow/path_estimate.py build/paths/seed$(SEED).json $(CLOCK) 20 | tee build/paths/seed$(SEED)_$(CLOCK).txt

cdc: pnr
	$(MAKE) --no-print-directory cdc-routed

cdc-routed:
	@test -s $(PNR_LATEST)/routed.json || { echo "cdc: no routed image in $(PNR_LATEST)"; exit 1; }
	$(PYTHON) flow/cdc_check.py --netlist $(SYNTH_LATEST)/pod_top.json --waivers flow/cdc_waivers.txt \
	  --routed $(PNR_LATEST)/routed.json --sdf $(PNR_LATEST)/routed.sdf \
	  --report $(PNR_LATEST)/report.json --markdown $(PNR_LATEST)/cdc.md

hold: pnr
	$(MAKE) --no-print-directory hold-routed

hold-routed:
	@test -s $(PNR_LATEST)/routed.sdf || { echo "hold: no routed SDF in $(PNR_LATEST)"; exit 1; }
	$(PYTHON) flow/hold_check.py --sdf $(PNR_LATEST)/routed.sdf --netlist $(PNR_LATEST)/routed.json \
	  --markdown $(PNR_LATEST)/hold.md

# the crossing structure alone, without routed bounds, for when no routed image exists
cdc-synth: synth
	$(PYTHON) flow/cdc_check.py --netlist $(SYNTH_LATEST)/pod_top.json --waivers flow/cdc_waivers.txt

# the longest routed paths of one clock, from the routed delays of the last run
routed-paths:
	$(PYTHON) flow/path_estimate.py $(PNR_LATEST)/routed_nets.json $(CLOCK) 20 | tee $(PNR_LATEST)/paths_$(CLOCK).txt

# Every I/O cell of the last routed image against the pin plan, whichever of the RTL or
# nextpnr made it. Place and route is not started here, so a missing image fails.
pins-routed:
	@test -s $(PNR_LATEST)/routed.json || { echo "pins-routed: FAIL, no routed image $(PNR_LATEST)/routed.json"; exit 1; }
	$(PYTHON) scripts/check_pins.py --placed $(PNR_LATEST)/routed.json

# DQ7's write and read margins from the routed delays of its fabric flops
dq7-margin:
	@for file in routed.json routed.sdf; do test -s $(PNR_LATEST)/$$file || { echo "dq7-margin: FAIL, no $(PNR_LATEST)/$$file"; exit 1; }; done
	$(PYTHON) flow/dq7_margin.py --netlist $(PNR_LATEST)/routed.json --sdf $(PNR_LATEST)/routed.sdf

# Routed delays between each ball and its fabric registers, for the interface budgets
io-paths:
	@for file in routed.json routed.sdf; do test -s $(PNR_LATEST)/$$file || { echo "io-paths: FAIL, no $(PNR_LATEST)/$$file"; exit 1; }; done
	$(PYTHON) flow/io_paths.py --netlist $(PNR_LATEST)/routed.json --sdf $(PNR_LATEST)/routed.sdf

# Start values against reset values, on the design after proc and opt and before any
# mapping, and against REGSET of the synthesized flip-flops. The case with a start value
# that differs from its asynchronous reset value must fail on that register.
START := build/start-values
BLACKBOX_FLAGS := $(foreach cell,$(shell grep -v '^\#' flow/blackboxes.txt),--blackboxed-module $(cell))

start-values: synth
	@mkdir -p $(START)
	yosys -q -l $(START)/design.log -p "read_slang -f flow/sources.f -f flow/sim_primitives.f --top pod_top \
	  $(BLACKBOX_FLAGS); proc; opt; write_json $(START)/design.json"
	$(PYTHON) flow/start_values.py $(START)/design.json --mapped $(SYNTH_LATEST)/pod_top.json
	yosys -q -l $(START)/agree.log -p "read_slang tests/cases/start_values/agree.sv --top agree; proc; opt; \
	  write_json $(START)/agree.json"
	$(PYTHON) flow/start_values.py $(START)/agree.json
	yosys -q -l $(START)/disagree.log -p "read_slang tests/cases/start_values/disagree.sv --top disagree; proc; opt; \
	  write_json $(START)/disagree.json"
	@if $(PYTHON) flow/start_values.py $(START)/disagree.json > $(START)/disagree.txt 2>&1; then \
	  echo "start-values: a start value away from its reset value passed"; exit 1; fi
	@grep -q "held\[0\] starts at 1 but its async reset value is 0" $(START)/disagree.txt \
	  || { echo "start-values: the disagreeing case failed for another reason"; cat $(START)/disagree.txt; exit 1; }
	@echo "start-values: the disagreeing case failed as it should:"; grep -A1 "FAIL" $(START)/disagree.txt
