# SUPPLY CONNECTIONS

# VDD and VSS on every instance, macros and cells added later included
proc power_connect_all {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
}

# MACRO GRIDS

# A macro grid for every master that matches, joining the macros' supply pins
# on pin_layer to the straps of strap_layer that cross them
proc power_macro_grid {master_pattern pin_layer strap_layer halo {cut_pitch {}}} {
  set masters {}
  foreach inst [macros_find $master_pattern] {
    set name [[$inst getMaster] getName]
    if {$name ni $masters} {
      lappend masters $name
    }
  }
  if {![llength $masters]} {
    utl::error FLW 501 "no macro matches $master_pattern"
  }
  set grid_name "macro_[join $masters _]"
  define_pdn_grid -macro -name $grid_name -cells $masters \
    -halo [list $halo $halo $halo $halo] -voltage_domains CORE
  if {[llength $cut_pitch]} {
    add_pdn_connect -grid $grid_name -layers [list $pin_layer $strap_layer] -cut_pitch $cut_pitch
  } else {
    add_pdn_connect -grid $grid_name -layers [list $pin_layer $strap_layer]
  }
}

# STRAP OFFSET

# The first offset from the core's west edge, in steps of step um, at which
# no pair of vertical straps (span um wide, repeated every pitch um) comes
# within clearance of any of the given x positions. Macro pins on the layer
# below cannot be reached through a strap that lies over them.
proc power_strap_offset {positions pitch span clearance {step 0.048}} {
  set block [ord::get_db_block]
  set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $step}]} {
    set clear 1
    foreach position $positions {
      set phase [expr {fmod($position - $core_x - $offset + 2 * $pitch, $pitch)}]
      if {$phase < $span + $clearance || $phase > $pitch - $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [format %.3f $offset]
    }
  }
  utl::error FLW 502 "no strap offset clears the positions $positions"
}

# UPPER LAYER RC

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are the extraction rules'.
proc power_upper_layer_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
