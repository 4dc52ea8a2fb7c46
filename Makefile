# ==============================================================================
# Makefile
# Build and check targets of the point clusterer
# ==============================================================================

THREADS ?= 8
LANES   ?= 2
PYTHON  ?= python3

BUILD        := build
FLOW_WORK    := $(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pcl/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/pcl/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/pcl/base
STAMPS       := $(FLOW_WORK)/stamps

FLOW_SDC  := constraints/pcl_func.sdc
PLATFORM  := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

VTS            := L R
TECH_LEF       := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,$(VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS     := $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_64x64.lef
MACRO_LIBS     := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
SLOW_CELL_LIBS := $(foreach vt,$(VTS),$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                    OA_$(vt)VT_SS_nldm_211120.lib.gz SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib, \
                    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

include tools/tools.mk

.PHONY: all synth place check-floorplan check-floorplan-fault early route signoff clean-flow FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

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
PLACE_INPUTS := $(FLOW_SDC) flow/config.mk tools/tools.mk \
                $(addprefix flow/,pins.tcl floorplan.tcl macros.tcl scan_swap.tcl pdn.tcl reserve_m7.tcl scan_stitch.tcl write_def.tcl)

$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),LANES=$(LANES) VTS=$(VTS))

$(STAMPS)/place.sum: $(FLOW_WORK)/synth/pcl.v FORCE
	$(call content_stamp,$(FLOW_WORK)/synth/pcl.v $(PLACE_INPUTS),VTS=$(VTS))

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
# changes, since the flow's own make goes by file dates.
place: $(FLOW_WORK)/placed.def $(FLOW_WORK)/placed_timing.rpt $(FLOW_WORK)/placed.png

$(FLOW_WORK)/placed.def: $(STAMPS)/place.sum
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_WORK)/synth/pcl.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v) place
	ODB=$(abspath $(FLOW_RESULTS))/3_place.odb DEF=$(abspath $@) $(PNR_RUN) flow/write_def.tcl

$(FLOW_WORK)/placed_timing.rpt: $(FLOW_WORK)/placed.def
	$(PNR_MAKE) SYNTH_NETLIST_FILES=$(abspath $(FLOW_WORK)/synth/pcl.v) \
	  RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_report_placed \
	  REPORT_FILE=$(abspath $@) run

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

early: $(FLOW_WORK)/placed.def
	signoff run signoff/pcl.toml --early $< --out $(FLOW_WORK)/early

# ------------------------------------------------------------------------------
# Later stages
# ------------------------------------------------------------------------------

route signoff:
	@echo "$@: this stage has no flow yet"; exit 1

clean-flow:
	rm -rf $(FLOW_WORK)
