# Project checks beside the sign-off: outputs known after reset, and the credit loop bound.

XCHECK_OUT      := $(BUILD)/xcheck
CREDIT_LOOP_OUT := $(BUILD)/credit_loop

.PHONY: xcheck xcheck-selftest credit-loop credit-loop-selftest

# FOUR-STATE RESET CHECK
xcheck:
	tests/xcheck/run.sh --out $(XCHECK_OUT)

# A copy of the RTL in which out_last keeps no reset must fail on out*_last
xcheck-selftest:
	@mkdir -p $(XCHECK_OUT)/selftest
	@if tests/xcheck/run.sh --out $(XCHECK_OUT)/selftest --drop "xbar_egress.sv:out_last <= 1'b0;" \
	    > $(XCHECK_OUT)/selftest/run.log 2>&1; then \
	  cat $(XCHECK_OUT)/selftest/run.log; echo "xcheck-selftest: passed without the out_last reset"; exit 1; \
	fi
	@grep "^xcheck: out[0-7]_last unknown in" $(XCHECK_OUT)/selftest/run.log \
	  || { cat $(XCHECK_OUT)/selftest/run.log; echo "xcheck-selftest: failed for another reason"; exit 1; }
	@echo "xcheck-selftest: failed as expected"

# CREDIT LOOP
credit-loop:
	tests/credit_loop/run.sh --out $(CREDIT_LOOP_OUT)

# A bound of 2 cycles must fail, and so must a counter name that does not resolve
credit-loop-selftest:
	@mkdir -p $(CREDIT_LOOP_OUT)/selftest-bound $(CREDIT_LOOP_OUT)/selftest-name
	@if tests/credit_loop/run.sh --out $(CREDIT_LOOP_OUT)/selftest-bound --bound 2 \
	    > $(CREDIT_LOOP_OUT)/selftest-bound/run.log 2>&1; then \
	  cat $(CREDIT_LOOP_OUT)/selftest-bound/run.log; echo "credit-loop-selftest: passed a bound of 2"; exit 1; \
	fi
	@grep "^credit_loop: the loop exceeds its bound of 2 cycles" $(CREDIT_LOOP_OUT)/selftest-bound/run.log \
	  || { cat $(CREDIT_LOOP_OUT)/selftest-bound/run.log; echo "credit-loop-selftest: failed for another reason"; exit 1; }
	@if tests/credit_loop/run.sh --out $(CREDIT_LOOP_OUT)/selftest-name --counter credit_count_q \
	    > $(CREDIT_LOOP_OUT)/selftest-name/run.log 2>&1; then \
	  cat $(CREDIT_LOOP_OUT)/selftest-name/run.log; echo "credit-loop-selftest: passed with a counter that does not exist"; exit 1; \
	fi
	@grep -m 1 "Can't find definition of 'credit_count_q'" $(CREDIT_LOOP_OUT)/selftest-name/run.log \
	  || { cat $(CREDIT_LOOP_OUT)/selftest-name/run.log; echo "credit-loop-selftest: failed for another reason"; exit 1; }
	@echo "credit-loop-selftest: failed as expected"
