# Trace unit: testbench runs, the case generator and out-of-context timing
REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/trace
CASES := $(REPO)/tests/cases/trace

RTL := $(REPO)/rtl/pkg/pod_pkg.sv $(REPO)/rtl/common/sync_bit.sv \
       $(REPO)/rtl/common/reset_sync.sv $(REPO)/rtl/common/reset_copy.sv $(REPO)/rtl/common/async_fifo.sv $(REPO)/rtl/common/prefetch_fifo_read.sv $(REPO)/rtl/common/prefetch_fifo.sv $(REPO)/rtl/common/reg_slice.sv \
       $(REPO)/rtl/trace/trace_filter.sv $(REPO)/rtl/trace/trace_merge.sv \
       $(REPO)/rtl/trace/sdram_lanes.sv $(REPO)/rtl/trace/sdram_engine.sv $(REPO)/rtl/trace/sdram_ctrl.sv $(REPO)/rtl/trace/trace_port.sv \
       $(REPO)/rtl/trace/trace_core.sv $(REPO)/rtl/trace/trace_top.sv
TB  := $(REPO)/sim/ecp5/ODDRX1F.v $(REPO)/tb/models/sdram_model.sv tb_trace.sv

VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
             -Wno-style -Wno-TIMESCALEMOD --top-module tb_trace

CASE_NAMES := oversubscribed skewed filters drain

.PHONY: all fifo onehot depth verilator icarus dq7-late wrong drain-wrong losses losses-wrong loss-order loss-order-wrong readout dense rate sdram-reset sdram-reset-phase sdram-reset-refresh core-reset merge merge-wrong merge-stop cases ooc place clean \
        stop-ended stop-ended-wrong restart-end restart-end-wrong restart-running restart-running-wrong \
        restart-stop restart-stop-wrong restart-partial restart-partial-wrong loss-held loss-held-short \
        loss-held-short-wrong merge-restart merge-count merge-count-twice-backlog \
        backlog-twice backlog-twice-wrong backlog-thrice backlog-thrice-wrong
all: fifo onehot depth verilator icarus dq7-late wrong drain-wrong losses losses-wrong loss-order loss-order-wrong readout dense rate sdram-reset sdram-reset-phase sdram-reset-refresh core-reset merge merge-wrong merge-stop \
     stop-ended stop-ended-wrong restart-end restart-end-wrong restart-running restart-running-wrong \
     restart-stop restart-stop-wrong restart-partial restart-partial-wrong loss-held loss-held-short loss-held-short-wrong \
     merge-restart merge-count backlog-twice backlog-twice-wrong backlog-thrice backlog-thrice-wrong

# full ring, and a ring of 2,048 records that the oversubscribed case wraps
$(BUILD)/vl_full/tb_trace: $(RTL) $(TB)
	@mkdir -p $(dir $@)
	$(VERILATOR) -GRING_LOG2=22 -Mdir $(dir $@) -o tb_trace $(RTL) $(TB) > $(BUILD)/vl_full.log 2>&1

$(BUILD)/vl_small/tb_trace: $(RTL) $(TB)
	@mkdir -p $(dir $@)
	$(VERILATOR) -GRING_LOG2=11 -GROWS_LOG2=2 -Mdir $(dir $@) -o tb_trace $(RTL) $(TB) > $(BUILD)/vl_small.log 2>&1

# A run passes only with its RESULT: PASS line.
$(BUILD)/run/%.pass: $(BUILD)/vl_full/tb_trace $(CASES)/%/expected.txt
	@mkdir -p $(dir $@)
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/$* > $(BUILD)/run/$*.log
	grep -q "^RESULT: PASS" $(BUILD)/run/$*.log
	@grep -E "^(case|peak|SDRAM)" $(BUILD)/run/$*.log
	@touch $@

$(BUILD)/run/wrap.pass: $(BUILD)/vl_small/tb_trace $(CASES)/oversubscribed/expected.txt
	@mkdir -p $(dir $@)
	cd $(REPO) && $(BUILD)/vl_small/tb_trace +case=tests/cases/trace/oversubscribed > $(BUILD)/run/wrap.log
	grep -q "^RESULT: PASS" $(BUILD)/run/wrap.log
	@grep -E "^(case|peak|SDRAM)" $(BUILD)/run/wrap.log
	@touch $@

verilator: $(CASE_NAMES:%=$(BUILD)/run/%.pass) $(BUILD)/run/wrap.pass

# the first gap record of the expectation has one bit flipped, and the run must fail
wrong: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed \
	  +wrong_expectation > $(BUILD)/run/wrong.log || true
	grep "^FAIL" $(BUILD)/run/wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/wrong.log

# the drain case with its loss record swapped with the record after it must fail
drain-wrong: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/drain \
	  +wrong_order > $(BUILD)/run/drain_wrong.log || true
	grep "^FAIL record" $(BUILD)/run/drain_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/drain_wrong.log

# Second losses before the first loss's record is written: each port's loss records
# must all be stored, in order. A filter that keeps one pending loss fails it, so it
# stays outside all until the filter queues its losses. The twin swaps the first loss
# record with the record after it and must fail.
losses: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/losses > $(BUILD)/run/losses.log || true
	@grep -E "^(FAIL|case|peak)" $(BUILD)/run/losses.log
	grep -q "^RESULT: PASS" $(BUILD)/run/losses.log

losses-wrong: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/losses \
	  +wrong_order > $(BUILD)/run/losses_wrong.log || true
	grep "^FAIL record" $(BUILD)/run/losses_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/losses_wrong.log

# Losses seen 0 to 44 core cycles after the release of their last good cycle, each port
# live until 4 cycles after its loss_drained: every loss record must be stored behind
# its port's events of that cycle and ahead of the higher ports' records of it. The twin
# swaps the first loss record with the record after it and must fail.
loss-order: $(BUILD)/vl_full/tb_trace $(CASES)/loss_order/expected.txt
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/loss_order > $(BUILD)/run/loss_order.log || true
	@grep -E "^(FAIL|case|peak)" $(BUILD)/run/loss_order.log
	grep -q "^RESULT: PASS" $(BUILD)/run/loss_order.log

loss-order-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/loss_order/expected.txt
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/loss_order \
	  +wrong_order > $(BUILD)/run/loss_order_wrong.log || true
	grep -m 1 "^FAIL record" $(BUILD)/run/loss_order_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/loss_order_wrong.log

# The host stops the readout case. After the readback, words 0, 5 and the last are read
# again, then the word past the ring and word 0. On the ring of 2,048 records the last
# word is 8,191, and the address after it wraps to 0. On the full ring the same case
# fills the ring only in part.
readout: $(BUILD)/vl_small/tb_trace $(BUILD)/vl_full/tb_trace $(CASES)/readout/expected.txt
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_small/tb_trace +case=tests/cases/trace/readout > $(BUILD)/run/readout_wrap.log || true
	@grep -E "^(FAIL|stop|readout|case)" $(BUILD)/run/readout_wrap.log
	grep -q "^RESULT: PASS" $(BUILD)/run/readout_wrap.log
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/readout > $(BUILD)/run/readout_part.log || true
	@grep -E "^(FAIL|stop|readout|case)" $(BUILD)/run/readout_part.log
	grep -q "^RESULT: PASS" $(BUILD)/run/readout_part.log

