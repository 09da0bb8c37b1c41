# Trace stops and restarts by the host with the prototype held, at 10 MHz with every
# event kind kept, budgets of 16 on port 0 and 5 on the others and light traffic on
# all four ports. The prototype is held after a cycle in which port 0 has a B, and
# the host stops the trace 12 to 37 us later (+held_stop_us), once RELEASED_LOW shows
# that cycle. trace_stop_held reads the ring whole. trace_restart_held does the same at
# a hold inside the scenario, restarts the trace there and stops it again at the hold
# after the last cycle, where the ring must hold exactly the cycles after the restart.
# trace_restart_partial sets the stop latch at that hold, reads 257 words from word
# 1,558 of the first ring, restarts and releases the latch. Both restarts must show
# TRACE_STATUS 0x03 and TRACE_STORED 0 within 28 core cycles of bit 1 rising, through
# the probe on the register bank's inputs, and then through the host.
# The twins expect port 0's B of the last cycle left out, the first two records of the
# new ring swapped, one record left out of the first ring (whole and partial read), the
# new ring's first record left out, and a lag bound of 2 core cycles. Two more stop the
# trace 5 us after the hold and read the first ring from a file that is not there. A
# plusarg is read from its first occurrence, so these twins put their value first.
TRACE_STOP := trace_stop_held trace_restart_held trace_restart_partial
TRACE_STOP_WRONG := trace_stop_held_wrong trace_restart_held_wrong trace_restart_held_ring_wrong \
                    trace_restart_partial_wrong trace_restart_partial_read_wrong trace_restart_partial_lag_wrong \
                    trace_stop_held_early_wrong trace_restart_held_rings_wrong
FULL += $(TRACE_STOP) $(TRACE_STOP_WRONG)

args_trace_stop_held       := +held_stop_us=12
args_trace_restart_held    := +held_stop_us=37 +restart_lag_bound=28
args_trace_restart_partial := +held_stop_us=25 +restart_stop_latch +partial_read=1558 +partial_words=257 \
                              +restart_lag_bound=28

scenario_trace_stop_held_wrong          := trace_stop_held
args_trace_stop_held_wrong              := $(args_trace_stop_held) +trace_remove=469
fail_trace_stop_held_wrong              := extra    trace record 0001d5
scenario_trace_restart_held_wrong       := trace_restart_held
args_trace_restart_held_wrong           := $(args_trace_restart_held) +trace_swap=0
fail_trace_restart_held_wrong           := differs  trace record 000000
scenario_trace_restart_held_ring_wrong  := trace_restart_held
args_trace_restart_held_ring_wrong      := $(args_trace_restart_held) +ring_remove=484
fail_trace_restart_held_ring_wrong      := differs  ring 0 word 000790 (record 0001e4)
scenario_trace_restart_partial_wrong    := trace_restart_partial
args_trace_restart_partial_wrong        := $(args_trace_restart_partial) +trace_remove=0
fail_trace_restart_partial_wrong        := differs  trace record 000000
scenario_trace_restart_partial_read_wrong := trace_restart_partial
args_trace_restart_partial_read_wrong   := $(args_trace_restart_partial) +ring_remove=400
fail_trace_restart_partial_read_wrong   := differs  ring 0 word 000640 (record 000190)
scenario_trace_restart_partial_lag_wrong := trace_restart_partial
args_trace_restart_partial_lag_wrong    := +restart_lag_bound=2 $(args_trace_restart_partial)
fail_trace_restart_partial_lag_wrong    := FAIL: restarted ring shown empty
scenario_trace_stop_held_early_wrong    := trace_stop_held
args_trace_stop_held_early_wrong        := +held_stop_us=5 $(args_trace_stop_held)
fail_trace_stop_held_early_wrong        := FAIL: host stop 10 to 40 us after the hold (5000.0 ns)
scenario_trace_restart_held_rings_wrong := trace_restart_held
args_trace_restart_held_rings_wrong     := +rings=$(NEGATIVE)/trace_restart_held_rings.txt $(args_trace_restart_held)
fail_trace_restart_held_rings_wrong     := FAIL: cannot open $(NEGATIVE)/trace_restart_held_rings.txt

.PHONY: trace-stop-tests
trace-stop-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(TRACE_STOP) $(TRACE_STOP_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(TRACE_STOP) $(TRACE_STOP_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(TRACE_STOP) $(TRACE_STOP_WRONG)"
