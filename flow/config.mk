# ==============================================================================
# config.mk
# Layout flow settings of the point clusterer
# ==============================================================================

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = pcl
export DESIGN_NICKNAME = pcl
export PLATFORM        = asap7

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

# The netlist comes from synthesis ahead of the flow (SYNTH_NETLIST_FILES).
# Every stage times both modes at once, from the merged constraints. The
# hand-off timing models keep the scan enable free, as synthesis does.
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE      = $(PROJECT_DIR)/constraints/pcl_layout.sdc
export SCAN_EN_FREE  = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# The 1 GHz grade may also swap cells on failing paths to SLVT, from the
# tree's repair on (the placement's repair times ideal clocks, so the
# Makefile keeps SLVT out of it). LVT comes first, so the tree, ties and fill
# stay LVT in both grades.
ifeq ($(GRADE),1ghz)
export ASAP7_USE_VT = LVT RVT SLVT
else ifeq ($(GRADE),850mhz)
export ASAP7_USE_VT = LVT RVT
else
$(error GRADE is 850mhz or 1ghz)
endif
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core is sized for 53% starting utilization at 2:1. Its area is the
# synthesized cell area plus the 6,554 um2 of the eight macros, over 0.53.
# The height is the square root of half that area, rounded up to whole rows
# of 0.27 um, and the width is twice the height, a whole number of 0.054 um
# sites. The core stands 2.16 um inside the die on every side.
#
#   cells                8,288 um2, synthesis of release 1.3 at e3ad124
#   core needed          (8,288 + 6,554.24) / 0.53 = 28,004.2 um2
#   height               sqrt(28,004.2 / 2) = 118.33 um, 438.3 rows, so 439
#   core                 237.06 x 118.53 um, 28,098.7 um2, 52.82%
#   die                  241.38 x 122.85 um, 29,653.5 um2
#
# The 1 GHz grade's synthesis at 1.000 ns gives 8,453 um2 of cells, which
# start at 53.41% on this core, inside the 52.5 to 53.5% band, so the grade
# keeps the outline, pins, grid and bumps of the 850 MHz grade. Rounding its
# own need up, (8,453 + 6,554.24) / 0.53 = 28,315.5 um2, would give 441 rows
# at 52.93%.
export CORE_AREA = 2.16 2.16 239.22 120.69
export DIE_AREA  = 0 0 241.38 122.85

# The pins are placed by their own script right after the rows and tracks
# are made, so the flow's pin placement step only copies the database.
export FOOTPRINT_TCL      = $(PROJECT_DIR)/flow/pins.tcl
export PRE_FLOORPLAN_TCL  = $(PROJECT_DIR)/flow/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL      = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/reserve_m7.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl
export PRE_RESIZE_TCL        = $(PROJECT_DIR)/flow/revision_ties.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built of LVT buffers from BUFx12 down, with its skew bounded
# (tool options in the make include). Timing is repaired by the post hook,
# once the constraints have been read again against the built tree. The
# SRAMs are clocked four buffer levels ahead of the registers, which clears
# most of their 50 ps input hold at the fast corner and leaves about 120 ps
# of setup slack on their inputs at placement.
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts_finish.tcl
export FLOW_SDC_FILE          = $(SDC_FILE)
ifeq ($(GRADE),1ghz)
export MACRO_CLOCK_LEAD_PS    = fakeram_256x128 100 fakeregfile_64x64 80
else
export MACRO_CLOCK_LEAD_PS    = fakeram_256x128 80 fakeregfile_64x64 80
endif
export MACRO_CLOCK_GATE       = ICGx5_ASAP7_75t_L
export MACRO_CLOCK_TAP        = BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 5 ps, which leaves about 5 ps at the fast corner on
# extracted wires for the top level's flat timing. At 10 ps the tree and
# global route steps added 3,860 hold buffers, at 4 ps 2,980.
ifeq ($(GRADE),1ghz)
export SETUP_SLACK_MARGIN     = 20
export HOLD_SLACK_MARGIN      = 7
else
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 5
endif

# The ECO on the routed design repairs every path below these slacks in ps on
# extracted wires, and its hold repair aims 2 ps above the hold aim. Sign-off
# has read setup about 6 ps better and hold about 2 ps worse than the flow.
# The hold repair's cost rises steeply with its aim: on one routed layout of
# this netlist it added 148, 495 and 1,040 buffers for 2, 6 and 10 ps, and
# 1,152 of release 1.1's 1,560 ECO cells were hold buffers at 10 ps. These
# aims keep release 1.0's margins at sign-off (+50.2 ps setup, +7.3 ps hold):
# at 5 ps the 850 MHz layout signed off at +3.4 ps hold on the register
# port's write data inputs (run R25), and 7 ps gave +9.5 ps for 159 more
# hold buffers.
# The 1 GHz grade aims 5 ps over its +30 ps target: once the recovery has
# spent the slack above its own aim and the leaf balance has moved clocks,
# the ECO's aim is what sign-off reads (+30.1 ps signed on a layout of run G3
# whose ECO aimed 30 ps).
ifeq ($(GRADE),1ghz)
export ECO_SETUP_AIM          = 35
export ECO_HOLD_AIM           = 7
else
export ECO_SETUP_AIM          = 55
export ECO_HOLD_AIM           = 7
endif

# The leakage recovery on the routed design swaps a cell to a slower threshold
# voltage only where every path through it keeps this setup slack in ps on
# extracted wires, and no hold slack falls below the ECO's hold aim. The 1 GHz
# grade keeps 5 ps over its ECO aim, so that the ECO has only the routed leaf
# balance's loss to repair (about 10 ps in run R22) and not the recovery's,
# since its sign-off reads setup only a few ps better than the flow.
ifeq ($(GRADE),1ghz)
export RECOVER_SETUP_AIM      = 40
else
export RECOVER_SETUP_AIM      = 55
endif

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The record macros ship no layout, so they stay empty in the GDS like the
# grid banks.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl
export GDS_ALLOW_EMPTY      = fake.*
