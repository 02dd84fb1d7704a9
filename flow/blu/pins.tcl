::blu::geometry

proc ::blu::along {x} {
    return [expr {$x / $::blu::die_x1}]
}

proc ::blu::up {y} {
    return [expr {$y / $::blu::die_y1}]
}

# Port names as patterns that match only themselves
proc ::blu::exact {names} {
    return [lmap name $names {string map {[ \\[ ] \\]} $name}]
}

# CLOCK
# At the middle of the north edge, over the slices' clock trunk.
pins_place_port clk north M5 0.5

# L1 RETURN
# Over the ROB, line bits west to east with the tag and valid at the west end, in two halves
# that keep a micron clear on each side of the clock pin.
set return_ports [pins_find {l1_ret_valid l1_ret_tag* l1_ret_data*}]
set half [expr {[llength $return_ports] / 2}]
pins_place_group [::blu::exact [lrange $return_ports 0 [expr {$half - 1}]]] north M5 \
    [::blu::along $::blu::rob_x0] [::blu::along [expr {$::blu::centre_x - 1.0}]]
pins_place_group [::blu::exact [lrange $return_ports $half end]] north M5 \
    [::blu::along [expr {$::blu::centre_x + 1.0}]] [::blu::along $::blu::rob_x1]

# L1 REQUEST
# Over the west strip and the first slice, next to the tracker.
set request_x1 [expr {[lindex $::blu::slice_x 0] + $::blu::slice_w / 2}]
pins_place_group {l1_req_* l1_idle} north M5 [::blu::along [expr {$::blu::core_x0 + 2.0}]] [::blu::along $request_x1]

# DESCRIPTORS
pins_place_group {desc_*} west M4 [::blu::up [expr {$::blu::slice_y + 10.0}]] [::blu::up [expr {$::blu::north_y - 10.0}]]

# RESET AND TEST
pins_place_group {rst_n test_mode scan_*} west M4 [::blu::up [expr {$::blu::core_y0 + 2.0}]] [::blu::up [expr {$::blu::slice_y - 2.0}]]

# REGISTER FILE
# Centred under the shuffle at about four M5 tracks a pin.
set write_ports [pins_find {rf_wr_valid rf_wr_last rf_wr_reg* rf_wr_dwen* rf_wr_data*}]
set write_half [expr {[llength $write_ports] * 4 * 0.048 / 2.0}]
pins_place_group [::blu::exact $write_ports] south M5 \
    [::blu::along [expr {$::blu::centre_x - $write_half}]] [::blu::along [expr {$::blu::centre_x + $write_half}]]

pins_report $::env(REPORTS_DIR)/pins.tsv
