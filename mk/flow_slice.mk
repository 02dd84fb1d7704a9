FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count: the recorded slice runs were made at eight.
SLICE_CORES ?= 8
SLICE_DIR := build/blu_slice
SLICE_RESULTS := $(SLICE_DIR)/results
SLICE_REPORTS := $(SLICE_DIR)/reports
SLICE_STAMPS := $(SLICE_DIR)/stamps
SLICE_CONFIG := flow/blu_slice/config.mk
SLICE_VIEWS := $(SLICE_DIR)/views

# DFFHQx4 has no scan twin, so it is barred. The platform sets this list with
# '=', so it can only be replaced from the command line of the flow's make.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

SLICE_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(SLICE_DIR) \
	LOG_DIR=$(CURDIR)/$(SLICE_DIR)/logs \
	OBJECTS_DIR=$(CURDIR)/$(SLICE_DIR)/objects \
	REPORTS_DIR=$(CURDIR)/$(SLICE_REPORTS) \
	RESULTS_DIR=$(CURDIR)/$(SLICE_RESULTS) \
	NUM_CORES=$(SLICE_CORES) \
	DONT_USE_CELLS='$(SLICE_DONT_USE)'

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, whatever their
# dates. Each stamp holds a hash of the stage's files and of its section of
# the flow settings, and is rewritten only when that hash changes.
SLICE_RTL_FILES = $(sort $(wildcard rtl/blu_slice*.sv)) rtl/blu_stage_ram.sv rtl/blu_clock_gate.sv
SLICE_LIB_FILES = $(filter-out flow/lib/eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))
slice_section = awk '/^\# [A-Z ]+$$$$/ {keep = ($$$$0 == "\# $(1)")} keep' $(SLICE_CONFIG)

SLICE_SYNTH_INPUTS = $(SLICE_RTL_FILES) constraints/blu_slice.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_LIB_FILES) $(addprefix flow/blu_slice/,setup.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl)
SLICE_PLACE_INPUTS = flow/blu_slice/place.tcl
SLICE_CTS_INPUTS = flow/blu_slice/cts_prepare.tcl flow/blu_slice/cts.tcl
SLICE_ROUTE_INPUTS =
SLICE_FINAL_INPUTS =
SLICE_VIEWS_INPUTS = flow/blu_slice/views.tcl

define slice_stamp
$(SLICE_STAMPS)/$(1).sha: slice-force
	@mkdir -p $$(@D)
	@{ cat $$(SLICE_$(1)_INPUTS) /dev/null; $(2); echo "$$(SLICE_DONT_USE) $(SLICE_WIDTH) $(SLICE_HEIGHT)"; } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call slice_stamp,SYNTH,$(call slice_section,DESIGN); $(call slice_section,LIBRARIES AND CORNERS); $(call slice_section,SYNTHESIS)))
$(eval $(call slice_stamp,FLOORPLAN,$(call slice_section,FLOORPLAN)))
$(eval $(call slice_stamp,PLACE,$(call slice_section,PLACEMENT)))
$(eval $(call slice_stamp,CTS,$(call slice_section,CLOCK TREE)))
$(eval $(call slice_stamp,ROUTE,$(call slice_section,ROUTING)))
$(eval $(call slice_stamp,FINAL,$(call slice_section,FINISH)))
$(eval $(call slice_stamp,VIEWS,true))

.PHONY: slice-force
slice-force:

# STAGES
.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-views slice-view-placed slice-early slice-check slice-check-routed

slice-synth: $(SLICE_DIR)/synth.done
$(SLICE_DIR)/synth.done: $(SLICE_STAMPS)/SYNTH.sha
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -m1 -E "[0-9] cells$$" $(SLICE_REPORTS)/synth_stat.txt
	touch $@

slice-floorplan: $(SLICE_DIR)/floorplan.done
$(SLICE_DIR)/floorplan.done: $(SLICE_DIR)/synth.done $(SLICE_STAMPS)/FLOORPLAN.sha
	$(SLICE_ORFS) do-floorplan
	touch $@

