# Breakpoint pod build and test entry points

PYTHON ?= python3
VENV   := build/venv
PY     := $(VENV)/bin/python
export TMPDIR ?= /tmp

.PHONY: test venv pytest host-tests host-e2e model pins expected tbself host-unit host-ooc seq-unit trace-unit history-unit portb-unit lint hierarchy sim sim4 synth pnr pack full clean lut-bar

# The checks are independent, so they run side by side. Verilator builds take
# JOBS compile jobs each.
TEST_JOBS ?= 4
# CI synthesizes the whole image and packs it for the device with nextpnr's packer and
# the I/O tile check; the crossing check runs on the synthesized netlist. Place, route
# and the bitstream take 40 minutes or more, so they belong to make full, with the
# checks on the routed image.
TEST_PARTS := pytest host-tests pins expected faults tbself host-unit seq-unit trace-unit history-unit portb-unit lint hierarchy start-values sim sim4 synth pindir pack-check cdc-synth

# Each part's output is kept in build/parts and printed when the part ends; the
# summary at the end names every part with its result and time, shows the end of
# each failed part's output, and fails if any part failed or did not run.
PART_DIR := build/parts

test:
	@rm -rf $(PART_DIR); mkdir -p $(PART_DIR)
	@$(MAKE) -j $(TEST_JOBS) --output-sync=target $(TEST_PARTS:%=part-%); \
	  $(PYTHON) flow/test_summary.py $(PART_DIR) $(TEST_PARTS)

# part-NAME runs make NAME; parts that share a stage wait for the part that makes it
part-%:
	@start=$$(date +%s); $(MAKE) --no-print-directory $* > $(PART_DIR)/$*.log 2>&1; rc=$$?; \
	  echo "$$rc $$(( $$(date +%s) - start ))" > $(PART_DIR)/$*.rc; cat $(PART_DIR)/$*.log

part-pindir part-pack-check part-cdc-synth part-start-values: part-synth
part-faults: part-pytest
part-host-tests: part-pytest

venv: $(VENV)/.ok
$(VENV)/.ok: flow/requirements.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --no-cache-dir --quiet -r flow/requirements.txt
	touch $@

pytest: venv
	$(PY) -m pytest -q tests/model

# Host software tests on the fake pod. The package is installed from host/ into the
# venv first; without host/ the tests that need it fail, the fake pod's own checks
# still run, and the target fails.
host-tests: venv
	@status=0; \
	if [ -d host ]; then $(VENV)/bin/pip install --no-deps --quiet ./host || status=1; \
	else echo "host-tests: host/ is missing, so reunion_pod cannot be installed"; status=1; fi; \
	$(PY) -m pytest -q tests/host || status=1; \
	if [ $$status -ne 0 ]; then echo "host-tests: FAIL"; fi; \
	exit $$status

# The pod command line end to end on the simulation transport, each test against a
# simulation of its own (tests/host_e2e). It takes longer than CI allows, so it runs in
# the release run.
host-e2e: venv
	$(MAKE) -C tb/top host-sim JOBS=3
	$(VENV)/bin/pip install --no-deps --quiet ./host
	$(PY) tests/host_e2e/run_all.py

expected:
	$(PYTHON) model/check_expected.py

pins:
	$(PYTHON) scripts/check_pins.py

model:
	$(MAKE) -C formal/murphi

# testbenches: harness self-test, short top-level run, four-state run
tbself:
	$(MAKE) -C tb/top self-test

sim:
	$(MAKE) -C tb/top smoke

# unit benches in Icarus and Verilator, each with its planted wrong expectations
host-unit:
	sh tb/unit/host/run.sh
	bash tb/unit/fill/run.sh

# host bridge out of context on one commit's RTL, the seeds side by side; not in CI
HOST_OOC_COMMIT ?= HEAD
HOST_OOC_SEEDS ?= 1 2 3 4
host-ooc:
	bash tb/unit/host/ooc.sh $(HOST_OOC_COMMIT) build/host-ooc/$(HOST_OOC_COMMIT) $(HOST_OOC_SEEDS)

seq-unit:
	$(MAKE) -C tb/unit/seq all

trace-unit:
	$(MAKE) -C tb/unit/trace all

history-unit:
	$(MAKE) -C tb/unit/history all

portb-unit:
	$(MAKE) -C tb/unit/portb all

sim4:
	$(MAKE) -C tb/top four-state

# Verilator lint of the whole design; yosys read_slang reads it again in synth
lint:
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module pod_top \
	  flow/lint.vlt $$(cat flow/sources.f flow/sim_primitives.f)

