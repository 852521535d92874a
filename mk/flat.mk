# Flat timing across the top and the four partition copies, on sign-off's own netlists
# and extracted parasitics, one sta session for each mode and corner.

FLAT_OUT        := $(BUILD)/flat_timing
FLAT_MODES       = func shift capture mbist
FLAT_CORNERS     = SS FF
FLAT_TOP_RUN    ?= $(BUILD)/signoff/xbar_top
FLAT_BLOCK_RUN  ?= $(BUILD)/signoff/xbar_rowgroup
FLAT_SESSIONS   := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUT)/$(mode)_$(corner).txt))

.PHONY: flat-timing flat-timing-selftest

flat-timing: $(FLAT_SESSIONS)
	python3 flow/checks/flat_summary.py --dir $(FLAT_OUT) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  | tee $(FLAT_OUT)/summary.txt; exit $${PIPESTATUS[0]}

$(FLAT_OUT)/%.txt: flow/checks/flat_timing.tcl flow/xbar_top/xbar_top.sdc $(MACRO_LIB)
	@mkdir -p $(@D)
	rm -f $@
	session=$*; FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_REPORT=$@ \
	  FLAT_MACRO_LIB=$(MACRO_LIB) FLAT_SDC=flow/xbar_top/xbar_top.sdc \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$${session#*_}.spef \
	  FLAT_PARTITION_NETLIST=$(FLAT_BLOCK_RUN)/layout/final.v \
	  FLAT_PARTITION_SPEF=$(FLAT_BLOCK_RUN)/parasitics/$${session#*_}.spef \
	  sta -no_init -no_splash -threads $(THREADS) -exit flow/checks/flat_timing.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

# The summary must fail on negative slack and on a session without a report
flat-timing-selftest:
	@mkdir -p $(FLAT_OUT)/selftest
	printf 'mode func corner SS\nsetup_wns_ps -3.0\nhold_whs_ps 5.0\nsetup_tns_ps -3.0\nhold_tns_ps 0.0\n' \
	  > $(FLAT_OUT)/selftest/func_SS.txt
	! python3 flow/checks/flat_summary.py --dir $(FLAT_OUT)/selftest --modes func --corners SS
	sed -i 's/-3.0/3.0/' $(FLAT_OUT)/selftest/func_SS.txt
	python3 flow/checks/flat_summary.py --dir $(FLAT_OUT)/selftest --modes func --corners SS
	! python3 flow/checks/flat_summary.py --dir $(FLAT_OUT)/selftest --modes func --corners SS FF
	echo 'setup_wns 1.0' >> $(FLAT_OUT)/selftest/func_SS.txt
	! python3 flow/checks/flat_summary.py --dir $(FLAT_OUT)/selftest --modes func --corners SS
	@echo "flat-timing-selftest: failed as expected"