# One run of a case on the full ring, its log in run/<name>.log: $(1) case, $(2) log
# name, $(3) options. The run may fail, and the lines after it decide.
CASE_RUN = mkdir -p $(BUILD)/run; cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/$(1) \
  $(3) > $(BUILD)/run/$(2).log 2>&1 || true

# The prototype held after the last cycle, whose 20 records are the newest, and a host
# stop 600 core cycles after its release. The ring must hold every record. The twin
# flips a bit of the newest expected record and must fail on it.
stop-ended: $(BUILD)/vl_full/tb_trace $(CASES)/stop_ended/expected.txt
	$(call CASE_RUN,stop_ended,stop_ended)
	@grep -E "^(FAIL|stop|case)" $(BUILD)/run/stop_ended.log
	grep -q "^RESULT: PASS" $(BUILD)/run/stop_ended.log

stop-ended-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/stop_ended/expected.txt
	$(call CASE_RUN,stop_ended,stop_ended_wrong,+wrong_last)
	grep -m 1 "^FAIL record" $(BUILD)/run/stop_ended_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/stop_ended_wrong.log

# The trace stops at a capture end with traffic running on, and the host restarts it,
# or in the second run releases the stop latch (end_valid falls). After a second stop
# the new ring must hold exactly the model's records after the released cycle at the
# restart. The twin also expects the records of the newest cycle at or before it and
# must fail.
restart-end: $(BUILD)/vl_full/tb_trace $(CASES)/restart_end/stream.txt
	$(call CASE_RUN,restart_end,restart_end)
	$(call CASE_RUN,restart_end,restart_end_latch,+latch_release)
	@grep -hE "^(FAIL|end|restart|stop)" $(BUILD)/run/restart_end.log $(BUILD)/run/restart_end_latch.log
	grep -q "^RESULT: PASS" $(BUILD)/run/restart_end.log
	grep -q "^RESULT: PASS" $(BUILD)/run/restart_end_latch.log

restart-end-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/restart_end/stream.txt
	$(call CASE_RUN,restart_end,restart_end_wrong,+wrong_floor)
	grep -m 1 "^FAIL new ring of" $(BUILD)/run/restart_end_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/restart_end_wrong.log

# A restart of the running trace in a flood, with records of the last released cycles
# still in the port FIFOs and head registers. Same checks and twin as restart-end.
restart-running: $(BUILD)/vl_full/tb_trace $(CASES)/restart_running/stream.txt
	$(call CASE_RUN,restart_running,restart_running)
	@grep -E "^(FAIL|restart|stop)" $(BUILD)/run/restart_running.log
	grep -q "^RESULT: PASS" $(BUILD)/run/restart_running.log

restart-running-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/restart_running/stream.txt
	$(call CASE_RUN,restart_running,restart_running_wrong,+wrong_floor)
	grep -m 1 "^FAIL new ring of" $(BUILD)/run/restart_running_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/restart_running_wrong.log

# 40 rounds of a restart of the stopped trace and a stop 1 to 20 core cycles later,
# with records flowing: every round must end stopped with an empty ring. The twin
# leaves out the stop in the rounds with k = 1 and must fail on them.
restart-stop: $(BUILD)/vl_full/tb_trace $(CASES)/restart_stop/expected.txt
	$(call CASE_RUN,restart_stop,restart_stop)
	@grep -E "^(FAIL|rounds)" $(BUILD)/run/restart_stop.log
	grep -q "^RESULT: PASS" $(BUILD)/run/restart_stop.log

restart-stop-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/restart_stop/expected.txt
	$(call CASE_RUN,restart_stop,restart_stop_wrong,+skip_stop)
	grep -m 1 "^FAIL round .*, k = 1: the trace still runs" $(BUILD)/run/restart_stop_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/restart_stop_wrong.log

# A host stop, words 1,558 to 1,814 of the ring read, and a restart 100 core cycles
# later with the reader waiting for room: TRACE_STATUS must show 0x03 within 28 core
# cycles of bit 1 rising, and the new capture must read back as the model. The twins
# narrow that bound to 2 core cycles, and expect the newest old records in the new
# ring. Each must fail.
restart-partial: $(BUILD)/vl_full/tb_trace $(CASES)/restart_partial/stream.txt
	$(call CASE_RUN,restart_partial,restart_partial)
	@grep -E "^(FAIL|readout|restart|stop)" $(BUILD)/run/restart_partial.log
	grep -q "^RESULT: PASS" $(BUILD)/run/restart_partial.log

restart-partial-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/restart_partial/stream.txt
	$(call CASE_RUN,restart_partial,restart_partial_lag,+status_limit=2)
	grep -m 1 "^FAIL TRACE_STATUS .* limit 2" $(BUILD)/run/restart_partial_lag.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/restart_partial_lag.log
	$(call CASE_RUN,restart_partial,restart_partial_wrong,+wrong_floor)
	grep -m 1 "^FAIL new ring of" $(BUILD)/run/restart_partial_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/restart_partial_wrong.log

# Losses seen 20 to 200 core cycles after the release of their last good cycle with
# the prototype held after it, so nothing later is released for 600 core cycles
# (loss_held) or 240 (loss_held_short, which ends before the cycle settles). Each loss
# record must sit behind its port's records of that cycle and ahead of the higher
# ports' records of it, as the model stores it. The twin swaps the first loss record
# with the record after it.
loss-held: $(BUILD)/vl_full/tb_trace $(CASES)/loss_held/expected.txt
	$(call CASE_RUN,loss_held,loss_held)
	@grep -E "^(FAIL|case)" $(BUILD)/run/loss_held.log
	grep -q "^RESULT: PASS" $(BUILD)/run/loss_held.log

loss-held-short: $(BUILD)/vl_full/tb_trace $(CASES)/loss_held_short/expected.txt
	$(call CASE_RUN,loss_held_short,loss_held_short)
	@grep -E "^(FAIL|case)" $(BUILD)/run/loss_held_short.log
	grep -q "^RESULT: PASS" $(BUILD)/run/loss_held_short.log

loss-held-short-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/loss_held_short/expected.txt
	$(call CASE_RUN,loss_held_short,loss_held_short_wrong,+wrong_order)
	grep -m 1 "^FAIL record" $(BUILD)/run/loss_held_short_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/loss_held_short_wrong.log

