# Unit testbench and out-of-context timing of history, latency and capture
REPO   := $(abspath ../../..)
BUILD  := $(REPO)/build/history
RTL    := $(REPO)/rtl
PYTHON ?= python3

PKG    := $(RTL)/pkg/pod_pkg.sv
UNIT   := $(RTL)/trace/history.sv $(RTL)/trace/latency.sv $(RTL)/trace/capture.sv
CHAIN  := $(REPO)/tb/unit/seq/ooc_chain.sv

SCENARIOS := $(notdir $(wildcard $(REPO)/tests/cases/traffic/*))
VARIANTS  := ooo_reads:post cable_pull:post cable_pull:edge cable_pull:inside write_lead:stop ooo_reads:stop
SYNTHETIC := burst bound overflow restart losses loss_queue
CASES     := $(SCENARIOS) $(VARIANTS) $(SYNTHETIC)
# Icarus is much slower here, so it runs a subset
ICARUS_CASES := ooo_reads cable_pull:edge cable_pull:inside write_lead:stop trace_budget burst bound restart losses stop_1mhz

name = $(subst :,_,$(1))

.PHONY: all verilator icarus wrong restart planted ooc clean
all: verilator icarus wrong restart planted

verilator: $(foreach c,$(CASES),$(BUILD)/verilator/$(call name,$(c)).pass)
icarus: $(foreach c,$(ICARUS_CASES),$(BUILD)/icarus/$(call name,$(c)).pass)

# stream and expectations of each case
define case_rule
$(BUILD)/cases/$(call name,$(1))/case.txt: make_stream.py $(wildcard $(REPO)/model/podmodel/*.py)
	@mkdir -p $$(dir $$@)
	$(PYTHON) make_stream.py $(1) $(BUILD)/cases/$(call name,$(1))
endef
$(foreach c,$(CASES),$(eval $(call case_rule,$(c))))

$(BUILD)/verilator/tb_history: tb_history.sv $(PKG) $(UNIT)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_history -Mdir $(BUILD)/verilator/obj \
	  -o $@ $(PKG) $(UNIT) tb_history.sv > $(BUILD)/verilator/build.log 2>&1

$(BUILD)/icarus/tb_history: tb_history.sv $(PKG) $(UNIT)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $(PKG) $(UNIT) tb_history.sv

$(BUILD)/verilator/%.pass: $(BUILD)/cases/%/case.txt $(BUILD)/verilator/tb_history
	$(BUILD)/verilator/tb_history +case=$(BUILD)/cases/$* +seed=3 +batch=3 > $(BUILD)/verilator/$*.log
	grep -q "tb_history PASSED" $(BUILD)/verilator/$*.log
	@grep "^tb_history" $(BUILD)/verilator/$*.log | tail -1
	@touch $@

$(BUILD)/icarus/%.pass: $(BUILD)/cases/%/case.txt $(BUILD)/icarus/tb_history
	vvp -n $(BUILD)/icarus/tb_history +case=$(BUILD)/cases/$* +seed=5 +batch=2 > $(BUILD)/icarus/$*.log
	grep -q "tb_history PASSED" $(BUILD)/icarus/$*.log
	@grep "^tb_history" $(BUILD)/icarus/$*.log | tail -1
	@touch $@

# one expected value is changed, and the testbench must fail
wrong: $(BUILD)/cases/ooo_reads/case.txt $(BUILD)/verilator/tb_history
	! $(BUILD)/verilator/tb_history +case=$(BUILD)/cases/ooo_reads +batch=3 +wrong_expectation > $(BUILD)/verilator/wrong.log
	grep "FAIL" $(BUILD)/verilator/wrong.log

# Restart of the whole prototype: every port gone, the sequencer's released cycle forgotten
# and the count back far below it, in both simulators
RESTART_MODES := whole staggered ended first twice
restart: $(foreach m,$(RESTART_MODES),$(BUILD)/restart/verilator_$(m).pass $(BUILD)/restart/icarus_$(m).pass)

$(BUILD)/restart/verilator/tb_history_restart: tb_history_restart.sv $(PKG) $(UNIT)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_history_restart -Mdir $(dir $@) \
	  -o tb_history_restart $(PKG) $(UNIT) tb_history_restart.sv > $(BUILD)/restart/verilator_build.log 2>&1

$(BUILD)/restart/icarus/tb_history_restart: tb_history_restart.sv $(PKG) $(UNIT)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $(PKG) $(UNIT) tb_history_restart.sv

$(BUILD)/restart/verilator_%.pass: $(BUILD)/restart/verilator/tb_history_restart
	$< +mode=$* > $(BUILD)/restart/verilator_$*.log
	grep -q "tb_history_restart PASSED $*" $(BUILD)/restart/verilator_$*.log
	@touch $@

$(BUILD)/restart/icarus_%.pass: $(BUILD)/restart/icarus/tb_history_restart
	vvp -n $< +mode=$* > $(BUILD)/restart/icarus_$*.log
	grep -q "tb_history_restart PASSED $*" $(BUILD)/restart/icarus_$*.log
	@touch $@

# Copies of the RTL that keep the behaviour from before the restart rules: a history that
# ignores commit_forgotten, one that lets the events of a new count commit before its first
# release, a capture that ignores released_forgotten, and one that passes the flag on to the
# histories in the cycle the capture ends. Each must fail on the line given.
PLANTED := history_old history_early capture_old capture_end_flag

file_history_old       := trace/history.sv
edit_history_old       := /input/!s/commit_forgotten\b/1'\''b0/g
mode_history_old       := whole
fail_history_old       := FAIL whole port 0: [0-9]+ pending buffer overflows

file_history_early     := trace/history.sv
edit_history_early     := s/ \&\& !hold_new))/))/
mode_history_early     := first
fail_history_early     := FAIL first port 0: [0-9]+ ring entries, expected 248

file_capture_old       := trace/capture.sv
edit_capture_old       := /input/!s/released_forgotten\b/1'\''b0/g
mode_capture_old       := ended
fail_capture_old       := FAIL ended, first capture: capture did not end

file_capture_end_flag  := trace/capture.sv
edit_capture_end_flag  := s/released_forgotten \&\& (!waiting || restart)/released_forgotten/
mode_capture_end_flag  := ended
fail_capture_end_flag  := FAIL ended, first capture, port 0: 276 entries, expected 275

planted: $(PLANTED:%=$(BUILD)/planted/%.caught)

$(BUILD)/planted/%.caught: tb_history_restart.sv $(PKG) $(UNIT)
	@mkdir -p $(BUILD)/planted/$*
	sed '$(edit_$*)' $(RTL)/$(file_$*) > $(BUILD)/planted/$*/$(notdir $(file_$*))
	! cmp -s $(RTL)/$(file_$*) $(BUILD)/planted/$*/$(notdir $(file_$*))
	iverilog -g2012 -o $(BUILD)/planted/$*/tb_history_restart \
	  $(patsubst $(RTL)/$(file_$*),$(BUILD)/planted/$*/$(notdir $(file_$*)),$(PKG) $(UNIT)) tb_history_restart.sv
	! vvp -n $(BUILD)/planted/$*/tb_history_restart +mode=$(mode_$*) > $(BUILD)/planted/$*/run.log
	! grep -q "tb_history_restart PASSED" $(BUILD)/planted/$*/run.log
	grep -qE "$(fail_$*)" $(BUILD)/planted/$*/run.log
	@echo "$*: caught, first: $$(grep -m1 FAIL $(BUILD)/planted/$*/run.log)"
	@touch $@

SEED ?= 1
ooc: $(BUILD)/ooc/pnr_$(SEED).log

$(BUILD)/ooc/history_ooc.json: history_ooc_top.sv $(PKG) $(UNIT) $(CHAIN)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log \
	  -p "read_slang $(PKG) $(UNIT) $(CHAIN) history_ooc_top.sv --top history_ooc_top" \
	  -p "synth_ecp5 -nowidelut -top history_ooc_top -json $@" \
	  -p "tee -o $(BUILD)/ooc/stat.txt stat"
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth_hier.log \
	  -p "read_slang --keep-hierarchy $(PKG) $(UNIT) $(CHAIN) history_ooc_top.sv --top history_ooc_top" \
	  -p "synth_ecp5 -nowidelut -noflatten -top history_ooc_top" \
	  -p "tee -o $(BUILD)/ooc/stat_hier.txt stat"

# nextpnr prints an estimate after placement and the routed figure last; only the last counts
$(BUILD)/ooc/pnr_%.log: $(BUILD)/ooc/history_ooc.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed $* \
	  --json $< --report $(BUILD)/ooc/report_$*.json --log $@.tmp > /dev/null 2>&1 || true
	grep -q "Max frequency for clock" $@.tmp
	@if grep "Max frequency for clock" $@.tmp | tail -1 | grep -q "FAIL at"; then grep "Max frequency" $@.tmp; \
	  echo "ooc: timing missed, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	grep "Max frequency for clock" $@ | tail -1

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/icarus $(BUILD)/cases $(BUILD)/ooc $(BUILD)/restart $(BUILD)/planted
