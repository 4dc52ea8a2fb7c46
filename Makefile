# ==============================================================================
# Makefile
# Build and check targets of the point clusterer
# ==============================================================================

THREADS ?= 8
LANES   ?= 2
PYTHON  ?= python3

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------

# The 850 MHz grade is the default product. Each grade builds in a folder of
# its own, and the constraints take the core period from the environment.
GRADE ?= 850mhz

ifeq ($(GRADE),850mhz)
CORE_PERIOD_PS := 1176
CORE_PERIOD_NS := 1.176
GRADE_LABEL    := 850 MHz
GRADE_NAME     := pcl
BUILD          := build
FLOW_VTS       := L R
else ifeq ($(GRADE),1ghz)
CORE_PERIOD_PS := 1000
CORE_PERIOD_NS := 1.000
GRADE_LABEL    := 1 GHz
GRADE_NAME     := pcl_1ghz
BUILD          := build/1ghz
FLOW_VTS       := L R SL
PLACE_DONT_USE := *_ASAP7_75t_SL
else
$(error GRADE is 850mhz or 1ghz, not $(GRADE))
endif

export GRADE
export PCL_CORE_PERIOD_PS := $(CORE_PERIOD_PS)
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_DESIGN   := $(if $(filter 1ghz,$(GRADE)),$(BUILD)/design.json)

FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pcl/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/pcl/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/pcl/base
STAMPS       := $(FLOW_WORK)/stamps

FLOW_SDC   := constraints/pcl_func.sdc
LAYOUT_SDC := constraints/pcl_layout.sdc
PLATFORM  := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Synthesis maps to LVT and RVT in both grades. The 1 GHz layout may also
# swap cells on failing paths to SLVT.
VTS            := L R
TECH_LEF       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,$(FLOW_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
MACRO_LIBS     := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
SLOW_CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

include tools/tools.mk

.PHONY: all synth place cts grt route recover eco finish pictures views handoff check-views check-views-bad check-abstract-fault equivalence ci ci-bench check-place-fault check-floorplan check-floorplan-fault early signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: finish views check-floorplan $(GRADE_DESIGN)

# The 1 GHz grade's sign-off reads the design description with its period.
$(BUILD)/design.json: design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]; \
	  sys.exit("no clk_core in design.json") if len(clocks) != 1 else None; \
	  clocks[0].update(period_ns=float(sys.argv[3]), target_ns=float(sys.argv[3])); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(CORE_PERIOD_NS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the content of its inputs changes, so a stage
# is redone after an edit and not after a checkout or a touch.
define content_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
PLACE_INPUTS := $(FLOW_SDC) $(LAYOUT_SDC) flow/config.mk tools/tools.mk \
                $(addprefix flow/,pins.tcl floorplan.tcl macros.tcl scan_swap.tcl pdn.tcl reserve_m7.tcl scan_stitch.tcl revision_ties.tcl \
                  spares.tcl global_place.tcl write_def.tcl)

$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES) VTS=$(VTS) PERIOD=$(CORE_PERIOD_PS))

$(STAMPS)/place.sum: $(FLOW_WORK)/synth/pcl.v FORCE
	$(call content_stamp,$(FLOW_WORK)/synth/pcl.v $(PLACE_INPUTS),VTS=$(VTS) FLOW_VTS=$(FLOW_VTS) PERIOD=$(CORE_PERIOD_PS)$(if $(PLACE_DONT_USE), PLACE_DONT_USE=$(PLACE_DONT_USE)))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(FLOW_WORK)/synth/pcl.v

$(FLOW_WORK)/synth/pcl.v: $(STAMPS)/synth.sum
	$(call synthesize,$@)

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

# The layout starts over from the netlist whenever the netlist or a setting
# changes, since the flow's own make goes by file dates. The placement's
# repair times ideal clocks, so the cells of PLACE_DONT_USE (the 1 GHz grade's
# SLVT) wait for the repairs on the built tree.
place: $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed_timing.rpt $(FLOW_WORK)/placed.png

$(FLOW_WORK)/placed.def: $(STAMPS)/place.sum
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_WORK)/synth/pcl.v $(FLOW_RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(LAYOUT_SDC))' > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v) \
	  $(if $(PLACE_DONT_USE),DONT_USE_CELLS="$(SYNTH_DONT_USE) $(PLACE_DONT_USE)") place
	ODB=$(abspath $(FLOW_RESULTS))/3_place.odb DEF=$(abspath $@) $(PNR_RUN) flow/write_def.tcl

