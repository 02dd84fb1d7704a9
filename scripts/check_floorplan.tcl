source $::env(BLU_ROOT)/flow/lib/flow_lib.tcl

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  utl::error FLW 901 "no database to check (CHECK_ODB)"
}
if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ni {placed routed}} {
  utl::error FLW 903 "CHECK_STAGE must be placed or routed"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set routed [expr {$::env(CHECK_STAGE) eq "routed"}]
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. The routed
# slice is held to 54%. The placed one is held to the expectation derived
# in the floorplan notes, which leaves room for the tree and hold repair.
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} {
    continue
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$routed} {
  set target 54.0
} else {
  set target 51.0
}
result utilization [expr {abs($utilization - $target) <= 1.5}] \
  [format "%.1f%% of %.0f um2 (target %.1f%% within 1.5)" $utilization $core_area $target]

# MACROS
# Two SRAMs in a column on each side, flush with the core's edge, the west
# pair mirrored so that its pins face east and the east pair facing west,
# with every pin on an M4 track.
set rams [macros_find fakeram_256x64]
set problems [macros_check_legal]
if {[llength $rams] != 4} {
  lappend problems "[llength $rams] staging SRAMs"
}
foreach inst $rams {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] == [$core xMin]} {
    if {[$inst getOrient] ne "MY" || [macros_pin_side $inst] ne "east"} {
      lappend problems "$name on the west edge is [$inst getOrient] with pins [macros_pin_side $inst]"
    }
  } elseif {[$core xMax] - [$box xMax] < [[[lindex [$block getRows] 0] getSite] getWidth]} {
    if {[$inst getOrient] ne "R0" || [macros_pin_side $inst] ne "west"} {
      lappend problems "$name on the east edge is [$inst getOrient] with pins [macros_pin_side $inst]"
    }
  } else {
    lappend problems "$name is not flush with the west or east edge of the core"
  }
}
set m4 [[[ord::get_db] getTech] findLayer M4]
set pattern [[$block findTrackGrid $m4] getGridPatternY 0]
foreach inst $rams {
  set phase [macros_pin_phase [$inst getMaster] $m4 [lindex $pattern 0] [lindex $pattern 2]]
  if {([[$inst getBBox] yMin] - $phase) % [lindex $pattern 2]} {
    lappend problems "[$inst getName] has its pins off the M4 tracks"
  }
}
result macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "4 SRAMs, pins facing the logic"}]

# KEEP-OUTS
# Until the tree is built, a strip of at least 3.5 um beside each SRAM's
# pins holds no cell. The row halo of 1 um around each SRAM holds no cell at
# any stage.
set problems {}
set halo [expr {int(round($::env(MACRO_ROWS_HALO_X) * $micron))}]
set strips [$block getBlockages]
if {!$routed && [llength $strips] != 4} {
  lappend problems "[llength $strips] keep-outs"
}
foreach blockage $strips {
  set box [$blockage getBBox]
  if {[$box xMax] - [$box xMin] < 3.5 * $micron} {
    lappend problems "keep-out at [um [$box xMin]] is [um [expr {[$box xMax] - [$box xMin]}]] um wide"
  }
}
set zones {}
foreach blockage $strips {
  lappend zones [$blockage getBBox]
}
foreach inst $rams {
  set box [$inst getBBox]
  set zone [odb::Rect]
  $zone init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
  lappend zones $zone
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  foreach zone $zones {
    if {[$box xMin] < [$zone xMax] && [$zone xMin] < [$box xMax]
        && [$box yMin] < [$zone yMax] && [$zone yMin] < [$box yMax]} {
      lappend problems "[$inst getName] at [um [$box xMin]] [um [$box yMin]]"
      break
    }
  }
}
result keep-outs [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $strips] pin strips, halos clear"}]

# PINS
# Rows and commands, the clock, reset and test inputs on the north edge,
# lanes and scan outputs on the south edge, all on M5. The clock pin sits
# within 1 um of the middle of the north edge.
set die [$block getDieArea]
set problems {}
set north {clk rst_n scan_en test_mode scan_in* seg_* cmd_*}
set south {lane_* scan_out*}
set counted 0
foreach term [$block getBTerms] {
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    if {$layer ne "M5"} {
      lappend problems "supply $name on $layer"
    }
    continue
  }
  incr counted
  if {$layer ne "M5"} {
    lappend problems "$name on $layer"
  }
  set side other
  foreach pattern $north {
    if {[string match $pattern $name]} {
      set side north
    }
  }
  foreach pattern $south {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  if {$side eq "north" && [$box yMax] != [$die yMax]} {
    lappend problems "$name is not on the north edge"
  } elseif {$side eq "south" && [$box yMin] != [$die yMin]} {
    lappend problems "$name is not on the south edge"
  } elseif {$side eq "other"} {
    lappend problems "$name has no edge assigned"
  }
  if {$name eq "clk"} {
    set offset [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
    if {$offset > 1.0} {
      lappend problems "clk is $offset um off the middle"
    }
  }
}
result pins [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$counted signal pins on their edges"}]

# SCAN CHAINS
# Four chains, each from scan_in[k] to scan_out[k] through SI pins and any
# buffers, hold every scan flop once and differ in length by one at most.
# No other flop is left.
proc chain_next {net} {
  set pending [list $net]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $pending]} {incr depth} {
    set next {}
    foreach net $pending {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
          lappend found [list port [$term getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set pending $next
  }
  return $found
}

set problems {}
set seen {}
set lengths {}
for {set k 0} {$k < 4} {incr k} {
  set term [$block findBTerm "scan_in\[$k\]"]
  if {$term eq "NULL"} {
    lappend problems "no scan_in\[$k\]"
    continue
  }
  set net [$term getNet]
  set length 0
  while 1 {
    set found [chain_next $net]
    if {[llength $found] != 1} {
      lappend problems "chain $k forks or stops after $length flops ([llength $found] successors)"
      break
    }
    lassign [lindex $found 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$k\]"} {
        lappend problems "chain $k ends on $item"
      }
      break
    }
    if {[dict exists $seen [$item getName]]} {
      lappend problems "[$item getName] is in two chains or a loop"
      break
    }
    dict set seen [$item getName] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $seen] != $scan_flops} {
  lappend problems "[dict size $seen] of $scan_flops scan flops in chains"
}
set plain [scan_plain_flops]
if {[llength $plain]} {
  lappend problems "[llength $plain] flops without scan"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "chain lengths $lengths"
}
result chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "chains of $lengths"}]

# ROUTING LAYERS
# The slice routes signals on M2 to M5 and the clock on M4 and M5. A routed
# slice has no signal wire above M5.
set problems {}
foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M5 MIN_CLK_ROUTING_LAYER M4} {
  if {$::env($name) ne $value} {
    lappend problems "$name is $::env($name)"
  }
}
set top_level [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
set wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr wires
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] on [$layer getName]"
      break
    }
  }
}
result routing-layers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "M2 to M5, $wires routed nets checked"}]

if {$failures} {
  utl::error FLW 902 "$failures floorplan checks failed on $::env(CHECK_ODB)"
}
puts "floorplan checks passed on $::env(CHECK_ODB)"
