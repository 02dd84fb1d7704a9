::blu::geometry

# SCAN CHAINS
# Eight chains, west to east over the top's flops, each through two chains of the slice below
# its band. They are stitched at the global places, before repair and legalization.
set through {}
for {set k 0} {$k < 8} {incr k} {
    set slice [[lindex $::blu::slices [expr {$k / 2}]] getName]
    set first [expr {2 * ($k % 2)}]
    lappend through [list [list $slice $first] [list $slice [expr {$first + 1}]]]
}
top_scan_stitch scan_in scan_out 8 $through BUFx4_ASAP7_75t_L
