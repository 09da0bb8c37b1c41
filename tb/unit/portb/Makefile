# Port core testbench against the reference model, and its out-of-context timing
REPO   := $(abspath ../../..)
BUILD  := $(REPO)/build/portb
PYTHON ?= python3

RTL := $(REPO)/rtl/pkg/pod_pkg.sv $(REPO)/rtl/port/beat_match.sv $(REPO)/rtl/port/txn_match.sv $(REPO)/rtl/port/user_match.sv \
       $(REPO)/sim/ecp5/DP16KD.v \
       $(addprefix $(REPO)/rtl/portb/,event_split.sv burst_addr.sv ctx_queue.sv ctx_front.sv \
       ctx_pipeline.sv port_core.sv)

SCENARIOS := $(notdir $(wildcard $(REPO)/tests/cases/traffic/*))
DIRECTED  := $(notdir $(wildcard $(REPO)/tests/cases/portb/*))
CASES     := $(foreach s,$(SCENARIOS),$(foreach p,0 1 2 3,$(s)_p$(p))) \
             $(foreach s,$(DIRECTED),$(s)_p0)
# a few cases again with entries held back at random, and a holdoff line with so few
# records that its walk must restart to cover them
GAP_CASES := ooo_reads_p0 write_lead_p1 cable_pull_p1 anomalies_p3 full_256_p3 link_events_p0 \
             user_w_replay_p0 user_two_ports_p2
SLOW_CASES := user_two_ports_p1
ICARUS_CASES := ooo_reads_p0 write_lead_p1 cable_pull_p1 anomalies_p1 anomalies_p3 \
                link_events_p0 user_match_p0 user_w_replay_p0 user_two_ports_p1 \
                $(foreach s,$(DIRECTED),$(s)_p0)
SEEDS := 1 2

folder = $(if $(filter $(1),$(foreach s,$(DIRECTED),$(s)_p0)),$(REPO)/tests/cases/portb,$(REPO)/tests/cases/traffic)
# a directed case with a beats file has its W and R beats checked against it too
beats = $(addprefix +beats=,$(wildcard $(REPO)/tests/cases/portb/$(patsubst %_p0,%,$(1))/beats.txt))

.PHONY: all queue verilator gaps icarus wrong mutants rules tables ooc clean
all: queue verilator gaps icarus wrong mutants rules tables

verilator: $(foreach c,$(CASES),$(BUILD)/verilator/$(c).pass)
gaps: $(foreach c,$(GAP_CASES),$(BUILD)/verilator/$(c).gaps.pass) \
      $(foreach c,$(SLOW_CASES),$(BUILD)/verilator/$(c).slow.pass)
icarus: $(foreach c,$(ICARUS_CASES),$(BUILD)/icarus/$(c).pass)

# record FIFO entries and expectations of each case
define case_rule
$(BUILD)/cases/$(1)/stim.txt: make_case.py $(wildcard $(REPO)/model/podmodel/*.py)
	@mkdir -p $$(dir $$@)
	$(PYTHON) make_case.py $(call folder,$(1))/$(patsubst %_p$(lastword $(subst _p, ,$(1))),%,$(1)) \
	  $(lastword $(subst _p, ,$(1))) $(BUILD)/cases/$(1)
endef
$(foreach c,$(CASES),$(eval $(call case_rule,$(c))))

$(BUILD)/verilator/tb_port_core: tb_port_core.sv $(RTL)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_core \
	  -Mdir $(BUILD)/verilator/obj -o $@ $(RTL) tb_port_core.sv > $(BUILD)/verilator/build.log 2>&1

$(BUILD)/icarus/tb_port_core: tb_port_core.sv $(RTL)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $@ $(RTL) tb_port_core.sv

$(BUILD)/verilator/%.pass: $(BUILD)/cases/%/stim.txt $(BUILD)/verilator/tb_port_core
	$(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$* $(call beats,$*) > $(BUILD)/verilator/$*.log
	@grep "^tb_port_core " $(BUILD)/verilator/$*.log | sed 's/^/$*: /'
	grep -q "tb_port_core PASSED" $(BUILD)/verilator/$*.log
	@touch $@

$(BUILD)/verilator/%.gaps.pass: $(BUILD)/cases/%/stim.txt $(BUILD)/verilator/tb_port_core
	$(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$* +gaps=40 +seed=7 > $(BUILD)/verilator/$*.gaps.log
	@grep "^tb_port_core " $(BUILD)/verilator/$*.gaps.log | sed 's/^/$* with gaps: /'
	grep -q "tb_port_core PASSED" $(BUILD)/verilator/$*.gaps.log
	@touch $@

$(BUILD)/verilator/%.slow.pass: $(BUILD)/cases/%/stim.txt $(BUILD)/verilator/tb_port_core
	$(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$* +gaps=80 +seed=7 > $(BUILD)/verilator/$*.slow.log
	@grep "^tb_port_core " $(BUILD)/verilator/$*.slow.log | sed 's/^/$* with long gaps: /'
	grep -q "tb_port_core PASSED" $(BUILD)/verilator/$*.slow.log
	grep -q "user tables: .* [1-9][0-9]* restarts" $(BUILD)/verilator/$*.slow.log
	@touch $@

$(BUILD)/icarus/%.pass: $(BUILD)/cases/%/stim.txt $(BUILD)/icarus/tb_port_core
	vvp -n $(BUILD)/icarus/tb_port_core +case=$(BUILD)/cases/$* $(call beats,$*) > $(BUILD)/icarus/$*.log
	@grep "^tb_port_core " $(BUILD)/icarus/$*.log | sed 's/^/$* (Icarus): /'
	grep -q "tb_port_core PASSED" $(BUILD)/icarus/$*.log
	@touch $@

# the queues alone, and a copy whose RAM output is never copied, which must fail
queue: $(BUILD)/queue/pass $(BUILD)/queue/mutant.caught

$(BUILD)/queue/tb_ctx_queue: tb_ctx_queue.sv $(REPO)/rtl/portb/ctx_queue.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ctx_queue \
	  -Mdir $(BUILD)/queue/obj -o $@ $(REPO)/rtl/portb/ctx_queue.sv tb_ctx_queue.sv \
	  > $(BUILD)/queue/build.log 2>&1

$(BUILD)/queue/pass: $(BUILD)/queue/tb_ctx_queue
	for seed in 1 2 3; do $< +seed=$$seed > $(BUILD)/queue/seed$$seed.log; \
	  grep "^tb_ctx_queue" $(BUILD)/queue/seed$$seed.log; \
	  grep -q "tb_ctx_queue PASSED" $(BUILD)/queue/seed$$seed.log || exit 1; done
	@touch $@

$(BUILD)/queue/mutant.caught: tb_ctx_queue.sv $(REPO)/rtl/portb/ctx_queue.sv
	@mkdir -p $(BUILD)/queue/mutant
	sed 's/else if (next_in_ram\[l\] \&\& !popped\[l\])/else if (0 == 1)/' \
	  $(REPO)/rtl/portb/ctx_queue.sv > $(BUILD)/queue/mutant/ctx_queue.sv
	! cmp -s $(REPO)/rtl/portb/ctx_queue.sv $(BUILD)/queue/mutant/ctx_queue.sv
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_ctx_queue \
	  -Mdir $(BUILD)/queue/mutant/obj -o ../tb_ctx_queue $(BUILD)/queue/mutant/ctx_queue.sv \
	  tb_ctx_queue.sv > $(BUILD)/queue/mutant/build.log 2>&1
	$(BUILD)/queue/mutant/tb_ctx_queue +seed=1 > $(BUILD)/queue/mutant/run.log
	grep -q "tb_ctx_queue FAILED" $(BUILD)/queue/mutant/run.log
	@grep "tb_ctx_queue FAILED" $(BUILD)/queue/mutant/run.log | sed 's/^/queue without the RAM output copy: /'
	@touch $@

# one expected hit is changed, and the testbench must fail
wrong: $(BUILD)/cases/ooo_reads_p0/stim.txt $(BUILD)/verilator/tb_port_core
	$(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/ooo_reads_p0 +wrong_expectation \
	  > $(BUILD)/verilator/wrong.log
	grep -q "tb_port_core FAILED" $(BUILD)/verilator/wrong.log
	grep "FAIL" $(BUILD)/verilator/wrong.log

# W beat rules: for each case, the port core against the beats file and against the
# model, the model against the beats file, and a twin with one edited expectation that
# must fail on the edited beat. Every verdict is printed, and the target fails on any
# miss.
RULE_CASES := w_placeholder w_after_b wrap_lengths

rules: $(foreach c,$(RULE_CASES),$(BUILD)/cases/$(c)_p0/stim.txt) $(BUILD)/verilator/tb_port_core
	@mkdir -p $(BUILD)/rules; missed=0; \
	for c in $(RULE_CASES); do \
	  beats=$(REPO)/tests/cases/portb/$$c/beats.txt; log=$(BUILD)/rules/$$c.log; \
	  $(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$${c}_p0 +beats=$$beats > $$log 2>&1; \
	  summary=$$(grep "^tb_port_core beats:" $$log); \
	  if [ -z "$$summary" ]; then echo "$$c port core: no beats summary (see $$log)"; missed=1; \
	  elif grep -q "wrong, rule beats [0-9]*, 0 of them wrong" $$log && grep -q "beats: [0-9]* checked, 0 wrong" $$log; then \
	    echo "$$c port core against the rule: pass ($${summary#tb_port_core beats: })"; \
	  else echo "$$c port core against the rule: FAIL ($${summary#tb_port_core beats: })"; missed=1; fi; \
	  events=$$(grep "^tb_port_core events:" $$log); \
	  if grep -q "tb_port_core PASSED" $$log; then echo "$$c port core against the model: pass ($${events#tb_port_core events: })"; \
	  else echo "$$c port core against the model: FAIL ($${events#tb_port_core events: })"; missed=1; fi; \
	  if $(PYTHON) check_beats.py $(BUILD)/cases/$${c}_p0/expect.txt $$beats > $(BUILD)/rules/$$c.model.log 2>&1; \
	  then echo "$$c model against the rule: pass ($$(tail -1 $(BUILD)/rules/$$c.model.log))"; \
	  else echo "$$c model against the rule: FAIL ($$(tail -1 $(BUILD)/rules/$$c.model.log))"; missed=1; fi; \
	  $(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$${c}_p0 +beats=$$beats +wrong_beats > $(BUILD)/rules/$$c.wrong.log 2>&1; \
	  edited=$$(sed -n 's/^tb_port_core expectation edited: beat \([0-9]*\) .*/\1/p' $(BUILD)/rules/$$c.wrong.log); \
	  if [ -n "$$edited" ] && grep -q "tb_port_core FAILED" $(BUILD)/rules/$$c.wrong.log \
	     && grep -q "^FAIL beat $$edited (rule)" $(BUILD)/rules/$$c.wrong.log; then \
	    echo "$${c}_wrong, port core: pass (failed on edited beat $$edited)"; \
	  else echo "$${c}_wrong, port core: FAIL (edited beat $${edited:-none} not caught)"; missed=1; fi; \
	  $(PYTHON) check_beats.py --wrong $(BUILD)/cases/$${c}_p0/expect.txt $$beats > $(BUILD)/rules/$$c.model_wrong.log 2>&1; \
	  status=$$?; edited=$$(sed -n 's/^edited beat \([0-9]*\).*/\1/p' $(BUILD)/rules/$$c.model_wrong.log); \
	  if [ $$status -ne 0 ] && [ -n "$$edited" ] && grep -q "^FAIL beat $$edited (rule)" $(BUILD)/rules/$$c.model_wrong.log; then \
	    echo "$${c}_wrong, model: pass (failed on edited beat $$edited)"; \
	  else echo "$${c}_wrong, model: FAIL (edited beat $${edited:-none} not caught)"; missed=1; fi; \
	done; exit $$missed

# User tables: with one table word written wrong a user case must fail on a hit, and
# with the hold-off of a holdoff line started one event late or early the hold-off
# check must fail.
TABLE_CASES := user_match_p0 acceptance_p0 user_random_p0
HOLD_CASES  := user_w_replay_p0 user_two_ports_p2

tables: $(foreach c,$(TABLE_CASES) $(HOLD_CASES),$(BUILD)/cases/$(c)/stim.txt) $(BUILD)/verilator/tb_port_core
	@mkdir -p $(BUILD)/tables; missed=0; \
	for c in $(TABLE_CASES); do \
	  log=$(BUILD)/tables/$$c.wrong_table.log; \
	  $(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$$c +wrong_table > $$log 2>&1; \
	  edited=$$(sed -n 's/^tb_port_core table word edited: //p' $$log); \
	  if [ -n "$$edited" ] && grep -q "tb_port_core FAILED" $$log && grep -q "^FAIL event [0-9]*: cycle .* hit" $$log; then \
	    echo "$$c with $$edited wrong: pass (events that differ: $$(grep -c '^FAIL event [0-9]*: cycle' $$log))"; \
	  else echo "$$c with $${edited:-no word} wrong: FAIL (not caught, see $$log)"; missed=1; fi; \
	done; \
	for c in $(HOLD_CASES); do \
	  for shift in 1 -1; do \
	    log=$(BUILD)/tables/$$c.wrong_hold$$shift.log; \
	    if [ $$shift = 1 ]; then want="not held off by its holdoff line"; else want="held off outside every holdoff line"; fi; \
	    $(BUILD)/verilator/tb_port_core +case=$(BUILD)/cases/$$c +wrong_hold=$$shift > $$log 2>&1; \
	    if grep -q "tb_port_core FAILED" $$log && grep -q "$$want" $$log; then \
	      echo "$$c with the hold-off moved by $$shift event: pass ($$(grep -m1 "$$want" $$log))"; \
	    else echo "$$c with the hold-off moved by $$shift event: FAIL (not caught, see $$log)"; missed=1; fi; \
	  done; \
	done; exit $$missed

# out of context at 100 MHz, two seeds
ooc: $(foreach s,$(SEEDS),$(BUILD)/ooc/pnr_seed$(s).log)

$(BUILD)/ooc/port_core.json: $(RTL)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log -p "read_slang $(RTL) --top port_core --blackboxed-module DP16KD" \
	  -p "synth_ecp5 -nowidelut -top port_core -json $@" \
	  -p "tee -o $(BUILD)/ooc/stat.txt stat"

# The placer prints an estimate first, so only the figure after routing counts.
$(BUILD)/ooc/pnr_seed%.log: $(BUILD)/ooc/port_core.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --placer static \
	  --seed $* --threads 1 --json $< --report $(BUILD)/ooc/report_seed$*.json --log $@.tmp \
	  > /dev/null 2>&1 || true
	grep -q "Program finished normally" $@.tmp
	@sed -n '/Routing complete/,$$p' $@.tmp | grep "Max frequency for clock" > $@.routed
	@if ! grep -q "PASS at" $@.routed || grep -q "FAIL at" $@.routed; then cat $@.routed; \
	  echo "ooc seed $*: timing missed or not reported after routing, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	cat $@.routed

clean:
	rm -rf $(BUILD)/verilator $(BUILD)/icarus $(BUILD)/cases $(BUILD)/mutants $(BUILD)/queue $(BUILD)/tables $(BUILD)/ooc

# Each forwarding path is removed in turn from a copy of the pipeline, and the cases
# must then fail, as the pipeline model's counterexamples do.
MUTANTS := no_fwd_c3 no_fwd_c4 no_fwd_acc no_kill_c2
MUTANT_CASES := same_id_beats_p0 id_reuse_p0 aw_same_id_p0 b_after_w_p0 w_in_aw_cycle_p0 \
                ooo_reads_p0 outstanding_256_p0 overflow_257_p0
edit_no_fwd_c3  := s/== c2_key \&\& c2_keyed)/== c2_key \&\& 0 == 1)/
edit_no_fwd_c4  := s/== c3_key \&\& c3_keyed)/== c3_key \&\& 0 == 1)/
edit_no_kill_c2  := s/assign c2_live  = c2_valid \&\& !kill;/assign c2_live  = c2_valid;/
edit_no_fwd_acc := s/if (acc_store \&\& c7_carry\[K_READ\] == c6_carry\[K_READ\] \&\& c7_slot == c6_slot)/if (0 == 1)/

