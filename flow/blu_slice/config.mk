export BLU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW = $(BLU_ROOT)/flow/blu_slice
RAM_NAME = fakeram_256x64

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = blu_slice
export DESIGN_NICKNAME = blu_slice
SLICE_RTL ?= $(sort $(wildcard $(BLU_ROOT)/rtl/blu_slice*.sv)) \
             $(BLU_ROOT)/rtl/blu_stage_ram.sv \
             $(BLU_ROOT)/rtl/blu_clock_gate.sv
export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = $(BLU_ROOT)/constraints/blu_slice.sdc
export SLICE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(RAM_NAME).lib
export CORNERS = slow fast

# SLVT cells are left out of synthesis and offered to timing repair only, so
# that they appear on the few paths that need them.
SLVT_SLOW_LIBS = $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T))
SLVT_FAST_LIBS = $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(RAM_NAME).lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLVT_SLOW_LIBS) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLVT_FAST_LIBS) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# FLOORPLAN
# The outline is derived in the floorplan notes. Width is a multiple of
# 0.432 um and height of 2.16 um, so that the slice lands on the top's
# sites, rows and M4 to M6 tracks.
export SLICE_WIDTH ?= 91.584
export SLICE_HEIGHT ?= 116.64
export DIE_AREA = 0 0 $(SLICE_WIDTH) $(SLICE_HEIGHT)
export CORE_AREA = 0.432 0.54 $(shell awk 'BEGIN {printf "%.3f %.3f", $(SLICE_WIDTH) - 0.432, $(SLICE_HEIGHT) - 0.54}')
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY ?= 0.55
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place.tcl
# Repair leaves room for what detailed routing takes from the repaired global route.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 10

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SLICE_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

# FINISH
# Each row's filler must match the threshold implant of its neighbours, so
# the SLVT fillers join the LVT and RVT ones.
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix SL,$(FILL_CELLS_T))
export GDS_ALLOW_EMPTY = fakeram.*
