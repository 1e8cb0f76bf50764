# ============================================================================
# cobalt_wme.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/cobalt_wme.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/cobalt_wme/synth/cobalt_wme.v"
def   = "build/cobalt_wme/final/cobalt_wme.def"
gds   = "build/cobalt_wme/final/cobalt_wme.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { test_scan_en = 0, test_mode = 0 }
ports  = ["test_scan_in*", "test_scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Power
[power]
workload = "test=workload"
