# Exit criteria on the routed top with the routed partition netlist in each of its four instances.

EXIT_OUT               := $(BUILD)/exit_criteria
EXIT_TOP_NETLIST       ?= $(TOP_FINAL_RESULTS)/6_final.v
EXIT_PARTITION_NETLIST ?= $(ROWGROUP_VIEW_RESULTS)/6_final.v
EXIT_CRITERIA           = python3 flow/checks/exit_criteria.py \
                          --cell-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
                          --macro-model tb/models/fakeregfile_128x64.sv --bench tb --jobs $(THREADS)

.PHONY: exit-criteria exit-criteria-selftest

exit-criteria:
	$(EXIT_CRITERIA) --top-netlist $(EXIT_TOP_NETLIST) --partition-netlist $(EXIT_PARTITION_NETLIST) --out $(EXIT_OUT)/final

# SELF-TEST
# A copy of the partition netlist with the write enable of one macro tied low, in
# every partition, must fail every run that sends traffic
exit-criteria-selftest:
	bash flow/checks/exit_criteria_selftest.sh "$(EXIT_CRITERIA)" $(EXIT_TOP_NETLIST) $(EXIT_PARTITION_NETLIST) $(EXIT_OUT)/selftest
