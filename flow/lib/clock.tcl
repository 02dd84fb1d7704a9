# MACRO CLOCK PINS AROUND CTS

# The tree builder puts macros on a macro tree of their own, clocked well
# apart from the registers. Their clock pins are taken off before CTS and
# hung on the register tree after it.
set ::clock_detached {}

proc clock_detach_macros {master_pattern pin_name} {
  set ::clock_detached {}
  foreach inst [macros_find $master_pattern] {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::clock_detached [list [$inst getName] $pin_name [$net getName]]
    $iterm disconnect
  }
  utl::info FLW 401 "[llength $::clock_detached] macro clock pins taken off before CTS"
}

# Each detached pin gets a copy of the leaf buffer of its own clock's tree
# that lies nearest to it, fed from the same net as that buffer. The macro's
# clock then arrives with the registers of that leaf, and the leaf keeps its
# load. A leaf net is one that reaches a register's clock pin. Where the
# leaves are given by a name pattern, the copy can be of another master and
# can stand at the macro's pin, so that the long wire hangs on the stronger
# net above it.
proc clock_hang_macros {{leaf_pattern {}} {copy_master {}} {at_pin 0}} {
  set block [ord::get_db_block]
  foreach entry $::clock_detached {
    lassign $entry inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set root [$block findNet $net_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set best NULL
    set best_distance 0
    if {$leaf_pattern eq ""} {
      set drivers [lmap net [clock_leaf_nets $root] {scan_net_driver $net}]
    } else {
      set drivers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $leaf_pattern]
      set drivers [lmap name $drivers {$block findInst $name}]
    }
    foreach driver $drivers {
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set location [$driver getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 402 "no leaf buffer of $net_name for $inst_name/$pin_name"
    }

    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
    set master [$best getMaster]
    if {$copy_master ne ""} {
      set master [[ord::get_db] findMaster $copy_master]
    }
    set copy [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $leaf
    $iterm connect $leaf
    set location [$best getLocation]
    if {$at_pin} {
      set location [list $pin_x $pin_y]
    }
    $copy setLocation [lindex $location 0] [lindex $location 1]
    $copy setPlacementStatus PLACED
    utl::info FLW 403 "$inst_name/$pin_name on $name, a copy of [$best getName]"
  }
}

# Nets below a clock net, through buffers, that feed a register
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        set leaf 1
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

# CLOCK WINDOW

# The earliest, mean and latest clock arrival over every register clock
# pin at each corner, macros left out, in ps. It needs propagated clocks and
# the sign-off's arrival procedures (sourced by the SDC).
proc clock_report_window {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    utl::error FLW 404 "no register is clocked by $clock"
  }
  set times {}
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner seconds} $corners {
      dict lappend times $corner [expr {$seconds * 1e12}]
    }
  }
  dict for {corner values} $times {
    utl::info FLW 405 [format "clock %s at %s: %d registers, %.1f to %.1f ps, mean %.1f ps" \
      $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

# GATE SPLITTING

# A clock gate that drives hundreds of registers across the die gets a deep
# tree of its own below it, so its registers arrive well after the free ones.
# Each gate is split into copies that drive one cluster of at most
# max_sinks registers within a box of max_span um (half perimeter), and every
# copy sits at its cluster's centre, so that each copy is a leaf of the main
# tree and its own net needs no tree.
proc clock_split_gates {master_pattern max_sinks max_span} {
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set output [clock_gate_output $inst]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set clusters [clock_bisect $sinks $max_sinks $max_span]
    if {[llength $clusters] == 1} {
      clock_move_to_centre $inst $sinks
      continue
    }
    incr gates
    clock_move_to_centre $inst [lindex $clusters 0]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name "[$inst getName]_split$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && $iterm ne $output} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
      }
      set copy_net [odb::dbNet_create $block "${name}_gclk"]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm $cluster {
        $iterm disconnect
        $iterm connect $copy_net
      }
      clock_move_to_centre $copy $cluster
      incr copies
    }
  }
  utl::info FLW 406 "$gates clock gates split into $copies more copies of at most $max_sinks registers within $max_span um"
}

# ENABLE TREES
# After the split a gate's enable reaches every copy across the die, and
# repair buffers such a net as one long chain of small repeaters along its
# Steiner tree. Each enable gets a binary tree of its own instead, halved
# across the longer side down to groups of at most max_gates copies within
# max_span um, with a buffer at the centre of every part. The tree's nets are
# kept from repair_design until clock_keep_enable_trees 0.
proc clock_enable_trees {master_pattern pin_name master_name max_gates max_span} {
  set block [ord::get_db_block]
  set done {}
  set ::clock_enable_kept {}
  set ::clock_enable_count 0
  set trees 0
  foreach inst [$block getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match $master_pattern [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength [clock_bisect $pins $max_gates $max_span]] == 1} {
      continue
    }
    foreach iterm $pins {
      $iterm disconnect
    }
    set root [clock_enable_node $pins $master_name $max_gates $max_span]
    [$root findITerm A] connect $net
    incr trees
  }
  clock_keep_enable_trees 1
  utl::info FLW 412 "$trees enable trees of $::clock_enable_count buffers in front of split clock gates"
}

