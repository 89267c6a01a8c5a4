include = "signoff/ccalf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ccalf/synth/ccalf.v"
def = "build/ccalf/final/ccalf.def"
gds = "build/ccalf/final/ccalf.gds"

# Kit SRAM with the project's behavioural model (the kit ships an empty stub)
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ccalf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccalf_shift.sdc"]

[power]
workload = "test=workload,lanes=21"