# clk_sdram alone in reset from before the first record until 400 core cycles after the
# last, across two restarts of the whole prototype (backlog_twice) or three
# (backlog_thrice), so every count waits in the port FIFOs at once. Once the SDRAM writes
# have stopped, a host stop with the prototype held: the ring must hold every count in
# turn, each with its four loss records, and TRACE_STORED, TRACE_OVERFLOWS and
# TRACE_DROPPED must equal the model. Then a trace restart, 0x1E0 cycles of traffic and a
# capture end, and the new ring must equal the model too. The twins swap the first loss
# record with the record after it, and put the newest old record at the head of the new
# ring, and must fail on those records.
backlog-twice: $(BUILD)/vl_full/tb_trace $(CASES)/backlog_twice/expected.txt
	$(call CASE_RUN,backlog_twice,backlog_twice)
	@grep -E "^(FAIL|reset|count|stop|end|counters|peak)" $(BUILD)/run/backlog_twice.log
	grep -q "^RESULT: PASS" $(BUILD)/run/backlog_twice.log

backlog-twice-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/backlog_twice/expected.txt
	$(call CASE_RUN,backlog_twice,backlog_twice_order,+wrong_order)
	grep -m 1 -x -F "FAIL record 309: read 0000000107565753c86007565753c867, expected 0000000107565753c86007565753c86f" \
	  $(BUILD)/run/backlog_twice_order.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/backlog_twice_order.log
	$(call CASE_RUN,backlog_twice,backlog_twice_restart,+wrong_restart)
	grep -m 1 -x -F "FAIL new ring record 0: read 000000000000007fffa060000003f840, expected 00000106820000001700c0000003f434" \
	  $(BUILD)/run/backlog_twice_restart.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/backlog_twice_restart.log

backlog-thrice: $(BUILD)/vl_full/tb_trace $(CASES)/backlog_thrice/expected.txt
	$(call CASE_RUN,backlog_thrice,backlog_thrice)
	@grep -E "^(FAIL|reset|count|stop|end|counters|peak)" $(BUILD)/run/backlog_thrice.log
	grep -q "^RESULT: PASS" $(BUILD)/run/backlog_thrice.log

backlog-thrice-wrong: $(BUILD)/vl_full/tb_trace $(CASES)/backlog_thrice/expected.txt
	$(call CASE_RUN,backlog_thrice,backlog_thrice_order,+wrong_order)
	grep -m 1 -x -F "FAIL record 299: read 0000000107565753c86007565753c867, expected 3c623db94fc0c7021ca0e7565753c86b" \
	  $(BUILD)/run/backlog_thrice_order.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/backlog_thrice_order.log
	$(call CASE_RUN,backlog_thrice,backlog_thrice_restart,+wrong_restart)
	grep -m 1 -x -F "FAIL new ring record 0: read 000001f5840000001200000000019a74, expected 00b590ab1354e795fca0200000019659" \
	  $(BUILD)/run/backlog_thrice_restart.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/backlog_thrice_restart.log

# Back-to-back events must store the same records. The filters case has a link that
# comes back at once after its loss, which a real port cannot do, and the loss-order
# assertion must stop that run.
dense: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +dense \
	  > $(BUILD)/run/dense.log
	grep -q "^RESULT: PASS" $(BUILD)/run/dense.log
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/filters +dense \
	  > $(BUILD)/run/dense_loss.log 2>&1 || true
	grep "ahead of the loss record" $(BUILD)/run/dense_loss.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/dense_loss.log

# every budget at 32 sixteenths, so the SDRAM write rate is the limit
rate: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +rate \
	  > $(BUILD)/run/rate.log
	grep -q "^RESULT: PASS" $(BUILD)/run/rate.log
	@grep -E "^(rate|SDRAM)" $(BUILD)/run/rate.log

# clk_sdram alone in reset for 10 us, 40 us into the oversubscribed flood, with every
# SDRAM model rule counted and the controller ready again within 2 us. The second
# run expects the record held by the merge to be lost and must fail on it. The third
# resets it 100 us into the power-up wait, where CKE must stay high.
sdram-reset: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +sdram_reset=40000 \
	  > $(BUILD)/run/sdram_reset.log
	@grep -E "^(reset|FAIL|SDRAM)" $(BUILD)/run/sdram_reset.log
	grep -q "^RESULT: PASS" $(BUILD)/run/sdram_reset.log
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +sdram_reset=40000 \
	  +wrong_reset_expectation > $(BUILD)/run/sdram_reset_wrong.log || true
	grep "^FAIL first record after the reset" $(BUILD)/run/sdram_reset_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/run/sdram_reset_wrong.log
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/filters +init_reset=100000 \
	  > $(BUILD)/run/sdram_reset_init.log
	@grep -E "^(reset|FAIL|SDRAM)" $(BUILD)/run/sdram_reset_init.log
	grep -q "^RESULT: PASS" $(BUILD)/run/sdram_reset_init.log

# The reset falls 0.4 ns after the SDRAM's clock edge that registers a WRITE. No pin may
# change inside the SDRAM's input hold time.
sdram-reset-phase: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +sdram_reset=40016 \
	  +reset_phase=4.4 > $(BUILD)/run/sdram_reset_phase.log || true
	@grep -E "^(reset: pins|SDRAM violation)" $(BUILD)/run/sdram_reset_phase.log
	grep -q "^RESULT: PASS" $(BUILD)/run/sdram_reset_phase.log

# clk_sdram reset 1 ns after a REFRESH's issue cycle, so the REFRESH is in the pin
# stages. The SDRAM must register every REFRESH the engine issued, and the model's tRFC,
# tRP and tWR checks must hold across the reset.
sdram-reset-refresh: $(BUILD)/vl_full/tb_trace
	@mkdir -p $(BUILD)/run
	cd $(REPO) && $(BUILD)/vl_full/tb_trace +case=tests/cases/trace/oversubscribed +sdram_reset=40000 \
	  +reset_at_refresh > $(BUILD)/run/sdram_reset_refresh.log || true
	@grep -E "^(reset: 1 ns|FAIL|SDRAM)" $(BUILD)/run/sdram_reset_refresh.log
	grep -q "^RESULT: PASS" $(BUILD)/run/sdram_reset_refresh.log

# A clk_core reset 1 ns into the cycle that decides a WRITE, and the same reset in the
# WRITE's issue cycle. No record of the ring may repeat or go back.
CORE_RESET_RTL := $(REPO)/rtl/common/sync_bit.sv $(REPO)/rtl/common/reset_sync.sv \
       $(REPO)/rtl/common/reset_copy.sv $(REPO)/rtl/common/prefetch_fifo_read.sv \
       $(REPO)/rtl/common/prefetch_fifo.sv $(REPO)/rtl/trace/sdram_lanes.sv \
       $(REPO)/rtl/trace/sdram_engine.sv $(REPO)/rtl/trace/sdram_ctrl.sv
