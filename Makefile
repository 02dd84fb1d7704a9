# Tambov-BLU build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 6
export ROOT BUILD NUM_CORES

.DEFAULT_GOAL := help

include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make check      the CI checks (function, early constraints, placed slice)"
	@echo "make sim        every testbench run on the RTL"
	@echo "make model      the protocol models (rumur)"
	@echo "make signoff    every level from a clean checkout to GDS, then signoff"

# CI
# Function of both levels, then the slice through placement with its
# floorplan check and early sign-off, and the top's early sign-off on its
# synthesized netlist over the placed slice's views.
.PHONY: check check-function check-flow
check: check-function check-flow

check-function:
	signoff run signoff/blu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/blu
	signoff run signoff/blu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/blu_slice

check-flow:
	$(MAKE) slice-place
	$(MAKE) slice-check
	$(MAKE) slice-early
	$(MAKE) slice-view-placed
	$(MAKE) top-early TOP_SLICE_VIEWS=build/blu_slice/views

# OWN CHECKS
FLAT_OUT := $(BUILD)/flat
# The sign-off runs whose netlists and SPEF the flat run reads.
FLAT_TOP_RUN ?= $(BUILD)/signoff/blu
FLAT_SLICE_RUN ?= $(BUILD)/signoff/blu_slice
.PHONY: flat
flat:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			spef=$$([ $$corner = slow ] && echo SS || echo FF); \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$(FLAT_OUT) \
			FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v \
			FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$$spef.spef \
			FLAT_SLICE_V=$(FLAT_SLICE_RUN)/layout/final.v \
			FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$$spef.spef \
			sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$$mode.$$corner.log 2>&1 || status=1; \
			grep -E '^(FIGURE|FLAT)' $(FLAT_OUT)/$$mode.$$corner.log || { echo "flat: no result for $$mode $$corner"; status=1; }; \
		done; \
	done; \
	exit $$status

SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: own-checks scan-shift scan-shift-self-test vt-share ir-sum
own-checks: flat scan-shift vt-share ir-sum xsim

scan-shift:
	python3 scripts/scan_shift.py $(SIGNOFF_OUT)/blu_slice/layout/final.v --top blu_slice --chains 4 \
		--models sim/fakeram_256x64.sv --folder $(BUILD)/scan/blu_slice
	python3 scripts/scan_shift.py $(SIGNOFF_OUT)/blu/layout/final.v --top blu --chains 8 \
		--macro-netlist $(SIGNOFF_OUT)/blu_slice/layout/final.v \
		--models sim/fakeregfile_64x64.sv sim/fakeram_256x64.sv --folder $(BUILD)/scan/blu

# Two bad copies of the top netlist, a cut chain and a chain flop without a clock, must both fail
scan-shift-self-test:
	python3 scripts/scan_shift.py $(SIGNOFF_OUT)/blu/layout/final.v --top blu --chains 8 --self-test \
		--macro-netlist $(SIGNOFF_OUT)/blu_slice/layout/final.v \
		--models sim/fakeregfile_64x64.sv sim/fakeram_256x64.sv --folder $(BUILD)/scan/self_test

vt-share:
	python3 scripts/vt_share.py $(SIGNOFF_OUT)/blu_slice/layout/final.v
	python3 scripts/vt_share.py $(SIGNOFF_OUT)/blu/layout/final.v

ir-sum:
	python3 scripts/ir_sum.py $(SIGNOFF_OUT)/blu/report.json $(SIGNOFF_OUT)/blu_slice/report.json

# SIGN-OFF AND HAND-OFF
# Every level from an empty build folder to GDS, then the sign-off command on
# each level and the project's own checks. It takes hours and runs outside CI.
.PHONY: signoff handoff
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) slice-eco-views
	$(MAKE) top-final
	$(MAKE) top-parasitics
	$(MAKE) top-eco
	signoff run signoff/blu_slice.toml --out $(SIGNOFF_OUT)/blu_slice
	signoff run signoff/blu.toml --out $(SIGNOFF_OUT)/blu
	$(MAKE) own-checks

# Views for chip integration, from the sign-off runs of both levels
HANDOFF := $(BUILD)/handoff
handoff:
	@for level in blu_slice blu; do \
		test -f $(SIGNOFF_OUT)/$$level/report.json || { echo "handoff: no sign-off run of $$level"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)
	cp build/eco_slice/views/blu_slice.lef build/eco_slice/views/blu_slice_slow.lib \
		build/eco_slice/views/blu_slice_fast.lib build/eco_slice/views/blu_slice.gds $(HANDOFF)/
	cp $(SIGNOFF_OUT)/blu_slice/layout/final.v $(HANDOFF)/blu_slice.v
	cp $(SIGNOFF_OUT)/blu/layout/final.v $(HANDOFF)/blu.v
	cp build/eco_top/results/6_final.gds $(HANDOFF)/blu.gds
	for corner in SS FF; do \
		cp $(SIGNOFF_OUT)/blu_slice/parasitics/$$corner.spef $(HANDOFF)/blu_slice_$$corner.spef; \
		cp $(SIGNOFF_OUT)/blu/parasitics/$$corner.spef $(HANDOFF)/blu_$$corner.spef; \
	done
	cp constraints/blu.sdc constraints/blu_slice.sdc $(HANDOFF)/
