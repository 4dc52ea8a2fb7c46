# ==============================================================================
# pcl.toml
# Sign-off configuration of the point clusterer
# ==============================================================================

include = "signoff/pcl.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/pcl/base/1_2_yosys.v"
def   = "build/flow/results/asap7/pcl/base/6_final.def"
gds   = "build/flow/results/asap7/pcl/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pcl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# Each rail is fed at the top level's bumps, taken as one point a bump on the
# block's M9 straps: 43.2 um apart along x (every other strap of the rail) in
# two rows 54 um apart. The VSS bumps of the north row are shifted by one
# strap, so that the record macros at the east edge have a VSS bump nearby.
sources.VDD = [["M9",  39.56, 32.4], ["M9",  82.76, 32.4], ["M9", 125.96, 32.4], ["M9", 169.16, 32.4], ["M9", 212.36, 32.4],
               ["M9",  39.56, 86.4], ["M9",  82.76, 86.4], ["M9", 125.96, 86.4], ["M9", 169.16, 86.4], ["M9", 212.36, 86.4]]
sources.VSS = [["M9",  28.76, 32.4], ["M9",  71.96, 32.4], ["M9", 115.16, 32.4], ["M9", 158.36, 32.4], ["M9", 201.56, 32.4],
               ["M9",  50.36, 86.4], ["M9",  93.56, 86.4], ["M9", 136.76, 86.4], ["M9", 179.96, 86.4], ["M9", 223.16, 86.4]]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_port.request", "u_cfg_port.ack", "u_cfg_port.report", "u_cfg_port.answer"]
reason = "levels of the four-phase register handshake and of the core reset report, each through a two-flop pcl_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.held_we", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "request fields held on the clk_cfg side from capture until the acknowledge is seen; the core reads them only in the access cycle that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_port.read_data"]
to     = ["u_cfg_port.cfg_rdata"]
reason = "read data held on the clk_core side while the acknowledge is high; cfg_rdata loads it when the synchronized acknowledge is first seen"