$(BUILD)/core_reset/tb_core_reset: $(CORE_RESET_RTL) $(REPO)/sim/ecp5/ODDRX1F.v $(REPO)/tb/models/sdram_model.sv tb_core_reset.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --top-module tb_core_reset -Mdir $(dir $@) -o tb_core_reset \
	  $(CORE_RESET_RTL) $(REPO)/sim/ecp5/ODDRX1F.v $(REPO)/tb/models/sdram_model.sv \
	  tb_core_reset.sv > $(BUILD)/core_reset.log 2>&1

core-reset: $(BUILD)/core_reset/tb_core_reset
	$(BUILD)/core_reset/tb_core_reset +at_issue > $(BUILD)/core_reset/issue.log
	grep -q "^RESULT: PASS" $(BUILD)/core_reset/issue.log
	$(BUILD)/core_reset/tb_core_reset > $(BUILD)/core_reset/decision.log || true
	@grep -E "^(reset|FAIL)" $(BUILD)/core_reset/decision.log
	grep -q "^RESULT: PASS" $(BUILD)/core_reset/decision.log

# Icarus: the filters case on the small ring
icarus: $(CASES)/filters/expected.txt
	@mkdir -p $(BUILD)/icarus
	iverilog -g2012 -o $(BUILD)/icarus/tb_trace -P tb_trace.RING_LOG2=11 -P tb_trace.ROWS_LOG2=2 \
	  $(RTL) $(TB)
	cd $(REPO) && vvp -n $(BUILD)/icarus/tb_trace +case=tests/cases/trace/filters \
	  > $(BUILD)/icarus/filters.log
	grep -q "^RESULT: PASS" $(BUILD)/icarus/filters.log
	@grep -E "^(case|peak|SDRAM)" $(BUILD)/icarus/filters.log

# clk_dq7 half a clk_sdram period late (4.833 ns after clk_sdram) samples DQ7 after the
# SDRAM model has turned the word to X or released the bus, so the readback must fail,
# and only in bits 7 to 4 of a word. Icarus, because Verilator reads the model's X as a
# value and this run passes there.
dq7-late: $(CASES)/filters/expected.txt
	@mkdir -p $(BUILD)/dq7
	iverilog -g2012 -o $(BUILD)/dq7/tb_trace -P tb_trace.RING_LOG2=11 -P tb_trace.ROWS_LOG2=2 \
	  $(RTL) $(TB) 2> $(BUILD)/dq7/build.log
	cd $(REPO) && vvp -n $(BUILD)/dq7/tb_trace +case=tests/cases/trace/filters +dq7_delay=4.833 \
	  > $(BUILD)/dq7/late.log 2>&1 || true
	! grep -q "^RESULT: PASS" $(BUILD)/dq7/late.log
	python3 dq7_bits.py $(BUILD)/dq7/late.log

# The engine's state must stay one hot. A copy whose CLOSE bit is never cleared runs
# the filters case in Icarus, and its one-hot assertion must fire.
onehot: $(CASES)/filters/expected.txt
	@mkdir -p $(BUILD)/onehot
	sed 's/(state\[CLOSE\] \&\& !close_done) || run_stop/state[CLOSE] || run_stop/' \
	  $(REPO)/rtl/trace/sdram_engine.sv > $(BUILD)/onehot/wrong.sv
	! cmp -s $(BUILD)/onehot/wrong.sv $(REPO)/rtl/trace/sdram_engine.sv
	iverilog -g2012 -o $(BUILD)/onehot/tb_trace -P tb_trace.RING_LOG2=11 -P tb_trace.ROWS_LOG2=2 \
	  $(subst $(REPO)/rtl/trace/sdram_engine.sv,$(BUILD)/onehot/wrong.sv,$(RTL)) $(TB) 2> $(BUILD)/onehot/build.log
	cd $(REPO) && vvp -n $(BUILD)/onehot/tb_trace +case=tests/cases/trace/filters \
	  > $(BUILD)/onehot/wrong.log 2>&1 || true
	grep -m 1 "is not one hot" $(BUILD)/onehot/wrong.log

# The engine synthesized alone must have no flip-flop input more than four LUT levels
# from a register. A copy whose decisions also wait for a compare of the write and
# read positions must fail.
ENGINE_RTL := $(REPO)/rtl/common/sync_bit.sv $(REPO)/rtl/common/reset_copy.sv
ENGINE_SYNTH = yosys -q -l $(BUILD)/depth/$(1).log -p "read_verilog -lib -specify +/ecp5/cells_sim.v \
  +/ecp5/cells_bb.v; read_slang $(ENGINE_RTL) $(2) --top sdram_engine; \
  synth_ecp5 -nowidelut -top sdram_engine -json $(BUILD)/depth/$(1).json"
depth:
	@mkdir -p $(BUILD)/depth
	$(call ENGINE_SYNTH,engine,$(REPO)/rtl/trace/sdram_engine.sv)
	python3 lut_depth.py $(BUILD)/depth/engine.json --clock clk --limit 4 --show 3
	sed "s/assign slot        = decide \&\& rfc_ok;/assign slot = decide \&\& rfc_ok \&\& write_position != read_position;/" \
	  $(REPO)/rtl/trace/sdram_engine.sv > $(BUILD)/depth/wrong.sv
	! cmp -s $(BUILD)/depth/wrong.sv $(REPO)/rtl/trace/sdram_engine.sv
	$(call ENGINE_SYNTH,wrong,$(BUILD)/depth/wrong.sv)
	python3 lut_depth.py $(BUILD)/depth/wrong.json --clock clk --limit 4 --show 3 \
	  > $(BUILD)/depth/wrong.txt || true
	grep "^FAIL: " $(BUILD)/depth/wrong.txt

# The merge behind four filters, the crossing always ready. rate: one port alone must
# fill every take slot over 5,200 records with its FIFO near full and near empty, and
# again with the crossing stalling; ties: four ports on equal cycles; end: a capture
# end while the head registers hold records on both sides of it, arriving 0 to 8 core
# cycles after the end cycle's release, and 40 cycles after it without the loss of the
# end cycle.
MERGE_RTL := $(REPO)/rtl/pkg/pod_pkg.sv $(REPO)/rtl/trace/trace_filter.sv
MERGE_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
                   -Wno-style -Wno-TIMESCALEMOD --top-module tb_merge
MERGE_RUN = cd $(REPO) && $(BUILD)/merge/$(1)/tb_merge $(2) > $(BUILD)/merge/$(3).log 2>&1 || true

$(BUILD)/merge/good/tb_merge: $(MERGE_RTL) $(REPO)/rtl/trace/trace_merge.sv tb_merge.sv
	@mkdir -p $(dir $@)
	$(MERGE_VERILATOR) -Mdir $(dir $@) -o tb_merge $(MERGE_RTL) $(REPO)/rtl/trace/trace_merge.sv \
	  tb_merge.sv > $(BUILD)/merge/good.log 2>&1

