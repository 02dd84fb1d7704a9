include = "signoff/blu_slice.limits.toml"
design = "designs/blu_slice.json"

# The layout is the ECO stage's, made from the flow's routed slice. The flow's own routed slice
# is read with -D layout=build/blu_slice/results, for the parasitics that the ECO repairs from.
[vars]
layout = "build/eco_slice/results"

[files]
synth = "build/blu_slice/results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# FROZEN FLOORPLAN
# Release 1.1 is built in release 1.0's floorplan. The start is release 1.0's
# floorplan, built by make signoff from the frozen sources.
[frozen]
start = "../../blu_slice/results/2_floorplan.odb"
keep = ["outline", "pins"]
except = ["cmd_other", "cmd_single"]
reason = "release 1.1 adds the command's other and single bits for the start hold, on free tracks west of the command pins"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/blu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blu_slice.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# PORT BUDGETS
# Every slice port is registered on both sides. The top's wire to the slice
# edge is the long one, so rows, commands and lanes leave the slice 302 ps
# after uncertainty, enough for its port buffer and its edge register.
[[timing.port]]
name = ["seg_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
output_ns = [0.0, 0.560]

# The top drives rst_n from a register of its own beside the pin, and the
# slice spends the rest on the reset's fanout and the clock gates' early
# clock.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.444]            # test ports at half the period
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]              # half the shift period
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass, and the port keeps the partition's test interface complete"
