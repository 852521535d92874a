# Feltwort-XBAR build. Each area keeps its targets in mk/.

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD   ?= build
SIGNOFF_OUT := $(BUILD)/signoff
THREADS ?= 4
export TMPDIR ?= /tmp

# Inputs whose content is unchanged keep the date make first saw them with, so that a
# checkout sends no stage back (flow/lib/content_dates.py)
CONTENT_DATES := $(shell python3 flow/lib/content_dates.py $(BUILD)/content_dates.json 2>&1 || echo failed)
ifneq ($(CONTENT_DATES),)
$(error content dates: $(CONTENT_DATES))
endif

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci        CI checks: lock, design, bench, mutants, early sign-off, placed-floorplan check"
	@echo "make model     protocol model checks (rumur)"
	@echo "make place     both levels through global placement"
	@echo "make signoff   every level to GDS, then the sign-off runs and own checks"
	@echo "make exit-criteria  bench workload, latency and memory BIST on the routed top with four routed partitions"
