# NET NAMES
source [file join [file dirname [info script]] names.tcl]

# RESET SYNCHRONIZER CLOCK
# The synchronizer's output gates desc_ready and l1_req_valid, so its flops are port registers
# and must stay within 44 ps of the mean arrival. Where they come more than 35 ps early at SS,
# a BUFx12 in front of their register group brings them back among the others.
set group [scan_net_driver [[[[ord::get_db_block] findInst {u_reset_sync/second_stage$_DFF_P_}] findITerm CLK] getNet]]
set sync_vertex [lindex [[get_pins {u_reset_sync/second_stage$_DFF_P_/CLK}] vertices] 0]
set sync_ps [expr {[dict get [::clock_arrival::at_vertex $sync_vertex rise] clk slow] * 1e12}]
set mean_ps [mean_clock_arrival clk slow]
utl::info FLW 420 [format "reset synchronizer clock at %.1f ps, mean %.1f ps" $sync_ps $mean_ps]
if {$mean_ps - $sync_ps > 35.0} {
  lassign [$group getLocation] x y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  clock_insert_stage [list [$group findITerm A]] BUFx12_ASAP7_75t_L eco_reset_sync_clock \
      [expr {double($x) / $units}] [expr {double($y) / $units}]
}

# PORT REGISTERS
# The same balance as after the tree (clock_ports.tcl), now on sign-off's extraction.
source [file join [file dirname [info script]] clock_ports.tcl]
::blu::balance_port_registers 15.0 30.0 44.45

# LATE CLOCK GATES
# A clock gate stays where the tree put it (clock_ports.tcl), so a gate whose port registers
# come late on average goes to the SLVT variant of its master, which has the same footprint and
# takes about 6 ps off its clock-to-output at SS. Such a gate's enable has too little slack to
# hang it a level up.
set block [ord::get_db_block]
set mean [mean_clock_arrival clk slow]
set arrivals [::blu::port_register_arrivals [::blu::port_registers]]
set gates {}
dict for {name arrival} $arrivals {
  set clock [[$block findInst $name] findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set gate [scan_net_driver [$clock getNet]]
  if {$gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
    dict lappend gates [$gate getName] $arrival
  }
}
set swapped 0
dict for {name values} $gates {
  set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  set gate [$block findInst $name]
  set fast [[ord::get_db] findMaster [regsub {_(L|R)$} [[$gate getMaster] getName] _SL]]
  if {$offset > 15.0 && $fast ne "NULL" && $fast ne [$gate getMaster]} {
    $gate swapMaster $fast
    incr swapped
  }
}
utl::info FLW 425 "$swapped clock gates of late port registers went to SLVT"

# STRAP ENDS AT THE SLICES' NORTH EDGE
# Where a VDD M6 strap runs just north of the slices, the strip's VDD M5 straps come down to it
# and end 0.1 um from the slices' pins on their north edge, too close for the wires into those
# pins. Each such strap end is cut back to the rail via above it, its M5-M6
# via is removed (the M6 strap stays joined to M7), and the nets named in the route's DRC report
# lose their wires, to be routed again with the ECO's own changes.
proc ::blu_via_name {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  # Some grid via boxes have neither a block nor a tech via, and match no name here.
  if {$via eq "NULL"} {
    return ""
  }
  return [$via getName]
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "blu_slice"} {
    lappend edges [[$inst getBBox] yMax]
  }
}
set edges [lsort -unique -integer $edges]
set reach [expr {round(0.3 * $units)}]
set trimmed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set ends {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach edge $edges {
        if {[$box yMin] >= $edge && [$box yMin] - $edge <= $reach} {
          lappend ends $box
        }
      }
    }
    foreach box $ends {
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      # The lowest rail via on the strap above its end sets the new end.
      set rail {}
      foreach other [$swire getWires] {
        if {[$other isVia] && [$other xMin] >= $x0 && [$other xMax] <= $x1 && [$other yMin] > $y0
            && [string match VIA45* [::blu_via_name $other]]} {
          if {$rail eq "" || [$other yMin] < $rail} {
            set rail [$other yMin]
          }
        }
      }
      if {$rail eq ""} {
        continue
      }
      foreach other [$swire getWires] {
        if {[$other isVia] && [$other xMin] <= $x0 && [$other xMax] >= $x1 && [$other yMin] <= $y0 + $reach
            && [$other yMax] >= $y0 && [string match VIA56* [::blu_via_name $other]]} {
          odb::dbSBox_destroy $other
        }
      }
      set layer [$box getTechLayer]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x0 [expr {$rail - round(0.05 * $units)}] $x1 $y1 STRIPE
      incr trimmed
    }
  }
}
utl::info FLW 421 "$trimmed supply M5 strap ends cut back from the slices' north edge"

if {[info exists ::env(ECO_ROUTE_DRC)] && [file exists $::env(ECO_ROUTE_DRC)]} {
  # Only the nets of real violations, and of at most ECO_NEAR_MAX_TERMS pins, are cleared. A
  # cleared scan-enable branch of some 50 pins left the router without an access point on one
  # of its pins (DRT-1231).
  set report [open $::env(ECO_ROUTE_DRC)]
  set names {}
  set type {}
  set max_terms [expr {[info exists ::env(ECO_NEAR_MAX_TERMS)] ? $::env(ECO_NEAR_MAX_TERMS) : 1e9}]
  foreach line [split [read $report] "\n"] {
    if {[regexp {violation type:\s*(\S+)} $line -> type]} {
      continue
    }
    if {![regexp {^\s*srcs:} $line] || $type eq "Recheck"} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  close $report
  set cleared 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 422 "net $name of the route's DRC report is not in the design"
    }
    if {[$net getITermCount] > $max_terms} {
      utl::info FLW 424 "net $name of the route's DRC report has [$net getITermCount] pins and keeps its wires"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 423 "$cleared nets of the route's DRC report cleared for routing again"
}
