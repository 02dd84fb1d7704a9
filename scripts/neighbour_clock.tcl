source $::env(ROOT)/scripts/flat_design.tcl

if {$mode ne "func"} {
    puts "NEIGHBOUR FAIL: the port budgets are functional ones, and FLAT_MODE is $mode"
    exit 1
}
set neighbour [need NEIGHBOUR_ARRIVAL]

# REFERENCE
# The top's SDC counts every port budget from one register near the mean
# arrival, a maximum delay from its late arrival and a minimum delay from its
# early one. A neighbour clocked at NEIGHBOUR_ARRIVAL is taken as that
# register moved by the difference of their mean arrivals, so every port
# slack moves by that difference.
set position [lsearch -exact $outside -reference_pin]
if {$position < 0} {
    puts "NEIGHBOUR FAIL: the SDC gave no reference pin ($outside)"
    exit 1
}
set reference [lindex $outside [expr {$position + 1}]]
set early [get_property $reference arrival_min_rise]
set late [get_property $reference arrival_max_rise]
set middle [expr {($early + $late) / 2.0}]
set shift [expr {$neighbour - $middle}]
puts [format "neighbour: %s reference %s, early %.1f ps, late %.1f ps, mean %.1f ps" \
    $tag [get_full_name $reference] $early $late $middle]
puts [format "neighbour: %s mean of every register %.1f ps" $tag [mean_clock_arrival clk]]
puts [format "neighbour: %s L1 and register file clocked at %.1f ps, %.1f ps after the reference" \
    $tag $neighbour $shift]

# PORT GROUPS
# name, ports, direction, the block at the other end
set groups {
    l1_req_       {l1_req_valid l1_req_addr[*] l1_req_tag[*]}  output L1
    l1_req_ready  {l1_req_ready}                               input  L1
    l1_ret_       {l1_ret_*}                                   input  L1
    l1_idle       {l1_idle}                                    input  L1
    rf_           {rf_wr_*}                                    output register_file
    desc_         {desc_valid desc_data[*]}                    input  engine
    desc_         {desc_ready desc_err_*}                      output engine
    scan_         {scan_in[*]}                                 input  tester
    scan_         {scan_out[*]}                                output tester
    scan_en       {scan_en}                                    input  tester
    test_mode     {test_mode}                                  input  tester
}

proc known {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# The constant that case analysis puts on a port's loads, or X.
proc held_value {port} {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
            return [sta::pin_sim_logic_value $pin]
        }
    }
    return X
}

# SLACK AT THE NEIGHBOUR ARRIVAL
# A later neighbour takes setup slack from inputs and hold slack from
# outputs, and gives the same to the other two. With an insertion X added at
# the clk pin the move is shift - X, so each slack bounds X from one side.
set failures {}
set lowest -1e9
set highest 1e9
set lowest_all -1e9
set highest_all 1e9
foreach {group patterns direction other} $groups {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} {
        puts "NEIGHBOUR FAIL: $group $direction matches no port"
        lappend failures "$group $direction matches no port"
        continue
    }
    set setup 1e9
    set hold 1e9
    set held {}
    set untimed {}
    foreach port $ports {
        # A port held by case analysis still reports a slack, against no
        # required time, so the constant is looked for first.
        set value [held_value $port]
        set setup_slack [get_property $port slack_max]
        set hold_slack [get_property $port slack_min]
        if {$value in {0 1}} {
            lappend held $value
        } elseif {[known $setup_slack] && [known $hold_slack]} {
            set setup [expr {min($setup, $setup_slack)}]
            set hold [expr {min($hold, $hold_slack)}]
        } else {
            lappend untimed [get_full_name $port]
        }
    }
    set short [expr {$direction eq "input" ? "in" : "out"}]
    set head [format "NEIGHBOUR %s %-13s %-3s %4d ports  %-13s" $tag $group $short [llength $ports] $other]
    if {[llength $untimed] > 0} {
        puts "$head  [llength $untimed] ports without a timed path ([lindex $untimed 0]) FAIL"
        lappend failures "$group $direction: [llength $untimed] ports without a timed path"
        continue
    }
    if {$setup > 1e8} {
        puts "$head  held at [lsort -unique $held] by case analysis, no path"
        continue
    }
    if {$direction eq "input"} {
        set moved_setup [expr {$setup - $shift}]
        set moved_hold [expr {$hold + $shift}]
        set low [expr {$shift - $setup}]
        set high [expr {$shift + $hold}]
    } else {
        set moved_setup [expr {$setup + $shift}]
        set moved_hold [expr {$hold - $shift}]
        set low [expr {$shift - $hold}]
        set high [expr {$shift + $setup}]
    }
    puts [format "%s  slack %6.1f / %6.1f  at %.1f ps %7.1f / %7.1f  insertion %6.1f to %6.1f" \
        $head $setup $hold $neighbour $moved_setup $moved_hold $low $high]
    if {$other in {L1 register_file}} {
        set lowest [expr {max($lowest, $low)}]
        set highest [expr {min($highest, $high)}]
    }
    set lowest_all [expr {max($lowest_all, $low)}]
    set highest_all [expr {min($highest_all, $high)}]
}

# rst_n is bounded by a maximum delay without clock latency, so a neighbour's
# clock does not move it.
set reset [get_ports rst_n]
puts [format "NEIGHBOUR %s %-13s in     1 ports  %-13s  maximum delay slack %.1f ps, not clocked from outside" \
    $tag rst_n asynchronous [get_property $reset slack_max]]

puts [format "FIGURE neighbour_shift_ps_%s %.1f" $tag $shift]
puts [format "FIGURE neighbour_insertion_window_ps_%s %.1f %.1f" $tag $lowest $highest]
puts [format "FIGURE neighbour_insertion_window_all_ports_ps_%s %.1f %.1f" $tag $lowest_all $highest_all]
if {[llength $failures] > 0} {
    puts "NEIGHBOUR FAIL $tag: [join $failures {; }]"
    exit 1
}
puts "NEIGHBOUR DONE $tag"
