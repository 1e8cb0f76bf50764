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
reason = "AHB reset input, asserted asynchronously into a two-stage synchroniser; its release is synchronous to ahb_clk and timed as an AHB input, with recovery and removal checked at both stages (constraints/func.sdc)"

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
reason = "the address phase also takes ahb_rst_n as a synchronous reset, so that an access in the first cycle after the release is held (doc/design_review.rst R2-3); ahb_rst_n is released synchronously to ahb_clk (doc/interface.rst section 5.2) and these paths are timed as an AHB input (1.0 ns, hold checked); only an assertion at any time is asynchronous, and it leaves these registers settled long before the release"

# Power
[power]
workload = "test=workload"
# Each SRAM is clocked only when accessed, so the kit's views give it about
# its duty times 2.69 mW. Added to every instance of a type: the specified
# active power (doc/plan.rst section 5.1.1) less the view's clock power of
# the type's least-active instance in the workload (make sram-duty: duty
# 0.1499 for a delay bank, 0.0439 for a lane store, 0.0435 for the pattern
# memory), rounded up to 0.01 mW
macro_mw.fakeram_256x128 = 2.10
macro_mw.fakeram7_128x64 = 1.09
macro_mw.fakeram_256x64  = 1.39
# Feed points on the M9 straps under each bump's landing, written by
# make power-sources from the layout's bumps.toml (flow/bumps.tcl)
sources.VDD = [
  ["M9", 12.160, 3.051], ["M9", 12.160, 4.851], ["M9", 12.160, 6.651], ["M9", 12.160, 8.451], ["M9", 12.160, 10.251], ["M9", 12.160, 12.051],
  ["M9", 6.160, 3.051], ["M9", 6.160, 4.851], ["M9", 6.160, 6.651], ["M9", 6.160, 8.451], ["M9", 6.160, 10.251], ["M9", 6.160, 12.051],
  ["M9", 114.160, 3.051], ["M9", 114.160, 4.851], ["M9", 114.160, 6.651], ["M9", 114.160, 8.451], ["M9", 114.160, 10.251], ["M9", 114.160, 12.051],
  ["M9", 108.160, 3.051], ["M9", 108.160, 4.851], ["M9", 108.160, 6.651], ["M9", 108.160, 8.451], ["M9", 108.160, 10.251], ["M9", 108.160, 12.051],
  ["M9", 102.160, 3.051], ["M9", 102.160, 4.851], ["M9", 102.160, 6.651], ["M9", 102.160, 8.451], ["M9", 102.160, 10.251], ["M9", 102.160, 12.051],
  ["M9", 210.160, 3.051], ["M9", 210.160, 4.851], ["M9", 210.160, 6.651], ["M9", 210.160, 8.451], ["M9", 210.160, 10.251], ["M9", 210.160, 12.051],
  ["M9", 204.160, 3.051], ["M9", 204.160, 4.851], ["M9", 204.160, 6.651], ["M9", 204.160, 8.451], ["M9", 204.160, 10.251], ["M9", 204.160, 12.051],
  ["M9", 60.160, 55.273], ["M9", 60.160, 57.073], ["M9", 60.160, 58.873], ["M9", 60.160, 60.673], ["M9", 60.160, 62.473], ["M9", 60.160, 64.273],
  ["M9", 60.160, 66.073], ["M9", 54.160, 55.273], ["M9", 54.160, 57.073], ["M9", 54.160, 58.873], ["M9", 54.160, 60.673], ["M9", 54.160, 62.473],
  ["M9", 54.160, 64.273], ["M9", 54.160, 66.073], ["M9", 162.160, 55.273], ["M9", 162.160, 57.073], ["M9", 162.160, 58.873], ["M9", 162.160, 60.673],
  ["M9", 162.160, 62.473], ["M9", 162.160, 64.273], ["M9", 162.160, 66.073], ["M9", 156.160, 55.273], ["M9", 156.160, 57.073], ["M9", 156.160, 58.873],
  ["M9", 156.160, 60.673], ["M9", 156.160, 62.473], ["M9", 156.160, 64.273], ["M9", 156.160, 66.073], ["M9", 258.160, 55.273], ["M9", 258.160, 57.073],
  ["M9", 258.160, 58.873], ["M9", 258.160, 60.673], ["M9", 258.160, 62.473], ["M9", 258.160, 64.273], ["M9", 258.160, 66.073], ["M9", 252.160, 55.273],
  ["M9", 252.160, 57.073], ["M9", 252.160, 58.873], ["M9", 252.160, 60.673], ["M9", 252.160, 62.473], ["M9", 252.160, 64.273], ["M9", 252.160, 66.073],
  ["M9", 12.160, 109.647], ["M9", 12.160, 111.447], ["M9", 12.160, 113.247], ["M9", 12.160, 115.047], ["M9", 12.160, 116.847], ["M9", 12.160, 118.647],
  ["M9", 12.160, 120.447], ["M9", 6.160, 109.647], ["M9", 6.160, 111.447], ["M9", 6.160, 113.247], ["M9", 6.160, 115.047], ["M9", 6.160, 116.847],
  ["M9", 6.160, 118.647], ["M9", 6.160, 120.447], ["M9", 114.160, 109.647], ["M9", 114.160, 111.447], ["M9", 114.160, 113.247], ["M9", 114.160, 115.047],
  ["M9", 114.160, 116.847], ["M9", 114.160, 118.647], ["M9", 114.160, 120.447], ["M9", 108.160, 109.647], ["M9", 108.160, 111.447], ["M9", 108.160, 113.247],
  ["M9", 108.160, 115.047], ["M9", 108.160, 116.847], ["M9", 108.160, 118.647], ["M9", 108.160, 120.447], ["M9", 102.160, 109.647], ["M9", 102.160, 111.447],
  ["M9", 102.160, 113.247], ["M9", 102.160, 115.047], ["M9", 102.160, 116.847], ["M9", 102.160, 118.647], ["M9", 102.160, 120.447], ["M9", 210.160, 109.647],
  ["M9", 210.160, 111.447], ["M9", 210.160, 113.247], ["M9", 210.160, 115.047], ["M9", 210.160, 116.847], ["M9", 210.160, 118.647], ["M9", 210.160, 120.447],
  ["M9", 204.160, 109.647], ["M9", 204.160, 111.447], ["M9", 204.160, 113.247], ["M9", 204.160, 115.047], ["M9", 204.160, 116.847], ["M9", 204.160, 118.647],
  ["M9", 204.160, 120.447], ["M9", 60.160, 164.020], ["M9", 60.160, 165.820], ["M9", 60.160, 167.620], ["M9", 60.160, 169.420], ["M9", 60.160, 171.220],
  ["M9", 60.160, 173.020], ["M9", 54.160, 164.020], ["M9", 54.160, 165.820], ["M9", 54.160, 167.620], ["M9", 54.160, 169.420], ["M9", 54.160, 171.220],
  ["M9", 54.160, 173.020], ["M9", 162.160, 164.020], ["M9", 162.160, 165.820], ["M9", 162.160, 167.620], ["M9", 162.160, 169.420], ["M9", 162.160, 171.220],
  ["M9", 162.160, 173.020], ["M9", 156.160, 164.020], ["M9", 156.160, 165.820], ["M9", 156.160, 167.620], ["M9", 156.160, 169.420], ["M9", 156.160, 171.220],
  ["M9", 156.160, 173.020], ["M9", 258.160, 164.020], ["M9", 258.160, 165.820], ["M9", 258.160, 167.620], ["M9", 258.160, 169.420], ["M9", 258.160, 171.220],
  ["M9", 258.160, 173.020], ["M9", 252.160, 164.020], ["M9", 252.160, 165.820], ["M9", 252.160, 167.620], ["M9", 252.160, 169.420], ["M9", 252.160, 171.220],
  ["M9", 252.160, 173.020],
]
sources.VSS = [
  ["M9", 63.160, 3.051], ["M9", 63.160, 4.851], ["M9", 63.160, 6.651], ["M9", 63.160, 8.451], ["M9", 63.160, 10.251], ["M9", 63.160, 12.051],
  ["M9", 57.160, 3.051], ["M9", 57.160, 4.851], ["M9", 57.160, 6.651], ["M9", 57.160, 8.451], ["M9", 57.160, 10.251], ["M9", 57.160, 12.051],
  ["M9", 51.160, 3.051], ["M9", 51.160, 4.851], ["M9", 51.160, 6.651], ["M9", 51.160, 8.451], ["M9", 51.160, 10.251], ["M9", 51.160, 12.051],
  ["M9", 159.160, 3.051], ["M9", 159.160, 4.851], ["M9", 159.160, 6.651], ["M9", 159.160, 8.451], ["M9", 159.160, 10.251], ["M9", 159.160, 12.051],
  ["M9", 153.160, 3.051], ["M9", 153.160, 4.851], ["M9", 153.160, 6.651], ["M9", 153.160, 8.451], ["M9", 153.160, 10.251], ["M9", 153.160, 12.051],
  ["M9", 261.160, 3.051], ["M9", 261.160, 4.851], ["M9", 261.160, 6.651], ["M9", 261.160, 8.451], ["M9", 261.160, 10.251], ["M9", 261.160, 12.051],
  ["M9", 255.160, 3.051], ["M9", 255.160, 4.851], ["M9", 255.160, 6.651], ["M9", 255.160, 8.451], ["M9", 255.160, 10.251], ["M9", 255.160, 12.051],
  ["M9", 9.160, 55.273], ["M9", 9.160, 57.073], ["M9", 9.160, 58.873], ["M9", 9.160, 60.673], ["M9", 9.160, 62.473], ["M9", 9.160, 64.273],
  ["M9", 9.160, 66.073], ["M9", 3.160, 55.273], ["M9", 3.160, 57.073], ["M9", 3.160, 58.873], ["M9", 3.160, 60.673], ["M9", 3.160, 62.473],
  ["M9", 3.160, 64.273], ["M9", 3.160, 66.073], ["M9", 111.160, 55.273], ["M9", 111.160, 57.073], ["M9", 111.160, 58.873], ["M9", 111.160, 60.673],
  ["M9", 111.160, 62.473], ["M9", 111.160, 64.273], ["M9", 111.160, 66.073], ["M9", 105.160, 55.273], ["M9", 105.160, 57.073], ["M9", 105.160, 58.873],
  ["M9", 105.160, 60.673], ["M9", 105.160, 62.473], ["M9", 105.160, 64.273], ["M9", 105.160, 66.073], ["M9", 213.160, 55.273], ["M9", 213.160, 57.073],
  ["M9", 213.160, 58.873], ["M9", 213.160, 60.673], ["M9", 213.160, 62.473], ["M9", 213.160, 64.273], ["M9", 213.160, 66.073], ["M9", 207.160, 55.273],
  ["M9", 207.160, 57.073], ["M9", 207.160, 58.873], ["M9", 207.160, 60.673], ["M9", 207.160, 62.473], ["M9", 207.160, 64.273], ["M9", 207.160, 66.073],
  ["M9", 63.160, 109.647], ["M9", 63.160, 111.447], ["M9", 63.160, 113.247], ["M9", 63.160, 115.047], ["M9", 63.160, 116.847], ["M9", 63.160, 118.647],
  ["M9", 63.160, 120.447], ["M9", 57.160, 109.647], ["M9", 57.160, 111.447], ["M9", 57.160, 113.247], ["M9", 57.160, 115.047], ["M9", 57.160, 116.847],
  ["M9", 57.160, 118.647], ["M9", 57.160, 120.447], ["M9", 51.160, 109.647], ["M9", 51.160, 111.447], ["M9", 51.160, 113.247], ["M9", 51.160, 115.047],
  ["M9", 51.160, 116.847], ["M9", 51.160, 118.647], ["M9", 51.160, 120.447], ["M9", 159.160, 109.647], ["M9", 159.160, 111.447], ["M9", 159.160, 113.247],
  ["M9", 159.160, 115.047], ["M9", 159.160, 116.847], ["M9", 159.160, 118.647], ["M9", 159.160, 120.447], ["M9", 153.160, 109.647], ["M9", 153.160, 111.447],
  ["M9", 153.160, 113.247], ["M9", 153.160, 115.047], ["M9", 153.160, 116.847], ["M9", 153.160, 118.647], ["M9", 153.160, 120.447], ["M9", 261.160, 109.647],
  ["M9", 261.160, 111.447], ["M9", 261.160, 113.247], ["M9", 261.160, 115.047], ["M9", 261.160, 116.847], ["M9", 261.160, 118.647], ["M9", 261.160, 120.447],
  ["M9", 255.160, 109.647], ["M9", 255.160, 111.447], ["M9", 255.160, 113.247], ["M9", 255.160, 115.047], ["M9", 255.160, 116.847], ["M9", 255.160, 118.647],
  ["M9", 255.160, 120.447], ["M9", 9.160, 164.020], ["M9", 9.160, 165.820], ["M9", 9.160, 167.620], ["M9", 9.160, 169.420], ["M9", 9.160, 171.220],
  ["M9", 9.160, 173.020], ["M9", 3.160, 164.020], ["M9", 3.160, 165.820], ["M9", 3.160, 167.620], ["M9", 3.160, 169.420], ["M9", 3.160, 171.220],
  ["M9", 3.160, 173.020], ["M9", 111.160, 164.020], ["M9", 111.160, 165.820], ["M9", 111.160, 167.620], ["M9", 111.160, 169.420], ["M9", 111.160, 171.220],
  ["M9", 111.160, 173.020], ["M9", 105.160, 164.020], ["M9", 105.160, 165.820], ["M9", 105.160, 167.620], ["M9", 105.160, 169.420], ["M9", 105.160, 171.220],
  ["M9", 105.160, 173.020], ["M9", 213.160, 164.020], ["M9", 213.160, 165.820], ["M9", 213.160, 167.620], ["M9", 213.160, 169.420], ["M9", 213.160, 171.220],
  ["M9", 213.160, 173.020], ["M9", 207.160, 164.020], ["M9", 207.160, 165.820], ["M9", 207.160, 167.620], ["M9", 207.160, 169.420], ["M9", 207.160, 171.220],
  ["M9", 207.160, 173.020],
]

# Runs linerate (doc/verification.rst section 4.10), back-to-back marked
# slices of one program, dr07 on the corrupt case, a slice that its lane
# aborts at a code word matching no table entry, short_runs, a marked
# slice whose bytes lie in many short packets, and dense_runs, marked slices
# in one-beat runs about the lead limit. They stand beside the
# twelve runs of design.json, which hold the most runs that a bench may have
[[extra_bench]]
top      = "cobalt_wme_tb"
files    = ["tb/cobalt_wme_tb_pkg.sv", "tb/ahb_lite_master.sv", "tb/cobalt_wme_tb.sv"]
plusargs = ["+test=linerate", "+test=dr07 +case=corrupt", "+test=short_runs", "+test=dense_runs"]
