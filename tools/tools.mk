# ==============================================================================
# tools.mk
# Synthesis and layout tool commands
# ==============================================================================

SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flops map to DFFHQN, which has a scan twin, and scan flops and clock gates
# come only from the scan swap and the RTL.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesize OUT_NETLIST: run tools/synth.tcl on the RTL
define synthesize
	mkdir -p $(dir $(1))
	SYNTH_OUT=$(abspath $(1)) \
	SYNTH_REPORTS=$(abspath $(dir $(1))reports) \
	SYNTH_STAGES=$(abspath $(dir $(1))stages) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LANES=$(LANES) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_SOURCES="$(RTL_FILES)" \
	SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	SCAN_EN_FREE=1 \
	$(SYNTH_EXE) --run-record $(abspath $(dir $(1))run.json) tools/synth.tcl > $(dir $(1))synth.log 2>&1 \
	  || { tail -30 $(dir $(1))synth.log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The flow's own make, on the place-and-route tool; its netlist step only
# copies the synthesized netlist, which make must not try to remake.
PNR_MAKE = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# A script of OpenROAD commands on the placed design
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)
