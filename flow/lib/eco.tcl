# DESIGN AND LIBRARIES
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_INPUT)

# Databases routed before SLVT was offered to repair carry no SLVT masters, and
# their Liberty cells would then be marked dont-use.
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_SL] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# CONSTRAINTS AND PARASITICS
# Repair reads sign-off's extraction as it stands. Nets that it creates get
# no wire estimate (EST-0027), which the margins below allow for; placement
# estimates cannot be mixed with a SPEF here (EST-0104).
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef

# PROCEDURES
proc report_eco_timing {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $masters
}

proc net_terminals {} {
  set terminals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set terminals [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
  }
  return $terminals
}

proc report_slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "ECO SLVT cells %d of %d (%.2f%%)" $slvt $cells $share]
  if {$share >= 28.0} {
    utl::error FLW 301 "SLVT share [format %.1f $share]% is at or over the 28% limit"
  }
}

report_eco_timing "start, sign-off parasitics"

# ROUTING OPEN FOR CHANGES
remove_fillers
set start_masters [cell_masters]
set start_terminals [net_terminals]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# LEVEL'S OWN CHANGES
# An error there is printed with its stack, since the run reports only this file's line.
if {[info exists ::env(ECO_LEVEL_TCL)]} {
  if {[catch {source $::env(ECO_LEVEL_TCL)} message]} {
    puts $::errorInfo
    error $message
  }
}

# REPAIR
# Margins in ps of setup and hold, and in percent under the slew limit, from the make settings.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

# On sign-off's extraction repair_design leaves some long two-pin nets into the slices' pins
# over the slew limit without changing them. Each driver that the slew report
# still names takes the next stronger cell of its kind (same name up to the drive, same library),
# until the report no longer names it, at most four times.
proc eco_slew_pins {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -max_count 10000
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc eco_stronger_master {master_name} {
  if {![regexp {^(.*?x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $master_name -> stem drive tail]} {
    return ""
  }
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[string first $stem $name] != 0 || ![string match *$tail $name]} {
        continue
      }
      set rest [string range $name [string length $stem] end-[string length $tail]]
      if {![regexp {^([0-9]+)f?$} $rest -> other] || $other <= $drive || $other >= $best_drive} {
        continue
      }
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}
proc eco_size_slew_drivers {} {
  set sized 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [eco_slew_pins]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      set inst_name [file dirname $pin]
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set stronger [eco_stronger_master [[$inst getMaster] getName]]
      if {$stronger eq ""} {
        puts "ECO slew left on $pin: no stronger cell of [[$inst getMaster] getName]"
        continue
      }
      replace_cell [get_cells $inst_name] $stronger
      incr sized
    }
  }
  puts "ECO slew drivers sized up: $sized, slew pins left: [llength [eco_slew_pins]]"
}
if {![info exists ::env(ECO_SLEW_SIZE)] || $::env(ECO_SLEW_SIZE)} {
  eco_size_slew_drivers
}
# With ECO_KEEP_SWAP_WIRES = 1 a cell that only changes threshold (same outline, same pin
# shapes, same place) keeps its nets' wires, so setup is first repaired by threshold swaps alone,
# and the general repair then leaves pin swaps and gate clones out, which would move the wires of
# the large nets that run through the changed cells.
set keep_swap_wires [expr {[info exists ::env(ECO_KEEP_SWAP_WIRES)] && $::env(ECO_KEEP_SWAP_WIRES) == 1}]
if {$keep_swap_wires} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence vt_swap
  report_eco_timing "threshold swaps"
  if {![info exists ::env(ECO_SETUP_VT_ONLY)] || !$::env(ECO_SETUP_VT_ONLY)} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning
  }
} else {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0

# Hold repair can leave a few endpoints behind (RSZ-0064). Each one left with
# setup to spare gets a buffer right at its pin.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_count 0
for {set round 0} {$round < 3} {incr round} {
  set short [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin \
                          -group_path_count 200 -endpoint_path_count 1] {
    get_property $path endpoint
  }]
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    if {[get_property $pin slack_max] < 3 * $setup_margin} {
      puts "ECO hold left on [get_full_name $pin]: too little setup"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    incr hold_count
    insert_buffer -load_pins [list $pin] -buffer_cell $hold_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
  }
}
puts "ECO hold buffers by pin: $hold_count"
report_slvt_share

