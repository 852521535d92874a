# CI: sign-off of the sources, the project's own checks, the partition through
# global placement with its floorplan and scan check, and the early sign-off of
# both levels. Run as 'make -j3 ci': the three groups are independent.

CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-own ci-layout ci-scan early-top-synth
ci: ci-function ci-own ci-layout
	@echo "ci: every step passed"

# SIGN-OFF OF THE SOURCES
ci-function:
	signoff run signoff/xbar_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/top
	signoff run signoff/xbar_rowgroup.toml --only lock,design,bench -j 4 --out $(CI_OUT)/rowgroup

# OWN CHECKS
ci-own:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory xcheck credit-loop ir-report-selftest ir-regions-selftest ir-spread-selftest \
	  flat-timing-selftest clock-slew-selftest

# LAYOUT
ci-layout: ci-place ci-check-selftest ci-scan early-rowgroup early-top-synth

# Scan shift through the placed partition's chains, and the check's own bad inputs
ci-scan: rowgroup-place
	$(MAKE) --no-print-directory scan-shift-placed
	$(MAKE) --no-print-directory scan-shift-selftest SCAN_ROWGROUP_NETLIST=$(SCAN_PLACED_NETLIST)

# The top is not placed in CI: its early sign-off reads the synthesized netlist
early-top-synth: rowgroup-place
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/xbar_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/early-top
