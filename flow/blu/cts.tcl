::blu::geometry

# ROB CLOCK PINS
# The tree builder would give the ROB banks a macro tree of their own, clocked apart from the
# registers. Their clock pins come off now and join the register tree once it is built. The
# library hangs one pin a macro, so the read clock follows the write clock in cts_repair.tcl.
clock_detach_macros fakeregfile_64x64 wclk
foreach inst $::blu::robs {
    [$inst findITerm rclk] disconnect
}

# SLICE CLOCK PINS
# The slices are driven by a trunk of their own after the tree (cts_repair.tcl), so the builder
# never sees them.
foreach inst $::blu::slices {
    [$inst findITerm clk] disconnect
}

# CLOCK GATES AND FREE REGISTERS
# Nearly every register sits behind one of about 200 gates, some of which span the die. Each
# gate is split into LVT copies for clusters of 16 registers within 30 um, and the few free
# registers are grouped the same way behind buffers. The builder then balances one tree over
# gates and buffers only, and the nets below them need no tree.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
    }
}
clock_split_gates ICG* 16 30
clock_group_free_registers [[[ord::get_db_block] findBTerm clk] getNet] 16 30 BUFx4_ASAP7_75t_L
detailed_placement

# ENABLE NETS
# Each enable now reaches every copy of its gate, so the copies are grouped behind buffers and
# the nets are repaired again.
clock_enable_trees ICG* ENA BUFx8_ASAP7_75t_L 6 40
detailed_placement
estimate_parasitics -placement
repair_design
clock_keep_enable_trees 0
detailed_placement
