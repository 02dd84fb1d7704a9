# LOADING
# The flat script loads both levels with the mode's constraints and judges the
# flat figures. It exits on a failure and returns here on a pass.
source $::env(ROOT)/scripts/flat_timing.tcl

set bus_report [need BUS_REPORT]
file mkdir $bus_report
set list_file [need_file BUS_LIST]
set paths_file $bus_report/paths_${mode}_${corner}.rpt
file delete -force $paths_file

# BUS LIST
set hops {}
set handle [open $list_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {[llength $fields] == 0} { continue }
    if {[llength $fields] != 5} {
        puts "BUS_TIMING FAIL: $list_file:$number: expected bus, hop, modes, from and to"
        exit 1
    }
    lappend hops $fields
}
close $handle

# OBJECTS
set top_cells {}
foreach cell [get_cells *] {
    lappend top_cells [get_full_name $cell] $cell
}

proc objects {spec} {
    if {![regexp {^(port|pin|cell):(.*)$} $spec -> kind pattern]} {
        return {}
    }
    set found {}
    switch $kind {
        port {
            foreach port [get_ports *] {
                if {[regexp "^($pattern)\$" [get_full_name $port]]} { lappend found $port }
            }
        }
        pin {
            foreach slice $::slices {
                foreach pin [get_pins [get_full_name $slice]/*] {
                    if {[regexp "^($pattern)\$" [get_full_name $pin]]} { lappend found $pin }
                }
            }
        }
        cell {
            foreach {name cell} $::top_cells {
                if {[regexp "^($pattern)\$" $name]} { lappend found $cell }
            }
        }
    }
    return [list $kind $found]
}

# A slice pin is a hierarchical pin, so the path goes through it.
proc path_options {from to} {
    lassign $from from_kind from_objects
    lassign $to to_kind to_objects
    set options {}
    if {$from_kind eq "pin"} {
        lappend options -through $from_objects
    } else {
        lappend options -from $from_objects
    }
    if {$to_kind eq "pin"} {
        lappend options -through $to_objects
    } else {
        lappend options -to $to_objects
    }
    return $options
}

proc worst_path {delay options} {
    set worst ""
    set worst_slack 1e9
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        set slack [get_property $end slack]
        if {$slack eq "" || abs($slack) > 1e6} { continue }
        if {$slack < $worst_slack} {
            set worst_slack $slack
            set worst $end
        }
    }
    return [list $worst $worst_slack]
}

proc time_hop {bus hop options} {
    set result {}
    foreach delay {max min} check {setup hold} {
        lassign [worst_path $delay $options] end slack
        if {$end eq ""} {
            lappend result $check ""
            continue
        }
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts [format "BUS %s %s %s %s %s %.1f ps, %s to %s" $bus $hop $::mode $::corner $check $slack $start $finish]
        set handle [open $::paths_file a]
        puts $handle "\n# $bus $hop $check"
        close $handle
        sta::redirect_file_append_begin $::paths_file
        sta::report_path_end $end
        sta::redirect_file_end
        lappend result $check $slack
    }
    return $result
}

# WORST SLACK PER HOP
set failures {}
set worst {}
set static {}
foreach row $hops {
    lassign $row bus hop modes source sink
    set from [objects $source]
    set to [objects $sink]
    foreach spec [list $source $sink] side [list $from $to] {
        if {[llength [lindex $side 1]] == 0} {
            lappend failures "$bus $hop: $spec matches nothing"
        }
    }
    if {[llength [lindex $from 1]] == 0 || [llength [lindex $to 1]] == 0} { continue }
    if {$modes eq "static"} {
        lappend static [list $bus $hop $from $to]
        continue
    }
    set slacks [time_hop $bus $hop [path_options $from $to]]
    set required [expr {$modes eq "both" || $modes eq $mode}]
    foreach {check slack} $slacks {
        if {$slack eq ""} {
            if {$required} {
                lappend failures "$bus $hop: no $check path in $mode"
            } else {
                puts "BUS $bus $hop $mode $corner $check none (held constant in $mode)"
            }
            continue
        }
        if {$slack < 0} { lappend failures "$bus $hop: $check slack $slack ps" }
        if {![dict exists $worst $bus $check] || $slack < [dict get $worst $bus $check]} {
            dict set worst $bus $check $slack
        }
    }
}

# SCAN ENABLE
# scan_en is held constant in both modes, so no check reaches the slices. In
# shift mode the constant is then lifted from the scan flops' SE pins, along
# with the flat script's false path, and scan_en is timed as an input with the
# mode's port budget.
if {[llength $static] > 0} {
    if {$mode eq "shift"} {
        unset_case_analysis $scan_se
        unset_path_exceptions -from [get_ports scan_en]
    }
    foreach row $static {
        lassign $row bus hop from to
        set slacks [time_hop $bus $hop [path_options $from $to]]
        foreach {check slack} $slacks {
            if {$mode eq "func"} {
                if {$slack ne ""} {
                    lappend failures "$bus $hop: a $check path in func, where scan_en is held at 0"
                } else {
                    puts "BUS $bus $hop $mode $corner $check none (held constant in $mode)"
                }
                continue
            }
            if {$slack eq ""} {
                lappend failures "$bus $hop: no $check path with the constant lifted"
                continue
            }
            if {$slack < 0} { lappend failures "$bus $hop: $check slack $slack ps" }
            dict set worst $bus $check $slack
        }
    }
}

# SUMMARY
dict for {bus checks} $worst {
    set text {}
    foreach check {setup hold} {
        if {[dict exists $checks $check]} {
            lappend text [format "%s %.1f" $check [dict get $checks $check]]
        }
    }
    puts "BUS_WORST $bus $mode $corner [join $text {, }] ps"
}
if {[llength $failures] > 0} {
    puts "BUS_TIMING FAIL $mode $corner: [join $failures {; }]"
    exit 1
}
puts "BUS_TIMING PASS $mode $corner [llength $hops] hops"
