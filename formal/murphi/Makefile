# Murphi models of the port, each run to a verdict

ROOT    := $(abspath ../..)
OUT     := $(ROOT)/build/murphi
CASES   := $(ROOT)/tests/cases/murphi
RUMUR   ?= rumur
CC      := cc
CFLAGS  := -O2 -mcx16
THREADS := 2
LIMIT   := 300
PYTHON  ?= python3

# msg.m runs once per direction. Every other model in this folder runs as written,
# and pipeline.m must be among them.
OTHERS  := $(sort pipeline $(basename $(filter-out msg.m,$(wildcard *.m))))
RUNS    := msg_write msg_read $(OTHERS)
BROKEN  := msg_no_count msg_no_count_anomaly msg_no_carry msg_replay_first msg_no_placeholder \
           msg_queue_first msg_skip_beats
PIPE_BROKEN := pipeline_fwd_c3 pipeline_fwd_c4 pipeline_fwd_acc pipeline_pool_size pipeline_no_kill

.PHONY: all models broken cases clean
.DELETE_ON_ERROR:

all: models broken
	@cat $(addprefix $(OUT)/,$(addsuffix .verdict,$(RUNS) $(BROKEN) $(PIPE_BROKEN)))

models: $(addprefix $(OUT)/,$(addsuffix .verdict,$(RUNS)))
broken: $(addprefix $(OUT)/,$(addsuffix .verdict,$(BROKEN) $(PIPE_BROKEN)))

$(OUT):
	mkdir -p $@

# model sources, with the constants each run changes
# (set NAME, VALUE): replace one constant of msg.m and fail if it is not there
define set
sed -i 's/^\(  $(1) *:\) true;$$/\1 $(2);/' $@.tmp && grep -q '^  $(1) *: $(2);$$' $@.tmp
endef

$(OUT)/msg_write.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,READ_TRAFFIC,false) && mv $@.tmp $@

$(OUT)/msg_read.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,WRITE_TRAFFIC,false) && mv $@.tmp $@

$(OUT)/msg_no_count.m $(OUT)/msg_no_count_anomaly.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,WRITE_TRAFFIC,false) && $(call set,RULE_COUNT,false) && mv $@.tmp $@

$(OUT)/msg_no_carry.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,READ_TRAFFIC,false) && $(call set,RULE_CARRY,false) && mv $@.tmp $@

$(OUT)/msg_replay_first.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,READ_TRAFFIC,false) && $(call set,RULE_DEFICIT_FIRST,false) && mv $@.tmp $@

$(OUT)/msg_no_placeholder.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,READ_TRAFFIC,false) && $(call set,RULE_PLACEHOLDER,false) && mv $@.tmp $@

$(OUT)/msg_queue_first.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,READ_TRAFFIC,false) && $(call set,RULE_OWED_FIRST,false) && mv $@.tmp $@

$(OUT)/msg_skip_beats.m: msg.m | $(OUT)
	cp $< $@.tmp && $(call set,WRITE_TRAFFIC,false) && $(call set,RULE_SKIP_AT_RLAST,false) && mv $@.tmp $@

$(addprefix $(OUT)/,$(addsuffix .m,$(OTHERS))): $(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/pipeline_fwd_c3.m: pipeline.m | $(OUT)
	cp $< $@.tmp && $(call set,FWD_C3,false) && mv $@.tmp $@

$(OUT)/pipeline_fwd_c4.m: pipeline.m | $(OUT)
	cp $< $@.tmp && $(call set,FWD_C4,false) && mv $@.tmp $@

$(OUT)/pipeline_fwd_acc.m: pipeline.m | $(OUT)
	cp $< $@.tmp && $(call set,FWD_ACC,false) && mv $@.tmp $@

$(OUT)/pipeline_pool_size.m: pipeline.m | $(OUT)
	cp $< $@.tmp && $(call set,FREE_C2,false) && mv $@.tmp $@

$(OUT)/pipeline_no_kill.m: pipeline.m | $(OUT)
	cp $< $@.tmp && $(call set,KILL_C2,false) && mv $@.tmp $@

# Models pass only with a clean finish inside the limit. The verifier prints its
# verdict on the line after "Status:".
$(addprefix $(OUT)/,$(addsuffix .verdict,$(RUNS))): $(OUT)/%.verdict: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) $< -o $(OUT)/$*.c
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -A2 '^Status:' $(OUT)/$*.log | tail -1 | tr -d '\t'); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(OUT)/$*.log | tail -1); \
	echo "$*: exit $$status, $$seconds s, $${states:-no state count}, $${verdict:-no verdict}"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ "$$verdict" != "No error found." ]; then echo "$*: failed, see $(OUT)/$*.log"; exit 1; fi; \
	echo "$*: pass, $$states in $$seconds s" > $@

# Each switched-off rule must give its counterexample, which must match the
# committed test case. One thread keeps the search order, and so the trace, fixed.
check_msg_no_count           := R beat matched to its own read
check_msg_no_count_anomaly   := R beat with no outstanding read on a synchronized ID
check_msg_no_carry           := W beat given to its own write
check_msg_replay_first       := W beat given to its own write
check_msg_no_placeholder     := W beat given to its own write
check_msg_queue_first        := W beat given to its own write
check_msg_skip_beats         := R beat matched to its own read

