# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The trunks and the tree run on M5 to M7,
# so they are estimated with M5's 19 ohm/um.
set_wire_rc -clock -layer M5

# FLOW LIBRARY
source $::env(BLU_ROOT)/flow/lib/flow_lib.tcl
source $::env(BLU_ROOT)/flow/lib/top_scan.tcl

# CLOCK BUDGET BEFORE THE TREE
# The top's trunk will drive each slice clock pin early by the slice's own tree, so until the
# trunk is built (cts_repair.tcl) the pins get that much negative latency.
if {[info exists ::env(BLU_SLICE_WINDOW)] && [llength [all_clocks]]
    && [[ord::get_db_block] findInst blu_slice_trunk_root] eq "NULL"} {
    set slice_clocks [get_pins -quiet u_slice*/clk]
    if {[llength $slice_clocks]} {
        set_clock_latency -[expr {$::env(BLU_SLICE_WINDOW)}] $slice_clocks
    }
}

# GEOMETRY
namespace eval ::blu {}

proc ::blu::um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Snap a coordinate to a grid, both in microns.
proc ::blu::snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc ::blu::instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach pair [lsort -dictionary -index 0 $found] {
        lappend ordered [lindex $pair 1]
    }
    return $ordered
}

# The outline, the strips and the places of the slices and ROB banks, from the die, the
# masters and the strip widths of the flow settings.
proc ::blu::geometry {} {
    set block [ord::get_db_block]

    # OUTLINE
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set ::blu::die_x1 [::blu::um [$die xMax]]
    set ::blu::die_y1 [::blu::um [$die yMax]]
    set ::blu::core_x0 [::blu::um [$core xMin]]
    set ::blu::core_y0 [::blu::um [$core yMin]]
    set ::blu::core_x1 [::blu::um [$core xMax]]
    set ::blu::core_y1 [::blu::um [$core yMax]]

    set site [[lindex [$block getRows] 0] getSite]
    set ::blu::site_w [::blu::um [$site getWidth]]
    set ::blu::row_h [::blu::um [$site getHeight]]

    # MASTERS
    set ::blu::slices [::blu::instances_of blu_slice]
    set ::blu::robs [::blu::instances_of fakeregfile_64x64]
    if {[llength $::blu::slices] != 4 || [llength $::blu::robs] != 8} {
        error "expected 4 blu_slice and 8 fakeregfile_64x64 instances, found [llength $::blu::slices] and [llength $::blu::robs]"
    }
    set slice_master [[lindex $::blu::slices 0] getMaster]
    set ::blu::slice_w [::blu::um [$slice_master getWidth]]
    set ::blu::slice_h [::blu::um [$slice_master getHeight]]
    set rob_master [[lindex $::blu::robs 0] getMaster]
    set ::blu::rob_w [::blu::um [$rob_master getWidth]]
    set ::blu::rob_h [::blu::um [$rob_master getHeight]]

    # STRIPS
    set ::blu::side $::env(BLU_SIDE_STRIP)
    set ::blu::north $::env(BLU_NORTH_STRIP)
    set ::blu::south $::env(BLU_SOUTH_STRIP)
    set ::blu::channel $::env(BLU_CHANNEL)
    set ::blu::rob_channel $::env(BLU_ROB_CHANNEL)

    # The slice outline is a multiple of 0.432 by 2.16 um, and so are its origins, so that its pins
    # and straps land on the top's sites, rows and tracks.
    set ::blu::slice_grid_x 0.432
    set ::blu::slice_grid_y 2.16
    set ::blu::slice_y [::blu::snap [expr {$::blu::core_y0 + $::blu::south}] $::blu::slice_grid_y]
    set ::blu::north_y [expr {$::blu::slice_y + $::blu::slice_h}]

    # The row of slices is centred on the die, so that the west and east strips are equal and
    # the middle channel lies under the clock pin and the crossbar.
    set row_w [expr {4 * $::blu::slice_w + 3 * $::blu::channel}]
    set x0 [::blu::snap [expr {($::blu::die_x1 - $row_w) / 2.0}] $::blu::slice_grid_x]
    set ::blu::slice_x {}
    for {set s 0} {$s < 4} {incr s} {
        lappend ::blu::slice_x [::blu::snap [expr {$x0 + $s * ($::blu::slice_w + $::blu::channel)}] $::blu::slice_grid_x]
    }
    set ::blu::centre_x [expr {[lindex $::blu::slice_x 1] + $::blu::slice_w + $::blu::channel / 2.0}]

    # The strips must fill the core as the floorplan notes derive them, or the outline is stale.
    set west [expr {[lindex $::blu::slice_x 0] - $::blu::core_x0}]
    set top [expr {$::blu::core_y1 - $::blu::north_y}]
    if {abs($west - $::blu::side) > $::blu::slice_grid_x} {
        error "side strips of [format %.2f $west] um against $::blu::side um: the die width does not match the slices and strips"
    }
    if {abs($top - $::blu::north) > $::blu::slice_grid_y} {
        error "north strip of [format %.2f $top] um against $::blu::north um: the die height does not match the slices and strips"
    }

    # ROB ROW
    # Four macros each side of the centre, pins toward it, each with a pin channel on its pin
    # side, and a gap between the two middle banks for the core of the rotator and crossbar.
    set ::blu::rob_gap $::env(BLU_ROB_GAP)
    set ::blu::rob_pitch [expr {$::blu::rob_w + $::blu::rob_channel}]
    set ::blu::rob_x0 [::blu::snap [expr {$::blu::centre_x - $::blu::rob_gap / 2.0 - 4 * $::blu::rob_pitch}] $::blu::slice_grid_x]
    set ::blu::rob_x1 [expr {2 * $::blu::centre_x - $::blu::rob_x0}]
    set ::blu::rob_y [::blu::snap [expr {$::blu::core_y1 - $::blu::rob_h - $::env(BLU_RETURN_BAND)}] $::blu::slice_grid_y]
}