merge: $(BUILD)/merge/good/tb_merge
	$(call MERGE_RUN,good,+mode=rate,rate)
	$(call MERGE_RUN,good,+mode=rate +stalls,rate_stalls)
	$(call MERGE_RUN,good,+mode=ties,ties)
	for delay in 0 1 2 4 8; do \
	  cd $(REPO) && $(BUILD)/merge/good/tb_merge +mode=end +end_delay=$$delay \
	    > $(BUILD)/merge/end_$$delay.log 2>&1 || true; done
	$(call MERGE_RUN,good,+mode=end +end_delay=40 +no_loss_at_end,end_late)
	@grep -hE "^(rate|case|fill|FAIL)" $(BUILD)/merge/rate.log $(BUILD)/merge/rate_stalls.log \
	  $(BUILD)/merge/ties.log $(BUILD)/merge/end_0.log $(BUILD)/merge/end_late.log
	for run in rate rate_stalls ties end_0 end_1 end_2 end_4 end_8 end_late; do \
	  grep -q "^RESULT: PASS" $(BUILD)/merge/$$run.log || { echo "merge: $$run failed"; exit 1; }; done

# Copies of the merge whose head register keeps a taken record when the FIFO has no
# next one (a duplicate), or is loaded only once empty (half the take rate), and
# expectations with two tied records swapped or the stop marker one record early. Each
# must fail.
$(BUILD)/merge/%/tb_merge: $(BUILD)/merge/%.sv $(MERGE_RTL) tb_merge.sv
	@mkdir -p $(dir $@)
	$(MERGE_VERILATOR) -Mdir $(dir $@) -o tb_merge $(MERGE_RTL) $< tb_merge.sv > $(BUILD)/merge/$*.build.log 2>&1

$(BUILD)/merge/duplicate.sv: $(REPO)/rtl/trace/trace_merge.sv
	@mkdir -p $(dir $@)
	sed 's/| (held_valid \& ~take);/| (held_valid \& ~(take \& head_valid));/' $< > $@
	! cmp -s $@ $<

$(BUILD)/merge/half_rate.sv: $(REPO)/rtl/trace/trace_merge.sv
	@mkdir -p $(dir $@)
	sed 's/assign load     = ~pop_pending \& (~held_valid | take);/assign load     = ~pop_pending \& ~held_valid;/' $< > $@
	! cmp -s $@ $<

merge-wrong: $(BUILD)/merge/good/tb_merge $(BUILD)/merge/duplicate/tb_merge $(BUILD)/merge/half_rate/tb_merge
	$(call MERGE_RUN,duplicate,+mode=rate,duplicate)
	grep -m 1 "^FAIL record" $(BUILD)/merge/duplicate.log
	! grep -q "^RESULT: PASS" $(BUILD)/merge/duplicate.log
	$(call MERGE_RUN,half_rate,+mode=rate,half_rate)
	grep -m 1 "^FAIL record .* left" $(BUILD)/merge/half_rate.log
	! grep -q "^RESULT: PASS" $(BUILD)/merge/half_rate.log
	$(call MERGE_RUN,good,+mode=ties +wrong_order,ties_wrong)
	grep -m 1 "^FAIL record" $(BUILD)/merge/ties_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/merge/ties_wrong.log
	$(call MERGE_RUN,good,+mode=end +end_delay=2 +wrong_end,end_wrong)
	grep -m 1 "^FAIL .* after the capture end" $(BUILD)/merge/end_wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/merge/end_wrong.log

cases:
	python3 gen_cases.py --out $(CASES)

ooc:
	bash ooc.sh

place:
	bash place.sh

clean:
	rm -rf $(BUILD)/vl_full $(BUILD)/vl_small $(BUILD)/run $(BUILD)/icarus

