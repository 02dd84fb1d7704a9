# NET NAMES
source [file join [file dirname [info script]] names.tcl]

# RESET SYNCHRONIZER CLOCK
# The tree stage hangs the synchronizer four levels early, which left its flops 28 ps before
# every other register (run top-11) and stretched the skew over both levels past 100 ps. A
# BUFx12 in front of its register group brings them back among the others.
set group [scan_net_driver [[[[ord::get_db_block] findInst {u_reset_sync/second_stage$_DFF_P_}] findITerm CLK] getNet]]
lassign [$group getLocation] x y
set units [[ord::get_db_block] getDbUnitsPerMicron]
clock_insert_stage [list [$group findITerm A]] BUFx12_ASAP7_75t_L eco_reset_sync_clock \
    [expr {double($x) / $units}] [expr {double($y) / $units}]
