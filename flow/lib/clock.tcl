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
# load. A leaf net is one that reaches a register's clock pin.
proc clock_hang_macros {} {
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
    foreach net [clock_leaf_nets $root] {
      set driver [scan_net_driver $net]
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
    set copy [odb::dbInst_create $block [$best getMaster] $name]
    set leaf [odb::dbNet_create $block "clknet_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"]
    $leaf setSigType CLOCK
    [$copy findITerm A] connect [[$best findITerm A] getNet]
    [$copy findITerm Y] connect $leaf
    $iterm connect $leaf
    set location [$best getLocation]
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
