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
