# ============================================================================
# cobalt_wme.toml : sign-off configuration of the block
# ============================================================================
include = "signoff/cobalt_wme.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/synth/cobalt_wme.v"
def   = "build/final/cobalt_wme.def"
gds   = "build/final/cobalt_wme.gds"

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
# Bumps on M9, written by flow/bumps.tcl to build/final/bumps.toml for the present outline
sources.VDD = [["M9", 20.860, 21.580], ["M9", 70.860, 21.580], ["M9", 120.860, 21.580], ["M9", 170.860, 21.580], ["M9", 220.860, 21.580], ["M9", 270.860, 21.580], ["M9", 20.860, 71.580], ["M9", 70.860, 71.580], ["M9", 120.860, 71.580], ["M9", 170.860, 71.580], ["M9", 220.860, 71.580], ["M9", 270.860, 71.580], ["M9", 20.860, 121.580], ["M9", 70.860, 121.580], ["M9", 120.860, 121.580], ["M9", 170.860, 121.580], ["M9", 220.860, 121.580], ["M9", 270.860, 121.580], ["M9", 20.860, 171.580], ["M9", 70.860, 171.580], ["M9", 120.860, 171.580], ["M9", 170.860, 171.580], ["M9", 220.860, 171.580], ["M9", 270.860, 171.580]]
sources.VSS = [["M9", 55.160, 46.580], ["M9", 105.160, 46.580], ["M9", 155.160, 46.580], ["M9", 205.160, 46.580], ["M9", 255.160, 46.580], ["M9", 305.160, 46.580], ["M9", 55.160, 96.580], ["M9", 105.160, 96.580], ["M9", 155.160, 96.580], ["M9", 205.160, 96.580], ["M9", 255.160, 96.580], ["M9", 305.160, 96.580], ["M9", 55.160, 146.580], ["M9", 105.160, 146.580], ["M9", 155.160, 146.580], ["M9", 205.160, 146.580], ["M9", 255.160, 146.580], ["M9", 305.160, 146.580], ["M9", 55.160, 196.580], ["M9", 105.160, 196.580], ["M9", 155.160, 196.580], ["M9", 205.160, 196.580], ["M9", 255.160, 196.580], ["M9", 305.160, 196.580]]
