# Development testbenches and out-of-context timing for the sequencer unit
REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/seq
RTL   := $(REPO)/rtl

PKG := $(RTL)/pkg/pod_pkg.sv $(RTL)/seq/seq_pkg.sv
SEQ := $(RTL)/seq/seq_sync.sv $(RTL)/seq/seq_queue.sv $(RTL)/seq/hit_collect.sv \
       $(RTL)/seq/sequencer.sv $(RTL)/seq/trigger_in.sv $(RTL)/seq/trigger_out.sv \
       $(RTL)/seq/stop_latch.sv $(RTL)/seq/bkpt_log.sv
MATCH := $(RTL)/port/beat_match.sv $(RTL)/port/txn_match.sv

TESTS := tb_beat_match tb_txn_match tb_seq tb_seq_bound tb_seq_restart
SOURCES_tb_beat_match := $(PKG) $(RTL)/port/beat_match.sv
SOURCES_tb_txn_match  := $(PKG) $(RTL)/port/txn_match.sv
SOURCES_tb_seq        := $(PKG) $(SEQ)
SOURCES_tb_seq_bound  := $(PKG) $(SEQ)
SOURCES_tb_seq_restart := $(PKG) $(SEQ)

# shorter runs in Icarus, which is about fifty times slower here
ICARUS_ARGS_tb_beat_match := +beats=4000
ICARUS_ARGS_tb_txn_match  := +completions=5000
ICARUS_ARGS_tb_seq        := +seeds=40
VERILATOR_ARGS_tb_seq     := +seeds=300

.PHONY: all icarus verilator wrong planted ooc match-ooc clean
all: verilator icarus planted

icarus: $(TESTS:%=$(BUILD)/icarus/%.pass)
verilator: $(TESTS:%=$(BUILD)/verilator/%.pass)

$(BUILD)/icarus/%.pass: %.sv $(PKG) $(SEQ) $(MATCH)
	@mkdir -p $(dir $@)
	iverilog -g2012 -o $(BUILD)/icarus/$* $(SOURCES_$*) $<
	vvp -n $(BUILD)/icarus/$* $(ICARUS_ARGS_$*) > $(BUILD)/icarus/$*.log
	grep -q "$* PASSED" $(BUILD)/icarus/$*.log
	@grep "^$*:" $(BUILD)/icarus/$*.log
	@touch $@

$(BUILD)/verilator/%.pass: %.sv $(PKG) $(SEQ) $(MATCH)
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 -Wno-fatal --top-module $* -Mdir $(BUILD)/verilator/$*.obj \
	  -o $* $(SOURCES_$*) $< > $(BUILD)/verilator/$*.build.log 2>&1
	$(BUILD)/verilator/$*.obj/$* $(VERILATOR_ARGS_$*) > $(BUILD)/verilator/$*.log
	grep -q "$* PASSED" $(BUILD)/verilator/$*.log
	@grep "^$*:" $(BUILD)/verilator/$*.log
	@touch $@

# the model is told a breakpoint one cycle late, and the testbench must fail
wrong: $(BUILD)/verilator/tb_seq.pass
	! $(BUILD)/verilator/tb_seq.obj/tb_seq +seeds=4 +wrong_expectation > $(BUILD)/verilator/wrong.log
	grep -c "FAIL" $(BUILD)/verilator/wrong.log

# The queue bound test on copies of the RTL with one fault planted each: a longer deadline
# (bound 12), queues of 8, a queue that loses its eleventh entry without counting it, and
# a decision loop that waits one cycle after a pop where the lagging heads need two, or
# only the second cycle. The restart test runs on a copy whose sequencer never forgets its
# released cycle once every port has gone. Each copy must fail with the message given.
PLANTED := deadline_80 depth_8 lost_eleventh stale_flags pop_after_pop released_kept
file_deadline_80   := pkg/pod_pkg.sv
edit_deadline_80   := s/DEADLINE_CYCLES  = 72;/DEADLINE_CYCLES  = 80;/
fail_deadline_80   := FAIL port 0 queue held 12 at most, bound 11
file_depth_8       := seq/seq_pkg.sv
edit_depth_8       := s/SUMMARY_DEPTH    = 16;/SUMMARY_DEPTH    = 8;/
fail_depth_8       := FAIL drop_count
file_lost_eleventh := seq/seq_queue.sv
edit_lost_eleventh := s/if (push \&\& keep \&\& !amend \&\& !full)/if (push \&\& keep \&\& !amend \&\& !full \&\& write_ptr - read_ptr != 10)/
fail_lost_eleventh := FAIL port 0: 59 summaries queued, 54 released
file_stale_flags   := seq/sequencer.sv
edit_stale_flags   := s/fresh             = !popped_q \&\& !popped_qq;/fresh             = !popped_q;/
fail_stale_flags   := sequencer: decision on a stale head cycle
file_pop_after_pop := seq/sequencer.sv
edit_pop_after_pop := s/fresh             = !popped_q \&\& !popped_qq;/fresh             = !popped_qq;/
fail_pop_after_pop := seq_queue: pop in the cycle after a pop
file_released_kept  := seq/sequencer.sv
edit_released_kept  := s/released_valid <= 1'\''b0;/released_valid <= 1'\''b1;/
fail_released_kept  := FAIL restart to 0: late_count rose by 134
bench_released_kept := tb_seq_restart

