include = "signoff/ccalf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ccalf/ccalf.v"
def = "build/ccalf/final.def"
gds = "build/ccalf/final.gds"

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

# Scan is stitched after global placement, and scan_en is 0 in functional mode
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Scan ports in functional mode take the result stream's budget, since they sit beside it on the south edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Shift mode: every port gets a fifth of the 5 ns shift period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[power]
workload = "test=workload,lanes=14"
