# SLICE PORT BUDGETS AND THE NEIGHBOURS' CLOCK
# Both read the flat design of the sign-off runs named by FLAT_TOP_RUN and
# FLAT_SLICE_RUN, loaded as make flat loads it, in functional mode.
BUDGETS_OUT := $(BUILD)/budgets
SLICE_BUDGET_MARGIN ?= 0
NEIGHBOUR_CAP ?= 595.0

flat_session = FLAT_MODE=func FLAT_CORNER=$(1) \
	FLAT_TOP_V=$(FLAT_TOP_RUN)/layout/final.v FLAT_TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(2).spef \
	FLAT_SLICE_V=$(FLAT_SLICE_RUN)/layout/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RUN)/parasitics/$(2).spef

.PHONY: slice-budgets slice-budgets-self-test neighbour-clock
slice-budgets:
	@mkdir -p $(BUDGETS_OUT)
	status=0; \
	for corner in slow fast; do \
		spef=$$([ $$corner = slow ] && echo SS || echo FF); \
		$(call flat_session,$$corner,$$spef) SLICE_BUDGET_MARGIN=$(SLICE_BUDGET_MARGIN) \
			sta -no_init -exit scripts/slice_budgets.tcl > $(BUDGETS_OUT)/slice_budgets.$$corner.log 2>&1 || status=1; \
		grep -E '^(budgets|BUDGET|FLAT)' $(BUDGETS_OUT)/slice_budgets.$$corner.log || { echo "slice-budgets: no result at $$corner"; status=1; }; \
	done; \
	exit $$status

# Every budget 100 ps tighter must fail, and on a limit that only the
# margin brings: an earliest arrival under 100 ps.
slice-budgets-self-test:
	@mkdir -p $(BUDGETS_OUT)/self_test
	! $(call flat_session,slow,SS) SLICE_BUDGET_MARGIN=100 \
		sta -no_init -exit scripts/slice_budgets.tcl > $(BUDGETS_OUT)/self_test/slice_budgets.slow.log 2>&1
	grep -E "^BUDGET .* FAIL: .*earliest arrival [0-9.]+ ps under 100\.0" $(BUDGETS_OUT)/self_test/slice_budgets.slow.log

# The L1 and register file clocked at NEIGHBOUR_CAP at SS. Their FF arrival
# scales with the BLU's own mean register arrival from SS to FF in the top's
# sign-off run, on the view that their trees are built like the BLU's.
# An analysis for the chip's integrator, with no limit of its own.
neighbour-clock:
	@mkdir -p $(BUDGETS_OUT)
	fast=$$(python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
		print("%.1f" % (float(sys.argv[2]) * figures["clock_arrival_clk_func_FF_ns"] / figures["clock_arrival_clk_func_SS_ns"]))' \
		$(FLAT_TOP_RUN)/report.json $(NEIGHBOUR_CAP)); \
	echo "neighbour-clock: $(NEIGHBOUR_CAP) ps at SS, $$fast ps at FF"; \
	status=0; \
	for corner in slow fast; do \
		spef=$$([ $$corner = slow ] && echo SS || echo FF); \
		arrival=$$([ $$corner = slow ] && echo $(NEIGHBOUR_CAP) || echo $$fast); \
		$(call flat_session,$$corner,$$spef) NEIGHBOUR_ARRIVAL=$$arrival \
			sta -no_init -exit scripts/neighbour_clock.tcl > $(BUDGETS_OUT)/neighbour_clock.$$corner.log 2>&1 || status=1; \
		grep -E '^(neighbour|NEIGHBOUR|FIGURE|FLAT)' $(BUDGETS_OUT)/neighbour_clock.$$corner.log || { echo "neighbour-clock: no result at $$corner"; status=1; }; \
	done; \
	exit $$status
