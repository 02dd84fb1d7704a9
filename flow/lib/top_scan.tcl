# TOP SCAN FLOP SWAP

# As scan_replace_flops, but instances that match one of the keep patterns stay plain flops.
# The reset synchronizer is kept out of the chains this way.
proc top_scan_replace_flops {scan_enable_port keep_patterns} {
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
    set name [$inst getName]
    set keep 0
    foreach pattern $keep_patterns {
      if {[string match $pattern $name]} {
        set keep 1
      }
    }
    if {$keep} {
      lappend kept $name
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      utl::error FLW 701 "no scan twin for $master"
    }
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
    utl::error FLW 702 "flops left without scan: [lrange $plain 0 9]"
  }
  utl::info FLW 703 "$swapped flops swapped to scan flops, [llength $kept] kept out: $kept"
  return $swapped
}

# TOP SCAN CHAINS THROUGH HARDENED BLOCKS

# The top's scan flops are split into as many vertical bands as there are top chains, west to
# east, and each band is walked in serpentine order. Chain k then runs from scan_in[k] through
# its band, through the block chains listed for it in block_chains (a list per top chain of
# {instance chain} pairs), and out at scan_out[k].
proc top_scan_stitch {in_port out_port chains block_chains buffer {strip_height 5.4}} {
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
  if {$total < $chains || [llength $block_chains] != $chains} {
    utl::error FLW 704 "$total scan flops and [llength $block_chains] block chain lists for $chains chains"
  }

  set by_x [lsort -real -index 1 $flops]
  set lengths {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set order [scan_serpentine [lrange $by_x $first $last] $strip_height]
    set length [top_scan_connect $order [lindex $block_chains $k] "${in_port}\[$k\]" "${out_port}\[$k\]" $buffer]
    lappend lengths $length
  }
  utl::info FLW 705 "stitched $total top scan flops into $chains chains, top flops per chain $lengths"
}

proc top_scan_connect {order segments in_name out_name buffer} {
  set block [ord::get_db_block]
  set in_term [$block findBTerm $in_name]
  set out_term [$block findBTerm $out_name]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    utl::error FLW 706 "scan ports $in_name or $out_name are missing"
  }

  set head [scan_port_buffer $in_term $buffer [lindex $order 0]]
  set previous [[$head findITerm Y] getNet]
  foreach inst $order {
    top_scan_drive [$inst findITerm SI] $previous
    set previous [scan_output_net $inst]
  }

  foreach segment $segments {
    lassign $segment inst_name chain
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 707 "no block instance $inst_name for $in_name"
    }
    top_scan_drive [$inst findITerm "scan_in\[$chain\]"] $previous
    set output [$inst findITerm "scan_out\[$chain\]"]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $output connect $previous
    }
  }

  set tail [scan_port_buffer $out_term $buffer [lindex $order end]]
  set input [$tail findITerm A]
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
    scan_remove_dead $old
  }
  $input connect $previous
  return [llength $order]
}

# Connect an input pin to a net, dropping the tie or net it had
proc top_scan_drive {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_remove_dead $old
  }
  $iterm connect $net
}
