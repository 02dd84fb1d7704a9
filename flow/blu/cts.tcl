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
