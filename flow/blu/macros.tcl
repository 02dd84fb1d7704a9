::blu::geometry

proc ::blu::place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# SLICES
# West to east in name order, upright, so that seg_ and cmd_ face the north strip and lane_ the south.
foreach inst $::blu::slices x $::blu::slice_x {
    ::blu::place $inst $x $::blu::slice_y R0
}

# ROB
# Bank i holds row bytes 8i to 8i+7, so the banks run west to east in name order. The pins are
# on the west side in R0. The west four are mirrored (MY) to face the centre. A turn is never
# allowed, because the macro would then cross the fins.
set index 0
foreach inst $::blu::robs {
    if {$index < 4} {
        set x [expr {$::blu::rob_x0 + $index * $::blu::rob_pitch}]
        set orientation MY
    } else {
        set x [expr {$::blu::centre_x + $::blu::rob_gap / 2.0 + ($index - 4) * $::blu::rob_pitch + $::blu::rob_channel}]
        set orientation R0
    }
    ::blu::place $inst [::blu::snap $x $::blu::slice_grid_x] $::blu::rob_y $orientation
    incr index
}