# Every module of flow/sources.f must be instantiated under pod_top as synthesis reads
# it; the device models of flow/sim_primitives.f are not counted
HIERARCHY ?= build/hierarchy
hierarchy:
	@mkdir -p $(HIERARCHY); rm -f $(HIERARCHY)/design.json
	yosys -q -l $(HIERARCHY)/read.log -p "read_slang -f flow/sources.f -f flow/sim_primitives.f --top pod_top \
	  --keep-hierarchy $(BLACKBOX_FLAGS); write_json $(HIERARCHY)/design.json"
	$(PYTHON) flow/hierarchy.py $(HIERARCHY)/design.json --sources flow/sources.f --primitives flow/sim_primitives.f

clean:
	rm -rf build/*

# Release 2 LUT bar: release 1.1's RTL (3ba4516), on which release 2 is built, and a commit, each synthesized with its hierarchy kept,
# compared unit by unit. Release 1's range compares are first written in release 2's
# form, so the cheaper form is not counted as room for the features. LUT_BAR_EDIT=
# synthesizes release 1 as it stands.
LUT_BAR_BASE ?= 3ba4516
LUT_BAR_COMMIT ?= HEAD
LUT_BAR_EDIT ?= s/addr >= base \&\& addr <= limit;/addr >= base \&\& limit >= addr;/
lut-bar:
	bash flow/unit_sites.sh $(LUT_BAR_BASE) build/lut-bar/base $(if $(LUT_BAR_EDIT),'$(LUT_BAR_EDIT)' rtl/port/beat_match.sv)
	bash flow/unit_sites.sh $(LUT_BAR_COMMIT) build/lut-bar/commit
	$(PYTHON) flow/lut_bar.py build/lut-bar/base/sites.json build/lut-bar/commit/sites.json

# synthesis, place and route
SEED ?= 4
PLACER ?= heap
FLOORPLAN ?= flow/floorplan.py
RTL_INPUTS := @flow/sources.f @flow/sim_primitives.f flow/sources.f flow/sim_primitives.f flow/blackboxes.txt flow/synth.sh
STAGE := $(PYTHON) flow/stage.py

synth:
	$(STAGE) synth --inputs $(RTL_INPUTS) --version "yosys -V" -- bash flow/synth.sh

# TIMING=listed lets the pack step go on past a clock that misses its target, but only
# if that miss is listed in doc/known_issues.rst, and it says so in capitals. make full
# is always strict.
TIMING ?= strict
PNR_NAME = pnr-$(PLACER)$(if $(FLOORPLAN),-fp)-seed$(SEED)$(if $(filter listed,$(TIMING)),-listed)

pnr: synth
	NETLIST=$$(readlink -f build/synth/latest)/pod_top.json; \
	$(STAGE) $(PNR_NAME) --inputs $$NETLIST constraints/pod.lpf constraints/timing.lpf flow/pnr.sh flow/route.sh flow/timing_miss.sh flow/report.py flow/placement_png.py flow/route_setup.py flow/net_dump.py flow/density.py $(FLOORPLAN) $(if $(filter listed,$(TIMING)),doc/known_issues.rst) \
	  --version "nextpnr-ecp5 --version" -- NETLIST=$$NETLIST SEED=$(SEED) PLACER=$(PLACER) FLOORPLAN=$(FLOORPLAN) TIMING=$(TIMING) bash flow/pnr.sh

pack: pnr
	@test -s "$$(readlink -f build/$(PNR_NAME)/latest)/pod_top.bit" || { echo "pack: no bitstream"; exit 1; }
	@cat build/$(PNR_NAME)/latest/timing_miss.txt

# The release run of one seed: place, route and pack with every clock met, then hold,
# clock crossings, pins and the DQ7 margins on the routed image. Every check runs even when an earlier
# one fails, so a run reports in full, and the target fails if any of them failed.
full: TIMING = strict
full:
	@status=0; \
	$(MAKE) --no-print-directory pnr TIMING=strict || status=1; \
	for check in $(ROUTED_CHECKS); do \
	  $(MAKE) --no-print-directory $$check TIMING=strict || { echo "full: $$check FAILED"; status=1; }; \
	done; \
	cat $(PNR_LATEST)/summary.md || status=1; \
	if [ $$status -eq 0 ]; then echo "full: PASS, seed $(SEED), every clock met, bitstream packed, $(ROUTED_CHECKS) pass"; \
	else echo "full: FAIL, seed $(SEED)"; fi; \
	exit $$status

include flow/checks.mk
include flow/faults.mk