# The trace FIFO alone, with its read clock faster and then slower than its write
# clock, with the pop in the cycle of rd_ready and a cycle after it. The wrong runs take copies whose valid flag after a pop looks at the popped
# entry, whose full flag after a push looks at the old write pointer, whose read side
# is reset at once instead of on a read clock edge, or whose early pop ignores rd_ready,
# and must fail.
FIFO_RTL := $(REPO)/rtl/common/sync_bit.sv $(REPO)/rtl/common/reset_sync.sv
FIFO     := $(REPO)/rtl/common/prefetch_fifo_read.sv $(REPO)/rtl/common/prefetch_fifo.sv
fifo:
	@mkdir -p $(BUILD)/fifo
	iverilog -g2012 -o $(BUILD)/fifo/fast $(FIFO_RTL) $(FIFO) tb_prefetch_fifo.sv
	iverilog -g2012 -o $(BUILD)/fifo/slow -P tb_prefetch_fifo.RD_PERIOD=16.0 $(FIFO_RTL) $(FIFO) tb_prefetch_fifo.sv
	iverilog -g2012 -o $(BUILD)/fifo/ahead_fast -P tb_prefetch_fifo.POP_AHEAD=1 $(FIFO_RTL) $(FIFO) tb_prefetch_fifo.sv
	iverilog -g2012 -o $(BUILD)/fifo/ahead_slow -P tb_prefetch_fifo.POP_AHEAD=1 -P tb_prefetch_fifo.RD_PERIOD=16.0 \
	  $(FIFO_RTL) $(FIFO) tb_prefetch_fifo.sv
	vvp -n $(BUILD)/fifo/fast > $(BUILD)/fifo/fast.log
	vvp -n $(BUILD)/fifo/slow > $(BUILD)/fifo/slow.log
	vvp -n $(BUILD)/fifo/ahead_fast > $(BUILD)/fifo/ahead_fast.log
	vvp -n $(BUILD)/fifo/ahead_slow > $(BUILD)/fifo/ahead_slow.log
	@grep -h "^sent" $(BUILD)/fifo/fast.log $(BUILD)/fifo/slow.log $(BUILD)/fifo/ahead_fast.log \
	  $(BUILD)/fifo/ahead_slow.log
	grep -q "^RESULT: PASS" $(BUILD)/fifo/fast.log
	grep -q "^RESULT: PASS" $(BUILD)/fifo/slow.log
	grep -q "^RESULT: PASS" $(BUILD)/fifo/ahead_fast.log
	grep -q "^RESULT: PASS" $(BUILD)/fifo/ahead_slow.log
	sed 's/rd_fire ? valid_popped : valid_kept/valid_kept/' $(REPO)/rtl/common/prefetch_fifo_read.sv > $(BUILD)/fifo/wrong.sv
	! cmp -s $(BUILD)/fifo/wrong.sv $(REPO)/rtl/common/prefetch_fifo_read.sv
	iverilog -g2012 -o $(BUILD)/fifo/wrong $(FIFO_RTL) $(BUILD)/fifo/wrong.sv $(REPO)/rtl/common/prefetch_fifo.sv tb_prefetch_fifo.sv
	vvp -n $(BUILD)/fifo/wrong > $(BUILD)/fifo/wrong.log
	grep -m 1 "^FAIL" $(BUILD)/fifo/wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/fifo/wrong.log
	sed 's/full <= wr_fire ? wr_after_gray == rd_gray_full : wr_gray == rd_gray_full/full <= wr_gray == rd_gray_full/' \
	  $(REPO)/rtl/common/prefetch_fifo.sv > $(BUILD)/fifo/wrong_full.sv
	! cmp -s $(BUILD)/fifo/wrong_full.sv $(REPO)/rtl/common/prefetch_fifo.sv
	iverilog -g2012 -o $(BUILD)/fifo/wrong_full -P tb_prefetch_fifo.RD_PERIOD=16.0 $(FIFO_RTL) \
	  $(REPO)/rtl/common/prefetch_fifo_read.sv $(BUILD)/fifo/wrong_full.sv tb_prefetch_fifo.sv
	vvp -n $(BUILD)/fifo/wrong_full > $(BUILD)/fifo/wrong_full.log
	grep -m 1 "^FAIL" $(BUILD)/fifo/wrong_full.log
	! grep -q "^RESULT: PASS" $(BUILD)/fifo/wrong_full.log
	sed 's/assign rd_live_n = rd_closing_delay\[1\];/assign rd_live_n = both_rst_n \&\& rd_closing_delay[1];/' \
	  $(REPO)/rtl/common/prefetch_fifo.sv > $(BUILD)/fifo/wrong_reset.sv
	! cmp -s $(BUILD)/fifo/wrong_reset.sv $(REPO)/rtl/common/prefetch_fifo.sv
	iverilog -g2012 -o $(BUILD)/fifo/wrong_reset $(FIFO_RTL) \
	  $(REPO)/rtl/common/prefetch_fifo_read.sv $(BUILD)/fifo/wrong_reset.sv tb_prefetch_fifo.sv
	vvp -n $(BUILD)/fifo/wrong_reset > $(BUILD)/fifo/wrong_reset.log
	grep -m 1 "^FAIL head" $(BUILD)/fifo/wrong_reset.log
	! grep -q "^RESULT: PASS" $(BUILD)/fifo/wrong_reset.log
	sed "s/else            rd_pop <= rd_ready;/else            rd_pop <= 1'b1;/" \
	  $(REPO)/rtl/common/prefetch_fifo_read.sv > $(BUILD)/fifo/wrong_ahead.sv
	! cmp -s $(BUILD)/fifo/wrong_ahead.sv $(REPO)/rtl/common/prefetch_fifo_read.sv
	iverilog -g2012 -o $(BUILD)/fifo/wrong_ahead -P tb_prefetch_fifo.POP_AHEAD=1 $(FIFO_RTL) \
	  $(BUILD)/fifo/wrong_ahead.sv $(REPO)/rtl/common/prefetch_fifo.sv tb_prefetch_fifo.sv
	vvp -n $(BUILD)/fifo/wrong_ahead > $(BUILD)/fifo/wrong_ahead.log
	grep -m 1 "^FAIL" $(BUILD)/fifo/wrong_ahead.log
	! grep -q "^RESULT: PASS" $(BUILD)/fifo/wrong_ahead.log

# Host stop and restart pulses at every phase of the merge's take and with its output
# busy. The wrong copy drops the held stop, so a pulse outside a take cycle is lost.
merge-stop:
	@mkdir -p $(BUILD)/merge_stop
	sed -e "s/else if (stop_request \&\& running_q \&\& !settled) stop_pending <= 1'b1;/else if (stop_request \&\& running_q \&\& !settled) ;/" $(REPO)/rtl/trace/trace_merge.sv \
	  > $(BUILD)/merge_stop/held_not.sv
	! cmp -s $(REPO)/rtl/trace/trace_merge.sv $(BUILD)/merge_stop/held_not.sv
	iverilog -g2012 -o $(BUILD)/merge_stop/good $(REPO)/rtl/pkg/pod_pkg.sv $(REPO)/rtl/trace/trace_merge.sv tb_merge_stop.sv
	iverilog -g2012 -o $(BUILD)/merge_stop/wrong $(REPO)/rtl/pkg/pod_pkg.sv $(BUILD)/merge_stop/held_not.sv tb_merge_stop.sv
	vvp -n $(BUILD)/merge_stop/good > $(BUILD)/merge_stop/good.log
	vvp -n $(BUILD)/merge_stop/wrong > $(BUILD)/merge_stop/wrong.log
	grep -q "^RESULT: PASS" $(BUILD)/merge_stop/good.log
	grep -m 1 "^FAIL stop at offset" $(BUILD)/merge_stop/wrong.log
	! grep -q "^RESULT: PASS" $(BUILD)/merge_stop/wrong.log

# The merge alone behind behavioural port FIFOs, in Icarus. The bound run releases the
# newest cycle at 34 phases of the merge's sampling, and a host stop 260 core cycles
# later must go out at once while one 292 later must first drain that cycle. The
# backlog runs restart the trace while port 0 holds 40 records of the floor cycle, the
# first ending with a stop after the newest cycle has settled, the second with a
# capture end in the new capture. The rsr run gives close restart and stop commands
# with the output busy, and held_loss a loss of the held cycle followed by a capture
# end, a host stop or the next release.
#
# Each twin is a copy of the merge with one rule taken out, and must fail on its line.
# The first three lose the floor hold, the cancel of a held stop by a later restart and
# the hold of the newest cycle until a later release (the limit becomes the settled
# cycle, as before the drain). The others settle eight sample periods early or one
# late, take a settled stop at once, end one cycle short, drop the held stop after a
# restart, let a loss record of the end cycle out and never load the floor.
RESTART := $(BUILD)/merge_restart
RESTART_BUILD = iverilog -g2012 -o $(RESTART)/$(1) $(REPO)/rtl/pkg/pod_pkg.sv $(2) tb_merge_restart.sv \
  2> $(RESTART)/$(1).build.log
RESTART_RUN = vvp -n $(RESTART)/$(1) +mode=$(2) > $(RESTART)/$(3).log 2>&1 || true
RESTART_COPY = sed $(2) $(REPO)/rtl/trace/trace_merge.sv > $(RESTART)/$(1).sv && \
  ! cmp -s $(RESTART)/$(1).sv $(REPO)/rtl/trace/trace_merge.sv && \
  $(call RESTART_BUILD,$(1),$(RESTART)/$(1).sv)