planted_bench = $(or $(bench_$*),tb_seq_bound)

planted: $(PLANTED:%=$(BUILD)/planted/%.caught)

$(BUILD)/planted/%.caught: tb_seq_bound.sv tb_seq_restart.sv $(PKG) $(SEQ)
	@mkdir -p $(BUILD)/planted/$*
	sed '$(edit_$*)' $(RTL)/$(file_$*) > $(BUILD)/planted/$*/$(notdir $(file_$*))
	! cmp -s $(RTL)/$(file_$*) $(BUILD)/planted/$*/$(notdir $(file_$*))
	iverilog -g2012 -o $(BUILD)/planted/$*/$(planted_bench) \
	  $(patsubst $(RTL)/$(file_$*),$(BUILD)/planted/$*/$(notdir $(file_$*)),$(PKG) $(SEQ)) $(planted_bench).sv \
	  2> $(BUILD)/planted/$*/build.log
	! vvp -n $(BUILD)/planted/$*/$(planted_bench) > $(BUILD)/planted/$*/run.log
	! grep -q "$(planted_bench) PASSED" $(BUILD)/planted/$*/run.log
	grep -qF "$(fail_$*)" $(BUILD)/planted/$*/run.log
	@echo "$*: caught, $$(grep -c FAIL $(BUILD)/planted/$*/run.log) failed checks, first: $$(grep -m1 FAIL $(BUILD)/planted/$*/run.log)"
	@touch $@

ooc: $(BUILD)/ooc/pnr.log

$(BUILD)/ooc/seq_ooc.json: seq_ooc_top.sv ooc_chain.sv $(PKG) $(SEQ) $(MATCH)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth.log \
	  -p "read_slang $(PKG) $(SEQ) $(MATCH) ooc_chain.sv seq_ooc_top.sv --top seq_ooc_top" \
	  -p "synth_ecp5 -nowidelut -top seq_ooc_top -json $@" \
	  -p "tee -o $(BUILD)/ooc/stat.txt stat"
	TMPDIR=/tmp yosys -q -l $(BUILD)/ooc/synth_hier.log \
	  -p "read_slang --keep-hierarchy $(PKG) $(SEQ) $(MATCH) ooc_chain.sv seq_ooc_top.sv --top seq_ooc_top" \
	  -p "synth_ecp5 -nowidelut -noflatten -top seq_ooc_top" \
	  -p "tee -o $(BUILD)/ooc/stat_hier.txt stat"

$(BUILD)/ooc/pnr.log: $(BUILD)/ooc/seq_ooc.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed 1 \
	  --json $< --report $(BUILD)/ooc/report.json --log $@.tmp > /dev/null 2>&1 || true
	grep -q "Max frequency for clock" $@.tmp
	@if grep -q "FAIL at" $@.tmp; then grep "Max frequency" $@.tmp; \
	  echo "ooc: timing missed, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	grep "Max frequency for clock" $@ | tail -1

# one port's matchers alone, three seeds
MATCH_SEEDS ?= 1 2 3
match-ooc: $(foreach s,$(MATCH_SEEDS),$(BUILD)/match_ooc/pnr_seed$(s).log)

USER_MATCH := $(RTL)/port/user_match.sv $(REPO)/sim/ecp5/DP16KD.v

$(BUILD)/match_ooc/match_ooc.json: match_ooc_top.sv ooc_chain.sv $(PKG) $(MATCH) $(USER_MATCH)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(BUILD)/match_ooc/synth.log \
	  -p "read_slang $(PKG) $(MATCH) $(USER_MATCH) ooc_chain.sv match_ooc_top.sv --top match_ooc_top --blackboxed-module DP16KD" \
	  -p "synth_ecp5 -nowidelut -top match_ooc_top -json $@" \
	  -p "tee -o $(BUILD)/match_ooc/stat.txt stat"

# The placer prints an estimate first, so only the figure after routing counts.
$(BUILD)/match_ooc/pnr_seed%.log: $(BUILD)/match_ooc/match_ooc.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 100 --seed $* --threads 1 \
	  --json $< --report $(BUILD)/match_ooc/report_seed$*.json --log $@.tmp > /dev/null 2>&1 || true
	grep -q "Program finished normally" $@.tmp
	@sed -n '/Routing complete/,$$p' $@.tmp | grep "Max frequency for clock" > $@.routed
	@if ! grep -q "PASS at" $@.routed || grep -q "FAIL at" $@.routed; then cat $@.routed; \
	  echo "match ooc seed $*: timing missed or not reported after routing, see $@.tmp"; exit 1; fi
	mv $@.tmp $@
	cat $@.routed

clean:
	rm -rf $(BUILD)/icarus $(BUILD)/verilator $(BUILD)/planted $(BUILD)/ooc $(BUILD)/match_ooc
