include = "signoff/blu.limits.toml"
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/blu.sdc"]
vars = { SIGNOFF_MODE_NAME = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/blu.sdc"]
vars = { SIGNOFF_MODE_NAME = "shift" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