# The placed report fails on an illegal macro or an unconnected supply pin,
# and its log on a constraint that matches nothing or an endpoint, port or
# register pin left unconstrained.
# report_placed SDC,REPORT,LOG_STEM
define report_placed
	$(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v) SDC_FILE=$(abspath $(1)) \
	  RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=$(3) \
	  REPORT_FILE=$(abspath $(2)) run > /dev/null && \
	if grep -E '$(PNR_LOOSE_CONSTRAINTS)' $(FLOW_LOGS)/$(3).log; then \
	  echo "report_placed: constraints that match nothing or leave paths unconstrained"; exit 1; fi
endef

$(FLOW_WORK)/placed_timing.rpt: $(FLOW_WORK)/placed.def
	$(call report_placed,$(FLOW_SDC),$@,3_report_placed)

# The placed report must fail on constraints that lose the fabric's input
# delay and name a pin that does not exist.
check-place-fault: $(FLOW_WORK)/placed.def
	sed -e '/^set_input_delay .*\$$fabric_in$$/d' -e '$$a set_false_path -from [get_pins no_such_cell/Y]' \
	  $(FLOW_SDC) > $(FLOW_WORK)/loose.sdc
	if ( $(call report_placed,$(FLOW_WORK)/loose.sdc,$(FLOW_WORK)/loose_timing.rpt,3_report_loose) ) \
	  > $(FLOW_WORK)/loose.log 2>&1; then echo "report_placed passed loose constraints"; exit 1; fi
	grep -E "pin 'no_such_cell/Y' not found" $(FLOW_WORK)/loose.log
	grep -E '^Warning: There (is|are) 1 input ports? missing set_input_delay' $(FLOW_WORK)/loose.log

# The router writes no pictures, so OpenROAD draws one from the DEF.
$(FLOW_WORK)/placed.png: $(FLOW_WORK)/placed.def
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$< IMAGE=$(abspath $@) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_WORK)/placed_picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --netlist $(FLOW_WORK)/synth/pcl.v --config flow/config.mk \
	$(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

check-floorplan: $(FLOW_WORK)/placed.def
	$(CHECK_FLOORPLAN) --def $<

# The check must fail on a copy of the layout whose first grid bank is turned
# by 180 degrees.
check-floorplan-fault: $(FLOW_WORK)/placed.def
	sed '0,/\(fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]*/s//\1 S/' $< > $(FLOW_WORK)/turned_bank.def
	if $(CHECK_FLOORPLAN) --def $(FLOW_WORK)/turned_bank.def > $(FLOW_WORK)/turned_bank.log; then \
	  echo "check_floorplan passed a turned grid bank"; exit 1; fi
	grep '^FAIL  macros .* is S' $(FLOW_WORK)/turned_bank.log

early: $(FLOW_WORK)/placed.def $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_WORK)/early

# ------------------------------------------------------------------------------
# Clock tree, routing, ECO and finishing
# ------------------------------------------------------------------------------

# Each stage starts from the saved database of the one before it and is redone
# when that database or the content of its own scripts changes.
FLOW_MAKE = $(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v)

CTS_INPUTS    := flow/config.mk tools/tools.mk $(FLOW_SDC) $(LAYOUT_SDC) \
                 $(addprefix flow/,cts_prepare.tcl cts_finish.tcl scan_order.tcl clock_balance.tcl)
GRT_INPUTS    := flow/config.mk
ROUTE_INPUTS  := flow/config.mk
RECOVER_INPUTS := flow/config.mk $(FLOW_SDC) $(LAYOUT_SDC) flow/vt_recover.tcl
ECO_INPUTS    := flow/config.mk $(FLOW_SDC) $(LAYOUT_SDC) flow/eco.tcl flow/clock_balance.tcl
FINISH_INPUTS := flow/config.mk flow/final_rc.tcl

$(STAMPS)/%.sum: FORCE
	$(call content_stamp,$($(shell echo $* | tr a-z A-Z)_INPUTS),)

cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/grt_congestion.png
route: $(FLOW_RESULTS)/5_2_detail.odb
recover: $(FLOW_RESULTS)/5_2_recovered.odb
eco: $(FLOW_RESULTS)/5_route.odb
finish: $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/routed.png $(FLOW_WORK)/grt_congestion.png

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_WORK)/placed.def $(STAMPS)/cts.sum
	$(FLOW_MAKE) do-cts

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sum
	$(FLOW_MAKE) do-5_1_grt
	grep -E 'GRT-0096|^Total ' -A0 $(FLOW_LOGS)/5_1_grt.log | tail -2

# The congestion over the bank field, drawn by OpenROAD's own global router
# from the DEF of the globally routed design, with the usage of its routing
# cells outside the macros.
$(FLOW_WORK)/grt.def: $(FLOW_RESULTS)/5_1_grt.odb
	ODB=$(abspath $<) DEF=$(abspath $@) $(PNR_RUN) flow/write_def.tcl > $(FLOW_WORK)/grt_def.log 2>&1

$(FLOW_WORK)/grt_congestion.png: $(FLOW_WORK)/grt.def flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$< IMAGE=$(abspath $@) \
	  openroad -no_splash -gui -threads $(THREADS) flow/congestion_picture.tcl > $(FLOW_WORK)/grt_congestion.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/grt_congestion.log; exit 1; }
	grep '^congestion:' $(FLOW_WORK)/grt_congestion.log

$(FLOW_RESULTS)/5_2_detail.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sum
	$(FLOW_MAKE) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

# The leakage recovery swaps cells of the routed design to slower threshold
# voltages of the same footprint where their paths keep the setup and hold
# aims; no wire changes.
$(FLOW_RESULTS)/5_2_recovered.odb: $(FLOW_RESULTS)/5_2_detail.odb $(STAMPS)/recover.sum
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/vt_recover.tcl) RUN_LOG_NAME_STEM=5_recover \
	  RECOVER_IN=$(abspath $<) RECOVER_OUT=$(abspath $@) \
	  RECOVER_REPORT=$(abspath $(FLOW_WORK))/recover.rpt RECOVER_SPEF=$(abspath $(FLOW_WORK))/recover.spef run

# The ECO always runs. It repairs what the extracted timing of the routed
# design still misses, routes the change, and copies the database unchanged
# when nothing misses. Filler cells follow it.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_recovered.odb $(STAMPS)/eco.sum
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_IN=$(abspath $<) ECO_OUT=$(abspath $(FLOW_RESULTS))/5_2_route.odb \
	  ECO_REPORT=$(abspath $(FLOW_WORK))/eco.rpt ECO_SPEF=$(abspath $(FLOW_WORK))/eco.spef run
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/finish.sum
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.gds

$(FLOW_WORK)/routed.png: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$< IMAGE=$(abspath $@) SHOW=routes \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_WORK)/routed_picture.log 2>&1

# Small copies of the layout pictures for the run records
pictures: $(FLOW_WORK)/routed.png $(FLOW_WORK)/grt_congestion.png
	magick $(FLOW_WORK)/routed.png -resize 640x -colors 128 -strip runs/$(GRADE_NAME)_layout.png
	magick $(FLOW_WORK)/grt_congestion.png -resize 640x -colors 128 -strip runs/$(GRADE_NAME)_congestion.png

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# An ECO is named by its folder in eco/ and builds under build/eco/NAME from
# the signed database, which make brings up to date first. Its RTL patch
# applies to a copy of rtl/ there, which synthesis reads in place of the
# committed RTL.
ECO_PATCH           ?= eco/drill/patch.tcl
METAL_ECO_NAME      := $(notdir $(patsubst %/,%,$(dir $(ECO_PATCH))))
METAL_ECO_WORK      := $(BUILD)/eco/$(METAL_ECO_NAME)
METAL_ECO_VARIANT   := metal_eco
METAL_ECO_RESULTS   := $(METAL_ECO_WORK)/results/asap7/pcl/$(METAL_ECO_VARIANT)
METAL_ECO_RTL_PATCH := $(wildcard $(dir $(ECO_PATCH))rtl.patch)
METAL_ECO_INPUTS    := $(ECO_PATCH) flow/metal_eco.tcl flow/config.mk $(FLOW_SDC) $(LAYOUT_SDC) $(FLOW_RESULTS)/6_final.odb

METAL_ECO_MAKE = $(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v) \
	WORK_HOME=$(abspath $(METAL_ECO_WORK)) FLOW_VARIANT=$(METAL_ECO_VARIANT)

