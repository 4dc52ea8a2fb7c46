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
	CTS_ARGS="$(PNR_CTS_ARGS)" \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# The tree builder spends skew on slack unless -max_skew bounds it. These
# options replace the flow's own clock tree options.
PNR_CTS_ARGS := -root_buf BUFx16f_ASAP7_75t_L \
                -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
                -max_skew 30

# Log lines of a constraint that matches nothing or of an unconstrained
# endpoint, port or register pin
PNR_LOOSE_CONSTRAINTS := ^\[WARNING STA-[0-9]+\] .*(not found|does nothing)|^Warning: There (is|are) [0-9]+ 

# A script of OpenROAD commands on the placed design
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(THREADS)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQ_EXE       := eqcheck
EQ_WALL_S    := 1200
EQ_CELL_LIBS  = $(SLOW_CELL_LIBS) $(MACRO_LIBS)

# reference OUT: the RTL as a flat word-level reference, without the scan
# outputs, which the RTL ties low and the netlist drives from the chains
define equivalence_reference
	mkdir -p $(dir $(1))
	$(SYNTH_EXE) ref --top pcl -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES) > $(1).log 2>&1 \
	  || { tail -20 $(1).log; exit 1; }
endef

# job FOLDER: the job file, with the inputs one folder below FOLDER. Both
# clocks are listed, so the pulse rule is off and crossings go unchecked.
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'pcl'" \
	  "verilog_design2_top: 'pcl'" \
	  "liberty_files: [$(shell echo $(EQ_CELL_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_cfg']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(1)/job.yaml
endef

# prove FOLDER: exit 0 only for a proof of equivalence
prove_equivalent = cd $(1) && $(EQ_EXE) --config job.yaml
