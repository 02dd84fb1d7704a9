source $::env(ROOT)/scripts/flat_design.tcl

set report [need FLAT_REPORT]
file mkdir $report

# LIMITS
set insertion_limit 595.0
set skew_limit 100.0
set slice_input_budget 560.0
set slice_output_budget 560.0

# SHIFT MODE'S CONSTANT
# The SDC holds the scan_en port at 1 in shift mode. OpenSTA then passes no
# rising edge through a clock gate (ICG) whose SE carries that constant, so
# every register behind the 911 gates would go untimed and have no clock
# arrival. The constant goes on the scan flops' SE pins instead, and the
# gates' SE pins stay free: a gate then passes the clock, with the same
# CLK-to-GCLK arc. scan_en is static through shift, so no path starts at it.
# FLAT_SHIFT_CASE=port keeps the SDC's constant on the port, the bad input of
# the self-test, which must fail on a sink without a clock arrival.
set shift_case [expr {[info exists ::env(FLAT_SHIFT_CASE)] ? $::env(FLAT_SHIFT_CASE) : "pins"}]
if {$mode eq "shift" && $shift_case eq "pins"} {
    # Every leaf input that scan_en reaches through buffers, across the
    # slices' hierarchical pins.
    set queue [list [get_nets scan_en]]
    set seen [dict create]
    set scan_se {}
    set gate_se 0
    set other {}
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [get_full_name $net]]} { continue }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} { continue }
            if {[get_property $pin is_hierarchical]} {
                lappend queue [get_nets [get_full_name $pin]]
                continue
            }
            set ref [get_property [get_cells -of_objects $pin] ref_name]
            set port [lindex [split [get_full_name $pin] /] end]
            if {[regexp {^(BUF|HB)} $ref]} {
                foreach out [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    lappend queue [get_nets -of_objects $out]
                }
            } elseif {[string match SDF* $ref] && $port eq "SE"} {
                lappend scan_se $pin
            } elseif {[string match ICG* $ref] && $port eq "SE"} {
                incr gate_se
            } else {
                lappend other "[get_full_name $pin] ($ref)"
            }
        }
    }
    if {[llength $other] > 0 || [llength $scan_se] == 0 || $gate_se == 0} {
        puts "FLAT FAIL: scan_en reaches [llength $scan_se] scan flop SE pins, $gate_se clock gate SE pins and [llength $other] others: [lrange $other 0 4]"
        exit 1
    }
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 $scan_se
    set_false_path -from [get_ports scan_en]
    puts "flat: shift constant on [llength $scan_se] scan flop SE pins; $gate_se clock gate SE pins left free"
} elseif {$mode eq "shift" && $shift_case ne "port"} {
    puts "FLAT FAIL: FLAT_SHIFT_CASE is $shift_case, not pins or port"
    exit 1
}

set failures {}

# SLACK
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "FIGURE flat_setup_slack_ps_%s_%s %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_ps_%s_%s %.1f" $mode $corner $hold]
puts [format "FIGURE flat_setup_tns_ps_%s_%s %.1f" $mode $corner $tns]
if {$setup < 0} { lappend failures "setup slack $setup ps" }
if {$hold < 0} { lappend failures "hold slack $hold ps" }
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $report/setup_${mode}_${corner}.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $report/hold_${mode}_${corner}.rpt

# CLOCK ARRIVAL
# Every flip-flop and SRAM clock pin of both levels counts. Insertion and
# skew are read from the late arrivals, so that the derate of the early
# clock does not count as skew.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set rams 0
foreach {ram clock_pins} {fakeram_256x64 {clk} fakeregfile_64x64 {wclk rclk}} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $ram"] {
        incr rams
        foreach name $clock_pins {
            set pin [get_pins [get_full_name $cell]/$name]
            dict set sinks [get_full_name $pin] $pin
        }
    }
}
if {$rams != 24} {
    puts "FLAT FAIL: expected 24 SRAMs (16 in the slices, 8 in the ROB), found $rams"
    exit 1
}
set sinks [dict values $sinks]
set latest 0.0
set earliest 1e9
set total 0.0
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        puts "FLAT FAIL: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    if {$arrival > $latest} {
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest_pin [get_full_name $pin]
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    set total [expr {$total + $arrival}]
}
set count [llength $sinks]
set mean [expr {$total / $count}]
set skew [expr {$latest - $earliest}]
puts [format "FIGURE flat_clock_sinks_%s_%s %d" $mode $corner $count]
puts [format "FIGURE flat_insertion_max_ps_%s_%s %.1f" $mode $corner $latest]
puts [format "FIGURE flat_insertion_min_ps_%s_%s %.1f" $mode $corner $earliest]
puts [format "FIGURE flat_skew_ps_%s_%s %.1f" $mode $corner $skew]
puts "flat: earliest sink $earliest_pin, latest $latest_pin"
if {$latest > $insertion_limit} { lappend failures "insertion $latest ps over $insertion_limit" }
if {$skew > $skew_limit} { lappend failures "skew $skew ps over $skew_limit" }

# SLICE PORT BUDGETS
# An input budget holds when the data reaches the slice pin no later than the
# budget after the mean clock arrival. An output budget holds when the top's
# part of the path, from the slice pin to its capture, needs no more than the
# budget before the next edge.
if {$mode eq "func"} {
    set period [get_property [get_clocks clk] period]
    set worst_in -1e9
    set worst_out -1e9
    # A hierarchical pin carries no arrival, so each slice pin is read at the
    # leaf pins on its net inside the slice: an input at its first loads, an
    # output at its driver.
    set timed 0
    foreach slice $slices {
        set name [get_full_name $slice]
        foreach pin [get_pins [list $name/seg_* $name/cmd_*]] {
            set net [get_nets -quiet [get_full_name $pin]]
            if {$net eq ""} { continue }
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {![string match $name/* [get_full_name $load]]} { continue }
                foreach side {arrival_max_rise arrival_max_fall} {
                    set arrival [get_property $load $side]
                    if {$arrival eq "" || abs($arrival) > 1e6} { continue }
                    set worst_in [expr {max($worst_in, $arrival - $mean)}]
                    incr timed
                }
            }
        }
        foreach pin [get_pins $name/lane_*] {
            set net [get_nets -quiet [get_full_name $pin]]
            if {$net eq ""} { continue }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {![string match $name/* [get_full_name $driver]]} { continue }
                foreach edge {rise fall} {
                    set arrival [get_property $driver arrival_max_$edge]
                    set slack [get_property $driver slack_max_$edge]
                    if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e6 || $slack > 1e6} { continue }
                    set needed [expr {$period + $mean - ($arrival + $slack)}]
                    set worst_out [expr {max($worst_out, $needed)}]
                    incr timed
                }
            }
        }
    }
    puts "flat: $timed slice pin arrivals read at their leaf pins"
    if {$worst_in < -1e8 || $worst_out < -1e8} {
        lappend failures "no slice port pin was timed, so the slice budgets are not judged"
    }
    puts [format "FIGURE flat_slice_input_arrival_ps_%s %.1f" $corner $worst_in]
    puts [format "FIGURE flat_slice_output_need_ps_%s %.1f" $corner $worst_out]
    if {$worst_in > $slice_input_budget} { lappend failures "slice input arrival $worst_in ps over $slice_input_budget" }
    if {$worst_out > $slice_output_budget} { lappend failures "slice output need $worst_out ps over $slice_output_budget" }
}

if {[llength $failures] > 0} {
    puts "FLAT FAIL $mode $corner: [join $failures {; }]"
    exit 1
}
puts "FLAT PASS $mode $corner"