# SAME FOOTPRINT
# Two masters share a footprint when their outlines and every pin's shapes are the same, as for
# the threshold variants of one cell.
proc eco_master_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$master getMTerms]] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shapes [$mterm getName] [lsort $boxes]
  }
  return $shapes
}
proc eco_same_footprint {name_a name_b} {
  set db [ord::get_db]
  return [expr {[eco_master_shapes [$db findMaster $name_a]] eq [eco_master_shapes [$db findMaster $name_b]]}]
}
# A cell swapped to a master of the same footprint at the same place, with ECO_KEEP_SWAP_WIRES.
proc eco_kept_swap {inst start_masters} {
  if {!$::keep_swap_wires} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $start_masters $name]} {
    return 0
  }
  lassign [dict get $start_masters $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    return 0
  }
  return [eco_same_footprint $master [[$inst getMaster] getName]]
}

# LEGALISATION
# Only new and resized cells move: every other placed cell is locked, and so is a cell kept by
# ECO_KEEP_SWAP_WIRES, whose footprint is unchanged.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_masters $name]} {
    continue
  }
  if {[lindex [dict get $start_masters $name] 0] eq [[$inst getMaster] getName]
      || [eco_kept_swap $inst $start_masters]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
# A net is rerouted when its terminals changed or one of its cells is new,
# resized or moved.
set changed {}
dict for {name terminals} [net_terminals] {
  if {![dict exists $start_terminals $name] || [dict get $start_terminals $name] ne $terminals} {
    dict set changed $name 1
  }
}
set moved_cells {}
set kept_swaps 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq $now} {
    continue
  }
  if {[eco_kept_swap $inst $start_masters]} {
    incr kept_swaps
    continue
  }
  lappend moved_cells $name
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}

# The router stopped with DRT-1231 on a routed net beside a new cell, which
# it ripped up and then found no access point for. The nets of every cell
# within half a micron of a new, resized or moved cell, clock leaves
# included, are therefore routed afresh.
# A level can leave nets of more than ECO_NEAR_MAX_TERMS pins (the scan enable,
# for one) out of this, so that their wires stay where they are.
# ECO_NEAR_HALO sets that distance in nm (500 by default).
set block [ord::get_db_block]
set halo [expr {[info exists ::env(ECO_NEAR_HALO)] ? $::env(ECO_NEAR_HALO) : 500}]
set bin 2000
set near_max_terms [expr {[info exists ::env(ECO_NEAR_MAX_TERMS)] ? $::env(ECO_NEAR_MAX_TERMS) : 1e9}]
set near {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend near [expr {[$box yMin] / 270}],$x $inst
  }
}
proc eco_clear_near {name halo bin near near_max_terms changed_var} {
  upvar 1 $changed_var changed
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  set xmin [expr {[$box xMin] - $halo}]
  set xmax [expr {[$box xMax] + $halo}]
  set ymin [expr {[$box yMin] - $halo}]
  set ymax [expr {[$box yMax] + $halo}]
  for {set r [expr {($ymin - 270) / 270}]} {$r <= $ymax / 270} {incr r} {
    for {set x [expr {$xmin / $bin}]} {$x <= $xmax / $bin} {incr x} {
      if {![dict exists $near $r,$x]} {
        continue
      }
      foreach other [dict get $near $r,$x] {
        set obox [$other getBBox]
        if {[$obox xMax] < $xmin || [$obox xMin] > $xmax || [$obox yMax] < $ymin || [$obox yMin] > $ymax} {
          continue
        }
        foreach term [$other getITerms] {
          set net [$term getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] <= $near_max_terms} {
            dict set changed [$net getName] 1
          }
        }
      }
    }
  }
}
if {$halo > 0} {
  foreach name $moved_cells {
    eco_clear_near $name $halo $bin $near $near_max_terms changed
  }
}

foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO cells changed: [llength $moved_cells], nets rerouted: [dict size $changed]"
if {$keep_swap_wires} {
  puts "ECO cells swapped in place to a master of the same footprint, wires kept: $kept_swaps"
}
report_eco_timing "repaired, before routing"