.PHONY: metal-eco metal-eco-bad signoff-eco

metal-eco: $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_WORK)/synth/pcl.v $(METAL_ECO_WORK)/design.json

$(METAL_ECO_WORK)/metal_eco.sum: $(FLOW_RESULTS)/6_final.gds FORCE
	$(call content_stamp,$(METAL_ECO_INPUTS),)

# The patch is made on a copy of the signed database, and the flow's own final
# report and GDS steps then run on the result in the ECO's variant.
$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_WORK)/metal_eco.sum
	rm -rf $(METAL_ECO_WORK)/results $(METAL_ECO_WORK)/logs $(METAL_ECO_WORK)/reports $(METAL_ECO_WORK)/objects
	mkdir -p $(METAL_ECO_RESULTS)
	date +%s > $(METAL_ECO_WORK)/started
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_ECO_RESULTS)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_ECO_RESULTS)/6_0_base.sdc
	$(METAL_ECO_MAKE) RUN_SCRIPT=$(abspath flow/metal_eco.tcl) RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_REPORT=$(abspath $(METAL_ECO_WORK))/eco.rpt \
	  ECO_SPEF=$(abspath $(METAL_ECO_WORK))/eco.spef run
	cp $(METAL_ECO_RESULTS)/6_0_base.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_RESULTS)/6_0_base.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(METAL_ECO_MAKE) do-6_report do-gds
	echo "stage time     $$(( $$(date +%s) - $$(cat $(METAL_ECO_WORK)/started) )) s" | tee -a $(METAL_ECO_WORK)/eco.rpt

$(METAL_ECO_RESULTS)/6_final.def: $(METAL_ECO_RESULTS)/6_final.gds

$(METAL_ECO_WORK)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS) $(METAL_ECO_RTL_PATCH),LANES=$(LANES) VTS=$(VTS) PERIOD=$(CORE_PERIOD_PS))

$(METAL_ECO_WORK)/synth/pcl.v: RTL_FILES := $(addprefix $(METAL_ECO_WORK)/,$(RTL_FILES))
$(METAL_ECO_WORK)/synth/pcl.v: $(METAL_ECO_WORK)/synth.sum
	rm -rf $(METAL_ECO_WORK)/rtl
	cp -r rtl $(METAL_ECO_WORK)/rtl
	$(if $(METAL_ECO_RTL_PATCH),patch -d $(METAL_ECO_WORK) -p1 --fuzz=0 --no-backup-if-mismatch < $(METAL_ECO_RTL_PATCH))
	$(call synthesize,$@)

# The ECO's design description names the patched copy of the RTL.
$(METAL_ECO_WORK)/design.json: design.json
	mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[3] + "/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@ $(METAL_ECO_WORK)

# The stage must refuse a patch that names a missing cell or pin, connects a
# pin that is already connected, makes a cell or leaves an input open.
METAL_ECO_BAD := $(BUILD)/eco/bad

# refuses CASE,PATCH LINES,MESSAGE
define metal_eco_refuses
	printf '$(2)\n' > $(METAL_ECO_BAD)/$(1).tcl
	if $(METAL_ECO_MAKE) WORK_HOME=$(abspath $(METAL_ECO_BAD)) RUN_SCRIPT=$(abspath flow/metal_eco.tcl) \
	     RUN_LOG_NAME_STEM=6_0_$(1) ECO_PATCH=$(abspath $(METAL_ECO_BAD))/$(1).tcl \
	     ECO_REPORT=$(abspath $(METAL_ECO_BAD))/$(1).rpt ECO_SPEF=$(abspath $(METAL_ECO_BAD))/$(1).spef run \
	     > $(METAL_ECO_BAD)/$(1).log 2>&1; then \
	  echo "metal_eco passed the patch $(1).tcl"; exit 1; fi
	grep -F '$(3)' $(METAL_ECO_BAD)/$(1).log
endef

