include = "signoff/blu.limits.toml"
design = "design.json"
patience = 4

# The layout is the top's ECO stage's, and the flow's own routed top is read with
# -D layout=build/blu/results/asap7/blu/base for the parasitics that the ECO repairs from. The
# slice's views are those of the ECO'd slice, or those of the placed slice in CI.
[vars]
layout = "build/eco_top/results"
slice_views = "build/eco_slice/views"

[files]
synth = "build/blu/results/asap7/blu/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# FROZEN FLOORPLAN
# Release 1.1 is built in release 1.0's floorplan. The start is release 1.0's
# floorplan, built by make signoff from the frozen sources.
[frozen]
start = "../../blu/results/asap7/blu/base/2_floorplan.odb"
keep = ["outline", "pins"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/blu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blu.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "blu_slice"
lef = "$slice_views/blu_slice.lef"
gds = "$slice_views/blu_slice.gds"
# The slice flow writes slow and fast views only, so the typical corner reads
# the slow view, and the SDC derates the slice by 10% as for a typical-only view.
lib = { slow = "$slice_views/blu_slice_slow.lib", typical = "$slice_views/blu_slice_slow.lib", fast = "$slice_views/blu_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_slice*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains through the slices after placement, which rewires the slices' scan inputs; with scan_en low the slices do not read them"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode holds the synchronized reset inactive and the tester holds rst_n"
