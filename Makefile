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
	@echo "make check      the CI checks of release 1.1 (function, probes, early constraints, placed slice)"
	@echo "make sim        every testbench run on the RTL of release 1.0"
	@echo "make v1.1-NAME  make NAME in the copy of the sources with release 1.1's patch"
	@echo "make model      the protocol models (rumur)"
	@echo "make signoff    release 1.1 at every level from a clean checkout to GDS, then signoff"

# CI
# Function of both levels, the proofs and the throughput probes, then the
# slice through placement with its floorplan check and early sign-off, and
# the top's early sign-off on its synthesized netlist over the placed slice's
# views. make check judges release 1.1, in its copy (mk/eco.mk).
.PHONY: check check-function check-flow
ifeq ($(RELEASE_COPY),)
check: v1.1-check
else
check: check-function proofs throughput-probes check-flow
endif

check-function:
	signoff run signoff/blu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/blu
	signoff run signoff/blu_slice.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/blu_slice

check-flow:
	$(MAKE) slice-place SLICE_CORES=$(NUM_CORES)
	$(MAKE) slice-check SLICE_CORES=$(NUM_CORES)
	$(MAKE) slice-early SLICE_CORES=$(NUM_CORES)
	$(MAKE) slice-view-placed SLICE_CORES=$(NUM_CORES)
	$(MAKE) top-early TOP_SLICE_VIEWS=build/blu_slice/views TOP_CORES=$(NUM_CORES)

# PROOFS
# Three k-induction proofs in SymbiYosys (formal/), each with a self-test task that must fail on a
# bad input: the block unit's mode registers are one-hot or zero after reset, the output
# sequencer reads its unit's group-ready only where a T32 block's later group cannot be selected,
# and a gather row of the reader loads the staging read data only in the cycle after a read.
PROOFS := block_mode output_unit reader_read
PROOF_OUT := $(abspath $(BUILD))/proofs
.PHONY: proofs
proofs:
	@mkdir -p $(PROOF_OUT)
	status=0; for proof in $(PROOFS); do \
		for task in proof self_test; do \
			rm -rf $(PROOF_OUT)/$${proof}_$$task; \
			want=$$([ $$task = proof ] && echo PASS || echo FAIL); \
			(cd formal && timeout 600 sby -f -d $(PROOF_OUT)/$${proof}_$$task $$proof.sby $$task) \
				> $(PROOF_OUT)/$${proof}_$$task.log 2>&1; rc=$$?; \
			if [ $$rc -eq 0 ] && grep -q "DONE ($$want, rc=0)" $(PROOF_OUT)/$${proof}_$$task.log; then \
				echo "PROOF $$proof $$task: $$want as required"; \
			else \
				echo "PROOF $$proof $$task: not $$want (rc $$rc), see $(PROOF_OUT)/$${proof}_$$task.log"; status=1; \
			fi; \
		done; \
	done; exit $$status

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

# Shift mode with the SDC's constant left on the scan_en port, so that no clock passes the clock
# gates: the script must fail on a sink without a clock arrival.
.PHONY: flat-self-test
flat-self-test:
	@mkdir -p $(FLAT_OUT)/self_test
	! FLAT_MODE=shift FLAT_CORNER=slow FLAT_REPORT=$(FLAT_OUT)/self_test FLAT_SHIFT_CASE=port \
		FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/SS.spef \
		FLAT_SLICE_V=$(FLAT_SLICE_RUN)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/SS.spef \
		sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/self_test/shift.slow.log 2>&1
	grep -E "^FLAT FAIL: no clock arrival at " $(FLAT_OUT)/self_test/shift.slow.log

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

# DESIGN AIDS
# The top's drop with each macro's current spread along its supply pins (scripts/ir_spread.tcl),
# on the top's sign-off run, with the slices' power from their own run. It is not one of the
# own checks: sign-off judges the drop. The self-test leaves the pins whole, as sign-off has
# them, and must fail against 1.5%, which that drop exceeds.
IR_SPREAD_RUN ?= $(SIGNOFF_OUT)/blu
IR_SPREAD_SLICE_RUN ?= $(SIGNOFF_OUT)/blu_slice
IR_SPREAD_ENV = IR_ODB=$(IR_SPREAD_RUN)/layout/final.odb IR_POWER=$(IR_SPREAD_RUN)/power/instances.tsv \
	IR_MACRO_W="blu_slice $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"] / 1e3)' \
		$(IR_SPREAD_SLICE_RUN)/report.json)" IR_VOLTS=0.7
.PHONY: ir-spread ir-spread-self-test
ir-spread:
	@mkdir -p $(BUILD)/ir_spread
	status=0; $(IR_SPREAD_ENV) IR_LIMIT=2.5 IR_STEP=1.08 IR_OUT=$(BUILD)/ir_spread openroad -exit -no_init -no_splash \
		scripts/ir_spread.tcl > $(BUILD)/ir_spread/ir_spread.log 2>&1 || status=$$?; \
	grep -E "^(FIGURE|IR_SPREAD|ir_spread)" $(BUILD)/ir_spread/ir_spread.log || status=1; exit $$status

