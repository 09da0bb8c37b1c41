# Trace order at link losses: random traffic on all four ports with every event kept,
# the four cables pulled within about 1 us, and port 0 pulled once more at another
# port's resume point, where the runner holds the prototype, so that its last good
# cycle is released long before the loss is seen. The ring is compared with the model
# and checked on its own for cycle and port order with each loss record after its
# port's records of its last good cycle (+order_checks). All four ports lose their
# links, so the bounds of +loss_checks, which need a port without a link event, are
# not checked here. The _wrong twins expect port 0's second loss record one place
# later, and loss_order_check_wrong swaps that record with the next one in the ring
# before the order check alone.
LOSS_ORDER := loss_order loss_order_b
LOSS_ORDER_WRONG := loss_order_wrong loss_order_b_wrong loss_order_check_wrong
FULL += $(LOSS_ORDER) $(LOSS_ORDER_WRONG)

args_loss_order                := +stop_hold=4 +order_checks
args_loss_order_b              := +stop_hold=4 +order_checks

scenario_loss_order_wrong      := loss_order
args_loss_order_wrong          := $(args_loss_order) +expected=$(NEGATIVE)/loss_order_expected.txt
fail_loss_order_wrong          := differs  trace record 0001a4
scenario_loss_order_b_wrong    := loss_order_b
args_loss_order_b_wrong        := $(args_loss_order_b) +expected=$(NEGATIVE)/loss_order_b_expected.txt
fail_loss_order_b_wrong        := differs  trace record 000168
scenario_loss_order_check_wrong := loss_order
args_loss_order_check_wrong    := $(args_loss_order) +order_swap=420
fail_loss_order_check_wrong    := FAIL: trace order: 1 of 1291 records out of cycle and port order

.PHONY: loss-order-tests
loss-order-tests:
	rm -f $(addprefix $(RUNS)/,$(addsuffix .result,$(LOSS_ORDER) $(LOSS_ORDER_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(JOBS) $(addprefix $(RUNS)/,$(addsuffix .result,$(LOSS_ORDER) $(LOSS_ORDER_WRONG)))
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) summary LIST="$(LOSS_ORDER) $(LOSS_ORDER_WRONG)"
