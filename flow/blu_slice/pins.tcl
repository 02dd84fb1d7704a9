# SUPPLY CHECK
# Macros and taps are fixed by now. The rest is placed later, so the check
# leaves out cells that are not fixed.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    utl::error FLW 611 "supply net $net is not connected"
  }
}

# NORTH EDGE
pins_place_port clk north M5 0.5
pins_place_group {rst_n scan_en test_mode} north M5 0.46 0.54
for {set k 0} {$k < 4} {incr k} {
  pins_place_port "scan_in\[$k\]" north M5 [expr {(2 * $k + 1) / 8.0}]
}
pins_place_group {cmd_* seg_*} north M5 0.2 0.8

# SOUTH EDGE
pins_place_group lane_* south M5 0.2 0.8
for {set k 0} {$k < 4} {incr k} {
  pins_place_port "scan_out\[$k\]" south M5 [expr {(2 * $k + 1) / 8.0}]
}

pins_report $::env(REPORTS_DIR)/pins.tsv