ir-spread-self-test:
	@mkdir -p $(BUILD)/ir_spread_self_test
	! $(IR_SPREAD_ENV) IR_LIMIT=1.5 IR_STEP=0 IR_OUT=$(BUILD)/ir_spread_self_test openroad -exit -no_init -no_splash \
		scripts/ir_spread.tcl > $(BUILD)/ir_spread_self_test/ir_spread.log 2>&1
	grep -E "^IR_SPREAD FAIL: VDD drop" $(BUILD)/ir_spread_self_test/ir_spread.log

# SIGN-OFF AND HAND-OFF
# Every level from an empty build folder to GDS, then the sign-off command on
# each level and the project's own checks. It takes hours and runs outside CI.
# Routed nets far longer than their pins span (a report, no verdict).
DETOUR_DB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: detours
detours:
	DB=$(DETOUR_DB) openroad -python -no_init -exit scripts/net_detours.py 2>&1 | grep -E "^( |DETOURS|net_detours)"

# make signoff builds and signs off release 1.1 in its copy, after the
# floorplans of release 1.0 that its frozen check compares with. In the copy
# it is the whole flow of one release.
.PHONY: signoff handoff frozen-start
SIGNOFF_CORES ?= 12
ifeq ($(RELEASE_COPY),)
signoff: frozen-start
	$(MAKE) v1.1-signoff

# Release 1.0's floorplans, the top's over the placed slice's views
frozen-start:
	$(MAKE) slice-place
	$(MAKE) slice-view-placed
	$(MAKE) top-floorplan TOP_SLICE_VIEWS=build/blu_slice/views
else
# The top's stages up to its final database run beside the slice's ECO (they
# read the views of the routed slice, which the ECO does not change at its
# pins), the slice's sign-off beside the top's ECO, and the own checks beside
# each other. Each keeps its own thread count, so the results do not change.
signoff:
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) -j 2 slice-eco-views top-final
	$(MAKE) -j 2 signoff-top-stages signoff-slice-run
	signoff run signoff/blu.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/blu
	$(MAKE) -j 5 own-checks
endif

.PHONY: signoff-top-stages signoff-slice-run
signoff-top-stages:
	$(MAKE) top-final
	$(MAKE) top-parasitics
	$(MAKE) top-eco

signoff-slice-run:
	signoff run signoff/blu_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/blu_slice

# Views for chip integration, from the sign-off runs of both levels: the top's own LEF and
# Liberty at each corner (make top-views), and the slice's, which the top's netlist instantiates.
# The SDCs are written out for each sign-off mode with every port budget's reference pin
# resolved (scripts/resolve_sdc.tcl), since the project's SDCs source the sign-off command's
# helper.
HANDOFF := $(BUILD)/handoff
handoff:
	@for level in blu_slice blu; do \
		test -f $(SIGNOFF_OUT)/$$level/report.json || { echo "handoff: no sign-off run of $$level"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)
	$(MAKE) top-views TOP_VIEWS_PARASITICS=$(SIGNOFF_OUT)/blu/parasitics
	cp build/eco_top/views/blu.lef build/eco_top/views/blu_slow.lib build/eco_top/views/blu_fast.lib $(HANDOFF)/
	cp build/eco_slice/views/blu_slice.lef build/eco_slice/views/blu_slice_slow.lib \
		build/eco_slice/views/blu_slice_fast.lib build/eco_slice/views/blu_slice.gds $(HANDOFF)/
	cp $(SIGNOFF_OUT)/blu_slice/layout/final.v $(HANDOFF)/blu_slice.v
	cp $(SIGNOFF_OUT)/blu/layout/final.v $(HANDOFF)/blu.v
	cp build/eco_top/results/6_final.gds $(HANDOFF)/blu.gds
	for corner in SS FF; do \
		cp $(SIGNOFF_OUT)/blu_slice/parasitics/$$corner.spef $(HANDOFF)/blu_slice_$$corner.spef; \
		cp $(SIGNOFF_OUT)/blu/parasitics/$$corner.spef $(HANDOFF)/blu_$$corner.spef; \
	done
	for mode in func shift; do \
		$(TOP_ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			VIEW_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb VIEW_SDC=$(CURDIR)/constraints/blu.sdc \
			VIEW_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/blu/parasitics/SS.spef SDC_MODE=$$mode \
			SDC_OUT=$(CURDIR)/$(HANDOFF)/blu_$$mode.sdc || exit 1; \
		$(ECO_ORFS) run CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/resolve_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
			VIEW_DB=$(CURDIR)/$(ECO_RESULTS)/6_final.odb VIEW_SDC=$(CURDIR)/constraints/blu_slice.sdc \
			VIEW_SPEF=$(CURDIR)/$(SIGNOFF_OUT)/blu_slice/parasitics/SS.spef SDC_MODE=$$mode \
			SDC_OUT=$(CURDIR)/$(HANDOFF)/blu_slice_$$mode.sdc || exit 1; \
	done