metal-eco-bad: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(METAL_ECO_BAD)
	mkdir -p $(METAL_ECO_BAD)/results/asap7/pcl/$(METAL_ECO_VARIANT)
	cp $(FLOW_RESULTS)/6_final.odb $(METAL_ECO_BAD)/results/asap7/pcl/$(METAL_ECO_VARIANT)/6_0_base.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(METAL_ECO_BAD)/results/asap7/pcl/$(METAL_ECO_VARIANT)/6_0_base.sdc
	$(call metal_eco_refuses,missing_cell,eco_disconnect u_regs.no_such_cell A,no cell u_regs.no_such_cell)
	$(call metal_eco_refuses,missing_pin,eco_disconnect u_regs.u_cg_unit.u_icg Z,has no pin Z)
	$(call metal_eco_refuses,connected,eco_net eco_extra\neco_connect u_regs.u_cg_unit.u_icg ENA eco_extra,is already on net)
	$(call metal_eco_refuses,new_cell,eco_cell u_regs.eco_inverter INVx1_ASAP7_75t_R,eco_cell is not a patch command)
	$(call metal_eco_refuses,open_input,eco_disconnect u_regs.u_cg_unit.u_icg ENA,u_regs.u_cg_unit.u_icg/ENA is left open)

signoff-eco: metal-eco
	signoff run signoff/pcl_$(METAL_ECO_NAME).toml --only frozen,equiv,rtl,structure,routing,drc,lvs,slack \
	  --out $(METAL_ECO_WORK)/signoff -j 4

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Each corner's timing model and parasitics are written in a session of their
# own, from the constraints less their port drivers. The views of the 1 GHz
# grade carry the grade in their names and in the Liberty library's name.
VIEW_NAME := $(GRADE_NAME)
VIEWS     := $(FLOW_WORK)/views
VIEW_LIST := $(addprefix $(VIEW_NAME),.gds .gds.gz .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib _ss.spef _ff.spef)

# The views that the top level takes are committed, and the sign-off compares
# each with the one just built ([[rebuilt]]).
HANDOFF_DIR  := $(if $(filter 1ghz,$(GRADE)),views/1ghz,views)
HANDOFF_LIST := $(addprefix $(VIEW_NAME),.gds.gz .lef .v _func.sdc _shift.sdc _ss.lib _ff.lib)

views: $(addprefix $(VIEWS)/,$(VIEW_LIST))

# The stream writer dates every structure with the time of the run; the
# hand-off copy has fixed dates, so that two builds of one layout are equal.
$(VIEWS)/$(VIEW_NAME).gds: $(FLOW_RESULTS)/6_final.gds scripts/gds_dates.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/gds_dates.py $< $@

$(VIEWS)/$(VIEW_NAME).gds.gz: $(VIEWS)/$(VIEW_NAME).gds
	gzip -n -9 -c $< > $@

# Copy the built hand-off views for a commit.
handoff: $(addprefix $(VIEWS)/,$(HANDOFF_LIST))
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_LIST)) $(HANDOFF_DIR)/

$(VIEWS)/$(VIEW_NAME).v: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(FLOW_RESULTS)/6_final.v $@

# The constraints of each mode go out with the grade's period written in, so
# that a top level reading them needs no variable of this build.
$(VIEWS)/$(VIEW_NAME)_%.sdc: constraints/pcl_%.sdc scripts/write_view_sdc.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/write_view_sdc.py --period-ps $(CORE_PERIOD_PS) --grade "$(GRADE_LABEL)" $< $@

$(VIEWS)/no_drivers.sdc: $(FLOW_SDC)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/$(VIEW_NAME)_%.lib $(VIEWS)/$(VIEW_NAME)_%.spef: $(FLOW_RESULTS)/6_final.gds $(VIEWS)/no_drivers.sdc flow/views.tcl
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$* \
	  VIEW_CORNER=$* VIEW_NAME=$(VIEW_NAME) VIEW_SDC=$(abspath $(VIEWS))/no_drivers.sdc VIEW_DIR=$(abspath $(VIEWS)) run

