# Pin directions of the latest synthesis; clock crossings and hold on the latest place
# and route of seed $(SEED)

PNR_LATEST   = build/$(PNR_NAME)/latest
SYNTH_LATEST = build/synth/latest

.PHONY: pindir cdc cdc-synth hold

pindir: synth
	$(PYTHON) flow/pin_direction.py --netlist $(SYNTH_LATEST)/pod_top.json --plan doc/pinout.rst

cdc: pnr
	$(PYTHON) flow/cdc_check.py --netlist $(SYNTH_LATEST)/pod_top.json --waivers flow/cdc_waivers.txt \
	  --routed $(PNR_LATEST)/routed.json --sdf $(PNR_LATEST)/routed.sdf \
	  --report $(PNR_LATEST)/report.json --markdown $(PNR_LATEST)/cdc.md

hold: pnr
	$(PYTHON) flow/hold_check.py --sdf $(PNR_LATEST)/routed.sdf --netlist $(PNR_LATEST)/routed.json \
	  --markdown $(PNR_LATEST)/hold.md

# the crossing structure alone, without routed bounds, for when no routed image exists
cdc-synth: synth
	$(PYTHON) flow/cdc_check.py --netlist $(SYNTH_LATEST)/pod_top.json --waivers flow/cdc_waivers.txt
