# ==============================================================================
# pcl_1ghz.toml
# Sign-off configuration of the 1 GHz speed grade
# ==============================================================================

include = ["signoff/pcl_1ghz.limits.toml", "signoff/pcl_common.toml"]
design  = "build/1ghz/design.json"

[files]
synth = "build/1ghz/flow/results/asap7/pcl/base/1_2_yosys.v"
def   = "build/1ghz/flow/results/asap7/pcl/base/6_final.def"
gds   = "build/1ghz/flow/results/asap7/pcl/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraints take the core period of the speed grade from PCL_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/pcl_func.sdc"]
vars = { PCL_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/pcl_shift.sdc"]
vars = { PCL_CORE_PERIOD_PS = "1000" }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The grade's views are committed under views/1ghz/ (make handoff GRADE=1ghz),
# and each must equal the one just built.

[[rebuilt]]
committed = "views/1ghz/pcl_1ghz.gds.gz"
built     = "build/1ghz/flow/views/pcl_1ghz.gds.gz"

[[rebuilt]]
committed = "views/1ghz/pcl_1ghz.lef"
built     = "build/1ghz/flow/views/pcl_1ghz.lef"

[[rebuilt]]
committed = "views/1ghz/pcl_1ghz.v"
built     = "build/1ghz/flow/views/pcl_1ghz.v"

[[rebuilt]]
committed = "views/1ghz/pcl_1ghz_*.lib"
built     = "build/1ghz/flow/views/pcl_1ghz_*.lib"

[[rebuilt]]
committed = "views/1ghz/pcl_1ghz_*.sdc"
built     = "build/1ghz/flow/views/pcl_1ghz_*.sdc"
