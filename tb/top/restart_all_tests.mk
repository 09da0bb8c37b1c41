# A restart of the whole prototype between two breakpoints, on restart_hold. The
# prototype is held after cycle 0x1286, every transmitter's FPGA resets at once and
# comes back counting from the hold (the last cycle, 0x1514, arrives as 0x28d), and
# the hold lasts until all four ports have relocked and synchronized every ID. The
# transmitters drop the two cycles after the hold while they reload, so records resume
# at 0x1289, where no port has W beats of an earlier write still to come. Checked:
# RELEASED reads 0x1286 before the restart and at the hold after it, and exactly the
# restarted last cycle at the end; LATE_COUNT and DEADLINE_COUNT do not change; the
# first breakpoint is logged as the model has it and the second with its restarted
# count (0x1c5), each stop within 1.5 us of its cycle; every port logs a loss at 0x1286
# and an admission with a restarted count. The twin expects LATE_COUNT to rise by 1.
RESTART_ALL := restart_all
RESTART_ALL_WRONG := restart_all_wrong
FULL += $(RESTART_ALL) $(RESTART_ALL_WRONG)

scenario_restart_all       := restart_hold
args_restart_all           := +directed=restart_all +restart_at=1287

scenario_restart_all_wrong := restart_hold
args_restart_all_wrong     := $(args_restart_all) +late_rise=1
fail_restart_all_wrong     := FAIL: LATE_COUNT rose by 0 across the restart, expected 1

.PHONY: restart-all-tests
restart-all-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(RESTART_ALL) $(RESTART_ALL_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(RESTART_ALL) $(RESTART_ALL_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(RESTART_ALL) $(RESTART_ALL_WRONG)"
