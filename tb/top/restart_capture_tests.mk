# Histories and trace around a restart of the whole prototype, at 10 MHz with B, AW and
# AR kept on every port at a budget of 8 sixteenths, SETTLE 8 and POST_COUNT 2. Every
# FPGA resets after cycle 0x3ab2bafef7 with transactions open, and once all four ports
# have relocked the cycles from 0x3ab2bafefa on go out counted from 0x1ba7. Breakpoints
# come from the prototype trigger bit of port 0, and the prototype is held 4 cycles
# after the first. At each capture end CAPTURE_END, the trace ring, TRACE_STORED, every
# port's frozen ring, HISTORY_STATUS and HISTORY_OVERFLOWS are compared with the
# model's results moved to the restarted count.
# restart_capture has both breakpoints after the restart (0x1c01 and 0x1c2e), so its
# first ring holds the old count, the four loss records and the restarted cycles, and
# the release of the stop latch at 0x1c05 starts a capture of the cycles after it.
# restart_capture_trace restarts the trace while every port is gone, so its first ring
# holds restarted cycles alone. restart_release ends its first capture at 0x3ab2bafef5,
# before the restart, and releases the stop latch while every port is gone.
# restart_forget breaks at 0x3ab2bafef6 and holds the prototype after 0x3ab2bafef7, so
# the capture still waits for 0x3ab2bafef8 when the last port goes. It must end then,
# within 13 us of the hold, at 0x3ab2bafef7, without the losses.
# The twins expect the first loss record one place early, the four loss records at the
# head of the trace-restarted ring, port 0's loss entry in the second capture of
# restart_release, and the first capture end of restart_forget one cycle later.
RESTART_CAPTURE := restart_capture restart_capture_trace restart_release restart_forget
RESTART_CAPTURE_WRONG := restart_capture_wrong restart_capture_trace_wrong restart_release_wrong \
                         restart_forget_wrong
FULL += $(RESTART_CAPTURE) $(RESTART_CAPTURE_WRONG)

args_restart_capture              := +directed=restart_capture +stop_hold=4 +restart_count=1ba7
scenario_restart_capture_trace    := restart_capture
args_restart_capture_trace        := $(args_restart_capture) +restart_trace_gone
args_restart_release              := $(args_restart_capture)
args_restart_forget               := +directed=restart_capture +stop_hold=1 +restart_count=1ba7 +restart_forget

scenario_restart_capture_wrong       := restart_capture
args_restart_capture_wrong           := $(args_restart_capture) +restart_twin=loss_early
fail_restart_capture_wrong           := differs  trace record 000063
scenario_restart_capture_trace_wrong := restart_capture
args_restart_capture_trace_wrong     := $(args_restart_capture_trace) +restart_twin=old_kept
fail_restart_capture_trace_wrong     := differs  trace record 000000
scenario_restart_release_wrong       := restart_release
args_restart_release_wrong           := $(args_restart_release) +restart_twin=history_loss
fail_restart_release_wrong           := FAIL: port 0 history holds 157 entries, expected 158
scenario_restart_forget_wrong        := restart_forget
args_restart_forget_wrong            := $(args_restart_forget) +restart_twin=end_late
fail_restart_forget_wrong            := FAIL: CAPTURE_END 3ab2bafef7, expected 3ab2bafef8

.PHONY: restart-capture-tests
restart-capture-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(RESTART_CAPTURE) $(RESTART_CAPTURE_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(RESTART_CAPTURE) $(RESTART_CAPTURE_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(RESTART_CAPTURE) $(RESTART_CAPTURE_WRONG)"
