source $::env(ROOT)/scripts/flat_design.tcl

if {$mode ne "func"} {
    puts "BUDGETS FAIL: the slice budgets are functional ones, and FLAT_MODE is $mode"
    exit 1
}

# BUDGETS
# The functional budgets of constraints/blu_slice.sdc, in ps after the
# reference arrival: group, port pattern, direction, maximum and minimum
# delay. SLICE_BUDGET_MARGIN tightens every one of them by that many ps.
set groups {
    seg_      seg_*      input  560.0 0.0
    cmd_      cmd_*      input  560.0 0.0
    lane_     lane_*     output 560.0 0.0
    rst_n     rst_n      input  250.0 0.0
    scan_in   scan_in*   input  444.0 0.0
    scan_en   scan_en    input  444.0 0.0
    scan_out  scan_out*  output 444.0 0.0
    test_mode test_mode  input  444.0 0.0
}
set margin 0.0
if {[info exists ::env(SLICE_BUDGET_MARGIN)] && $::env(SLICE_BUDGET_MARGIN) ne ""} {
    set margin $::env(SLICE_BUDGET_MARGIN)
}
set period [get_property [get_clocks clk] period]
set setup_uncertainty 27.0
set hold_uncertainty 10.0

proc known {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The slice SDC counts its budgets from the register nearest the mean clock
# arrival of the slice's own registers, each taken midway between its early
# and late arrival (at_mean_arrival). OpenSTA then counts a maximum delay from
# that register's late arrival and a minimum delay from its early one. The
# same register is found here in each placed slice, SRAMs left out.
proc reference {slice} {
    set points {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $slice/* $name]} { continue }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![known $early] || ![known $late]} {
            puts "BUDGETS FAIL: no clock arrival at $name"
            exit 1
        }
        lappend points [list $name [expr {($early + $late) / 2.0}] $early $late]
    }
    if {[llength $points] == 0} {
        puts "BUDGETS FAIL: no register in $slice"
        exit 1
    }
    set total 0.0
    foreach point $points {
        set total [expr {$total + [lindex $point 1]}]
    }
    set mean [expr {$total / [llength $points]}]
    set best {}
    foreach point [lsort -index 0 $points] {
        set offset [expr {abs([lindex $point 1] - $mean)}]
        if {$best eq "" || $offset < [lindex $best 0]} {
            set best [list $offset {*}$point]
        }
    }
    return [list [llength $points] $mean {*}[lrange $best 1 end]]
}

# The leaf pins of a net in one direction. On the top's side of a slice pin
# the net can run on into a slice through another of its pins (a scan chain
# from one slice chain to the next), so those pins are followed one level.
proc leaf_pins {net direction {skip {}}} {
    if {$net eq ""} { return {} }
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne $direction} { continue }
        if {![get_property $pin is_hierarchical]} {
            lappend found $pin
        } elseif {[get_full_name $pin] ne $skip} {
            lappend found {*}[leaf_pins [get_nets -quiet [get_full_name $pin]] $direction]
        }
    }
    return $found
}

proc held {pins} {
    if {[llength $pins] == 0} { return 0 }
    foreach pin $pins {
        if {[sta::pin_sim_logic_value $pin] ni {0 1}} { return 0 }
    }
    return 1
}

# MEASURE
# A hierarchical pin has no timing vertex, so the slice pin is read at the
# slice's own leaf pins on its net: an input at its first loads, an output at
# its driver, with the slack of the outward paths carried back from the top's
# loads. The slice's short wire from the pin to those cells thereby counts
# as the top's, which errs toward failure on setup and away from it on hold.
set failures {}
set rows 0
set untimed_rows 0
foreach slice $slices {
    set slice_name [get_full_name $slice]
    lassign [reference $slice_name] registers mean ref_pin ref_mid ref_early ref_late
    puts [format "budgets: %s %s mean of %d registers %.1f ps; reference %s, early %.1f ps, late %.1f ps" \
        $slice_name $tag $registers $mean $ref_pin $ref_early $ref_late]

    foreach {group pattern direction max_budget min_budget} $groups {
        set pins [get_pins -quiet $slice_name/$pattern]
        if {[llength $pins] == 0} {
            puts "BUDGET $slice_name $tag $group matches no pin FAIL"
            lappend failures "$slice_name $group matches no pin"
            continue
        }
        set latest -1e9
        set earliest 1e9
        set setup 1e9
        set hold 1e9
        set timed 0
        set constant 0
        set unloaded 0
        set untimed {}
        foreach pin $pins {
            set inner [get_nets -quiet [get_full_name $pin]]
            if {$direction eq "input"} {
                set sinks [leaf_pins $inner input]
                set sources {}
            } else {
                set sources [leaf_pins $inner output]
                set sinks [leaf_pins [get_nets -quiet -of_objects $pin] input [get_full_name $pin]]
            }
            set found 0
            foreach edge {rise fall} {
                if {$direction eq "input"} {
                    foreach load $sinks {
                        set late [get_property $load arrival_max_$edge]
                        set early [get_property $load arrival_min_$edge]
                        set setup_slack [get_property $load slack_max_$edge]
                        set hold_slack [get_property $load slack_min_$edge]
                        if {![known $late] || ![known $early] || ![known $setup_slack] || ![known $hold_slack]} { continue }
                        set latest [expr {max($latest, $late - $ref_late)}]
                        set earliest [expr {min($earliest, $early - $ref_early)}]
                        set setup [expr {min($setup, $setup_slack)}]
                        set hold [expr {min($hold, $hold_slack)}]
                        incr found
                    }
                } else {
                    set setup_slack 1e9
                    set hold_slack 1e9
                    foreach load $sinks {
                        set load_setup [get_property $load slack_max_$edge]
                        set load_hold [get_property $load slack_min_$edge]
                        if {![known $load_setup] || ![known $load_hold]} { continue }
                        set setup_slack [expr {min($setup_slack, $load_setup)}]
                        set hold_slack [expr {min($hold_slack, $load_hold)}]
                    }
                    if {$setup_slack > 1e8} { continue }
                    foreach driver $sources {
                        set late [get_property $driver arrival_max_$edge]
                        set early [get_property $driver arrival_min_$edge]
                        if {![known $late] || ![known $early]} { continue }
                        set need [expr {$period + $ref_late - $setup_uncertainty - ($late + $setup_slack)}]
                        set hold_need [expr {$early - $hold_slack - $hold_uncertainty - $ref_early}]
                        set latest [expr {max($latest, $need)}]
                        set earliest [expr {min($earliest, -$hold_need)}]
                        set setup [expr {min($setup, $setup_slack)}]
                        set hold [expr {min($hold, $hold_slack)}]
                        incr found
                    }
                }
            }
            if {$found > 0} {
                incr timed
            } elseif {[llength $sinks] == 0} {
                incr unloaded
            } elseif {[held $sinks]} {
                incr constant
            } else {
                lappend untimed [get_full_name $pin]
            }
        }

        # JUDGE
        set max_limit [expr {$max_budget - $margin}]
        set min_limit [expr {$min_budget + $margin}]
        set problems {}
        if {[llength $untimed] > 0} {
            lappend problems "[llength $untimed] pins neither timed, held nor unloaded ([lindex $untimed 0])"
        }
        if {$timed > 0} {
            if {$latest > $max_limit} {
                lappend problems [format "%s %.1f ps over %.1f" \
                    [expr {$direction eq "input" ? "latest arrival" : "setup need"}] $latest $max_limit]
            }
            if {$earliest < $min_limit} {
                if {$direction eq "input"} {
                    lappend problems [format "earliest arrival %.1f ps under %.1f" $earliest $min_limit]
                } else {
                    lappend problems [format "hold need %.1f ps over %.1f" [expr {-$earliest}] [expr {0.0 - $min_limit + 0.0}]]
                }
            }
            if {$setup < 0} { lappend problems [format "setup slack %.1f ps" $setup] }
            if {$hold < 0} { lappend problems [format "hold slack %.1f ps" $hold] }
        }
        set verdict [expr {[llength $problems] ? "FAIL" : ($timed > 0 ? "PASS" : "UNTIMED")}]
        set short [expr {$direction eq "input" ? "in" : "out"}]
        set head [format "BUDGET %s %s %-9s %-3s %3d pins  budget %.0f/%.0f" \
            $slice_name $tag $group $short [llength $pins] $max_limit $min_limit]
        if {$timed > 0} {
            if {$direction eq "input"} {
                set body [format "latest %6.1f  earliest %6.1f" $latest $earliest]
            } else {
                set body [format "need %6.1f  hold need %6.1f" $latest [expr {-$earliest}]]
            }
            append body [format "  slack %6.1f / %6.1f" $setup $hold]
            if {$constant + $unloaded > 0} {
                append body "  ($constant held, $unloaded unloaded)"
            }
        } elseif {$constant > 0 && $unloaded == 0} {
            set body "held constant in func mode, no path"
        } elseif {$unloaded > 0 && $constant == 0} {
            set body "no load across the boundary, no path"
        } else {
            set body "$constant pins held, $unloaded unloaded, no path"
        }
        puts "$head  $body  $verdict[expr {[llength $problems] ? ": [join $problems {; }]" : ""}]"
        foreach problem $problems {
            lappend failures "$slice_name $group: $problem"
        }
        incr rows
        if {$timed == 0} {
            incr untimed_rows
        }
    }
}

if {[llength $failures] > 0} {
    puts "BUDGETS FAIL $tag: [llength $failures] of $rows rows ($untimed_rows untimed): [join $failures {; }]"
    exit 1
}
puts "BUDGETS PASS $tag: $rows rows, $untimed_rows of them untimed (no path crosses the boundary)"
