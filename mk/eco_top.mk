TOP_ECO_DIR ?= build/eco_top
TOP_ECO_RESULTS := $(TOP_ECO_DIR)/results
TOP_ECO_INPUT ?= build/blu/results/asap7/blu/base/6_final.odb
TOP_ECO_PARASITICS ?= build/signoff/blu_routed/parasitics

# Repair margins: setup and hold in ps, slew and capacitance in percent of the limit.
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 4
TOP_ECO_SLEW_MARGIN ?= 0
# Nets of more pins than this keep their wires beside the ECO's changes, since clearing the
# scan enable's large branches leaves the router pins without access points (DRT-1231).
TOP_ECO_NEAR_MAX_TERMS ?= 32
# The top's ECO clears only the changed cells' own nets, and clears more only where the router
# names a pin without an access point, and then routes again (flow/lib/eco.tcl). Clearing every
# net within a halo of the changes reroutes thousands of nets for nothing.
TOP_ECO_NEAR_HALO ?= 0
# With 1 the router routes the whole top again after the ECO's changes (flow/lib/eco.tcl, WHOLE
# REROUTE). That routes clean but wires the top anew, and loses about 30 ps of setup.
TOP_ECO_REROUTE_ALL ?= 0
# SLVT cells are offered to the top's ECO, as to the slice's repair, and a cell that only
# changes threshold keeps its nets' wires (flow/lib/eco.tcl, ECO_KEEP_SWAP_WIRES): the
# threshold variants of a cell share outline and pin shapes, so nothing needs routing again.
TOP_ECO_VT ?= LVT RVT SLVT
TOP_ECO_KEEP_SWAP_WIRES ?= 1
# With 1 setup is repaired by threshold swaps alone.
TOP_ECO_SETUP_VT_ONLY ?= 0
TOP_ECO_MARGINS = ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_NEAR_MAX_TERMS=$(TOP_ECO_NEAR_MAX_TERMS) \
	ECO_NEAR_HALO=$(TOP_ECO_NEAR_HALO) ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) \
	ECO_KEEP_SWAP_WIRES=$(TOP_ECO_KEEP_SWAP_WIRES) ECO_SETUP_VT_ONLY=$(TOP_ECO_SETUP_VT_ONLY)

# The ECO repairs against the ECO'd slice's views, which sign-off reads, and merges its GDS.
TOP_ECO_SLICE_VIEWS ?= build/eco_slice/views
TOP_ECO_ORFS = $(TOP_ORFS) \
	ASAP7_USE_VT='$(TOP_ECO_VT)' \
	SLICE_LEF=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice.lef \
	SLICE_LIB_SLOW=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice_slow.lib \
	SLICE_LIB_FAST=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice_fast.lib \
	SLICE_GDS=$(abspath $(TOP_ECO_SLICE_VIEWS))/blu_slice.gds \
	WORK_HOME=$(CURDIR)/$(TOP_ECO_DIR) \
	LOG_DIR=$(CURDIR)/$(TOP_ECO_DIR)/logs \
	OBJECTS_DIR=$(CURDIR)/$(TOP_ECO_DIR)/objects \
	REPORTS_DIR=$(CURDIR)/$(TOP_ECO_DIR)/reports \
	RESULTS_DIR=$(CURDIR)/$(TOP_ECO_RESULTS)

# STAGE INPUTS
$(TOP_ECO_DIR)/stamps/ECO.sha: FORCE
	@mkdir -p $(@D)
	@{ cat flow/lib/eco.tcl flow/blu/eco.tcl $(TOP_ECO_EXTRA_INPUTS) flow/blu/names.tcl flow/blu/clock_ports.tcl $(TOP_CONFIG) constraints/blu.sdc $(TOP_LIB_FILES) \
	     $(addprefix $(TOP_ECO_SLICE_VIEWS)/,blu_slice.lef blu_slice_slow.lib blu_slice_fast.lib blu_slice.gds); \
	   echo "$(TOP_DONT_USE) $(TOP_ECO_VT) $(abspath $(TOP_ECO_INPUT)) $(TOP_ECO_MARGINS)"; \
	   { cat $(TOP_ECO_INPUT); grep -hv '^\*DATE' $(TOP_ECO_PARASITICS)/SS.spef $(TOP_ECO_PARASITICS)/FF.spef; } | sha256sum; } \
		| sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# PARASITICS OF THE ROUTED TOP
.PHONY: top-parasitics top-eco
top-parasitics: build/blu/final.done
	signoff run signoff/blu.toml -D layout=$(TOP_RESULTS) -D slice_views=$(TOP_SLICE_VIEWS) \
		--only parasitics --out build/signoff/blu_routed