mutants: $(foreach m,$(MUTANTS),$(BUILD)/mutants/$(m).caught)

$(BUILD)/mutants/%/tb_port_core: tb_port_core.sv $(RTL)
	@mkdir -p $(dir $@)
	sed '$(edit_$*)' $(REPO)/rtl/portb/ctx_pipeline.sv > $(dir $@)ctx_pipeline.sv
	! cmp -s $(REPO)/rtl/portb/ctx_pipeline.sv $(dir $@)ctx_pipeline.sv
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_port_core \
	  -Mdir $(dir $@)obj -o $@ $(filter-out %/ctx_pipeline.sv,$(RTL)) $(dir $@)ctx_pipeline.sv \
	  tb_port_core.sv > $(dir $@)build.log 2>&1

$(BUILD)/mutants/%.caught: $(BUILD)/mutants/%/tb_port_core $(foreach c,$(MUTANT_CASES),$(BUILD)/cases/$(c)/stim.txt)
	@failed=""; for c in $(MUTANT_CASES); do \
	  $(BUILD)/mutants/$*/tb_port_core +case=$(BUILD)/cases/$$c > $(BUILD)/mutants/$*/$$c.log 2>&1; \
	  grep -q "tb_port_core FAILED" $(BUILD)/mutants/$*/$$c.log && failed="$$failed $$c"; \
	done; \
	if [ -z "$$failed" ]; then echo "$*: no case fails"; exit 1; fi; \
	echo "$*: caught by$$failed"
	@touch $@
