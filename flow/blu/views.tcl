# Timing views (one corner a session) and the abstract LEF of the routed top,
# for the chip's integration. Read by make top-views.

# DESIGN AND ONE CORNER
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
if {[llength $::env(CORNERS)] != 1} {
  error "views.tcl: one corner a session, not $::env(CORNERS)"
}
set corner [lindex $::env(CORNERS) 0]

# CONSTRAINTS
# The flow's reading of the SDC (functional clock and budgets, scan_en and
# test_mode free, so that the scan ports get their arcs), without its
# set_driving_cell, which write_timing_model would count into every arc.
set in [open $::env(VIEW_SDC)]
set text [read $in]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  error "views.tcl: expected one set_driving_cell line in $::env(VIEW_SDC), found $dropped"
}
file mkdir $::env(VIEW_DIR)
set sdc $::env(VIEW_DIR)/blu_views_$corner.sdc
set out [open $sdc w]
puts $out [join $kept \n]
close $out
set ::clock_tree_built 1
read_sdc $sdc
file delete $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's extraction at this corner.
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $corner $::env(VIEW_DIR)/blu_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/blu.lef
