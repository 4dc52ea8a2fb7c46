# ==============================================================================
# pcl.toml
# Sign-off configuration of the point clusterer
# ==============================================================================

include = ["signoff/pcl.limits.toml", "signoff/pcl_common.toml"]
design  = "design.json"

[files]
synth = "build/flow/results/asap7/pcl/base/1_2_yosys.v"
def   = "build/flow/results/asap7/pcl/base/6_final.def"
gds   = "build/flow/results/asap7/pcl/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core period of the speed grade from PCL_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/pcl_func.sdc"]
vars = { PCL_CORE_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_shift.sdc"]
vars = { PCL_CORE_PERIOD_PS = "1176" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views that the top level takes are committed under views/ (make
# handoff), and each must equal the one just built. The SPEF files are not
# committed, and the flow's own GDS keeps the stream writer's dates, so only
# the date-fixed copy is compared.

[[rebuilt]]
committed = "views/pcl.gds.gz"
built     = "build/flow/views/pcl.gds.gz"

[[rebuilt]]
committed = "views/pcl.lef"
built     = "build/flow/views/pcl.lef"

[[rebuilt]]
committed = "views/pcl.v"
built     = "build/flow/views/pcl.v"

[[rebuilt]]
committed = "views/pcl_*.lib"
built     = "build/flow/views/pcl_*.lib"

[[rebuilt]]
committed = "views/pcl_*.sdc"
built     = "build/flow/views/pcl_*.sdc"

