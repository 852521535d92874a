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

# The top's sign-off run records, for each mode and corner, the register pin that its
# port budgets count from (FLAT_TOP_FACTS)
FLAT_SESSION = FLAT_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_REPORT=$(strip $(3)) \
  FLAT_MACRO_LIB=$(MACRO_LIB) FLAT_SDC=$(strip $(4)) FLAT_TOP_FACTS=$(strip $(5)) \
  FLAT_TOP_NETLIST=$(strip $(6)) FLAT_TOP_SPEF=$(strip $(7)) \
  FLAT_PARTITION_NETLIST=$(strip $(8)) FLAT_PARTITION_SPEF=$(strip $(9)) \
  sta -no_init -no_splash -threads $(THREADS) -exit flow/checks/flat_timing.tcl > $(strip $(3)).log 2>&1

# A new recorded run of either level rewrites its report.json, and the sessions are redone
$(FLAT_OUT)/%.txt: flow/checks/flat_timing.tcl flow/checks/sta_session.tcl flow/xbar_top/xbar_top.sdc $$(MACRO_LIB) \
                   $(FLAT_TOP_RUN)/report.json $(FLAT_BLOCK_RUN)/report.json
	@mkdir -p $(@D)
	rm -f $@
	session=$*; mode=$${session%_*}; corner=$${session#*_}; \
	  $(call FLAT_SESSION,$$mode,$$corner,$@,flow/xbar_top/xbar_top.sdc, \
	    $(FLAT_TOP_RUN)/timing/$$mode/$$corner/sta.tsv, \
	    $(FLAT_TOP_RUN)/layout/final.v,$(FLAT_TOP_RUN)/parasitics/$$corner.spef, \
	    $(FLAT_BLOCK_RUN)/layout/final.v,$(FLAT_BLOCK_RUN)/parasitics/$$corner.spef) \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

# SELF-TEST
# A top of one register and four copies of a one-register partition, each level with
# its own SPEF, and a reference record. The session must pass on them, and must fail on
# a partition SPEF of another design and on a record without the clock's reference.
FLAT_SELFTEST := $(FLAT_OUT)/selftest

define FLAT_FIXTURE_partition.v
module xbar_rowgroup (clk, d, q);
  input clk;
  input d;
  output q;
  wire qn;
  DFFHQNx1_ASAP7_75t_R data_q (.CLK(clk), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R port_buffer (.A(qn), .Y(q));
  INVx2_ASAP7_75t_R clkload0 (.A(clk));
endmodule
endef

define FLAT_FIXTURE_top.v
module xbar_top (clk, in0, out0);
  input clk;
  input in0;
  output out0;
  wire link0, link1, link2, link3;
  xbar_rowgroup u_rowgroup0 (.clk(clk), .d(in0), .q(link0));
  xbar_rowgroup u_rowgroup1 (.clk(clk), .d(link0), .q(link1));
  xbar_rowgroup u_rowgroup2 (.clk(clk), .d(link1), .q(link2));
  xbar_rowgroup u_rowgroup3 (.clk(clk), .d(link2), .q(link3));
  DFFHQNx1_ASAP7_75t_R egress_q (.CLK(clk), .D(link3), .QN(out0));
  INVx2_ASAP7_75t_R clkload0 (.A(clk));
endmodule
endef

FLAT_SPEF_HEADER = *SPEF "ieee 1481-1999" *DESIGN "$(1)" *DATE "" *VENDOR "" *PROGRAM "" *VERSION "" \
  *DESIGN_FLOW "PIN_CAP NONE" *DIVIDER / *DELIMITER : *BUS_DELIMITER [] \
  *T_UNIT 1 PS *C_UNIT 1 FF *R_UNIT 1 OHM *L_UNIT 1 HENRY

define FLAT_FIXTURE_partition.spef
$(call FLAT_SPEF_HEADER,xbar_rowgroup)
*PORTS clk I d I q O
*D_NET clk 3 *CONN *P clk I *I data_q:CLK I *I clkload0:A I *CAP 1 clk:1 3 *RES 1 clk clk:1 20 2 clk:1 data_q:CLK 20 3 clk:1 clkload0:A 20 *END
*D_NET d 1 *CONN *P d I *I data_q:D I *CAP 1 d:1 1 *RES 1 d d:1 10 2 d:1 data_q:D 10 *END
*D_NET qn 1 *CONN *I data_q:QN O *I port_buffer:A I *CAP 1 qn:1 1 *RES 1 data_q:QN qn:1 10 2 qn:1 port_buffer:A 10 *END
*D_NET q 1 *CONN *I port_buffer:Y O *P q O *CAP 1 q:1 1 *RES 1 port_buffer:Y q:1 10 2 q:1 q 10 *END
endef

define FLAT_FIXTURE_top.spef
$(call FLAT_SPEF_HEADER,xbar_top)
*PORTS clk I in0 I out0 O
*D_NET clk 6 *CONN *P clk I *I u_rowgroup0:clk I *I u_rowgroup1:clk I *I u_rowgroup2:clk I *I u_rowgroup3:clk I *I egress_q:CLK I *I clkload0:A I *CAP 1 clk:1 6 *RES 1 clk clk:1 20 2 clk:1 u_rowgroup0:clk 20 3 clk:1 u_rowgroup1:clk 20 4 clk:1 u_rowgroup2:clk 20 5 clk:1 u_rowgroup3:clk 20 6 clk:1 egress_q:CLK 20 7 clk:1 clkload0:A 20 *END
*D_NET in0 1 *CONN *P in0 I *I u_rowgroup0:d I *CAP 1 in0:1 1 *RES 1 in0 in0:1 10 2 in0:1 u_rowgroup0:d 10 *END
*D_NET link0 1 *CONN *I u_rowgroup0:q O *I u_rowgroup1:d I *CAP 1 link0:1 1 *RES 1 u_rowgroup0:q link0:1 10 2 link0:1 u_rowgroup1:d 10 *END
*D_NET link1 1 *CONN *I u_rowgroup1:q O *I u_rowgroup2:d I *CAP 1 link1:1 1 *RES 1 u_rowgroup1:q link1:1 10 2 link1:1 u_rowgroup2:d 10 *END
*D_NET link2 1 *CONN *I u_rowgroup2:q O *I u_rowgroup3:d I *CAP 1 link2:1 1 *RES 1 u_rowgroup2:q link2:1 10 2 link2:1 u_rowgroup3:d 10 *END
*D_NET link3 1 *CONN *I u_rowgroup3:q O *I egress_q:D I *CAP 1 link3:1 1 *RES 1 u_rowgroup3:q link3:1 10 2 link3:1 egress_q:D 10 *END
*D_NET out0 1 *CONN *I egress_q:QN O *P out0 O *CAP 1 out0:1 1 *RES 1 egress_q:QN out0:1 10 2 out0:1 out0 10 *END
endef

define FLAT_FIXTURE_top.sdc
source /opt/signoff/sdc.tcl
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set outside [at_mean_arrival clk]
set_input_delay {*}$$outside 100 [get_ports in0]
set_output_delay {*}$$outside 100 [get_ports out0]
endef

FLAT_TAB := $(shell printf '\t')
FLAT_FIXTURE_sta.tsv = reference$(FLAT_TAB)clk$(FLAT_TAB)egress_q/CLK$(FLAT_TAB)0.000400
FLAT_FIXTURE_other.tsv = reference$(FLAT_TAB)tck$(FLAT_TAB)egress_q/CLK$(FLAT_TAB)0.000400
FLAT_FIXTURES := partition.v top.v partition.spef top.spef top.sdc sta.tsv other.tsv

$(FLAT_SELFTEST):
	mkdir -p $@

$(addprefix $(FLAT_SELFTEST)/,$(FLAT_FIXTURES)): mk/flat.mk | $(FLAT_SELFTEST)
	$(file >$@,$(FLAT_FIXTURE_$(@F)))

FLAT_SELFTEST_SESSION = $(call FLAT_SESSION,func,FF,$(FLAT_SELFTEST)/$(1).txt,$(FLAT_SELFTEST)/top.sdc, \
  $(FLAT_SELFTEST)/$(2),$(FLAT_SELFTEST)/top.v,$(FLAT_SELFTEST)/top.spef, \
  $(FLAT_SELFTEST)/partition.v,$(FLAT_SELFTEST)/$(3))

flat-timing-selftest: $(addprefix $(FLAT_SELFTEST)/,$(FLAT_FIXTURES)) flow/checks/flat_timing.tcl flow/checks/sta_session.tcl $$(MACRO_LIB)
	rm -f $(FLAT_SELFTEST)/*_SS.txt $(FLAT_SELFTEST)/*_FF.txt $(FLAT_SELFTEST)/good.txt $(FLAT_SELFTEST)/wrong_*.txt

# Sessions
	$(call FLAT_SELFTEST_SESSION,good,sta.tsv,partition.spef)
	grep -q '^unannotated_drivers 0$$' $(FLAT_SELFTEST)/good.txt
	grep -q '^floating_drivers 5$$' $(FLAT_SELFTEST)/good.txt
	! $(call FLAT_SELFTEST_SESSION,wrong_spef,sta.tsv,top.spef)
	grep -q 'drivers without parasitics' $(FLAT_SELFTEST)/wrong_spef.txt.log
	! $(call FLAT_SELFTEST_SESSION,wrong_reference,other.tsv,partition.spef)
	grep -q 'gives no reference pin for clk' $(FLAT_SELFTEST)/wrong_reference.txt.log

# Summary: negative slack, a driver without parasitics, a missing session, an unread line
	cp $(FLAT_SELFTEST)/good.txt $(FLAT_SELFTEST)/func_SS.txt
	sed -i 's/^setup_wns_ps .*/setup_wns_ps -3.0/' $(FLAT_SELFTEST)/func_SS.txt
	! python3 flow/checks/flat_summary.py --dir $(FLAT_SELFTEST) --modes func --corners SS > $(FLAT_SELFTEST)/summary.txt
	grep -q 'func SS: setup_wns_ps -3.0' $(FLAT_SELFTEST)/summary.txt
	cp $(FLAT_SELFTEST)/good.txt $(FLAT_SELFTEST)/func_SS.txt
	sed -i 's/^unannotated_drivers .*/unannotated_drivers 2/' $(FLAT_SELFTEST)/func_SS.txt
	! python3 flow/checks/flat_summary.py --dir $(FLAT_SELFTEST) --modes func --corners SS > $(FLAT_SELFTEST)/summary.txt
	grep -q 'func SS: 2 drivers without parasitics' $(FLAT_SELFTEST)/summary.txt
	cp $(FLAT_SELFTEST)/good.txt $(FLAT_SELFTEST)/func_SS.txt
	python3 flow/checks/flat_summary.py --dir $(FLAT_SELFTEST) --modes func --corners SS
	! python3 flow/checks/flat_summary.py --dir $(FLAT_SELFTEST) --modes func --corners SS FF > $(FLAT_SELFTEST)/summary.txt
	grep -q 'func FF: no report' $(FLAT_SELFTEST)/summary.txt
	echo 'setup_wns 1.0' >> $(FLAT_SELFTEST)/func_SS.txt
	! python3 flow/checks/flat_summary.py --dir $(FLAT_SELFTEST) --modes func --corners SS > $(FLAT_SELFTEST)/summary.txt
	grep -q "unread line 'setup_wns 1.0'" $(FLAT_SELFTEST)/summary.txt
	@echo "flat-timing-selftest: failed as expected"
