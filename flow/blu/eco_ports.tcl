# PORT BUDGETS AT EACH CORNER (the ECO's fourth pass)
# The SDC counts the port budgets from the register whose clock arrives nearest the mean
# (at_mean_arrival). Sign-off reads one corner a session, so it takes the register nearest
# the mean at that corner alone, while the ECO, with the slow and the fast corner loaded,
# takes the one nearest at both. In release 1.1 the two choices differ: at FF sign-off's
# register arrives about 6 ps before the ECO's, so its inputs hold 6 ps less, and 34 inputs
# from the L1 missed hold by up to 1.5 ps at sign-off after the ECO saw them at +4 ps.
#
# This pass first does what every pass does (eco.tcl), and then gives every port delay
# that has a reference pin a copy for the register that sign-off chooses at each corner,
# with -add_delay, so that each port is judged against the worst of the references.
source [file join [file dirname [info script]] eco.tcl]

# The register nearest the mean at one corner: at_mean_arrival's ranking, with one corner.
proc ::blu::corner_reference {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "eco_ports.tcl: no mean arrival of $clock at $corner"
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} {
      continue
    }
    lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [sta::get_full_name $pin]]
  }
  if {![llength $ranked]} {
    error "eco_ports.tcl: no register of $clock rises at $corner"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
}

proc ::blu::worst_port_hold {} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] {
    set worst [format "%.2f ps from %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  return $worst
}

set references [lsort -unique [lmap corner {slow fast} { ::blu::corner_reference clk $corner }]]
utl::info FLW 440 "port budget references at each corner: [join $references {, }]"
utl::info FLW 441 "worst hold from an input before: [::blu::worst_port_hold]"

set written [file join $::env(RESULTS_DIR) eco_ports_before.sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set added 0
while {[gets $stream line] >= 0} {
  if {![regexp {^set_(input|output)_delay .* -add_delay -reference_pin \[get_pins \{([^\}]*)\}\] } $line -> kind pin]} {
    if {[string match "*-reference_pin*" $line]} {
      error "eco_ports.tcl: unread port delay: $line"
    }
    continue
  }
  foreach reference $references {
    if {$reference ne $pin} {
      eval [string map [list "\{$pin\}" "\{$reference\}"] $line]
      incr added
    }
  }
}
close $stream
if {$added == 0} {
  utl::info FLW 442 "every port delay already counts from each corner's reference"
} else {
  utl::info FLW 442 "$added port delays added for the other corners' references"
}
utl::info FLW 443 "worst hold from an input after: [::blu::worst_port_hold]"
