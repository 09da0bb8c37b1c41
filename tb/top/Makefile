# Top-level testbench builds and test lists

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/tb
CASES := $(ROOT)/tests/cases/traffic
SEED  ?= 1
JOBS  ?= 2

RTL   := $(shell cat $(ROOT)/flow/sources.f $(ROOT)/flow/sim_primitives.f 2>/dev/null)
MODELS := tb/models/link_frame_pkg.sv tb/models/link_tx.sv tb/models/prototype.sv \
          tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv \
          tb/models/host_driver.sv
TB_DEPS := $(addprefix $(ROOT)/,$(MODELS)) $(wildcard $(ROOT)/tb/top/*.sv $(ROOT)/tb/top/*.svh)

# testbench waivers: models use blocking timing code, wide casts and unused fields
TB_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-TIMESCALEMOD \
              -Wno-ZERODLY -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-WIDTHEXPAND \
              -Wno-WIDTHTRUNC -Wno-UNDRIVEN -Wno-SYNCASYNCNET
VERILATE := cd $(ROOT) && verilator --binary --timing -j $(JOBS) --timescale 1ns/1ps -Itb/top

.PHONY: full-seeds self-test loopback loopback-negative oracle oracle-negative contention-negative four-state-self-test pod run \
        smoke full negative four-state coverage coverage-negative coverage-return-arms netlist-smoke netlist-flash summary clean \
        reset-tests user-tests rates acceptance-long

# models and harness without the RTL

self-test: loopback loopback-negative oracle oracle-negative contention-negative four-state-self-test

$(BUILD)/loopback/Vtb_link_loopback: $(TB_DEPS) | $(BUILD)/loopback
	$(VERILATE) -Wall $(TB_WAIVERS) --top-module tb_link_loopback --Mdir $(BUILD)/loopback \
	  rtl/pkg/pod_pkg.sv tb/models/link_frame_pkg.sv tb/models/link_tx.sv tb/models/prototype.sv \
	  tb/top/link_rx_check.sv tb/top/tb_link_loopback.sv > $(BUILD)/loopback/verilate.log 2>&1 \
	  || { tail -30 $(BUILD)/loopback/verilate.log; exit 1; }

loopback: | $(BUILD)/loopback
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(BUILD)/loopback/Vtb_link_loopback
	$(BUILD)/loopback/Vtb_link_loopback > $(BUILD)/loopback/run.log 2>&1 \
	  || { tail -30 $(BUILD)/loopback/run.log; exit 1; }
	grep -E "passed|FAIL" $(BUILD)/loopback/run.log

# Each run has a fault the receiver is not told about and must fail.
loopback-negative: loopback
	for fault in unannounced_error wrong_record; do \
	  if $(BUILD)/loopback/Vtb_link_loopback +$$fault > $(BUILD)/loopback/$$fault.log 2>&1; then \
	    echo "loopback with +$$fault passed, expected a failure"; exit 1; fi; \
	  grep -q "^[0-9]* passed, [1-9][0-9]* failed" $(BUILD)/loopback/$$fault.log \
	    || { echo "loopback with +$$fault did not report its failure"; exit 1; }; \
	  echo "loopback with +$$fault failed as it should:"; grep "FAIL" $(BUILD)/loopback/$$fault.log; \
	done

$(BUILD)/oracle/Vtb_pod: $(TB_DEPS) | $(BUILD)/oracle
	$(VERILATE) -Wall $(TB_WAIVERS) +define+POD_TOP=oracle_pod --top-module tb_pod --Mdir $(BUILD)/oracle \
	  tb/models/link_frame_pkg.sv rtl/pkg/pod_pkg.sv tb/top/link_rx_check.sv tb/top/oracle_pod.sv \
	  tb/models/link_tx.sv tb/models/prototype.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/host_driver.sv \
	  tb/top/tb_pod.sv > $(BUILD)/oracle/verilate.log 2>&1 \
	  || { tail -30 $(BUILD)/oracle/verilate.log; exit 1; }

ORACLE_CASES ?= reorder cable_pull link_events trigger_hit

oracle: | $(BUILD)/oracle
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(BUILD)/oracle/Vtb_pod
	for name in $(ORACLE_CASES); do \
	  $(BUILD)/oracle/Vtb_pod +scenario=$(CASES)/$$name +oracle=$(CASES)/$$name/expected.txt \
	    +usb_stalls=20 > $(BUILD)/oracle/$$name.log 2>&1 \
	    || { grep -E "FAIL|passed" $(BUILD)/oracle/$$name.log; exit 1; }; \
	  echo "oracle $$name: $$(grep -E '^[0-9]+ passed' $(BUILD)/oracle/$$name.log)"; \
	done

# The edited expectation must fail on exactly the breakpoint that was moved, and the
# edited history on exactly the entry that was changed.
oracle-negative: oracle
	if $(BUILD)/oracle/Vtb_pod +scenario=$(CASES)/reorder +oracle=$(CASES)/reorder/expected.txt \
	    +expected=$(ROOT)/tests/cases/tb_negative/reorder_expected.txt > $(BUILD)/oracle/negative.log 2>&1; then \
	  echo "edited expectation passed, expected a failure"; exit 1; fi
	grep -q "missing  type 1 port 2 condition 0 read id 00 cycle 0000001056" $(BUILD)/oracle/negative.log \
	  || { echo "edited expectation failed for another reason"; exit 1; }
	grep -E "FAIL|missing|extra|passed" $(BUILD)/oracle/negative.log
	if $(BUILD)/oracle/Vtb_pod +scenario=$(CASES)/reorder +oracle=$(CASES)/reorder/expected.txt \
	    +history=$(ROOT)/tests/cases/tb_negative/reorder_history.txt > $(BUILD)/oracle/negative_history.log 2>&1; then \
	  echo "edited history passed, expected a failure"; exit 1; fi
	grep -q "differs  port 0 history entry 008" $(BUILD)/oracle/negative_history.log \
	  || { echo "edited history failed for another reason"; exit 1; }
	grep -E "FAIL|differs|passed" $(BUILD)/oracle/negative_history.log

# The stand-in pod lowers WR# and OE# together once, and the run must fail on it.
contention-negative: oracle
	if $(BUILD)/oracle/Vtb_pod +scenario=$(CASES)/reorder +oracle=$(CASES)/reorder/expected.txt \
	    +oracle_contention > $(BUILD)/oracle/contention.log 2>&1; then \
	  echo "WR# low with OE# low passed"; exit 1; fi
	grep -q "ft232h: WR# low while OE# is low" $(BUILD)/oracle/contention.log \
	  || { echo "contention run failed for another reason"; exit 1; }
	grep -E "WR# low while OE#|FAIL|passed" $(BUILD)/oracle/contention.log

# the pod itself

# USRMCLK is left out of the RTL simulation, so the flash clock is taken from the master.
FLASH_SCK := dut.u_flash.flash_clk

$(BUILD)/pod/Vtb_pod: $(TB_DEPS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/pod
	$(VERILATE) -Wno-fatal $(TB_WAIVERS) --x-assign unique --x-initial unique $(COVERAGE_FLAGS) \
	  +define+POD_PROBES +define+TIMING_PROBES +define+FLASH_SCK=$(FLASH_SCK) --top-module tb_pod --Mdir $(BUILD)/pod flow/lint.vlt tb/models/link_frame_pkg.sv $(RTL) \
	  tb/models/link_tx.sv tb/models/prototype.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/host_driver.sv \
	  tb/top/crossing_watch.sv tb/top/tb_pod.sv > $(BUILD)/pod/verilate.log 2>&1 \
	  || { grep -E "%Error" $(BUILD)/pod/verilate.log | head -30; exit 1; }

pod:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(BUILD)/pod/Vtb_pod

# Test list: the scenario defaults to the test's name.
SMOKE := reorder link_events saturate_stalls negative
FULL  := ooo_reads write_lead bursts full_256 saturate saturate_stalls two_port_hits cable_pull \
         trigger_hit trigger_live reorder anomalies windows link_events trace_budget \
         silent dead_lanes restart_count restart_live relock_stopped relock_slow core_reset_stopped \
         core_reset usb_reset negative \
         queues_full queues_deadline queues_cap aw_backlog pull_after_hit trigger_window restart_hold \
         b_before_data wrap_rebuild zero_start ones_start

# The queue tests read fills inside the pod through the probes of the RTL build.
args_queues_full            := +queue_checks +want_replays=16
scenario_queues_deadline    := queues_full
args_queues_deadline        := +queue_checks +want_replays=16 +directed=silent +directed_port=3 +silent_lead=12
args_queues_cap             := +queue_checks +want_replays=16 +want_ahead=6 +burst=7
args_aw_backlog             := +queue_checks +want_aw_pairs=4
args_pull_after_hit         := +queue_checks +want_loss_first
scenario_trigger_window     := trigger_hit
args_trigger_window         := +trigger_live +trigger_window
args_restart_hold           := +directed=restart_hold +directed_port=3

# Every variable without a declared start value starts at zero instead of at random.
# Configuration leaves a flip-flop with no set value at zero, and the reset is then
# already low, so no reset edge comes before the first clock.
scenario_zero_start         := reorder
runtime_zero_start          := +verilator+rand+reset+0

# The same with every such variable at one.
scenario_ones_start         := reorder
runtime_ones_start          := +verilator+rand+reset+1

# The tests above again, each with a wrong expectation. A run passes when it fails on
# the line given.
WRONG := queues_full_wrong queues_deadline_wrong queues_cap_wrong aw_backlog_wrong \
         pull_after_hit_wrong trigger_window_wrong restart_hold_wrong b_before_data_wrong \
         wrap_rebuild_wrong restart_count_wrong
FULL  += $(WRONG)

scenario_queues_full_wrong     := queues_full
args_queues_full_wrong         := $(args_queues_full) +stop_limit_ns=400
fail_queues_full_wrong         := FAIL: stop for port 0 cycle 00000010c8
scenario_queues_deadline_wrong := queues_full
args_queues_deadline_wrong     := $(args_queues_deadline) +stop_limit_ns=1000
fail_queues_deadline_wrong     := FAIL: stop for port 0 cycle 00000010c8
scenario_queues_cap_wrong      := queues_cap
args_queues_cap_wrong          := $(subst +want_ahead=6,+want_ahead=7,$(args_queues_cap))
fail_queues_cap_wrong          := FAIL: records ahead of the first hit
scenario_aw_backlog_wrong      := aw_backlog
args_aw_backlog_wrong          := $(args_aw_backlog) +expected=$(ROOT)/tests/cases/tb_negative/aw_backlog_expected.txt
fail_aw_backlog_wrong          := missing  type 1 port 0 condition 3 write id 5a cycle 0000001123 addr 8040005180
scenario_pull_after_hit_wrong  := pull_after_hit
args_pull_after_hit_wrong      := $(args_pull_after_hit) +expected=$(ROOT)/tests/cases/tb_negative/pull_after_hit_expected.txt
fail_pull_after_hit_wrong      := extra    type 1 port 1 condition 0 write id 8b cycle 000000112c
scenario_trigger_window_wrong  := trigger_hit
args_trigger_window_wrong      := $(args_trigger_window) +trigger_early_min=6 +trigger_early_max=9
fail_trigger_window_wrong      := missing  type 1 port 0 condition 0 write id 00 cycle 0000001352
scenario_restart_hold_wrong    := restart_hold
args_restart_hold_wrong        := $(args_restart_hold) +held_out_entries=0
fail_restart_hold_wrong        := FAIL: port 3 held out 1 times in the log, expected 0
scenario_b_before_data_wrong   := b_before_data
args_b_before_data_wrong       := +expected=$(ROOT)/tests/cases/tb_negative/b_before_data_expected.txt
fail_b_before_data_wrong       := missing  type 1 port 0 condition 1 write id c9 cycle 000000113a
scenario_wrap_rebuild_wrong    := wrap_rebuild
args_wrap_rebuild_wrong        := +expected=$(ROOT)/tests/cases/tb_negative/wrap_rebuild_expected.txt
fail_wrap_rebuild_wrong        := missing  type 1 port 0 condition 1 write id 22 cycle 0000001063

# Configuration flash through the host protocol, with no traffic. The wrong twin
# expects one page byte changed, and the second twin leaves out the WRITE ENABLE, so
# the flash model's violation count must fail the run.
FLASH := flash_program flash_program_wrong flash_program_no_enable
FULL  += $(FLASH)

scenario_flash_program            := reorder
args_flash_program                := +flash_program
scenario_flash_program_wrong      := reorder
args_flash_program_wrong          := +flash_program +flash_wrong_byte=100
fail_flash_program_wrong          := FAIL: page 023a00 read back: 1 of 264 bytes differ, first at 023a64
scenario_flash_program_no_enable  := reorder
args_flash_program_no_enable      := +flash_program +flash_no_enable
fail_flash_program_no_enable      := FAIL: flash model rules (1 violations)

# the restarted port comes back with the global count, so it is admitted, not held out
scenario_restart_count_wrong   := two_port_hits
args_restart_count_wrong       := +directed=restart_count +directed_port=3 +restart_offset=0
fail_restart_count_wrong       := FAIL: port 3 logged as held out

# Readout tests: capture end, histories, latency statistics, histograms and the trace
# ring read back through the host protocol. With +stop_hold=N the prototype is held
# after cycle c + N of the first breakpoint, so the capture end does not depend on the
# stop time. The three trace_skew runs differ in link skews and in the SDRAM refresh
# phase at the prototype start, and must store the same records.
READOUT := history_ring history_post_max history_lag stop_1mhz latency_mix trace_mix \
           trace_skew_a trace_skew_b trace_skew_c trace_overload pull_capture
FULL    += $(READOUT)

args_history_post_max := +stop_hold=2
scenario_history_lag  := history_ring
args_history_lag      := +skew2_ns=300
args_stop_1mhz        := +period_ns=1000
args_trace_mix        := +stop_hold=3
scenario_trace_skew_a := trace_skew
args_trace_skew_a     := +stop_hold=4
scenario_trace_skew_b := trace_skew
args_trace_skew_b     := +stop_hold=4 +skew0_ns=250 +skew1_ns=0 +skew2_ns=120 +skew3_ns=60 +start_delay_ns=2600
scenario_trace_skew_c := trace_skew
args_trace_skew_c     := +stop_hold=4 +skew0_ns=40 +skew1_ns=300 +skew2_ns=0 +skew3_ns=180 +start_delay_ns=5300
args_trace_overload   := +stop_hold=4
args_pull_capture     := +stop_hold=4

# Their twins run against a copy written by model/wrong_expectations.py, which prints
# the line each must fail on.
NEGATIVE := $(ROOT)/tests/cases/tb_negative
READOUT_WRONG := history_ring_wrong history_post_max_wrong history_lag_wrong stop_1mhz_wrong \
                 latency_mix_wrong trace_mix_wrong trace_skew_wrong trace_overload_wrong \
                 pull_capture_wrong
FULL += $(READOUT_WRONG)

scenario_history_ring_wrong     := history_ring
args_history_ring_wrong         := +history=$(NEGATIVE)/history_ring_history.txt
fail_history_ring_wrong         := differs  port 3 history entry 7ff
scenario_history_post_max_wrong := history_post_max
args_history_post_max_wrong     := $(args_history_post_max) +expected=$(NEGATIVE)/history_post_max_expected.txt
fail_history_post_max_wrong     := FAIL: CAPTURE_END 00000012bb, expected 00000012bc
scenario_history_lag_wrong      := history_ring
args_history_lag_wrong          := $(args_history_lag) +history=$(NEGATIVE)/history_lag_history.txt
fail_history_lag_wrong          := differs  port 2 history entry 7ff
scenario_stop_1mhz_wrong        := stop_1mhz
args_stop_1mhz_wrong            := $(args_stop_1mhz) +expected=$(NEGATIVE)/stop_1mhz_expected.txt
fail_stop_1mhz_wrong            := FAIL: CAPTURE_END 00000010c8, expected 00000010d0
scenario_latency_mix_wrong      := latency_mix
args_latency_mix_wrong          := +expected=$(NEGATIVE)/latency_mix_expected.txt
fail_latency_mix_wrong          := differs  port 2 write histogram bin 1ff: expected 12, read 11
scenario_trace_mix_wrong        := trace_mix
args_trace_mix_wrong            := $(args_trace_mix) +expected=$(NEGATIVE)/trace_mix_expected.txt
fail_trace_mix_wrong            := differs  trace record 000008
scenario_trace_skew_wrong       := trace_skew
args_trace_skew_wrong           := $(args_trace_skew_c) +expected=$(NEGATIVE)/trace_skew_expected.txt
fail_trace_skew_wrong           := differs  trace record 000062
scenario_trace_overload_wrong   := trace_overload
args_trace_overload_wrong       := $(args_trace_overload) +expected=$(NEGATIVE)/trace_overload_expected.txt
fail_trace_overload_wrong       := differs  trace record 000066
scenario_pull_capture_wrong     := pull_capture
args_pull_capture_wrong         := $(args_pull_capture) +expected=$(NEGATIVE)/pull_capture_expected.txt
fail_pull_capture_wrong         := differs  trace record 000223

# Release acceptance traffic: every breakpoint and hit, the log, the counters, the trace
# ring, the frozen histories, the latency statistics and the histograms against the
# model. tb/top/acceptance_user.py writes the scenario with the range 16 and 17 and
# user conditions of tests/cases/acceptance_user/settings.txt added.
# One twin moves the port 0 breakpoint by a cycle, the other changes port 1's loss
# record in the trace.
ACCEPT := acceptance acceptance_wrong acceptance_trace_wrong
FULL   += $(ACCEPT)

args_acceptance               := +stop_hold=4 +hit_checks
scenario_acceptance_wrong     := acceptance
args_acceptance_wrong         := $(args_acceptance) +expected=$(NEGATIVE)/acceptance_expected.txt
fail_acceptance_wrong         := missing  type 1 port 0 condition 0 read id 44 cycle 0000001658
scenario_acceptance_trace_wrong := acceptance
args_acceptance_trace_wrong   := $(args_acceptance) +expected=$(NEGATIVE)/acceptance_trace_expected.txt
fail_acceptance_trace_wrong   := differs  trace record 00025c

scenario_saturate_stalls    := saturate
args_saturate_stalls        := +usb_stalls=30
scenario_trigger_live       := trigger_hit
args_trigger_live           := +trigger_live
scenario_silent             := two_port_hits
args_silent                 := +directed=silent +directed_port=3
scenario_dead_lanes         := two_port_hits
args_dead_lanes             := +directed=dead_lanes +directed_port=3
scenario_restart_count      := two_port_hits
args_restart_count          := +directed=restart_count +directed_port=3
scenario_restart_live       := two_port_hits
args_restart_live           := +directed=restart_live +directed_port=3
scenario_relock_stopped     := reorder
args_relock_stopped         := +directed=relock_stopped +directed_port=1
scenario_relock_slow        := reorder
args_relock_slow            := +directed=relock_slow +directed_port=1
scenario_core_reset_stopped := reorder
args_core_reset_stopped     := +directed=core_reset_stopped
scenario_core_reset         := reorder
args_core_reset             := +directed=core_reset
scenario_usb_reset          := reorder
args_usb_reset              := +directed=usb_reset
scenario_negative           := reorder
args_negative               := +expected=$(ROOT)/tests/cases/tb_negative/reorder_expected.txt

# Tests that reach lines the list above left unhit (runs/coverage.md), each with a
# wrong-expectation twin. disarm_wrong expects the results of the same traffic without
# its DISARM write (model/gen_traffic.py --twin disarm), and trace_edges_wrong expects
# ones instead of the zeros that trace reads past the stored count must return.
COVER := disarm disarm_wrong trace_edges trace_edges_wrong
FULL += $(COVER)

scenario_disarm_wrong      := disarm
args_disarm_wrong          := +expected=$(NEGATIVE)/disarm_expected.txt
fail_disarm_wrong          := missing  type 1 port 0 condition 1 write id 32 cycle 0000001096
scenario_trace_edges       := trace_mix
args_trace_edges           := +stop_hold=3 +trace_edges
scenario_trace_edges_wrong := trace_mix
args_trace_edges_wrong     := $(args_trace_edges) +edge_fill=1
fail_trace_edges_wrong     := FAIL: trace ring past the stored count: 8 of 8 words differ from 00000001

# Link losses beside a port at its full trace budget, with the bounds of Budgets, Link
# loss, in core cycles after rx_lost: port_live low and the loss record written within
# 74, the merge waiting on the lost port for at most 80, the other ports held for at most 80
# a loss (160 for two ports in a row), and the trace FIFO of a port without a loss at
# most 308 records (329 for two ports). LATE_COUNT must not change across a loss. Each
# test has a twin whose trace has two records swapped, and three more twins set a
# bound that the run cannot meet, so that each kind of check is seen to fail. A
# plusarg is read from its first occurrence, so the twins put their bound first.
# loss_drained_end has its breakpoint in records drained after the loss, past which
# nothing may be stored.
LOSS := loss_budget loss_two_ports loss_twice loss_drained_end
LOSS_WRONG := loss_budget_wrong loss_two_ports_wrong loss_twice_wrong loss_drained_end_wrong \
              loss_budget_fifo_wrong loss_two_ports_hold_wrong loss_twice_drain_wrong \
              loss_drained_end_past_wrong
FULL += $(LOSS) $(LOSS_WRONG)

LOSS_DRAIN := +loss_checks +live_bound=74 +record_bound=74 +head_bound=80
args_loss_budget               := $(LOSS_DRAIN) +hold_bound=80 +fifo_bound=308 +stop_hold=4
args_loss_two_ports            := $(LOSS_DRAIN) +hold_bound=160 +fifo_bound=329 +stop_hold=4
args_loss_twice                := $(LOSS_DRAIN) +hold_bound=80 +fifo_bound=308 +stop_hold=4
args_loss_drained_end          := +loss_checks +live_bound=74 +hold_bound=80 +past_end_check

scenario_loss_budget_wrong     := loss_budget
args_loss_budget_wrong         := $(args_loss_budget) +expected=$(NEGATIVE)/loss_budget_expected.txt
fail_loss_budget_wrong         := differs  trace record 00020f
scenario_loss_two_ports_wrong  := loss_two_ports
args_loss_two_ports_wrong      := $(args_loss_two_ports) +expected=$(NEGATIVE)/loss_two_ports_expected.txt
fail_loss_two_ports_wrong      := differs  trace record 00020a
scenario_loss_twice_wrong      := loss_twice
args_loss_twice_wrong          := $(args_loss_twice) +expected=$(NEGATIVE)/loss_twice_expected.txt
fail_loss_twice_wrong          := differs  trace record 000297
scenario_loss_drained_end_wrong := loss_drained_end
args_loss_drained_end_wrong    := $(args_loss_drained_end) +expected=$(NEGATIVE)/loss_drained_end_expected.txt
fail_loss_drained_end_wrong    := FAIL: CAPTURE_END 000000112c, expected 000000112d

scenario_loss_budget_fifo_wrong      := loss_budget
args_loss_budget_fifo_wrong          := +fifo_bound=16 $(args_loss_budget)
fail_loss_budget_fifo_wrong          := FAIL: port 0 trace FIFO peak
scenario_loss_two_ports_hold_wrong   := loss_two_ports
args_loss_two_ports_hold_wrong       := +hold_bound=2 $(args_loss_two_ports)
fail_loss_two_ports_hold_wrong       := FAIL: hold of 2 losses: merge waits
scenario_loss_twice_drain_wrong      := loss_twice
args_loss_twice_drain_wrong          := +record_bound=1 $(args_loss_twice)
fail_loss_twice_drain_wrong          := FAIL: port 1 loss 1: loss record written
scenario_loss_drained_end_past_wrong := loss_drained_end
args_loss_drained_end_past_wrong     := $(args_loss_drained_end) +expected=$(NEGATIVE)/loss_drained_end_early_expected.txt
fail_loss_drained_end_past_wrong     := FAIL: no stored record past the capture end

# Ranges 16 and 17 and the user test, with every hit of the port cores compared with
# the model's (+hit_checks). user_w_replay_write makes its COND_USER write while port 0
# replays 16 staged W beats, 70 ns after the start of that record's frame, with port
# 0's records 12 ns late, and user_two_ports sends the COND_USER writes of ports 2 and 1
# together at the start of the line's frame. Both read the events that each hold-off
# covers from PORT_STATUS bit 6 once it is over, and run the model again on those
# holdoff lines (+measured_holdoffs, into the run's .model folder), so how long the host
# path takes moves the hold-off but not the check.
# user_reset_mid_fill fills port 0's user tables with a stale value, resets the core
# inside the next walk and then runs range16_17, whose conditions all have a zero
# user mask. user_reset_pass adds the user test output of port 0 for match stages
# forced from the release of rst_core, and PORT_STATUS bit 6 of every port after it.
# user_walk_tie aims a COND_USER write of port 1 at the last cycle of port 1's walk,
# with port 0 pending, before user_match runs. user_first_write sends port 0's
# COND_USER[0] as the first command after a core reset, and user_match then runs
# without the scenario's own write of it. +holdoff_checks compares PORT_STATUS bit 6
# with the interface's hold-off in every core cycle. The twins expect the model's
# results for the scenario with one setting or event changed (tb/top/user_twins.py,
# which prints the line each must fail on; the twins of the measured tests run it on
# the measured events, and user_two_ports_wrong names only the port and condition of
# its first missing hit, which moves with the hold-off); the reset twins expect the
# stale value back from the first access after the reset, or the reset fill ending at
# cycle 16.
USER := range16_17 user_match user_wrong_last user_w_replay_write user_writes_back_to_back \
        user_random user_reset_mid_fill user_two_ports user_reset_pass user_walk_tie user_first_write
USER_WRONG := $(addsuffix _wrong,$(USER))
FULL += $(USER) $(USER_WRONG)

MEASURED = +measured_holdoffs +repo=$(ROOT) +python=$(PYTHON) +model_out=$(RUNS)/$*.model

args_range16_17               := +hit_checks
args_user_match               := +hit_checks
args_user_wrong_last          := +hit_checks
scenario_user_w_replay_write  := user_w_replay
args_user_w_replay_write       = +hit_checks +holdoff_checks +skew0_ns=12 +holdoff_delay_ns=70 $(MEASURED)
args_user_writes_back_to_back := +hit_checks +holdoff_checks +user_burst
args_user_random              := +hit_checks
scenario_user_reset_mid_fill  := range16_17
args_user_reset_mid_fill      := +hit_checks +holdoff_checks +user_reset_test
args_user_two_ports            = +hit_checks +holdoff_checks $(MEASURED)
scenario_user_reset_pass      := range16_17
args_user_reset_pass          := +hit_checks +holdoff_checks +user_reset_test +user_reset_pass
scenario_user_walk_tie        := user_match
args_user_walk_tie            := +hit_checks +holdoff_checks +user_walk_tie
scenario_user_first_write     := user_match
args_user_first_write         := +hit_checks +holdoff_checks +user_first_write

scenario_range16_17_wrong               := range16_17
args_range16_17_wrong                   := $(args_range16_17) +expected=$(NEGATIVE)/range16_17_wrong_expected.txt
fail_range16_17_wrong                   := missing  hit port 0 condition 0 read id 30 cycle 000000102c addr 80400020f8 latency 6
scenario_user_match_wrong               := user_match
args_user_match_wrong                   := $(args_user_match) +expected=$(NEGATIVE)/user_match_wrong_expected.txt
fail_user_match_wrong                   := missing  hit port 0 condition 1 read id 48 cycle 000000108c addr 80400030c0 latency 6
scenario_user_wrong_last_wrong          := user_wrong_last
args_user_wrong_last_wrong              := $(args_user_wrong_last) +expected=$(NEGATIVE)/user_wrong_last_wrong_expected.txt
fail_user_wrong_last_wrong              := missing  hit port 0 condition 0 read id 23 cycle 0000001033 addr 8040001000 latency 9
scenario_user_w_replay_write_wrong      := user_w_replay
args_user_w_replay_write_wrong           = $(args_user_w_replay_write) +holdoff_twin=user_w_replay_write_wrong
fail_user_w_replay_write_wrong          := missing  hit port 0 condition 1 write id 70 cycle 0000001060 addr 8040001000 latency 24
scenario_user_writes_back_to_back_wrong := user_writes_back_to_back
args_user_writes_back_to_back_wrong     := $(args_user_writes_back_to_back) +expected=$(NEGATIVE)/user_writes_back_to_back_wrong_expected.txt
fail_user_writes_back_to_back_wrong     := missing  hit port 2 condition 7 write id 56 cycle 00000010fe addr 8240001580 latency 6
scenario_user_random_wrong              := user_random
args_user_random_wrong                  := $(args_user_random) +expected=$(NEGATIVE)/user_random_wrong_expected.txt
fail_user_random_wrong                  := missing  hit port 0 condition 0 write id 0f cycle 0000001046 addr 80000c5a1e latency 18
scenario_user_reset_mid_fill_wrong      := range16_17
args_user_reset_mid_fill_wrong          := $(args_user_reset_mid_fill) +user_after_reset=ffff7777
fail_user_reset_mid_fill_wrong          := FAIL: COND_USER[0] read in the first access after the core reset
scenario_user_two_ports_wrong           := user_two_ports
args_user_two_ports_wrong                = $(args_user_two_ports) +holdoff_twin=user_two_ports_wrong
fail_user_two_ports_wrong               := missing  hit port 1 condition 0
scenario_user_reset_pass_wrong          := range16_17
args_user_reset_pass_wrong              := $(args_user_reset_pass) +reset_held=16
fail_user_reset_pass_wrong              := FAIL: user test of port 0 after the core reset: first match stage passing user 1234 is
scenario_user_walk_tie_wrong            := user_match
args_user_walk_tie_wrong                := $(args_user_walk_tie) +expected=$(NEGATIVE)/user_walk_tie_wrong_expected.txt
fail_user_walk_tie_wrong                := extra    hit port 1 condition 0 read id 09 cycle 000000106d addr 810004986c latency 24
scenario_user_first_write_wrong         := user_match
args_user_first_write_wrong             := $(args_user_first_write) +expected=$(NEGATIVE)/user_first_write_wrong_expected.txt
fail_user_first_write_wrong             := missing  hit port 0 condition 0 write id 41 cycle 0000001038 addr 8040003040 latency 6

user-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(USER) $(USER_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(USER) $(USER_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(USER) $(USER_WRONG)"

# Resets of one domain alone in mid-traffic, with the crossing checks on. Each has a
# wrong expectation: the core reset expects the scenario's SETTLE to survive it, and
# the others stretch every reset seen by the crossing checks past the first transfer.
RESET := core_reset_first usb_reset_first link_reset_first
RESET_WRONG := core_reset_first_wrong usb_reset_first_wrong link_reset_first_wrong
FULL += $(RESET) $(RESET_WRONG)

scenario_core_reset_first       := reorder
args_core_reset_first           := +reset_test=core
scenario_usb_reset_first        := reorder
args_usb_reset_first            := +reset_test=usb
scenario_link_reset_first       := link_resets
args_link_reset_first           := +reset_test=link
scenario_core_reset_first_wrong := reorder
args_core_reset_first_wrong     := +reset_test=core +settle_after_reset=00000020
fail_core_reset_first_wrong     := FAIL: SETTLE read in the first access after the core reset
scenario_usb_reset_first_wrong  := reorder
args_usb_reset_first_wrong      := +reset_test=usb +reset_hold_ns=300
fail_usb_reset_first_wrong      := FAIL: no transfer accepted while its logic is in reset
scenario_link_reset_first_wrong := link_resets
args_link_reset_first_wrong     := +reset_test=link +reset_hold_ns=20000
fail_link_reset_first_wrong     := FAIL: no transfer accepted while its logic is in reset

reset-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(RESET) $(RESET_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(RESET) $(RESET_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(RESET) $(RESET_WRONG)"

# Stated rates, outside CI: all four ports busy on every channel for 10,400 cycles at
# 10 MHz. The scenario is generated into the build folder (5.7 MB) from a fixed seed.
# rates keeps the specification's budgets (2 records a cycle in all) and checks the
# trace at the SDRAM pins against the model; rates_capacity raises every budget to
# 32 sixteenths so that the SDRAM is the limit.
RATE_CASES := $(BUILD)/cases
RATES := rates rates_capacity
args_rates              := +rate_checks +timeout_us=40000
scenario_rates_capacity := rates
args_rates_capacity     := +rate_checks +trace_rate=32 +timeout_us=40000

$(RATE_CASES)/rates/expected.txt: $(ROOT)/model/gen_traffic.py $(wildcard $(ROOT)/model/podmodel/*.py)
	mkdir -p $(RATE_CASES)
	cd $(ROOT)/model && $(PYTHON) gen_traffic.py rates --out $(RATE_CASES)

rates: $(RATE_CASES)/rates/expected.txt
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(RATES)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) CASES=$(RATE_CASES) $(addprefix $(RUNS)/,$(addsuffix .result,$(RATES)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(RATES)"
	@grep -hE "^(port [0-3] stores|stored rate|SDRAM writes|SDRAM cycles|with )" $(addprefix $(RUNS)/,$(addsuffix .log,$(RATES)))

# Acceptance traffic at full length, outside CI: 10,400 cycles of the acceptance mix
# with the added range and user conditions for each generator seed in SEEDS,
# generated into the build folder (about 5 MB each).
SEEDS ?= 1 2 3 4 5
LONG  := $(addprefix acceptance_long_,$(SEEDS))

$(foreach seed,$(SEEDS),$(eval scenario_acceptance_long_$(seed) := acceptance_long_$(seed)/acceptance_long))
$(foreach seed,$(SEEDS),$(eval args_acceptance_long_$(seed) := +stop_hold=4 +hit_checks +timeout_us=40000))

$(RATE_CASES)/acceptance_long_%/acceptance_long/expected.txt: $(ROOT)/model/gen_traffic.py $(wildcard $(ROOT)/model/podmodel/*.py) \
    $(ROOT)/tb/top/acceptance_user.py $(ROOT)/tests/cases/acceptance_user/settings.txt
	mkdir -p $(RATE_CASES)/acceptance_long_$*
	$(PYTHON) $(ROOT)/tb/top/acceptance_user.py acceptance_long --seed $* --out $(RATE_CASES)/acceptance_long_$*

acceptance-long: $(foreach seed,$(SEEDS),$(RATE_CASES)/acceptance_long_$(seed)/acceptance_long/expected.txt)
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(LONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) CASES=$(RATE_CASES) $(addprefix $(RUNS)/,$(addsuffix .result,$(LONG)))
	@for name in $(LONG); do \
	  echo "$$name: $$(grep -c '^breakpoint at cycle' $(RUNS)/$$name.log) breakpoints, $$(grep -h '^trace: ' $(RUNS)/$$name.log), $$(grep -h '^scenario ' $(RUNS)/$$name.log | sed 's/.*: cycles/cycles/; s/, [0-9]* settings.*//')"; \
	done
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(LONG)"

RUNS := $(BUILD)/runs
RUNTIME := +verilator+rand+reset+2 +verilator+seed+$(SEED)

# A negative test passes when the testbench fails and names the moved breakpoint.
$(RUNS)/%.result: $(BUILD)/pod/Vtb_pod | $(RUNS)
	@scenario=$(or $(scenario_$*),$*); \
	if [ ! -d $(CASES)/$$scenario ]; then \
	  echo "$*: scenario $$scenario missing" > $@; exit 0; fi; \
	start=$$(date +%s); \
	$(BUILD)/pod/Vtb_pod +scenario=$(CASES)/$$scenario $(args_$*) $(RUN_ARGS) $(or $(runtime_$*),$(RUNTIME)) \
	  $(if $(COVERAGE_FLAGS),+verilator+coverage+file+$(RUNS)/$*.dat) > $(RUNS)/$*.log 2>&1; \
	status=$$?; took="$$(( $$(date +%s) - start )) s"; \
	summary=$$(grep -E "^[0-9]+ passed, [0-9]+ failed" $(RUNS)/$*.log | tail -1); \
	if [ "$*" = negative ]; then \
	  if [ $$status -ne 0 ] && grep -q "cycle 0000001056" $(RUNS)/$*.log; then \
	    echo "$*: pass (failed on the moved breakpoint; $$summary; $$took)" > $@; \
	  else echo "$*: fail (edited expectation not caught; $$summary; $$took)" > $@; fi; \
	elif [ -n "$(fail_$*)" ]; then \
	  if [ $$status -ne 0 ] && grep -qF "$(fail_$*)" $(RUNS)/$*.log; then \
	    echo "$*: pass (failed on its wrong expectation; $$summary; $$took)" > $@; \
	  else echo "$*: fail (wrong expectation not caught; $$summary; $$took)" > $@; fi; \
	elif [ $$status -eq 0 ] && [ -n "$$summary" ]; then echo "$*: pass ($$summary; $$took)" > $@; \
	else echo "$*: fail (exit $$status; $${summary:-no summary line}; $$took)" > $@; fi; \
	cat $@

# The smoke list reads its captures with the USB FIFO not stalling, which takes
# saturate_stalls from 458 s to about 180 s; the full list reads them stalling.
smoke:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(SMOKE)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) RUN_ARGS=+readout_stalls=0 \
	  $(addprefix $(RUNS)/,$(addsuffix .result,$(SMOKE)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(SMOKE)"

full:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(FULL)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(FULL)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(FULL)"

# The full list on each seed of SEEDS in turn, each seed's results in runs-seedN. Two
# calls with different SEEDS can run side by side.
SEEDS ?= 1 2 3

full-seeds: pod
	@status=0; for seed in $(SEEDS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory SEED=$$seed RUNS=$(BUILD)/runs-seed$$seed \
	    JOBS=$(JOBS) full > $(BUILD)/full-seed$$seed.log 2>&1 || status=1; \
	  grep -q "^[0-9]* passed, [0-9]* failed" $(BUILD)/full-seed$$seed.log \
	    || { echo "seed $$seed: no summary line"; status=1; continue; }; \
	  echo "seed $$seed: $$(grep "^[0-9]* passed, [0-9]* failed" $(BUILD)/full-seed$$seed.log)"; \
	  grep -v ": pass" $(BUILD)/runs-seed$$seed/*.result | sed "s/^/  /"; \
	done; exit $$status

negative:
	rm -f $(RUNS)/negative.result
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(RUNS)/negative.result summary LIST=negative

summary:
	@cat $(addprefix $(RUNS)/,$(addsuffix .result,$(LIST)))
	@passed=$$(cat $(addprefix $(RUNS)/,$(addsuffix .result,$(LIST))) | grep -c ": pass"); \
	failed=$$(cat $(addprefix $(RUNS)/,$(addsuffix .result,$(LIST))) | grep -vc ": pass"); \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

run: pod | $(RUNS)
	$(BUILD)/pod/Vtb_pod +scenario=$(CASES)/$(SCENARIO) $(PLUSARGS) $(RUNTIME) | tee $(RUNS)/$(SCENARIO).log

# Line coverage of the RTL over the full list, per unit of tb/top/coverage_units.txt
# and per file of flow/sources.f, with every unit and the total at COVERAGE_MIN or
# more. The list's result is left to its own summary. A run that ends in $fatal writes
# no coverage file, so failing runs do not count, and the runs that must fail
# (negative and every twin with a fail_ line) are left out of this list, since they
# cannot add a line. No coverage file at all fails the target. The unhit lines are
# listed by group in coverage.md, with the reasons of tb/top/coverage_notes.txt
# beside those that have one.
COVERAGE     := $(ROOT)/build/coverage
COVERAGE_MIN ?= 90
PYTHON       ?= python3
COVERAGE_LIST := $(foreach test,$(filter-out negative,$(FULL)),$(if $(fail_$(test)),,$(test)))

coverage:
	rm -rf $(COVERAGE)/runs
	mkdir -p $(COVERAGE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) coverage-return-arms
	@echo "coverage: $(words $(COVERAGE_LIST)) of the $(words $(FULL)) tests of the full list, started $$(date -u +%H:%M:%S)"
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) COVERAGE_FLAGS=--coverage-line BUILD=$(COVERAGE) JOBS=$(JOBS) \
	  FULL="$(COVERAGE_LIST)" full > $(COVERAGE)/full.log 2>&1
	tail -$(words $(COVERAGE_LIST) x) $(COVERAGE)/full.log
	@tests=$(words $(COVERAGE_LIST)); files=$$(ls $(COVERAGE)/runs/*.dat 2>/dev/null | wc -l); \
	echo "$$files coverage files for $$tests tests, finished $$(date -u +%H:%M:%S)"; [ $$files -gt 0 ]
	cd $(ROOT) && verilator_coverage --write-info $(COVERAGE)/rtl.info $(COVERAGE)/runs/*.dat
	cd $(ROOT) && $(PYTHON) scripts/coverage_report.py $(COVERAGE)/rtl.info --min $(COVERAGE_MIN) \
	  --unit-min $(COVERAGE_MIN) --units tb/top/coverage_units.txt --notes tb/top/coverage_notes.txt \
	  --markdown $(COVERAGE)/coverage.md --uncovered $(COVERAGE)/uncovered.txt

# Verilator marks a block's line point only when the block runs to its end, so a
# function arm that ends in return is never marked. tests/cases/coverage/return_arms.sv
# has such arms beside the same arms written as assignments, each with its expected
# mark. The target fails if any of them is marked otherwise, which means that the notes
# on return arms in tb/top/coverage_notes.txt no longer hold for the installed Verilator.
RETURN_ARMS := $(COVERAGE)/return_arms

coverage-return-arms:
	rm -rf $(RETURN_ARMS)
	mkdir -p $(RETURN_ARMS)
	cd $(ROOT) && verilator --binary --timing --coverage-line -Wno-fatal --Mdir $(RETURN_ARMS) \
	  tests/cases/coverage/return_arms.sv > $(RETURN_ARMS)/verilate.log 2>&1 \
	  || { tail -20 $(RETURN_ARMS)/verilate.log; exit 1; }
	$(RETURN_ARMS)/Vreturn_arms +verilator+coverage+file+$(RETURN_ARMS)/run.dat > $(RETURN_ARMS)/run.log 2>&1
	verilator_coverage --write-info $(RETURN_ARMS)/run.info $(RETURN_ARMS)/run.dat
	awk 'FNR == NR { if (/never marked/) want[FNR] = "zero"; else if (/marked/) want[FNR] = "some"; next } \
	  /^SF:/ { ours = ($$0 ~ /return_arms\.sv$$/) } \
	  ours && /^DA:/ { split(substr($$0, 4), f, ","); count[f[1]] = f[2] } \
	  END { bad = 0; checked = 0; \
	    for (line in want) { checked++; \
	      if (!(line in count)) { print "return arms: line " line " has no line point"; bad++ } \
	      else if ((want[line] == "zero") != (count[line] == 0)) { \
	        print "return arms: line " line " counted " count[line] ", expected " want[line]; bad++ } } \
	    if (checked == 0) { print "return arms: no expectations read"; exit 1 } \
	    print "return arms: " checked - bad " of " checked " lines as expected"; exit bad > 0 }' \
	  $(ROOT)/tests/cases/coverage/return_arms.sv $(RETURN_ARMS)/run.info

# The report must fail on a total it cannot reach, on one unit under its bar while the
# total passes (the latency unit's counts set to zero), and on a line it cannot read.
coverage-negative:
	if cd $(ROOT) && $(PYTHON) scripts/coverage_report.py $(COVERAGE)/rtl.info --min 100.1 \
	    > $(COVERAGE)/negative_min.log 2>&1; then echo "coverage passed at 100.1%"; exit 1; fi
	grep "is below 100.1%" $(COVERAGE)/negative_min.log
	awk -F, '/^SF:/ { zero = ($$0 ~ /rtl\/trace\/latency\.sv$$/) } \
	  zero && /^DA:/ { print $$1 ",0"; next } { print }' $(COVERAGE)/rtl.info > $(COVERAGE)/unit_low.info
	if cd $(ROOT) && $(PYTHON) scripts/coverage_report.py $(COVERAGE)/unit_low.info --min 0 --unit-min $(COVERAGE_MIN) \
	    > $(COVERAGE)/negative_unit.log 2>&1; then echo "latency unit at zero passed"; exit 1; fi
	grep "unit latency 0.0% is below" $(COVERAGE)/negative_unit.log
	sed '3s/.*/DA:garbled/' $(COVERAGE)/rtl.info > $(COVERAGE)/garbled.info
	if cd $(ROOT) && $(PYTHON) scripts/coverage_report.py $(COVERAGE)/garbled.info \
	    > $(COVERAGE)/negative_garbled.log 2>&1; then echo "garbled coverage file passed"; exit 1; fi
	grep "unparsed line" $(COVERAGE)/negative_garbled.log

# Smoke list on the synthesized netlist. yosys's ECP5 cells, the DP16KD model and the
# project's I/O and clock primitive models stand in for the RTL, and the probes are
# left out. Verilator rejects the tristate test in yosys's TRELLIS_IO model, so the
# bidirectional pads go back to BB cells, which the project models. The generated C++
# is compiled file by file at -O1: at Verilator's default -Os, GCC spent over 26
# minutes on the file holding a 12,800-line register update function, which takes
# 88 s at -O1. Every netlist flip-flop takes its set or reset value at time 0, as
# configuration gives it, so start values are zero rather than random, which is also
# what configuration gives a flip-flop without a reset. The seed is the RTL run's, so
# the FT232H model stalls on the same edges in both runs.
NETLIST := $(ROOT)/build/netlist
CELLS   := /usr/local/share/yosys/ecp5

# In the netlist the flash clock is the pin net of the USRMCLK model, under the
# instance name that yosys keeps from the RTL.
NETLIST_FLASH_SCK := dut.\u_flash.cclk .cclk

netlist-smoke:
	mkdir -p $(NETLIST)/pod
	$(MAKE) -C $(ROOT) synth > $(NETLIST)/synth_stage.log 2>&1 || { tail -20 $(NETLIST)/synth_stage.log; exit 1; }
	stage=$$(sed -n 's/^stage synth: .* \(build\/synth\/[0-9a-f]*\)$$/\1/p' $(NETLIST)/synth_stage.log); \
	[ -s "$(ROOT)/$$stage/pod_top.json" ] || { echo "netlist-smoke: no synthesized netlist"; exit 1; }; \
	echo "netlist from $$stage"; \
	cd $(NETLIST) && yosys -q -l yosys.log -p "read_json $(ROOT)/$$stage/pod_top.json; select -module pod_top; \
	  chtype -set BB t:TRELLIS_IO r:DIR=BIDIR %i; setparam -unset DIR t:BB; select -assert-none t:TRELLIS_IO; \
	  write_verilog -noattr -selected pod_top.new.v"
	cd $(NETLIST) && { cmp -s pod_top.new.v pod_top.v || mv pod_top.new.v pod_top.v; }
	$(VERILATE) -Wno-fatal -Wno-PINMISSING $(TB_WAIVERS) --x-assign unique --x-initial unique --output-groups 0 \
	  -MAKEFLAGS OPT_FAST=-O1 +define+POD_NETLIST +define+TIMING_PROBES --top-module tb_pod --Mdir $(NETLIST)/pod "+define+FLASH_SCK=$(NETLIST_FLASH_SCK)" -DNO_INCLUDES tb/models/link_frame_pkg.sv $(NETLIST)/pod_top.v \
	  $(shell cat $(ROOT)/flow/sim_primitives.f) $(CELLS)/common_sim.vh $(CELLS)/ccu2c_sim.vh \
	  tb/models/link_tx.sv tb/models/prototype.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/host_driver.sv \
	  tb/top/tb_pod.sv > $(NETLIST)/pod/verilate.log 2>&1 \
	  || { grep -E "%Error" $(NETLIST)/pod/verilate.log | head -30; exit 1; }
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(NETLIST) JOBS=$(JOBS) -o $(NETLIST)/pod/Vtb_pod \
	  RUNTIME="+verilator+rand+reset+0 +verilator+seed+$(SEED)" smoke

# The flash test on the netlist that netlist-smoke built.
netlist-flash:
	rm -f $(NETLIST)/runs/flash_program.result
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(NETLIST) JOBS=$(JOBS) -o $(NETLIST)/pod/Vtb_pod \
	  RUNTIME=+verilator+rand+reset+0 $(NETLIST)/runs/flash_program.result summary LIST=flash_program

# Short four-state run: the X check on the control outputs after reset, and on the
# FT232H strobes from time 0.
FOUR_STATE_CASE ?= reorder

four-state: | $(BUILD)/icarus
	cd $(ROOT) && iverilog -g2012 -Itb/top -DFLASH_SCK=$(FLASH_SCK) -s tb_pod -o $(BUILD)/icarus/tb_pod.vvp \
	  tb/models/link_frame_pkg.sv $(RTL) tb/models/link_tx.sv tb/models/prototype.sv \
	  tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/host_driver.sv tb/top/tb_pod.sv \
	  > $(BUILD)/icarus/compile.log 2>&1 || { grep -v "sorry: constant selects" $(BUILD)/icarus/compile.log | head -30; exit 1; }
	vvp -n $(BUILD)/icarus/tb_pod.vvp +scenario=$(CASES)/$(FOUR_STATE_CASE) +four_state +timeout_us=400 \
	  > $(BUILD)/icarus/run.log 2>&1 || { grep -E "FAIL|unknown|passed" $(BUILD)/icarus/run.log; exit 1; }
	grep -E "FAIL|unknown|passed" $(BUILD)/icarus/run.log

# The four-state run against the stand-in pod, clean and with an unknown output.
four-state-self-test: | $(BUILD)/icarus
	cd $(ROOT) && iverilog -g2012 -Itb/top -DPOD_TOP=oracle_pod -s tb_pod -o $(BUILD)/icarus/oracle.vvp \
	  tb/models/link_frame_pkg.sv rtl/pkg/pod_pkg.sv tb/top/link_rx_check.sv tb/top/oracle_pod.sv \
	  tb/models/link_tx.sv tb/models/prototype.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/models/spi_flash_model.sv tb/models/host_driver.sv \
	  tb/top/tb_pod.sv > $(BUILD)/icarus/oracle_compile.log 2>&1 \
	  || { head -30 $(BUILD)/icarus/oracle_compile.log; exit 1; }
	vvp -n $(BUILD)/icarus/oracle.vvp +scenario=$(CASES)/$(FOUR_STATE_CASE) +oracle=$(CASES)/$(FOUR_STATE_CASE)/expected.txt \
	  +four_state > $(BUILD)/icarus/oracle.log 2>&1 || { grep -E "FAIL|passed" $(BUILD)/icarus/oracle.log; exit 1; }
	grep -E "passed" $(BUILD)/icarus/oracle.log
	if vvp -n $(BUILD)/icarus/oracle.vvp +scenario=$(CASES)/$(FOUR_STATE_CASE) +oracle=$(CASES)/$(FOUR_STATE_CASE)/expected.txt \
	    +four_state +oracle_unknown > $(BUILD)/icarus/oracle_unknown.log 2>&1; then \
	  echo "unknown trig_out passed the four-state check"; exit 1; fi
	grep -q "FAIL: no unknown control output" $(BUILD)/icarus/oracle_unknown.log \
	  || { echo "four-state run failed for another reason"; exit 1; }
	grep -E "unknown control|FAIL|passed" $(BUILD)/icarus/oracle_unknown.log

$(BUILD)/loopback $(BUILD)/oracle $(BUILD)/icarus $(RUNS):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
