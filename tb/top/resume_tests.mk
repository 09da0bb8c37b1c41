# Reads after a resume with a write deficit. Port 0's cable is pulled after three W
# beats of a write whose AW has not been sent, and the prototype is held at the resume
# point until every pair is synchronized, so the hit-enable cycle is the resume point
# plus SETTLE (8). Only the write that absorbs the deficit is quiet, so both reads hit.
# +resume_hits=N checks the rise of port 0's HITS from the resume point; the twin
# expects the single hit that a pod marking every request quiet while the deficit
# remains would give.
RESUME := resume_deficit resume_deficit_late resume_balanced
RESUME_WRONG := resume_deficit_wrong
FULL += $(RESUME) $(RESUME_WRONG)

args_resume_deficit         := +hit_checks +resume_hits=2
args_resume_deficit_late    := +hit_checks +resume_hits=2
args_resume_balanced        := +hit_checks +resume_hits=3

scenario_resume_deficit_wrong := resume_deficit
args_resume_deficit_wrong     := +hit_checks +resume_hits=1
fail_resume_deficit_wrong     := FAIL: port 0 HITS rose by 2 from the resume point, expected 1

.PHONY: resume-tests
resume-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(RESUME) $(RESUME_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(RESUME) $(RESUME_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(RESUME) $(RESUME_WRONG)"
