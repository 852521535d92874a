# Both levels to GDS, their sign-off runs (the partition first, since the top's run
# needs its verdict), and the project's own checks on the final netlists.

.PHONY: signoff signoff-rowgroup signoff-top own-checks

# Each ECO round repairs on sign-off's extraction of the database before it, and
# sign-off's recorded run judges the last round's result. The recorded runs are file
# targets too, redone when the final database or anything that sign-off reads changed.
SIGNOFF_SOURCES := design.json $(wildcard signoff/* rtl/*.sv tb/*.sv tb/*.svh tb/*/*.sv)
ROWGROUP_RECORD := $(abspath $(SIGNOFF_OUT))/xbar_rowgroup/report.json
TOP_RECORD      := $(abspath $(SIGNOFF_OUT))/xbar_top/report.json

$(ROWGROUP_RECORD): $(ROWGROUP_TRIM_RESULTS)/6_final.gds $(SIGNOFF_SOURCES)
	signoff run signoff/xbar_rowgroup.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/xbar_rowgroup

# The top's variables are read after this file. The partition's GDS view is named too: its
# levels check wants the GDS that the partition's own run judged (release-4's first top run
# failed levels on an older copy).
.SECONDEXPANSION:
$(TOP_RECORD): $$(TOP_GUARD_RESULTS)/6_final.gds $(ROWGROUP_RECORD) $$(ROWGROUP_VIEWS) $$(ROWGROUP_GDS_VIEW) $(SIGNOFF_SOURCES)
	signoff run signoff/xbar_top.toml -j $(THREADS) --record --out $(SIGNOFF_OUT)/xbar_top

# ORFS is called first at each level, since its stages keep their own dates
signoff-rowgroup: rowgroup-final
	$(MAKE) --no-print-directory $(ROWGROUP_RECORD)

signoff-top: final-top
	$(MAKE) --no-print-directory $(TOP_RECORD)

own-checks:
	$(MAKE) --no-print-directory scan-shift-rowgroup scan-shift-top flat-timing clock-slew ir-report cell-mix

signoff:
	$(MAKE) --no-print-directory signoff-rowgroup
	$(MAKE) --no-print-directory rowgroup-views
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory own-checks
