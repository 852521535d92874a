# Clock-path slew of each level against its SDC's clock-path transition limit, on
# sign-off's netlist and extraction, one sta session for each mode and corner. sign-off's
# electrical check holds a propagated clock's pins to the design-wide limit only.

CSLEW_OUT     := $(BUILD)/clock_slew
CSLEW_MODES    = func shift capture mbist
CSLEW_CORNERS  = SS TT FF
CSLEW_JOBS    ?= 4
CSLEW_ROWGROUP_RUN ?= $(BUILD)/signoff/xbar_rowgroup
CSLEW_TOP_RUN      ?= $(BUILD)/signoff/xbar_top
CSLEW_SESSIONS = $(foreach mode,$(CSLEW_MODES),$(foreach corner,$(CSLEW_CORNERS),$(CSLEW_OUT)/$(1)/$(mode)_$(corner).txt))

.PHONY: clock-slew clock-slew-rowgroup clock-slew-top clock-slew-selftest

CSLEW_SESSION = CSLEW_MODE=$(strip $(1)) CSLEW_CORNER=$(strip $(2)) CSLEW_REPORT=$(strip $(3)) \
  CSLEW_DESIGN=$(strip $(4)) CSLEW_NETLIST=$(strip $(5)) CSLEW_SPEF=$(strip $(6)) CSLEW_SDC=$(strip $(7)) \
  CSLEW_LIBS="$(strip $(8))" \
  sta -no_init -no_splash -threads 1 -exit flow/checks/clock_slew.tcl > $(strip $(3)).log 2>&1

CSLEW_SCRIPTS := flow/checks/clock_slew.tcl flow/checks/sta_session.tcl

# The macro view and the partition's views are named in mk/flow.mk and mk/top.mk, which
# are read after this file: the prerequisites are expanded again once all are read.
.SECONDEXPANSION:

# A new recorded run of a level rewrites its report.json, and its sessions are redone
$(CSLEW_OUT)/xbar_rowgroup/%.txt: $(CSLEW_SCRIPTS) flow/xbar_rowgroup/xbar_rowgroup.sdc $$(MACRO_LIB) \
                                  $(CSLEW_ROWGROUP_RUN)/report.json
	@mkdir -p $(@D)
	rm -f $@
	session=$*; mode=$${session%_*}; corner=$${session#*_}; \
	  $(call CSLEW_SESSION,$$mode,$$corner,$@,xbar_rowgroup,$(CSLEW_ROWGROUP_RUN)/layout/final.v, \
	    $(CSLEW_ROWGROUP_RUN)/parasitics/$$corner.spef,flow/xbar_rowgroup/xbar_rowgroup.sdc,$(MACRO_LIB)) \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

# The top reads the partition as its timing view of the same corner, as sign-off does
$(CSLEW_OUT)/xbar_top/%.txt: $(CSLEW_SCRIPTS) flow/xbar_top/xbar_top.sdc $$(MACRO_LIB) $$(ROWGROUP_VIEWS) \
                             $(CSLEW_TOP_RUN)/report.json
	@mkdir -p $(@D)
	rm -f $@
	session=$*; mode=$${session%_*}; corner=$${session#*_}; \
	  $(call CSLEW_SESSION,$$mode,$$corner,$@,xbar_top,$(CSLEW_TOP_RUN)/layout/final.v, \
	    $(CSLEW_TOP_RUN)/parasitics/$$corner.spef,flow/xbar_top/xbar_top.sdc, \
	    $(MACRO_LIB) $(VIEWS_DIR)/xbar_rowgroup_$$corner.lib) \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

CSLEW_SUMMARY = python3 flow/checks/clock_slew_summary.py --level $(1) --dir $(CSLEW_OUT)/$(1) \
  --modes $(CSLEW_MODES) --corners $(CSLEW_CORNERS) | tee $(CSLEW_OUT)/$(1)/summary.txt; exit $${PIPESTATUS[0]}

# Every session runs, whatever another one found; the summary then judges them all
clock-slew-rowgroup:
	-$(MAKE) --no-print-directory -k -j $(CSLEW_JOBS) $(call CSLEW_SESSIONS,xbar_rowgroup)
	@mkdir -p $(CSLEW_OUT)/xbar_rowgroup
	$(call CSLEW_SUMMARY,xbar_rowgroup)

clock-slew-top:
	-$(MAKE) --no-print-directory -k -j $(CSLEW_JOBS) $(call CSLEW_SESSIONS,xbar_top)
	@mkdir -p $(CSLEW_OUT)/xbar_top
	$(call CSLEW_SUMMARY,xbar_top)

clock-slew:
	-$(MAKE) --no-print-directory clock-slew-rowgroup
	$(MAKE) --no-print-directory clock-slew-top
	@grep -q "^clock slew: xbar_rowgroup PASS$$" $(CSLEW_OUT)/xbar_rowgroup/summary.txt

# SELF-TEST
# A buffer, a clock gate and two flops. With a 3 kohm, 40 fF wire after the buffer the
# session must list the pins behind it; with a short wire it must pass; an SDC without a
# clock-path limit must stop it; and the summary must fail on a missing session.
CSLEW_SELFTEST := $(CSLEW_OUT)/selftest

define CSLEW_FIXTURE_gate.v
module gate (clk, en, d, q);
  input clk;
  input en;
  input d;
  output q;
  wire c1, g, qn;
  BUFx2_ASAP7_75t_R b0 (.A(clk), .Y(c1));
  ICGx4_ASAP7_75t_R icg (.CLK(c1), .ENA(en), .SE(1'b0), .GCLK(g));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(g), .D(d), .QN(qn));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(c1), .D(qn), .QN(q));
endmodule
endef

CSLEW_SPEF_HEADER = *SPEF "ieee 1481-1999" *DESIGN "gate" *DATE "" *VENDOR "" *PROGRAM "" *VERSION "" \
  *DESIGN_FLOW "PIN_CAP NONE" *DIVIDER / *DELIMITER : *BUS_DELIMITER [] \
  *T_UNIT 1 PS *C_UNIT 1 FF *R_UNIT 1 OHM *L_UNIT 1 HENRY *PORTS clk I en I d I q O
CSLEW_SPEF_NETS = \
  *D_NET clk 1 *CONN *P clk I *I b0:A I *CAP 1 clk:1 1 *RES 1 clk clk:1 10 2 clk:1 b0:A 10 *END \
  *D_NET g 1 *CONN *I icg:GCLK O *I r0:CLK I *CAP 1 g:1 1 *RES 1 icg:GCLK g:1 10 2 g:1 r0:CLK 10 *END \
  *D_NET en 1 *CONN *P en I *I icg:ENA I *CAP 1 en:1 1 *RES 1 en en:1 10 2 en:1 icg:ENA 10 *END \
  *D_NET d 1 *CONN *P d I *I r0:D I *CAP 1 d:1 1 *RES 1 d d:1 10 2 d:1 r0:D 10 *END \
  *D_NET qn 1 *CONN *I r0:QN O *I r1:D I *CAP 1 qn:1 1 *RES 1 r0:QN qn:1 10 2 qn:1 r1:D 10 *END \
  *D_NET q 1 *CONN *I r1:QN O *P q O *CAP 1 q:1 1 *RES 1 r1:QN q:1 10 2 q:1 q 10 *END
# $(call CSLEW_SPEF_CLOCK,<ohm>,<fF>): the buffer's output net
CSLEW_SPEF_CLOCK = *D_NET c1 $(2) *CONN *I b0:Y O *I icg:CLK I *I r1:CLK I *CAP 1 c1:1 $(2) \
  *RES 1 b0:Y c1:1 $(1) 2 c1:1 icg:CLK 10 3 c1:1 r1:CLK 10 *END

define CSLEW_FIXTURE_long.spef
$(CSLEW_SPEF_HEADER) $(CSLEW_SPEF_NETS) $(call CSLEW_SPEF_CLOCK,3000,40)
endef

define CSLEW_FIXTURE_short.spef
$(CSLEW_SPEF_HEADER) $(CSLEW_SPEF_NETS) $(call CSLEW_SPEF_CLOCK,20,2)
endef

define CSLEW_FIXTURE_gate.sdc
create_clock -name clk -period 1000 [get_ports clk]
if {[info exists ::clock_tree_built] && $$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_max_transition 200 [current_design]
set_max_transition 90 -clock_path [all_clocks]
endef

define CSLEW_FIXTURE_nolimit.sdc
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_max_transition 200 [current_design]
endef

CSLEW_FIXTURES := gate.v long.spef short.spef gate.sdc nolimit.sdc

$(CSLEW_SELFTEST):
	mkdir -p $@

$(addprefix $(CSLEW_SELFTEST)/,$(CSLEW_FIXTURES)): mk/clock_slew.mk | $(CSLEW_SELFTEST)
	$(file >$@,$(CSLEW_FIXTURE_$(@F)))

CSLEW_SELFTEST_SESSION = $(call CSLEW_SESSION,func,SS,$(CSLEW_SELFTEST)/$(1),gate,$(CSLEW_SELFTEST)/gate.v, \
  $(CSLEW_SELFTEST)/$(2),$(CSLEW_SELFTEST)/$(3),)

clock-slew-selftest: $(addprefix $(CSLEW_SELFTEST)/,$(CSLEW_FIXTURES)) $(CSLEW_SCRIPTS) flow/checks/clock_slew_summary.py
	rm -rf $(CSLEW_SELFTEST)/long $(CSLEW_SELFTEST)/short $(CSLEW_SELFTEST)/nolimit
	mkdir -p $(CSLEW_SELFTEST)/long $(CSLEW_SELFTEST)/short $(CSLEW_SELFTEST)/nolimit
# The long wire: the session lists the pins behind it, and the summary fails on them
	$(call CSLEW_SELFTEST_SESSION,long/func_SS.txt,long.spef,gate.sdc)
	grep -q '^over 3$$' $(CSLEW_SELFTEST)/long/func_SS.txt
	grep -q '^over_pin icg/CLK ' $(CSLEW_SELFTEST)/long/func_SS.txt
	grep -q '^over_pin r1/CLK ' $(CSLEW_SELFTEST)/long/func_SS.txt
	! python3 flow/checks/clock_slew_summary.py --level gate --dir $(CSLEW_SELFTEST)/long --modes func --corners SS \
	  > $(CSLEW_SELFTEST)/long/summary.txt
	grep -q 'func SS: 3 clock pins over the SDC.s clock-path limit of 90.0 ps; worst icg/CLK' $(CSLEW_SELFTEST)/long/summary.txt
# The short wire passes, and every pin of the clock network is counted
	$(call CSLEW_SELFTEST_SESSION,short/func_SS.txt,short.spef,gate.sdc)
	grep -q '^over 0$$' $(CSLEW_SELFTEST)/short/func_SS.txt
	grep -q '^clock_pins 7$$' $(CSLEW_SELFTEST)/short/func_SS.txt
	python3 flow/checks/clock_slew_summary.py --level gate --dir $(CSLEW_SELFTEST)/short --modes func --corners SS
# No clock-path limit in the SDC
	! $(call CSLEW_SELFTEST_SESSION,nolimit/func_SS.txt,short.spef,nolimit.sdc)
	grep -q 'sets no single clock-path transition limit' $(CSLEW_SELFTEST)/nolimit/func_SS.txt.log
# A missing session and an unread line
	! python3 flow/checks/clock_slew_summary.py --level gate --dir $(CSLEW_SELFTEST)/short --modes func --corners SS FF \
	  > $(CSLEW_SELFTEST)/short/summary.txt
	grep -q 'func FF: no report' $(CSLEW_SELFTEST)/short/summary.txt
	echo 'over_pins 2' >> $(CSLEW_SELFTEST)/short/func_SS.txt
	! python3 flow/checks/clock_slew_summary.py --level gate --dir $(CSLEW_SELFTEST)/short --modes func --corners SS \
	  > $(CSLEW_SELFTEST)/short/summary.txt
	grep -q "unread line 'over_pins 2'" $(CSLEW_SELFTEST)/short/summary.txt
	@echo "clock-slew-selftest: failed as expected"