merge-restart:
	@mkdir -p $(RESTART)
	$(call RESTART_BUILD,good,$(REPO)/rtl/trace/trace_merge.sv)
	for run in bound backlog backlog_end rsr held_loss; do \
	  vvp -n $(RESTART)/good +mode=$$run > $(RESTART)/$$run.log 2>&1 || true; done
	@grep -hE "^(bound|backlog|rsr|held_loss|FAIL)" $(RESTART)/bound.log $(RESTART)/backlog.log \
	  $(RESTART)/backlog_end.log $(RESTART)/rsr.log $(RESTART)/held_loss.log
	for run in bound backlog backlog_end rsr held_loss; do \
	  grep -q "^RESULT: PASS" $(RESTART)/$$run.log || { echo "merge-restart: $$run failed"; exit 1; }; done
	$(call RESTART_COPY,no_floor_hold,"s/assign floor_hold   = stale != '0;/assign floor_hold   = 1'b0;/")
	$(call RESTART_RUN,no_floor_hold,backlog,no_floor_hold)
	grep -m 1 "^FAIL backlog: .* out of order" $(RESTART)/no_floor_hold.log
	! grep -q "^RESULT: PASS" $(RESTART)/no_floor_hold.log
	$(call RESTART_COPY,no_cancel,"/if (restart_source) *stop_after_restart <= 1'b0;/d")
	$(call RESTART_RUN,no_cancel,rsr,no_cancel)
	grep -m 1 "^FAIL rsr restart, stop, restart: running 0" $(RESTART)/no_cancel.log
	! grep -q "^RESULT: PASS" $(RESTART)/no_cancel.log
	$(call RESTART_COPY,settled_leaves,"s/limit     <= usable_before;/limit     <= settled ? usable : usable_before;/")
	$(call RESTART_RUN,settled_leaves,held_loss,settled_leaves)
	grep -m 1 "^FAIL held_loss run-on, loss at +400: loss record out of order" $(RESTART)/settled_leaves.log
	! grep -q "^RESULT: PASS" $(RESTART)/settled_leaves.log
	$(call RESTART_COPY,settle_early,"s/assign settled = quiet\[4\];/assign settled = quiet[3];/")
	$(call RESTART_RUN,settle_early,bound,settle_early)
	grep -m 1 "^FAIL bound offset .*, stop at +260: " $(RESTART)/settle_early.log
	! grep -q "^RESULT: PASS" $(RESTART)/settle_early.log
	$(call RESTART_COPY,settle_late,"s/assign settled = quiet\[4\];/assign settled = quiet[4] \&\& quiet[0];/")
	$(call RESTART_RUN,settle_late,bound,settle_late)
	grep -m 1 "^FAIL bound offset .*, stop at +292: " $(RESTART)/settle_late.log
	! grep -q "^RESULT: PASS" $(RESTART)/settle_late.log
	$(call RESTART_COPY,no_drain,"s/ \&\& !settled//g")
	$(call RESTART_RUN,no_drain,bound,no_drain)
	grep -m 1 "^FAIL bound offset .*, stop at +292: " $(RESTART)/no_drain.log
	! grep -q "^RESULT: PASS" $(RESTART)/no_drain.log
	$(call RESTART_COPY,end_short,"s/limit     <= end_local;/limit     <= end_local - 1'b1;/")
	$(call RESTART_RUN,end_short,backlog_end,end_short)
	grep -m 1 "^FAIL backlog_end, items after the restart marker: item 8" $(RESTART)/end_short.log
	! grep -q "^RESULT: PASS" $(RESTART)/end_short.log
	$(call RESTART_COPY,stop_dropped,"s/<= (stop_after_restart || stop_request) && !restart_source;/<= 1'b0;/")
	$(call RESTART_RUN,stop_dropped,rsr,stop_dropped)
	grep -m 1 "^FAIL rsr restart, stop: running 1" $(RESTART)/stop_dropped.log
	! grep -q "^RESULT: PASS" $(RESTART)/stop_dropped.log
	$(call RESTART_COPY,loss_at_end,"s/\(!.\)limit_is_end \&\& !limit_all/\11'b0 \&\& !limit_all/")
	$(call RESTART_RUN,loss_at_end,held_loss,loss_at_end)
	grep -m 1 "^FAIL held_loss end, .* past the capture end" $(RESTART)/loss_at_end.log
	grep -m 1 "^FAIL held_loss stop, .* past the draining stop's end" $(RESTART)/loss_at_end.log
	! grep -q "^RESULT: PASS" $(RESTART)/loss_at_end.log
	$(call RESTART_COPY,no_floor,"s/floor_valid     <= released_seen;/floor_valid     <= 1'b0;/")
	$(call RESTART_RUN,no_floor,backlog,no_floor)
	grep -m 1 "^FAIL backlog: .* at or before the floor" $(RESTART)/no_floor.log
	! grep -q "^RESULT: PASS" $(RESTART)/no_floor.log

# Four filters and the merge through a restart of the whole prototype: every port's link
# lost at the same last good cycle, the sequencer's released cycle forgotten and the count
# back far below it (tb_merge_count.sv), in Verilator and in Icarus at four phases of the
# merge's sampling of the released cycle. whole and backlog expect
# the old count, the four loss records and the new count up to a capture end in it, the
# second with the crossing stalled until after the first release of the new count and a
# forgetting shorter than a sample period. restart sends a restart command while forgotten
# with old records still queued; latch releases the stop latch while forgotten, and
# latch_new after the new count's first release with the release held; live keeps port 3
# live, held out and without a loss. ended has the capture end at the last released cycle
# reach the merge 1 core cycle after released_forgotten, as the capture unit gives it, and
# 16 cycles after, at all 16 phases: the old count without the loss records. Its twin
# raises the end 24 cycles after, once the merge has opened the new count, and must fail.
# twice restarts the count twice, at 0x1BA7 and then at 0x0100, and twice_backlog does so
# with the crossing stalled from before the first losses until after the first release of
# the third count, so records of three counts wait in the port FIFOs at once. late_drain
# holds port 3 out of the sequencer, and its loss record is written about 45 core cycles
# after the forgetting, in the new count, yet must still end the old count. restart also
# runs with the ports back at once, so new records are queued when the command comes 40
# or 46 core cycles after the forgetting; the floor is the released cycle when the merge
# takes the restart (the end of the old count, or 0x1BA7 when the stalled crossing holds
# the restart marker past the first release).
#
# The copies keep the merge's old behaviour (no count at all), narrow the count tag to two
# bits in the package, so that the first and the third count compare both ways, take the
# restart floor or the capture end's tag as count_now, and write a loss record with the tag
# of its write rather than that of its loss; each must fail on its line.
COUNT := $(BUILD)/merge_count
COUNT_MODES := whole backlog restart latch latch_new live ended twice twice_backlog late_drain
COUNT_SOURCES := $(REPO)/rtl/pkg/pod_pkg.sv $(REPO)/rtl/trace/trace_filter.sv
COUNT_ALL := $(COUNT_SOURCES) $(REPO)/rtl/trace/trace_merge.sv
COUNT_RUN = vvp -n $(COUNT)/$(1) +mode=$(2) > $(COUNT)/$(3).log 2>&1 || true
COUNT_COPY = sed $(2) $(REPO)/rtl/trace/trace_merge.sv > $(COUNT)/$(1).sv && \
  ! cmp -s $(COUNT)/$(1).sv $(REPO)/rtl/trace/trace_merge.sv && \
  iverilog -g2012 -o $(COUNT)/$(1) $(COUNT_SOURCES) $(COUNT)/$(1).sv tb_merge_count.sv 2> $(COUNT)/$(1).build.log
