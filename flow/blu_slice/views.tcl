# DESIGN AND ONE CORNER
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)
set corner [lindex $::env(CORNERS) 0]
set placed [expr {![string match 2_* $::env(VIEW_STAGE)]}]
set routed [string match 6_* $::env(VIEW_STAGE)]

# CONSTRAINTS
# The views are read without a driving cell on the clock or the inputs,
# which write_timing_model would count into every arc.
set ::env(BLU_VIEWS) 1
set tree [expr {$placed && ![string match 3_* $::env(VIEW_STAGE)]}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SLICE_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
# A routed slice is read with sign-off's extraction at the corner where one is
# given, since the flow's own extraction puts less load on the clock tree's
# wires (at FF about 30 ps less insertion delay to some input registers, which
# hid hold misses at the slice's inputs from the top).
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  if {!$routed} {
    error "views.tcl: VIEW_SPEF is given for the unrouted stage $::env(VIEW_STAGE)"
  }
  read_spef $::env(VIEW_SPEF)
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} elseif {$placed} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(VIEW_DIR)
write_timing_model -scene $corner $::env(VIEW_DIR)/blu_slice_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/blu_slice.lef
