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

# Clock-domain crossings (doc/plan.rst section 2). The core and AHB domains
# meet only in the register block, through four-phase request and
# acknowledge pairs on two-stage synchronisers, with the data held stable by
# the sender from the request until the acknowledge.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.cfg_req", "u_ahb_slave.creq_req", "u_csr.cfg_ack", "u_csr.creq_ack"]
reason = "request and acknowledge lines of the two register handshakes, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.first_stage"]
reason = "core reset input, synchronised for assertion and release (doc/interface.rst section 5)"

[[crossing]]
scheme = "reset"
from   = ["ahb_rst_n"]
to     = ["u_ahb_reset.first_stage", "u_ahb_reset.second_stage"]
reason = "AHB reset input, asserted asynchronously and released through a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from   = ["u_ahb_reset.second_stage", "u_core_reset.u_sync.second_stage"]
reason = "each domain's synchronised reset into a two-stage synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.shadow", "u_ahb_slave.creq_addr", "u_ahb_slave.creq_wdata", "u_ahb_slave.addr_write"]
reason = "configuration words and register request (address, write data, direction), held stable by the AHB side from its request until the acknowledge; the register block takes them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_csr.cack_rdata", "u_csr.cack_error"]
reason = "read data and error of a register answer, held stable by the core side until the request falls; the AHB side takes them only on the synchronised acknowledge"

[[crossing]]
scheme = "other"
from   = ["ahb_rst_n"]
to     = ["u_ahb_slave.phase", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp"]
reason = "the address phase also takes ahb_rst_n as a data input, so that an access in the first cycle after the release is held (doc/design_review.rst R2-3); ahb_rst_n is released synchronously to ahb_clk (doc/interface.rst section 5.2), and an assertion at any time leaves these registers settled long before the release"

# Power
[power]
workload = "test=workload"
# Bumps on M9, written by flow/bumps.tcl to build/final/bumps.toml for the present outline
sources.VDD = [["M9", 33.360, 31.460], ["M9", 83.360, 31.460], ["M9", 133.360, 31.460], ["M9", 183.360, 31.460], ["M9", 233.360, 31.460], ["M9", 33.360, 81.460], ["M9", 83.360, 81.460], ["M9", 133.360, 81.460], ["M9", 183.360, 81.460], ["M9", 233.360, 81.460], ["M9", 33.360, 131.460], ["M9", 83.360, 131.460], ["M9", 133.360, 131.460], ["M9", 183.360, 131.460], ["M9", 233.360, 131.460]]
sources.VSS = [["M9", 55.160, 56.460], ["M9", 105.160, 56.460], ["M9", 155.160, 56.460], ["M9", 205.160, 56.460], ["M9", 255.160, 56.460], ["M9", 55.160, 106.460], ["M9", 105.160, 106.460], ["M9", 155.160, 106.460], ["M9", 205.160, 106.460], ["M9", 255.160, 106.460], ["M9", 55.160, 156.460], ["M9", 105.160, 156.460], ["M9", 155.160, 156.460], ["M9", 205.160, 156.460], ["M9", 255.160, 156.460]]
