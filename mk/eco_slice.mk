ECO_DIR := build/eco_slice
ECO_RESULTS := $(ECO_DIR)/results
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_INPUT ?= $(SLICE_RESULTS)/6_final.odb
ECO_PARASITICS ?= $(SLICE_SIGNOFF_PARASITICS)
ECO_SCRIPT := flow/lib/eco.tcl

# Repair margins: setup and hold in ps, slew and capacitance in percent of the limit.
# Hold keeps a few ps for the slice's place in flat timing.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 4
ECO_SLEW_MARGIN ?= 0
ECO_MARGINS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)

# The thread count is fixed, whatever NUM_CORES says, so that the ECO can run
# beside a slice flow without crowding it.
ECO_CORES := 6

ECO_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(ECO_DIR) \
	LOG_DIR=$(CURDIR)/$(ECO_DIR)/logs \
	OBJECTS_DIR=$(CURDIR)/$(ECO_DIR)/objects \
	REPORTS_DIR=$(CURDIR)/$(ECO_DIR)/reports \
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) \
	NUM_CORES=$(ECO_CORES) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

# STAGE INPUTS
# The stamp hashes the script, the flow settings, the input database and the
# parasitics, and is rewritten only when that hash changes.
$(ECO_STAMPS)/ECO.sha: slice-force
	@mkdir -p $(@D)
	@{ cat $(ECO_SCRIPT) $(SLICE_CONFIG) constraints/blu_slice.sdc $(SLICE_LIB_FILES); \
	   echo "$(SLICE_DONT_USE) $(abspath $(ECO_INPUT)) $(ECO_MARGINS)"; \
	   { cat $(ECO_INPUT); grep -hv '^\*DATE' $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef; } | sha256sum; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ECO, GDS AND NETLIST
# The GDS is streamed by the flow's own merge from the DEF beside it, with a
# layer file that the flow writes into the objects folder.
.PHONY: slice-eco
slice-eco: $(ECO_DIR)/eco.done
$(ECO_DIR)/eco.done: $(ECO_STAMPS)/ECO.sha
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=eco \
		ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) $(ECO_MARGINS) \
		ECO_SDC=$(CURDIR)/constraints/blu_slice.sdc
	test -s $(ECO_RESULTS)/6_final.odb -a -s $(ECO_RESULTS)/6_final.def -a -s $(ECO_RESULTS)/6_final.v
	$(ECO_ORFS) do-gds
	@grep "^ECO " $(ECO_DIR)/logs/eco.log
	touch $@

.PHONY: slice-eco-views

# PARASITICS OF THE ECO'D SLICE
# Sign-off's own extraction of the ECO'd slice, one SPEF a corner, for its views.
ECO_SIGNOFF_PARASITICS := build/signoff/blu_slice_eco/parasitics
$(ECO_DIR)/parasitics.done: $(ECO_DIR)/eco.done
	signoff run signoff/blu_slice.toml --only parasitics --out build/signoff/blu_slice_eco
	test -s $(ECO_SIGNOFF_PARASITICS)/SS.spef -a -s $(ECO_SIGNOFF_PARASITICS)/FF.spef
	touch $@

# VIEWS OF THE ECO'D SLICE
# One session a corner, as for the flow's own views, each on sign-off's
# extraction at that corner, so that the top sees the slice's clock and input
# paths with the wire loads that sign-off gives them.
ECO_VIEWS := $(ECO_DIR)/views
slice-eco-views: $(ECO_DIR)/views.done
$(ECO_DIR)/views.done: $(ECO_DIR)/eco.done $(ECO_DIR)/parasitics.done build/blu_slice/stamps/VIEWS.sha
	@mkdir -p $(ECO_VIEWS)
	for corner in slow:SS fast:FF; do \
		$(ECO_ORFS) run CORNERS=$${corner%%:*} RUN_SCRIPT=$(CURDIR)/flow/blu_slice/views.tcl \
			RUN_LOG_NAME_STEM=views_$${corner%%:*} VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(ECO_VIEWS) \
			VIEW_SPEF=$(CURDIR)/$(ECO_SIGNOFF_PARASITICS)/$${corner##*:}.spef || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/blu_slice.gds
	touch $@
