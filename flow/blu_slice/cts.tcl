# SRAM CLOCK PINS
clock_hang_macros

# SCAN CHAINS BY CLOCK LEAF
# The chains are stitched again in the same bands, now leaf by leaf, so that
# a shift path runs between flops of one leaf wherever it can.
scan_stitch scan_in scan_out 4 BUFx4_ASAP7_75t_L 5.4 1

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
clock_report_window clk
