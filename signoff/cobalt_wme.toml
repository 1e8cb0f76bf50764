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

# Structure
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite bursts and protection are accepted and ignored, as the interface specifies, and HTRANS bit 1 alone tells a transfer from IDLE and BUSY"

# Power
[power]
workload = "test=workload"
# Bumps on M9, written by flow/bumps.tcl to build/final/bumps.toml for the present outline
sources.VDD = [["M9", 33.360, 31.460], ["M9", 83.360, 31.460], ["M9", 133.360, 31.460], ["M9", 183.360, 31.460], ["M9", 233.360, 31.460], ["M9", 33.360, 81.460], ["M9", 83.360, 81.460], ["M9", 133.360, 81.460], ["M9", 183.360, 81.460], ["M9", 233.360, 81.460], ["M9", 33.360, 131.460], ["M9", 83.360, 131.460], ["M9", 133.360, 131.460], ["M9", 183.360, 131.460], ["M9", 233.360, 131.460]]
sources.VSS = [["M9", 55.160, 56.460], ["M9", 105.160, 56.460], ["M9", 155.160, 56.460], ["M9", 205.160, 56.460], ["M9", 255.160, 56.460], ["M9", 55.160, 106.460], ["M9", 105.160, 106.460], ["M9", 155.160, 106.460], ["M9", 205.160, 106.460], ["M9", 255.160, 106.460], ["M9", 55.160, 156.460], ["M9", 105.160, 156.460], ["M9", 155.160, 156.460], ["M9", 205.160, 156.460], ["M9", 255.160, 156.460]]