proc clock_keep_enable_trees {keep} {
  foreach net $::clock_enable_kept {
    $net setDoNotTouch $keep
  }
}

proc clock_enable_node {pins master_name max_gates max_span} {
  set block [ord::get_db_block]
  set index [incr ::clock_enable_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "enable_buf_$index"]
  set net [odb::dbNet_create $block "enable_net_$index"]
  [$buffer findITerm Y] connect $net
  lappend ::clock_enable_kept $net
  clock_move_to_centre $buffer $pins

  set parts [clock_bisect $pins $max_gates $max_span]
  if {[llength $parts] == 1} {
    foreach iterm $pins {
      $iterm connect $net
    }
    return $buffer
  }
  set half [expr {[llength $parts] / 2}]
  foreach part [list [concat {*}[lrange $parts 0 [expr {$half - 1}]]] [concat {*}[lrange $parts $half end]]] {
    set child [clock_enable_node $part $master_name $max_gates $max_span]
    [$child findITerm A] connect $net
  }
  return $buffer
}

proc clock_gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 407 "clock gate [$inst getName] has no output"
}

proc clock_iterm_xy {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Halve the cluster across its longer side until every part is small enough.
proc clock_bisect {iterms max_sinks max_span} {
  set points {}
  foreach iterm $iterms {
    lappend points [concat [clock_iterm_xy $iterm] [list $iterm]]
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [::blu_um_of [expr {$width + $height}]]
  if {[llength $iterms] == 1 || ([llength $iterms] <= $max_sinks && $span <= $max_span)} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap p [lsort -integer -index $axis $points] {lindex $p 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_bisect [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_span] \
                 [clock_bisect [lrange $sorted $half end] $max_sinks $max_span]]
}

proc ::blu_um_of {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_move_to_centre {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [clock_iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
}

# FREE REGISTERS
# Registers straight on the clock net are grouped like the split gates, each
# group behind a buffer at its centre. The tree builder then sees only gates
# and buffers as sinks and balances them as one tree, with no separate tree
# for registers and no delay chain to match it to the gates.
proc clock_group_free_registers {net max_sinks max_span master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set cell [[$iterm getInst] getMaster]
    if {[$cell isSequential] && ![$cell isBlock] && ![string match ICG* [$cell getName]]} {
      lappend sinks $iterm
    }
  }
  set index 0
  foreach cluster [clock_bisect $sinks $max_sinks $max_span] {
    set buffer [odb::dbInst_create $block $master "clkbuf_free_$index"]
    set group_net [odb::dbNet_create $block "clknet_free_$index"]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $group_net
    }
    clock_move_to_centre $buffer $cluster
    incr index
  }
  utl::info FLW 409 "[llength $sinks] registers on [$net getName] grouped behind $index buffers"
}

# DELAY STAGES
# A buffer between the net that the given pins hang on and those pins, at x
# and y (um). Called again on the same pins, it lengthens the chain.
proc clock_insert_stage {iterms master_name name x y} {
  set block [ord::get_db_block]
  set net [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set stage_net [odb::dbNet_create $block "${name}_net"]
  $stage_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $stage_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $stage_net
  }
  set units [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SHORT BRANCHES
# The tree builder hangs a few gates and register groups straight on a branch
# buffer, one level above the leaves, so their registers see the clock about
# 35 ps early. Each gets a buffer of the leaves' master in front of it.
proc clock_pad_short_branches {leaf_pattern branch_pattern master_name} {
  set block [ord::get_db_block]
  set padded 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      set clock_in [$inst findITerm CLK]
    } elseif {[string match clkbuf_free_* [$inst getName]]} {
      set clock_in [$inst findITerm A]
    } else {
      continue
    }
    set driver [scan_net_driver [$clock_in getNet]]
    if {$driver eq "NULL" || [string match $leaf_pattern [$driver getName]]
        || ![string match $branch_pattern [$driver getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    clock_insert_stage [list $clock_in] $master_name "clkbuf_pad_$padded" \
      [expr {double($x) / $units}] [expr {double($y) / $units}]
    incr padded
  }
  utl::info FLW 411 "$padded gates and register groups one level short got a buffer"
}

# EARLY REGISTERS
# The registers of the given instances hang levels higher up the tree than
# their group buffer, so that they see the clock that much earlier.
proc clock_hang_early {inst_pattern levels} {
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set group [scan_net_driver [[$inst findITerm CLK] getNet]]
    if {$group eq "NULL" || [lsearch -exact $moved [$group getName]] >= 0} {
      continue
    }
    set input [lindex [lsearch -all -inline -not [lmap iterm [$group getITerms] {expr {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : ""}}] {}] 0]
    set net [$input getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set driver [scan_net_driver $net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    $input disconnect
    $input connect $net
    lappend moved [$group getName]
    utl::info FLW 413 "[$group getName] for [$inst getName] hangs on [$net getName], $level levels up"
  }
}
