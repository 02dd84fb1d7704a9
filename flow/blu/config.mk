export BLU_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW = $(BLU_ROOT)/flow/blu

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = blu
export DESIGN_NICKNAME = blu
export VERILOG_FILES ?= $(filter-out $(wildcard $(BLU_ROOT)/rtl/blu_slice*.sv) $(BLU_ROOT)/rtl/blu_stage_ram.sv, \
                          $(sort $(wildcard $(BLU_ROOT)/rtl/*.sv)))
export SDC_FILE = $(BLU_ROOT)/constraints/blu.sdc
export BLU_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 889
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/setup.tcl

# MACROS
SLICE_VIEWS ?= $(BLU_ROOT)/build/blu_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/blu_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/blu_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/blu_slice_fast.lib
SLICE_GDS ?= $(SLICE_VIEWS)/blu_slice.gds
ROB_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
ROB_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(ROB_LEF) $(SLICE_LEF)
export ADDITIONAL_LIBS = $(ROB_LIB) $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(wildcard $(SLICE_GDS))

# CORNERS
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ROB_LIB) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ROB_LIB) $(SLICE_LIB_FAST)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =

# FLOORPLAN
# Strips, channels and margins as derived in the floorplan notes. The die follows from them and
# from the slice outline in its LEF, and setup.tcl checks that the slices and strips fill the core.
export BLU_MARGIN = 1.08
export BLU_SIDE_STRIP = 25.272
export BLU_NORTH_STRIP = 59.94
export BLU_SOUTH_STRIP = 20.52
export BLU_CHANNEL = 11.664
export BLU_ROB_CHANNEL = 6.0
export BLU_ROB_GAP = 16.0
export BLU_RETURN_BAND = 8.0
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_LEF))
DIE_SIZE := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f %.3f", \
    2 * ($(BLU_MARGIN) + $(BLU_SIDE_STRIP)) + 4 * $$1 + 3 * $(BLU_CHANNEL), \
    2 * $(BLU_MARGIN) + $(BLU_SOUTH_STRIP) + $$2 + $(BLU_NORTH_STRIP)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(BLU_MARGIN) $(BLU_MARGIN) $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - $(BLU_MARGIN), $$2 - $(BLU_MARGIN)}')
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
# The slice's own tree at SS, from its clock pin to the mean of its flops. Until the top's tree
# is built the slice clock pins are taken that much early, and after it the trunk is set to
# meet it.
export BLU_SLICE_WINDOW = 251
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12

# CLOCK TREE
# The slices' flops are set 20 ps after the top's register mean, since the slice lanes go
# straight into the shuffle's registers at the late end of the top's tree and would otherwise
# need thousands of hold buffers.
export BLU_SLICE_LAG = 20
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_repair.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Only the net from the clock pin gets a tree. The split gates and register groups below it
# drive their registers directly.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -clk_nets clk

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
# Resistance-aware global routing keeps the reroute after repair from sending nets around the
# crowded ROB crossing at the die's middle.
export ENABLE_RESISTANCE_AWARE = 1

# FINISH
# The ROB macros and the SRAMs inside the slice's GDS have empty layouts of their own.
export GDS_ALLOW_EMPTY = (fakeregfile|fakeram).*
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final.tcl
