# NET NAMES
source [file join [file dirname [info script]] names.tcl]

# RESET SYNCHRONIZER CLOCK
# The synchronizer's output gates desc_ready and l1_req_valid, so its flops are port registers
# and must stay within 44 ps of the mean arrival. Where they came out more than 35 ps early at SS,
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