# ROUTING
# A level whose flow routes by resistance (ENABLE_RESISTANCE_AWARE) routes its ECO's nets so too.
set res_aware {}
if {[info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1} {
  set res_aware -resistance_aware
}
global_route -end_incremental {*}$res_aware -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# WHOLE REROUTE
# With ECO_REROUTE_ALL = 1 every signal and clock net loses its wires and keeps its guide (the
# changed nets' guides are new), and the detailed router routes the whole level again, since
# rerouting only the changed nets among kept wires can stick at hundreds of shorts and
# end-of-line violations in the ROB's crossing.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL) == 1} {
  set cleared_all 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared_all
    }
  }
  puts "ECO whole reroute: the wires of $cleared_all nets cleared, their guides kept"
}

# The router can stop with DRT-1231, a pin without an access point, on a net
# beside the changes. The net of each pin that its error names then loses its
# wires, with the nets of every cell within a micron of that pin's cell, and
# routing starts again, at most three times.
proc eco_detailed_route {} {
  for {set try 1} {1} {incr try} {
    utl::teeStringBegin
    # The rounds below take over after twenty passes, beyond which the router changes little.
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 \
                         -droute_end_iter $::eco_end_iter} error]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$error ne "DRT-1231" || $try >= 3} {
      error "ECO routing stopped with $error"
    }
    set block [ord::get_db_block]
    set pins {}
    foreach line [split $text "\n"] {
      if {![string match {*DRT-1231*} $line]} {
        continue
      }
      foreach token [split $line " ()"] {
        set slash [string last / $token]
        if {$slash < 1} {
          continue
        }
        set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
        if {$inst ne "NULL" && [$inst findITerm [string range $token [expr {$slash + 1}] end]] ne "NULL"} {
          lappend pins $token
        }
      }
    }
    if {![llength $pins]} {
      error "ECO routing stopped with DRT-1231 on no pin of the design"
    }
    set cleared {}
    foreach pin $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      dict set cleared [[[[$block findInst $name] findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName] 1
      eco_clear_near $name 1000 2000 $::eco_near 1e9 cleared
    }
    foreach net_name [dict keys $cleared] {
      set wire [[$block findNet $net_name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "ECO routing stopped with DRT-1231 on [join $pins {, }]; [dict size $cleared] nets cleared, try [expr {$try + 1}]"
  }
}
set ::eco_near $near
set ::eco_end_iter [expr {[info exists ::env(ECO_DRT_END_ITER)] ? $::env(ECO_DRT_END_ITER) : 20}]
eco_detailed_route

# The router keeps the wires of nets that the ECO did not clear, and does not rip them up, so
# violations between such nets and rerouted ones can stay over any number of passes. The nets that the router's report names (of at most
# ECO_NEAR_MAX_TERMS pins) then lose their wires and are routed again, at most three times.
proc eco_report_nets {report max_terms} {
  set block [ord::get_db_block]
  set nets {}
  set count 0
  set large {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match {violation type:*} [string trim $line]]} {
      incr count
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources] " "] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getITermCount] > $max_terms} {
        dict set large [$net getName] 1
        continue
      }
      dict set nets [$net getName] 1
    }
  }
  close $file
  return [list $count [dict keys $nets] [dict keys $large]]
}
set report_max_terms [expr {[info exists ::env(ECO_NEAR_MAX_TERMS)] ? $::env(ECO_NEAR_MAX_TERMS) : 1e9}]
for {set round 1} {$round <= 3} {incr round} {
  lassign [eco_report_nets $::env(REPORTS_DIR)/eco_route_drc.rpt $report_max_terms] count nets large
  if {$count == 0} {
    break
  }
  if {![llength $nets]} {
    puts "ECO routing left $count violations on no net it may clear (large: [join $large {, }])"
    break
  }
  foreach net_name $nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO routing left $count violations; [llength $nets] of their nets cleared, [llength $large] larger nets kept, round $round"
  eco_detailed_route
}
lassign [eco_report_nets $::env(REPORTS_DIR)/eco_route_drc.rpt $report_max_terms] count nets large
puts "ECO routing violations: $count"

# Rerouted nets can break the antenna rule again.
if {[check_antennas]} {
  repair_antennas
  eco_detailed_route
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# OUTPUTS
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc

# EXTRACTED TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef
report_eco_timing "routed, extracted"
report_slvt_share
