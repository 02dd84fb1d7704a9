::blu::geometry
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]


proc ::blu::buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set site $::blu::site_w
    $inst setLocation [expr {round([::blu::snap $x $site] * [$block getDbUnitsPerMicron])}] \
        [expr {round([::blu::snap $y $::blu::row_h] * [$block getDbUnitsPerMicron])}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::blu::join {net args} {
    foreach iterm $args {
        $iterm connect $net
    }
}

# SLICE TRUNK
# An H from the clock pin: a root under the pin, one buffer over the middle of each pair of
# slices and one at each slice's clock pin, all in the north strip just above the slices.
set trunk_y [expr {$::blu::north_y + 2.0}]
set root [::blu::buffer blu_slice_trunk_root BUFx16f_ASAP7_75t_L $::blu::centre_x [expr {$::blu::core_y1 - 3.0}]]
::blu::join $clock_net [$root findITerm A]
set root_net [odb::dbNet_create $block blu_slice_trunk]
::blu::join $root_net [$root findITerm Y]
set trunk_nets [list $root_net]

foreach pair {0 1} {
    set west [lindex $::blu::slices [expr {2 * $pair}]]
    set east [lindex $::blu::slices [expr {2 * $pair + 1}]]
    set west_x [expr {[lindex $::blu::slice_x [expr {2 * $pair}]] + $::blu::slice_w / 2.0}]
    set east_x [expr {[lindex $::blu::slice_x [expr {2 * $pair + 1}]] + $::blu::slice_w / 2.0}]
    set middle [::blu::buffer blu_slice_trunk_$pair BUFx16f_ASAP7_75t_L [expr {($west_x + $east_x) / 2.0}] $trunk_y]
    ::blu::join $root_net [$middle findITerm A]
    set pair_net [odb::dbNet_create $block blu_slice_trunk_${pair}_net]
    ::blu::join $pair_net [$middle findITerm Y]
    lappend trunk_nets $pair_net
    foreach inst [list $west $east] x [list $west_x $east_x] {
        set leaf [::blu::buffer [$inst getName]_clock BUFx12f_ASAP7_75t_L $x $trunk_y]
        ::blu::join $pair_net [$leaf findITerm A]
        set leaf_net [odb::dbNet_create $block [$inst getName]_clock_net]
        ::blu::join $leaf_net [$leaf findITerm Y] [$inst findITerm clk]
        lappend trunk_nets $leaf_net
    }
}
foreach net $trunk_nets {
    $net setSigType CLOCK
}

# SHORT BRANCHES
clock_pad_short_branches clkbuf_leaf_* clkbuf_* BUFx12_ASAP7_75t_L

# RESET SYNCHRONIZER
# The synchronized reset reaches every register and, through the gate enables, every clock
# gate, over a tree of several hundred ps. Its flops take the clock one level early. More levels
# would break the port skew limit, since the synchronizer's output also gates desc_ready and
# l1_req_valid.
clock_hang_early u_reset_sync/* 1

# ROB CLOCK PINS
# Each bank hangs at the level of the register groups, through a copy that stands at its pin.
clock_hang_macros clkbuf_free_* BUFx8_ASAP7_75t_L 1
foreach inst $::blu::robs {
    [$inst findITerm rclk] connect [[$inst findITerm wclk] getNet]
}

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# TIMING WITH THE TREE
# The port budgets need the built tree to find the mean arrival, so the SDC is read again.
unset_clock_latency [get_pins u_slice*/clk]
set ::clock_tree_built 1
source $::env(BLU_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT REGISTERS
source [file join [file dirname [info script]] clock_ports.tcl]
::blu::balance_port_registers 15.0 30.0 44.45
estimate_parasitics -placement

# LEVELS
# The slices' flops should see the clock just after the top's registers, so their pins come a
# window early. Whichever side is early gets buffers next to the clock pin, one at a time.
proc ::blu::slice_pin_mean {} {
    set sum 0.0
    foreach inst $::blu::slices {
        set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
        set sum [expr {$sum + [dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
    }
    return [expr {$sum / [llength $::blu::slices]}]
}

set top_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "blu_slice_trunk_root"} {
        lappend top_sinks $iterm
    }
}
set slice_sinks [list [$root findITerm A]]
set stage_y [expr {$::blu::core_y1 - 1.5}]
for {set stage 0} {$stage < 8} {incr stage} {
    estimate_parasitics -placement
    set offset [expr {[mean_clock_arrival clk slow] + $::env(BLU_SLICE_LAG) - $::env(BLU_SLICE_WINDOW) \
        - [::blu::slice_pin_mean]}]
    utl::info FLW 410 [format "slice clock pins %.1f ps from their place" $offset]
    if {abs($offset) < 12.0} {
        break
    }
    if {$offset > 0} {
        clock_insert_stage $slice_sinks BUFx12_ASAP7_75t_L blu_slice_trunk_delay_$stage \
            [expr {$::blu::centre_x - 2.0}] $stage_y
    } else {
        clock_insert_stage $top_sinks BUFx12_ASAP7_75t_L blu_register_tree_delay_$stage \
            [expr {$::blu::centre_x + 2.0}] $stage_y
    }
}
detailed_placement
estimate_parasitics -placement

# ARRIVALS
# Mean arrival of the top's registers and the arrival at each slice clock pin, at SS.
set mean [mean_clock_arrival clk slow]
foreach inst $::blu::slices {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    puts [format "blu: %s clock pin at %.1f ps, top registers at %.1f ps, slice window %s ps" \
        [$inst getName] [expr {$arrival * 1e12}] $mean $::env(BLU_SLICE_WINDOW)]
}
foreach inst $::blu::robs {
    set vertex [lindex [[get_pins [$inst getName]/wclk] vertices] 0]
    set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
    puts [format "blu: %s clock pin at %.1f ps" [$inst getName] [expr {$arrival * 1e12}]]
}

clock_report_window clk
::blu::report_port_registers "port registers after" [::blu::port_registers] [mean_clock_arrival clk slow] 44.45

# REPAIR
repair_timing_helper
detailed_placement
check_placement