# FOUR PASSES
# An ECO that keeps the unchanged nets' wires sticks at violations in the ROB's crossing, and the
# whole reroute loses about 30 ps of setup. The first pass therefore makes every change and
# routes the whole top again. The second and third each repair on sign-off's extraction of the
# pass before, setup by threshold swaps alone, which keep their wires, and hold and slew with
# buffers and sizing, so that only a few nets are routed again. The third clears what the
# second's rerouted nets leave. The fourth repairs in the same way with the port budgets
# counted from the register that sign-off chooses at each corner (flow/blu/eco_ports.tcl),
# since the ECO's session, with both corners loaded, chooses another.
TOP_ECO_ROUTE_DIR := build/eco_top_route
TOP_ECO_SWAP_DIR := build/eco_top_swap
TOP_ECO_CLEAR_DIR := build/eco_top_clear
TOP_ECO_IN_PLACE = TOP_ECO_REROUTE_ALL=0 TOP_ECO_SETUP_VT_ONLY=1
TOP_ECO_LEVEL ?= flow/blu/eco.tcl
TOP_ECO_EXTRA_INPUTS ?=
.PHONY: top-eco-pass
top-eco:
	$(MAKE) top-eco-pass TOP_ECO_DIR=$(TOP_ECO_ROUTE_DIR) TOP_ECO_REROUTE_ALL=1
	signoff run signoff/blu.toml -D layout=$(TOP_ECO_ROUTE_DIR)/results --only parasitics \
		--out build/signoff/blu_eco_route
	$(MAKE) top-eco-pass TOP_ECO_DIR=$(TOP_ECO_SWAP_DIR) TOP_ECO_INPUT=$(TOP_ECO_ROUTE_DIR)/results/6_final.odb \
		TOP_ECO_PARASITICS=build/signoff/blu_eco_route/parasitics $(TOP_ECO_IN_PLACE)
	signoff run signoff/blu.toml -D layout=$(TOP_ECO_SWAP_DIR)/results --only parasitics \
		--out build/signoff/blu_eco_swap
	$(MAKE) top-eco-pass TOP_ECO_DIR=$(TOP_ECO_CLEAR_DIR) TOP_ECO_INPUT=$(TOP_ECO_SWAP_DIR)/results/6_final.odb \
		TOP_ECO_PARASITICS=build/signoff/blu_eco_swap/parasitics $(TOP_ECO_IN_PLACE)
	signoff run signoff/blu.toml -D layout=$(TOP_ECO_CLEAR_DIR)/results --only parasitics \
		--out build/signoff/blu_eco_clear
	$(MAKE) top-eco-pass TOP_ECO_DIR=build/eco_top TOP_ECO_INPUT=$(TOP_ECO_CLEAR_DIR)/results/6_final.odb \
		TOP_ECO_PARASITICS=build/signoff/blu_eco_clear/parasitics $(TOP_ECO_IN_PLACE) \
		TOP_ECO_LEVEL=flow/blu/eco_ports.tcl TOP_ECO_EXTRA_INPUTS=flow/blu/eco_ports.tcl

# ECO, GDS AND NETLIST
top-eco-pass: $(TOP_ECO_DIR)/eco.done
$(TOP_ECO_DIR)/eco.done: private TOP_STAGE_CORES = $(TOP_ROUTE_CORES)
$(TOP_ECO_DIR)/eco.done: $(TOP_ECO_DIR)/stamps/ECO.sha
	rm -f $(TOP_ECO_RESULTS)/6_final.* $(TOP_ECO_RESULTS)/6_1_merged.gds
	$(TOP_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_INPUT=$(abspath $(TOP_ECO_INPUT)) ECO_PARASITICS=$(abspath $(TOP_ECO_PARASITICS)) \
		$(TOP_ECO_MARGINS) ECO_SDC=$(CURDIR)/constraints/blu.sdc ECO_LEVEL_TCL=$(CURDIR)/$(TOP_ECO_LEVEL) \
		ECO_ROUTE_DRC=$(CURDIR)/$(TOP_DIR)/reports/asap7/blu/base/5_route_drc.rpt
	test -s $(TOP_ECO_RESULTS)/6_final.odb -a -s $(TOP_ECO_RESULTS)/6_final.def -a -s $(TOP_ECO_RESULTS)/6_final.v
	$(TOP_ECO_ORFS) do-gds
	@grep "^ECO " $(TOP_ECO_DIR)/logs/eco.log
	touch $@

# VIEWS OF THE TOP FOR THE CHIP
# The block is placed many times in the chip, so the integrator needs its own abstract LEF and
# a Liberty view at each corner. Each view is written in a session with one corner loaded (with
# both loaded the fast view gets the slow clock-to-output) and on sign-off's extraction at that
# corner, from the final ECO'd top.
TOP_VIEWS_DIR := $(TOP_ECO_DIR)/views
TOP_VIEWS_PARASITICS ?= build/signoff/blu/parasitics
.PHONY: top-views
top-views:
	test -f $(TOP_ECO_DIR)/eco.done
	test -s $(TOP_VIEWS_PARASITICS)/SS.spef -a -s $(TOP_VIEWS_PARASITICS)/FF.spef
	@mkdir -p $(TOP_VIEWS_DIR)
	for corner in slow:SS fast:FF; do \
		$(TOP_ECO_ORFS) run CORNERS=$${corner%%:*} RUN_SCRIPT=$(CURDIR)/flow/blu/views.tcl \
			RUN_LOG_NAME_STEM=views_$${corner%%:*} VIEW_DB=$(CURDIR)/$(TOP_ECO_RESULTS)/6_final.odb \
			VIEW_SDC=$(CURDIR)/constraints/blu.sdc VIEW_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) \
			VIEW_SPEF=$(CURDIR)/$(TOP_VIEWS_PARASITICS)/$${corner##*:}.spef || exit 1; \
	done
	test -s $(TOP_VIEWS_DIR)/blu.lef -a -s $(TOP_VIEWS_DIR)/blu_slow.lib -a -s $(TOP_VIEWS_DIR)/blu_fast.lib
