# PIN PLACEMENT BY PORT GROUP

# Tracks already holding a pin, as {layer edge position}
set ::pins_used {}

# Place the ports that match patterns on one edge of the die (north, south,
# east or west), in name and bus order, spread evenly over the span from..to
# given as fractions of the edge from its west or south end. Pins go on the
# layer's tracks and keep clear of its supply straps.
proc pins_place_group {patterns edge layer_name from to} {
  set ports [pins_find $patterns]
  set count [llength $ports]
  if {!$count} {
    utl::error FLW 201 "no port matches $patterns"
  }
  set free [pins_free_tracks $edge $layer_name $from $to]
  if {[llength $free] < $count} {
    utl::error FLW 202 "$count ports of $patterns but [llength $free] free tracks on $edge $layer_name"
  }
  set last [expr {[llength $free] - 1}]
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? $last / 2 : int(round(double($i) * $last / ($count - 1)))}]
    pins_place_one [lindex $ports $i] $edge $layer_name [lindex $free $slot]
  }
  utl::info FLW 203 "placed $count ports of $patterns on the $edge edge ($layer_name)"
}

# Place one port, named exactly, on the free track nearest to the fraction
# at of the edge
proc pins_place_port {name edge layer_name at} {
  if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
    utl::error FLW 204 "no port $name"
  }
  set target [expr {$at * [pins_edge_length $edge]}]
  set best {}
  foreach track [pins_free_tracks $edge $layer_name 0.0 1.0] {
    if {$best eq {} || abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  if {$best eq {}} {
    utl::error FLW 205 "no free track for $name on $edge $layer_name"
  }
  pins_place_one $name $edge $layer_name $best
}

proc pins_place_one {port edge layer_name position} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  switch $edge {
    north {set location [list $position [expr {[$die yMax] / double($micron)}]]}
    south {set location [list $position [expr {[$die yMin] / double($micron)}]]}
    east  {set location [list [expr {[$die xMax] / double($micron)}] $position]}
    west  {set location [list [expr {[$die xMin] / double($micron)}] $position]}
  }
  place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
  lappend ::pins_used [list $layer_name $edge [format %.3f $position]]
}

# Ports sorted by pattern, then by name with bus indices in numeric order
proc pins_find {patterns} {
  set found {}
  foreach pattern $patterns {
    set group {}
    foreach term [[ord::get_db_block] getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0
          && [[$term getNet] getSigType] ni {POWER GROUND}} {
        if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
          set base $name
          set index -1
        }
        lappend group [list $base $index $name]
      }
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $group]] {
      lappend found [lindex $entry 2]
    }
  }
  return $found
}

proc pins_edge_length {edge} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$edge in {north south}} {
    return [expr {([$die xMax] - [$die xMin]) / double($micron)}]
  }
  return [expr {([$die yMax] - [$die yMin]) / double($micron)}]
}

# Track positions in um along the edge, within the span, that hold no pin yet
# and lie clear of the layer's supply straps by the wide-wire spacing
proc pins_free_tracks {edge layer_name from to} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set length [pins_edge_length $edge]
  set low [expr {$from * $length}]
  set high [expr {$to * $length}]
  set clearance [expr {0.072 + [$layer getWidth] / 2.0 / $micron}]
  set blocked [pins_strap_spans $layer $edge]

  set free {}
  foreach track $tracks {
    set position [expr {$track / double($micron)}]
    if {$position < $low || $position > $high} {
      continue
    }
    if {[lsearch -exact $::pins_used [list $layer_name $edge [format %.3f $position]]] >= 0} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$position > [lindex $span 0] - $clearance && $position < [lindex $span 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $position
    }
  }
  return $free
}

# Spans in um, across the edge, of supply wires on the layer
proc pins_strap_spans {layer edge} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne $layer} {
          continue
        }
        if {$edge in {north south}} {
          lappend spans [list [expr {[$wire xMin] / double($micron)}] [expr {[$wire xMax] / double($micron)}]]
        } else {
          lappend spans [list [expr {[$wire yMin] / double($micron)}] [expr {[$wire yMax] / double($micron)}]]
        }
      }
    }
  }
  return $spans
}

# Report each port's edge, layer and position, for the top's floorplan
proc pins_report {file_name} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set out [open $file_name w]
  puts $out "port\tlayer\tx_um\ty_um"
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        puts $out [format "%s\t%s\t%.3f\t%.3f" [$term getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
      }
    }
  }
  close $out
}
