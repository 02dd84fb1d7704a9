# PORT REGISTERS ON THE TREE
# Sign-off holds every register on a port path within 5% of the period (44 ps) of the mean clock
# arrival, and the tree builder leaves some groups of the shuffle's register-file outputs well
# after the mean. Each clock group (the leaf buffer or gate that drives a register's
# clock pin) whose port registers come, on average, more than `late` ps after the mean hangs one
# level up the tree, about 35 ps earlier, if it is a buffer (a clock gate moved up would give its
# enable that much less time); each whose port registers come more than `early` ps before the mean
# gets a buffer in front. The reset synchronizer keeps its own place.
# Needs the SDC read with a built tree, propagated clocks and parasitics (estimated or read).

proc ::blu::port_registers {} {
    set block [ord::get_db_block]
    set ins [get_ports {desc_valid desc_data[*] l1_req_ready l1_ret_valid l1_ret_tag[*] l1_ret_data[*] l1_idle}]
    set outs [get_ports {desc_ready desc_err_valid desc_err_id[*] l1_req_valid l1_req_addr[*] l1_req_tag[*] rf_wr_*}]
    set registers {}
    # Each register that a path from a data input ends at, and each that starts a path to a data
    # output (up to 16 paths an output).
    set pins {}
    foreach path [find_timing_paths -from $ins -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        lappend pins [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to $outs -path_delay max -group_path_count 1000000 -endpoint_path_count 16 \
                      -unique_paths_to_endpoint] {
        lappend pins [get_property $path startpoint]
    }
    # The database escapes the brackets of a register's name, so each pin is looked up through the
    # timer, not by its name; ports have no instance. Each register comes with its clock pin.
    foreach pin $pins {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]] || [[$inst getMaster] getType] ne "CORE"
            || ![[$inst getMaster] isSequential] || [string match u_reset_sync/* [$inst getName]]} {
            continue
        }
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
                dict set registers [$inst getName] [list $inst $clock_pin]
            }
        }
    }
    return [dict values $registers]
}

proc ::blu::port_register_arrivals {registers} {
    set arrivals {}
    foreach register $registers {
        lassign $register inst clock_pin
        set vertex [lindex [$clock_pin vertices] 0]
        dict set arrivals [$inst getName] [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
    }
    return $arrivals
}

proc ::blu::report_port_registers {label registers mean limit} {
    set arrivals [::blu::port_register_arrivals $registers]
    set values [lsort -real [dict values $arrivals]]
    set over 0
    foreach value $values {
        if {abs($value - $mean) > $limit} {
            incr over
        }
    }
    utl::info FLW 430 [format "%s: %d port registers at %.1f to %.1f ps, mean of all registers %.1f ps, %d over %.1f ps" \
        $label [llength $values] [lindex $values 0] [lindex $values end] $mean $over $limit]
    return $arrivals
}

proc ::blu::balance_port_registers {late early limit} {
    set block [ord::get_db_block]
    set registers [::blu::port_registers]
    set mean [mean_clock_arrival clk slow]
    set arrivals [::blu::report_port_registers "port registers before" $registers $mean $limit]

    # Port registers by clock group
    set groups {}
    set other 0
    foreach register $registers {
        set inst [lindex $register 0]
        # A register without a CLK pin or clock net stays as it is, and is counted.
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            incr other
            continue
        }
        if {[$clock getNet] eq "NULL"} {
            incr other
            continue
        }
        set group [scan_net_driver [$clock getNet]]
        if {$group eq "NULL"} {
            continue
        }
        dict lappend groups [$group getName] [dict get $arrivals [$inst getName]]
    }

    set raised 0
    set delayed 0
    dict for {name values} $groups {
        set group [$block findInst $name]
        if {$group eq "NULL"} {
            utl::warn FLW 432 "clock group $name of port registers is not found by its name and stays as it is"
            continue
        }
        set sum 0.0
        foreach value $values {
            set sum [expr {$sum + $value}]
        }
        set offset [expr {$sum / [llength $values] - $mean}]
        set input {}
        foreach iterm [$group getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            continue
        }
        if {$offset > $late} {
            # Only buffer groups move. A clock gate hung earlier would leave its enable that much
            # less time, and the station gates' enables behind the slices' lane_valid have none.
            if {![string match BUF* [[$group getMaster] getName]]} {
                continue
            }
            set driver [scan_net_driver [$input getNet]]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
                continue
            }
            set net [[$driver findITerm A] getNet]
            $input disconnect
            $input connect $net
            incr raised
        } elseif {-$offset > $early} {
            lassign [$group getLocation] x y
            set units [$block getDbUnitsPerMicron]
            # The tree's step named its buffers from 0, so the ECO's take the next free number.
            set index $delayed
            while {[$block findInst blu_port_delay_$index] ne "NULL"
                   || [$block findNet blu_port_delay_${index}_net] ne "NULL"} {
                incr index
            }
            clock_insert_stage [list $input] BUFx12_ASAP7_75t_L blu_port_delay_$index \
                [expr {double($x) / $units}] [expr {double($y) / $units}]
            incr delayed
        }
    }
    utl::info FLW 431 "$raised clock groups of port registers hang one level up, $delayed got a buffer in front, $other without a CLK pin or net left as they are"
    return [list $raised $delayed]
}
