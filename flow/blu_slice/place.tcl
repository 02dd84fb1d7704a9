# SCAN CHAINS
# The chains are stitched once the flops have their global places, before
# repair and legalization, so that the scan paths get the same repair as
# every other path.
scan_stitch scan_in scan_out 4 BUFx4_ASAP7_75t_L

# FLOW CHECKS
# CI runs the flow this far, so it stops here on a macro off its legal
# place or an endpoint without a constraint. The grid is checked once it is
# built, in the floorplan.
set illegal [macros_check_legal]
if {[llength $illegal]} {
  utl::error FLW 612 "illegal macros: [join $illegal {, }]"
}
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts $problems
  utl::error FLW 613 "check_setup reports unconstrained or unclocked paths"
}