$(VIEWS)/$(VIEW_NAME).lef: $(FLOW_RESULTS)/6_final.gds flow/abstract.tcl
	$(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract \
	  VIEW_NAME=$(VIEW_NAME) VIEW_DIR=$(abspath $(VIEWS)) run

# The views' check reads each grade's constraints and timing models, and must
# fail on the other grade's files.
CHECK_VIEWS = $(PYTHON) scripts/check_views.py

check-views: $(addprefix $(VIEWS)/,$(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc $(VIEW_NAME)_ss.lib $(VIEW_NAME)_ff.lib)
	$(CHECK_VIEWS) --grade "$(GRADE_LABEL)" --period-ps $(CORE_PERIOD_PS) --name $(VIEW_NAME) $^

check-views-bad:
	mkdir -p $(BUILD)/checks/bad
	if $(CHECK_VIEWS) --grade "1 GHz" --period-ps 1000 --name pcl_1ghz views/pcl_func.sdc views/pcl_ss.lib \
	     > $(BUILD)/checks/bad/views.log; then \
	  cat $(BUILD)/checks/bad/views.log; echo "check_views passed the 850 MHz views as the 1 GHz grade's"; exit 1; fi
	grep -E '^FAIL  view_period .*pcl_func.sdc.* 1176 ps, not 1000' $(BUILD)/checks/bad/views.log
	grep -E '^FAIL  view_library .*pcl_ss.lib.* pcl_ss, not pcl_1ghz_ss' $(BUILD)/checks/bad/views.log
	for mode in func shift layout; do \
	  echo "source constraints/pcl_$$mode.sdc" > $(BUILD)/checks/bad/unset_$$mode.tcl; \
	  if env -u PCL_CORE_PERIOD_PS openroad -no_splash -exit $(BUILD)/checks/bad/unset_$$mode.tcl \
	       > $(BUILD)/checks/bad/unset_$$mode.log 2>&1; then \
	    echo "pcl_$$mode.sdc was read without a core period"; exit 1; fi; \
	  grep 'PCL_CORE_PERIOD_PS is not set' $(BUILD)/checks/bad/unset_$$mode.log || exit 1; \
	done

# The abstract's check must fail on an abstract that blocks all of M7.
check-abstract-fault: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(FLOW_WORK)/abstract_fault
	if $(FLOW_MAKE) RUN_SCRIPT=$(abspath flow/abstract.tcl) RUN_LOG_NAME_STEM=7_abstract_fault ABSTRACT_FULL_M7=1 \
	     VIEW_NAME=$(VIEW_NAME) VIEW_DIR=$(abspath $(FLOW_WORK))/abstract_fault run > $(FLOW_WORK)/abstract_fault.log 2>&1; then \
	  echo "the abstract's check passed an abstract with M7 blocked"; exit 1; fi
	grep 'M7 blockages cover reserved tracks' $(FLOW_WORK)/abstract_fault.log

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

# The checker refuses paths through the build link, so it runs in the real
# folder, with its inputs one folder below.
EQ_DIR = $(realpath $(FLOW_WORK))/equivalence

# The scan outputs become plain wires, since the RTL ties them low.
DROP_SCAN_OUT = import re, sys; \
  text = open(sys.argv[1]).read(); head, body = text.split(");", 1); \
  head = re.sub(r",?\s*\bscan_out\b", "", head); \
  body = body.replace("output [8:0] scan_out;", "wire [8:0] scan_out;", 1); \
  sys.exit("no scan_out port") if "wire [8:0] scan_out;" not in body else None; \
  open(sys.argv[2], "w").write(head + ");" + body)

equivalence: $(FLOW_WORK)/placed.def
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	ODB=$(abspath $(FLOW_RESULTS))/3_place.odb NETLIST=$(EQ_DIR)/placed.v $(PNR_RUN) flow/write_verilog.tcl \
	  > $(EQ_DIR)/write.log 2>&1 || { tail -20 $(EQ_DIR)/write.log; exit 1; }
	$(PYTHON) -c '$(DROP_SCAN_OUT)' $(EQ_DIR)/placed.v $(EQ_DIR)/in/net.v
	$(call equivalence_reference,$(EQ_DIR)/in/ref.v)
	cp -r $(FLOW_WORK)/synth/stages $(EQ_DIR)/in/stages
	$(call equivalence_job,$(EQ_DIR))
	$(call prove_equivalent,$(EQ_DIR))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Every step runs, whatever the ones before it gave, and the last line counts
# them.
CI_STEPS := ci-bench place check-place-fault check-floorplan check-floorplan-fault early equivalence check-views-bad

ci-bench: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench -j 8

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAIL  $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The checks read the layout that was signed off, even where the sources
# changed during the run, and every check runs whatever the ones before it
# gave. SIGNOFF_ARGS=--record writes runs/signoff.csv.
signoff:
	$(MAKE) clean-flow
	$(MAKE) all
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k $(addprefix -o ,$(wildcard $(STAMPS)/*.sum)) checks && exit $$status

clean-flow:
	rm -rf $(FLOW_WORK)
include scripts/checks.mk
