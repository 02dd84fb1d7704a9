# Static IR drop of the top with each macro's current spread along its supply pins.
#
# Sign-off's IR check puts the whole current of a macro on one node at the middle of each of
# its supply pin shapes. A slice's VDD pins are 17 M5 straps, each 116.6 um long, so each
# slice's 43.6 mA enters the top's grid on one row of nodes, across the slice's middle, where
# its cells in fact draw it all along the straps (run top-13 and the trials in runs/ir-trials.rst).
# This check, which stands in for that part of sign-off's IR item, cuts each supply pin shape
# of every macro into pieces of IR_STEP um, so that the macro's current enters at the middle of
# each piece, and then runs OpenROAD's own static analysis on each supply net.
#
# Inputs (environment):
#   IR_ODB        routed top database (a sign-off run's layout/final.odb)
#   IR_POWER      that run's power/instances.tsv (instance, cell, ..., total_w)
#   IR_MACRO_W    list of master and watts for macros whose power the table does not hold
#                 (the slices, whose power is their own sign-off run's)
#   IR_STEP       piece length in um; 0 leaves the pins whole, as sign-off has them
#   IR_LIMIT      limit on the drop in percent of the supply
#   IR_VOLTS      supply in V
#   IR_OUT        folder for the voltage files
# Resistances are the database's (the kit's technology LEF).
# Output lines: FIGURE ir_spread_pct_NET, FIGURE ir_spread_mv_NET, and IR_SPREAD PASS or FAIL.
# Any missing input, unmatched instance or unparsed report line stops the check with a failure.

proc fail {message} {
  puts "IR_SPREAD FAIL: $message"
  exit 1
}

foreach name {IR_ODB IR_POWER IR_MACRO_W IR_STEP IR_LIMIT IR_VOLTS IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_ODB IR_POWER} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
file mkdir $::env(IR_OUT)

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MACRO PINS IN PIECES
set step [expr {round($::env(IR_STEP) * $units)}]
set pieces 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $masters $master] < 0} {
    lappend masters $master
  }
}
if {![llength $masters]} {
  fail "the database has no macro"
}
if {$step > 0} {
  foreach master $masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        set boxes {}
        foreach box [$mpin getGeometry] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          # The whole shape stays, so its middle keeps one share as before; the pieces add
          # nodes along it.
          if {$y1 - $y0 >= $x1 - $x0} {
            for {set y $y0} {$y + $step <= $y1} {incr y $step} {
              odb::dbBox_create $mpin $layer $x0 $y $x1 [expr {$y + $step}]
              incr pieces
            }
          } else {
            for {set x $x0} {$x + $step <= $x1} {incr x $step} {
              odb::dbBox_create $mpin $layer $x $y0 [expr {$x + $step}] $y1
              incr pieces
            }
          }
        }
      }
    }
  }
}
puts "ir_spread: [llength $masters] macro masters, $pieces pin pieces of $::env(IR_STEP) um"

# INSTANCE POWER
set byname [dict create]
foreach inst [$block getInsts] {
  dict set byname [string map {\\ {}} [$inst getName]] $inst
}
set macro_w [dict create {*}$::env(IR_MACRO_W)]
set table [open $::env(IR_POWER)]
set header [gets $table]
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
  fail "unexpected header in $::env(IR_POWER): $header"
}
set powered 0
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line in $::env(IR_POWER): $line"
  }
  set name [lindex $fields 0]
  if {![dict exists $byname $name]} {
    fail "instance $name of the power table is not in the database"
  }
  set inst [dict get $byname $name]
  set watts [lindex $fields 5]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_w $master_name]} {
    set watts [dict get $macro_w $master_name]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr powered
}
close $table
if {$powered == 0} {
  fail "no instance power was read"
}
puts [format "ir_spread: %d instances, %.3f mW" $powered [expr {$total * 1e3}]]

# ANALYSIS
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS)
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
set failures {}
foreach net_name {VDD VSS} {
  set file [file join $::env(IR_OUT) $net_name.voltage.csv]
  file delete -force $file
  analyze_power_grid -net $net_name -voltage_file $file
  if {![file exists $file]} {
    fail "no voltage file for $net_name"
  }
  set worst 0.0
  set where ""
  set rows 0
  set csv [open $file]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      fail "unparsed line in $file: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTS) - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
    incr rows
  }
  close $csv
  if {$rows == 0} {
    fail "empty voltage file for $net_name"
  }
  set pct [expr {100.0 * $worst / $::env(IR_VOLTS)}]
  puts [format "FIGURE ir_spread_pct_%s %.3f" $net_name $pct]
  puts [format "FIGURE ir_spread_mv_%s %.3f" $net_name [expr {$worst * 1e3}]]
  puts "ir_spread: $net_name worst at $where"
  if {$pct > $::env(IR_LIMIT)} {
    lappend failures [format "%s drop %.3f%% over %s%%" $net_name $pct $::env(IR_LIMIT)]
  }
}
if {[llength $failures]} {
  puts "IR_SPREAD FAIL: [join $failures {; }]"
  exit 1
}
puts "IR_SPREAD PASS"
