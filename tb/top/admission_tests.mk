# Cycle-window admission with the four links in step: one forwarded clock, one word
# boundary and equal skews, so every port's record of a cycle reaches the sequencer in
# the same core cycle. Records run at 5 MHz, and the scenario's counts.txt gives the
# ports whose transmitters send an offset count (+count_offsetN must agree with it).
# PORT_STATUS and the admission entries are read at the hold after the given number of
# records; hits, the log and the breakpoints are compared with the model. The trace
# and the histories of a port with an offset count are not modeled, so neither is read.
# The twin expects port 1 admitted after 500 records.
ADMISSION := admit_in_step admit_two_held
ADMISSION_WRONG := admit_in_step_wrong
FULL += $(ADMISSION) $(ADMISSION_WRONG)

IN_STEP := +links_in_step +skew0_ns=0 +skew1_ns=0 +skew2_ns=0 +skew3_ns=0 +period_ns=200 \
           +no_readout +hit_checks

args_admit_in_step  := $(IN_STEP) +count_offset1=317 +status_after=500
args_admit_two_held := $(IN_STEP) +count_offset1=317 +count_offset2=400 +status_after=500 \
                       +status_again_after=580

scenario_admit_in_step_wrong := admit_in_step
args_admit_in_step_wrong     := $(args_admit_in_step) +status_expect1=23
fail_admit_in_step_wrong     := FAIL: port 1 PORT_STATUS 00000025 after 500 records, expected 00000023

.PHONY: admission-tests
admission-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(ADMISSION) $(ADMISSION_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(ADMISSION) $(ADMISSION_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(ADMISSION) $(ADMISSION_WRONG)"
