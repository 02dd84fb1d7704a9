# SCAN FLOP SWAP

# Yosys maps every register to DFFHQNx<n>, which has a scan twin SDFHx<n>
# with the same QN output. odb cannot swap masters whose pins differ, so each
# flop is rebuilt under its own name and its pins are connected again. Flops
# whose names match a keep pattern (a reset synchronizer) stay plain.
proc scan_replace_flops {scan_enable_port {keep_patterns {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
      continue
    }
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern [$inst getName]]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend kept [$inst getName]
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 101 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  set plain {}
  foreach name [scan_plain_flops] {
    if {$name ni $kept} {
      lappend plain $name
    }
  }
  if {[llength $plain]} {
    utl::error FLW 102 "flops left without scan: [lrange $plain 0 9]"
  }
  utl::info FLW 103 "$swapped flops swapped to scan flops, [llength $kept] kept plain"
  return $swapped
}

# Every sequential cell that is neither a scan flop, a clock gate nor a macro
proc scan_plain_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match SDFH* $name] || [string match ICG* $name]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# SCAN STITCHING

# Stitch every scan flop into chains by location. The flops are split into as
# many vertical bands as there are chains, west to east, and each band is
# walked from north to south in strips, alternating direction, so that chain k
# runs from scan_in[k] on the north edge to scan_out[k] on the south edge.
# With by_clock set, once the tree is built, the flops of one clock leaf
# follow each other and the leaves are walked by their centres, so that
# neighbours in a chain share their clock and need no hold buffer.
proc scan_stitch {in_port out_port chains buffer {strip_height 5.4} {by_clock 0}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 104 "only $total scan flops for $chains chains"
  }

  set by_x [lsort -real -index 1 $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set band [lrange $by_x $first $last]
    if {$by_clock} {
      set order [scan_by_clock $band $strip_height]
    } else {
      set order [scan_serpentine $band $strip_height]
    }
    scan_connect_chain $order "${in_port}\[$k\]" "${out_port}\[$k\]" $buffer
    lappend lengths [llength $order]
  }
  utl::info FLW 105 "stitched $total scan flops into chains of $lengths"
}

# North to south in strips, east and west in turn
proc scan_serpentine {flops strip_height} {
  set strips {}
  foreach flop $flops {
    set strip [expr {int(floor(-[lindex $flop 2] / $strip_height))}]
    dict lappend strips $strip $flop
  }
  set order {}
  set west_first 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set row [lsort -real -index 1 [dict get $strips $strip]]
    if {!$west_first} {
      set row [lreverse $row]
    }
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
    set west_first [expr {!$west_first}]
  }
  return $order
}

# Leaves in serpentine order of their centres, each leaf's flops in
# serpentine order
proc scan_by_clock {flops strip_height} {
  set leaves {}
  foreach flop $flops {
    set net [[[lindex $flop 0] findITerm CLK] getNet]
    dict lappend leaves [$net getName] $flop
  }
  set centres {}
  dict for {name members} $leaves {
    set x 0.0
    set y 0.0
    foreach flop $members {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    set count [llength $members]
    lappend centres [list $name [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach leaf [scan_serpentine $centres $strip_height] {
    set members {}
    foreach flop [dict get $leaves $leaf] {
      lappend members [list [lindex $flop 0] [lindex $flop 1] [lindex $flop 2]]
    }
    lappend order {*}[scan_serpentine $members 1.0]
  }
  return $order
}

# The chain's ends pass through port buffers, as every other port does. The
# RTL ties the scan output low, so the tie and its net are removed.
proc scan_connect_chain {order in_name out_name buffer} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 106 "scan ports $in_name or $out_name are missing"
  }

  set head [scan_port_buffer $in_term $buffer [lindex $order 0]]
  set previous [[$head findITerm Y] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [scan_output_net $inst]
  }

  set tail [scan_port_buffer $out_term $buffer [lindex $order end]]
  set input [$tail findITerm A]
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
    scan_remove_dead $old
  }
  $input connect $previous
}

# The buffer beside a port, made next to a given instance if there is none
proc scan_port_buffer {term buffer near} {
  set block [ord::get_db_block]
  set net [$term getNet]
  set input [expr {[$term getIoType] eq "INPUT"}]
  if {$input} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return $inst
      }
    }
  } else {
    set driver [scan_net_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
  }

  set name "scan_port_[string map {[ _ ] {}} [$term getName]]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {$input} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $term disconnect
    scan_remove_dead $net
    $term connect $inner
    [$inst findITerm Y] connect $inner
  }
  set location [$near getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  return $inst
}

proc scan_output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Remove a tie cell and its net once the net drives nothing
proc scan_remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [scan_net_driver $net]
  if {$driver ne "NULL" && ![string match TIE* [[$driver getMaster] getName]]} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    odb::dbInst_destroy $driver
  }
}