# a copy of source $(2), built in its place
COUNT_PLANT = sed $(3) $(2) > $(COUNT)/$(1).sv && ! cmp -s $(COUNT)/$(1).sv $(2) && \
  iverilog -g2012 -o $(COUNT)/$(1) $(subst $(2),$(COUNT)/$(1).sv,$(COUNT_ALL)) tb_merge_count.sv \
    2> $(COUNT)/$(1).build.log

# Verilator unrolls and inlines the bench's loops into one 39 MB function by default, which
# takes minutes to compile; with --unroll-count 1 it builds in seconds.
$(COUNT)/vl/tb_merge_count: $(COUNT_SOURCES) $(REPO)/rtl/trace/trace_merge.sv tb_merge_count.sv
	@mkdir -p $(dir $@)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --unroll-count 1 --top-module tb_merge_count -Mdir $(dir $@) -o tb_merge_count \
	  $(COUNT_SOURCES) $(REPO)/rtl/trace/trace_merge.sv tb_merge_count.sv > $(COUNT)/build_vl.log 2>&1

merge-count: $(COUNT)/vl/tb_merge_count
	@mkdir -p $(COUNT)
	iverilog -g2012 -o $(COUNT)/good $(COUNT_SOURCES) $(REPO)/rtl/trace/trace_merge.sv tb_merge_count.sv \
	  2> $(COUNT)/good.build.log
	for run in $(COUNT_MODES); do \
	  $(COUNT)/vl/tb_merge_count +mode=$$run > $(COUNT)/vl_$$run.log 2>&1 || true; \
	  for phase in 0 4 8 12; do \
	    vvp -n $(COUNT)/good +mode=$$run +phase=$$phase > $(COUNT)/$${run}_$$phase.log 2>&1 || true; done; done
	for phase in 0 4 8 12; do \
	  vvp -n $(COUNT)/good +mode=restart +gap=0 +restart_after=40 +phase=$$phase > $(COUNT)/queued_$$phase.log 2>&1 || true; \
	  vvp -n $(COUNT)/good +mode=restart +gap=0 +restart_after=46 +phase=$$phase > $(COUNT)/queued_late_$$phase.log 2>&1 || true; done
	for phase in 1 2 3 5 6 7 9 10 11 13 14 15; do \
	  vvp -n $(COUNT)/good +mode=ended +phase=$$phase > $(COUNT)/ended_$$phase.log 2>&1 || true; done
	for phase in 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15; do \
	  vvp -n $(COUNT)/good +mode=ended +phase=$$phase +end_delay=16 > $(COUNT)/ended_late_$$phase.log 2>&1 || true; done
	@grep -hE "^(whole|backlog|restart|latch|live|ended|twice|late_drain|FAIL)" $(foreach m,$(COUNT_MODES),$(COUNT)/$(m)_0.log)
	for log in $(COUNT)/vl_*.log $(COUNT)/*_[0-9].log $(COUNT)/*_[0-9][0-9].log; do \
	  grep -q "^RESULT: PASS" $$log || { echo "merge-count: $$log failed"; exit 1; }; done
	$(call COUNT_COPY,no_count,"/input/!s/released_forgotten\b/1'b0/g")
	$(call COUNT_RUN,no_count,whole,no_count)
	grep -m 1 -E "^FAIL whole: [0-9]+ of the 225 records of the old count left before the new count's first release" $(COUNT)/no_count.log
	! grep -q "^RESULT: PASS" $(COUNT)/no_count.log
	$(call COUNT_PLANT,narrow_tag,$(REPO)/rtl/pkg/pod_pkg.sv,"s/COUNT_W      = 16/COUNT_W      = 2/")
	$(call COUNT_RUN,narrow_tag,twice_backlog,narrow_tag)
	grep -m 1 -x -F "FAIL twice_backlog: 132 items written, expected 545" $(COUNT)/narrow_tag.log
	! grep -q "^RESULT: PASS" $(COUNT)/narrow_tag.log
	$(call COUNT_COPY,floor_now,"s/floor_tag       <= released_tag;/floor_tag       <= count_now;/")
	$(call COUNT_RUN,floor_now,restart,floor_now)
	grep -m 1 -x -F "FAIL restart, after the restart marker: item 0 is the stop marker, expected the record of port 0, cycle 0000001ba7, address 0000000054" $(COUNT)/floor_now.log
	! grep -q "^RESULT: PASS" $(COUNT)/floor_now.log
	$(call COUNT_COPY,end_now,"s/end_tag   <= released_tag;/end_tag   <= count_now;/")
	$(call COUNT_RUN,end_now,ended,end_now)
	grep -m 1 -x -F "FAIL ended: item 219 is the loss record of port 0, cycle 3ab2bafef7, expected the record of port 1, cycle 3ab2bafef7, address 4000000047" $(COUNT)/end_now.log
	! grep -q "^RESULT: PASS" $(COUNT)/end_now.log
	$(call COUNT_PLANT,loss_at_write,$(REPO)/rtl/trace/trace_filter.sv,"s/assign special_count = insert_overflow ? last_count : loss_tag\[0\];/assign special_count = insert_overflow ? last_count : count_here;/")
	$(call COUNT_RUN,loss_at_write,late_drain,loss_at_write)
	grep -m 1 -x -F "FAIL late_drain: item 224 is the record of port 0, cycle 0000001ba7, address 0000000054, expected the loss record of port 3, cycle 3ab2bafef7" $(COUNT)/loss_at_write.log
	! grep -q "^RESULT: PASS" $(COUNT)/loss_at_write.log
	$(call COUNT_RUN,good,ended +end_delay=24,ended_too_late)
	grep -m 1 -x -F "FAIL ended: item 219 is the loss record of port 0, cycle 3ab2bafef7, expected the record of port 1, cycle 3ab2bafef7, address 4000000047" $(COUNT)/ended_too_late.log
	! grep -q "^RESULT: PASS" $(COUNT)/ended_too_late.log

# twice_backlog alone
merge-count-twice-backlog:
	@mkdir -p $(COUNT)
	iverilog -g2012 -o $(COUNT)/good $(COUNT_ALL) tb_merge_count.sv 2> $(COUNT)/good.build.log
	$(call COUNT_RUN,good,twice_backlog,twice_backlog)
	@grep -E "^(FAIL|twice)" $(COUNT)/twice_backlog.log
	grep -q "^RESULT: PASS" $(COUNT)/twice_backlog.log
