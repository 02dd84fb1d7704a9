source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 2_floorplan.sdc

# SETUP REPAIR
# Setup only. Hold waits for the built tree, since before it the slice clock pins carry only the
# SS budget of the trunk, which is far too early for the fast corner.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
