# ==============================================================================
# pcl_common.toml
# Sign-off settings that both speed grades share
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

# The main bench never sees the register port reset act at the ports, so a
# port reset that never took effect would pass without this bench.
[[extra_bench]]
top      = "pcl_port_reset_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_64x64.sv", "tb/pcl_port_reset_tb.sv"]
plusargs = ["+reset_cycles=4"]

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

# The top level's supply bumps, one point each on the block's M9 straps: a
# staggered array of four rows 27 um apart, VSS and VDD rows in turn, with a
# bump on every other strap of the row's rail (43.2 um). The pattern is the
# one that doc/integration.rst section 4 asks of the top level.
sources.VDD = [["M9",  39.56,  48.6], ["M9",  82.76,  48.6], ["M9", 125.96,  48.6], ["M9", 169.16,  48.6], ["M9", 212.36,  48.6],
               ["M9",  39.56, 102.6], ["M9",  82.76, 102.6], ["M9", 125.96, 102.6], ["M9", 169.16, 102.6], ["M9", 212.36, 102.6]]
sources.VSS = [["M9",  28.76,  21.6], ["M9",  71.96,  21.6], ["M9", 115.16,  21.6], ["M9", 158.36,  21.6], ["M9", 201.56,  21.6],
               ["M9",  28.76,  75.6], ["M9",  71.96,  75.6], ["M9", 115.16,  75.6], ["M9", 158.36,  75.6], ["M9", 201.56,  75.6]]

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
