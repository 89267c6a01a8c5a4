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

# Hand-off views committed for the top, compared with those that make handoff has just written
[[rebuilt]]
built = "build/ccalf/handoff/ccalf.lef"
committed = "handoff/ccalf.lef"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_ss.lib"
committed = "handoff/ccalf_ss.lib"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_ff.lib"
committed = "handoff/ccalf_ff.lib"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_views.sdc"
committed = "handoff/ccalf_views.sdc"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_shift_ss.lib"
committed = "handoff/ccalf_shift_ss.lib"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_shift_ff.lib"
committed = "handoff/ccalf_shift_ff.lib"

[[rebuilt]]
built = "build/ccalf/handoff/ccalf_views_shift.sdc"
committed = "handoff/ccalf_views_shift.sdc"

# Spare cells of the final layout, listed from its DEF
[[rebuilt]]
built = "build/ccalf/handoff/ccalf_spares.tsv"
committed = "handoff/ccalf_spares.tsv"

[power]
workload = "test=workload,lanes=14"

# Lockup latches where a scan chain passes between the clk and hclk registers
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains at each change of clock domain"

# Registers are at most 24 bits wide, and unused bits read 0
[[allow]]
what = "constant_output"
names = ["ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[30]", "ahb_hrdata[31]"]
reason = "no register has bits above 23, and unused bits read 0"

# The slave accepts and ignores the burst type and protection, and IDLE and BUSY differ only in htrans[0]
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "burst and protection are ignored, and htrans[1] alone tells a transfer from IDLE or BUSY"

# Handshake toggles and levels of the configuration transfer, each through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request", "u_cfg_sync.ack", "u_cfg_sync.need", "u_cfg_sync.core_cfg_valid",
        "u_cfg_sync.fe_request", "u_cfg_sync.fe_ack"]
reason = "request and acknowledge toggles, need and configured levels, and the frame-error request and acknowledge"

# Asynchronous core reset into its synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_tree.u_reset_sync.meta", "u_reset_tree.u_reset_sync.rst_sync_n"]
reason = "rst_n is asserted at any time and released through two flops"

# Configuration record, captured on the synchronized request toggle
[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer"]
to = ["u_cfg_sync.core_cfg"]
reason = "the transfer register holds from before the request toggles until the acknowledge returns"