slice-place: $(SLICE_DIR)/place.done
$(SLICE_DIR)/place.done: $(SLICE_DIR)/floorplan.done $(SLICE_STAMPS)/PLACE.sha
	$(SLICE_ORFS) do-place
	touch $@

slice-cts: $(SLICE_DIR)/cts.done
$(SLICE_DIR)/cts.done: $(SLICE_DIR)/place.done $(SLICE_STAMPS)/CTS.sha
	$(SLICE_ORFS) do-cts
	touch $@

slice-route: $(SLICE_DIR)/route.done
$(SLICE_DIR)/route.done: $(SLICE_DIR)/cts.done $(SLICE_STAMPS)/ROUTE.sha
	$(SLICE_ORFS) do-5_1_grt do-5_2_route
	touch $@

slice-final: $(SLICE_DIR)/final.done
$(SLICE_DIR)/final.done: $(SLICE_DIR)/route.done $(SLICE_STAMPS)/FINAL.sha
	$(SLICE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	touch $@

# PARASITICS OF THE ROUTED SLICE
# Sign-off's own extraction of the flow's routed slice, one SPEF a corner. The
# slice's ECO repairs from it, and the views for the top are written on it.
SLICE_SIGNOFF_PARASITICS := build/signoff/blu_slice_routed/parasitics
.PHONY: slice-parasitics
slice-parasitics: $(SLICE_DIR)/parasitics.done
$(SLICE_DIR)/parasitics.done: $(SLICE_DIR)/final.done
	signoff run signoff/blu_slice.toml -D layout=$(SLICE_RESULTS) --only parasitics \
		--out build/signoff/blu_slice_routed
	test -s $(SLICE_SIGNOFF_PARASITICS)/SS.spef -a -s $(SLICE_SIGNOFF_PARASITICS)/FF.spef
	touch $@

# VIEWS FOR THE TOP
# Each Liberty view is written in a session with one corner loaded, since
# with both loaded the fast view gets the slow clock-to-output, and each on
# sign-off's extraction at that corner, since the flow's own extraction gives
# the slice's clock tree less wire load than sign-off's. The
# top is built on these views of the routed slice, so that it can start while
# the slice's ECO runs; the top's ECO and sign-off read the ECO'd slice's.
slice-views: $(SLICE_DIR)/views.done
$(SLICE_DIR)/views.done: $(SLICE_DIR)/final.done $(SLICE_DIR)/parasitics.done $(SLICE_STAMPS)/VIEWS.sha
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow:SS fast:FF; do \
		$(SLICE_ORFS) run CORNERS=$${corner%%:*} RUN_SCRIPT=$(CURDIR)/flow/blu_slice/views.tcl \
			RUN_LOG_NAME_STEM=views_$${corner%%:*} VIEW_STAGE=6_final VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) \
			VIEW_SPEF=$(CURDIR)/$(SLICE_SIGNOFF_PARASITICS)/$${corner##*:}.spef || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/blu_slice.gds
	touch $@

# Views of the placed slice, with ideal clocks and estimated wires, so that
# the top can start before the slice is routed
slice-view-placed: $(SLICE_DIR)/place.done
	@mkdir -p $(SLICE_VIEWS)
	for corner in slow fast; do \
		$(SLICE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/blu_slice/views.tcl \
			RUN_LOG_NAME_STEM=views_placed_$$corner VIEW_STAGE=3_place VIEW_DIR=$(CURDIR)/$(SLICE_VIEWS) || exit 1; \
	done

# EARLY SIGN-OFF AND FLOORPLAN CHECK
slice-early: $(SLICE_DIR)/place.done
	signoff run signoff/blu_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(SLICE_DIR)/early

slice-check: $(SLICE_DIR)/place.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(CURDIR)/$(SLICE_RESULTS)/3_place.odb CHECK_STAGE=placed

slice-check-routed: $(SLICE_DIR)/final.done
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_routed \
		CHECK_ODB=$(CURDIR)/$(SLICE_RESULTS)/6_final.odb CHECK_STAGE=routed
