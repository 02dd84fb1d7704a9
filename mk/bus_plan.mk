# BUS PLAN
# Layers and crossings of every long bus in the routed top (scripts/bus_layers.py), and its worst
# setup and hold in the flat run of both levels (scripts/bus_timing.tcl), on the sign-off runs
# named by FLAT_TOP_RUN and FLAT_SLICE_RUN. The buses are listed in scripts/bus_list.txt.
BUS_PLAN_OUT := $(BUILD)/bus_plan
BUS_LIST ?= scripts/bus_list.txt
bus_timing_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT=$(BUS_PLAN_OUT)/flat \
	FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(3).spef \
	FLAT_SLICE_V=$(FLAT_SLICE_RUN)/layout/final.v \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$(3).spef

.PHONY: bus-plan bus-layers bus-timing bus-plan-self-test
bus-plan: bus-layers bus-timing

bus-layers:
	@mkdir -p $(BUS_PLAN_OUT)
	status=0; \
	BUS_DB=$(FLAT_TOP_RUN)/layout/final.odb BUS_LIST=$(BUS_LIST) openroad -python -no_init -exit \
		scripts/bus_layers.py > $(BUS_PLAN_OUT)/layers.log 2>&1 || status=1; \
	grep -E '^(BUS|  |bus_layers)' $(BUS_PLAN_OUT)/layers.log || status=1; \
	exit $$status

# One sta job at a time, each with both levels loaded.
bus-timing:
	@mkdir -p $(BUS_PLAN_OUT)
	status=0; \
	for mode in func shift; do \
		for corner in slow fast; do \
			spef=$$([ $$corner = slow ] && echo SS || echo FF); \
			$(call bus_timing_env,$$mode,$$corner,$$spef) BUS_LIST=$(BUS_LIST) BUS_REPORT=$(BUS_PLAN_OUT) \
			sta -no_init -exit scripts/bus_timing.tcl > $(BUS_PLAN_OUT)/timing.$$mode.$$corner.log 2>&1 || status=1; \
			grep -E '^(BUS_WORST|BUS_TIMING|FLAT)' $(BUS_PLAN_OUT)/timing.$$mode.$$corner.log || { echo "bus-plan: no result for $$mode $$corner"; status=1; }; \
		done; \
	done; \
	exit $$status

# A bus whose pattern matches nothing must stop both scripts.
bus-plan-self-test:
	@mkdir -p $(BUS_PLAN_OUT)/self_test
	echo "missing self_test both cell:u_nothing/.* port:rf_wr_.*" > $(BUS_PLAN_OUT)/self_test/bus_list.txt
	! BUS_DB=$(FLAT_TOP_RUN)/layout/final.odb BUS_LIST=$(BUS_PLAN_OUT)/self_test/bus_list.txt \
		openroad -python -no_init -exit scripts/bus_layers.py > $(BUS_PLAN_OUT)/self_test/layers.log 2>&1
	grep -E "^BUS_LAYERS FAIL: missing self_test: cell:u_nothing/\.\* matches no net" $(BUS_PLAN_OUT)/self_test/layers.log
	! $(call bus_timing_env,func,slow,SS) BUS_LIST=$(BUS_PLAN_OUT)/self_test/bus_list.txt \
		BUS_REPORT=$(BUS_PLAN_OUT)/self_test sta -no_init -exit scripts/bus_timing.tcl \
		> $(BUS_PLAN_OUT)/self_test/timing.log 2>&1
	grep -E "^BUS_TIMING FAIL func slow: missing self_test: cell:u_nothing/\.\* matches nothing" $(BUS_PLAN_OUT)/self_test/timing.log
