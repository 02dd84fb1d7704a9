# MACRO PLACEMENT

# Macro instances whose master matches a pattern and whose name matches a
# regular expression, sorted by name
proc macros_find {master_pattern {name_regexp .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]
        && [regexp -- $name_regexp [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command macros_by_name $found]
}

proc macros_by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Stack macros in a column flush with the west or east edge of the core,
# the first at the top, centred on the core's height (or on a given fraction
# of it). Each macro's corner lies on the site and row grid, and its signal
# pins on pin_layer lie on that layer's tracks, which a horizontal layer's
# pins need to be reached at all.
proc macros_place_column {insts edge orientation pin_layer {centre 0.5}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set layer [[[ord::get_db] getTech] findLayer $pin_layer]
  set tracks [$block findTrackGrid $layer]
  set track_pitch [lindex [$tracks getGridPatternY 0] 2]
  set track_origin [lindex [$tracks getGridPatternY 0] 0]

  set stack 0
  set width 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr stack [$master getHeight]
    set width [expr {max($width, [$master getWidth])}]
  }
  set middle [expr {[$core yMin] + int($centre * ([$core yMax] - [$core yMin]))}]
  set top [expr {$middle + $stack / 2}]

  if {$edge eq "west"} {
    set x [$core xMin]
  } elseif {$edge eq "east"} {
    set x [expr {[$core xMax] - $width - [$core xMin]}]
    set x [expr {[$core xMin] + ($x / $site_width) * $site_width}]
  } else {
    utl::error FLW 301 "macro column edge must be west or east, not $edge"
  }

  foreach inst $insts {
    set master [$inst getMaster]
    set phase [macros_pin_phase $master $layer $track_origin $track_pitch]
    set y [expr {$top - [$master getHeight]}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    set tries 0
    while {($y - $phase) % $track_pitch} {
      set y [expr {$y - $row_height}]
      if {[incr tries] > $track_pitch} {
        utl::error FLW 303 "no row puts the pins of [$inst getName] on $pin_layer tracks"
      }
    }
    place_macro -macro_name [$inst getName] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -orientation $orientation -exact
    utl::info FLW 302 "[$inst getName] at [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orientation"
    set top $y
  }
}

# The remainder, modulo the track pitch, of a macro origin that puts the
# master's first signal pin on the layer's horizontal tracks
proc macros_pin_phase {master layer track_origin track_pitch} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          return [expr {(($track_origin - $centre) % $track_pitch + $track_pitch) % $track_pitch}]
        }
      }
    }
  }
  utl::error FLW 304 "[$master getName] has no signal pin on [$layer getName]"
}

# The side of a placed macro that carries its signal pins: west or east
proc macros_pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {([$pin xMin] + [$pin xMax]) / 2 < $middle} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

# The x of a placed macro's pin edge, in um
proc macros_pin_edge {inst} {
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {[macros_pin_side $inst] eq "east"} {
    return [expr {[$box xMax] / double($micron)}]
  }
  return [expr {[$box xMin] / double($micron)}]
}

# A placement blockage beside each macro's pin side, from clear to width um
# off the macro's edge, so that the end caps of the cut rows stay outside it.
# It keeps logic out of the strip during placement and is released before
# the clock tree, so that hold buffers can then be legalized next to the
# pins that need them.
proc macros_pin_keepout {insts width clear} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set step [$site getWidth]
  set near [expr {int(round($clear * $micron))}]
  set far [expr {int(round($width * $micron))}]
  foreach inst $insts {
    set box [$inst getBBox]
    if {[macros_pin_side $inst] eq "east"} {
      set x0 [expr {[$box xMax] + $near}]
      set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $step - 1) / $step) * $step}]
      set x1 [expr {min([$box xMax] + $far, [$core xMax])}]
    } else {
      set x0 [expr {max([$box xMin] - $far, [$core xMin])}]
      set x1 [expr {[$box xMin] - $near}]
      set x1 [expr {[$core xMin] + (($x1 - [$core xMin]) / $step) * $step}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
  }
}

proc macros_release_keepouts {} {
  set block [ord::get_db_block]
  set count 0
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
  }
  utl::info FLW 303 "$count placement keep-outs released"
}

# MACRO LEGALITY

# Problems with placed macros: not fixed, outside the core, off the site and
# row grid, turned (ASAP7 macros may only be mirrored), or overlapping
proc macros_check_legal {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set problems {}
  set macros [macros_find *]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
      lappend problems "$name is off the site and row grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend problems "$name is turned ([$inst getOrient])"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  return $problems
}