rule_msg_no_count            := RULE_COUNT false
rule_msg_no_count_anomaly    := RULE_COUNT false
rule_msg_no_carry            := RULE_CARRY false
rule_msg_replay_first        := RULE_DEFICIT_FIRST false
rule_msg_no_placeholder      := RULE_PLACEHOLDER false
rule_msg_queue_first         := RULE_OWED_FIRST false
rule_msg_skip_beats          := RULE_SKIP_AT_RLAST false

$(addprefix $(OUT)/,$(addsuffix .verdict,$(BROKEN))): $(OUT)/%.verdict: $(OUT)/%.m trace_to_case.py
	$(RUMUR) --threads 1 --max-errors 200 --counterexample-trace full $< -o $(OUT)/$*.c
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -A2 '^Status:' $(OUT)/$*.log | tail -1 | tr -d '\t'); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(OUT)/$*.log | tail -1); \
	echo "$*: exit $$status, $$seconds s, $${states:-no state count}, $${verdict:-no verdict}"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	case "$$verdict" in *"error(s) found.") ;; *) echo "$*: expected a counterexample"; exit 1;; esac; \
	grep -q 'failed: .*$(check_$*)$$' $(OUT)/$*.log || { echo "$*: no counterexample fails \"$(check_$*)\""; exit 1; }
	$(PYTHON) trace_to_case.py $(OUT)/$*.log "$(check_$*)" "$(rule_$*)" $(OUT)/$*.txt
	@cmp -s $(OUT)/$*.txt $(CASES)/$*.txt || { echo "$*: counterexample differs from $(CASES)/$*.txt (make cases, then review)"; diff $(CASES)/$*.txt $(OUT)/$*.txt; exit 1; }
	@echo "$*: counterexample as expected, $(check_$*)" > $@

# The pipeline model's switches work the same way. Its case files keep their own
# comments, so only the lines of cycles are compared.
check_pipeline_fwd_c3        := slots owned once, none leaked
check_pipeline_fwd_c4        := read of undefined value in e.sync
check_pipeline_fwd_acc       := read of undefined value in acc
check_pipeline_pool_size     := allocation finds the free list empty
check_pipeline_no_kill       := event after the overflow tracked

rule_pipeline_fwd_c3         := FWD_C3 false
rule_pipeline_fwd_c4         := FWD_C4 false
rule_pipeline_fwd_acc        := FWD_ACC false
rule_pipeline_pool_size      := FREE_C2 false
rule_pipeline_no_kill        := KILL_C2 false

$(addprefix $(OUT)/,$(addsuffix .verdict,$(PIPE_BROKEN))): $(OUT)/%.verdict: $(OUT)/%.m pipeline_case.py
	$(RUMUR) --threads 1 --counterexample-trace full $< -o $(OUT)/$*.c
	$(CC) $(CFLAGS) -o $(OUT)/$* $(OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(LIMIT) $(OUT)/$* > $(OUT)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -A2 '^Status:' $(OUT)/$*.log | tail -1 | tr -d '\t'); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(OUT)/$*.log | tail -1); \
	echo "$*: exit $$status, $$seconds s, $${states:-no state count}, $${verdict:-no verdict}"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished in $(LIMIT) s"; exit 1; fi; \
	case "$$verdict" in *"error(s) found.") ;; *) echo "$*: expected a counterexample"; exit 1;; esac; \
	grep -A2 'error trace for the error:' $(OUT)/$*.log | grep -qF '$(check_$*)' \
	  || { echo "$*: the counterexample does not fail \"$(check_$*)\""; exit 1; }
	$(PYTHON) pipeline_case.py $(OUT)/$*.log "$(check_$*)" "$(rule_$*)" $(OUT)/$*.txt
	@test -f $(CASES)/$*.txt || { echo "$*: no committed case $(CASES)/$*.txt (make cases, then review)"; exit 1; }
	@grep -v '^//' $(OUT)/$*.txt > $(OUT)/$*.cycles; grep -v '^//' $(CASES)/$*.txt > $(OUT)/$*.expected; \
	cmp -s $(OUT)/$*.cycles $(OUT)/$*.expected || { echo "$*: counterexample differs from $(CASES)/$*.txt (make cases, then review)"; diff $(OUT)/$*.expected $(OUT)/$*.cycles; exit 1; }
	@echo "$*: counterexample as expected, $(check_$*)" > $@

cases: $(addprefix $(OUT)/,$(addsuffix .m,$(BROKEN) $(PIPE_BROKEN)))
	-$(MAKE) -k broken
	mkdir -p $(CASES)
	for name in $(BROKEN) $(PIPE_BROKEN); do cp $(OUT)/$$name.txt $(CASES)/$$name.txt; done

clean:
	rm -f $(foreach run,$(RUNS) $(BROKEN),$(OUT)/$(run) $(addprefix $(OUT)/$(run),.m .m.tmp .c .log .txt .verdict))
	rm -f $(foreach run,$(PIPE_BROKEN),$(OUT)/$(run) $(addprefix $(OUT)/$(run),.m .m.tmp .c .log .txt .cycles .expected .verdict))
