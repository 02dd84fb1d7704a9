::blu::geometry

# OUTLINE REPORT
puts [format "blu: die %.2f x %.2f um, core %.2f x %.2f um" $::blu::die_x1 $::blu::die_y1 \
    [expr {$::blu::core_x1 - $::blu::core_x0}] [expr {$::blu::core_y1 - $::blu::core_y0}]]
puts [format "blu: slice %.2f x %.2f um at y %.2f, x %s" $::blu::slice_w $::blu::slice_h $::blu::slice_y $::blu::slice_x]
puts [format "blu: north strip %.2f um, ROB row %.2f to %.2f um at y %.2f" \
    [expr {$::blu::core_y1 - $::blu::north_y}] $::blu::rob_x0 $::blu::rob_x1 $::blu::rob_y]

# SCAN FLOPS
# The reset synchronizer stays a plain pair, out of the chains.
top_scan_replace_flops scan_en {u_reset_sync/*}
