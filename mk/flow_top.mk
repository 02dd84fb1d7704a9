FLOW_HOME ?= /opt/orfs/flow
# Runs repeat exactly only at a fixed thread count: eight threads from synthesis to global
# route, and twelve for detailed routing, finishing and the ECO.
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 12
TOP_STAGE_CORES = $(TOP_CORES)
TOP_DIR := build/blu
TOP_RESULTS := $(TOP_DIR)/results/asap7/blu/base
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_CONFIG := flow/blu/config.mk

# SLICE VIEWS
# The views of the routed slice, on sign-off's extraction, so that the top can start while the
# slice's ECO runs; the ECO changes no pin and no port path of the slice. The top's
# ECO and sign-off read the ECO'd slice's views. CI gives the views of the placed slice instead.
TOP_SLICE_VIEWS ?= build/blu_slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/blu_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/blu_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/blu_slice_fast.lib
TOP_SLICE_GDS ?= $(TOP_SLICE_VIEWS)/blu_slice.gds

# DFFHQx4 has no scan twin, so it is barred. The platform sets this list with '=', so it can only
# be replaced from the command line of the flow's make.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*

# The flow's make runs its goals one at a time (-j 1): make signoff runs the top's stages
# beside the slice's sign-off with -j 2, and the flow's do- goals, which name no order, would
# then run side by side (the fill step started before detailed routing had written its database).
TOP_ORFS = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
	FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(TOP_DIR) \
	NUM_CORES=$(TOP_STAGE_CORES) \
	DONT_USE_CELLS='$(TOP_DONT_USE)' \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	SLICE_LIB_SLOW=$(abspath $(TOP_SLICE_LIB_SLOW)) \
	SLICE_LIB_FAST=$(abspath $(TOP_SLICE_LIB_FAST)) \
	SLICE_GDS=$(abspath $(TOP_SLICE_GDS)) \
	$(TOP_OVERRIDES)

# STAGE INPUTS
# A stage runs again when the content of its inputs changes, whatever their dates. Each stamp
# holds a hash of the stage's files and of its section of the flow settings, and is rewritten
# only when that hash changes.
TOP_RTL_FILES = $(filter-out $(wildcard rtl/blu_slice*.sv) rtl/blu_stage_ram.sv,$(sort $(wildcard rtl/*.sv)))
TOP_LIB_FILES = $(filter-out flow/lib/eco.tcl,$(sort $(wildcard flow/lib/*.tcl)))
top_section = awk '/^\# [A-Z ]+$$$$/ {keep = ($$$$0 == "\# $(1)")} keep' $(TOP_CONFIG)

TOP_SYNTH_INPUTS = $(TOP_RTL_FILES) constraints/blu.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW)
TOP_FLOORPLAN_INPUTS = $(TOP_LIB_FILES) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_FAST) \
	$(addprefix flow/blu/,setup.tcl floorplan.tcl macros.tcl pdn.tcl pins.tcl)
TOP_PLACE_INPUTS = flow/blu/place.tcl flow/blu/place_repair.tcl
TOP_CTS_INPUTS = flow/blu/cts.tcl flow/blu/cts_repair.tcl flow/blu/clock_ports.tcl
TOP_ROUTE_INPUTS = flow/blu/route.tcl
TOP_FINAL_INPUTS = flow/blu/final.tcl

define top_stamp
$(TOP_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ cat $$(TOP_$(1)_INPUTS) /dev/null; $(2); echo "$$(TOP_DONT_USE) $$(TOP_OVERRIDES)"; } \
		| sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call top_stamp,SYNTH,$(call top_section,DESIGN); $(call top_section,MACROS); $(call top_section,CORNERS); $(call top_section,SYNTHESIS)))
$(eval $(call top_stamp,FLOORPLAN,$(call top_section,FLOORPLAN)))
$(eval $(call top_stamp,PLACE,$(call top_section,PLACEMENT)))
$(eval $(call top_stamp,CTS,$(call top_section,CLOCK TREE)))
$(eval $(call top_stamp,ROUTE,$(call top_section,ROUTING)))
$(eval $(call top_stamp,FINAL,$(call top_section,FINISH)))

.PHONY: FORCE
FORCE:

# STAGES
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-early top-cut top-picture

top-synth: $(TOP_DIR)/synth.done
$(TOP_DIR)/synth.done: $(TOP_STAMPS)/SYNTH.sha
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -m1 -E "[0-9] cells$$" $(TOP_DIR)/reports/asap7/blu/base/synth_stat.txt
	touch $@

top-floorplan: $(TOP_DIR)/floorplan.done
$(TOP_DIR)/floorplan.done: $(TOP_DIR)/synth.done $(TOP_STAMPS)/FLOORPLAN.sha
	$(TOP_ORFS) do-floorplan
	touch $@

top-place: $(TOP_DIR)/place.done
$(TOP_DIR)/place.done: $(TOP_DIR)/floorplan.done $(TOP_STAMPS)/PLACE.sha
	$(TOP_ORFS) do-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/blu/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	touch $@

top-cts: $(TOP_DIR)/cts.done
$(TOP_DIR)/cts.done: $(TOP_DIR)/place.done $(TOP_STAMPS)/CTS.sha
	$(TOP_ORFS) do-cts
	touch $@

# Global route alone, to judge congestion before the detailed router runs
top-grt: $(TOP_DIR)/grt.done
$(TOP_DIR)/grt.done: $(TOP_DIR)/cts.done $(TOP_STAMPS)/ROUTE.sha
	$(TOP_ORFS) do-5_1_grt
	touch $@

top-route: $(TOP_DIR)/route.done
$(TOP_DIR)/route.done: private TOP_STAGE_CORES = $(TOP_ROUTE_CORES)
$(TOP_DIR)/route.done: $(TOP_DIR)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

top-final: $(TOP_DIR)/final.done
$(TOP_DIR)/final.done: private TOP_STAGE_CORES = $(TOP_ROUTE_CORES)
$(TOP_DIR)/final.done: $(TOP_DIR)/route.done $(TOP_STAMPS)/FINAL.sha
	$(TOP_ORFS) do-finish do-gds
	touch $@

# EARLY SIGN-OFF
# On the placed database once there is one, otherwise on the synthesized netlist.
top-early: $(TOP_DIR)/synth.done
	signoff run signoff/blu.toml -D slice_views=$(TOP_SLICE_VIEWS) --early \
		$(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v) \
		--out $(TOP_DIR)/early

# CONGESTION AND PICTURES
# Global route of the placed top with the wire count across the centre and bank cuts. The
# pictures need an X server, which xvfb-run gives when it is installed.
TOP_GUI = $(if $(shell command -v xvfb-run),xvfb-run -a)

top-cut: $(TOP_DIR)/place.done
	$(TOP_GUI) $(TOP_ORFS) run OR_ARGS=$(if $(TOP_GUI),-gui) RUN_SCRIPT=$(CURDIR)/flow/blu/centre_cut.tcl \
		RUN_LOG_NAME_STEM=centre_cut CUT_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
		CUT_REPORT=$(CURDIR)/$(TOP_DIR)/reports/centre_cut.rpt \
		CUT_PNG=$(CURDIR)/$(TOP_DIR)/reports/congestion.png

top-picture: $(TOP_DIR)/place.done
	$(TOP_GUI) $(TOP_ORFS) run OR_ARGS=-gui RUN_SCRIPT=$(CURDIR)/flow/blu/picture.tcl \
		RUN_LOG_NAME_STEM=picture PICTURE_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
		PICTURE_PNG=$(CURDIR)/$(TOP_DIR)/reports/placement.png PICTURE_VIEW=placement
