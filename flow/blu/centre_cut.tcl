# Global route of a placed database and the use of the horizontal layers where the strips cross
# the middle of the die. Run in openroad with CUT_DB and CUT_REPORT set, after the flow's setup.

read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(CUT_DB)
source $::env(BLU_ROOT)/flow/blu/setup.tcl
source $::env(BLU_ROOT)/flow/blu/route.tcl
::blu::geometry

# GLOBAL ROUTE
global_route -congestion_iterations 5 -verbose -congestion_report_file $::env(CUT_REPORT).congestion.rpt \
    -allow_congestion

# CUTS
# Each horizontal guide that spans a cut line counts once on its layer. The centre cut runs
# through the middle channel and the gap between the two middle ROB banks. The bank cut runs
# through the middle of the first bank east of the centre, where only M6 passes the macro.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bank_x [expr {$::blu::centre_x + $::blu::rob_gap / 2.0 + $::blu::rob_channel + $::blu::rob_w / 2.0}]
set cuts [list centre $::blu::centre_x bank $bank_x]
set strips [list \
    north [list $::blu::north_y $::blu::core_y1] \
    south [list $::blu::core_y0 $::blu::slice_y]]

set used {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [[$guide getLayer] getName]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        foreach {cut x} $cuts {
            set cut_x [expr {round($x * $micron)}]
            if {[$box xMin] >= $cut_x || [$box xMax] < $cut_x} {
                continue
            }
            foreach {strip span} $strips {
                if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
                    dict incr used "$cut $strip $layer"
                }
            }
        }
    }
}

set tech [[ord::get_db] getTech]
set out [open $::env(CUT_REPORT) w]
puts $out [format "%-7s %-6s %-5s %6s %7s %6s" cut strip layer wires tracks use]
foreach {cut x} $cuts {
    foreach {strip span} $strips {
        if {$cut eq "bank" && $strip eq "south"} {
            continue
        }
        foreach layer_name {M2 M4 M6} {
            set layer [$tech findLayer $layer_name]
            set grid [$block findTrackGrid $layer]
            set tracks 0
            foreach y [$grid getGridY] {
                set y [expr {$y / double($micron)}]
                if {$y < [lindex $span 0] || $y >= [lindex $span 1]} {
                    continue
                }
                # Tracks over a macro that blocks the layer do not count.
                set blocked 0
                foreach inst [concat $::blu::robs] {
                    set box [$inst getBBox]
                    if {$layer_name ne "M6" && $x > [::blu::um [$box xMin]] && $x < [::blu::um [$box xMax]]
                        && $y > [::blu::um [$box yMin]] && $y < [::blu::um [$box yMax]]} {
                        set blocked 1
                    }
                }
                if {!$blocked} {
                    incr tracks
                }
            }
            set key "$cut $strip $layer_name"
            set wires [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
            puts $out [format "%-7s %-6s %-5s %6d %7d %5.0f%%" $cut $strip $layer_name $wires $tracks \
                [expr {100.0 * $wires / max($tracks, 1)}]]
        }
    }
}
puts $out [format "north strip %.2f um, south strip %.2f um" \
    [expr {$::blu::core_y1 - $::blu::north_y}] [expr {$::blu::slice_y - $::blu::core_y0}]]
close $out
puts [exec cat $::env(CUT_REPORT)]

write_db $::env(CUT_REPORT).odb

# PICTURE
# With the GUI running, the congestion map of this global route, for the run records.
if {[info exists ::env(CUT_PNG)] && [gui::enabled]} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    set die [$block getDieArea]
    save_image -area [list 0 0 [::blu::um [$die xMax]] [::blu::um [$die yMax]]] -width 1600 $::env(CUT_PNG)
}
