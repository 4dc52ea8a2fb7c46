# ==============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../tools/sim.mk

# The including makefile keeps its own default goal.
CHECKS_OUTER_GOAL := $(.DEFAULT_GOAL)

CHECKS      := $(BUILD)/checks
CHECK_CASES := tests/cases/checks
STDCELL_V   := $(PLATFORM)/verilog/stdcell
LIB_DIR     := $(PLATFORM)/lib/NLDM

.PHONY: checks check-stats check-stats-bad check-util check-util-bad check-clock check-clock-bad \
        check-xcheck check-xcheck-rtl check-xcheck-netlist check-xcheck-bad check-scan check-scan-bad \
        check-power check-power-bad check-intent check-intent-bad check-macro-clock check-macro-clock-bad \
        check-frames check-frames-bad check-revision check-revision-bad check-spares check-spares-bad \
        check-cfg-reset check-cfg-reset-bad check-hold check-hold-bad check-vt check-vt-bad checks-bad \
        report-hold-families report-hold-families-bad report-paths report-paths-bad

checks: check-stats check-util check-clock check-xcheck check-scan check-power check-intent check-macro-clock \
        check-frames check-revision check-spares check-cfg-reset check-hold check-vt check-views
checks-bad: check-stats-bad check-util-bad check-clock-bad check-xcheck-bad check-scan-bad check-power-bad \
            check-intent-bad check-macro-clock-bad check-frames-bad check-revision-bad check-spares-bad \
            check-cfg-reset-bad check-hold-bad check-vt-bad check-views-bad

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The newest of each view is checked: the final one once routing has written
# it, else the synthesized netlist and the placed layout.
FINAL_NETLIST  := $(FLOW_RESULTS)/6_final.v
FINAL_DEF      := $(FLOW_RESULTS)/6_final.def
FINAL_SPEF     := $(FLOW_RESULTS)/6_final.spef
SYNTH_NETLIST  := $(FLOW_WORK)/synth/pcl.v
PLACED_DEF     := $(FLOW_WORK)/placed.def
CHECK_NETLIST  ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(SYNTH_NETLIST))
CHECK_DEF      ?= $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF))

ALL_CELL_LEFS  := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_LEFS     := $(TECH_LEF) $(ALL_CELL_LEFS) $(MACRO_LEFS)
LEF_ARGS       := $(addprefix --lef ,$(CHECK_LEFS))

# corner_libs SS|TT|FF: every flavour of the cells, and the macros
corner_libs = $(foreach vt,L R SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib, \
                $(LIB_DIR)/asap7sc7p5t_$(group))) $(MACRO_LIBS)

OPENROAD_RUN = openroad -no_splash -threads 2 -exit

# show_report LOG: the script's own lines, or the log's end when it stopped
show_report = grep -E '^(layout|clock|power|PASS|INFO|FAIL|  (insertion|slew|earliest|latest|macro|senders|receivers|paths) )' $(1) \
	|| tail -20 $(1)

# ------------------------------------------------------------------------------
# Cell models for gate-level runs
# ------------------------------------------------------------------------------

# The kit models the RVT cells only. The LVT and SLVT cells behave alike, so
# run-time copies are renamed, without the primitives that the RVT files
# already define.
CELL_MODELS    := $(wildcard $(STDCELL_V)/asap7sc7p5t_*_RVT_TT_*.v) $(STDCELL_V)/empty.v
FLAVOUR_MODELS := $(foreach vt,L SL,$(foreach model,$(CELL_MODELS),$(CHECKS)/cells/$(vt)/$(notdir $(model))))

$(CHECKS)/cells/L/%.v: $(STDCELL_V)/%.v
	mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS)/cells/SL/%.v: $(STDCELL_V)/%.v
	mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

GATE_MODELS = $(CELL_MODELS) $(FLAVOUR_MODELS) $(wildcard tb/models/*.sv)

# Kit cells that the RTL instantiates: clock gates and revision ties
RTL_CELL_MODELS := $(STDCELL_V)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_V)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v

# file_list OUT,FILES
file_list = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# ------------------------------------------------------------------------------
# Gated flops and threshold voltage mix
# ------------------------------------------------------------------------------

check-stats:
	$(PYTHON) scripts/netlist_stats.py $(CHECK_NETLIST) $(LEF_ARGS)

check-stats-bad:
	mkdir -p $(CHECKS)/bad
	if $(PYTHON) scripts/netlist_stats.py $(CHECK_CASES)/stats_bad.v $(LEF_ARGS) > $(CHECKS)/bad/stats.log; then \
	  cat $(CHECKS)/bad/stats.log; echo "netlist_stats passed a netlist with 1 of 4 flops gated"; exit 1; fi
	grep -E '^FAIL  gated_flops_pct +25\.0 ' $(CHECKS)/bad/stats.log
	grep -E '^FAIL  slvt_cells_pct +66\.7 ' $(CHECKS)/bad/stats.log

# ------------------------------------------------------------------------------
# Threshold voltage by stage
# ------------------------------------------------------------------------------

# Netlists are written from the flow's saved databases, each stage that has
# one, so the SLVT cells can be credited to the stage that added them.
VT         := $(CHECKS)/vt
VT_STAGES  := place=3_place tree=4_cts grt=5_1_grt detail=5_2_detail recovered=5_2_recovered route=5_route final=6_final
VT_CHECK    = $(PYTHON) scripts/vt_mix.py $(LEF_ARGS) $(addprefix --tt-lib ,$(call corner_libs,TT)) \
              $(addprefix --ss-lib ,$(call corner_libs,SS))
VT_LIMITS  ?= --max-slvt-pct 32 --max-idle-pct 15 --max-quarter-pct 40

# Cell power at SS 0.63 V 100 C of the grade's windows, in mW for the
# workload, idle and quarter windows, as the power check measures it on the
# netlist of the hand-off views in runs W18 (850 MHz) and W19 (1 GHz). The
# power check's record of this build replaces them when it is of the checked
# netlist and corner. On any other netlist the ratios are estimates with
# their error. check-vt fails while the grade has neither figures here nor a
# record of the checked netlist at SS, because the TT windows of runs W10
# and W11 cannot stand in for them.
VT_SS_WINDOWS_850mhz := 3.982 0.761 1.396
VT_SS_WINDOWS_1ghz   := 4.818 0.967 1.721
VT_SS_RUN_850mhz     := run W18
VT_SS_RUN_1ghz       := run W19
VT_REFERENCE_850mhz  := views/pcl.v
VT_REFERENCE_1ghz    := views/1ghz/pcl_1ghz.v

# vt_windows FIGURES,REFERENCE,RUN: the options of the grade's windows
vt_windows = $(if $(1),--full-mw $(word 1,$(1)) --idle-mw $(word 2,$(1)) --quarter-mw $(word 3,$(1)) \
               --window-period-ps $(CORE_PERIOD_PS) --reference $(2) --windows-run "$(3)")
VT_POWER  ?= --require-windows $(call vt_windows,$(VT_SS_WINDOWS_$(GRADE)),$(VT_REFERENCE_$(GRADE)),$(VT_SS_RUN_$(GRADE))) \
             $(addprefix --measured ,$(wildcard $(POWER)/record.txt))

# vt_stage NAME,DATABASE: the stage's netlist, written again when the database
# is newer
vt_stage = odb=$(abspath $(FLOW_RESULTS))/$(2).odb; netlist=$(abspath $(VT))/$(1).v; \
  if [ -f $$odb ] && [ ! $$netlist -nt $$odb ]; then \
    ODB=$$odb NETLIST=$$netlist $(PNR_RUN) flow/write_verilog.tcl > $$netlist.log 2>&1 \
      || { rm -f $$netlist; tail -20 $$netlist.log; }; fi
stage_name     = $(word 1,$(subst =, ,$(stage)))
stage_database = $(word 2,$(subst =, ,$(stage)))

check-vt: THREADS = 2
check-vt:
	mkdir -p $(VT)
	$(foreach stage,$(VT_STAGES),$(call vt_stage,$(stage_name),$(stage_database));)
	$(VT_CHECK) $(CHECK_NETLIST) --period-ps $(CORE_PERIOD_PS) $(VT_POWER) $(VT_LIMITS) \
	  $(foreach stage,$(VT_STAGES),$(if $(wildcard $(FLOW_RESULTS)/$(stage_database).odb), \
	    --stage $(stage_name)=$(VT)/$(stage_name).v)) > $(VT)/report.txt; \
	  status=$$?; cat $(VT)/report.txt; exit $$status

# The first case has an SLVT hold buffer and an SLVT clock buffer at 25% SLVT,
# the second 57% SLVT and an idle window at a fifth of the workload.
# Power records of that netlist follow: one measured at a fifth must fail
# it, one of another netlist must be left for windows at an eighth, which
# give an estimate with its error, and one without an idle window must fail.
# One at TT must be left too, so that without SS windows the check fails, and
# one that names no corner must fail.
check-vt-bad:
	mkdir -p $(CHECKS)/bad
	if $(VT_CHECK) $(CHECK_CASES)/vt_bad.v > $(CHECKS)/bad/vt.log; then \
	  cat $(CHECKS)/bad/vt.log; echo "vt_mix passed an SLVT hold buffer and an SLVT clock buffer"; exit 1; fi
	grep -E '^FAIL  vt_clock_slvt +1  ' $(CHECKS)/bad/vt.log
	grep -E '^          clkbuf_0_clk \(BUFx4f_ASAP7_75t_SL, tree cell\)$$' $(CHECKS)/bad/vt.log
	grep -E '^FAIL  vt_hold_slvt +1  ' $(CHECKS)/bad/vt.log
	grep -E '^          hold1 \(BUFx2_ASAP7_75t_SL, hold buffer\)$$' $(CHECKS)/bad/vt.log
	grep -E '^PASS  slvt_cells_pct +25\.0  ' $(CHECKS)/bad/vt.log
	if $(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --stage first=$(CHECK_CASES)/vt_bad.v --stage last=$(CHECK_CASES)/vt_heavy.v \
	     --full-mw 4 --idle-mw 0.8 --quarter-mw 1 --reference $(CHECK_CASES)/vt_heavy.v > $(CHECKS)/bad/vt_heavy.log; then \
	  cat $(CHECKS)/bad/vt_heavy.log; echo "vt_mix passed 4 of 7 cells at SLVT"; exit 1; fi
	grep -E '^FAIL  slvt_cells_pct +57\.1  4 of 7 ' $(CHECKS)/bad/vt_heavy.log
	grep -E '^FAIL  power_idle_pct +20\.0  ' $(CHECKS)/bad/vt_heavy.log
	grep -E '^last +7 +4 +57\.1% +4 ' $(CHECKS)/bad/vt_heavy.log
	grep -E '^PASS  vt_(clock|hold)_slvt +0  ' $(CHECKS)/bad/vt_heavy.log
	grep -E '^first .*% \+/-1\.5 +[0-9.]+% \+/-1\.4 *$$' $(CHECKS)/bad/vt_heavy.log
	grep -E '^last .*% +measured +[0-9.]+% +measured$$' $(CHECKS)/bad/vt_heavy.log
	digest=$$(sha256sum $(CHECK_CASES)/vt_heavy.v | cut -c1-12); \
	  printf 'corner    SS 0.63 V 100 C for the standard cells\nnetlist   %s (sha256 %s)\nworkload 4.000\nidle 0.800\nquarter 1.000\n' \
	  $(CHECK_CASES)/vt_heavy.v $$digest > $(CHECKS)/bad/vt_record.txt
	sed 's/(sha256 [0-9a-f]*)/(sha256 000000000000)/' $(CHECKS)/bad/vt_record.txt > $(CHECKS)/bad/vt_record_other.txt
	grep -v '^idle ' $(CHECKS)/bad/vt_record.txt > $(CHECKS)/bad/vt_record_short.txt
	sed 's/^corner .*/corner    TT 0.7 V 25 C for the standard cells/' $(CHECKS)/bad/vt_record.txt > $(CHECKS)/bad/vt_record_tt.txt
	grep -v '^corner ' $(CHECKS)/bad/vt_record.txt > $(CHECKS)/bad/vt_record_no_corner.txt
	if $(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --max-slvt-pct 60 --measured $(CHECKS)/bad/vt_record.txt \
	     > $(CHECKS)/bad/vt_record.log; then \
	  cat $(CHECKS)/bad/vt_record.log; echo "vt_mix passed a measured idle window at a fifth of the workload"; exit 1; fi
	grep -E '^FAIL  power_idle_pct +20\.0  measured ' $(CHECKS)/bad/vt_record.log
	$(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --max-slvt-pct 60 --measured $(CHECKS)/bad/vt_record_other.txt \
	  --full-mw 4 --idle-mw 0.5 --quarter-mw 1 --reference $(CHECK_CASES)/vt_bad.v > $(CHECKS)/bad/vt_record_other.log \
	  || { cat $(CHECKS)/bad/vt_record_other.log; exit 1; }
	grep -E '^power +.*vt_record_other\.txt is of .*, so it is not used$$' $(CHECKS)/bad/vt_record_other.log
	grep -E '^PASS  power_idle_pct +12\.5  estimated \(\+/-1\.5 points\) ' $(CHECKS)/bad/vt_record_other.log
	if $(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --max-slvt-pct 60 --measured $(CHECKS)/bad/vt_record_short.txt \
	     > $(CHECKS)/bad/vt_record_short.log; then \
	  cat $(CHECKS)/bad/vt_record_short.log; echo "vt_mix passed a power record without an idle window"; exit 1; fi
	grep -E '^FAIL  vt_power_record +- +power record not read: .* no cell power for the idle window$$' \
	  $(CHECKS)/bad/vt_record_short.log
	if $(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --max-slvt-pct 60 --measured $(CHECKS)/bad/vt_record_tt.txt --require-windows \
	     > $(CHECKS)/bad/vt_record_tt.log; then \
	  cat $(CHECKS)/bad/vt_record_tt.log; echo "vt_mix passed without power windows at SS"; exit 1; fi
	grep -E '^power +.*vt_record_tt\.txt is at TT 0\.7 V 25 C, not SS 0\.63 V 100 C, so it is not used$$' \
	  $(CHECKS)/bad/vt_record_tt.log
	grep -E '^FAIL  vt_windows_ss +0  no windows .* at SS 0\.63 V 100 C given$$' $(CHECKS)/bad/vt_record_tt.log
	grep -E '^FAIL  power_idle_pct +-  not estimated, no power windows at SS 0\.63 V 100 C given$$' \
	  $(CHECKS)/bad/vt_record_tt.log
	if $(VT_CHECK) $(CHECK_CASES)/vt_heavy.v --max-slvt-pct 60 --measured $(CHECKS)/bad/vt_record_no_corner.txt \
	     > $(CHECKS)/bad/vt_record_no_corner.log; then \
	  cat $(CHECKS)/bad/vt_record_no_corner.log; echo "vt_mix passed a power record without a corner"; exit 1; fi
	grep -E '^FAIL  vt_power_record +- +power record not read: .* names no corner$$' $(CHECKS)/bad/vt_record_no_corner.log

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The layout is held to the list that the placement step wrote with the
# spares, and the final netlist is read along with the final layout.
SPARE_LIST  := $(FLOW_RESULTS)/spares.tsv
SPARE_BAD   := $(CHECKS)/bad/spares
SPARE_CHECK  = $(PYTHON) scripts/spare_report.py $(LEF_ARGS)

check-spares:
	$(SPARE_CHECK) --def $(CHECK_DEF) --list $(SPARE_LIST) $(addprefix --lib ,$(call corner_libs,TT)) \
	  $(if $(filter $(FINAL_DEF),$(CHECK_DEF)),--netlist $(FINAL_NETLIST))

# The hand-made case holds a fault of every kind. The copy of the layout has
# one spare moved by a site and another removed.
check-spares-bad:
	mkdir -p $(SPARE_BAD)
	if $(SPARE_CHECK) --def $(CHECK_CASES)/spares_bad.def --list $(CHECK_CASES)/spares_bad.tsv > $(SPARE_BAD)/case.log; then \
	  cat $(SPARE_BAD)/case.log; echo "spare_report passed spares that were moved, resized, removed and used"; exit 1; fi
	grep -E '^FAIL  spares_present +6  .* missing spare_c01_inv_1$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spares_unsized +1  .* spare_c01_nor2_1 is NOR2x2_ASAP7_75t_R$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spares_fixed +1  .* spare_c00_inv_1 is FIXED at \(10\.500, 10\.000\) N$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spares_tied +2  .* spare_c00_nand2_1/B on state, spare_c00_dff_1/CLK on clknet_leaf$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spares_open +1  .* spare_c00_nand2_1/Y drives patched$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spares_apart +3  .* spare_c00_dff_1/CLK on clock net clknet_leaf$$' $(SPARE_BAD)/case.log
	grep -E '^FAIL  spare_reach_um +39\.6  from u_far ' $(SPARE_BAD)/case.log
	awk '$$2 == "spare_c00_inv_1" { $$7 += 54 } $$2 != "spare_c00_inv_2"' $(CHECK_DEF) > $(SPARE_BAD)/layout.def
	if $(SPARE_CHECK) --def $(SPARE_BAD)/layout.def --list $(SPARE_LIST) > $(SPARE_BAD)/layout.log; then \
	  cat $(SPARE_BAD)/layout.log; echo "spare_report passed a layout with a spare moved and one removed"; exit 1; fi
	grep -E '^FAIL  spares_present +[0-9]+  .* missing spare_c00_inv_2$$' $(SPARE_BAD)/layout.log
	grep -E '^FAIL  spares_fixed +1  .* spare_c00_inv_1 is FIXED at ' $(SPARE_BAD)/layout.log
	if $(PYTHON) scripts/netlist_stats.py $(CHECK_CASES)/stats_spares.v $(LEF_ARGS) > $(SPARE_BAD)/stats.log; then \
	  cat $(SPARE_BAD)/stats.log; echo "netlist_stats passed a clocked spare flop outside a clock gate"; exit 1; fi
	grep -E '^FAIL  gated_flops_pct +66\.7  2 of 3 flops .* not counting 1 idle spare flops$$' $(SPARE_BAD)/stats.log

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# The target is the starting utilization: the first synthesis and the
# macros over the core. Placed and final figures are reported beside it.
UTIL_NETLIST ?= $(SYNTH_NETLIST)
UTIL_PLACED  ?= $(wildcard $(PLACED_DEF))
UTIL_FINAL   ?= $(wildcard $(FINAL_DEF))

check-util:
	$(PYTHON) scripts/utilization.py --netlist $(UTIL_NETLIST) --def $(CHECK_DEF) $(LEF_ARGS) \
	  $(addprefix --placed ,$(UTIL_PLACED)) $(addprefix --final ,$(UTIL_FINAL))

# util_bad CASE,DEF,FIGURE: the check must fail the cells of layout_bad.v on DEF
define util_bad
	if $(PYTHON) scripts/utilization.py --netlist $(CHECK_CASES)/layout_bad.v --def $(CHECK_CASES)/$(2) \
	     $(LEF_ARGS) > $(CHECKS)/bad/util_$(1).log; then \
	  cat $(CHECKS)/bad/util_$(1).log; echo "utilization passed a core filled to $(3)%"; exit 1; fi
	grep -E '^FAIL  utilization_pct +$(subst .,\.,$(3)) ' $(CHECKS)/bad/util_$(1).log
endef

# Both cores just outside the band passed the tolerance of 3 points that
# release 1.2 allowed.
check-util-bad:
	mkdir -p $(CHECKS)/bad
	$(call util_bad,sparse,layout_bad.def,6.30)
	$(call util_bad,high,util_high.def,53.85)
	$(call util_bad,low,util_low.def,51.22)

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------

# Each buffer is credited to the first of two stage layouts that holds it,
# after the clock tree and after detailed routing, and to the ECO when neither
# does. Detailed routing adds no cells, so its layout is the ECO's input.
HOLD         := $(CHECKS)/hold
HOLD_BAD     := $(CHECKS)/bad/hold
HOLD_NETLIST ?= $(FINAL_NETLIST)
HOLD_DEF     ?= $(FINAL_DEF)
HOLD_CHECK    = $(PYTHON) scripts/hold_report.py $(LEF_ARGS) $(addprefix --lib ,$(call corner_libs,SS))
HOLD_LIMITS  ?= --max sram=600 --max scan=300 --max all=2500

# stage_def NAME,DATABASE: the stage's DEF, written again when the database
# is newer and removed when it is missing
define stage_def
	odb=$(CURDIR)/$(FLOW_RESULTS)/$(2).odb; def=$(CURDIR)/$(HOLD)/$(1).def; \
	if [ ! -f $$odb ]; then rm -f $$def; \
	elif [ ! $$def -nt $$odb ]; then \
	  ODB=$$odb DEF=$$def $(PNR_RUN) flow/write_def.tcl > $$def.log 2>&1 || { rm -f $$def; tail -20 $$def.log; }; fi
endef

check-hold: THREADS = 2
check-hold:
	mkdir -p $(HOLD)
	$(call stage_def,tree,4_cts)
	$(call stage_def,route,5_2_detail)
	$(HOLD_CHECK) $(HOLD_NETLIST) --def $(HOLD_DEF) --stage tree=$(HOLD)/tree.def --stage route=$(HOLD)/route.def \
	  --last-stage eco $(HOLD_LIMITS) --pairs $(HOLD)/pairs.tsv --out $(HOLD)/report.txt

# The copy of the final netlist leaves the first hold buffer's output open,
# so neither it nor the buffers of its chain ahead of it reach an endpoint.
# The hand-made case has five SRAM input buffers, one of them into both
# macros, against a limit of four.
check-hold-bad:
	mkdir -p $(HOLD_BAD)
	awk '!done && /^ *BUF[A-Za-z0-9_]* hold[0-9]+ \(/ { found = 1 } \
	     found && !done && sub(/\.Y\([^)]*\)/, ".Y()") { done = 1 } 1' $(HOLD_NETLIST) > $(HOLD_BAD)/open.v
	[ $$(grep -c '\.Y()' $(HOLD_BAD)/open.v) -eq $$(( $$(grep -c '\.Y()' $(HOLD_NETLIST)) + 1 )) ]
	if $(HOLD_CHECK) $(HOLD_BAD)/open.v --def $(HOLD_DEF) > $(HOLD_BAD)/open.log; then \
	  cat $(HOLD_BAD)/open.log; echo "hold_report passed a hold buffer that drives nothing"; exit 1; fi
	grep -E '^FAIL  hold_sinks +[1-9][0-9]*  .* class: hold[0-9]+ reaches no endpoint' $(HOLD_BAD)/open.log
	if $(HOLD_CHECK) $(CHECK_CASES)/hold_limits.v --def $(CHECK_CASES)/hold_limits.def \
	     --max sram=4 --max scan=0 --max all=6 > $(HOLD_BAD)/limits.log; then \
	  cat $(HOLD_BAD)/limits.log; echo "hold_report passed 5 SRAM input buffers against a limit of 4"; exit 1; fi
	grep -E '^FAIL  hold_max_sram +5  buffers, SRAM input, at most 4$$' $(HOLD_BAD)/limits.log
	grep -E '^PASS  hold_max_scan +0  ' $(HOLD_BAD)/limits.log
	grep -E '^PASS  hold_max_all +6  ' $(HOLD_BAD)/limits.log
	grep -E '^INFO  hold_sram_grid +2  ' $(HOLD_BAD)/limits.log
	grep -E '^INFO  hold_sram_rclk +1  ' $(HOLD_BAD)/limits.log
	grep -E '^INFO  hold_sram_wclk +2  ' $(HOLD_BAD)/limits.log
	grep -E '^  u_record +wclk +3$$' $(HOLD_BAD)/limits.log
	grep -E '^ +1 +1 +1  hold_limits +u_launch +hold_limits +u_capture$$' $(HOLD_BAD)/limits.log
	grep -E '^PASS  hold_pairs +0  ' $(HOLD_BAD)/limits.log
	sed 's/hold6 (.A(launched)/hold6 (.A(1'"'"'b0)/' $(CHECK_CASES)/hold_limits.v > $(HOLD_BAD)/tied.v
	[ $$(grep -c "hold6 (.A(1'b0)" $(HOLD_BAD)/tied.v) -eq 1 ]
	if $(HOLD_CHECK) $(HOLD_BAD)/tied.v --def $(CHECK_CASES)/hold_limits.def > $(HOLD_BAD)/tied.log; then \
	  cat $(HOLD_BAD)/tied.log; echo "hold_report passed a register buffer with no launching point"; exit 1; fi
	grep -E '^FAIL  hold_pairs +1  .*: hold6 has no launching point$$' $(HOLD_BAD)/tied.log
	grep -E '^ +1  +untraced: hold6 has no launching point$$' $(HOLD_BAD)/tied.log

# ------------------------------------------------------------------------------
# Hold buffer families
# ------------------------------------------------------------------------------

# The largest register pair families of check-hold's pairs are timed at FF on
# the routed layout, each buffer's path from its launch point to its capture
# pin.
HOLD_SPEF       ?= $(FINAL_SPEF)
HOLD_FAMILIES   ?= 10
HOLD_FAMILY_ENV  = LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,FF)" SDC=$(FLOW_SDC) DEF=$(HOLD_DEF) \
                   SPEF=$(HOLD_SPEF) FAMILIES=$(HOLD_FAMILIES)

report-hold-families: check-hold
	$(HOLD_FAMILY_ENV) PAIRS=$(HOLD)/pairs.tsv $(OPENROAD_RUN) scripts/hold_families.tcl > $(HOLD)/families.log 2>&1; \
	  status=$$?; grep -E '^(layout|pairs|PASS|FAIL|INFO|  )' $(HOLD)/families.log || tail -20 $(HOLD)/families.log; \
	  exit $$status

# A line cut short fails before the layout is read. The first family's second
# buffer is given a capture pin of the third family, which no path through it
# reaches.
report-hold-families-bad:
	[ -s $(HOLD)/pairs.tsv ] || { echo "no $(HOLD)/pairs.tsv: run make check-hold first"; exit 1; }
	mkdir -p $(HOLD_BAD)
	head -1 $(HOLD)/pairs.tsv | cut -f1-4 > $(HOLD_BAD)/short.tsv
	if $(HOLD_FAMILY_ENV) PAIRS=$(HOLD_BAD)/short.tsv $(OPENROAD_RUN) scripts/hold_families.tcl \
	     > $(HOLD_BAD)/short.log 2>&1; then \
	  cat $(HOLD_BAD)/short.log; echo "hold_families passed a pairs file with a short line"; exit 1; fi
	grep -E '^FAIL  hold_pairs_file +- +1 lines of .* not parsed$$' $(HOLD_BAD)/short.log
	awk -F '\t' -v OFS='\t' '$$1 == 3 && !end { end = $$5 } $$1 == 1 && kept < 2 { row[++kept] = $$0 } \
	     END { split(row[2], field, "\t"); field[5] = end; \
	           print row[1]; print field[1], field[2], field[3], field[4], field[5], field[6], field[7], field[8], field[9] }' \
	  $(HOLD)/pairs.tsv > $(HOLD_BAD)/moved.tsv
	[ $$(wc -l < $(HOLD_BAD)/moved.tsv) -eq 2 ]
	if $(HOLD_FAMILY_ENV) FAMILIES=1 PAIRS=$(HOLD_BAD)/moved.tsv $(OPENROAD_RUN) scripts/hold_families.tcl \
	     > $(HOLD_BAD)/moved.log 2>&1; then \
	  cat $(HOLD_BAD)/moved.log; echo "hold_families passed a buffer timed to a register it does not reach"; exit 1; fi
	grep -E '^FAIL  hold_families +1  buffers not timed: family 1, hold[0-9]+: no hold path from ' $(HOLD_BAD)/moved.log

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Before routing the tree is read from the flow's database after clock tree
# synthesis, written out as DEF.
$(CHECKS)/clock/cts.def: THREADS = 2
$(CHECKS)/clock/cts.def: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(dir $@)
	ODB=$(abspath $<) DEF=$(abspath $@) $(PNR_RUN) flow/write_def.tcl > $(CHECKS)/clock/cts_def.log 2>&1 \
	  || { tail -20 $(CHECKS)/clock/cts_def.log; exit 1; }

# Parasitics are read only with the layout that they were extracted from.
CLOCK_DEF  ?= $(or $(wildcard $(FINAL_DEF)),$(CHECKS)/clock/cts.def)
CLOCK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CLOCK_DEF)),$(wildcard $(FINAL_SPEF)))
MACRO_GATE := $(shell sed -n 's/^export MACRO_CLOCK_GATE *= *//p' flow/config.mk)
CLOCK_ENV   = LEFS="$(CHECK_LEFS)" DEF=$(CLOCK_DEF) SDC=$(FLOW_SDC) SPEF="$(CLOCK_SPEF)" \
              RC_TCL=$(PLATFORM)/setRC.tcl MACRO_GATE=$(MACRO_GATE)

check-clock: $(CLOCK_DEF)
	mkdir -p $(CHECKS)/clock
	failed=0; \
	$(CLOCK_ENV) LIBS="$(call corner_libs,SS)" CORNER=slow $(OPENROAD_RUN) scripts/clock_report.tcl \
	  > $(CHECKS)/clock/slow.log 2>&1 || failed=1; \
	$(call show_report,$(CHECKS)/clock/slow.log); \
	$(CLOCK_ENV) LIBS="$(call corner_libs,FF)" CORNER=fast $(OPENROAD_RUN) scripts/clock_report.tcl \
	  > $(CHECKS)/clock/fast.log 2>&1 || failed=1; \
	$(call show_report,$(CHECKS)/clock/fast.log); \
	exit $$failed

# The clock report must fail a clock with no tree, a clock that enters on two
# ports, so that a path's two clock branches share no point, and macro clock
# gates held to 0.5 um. That run also takes every path into one record
# macro's write inputs away, so that its write side has no path. The last
# run holds the macro clock gates to the RVT twin of MACRO_CLOCK_GATE.
check-clock-bad: $(CLOCK_DEF)
	mkdir -p $(CHECKS)/bad
	if LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,SS)" DEF=$(CHECK_CASES)/layout_bad.def \
	     SDC=$(CHECK_CASES)/layout_bad.sdc RC_TCL=$(PLATFORM)/setRC.tcl CORNER=slow \
	     $(OPENROAD_RUN) scripts/clock_report.tcl > $(CHECKS)/bad/clock.log 2>&1; then \
	  cat $(CHECKS)/bad/clock.log; echo "clock_report passed a clock with no tree"; exit 1; fi
	grep -E '^FAIL  clock_tree_clk +- +no buffer' $(CHECKS)/bad/clock.log
	if LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,SS)" DEF=$(CHECK_CASES)/clock_split.def \
	     SDC=$(CHECK_CASES)/clock_split.sdc RC_TCL=$(PLATFORM)/setRC.tcl CORNER=slow \
	     $(OPENROAD_RUN) scripts/clock_report.tcl > $(CHECKS)/bad/clock_split.log 2>&1; then \
	  cat $(CHECKS)/bad/clock_split.log; echo "clock_report passed a path whose clocks share no point"; exit 1; fi
	grep -E '^FAIL  clock_divide +- +the launch clock from clk_a and the capture clock from clk_b share no point: first -> second$$' \
	  $(CHECKS)/bad/clock_split.log
	if $(CLOCK_ENV) SDC=$(CHECK_CASES)/clock_macro_false.sdc LIBS="$(call corner_libs,SS)" CORNER=slow MAX_GATE_UM=0.5 \
	     $(OPENROAD_RUN) scripts/clock_report.tcl > $(CHECKS)/bad/clock_gate.log 2>&1; then \
	  cat $(CHECKS)/bad/clock_gate.log; echo "clock_report passed macro clock gates 0.5 um away and a write side without paths"; exit 1; fi
	grep -E '^FAIL  macro_clock_gate +[0-9.]+  um from g_grid\[0\]' $(CHECKS)/bad/clock_gate.log
	grep -E '^FAIL  macro_inputs +- +g_record\[2\]\.u_record_bank\.u_regfile/wclk: no setup path ends at its inputs$$' \
	  $(CHECKS)/bad/clock_gate.log
	grep -E '^INFO  macro_inputs +-?[0-9.]+  ps setup, .* g_record\[2\]\.u_record_bank\.u_regfile/rclk ' $(CHECKS)/bad/clock_gate.log
	if $(CLOCK_ENV) MACRO_GATE=$(subst _L,_R,$(MACRO_GATE)) LIBS="$(call corner_libs,SS)" CORNER=slow \
	     $(OPENROAD_RUN) scripts/clock_report.tcl > $(CHECKS)/bad/clock_gate_master.log 2>&1; then \
	  cat $(CHECKS)/bad/clock_gate_master.log; echo "clock_report passed macro clock gates of another master"; exit 1; fi
	grep -E '^FAIL  macro_gate_master +- +g_record.{1,2}0.{1,2}\.u_record_bank\.u_cg_read\.u_icg to .*/rclk is $(MACRO_GATE), must be $(subst _L,_R,$(MACRO_GATE))$$' \
	  $(CHECKS)/bad/clock_gate_master.log

# ------------------------------------------------------------------------------
# Unknown control outputs
# ------------------------------------------------------------------------------

check-xcheck: check-xcheck-rtl check-xcheck-netlist

# The benches on the core clock run at the grade's period and print it, and
# a run passes only with that period in its verdict.
CORE_PERIOD_PATTERN := $(subst .,\.,$(CORE_PERIOD_NS))
XCHECK_PASS          = grep -qE '^PASS  xcheck .*, clk_core period $(CORE_PERIOD_PATTERN) ns$$' $(1)

# Each view runs once for each order of the resets, and the orders with the
# core reset ended first make register accesses after both.
XCHECK_RESETS := together core_first core_then_port core_before_clock port_then_core

# xcheck_runs FILE_LIST,LOG_STEM,PLUSARGS: every order of the resets, each
# held to its verdict. The RTL runs also compare the read data.
xcheck_runs = failed=0; for resets in $(XCHECK_RESETS); do \
	  log=$(2)_$$resets.log; \
	  $(call simulate,$(1),pcl_xcheck_tb,$$log,+period_ns=$(CORE_PERIOD_NS) +resets=$$resets $(3)); status=$$?; \
	  echo "resets    $$resets"; grep -E '^(PASS|FAIL)  xcheck' $$log || tail -12 $$log; \
	  [ $$status -eq 0 ] && $(call XCHECK_PASS,$$log) || failed=1; \
	done; [ $$failed -eq 0 ]

check-xcheck-rtl:
	$(call file_list,$(CHECKS)/xcheck/rtl.f,$(RTL_FILES) $(wildcard tb/models/*.sv) \
	  $(RTL_CELL_MODELS) tb/pcl_xcheck_tb.sv)
	$(call xcheck_runs,$(CHECKS)/xcheck/rtl.f,$(CHECKS)/xcheck/rtl,+check_data)

check-xcheck-netlist: $(FLAVOUR_MODELS)
	$(call file_list,$(CHECKS)/xcheck/netlist.f,$(GATE_MODELS) $(CHECK_NETLIST) tb/pcl_xcheck_tb.sv)
	@echo "netlist   $(CHECK_NETLIST)"
	$(call xcheck_runs,$(CHECKS)/xcheck/netlist.f,$(CHECKS)/xcheck/netlist)

# The bad register port takes the answer level that it powers up with as the
# answer to a core reset. Its netlist leaves cfg_ack unknown after a core
# reset that ends while clk_cfg is stopped, and no access is acknowledged.
CFG_PORT_BAD       := $(CHECK_CASES)/cfg_port_power_up_bad.sv
XCHECK_BAD_NETLIST := $(CHECKS)/bad/xcheck_netlist/pcl.v

$(XCHECK_BAD_NETLIST): RTL_FILES := $(patsubst rtl/pcl_cfg_port.sv,$(CFG_PORT_BAD),$(RTL_FILES))
$(XCHECK_BAD_NETLIST): $(RTL_FILES) $(CFG_PORT_BAD) $(FLOW_SDC) tools/synth.tcl tools/tools.mk
	$(call synthesize,$@)

# The unreset valid output must fail at the grade's period, and the bench
# must stop when it is given no period or an unknown order of the resets.
check-xcheck-bad: $(FLAVOUR_MODELS) $(XCHECK_BAD_NETLIST)
	$(call file_list,$(CHECKS)/bad/xcheck.f,$(CHECK_CASES)/xcheck_bad.sv tb/pcl_xcheck_tb.sv)
	if $(call simulate,$(CHECKS)/bad/xcheck.f,pcl_xcheck_tb,$(CHECKS)/bad/xcheck.log,+period_ns=$(CORE_PERIOD_NS)); then \
	  cat $(CHECKS)/bad/xcheck.log; echo "xcheck passed an unreset valid output"; exit 1; fi
	grep '^FAIL  xcheck m_axis_tvalid is x' $(CHECKS)/bad/xcheck.log
	grep -E '^FAIL  xcheck 1 control outputs unknown, clk_core period $(CORE_PERIOD_PATTERN) ns$$' $(CHECKS)/bad/xcheck.log
	if $(call simulate,$(CHECKS)/bad/xcheck.f,pcl_xcheck_tb,$(CHECKS)/bad/xcheck_no_period.log,); then \
	  cat $(CHECKS)/bad/xcheck_no_period.log; echo "xcheck ran without a core period"; exit 1; fi
	grep '^FAIL  xcheck no clk_core period given' $(CHECKS)/bad/xcheck_no_period.log
	if $(call simulate,$(CHECKS)/bad/xcheck.f,pcl_xcheck_tb,$(CHECKS)/bad/xcheck_no_order.log,+period_ns=$(CORE_PERIOD_NS) +resets=none); then \
	  cat $(CHECKS)/bad/xcheck_no_order.log; echo "xcheck ran with an unknown order of the resets"; exit 1; fi
	grep '^FAIL  xcheck reset order none unknown' $(CHECKS)/bad/xcheck_no_order.log
	$(call file_list,$(CHECKS)/bad/xcheck_netlist.f,$(GATE_MODELS) $(XCHECK_BAD_NETLIST) tb/pcl_xcheck_tb.sv)
	if $(call simulate,$(CHECKS)/bad/xcheck_netlist.f,pcl_xcheck_tb,$(CHECKS)/bad/xcheck_netlist.log,+period_ns=$(CORE_PERIOD_NS) +resets=core_before_clock); then \
	  cat $(CHECKS)/bad/xcheck_netlist.log; echo "xcheck passed an unknown cfg_ack after the core reset"; exit 1; fi
	grep '^FAIL  xcheck cfg_ack is x' $(CHECKS)/bad/xcheck_netlist.log
	grep -E '^FAIL  xcheck 3 of 3 register accesses failed, clk_core period $(CORE_PERIOD_PATTERN) ns$$' $(CHECKS)/bad/xcheck_netlist.log

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# trace_chains NETLIST,FOLDER: chain order and shift vectors from the netlist
define trace_chains
	mkdir -p $(2)
	$(PYTHON) scripts/scan_shift.py $(1) $(LEF_ARGS) --out $(2)
	$(call file_list,$(2)/files.f,$(GATE_MODELS) $(1) tb/pcl_scan_tb.sv)
endef

# shift FOLDER: the vectors through the chains in the simulator
shift = $(call simulate,$(1)/files.f,pcl_scan_tb,$(1)/shift.log,+vectors=$(1))

$(CHECKS)/scan/layout.v: $(CHECK_DEF)
	mkdir -p $(dir $@)
	LEFS="$(CHECK_LEFS)" DEF=$< NETLIST=$@ $(OPENROAD_RUN) scripts/write_netlist.tcl > $(CHECKS)/scan/write.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan/write.log; exit 1; }

check-scan: $(CHECKS)/scan/layout.v $(FLAVOUR_MODELS)
	@echo "layout    $(CHECK_DEF)"
	$(call trace_chains,$<,$(CHECKS)/scan)
	$(call shift,$(CHECKS)/scan); status=$$?; cat $(CHECKS)/scan/shift.log; \
	  [ $$status -eq 0 ] && grep -q '^PASS  scan_shift' $(CHECKS)/scan/shift.log

# The good case passes, and its copy with one falling-edge flop traces but
# fails the shift.
check-scan-bad: $(FLAVOUR_MODELS)
	$(call trace_chains,$(CHECK_CASES)/scan_good.v,$(CHECKS)/bad/scan_good)
	$(call shift,$(CHECKS)/bad/scan_good) || { cat $(CHECKS)/bad/scan_good/shift.log; exit 1; }
	$(call trace_chains,$(CHECK_CASES)/scan_bad.v,$(CHECKS)/bad/scan_bad)
	if $(call shift,$(CHECKS)/bad/scan_bad); then \
	  cat $(CHECKS)/bad/scan_bad/shift.log; echo "scan_shift passed a chain with a falling-edge flop"; exit 1; fi
	grep -E 'chain 5: 20 bits checked, [1-9][0-9]* wrong' $(CHECKS)/bad/scan_bad/shift.log

# ------------------------------------------------------------------------------
# Power intent inside the block
# ------------------------------------------------------------------------------

INTENT       := $(CHECKS)/intent
INTENT_TESTS := workload idle quarter numerics merge wbuf errors regs midframe cameras stall reset
INTENT_FILES  = $(RTL_FILES) $(wildcard tb/models/*.sv) $(RTL_CELL_MODELS) \
                tb/pcl_tb.sv tb/pcl_intent_tb.sv

# intent_run FILE_LIST,TOP,LOG,TEST: one run of the bench with the checks
intent_run = $(call simulate,$(1),$(2),$(3),+test=$(4) +period_ns=$(CORE_PERIOD_NS)) && grep -q '^BENCH PASS' $(3)

check-intent:
	$(call file_list,$(INTENT)/rtl.f,$(INTENT_FILES))
	@failed=0; for test in $(INTENT_TESTS); do \
	  if $(call intent_run,$(INTENT)/rtl.f,pcl_intent_tb,$(INTENT)/$$test.log,$$test); then echo "PASS  intent $$test"; \
	  else failed=1; echo "FAIL  intent $$test"; grep -m3 -iE 'mismatch|fail|error' $(INTENT)/$$test.log; fi; \
	done; [ $$failed -eq 0 ]

check-intent-bad:
	$(call file_list,$(CHECKS)/bad/intent.f,$(INTENT_FILES) $(CHECK_CASES)/intent_bad_tb.sv)
	if $(call intent_run,$(CHECKS)/bad/intent.f,intent_bad_tb,$(CHECKS)/bad/intent.log,idle); then \
	  echo "the intent checks passed a lane gate held open"; exit 1; fi
	grep -m1 'lane 0 unit clock enabled while the lane is idle' $(CHECKS)/bad/intent.log
	$(call file_list,$(CHECKS)/bad/intent_busy.f,$(INTENT_FILES) $(CHECK_CASES)/intent_busy_bad_tb.sv)
	if $(call intent_run,$(CHECKS)/bad/intent_busy.f,intent_busy_bad_tb,$(CHECKS)/bad/intent_busy.log,idle); then \
	  echo "the intent checks passed a lane that reports busy while idle"; exit 1; fi
	grep -m1 'lane 0 unit clock enabled while the lane is idle' $(CHECKS)/bad/intent_busy.log
	$(call file_list,$(CHECKS)/bad/intent_hit.f,$(INTENT_FILES) $(CHECK_CASES)/intent_hit_bad_tb.sv)
	if $(call intent_run,$(CHECKS)/bad/intent_hit.f,intent_hit_bad_tb,$(CHECKS)/bad/intent_hit.log,wbuf); then \
	  echo "the intent checks passed a write-back buffer that holds hits"; exit 1; fi
	grep -m1 'write-back buffer held a hit of lane 1' $(CHECKS)/bad/intent_hit.log

# ------------------------------------------------------------------------------
# Macro clocks
# ------------------------------------------------------------------------------

MACRO_CLOCK       := $(CHECKS)/macro_clock
MACRO_CLOCK_BAD   := $(CHECKS)/bad/macro_clock
MACRO_CLOCK_FILES  = $(RTL_FILES) $(wildcard tb/models/*.sv) $(RTL_CELL_MODELS) \
                     tb/pcl_tb.sv tb/pcl_macro_clock_tb.sv

# A run passes only with the bench's verdict and a clean summary line for
# each of the twelve macro clock pins, because a mismatch found after the
# verdict is printed can no longer change it.
macro_clock_clean = [ $$(grep -cE '^macro clock .*: [0-9]+ pulses of [0-9]+ edges .*, 0 extra, 0 lost$$' $(1)) -eq 12 ]

check-macro-clock:
	$(call file_list,$(MACRO_CLOCK)/rtl.f,$(MACRO_CLOCK_FILES))
	@failed=0; for test in $(INTENT_TESTS); do \
	  log=$(MACRO_CLOCK)/$$test.log; \
	  if $(call intent_run,$(MACRO_CLOCK)/rtl.f,pcl_macro_clock_tb,$$log,$$test) && $(call macro_clock_clean,$$log); then \
	    echo "PASS  macro clock $$test"; \
	  else failed=1; echo "FAIL  macro clock $$test"; grep -m3 -iE 'mismatch|fail|error' $$log; fi; \
	  grep '^macro clock ' $$log; \
	done; [ $$failed -eq 0 ]

check-macro-clock-bad:
	$(call file_list,$(MACRO_CLOCK_BAD)/extra.f,$(MACRO_CLOCK_FILES) $(CHECK_CASES)/macro_clock_bad_tb.sv)
	if $(call intent_run,$(MACRO_CLOCK_BAD)/extra.f,macro_clock_bad_tb,$(MACRO_CLOCK_BAD)/extra.log,idle); then \
	  echo "the macro clock checks passed a grid bank gate held open"; exit 1; fi
	grep -m1 'g_grid\[1\] clk pulsed on an edge without an access' $(MACRO_CLOCK_BAD)/extra.log
	grep -E '^macro clock g_grid\[1\] clk: .*, [1-9][0-9]* extra, 0 lost$$' $(MACRO_CLOCK_BAD)/extra.log
	$(call file_list,$(MACRO_CLOCK_BAD)/lost.f,$(MACRO_CLOCK_FILES) $(CHECK_CASES)/macro_clock_lost_tb.sv)
	if $(call intent_run,$(MACRO_CLOCK_BAD)/lost.f,macro_clock_lost_tb,$(MACRO_CLOCK_BAD)/lost.log,idle); then \
	  echo "the macro clock checks passed a record write gate held shut"; exit 1; fi
	grep -m1 'g_record\[2\] wclk lost an access' $(MACRO_CLOCK_BAD)/lost.log
	grep -E '^macro clock g_record\[2\] wclk: .*, 0 extra, 4 lost$$' $(MACRO_CLOCK_BAD)/lost.log

# ------------------------------------------------------------------------------
# Register port reset
# ------------------------------------------------------------------------------

CFG_RESET       := $(CHECKS)/cfg_reset
CFG_RESET_BAD   := $(CHECKS)/bad/cfg_reset
CFG_RESET_BENCH  = $(wildcard tb/models/*.sv) $(RTL_CELL_MODELS) tb/pcl_cfg_reset_tb.sv
CFG_RESET_PASS   = grep -qE '^PASS  cfg_reset [0-9]+ checks in [0-9]+ clk_cfg cycles, clk_core period $(CORE_PERIOD_PATTERN) ns$$' $(1)

# Each run starts from its own power-up state of the port's unreset flops:
# a held write of COMMIT or of IMAGE with the answer high, or a held write of
# HEIGHT with the answer low.
CFG_RESET_POWER_UP := commit image answer

check-cfg-reset:
	$(call file_list,$(CFG_RESET)/rtl.f,$(RTL_FILES) $(CFG_RESET_BENCH))
	failed=0; for state in $(CFG_RESET_POWER_UP); do \
	  log=$(CFG_RESET)/rtl_$$state.log; \
	  $(call simulate,$(CFG_RESET)/rtl.f,pcl_cfg_reset_tb,$$log,+period_ns=$(CORE_PERIOD_NS) +power_up=$$state); status=$$?; \
	  grep -E '^(PASS|FAIL)  cfg_reset' $$log || tail -20 $$log; \
	  [ $$status -eq 0 ] && $(call CFG_RESET_PASS,$$log) || failed=1; \
	done; [ $$failed -eq 0 ]

# The copy of the top level never asserts the register port's reset, so the
# request that the port powers up with is never cleared and the first read
# is never acknowledged, nor is the write held through two core resets, and
# the random accesses hang. It must fail at the grade's period, and the bench
# must stop when given no period, an unknown power-up state or an unknown
# choice of scenarios. The bad register port performs the held write before
# the port reset, so it must fail the power-up reads alone from the COMMIT
# and IMAGE states. It also has the fault of the previous port below, so
# these runs leave out the core reset scenarios.
#
# The previous register port performs a write twice when a second core reset
# follows the first within the exchange, and acknowledges it once with its
# own data. Both core reset scenarios must fail on it with that acknowledge.
#
# The register port whose core reset report ends on its reset wait performs
# a write twice, and acknowledges it with its own data, when clk_core starts
# shortly before that wait ends with a core-side synchronizer flop at 1. The
# power-up scenario with clk_core started after the port reset must fail on
# it with both.
#
# The register port that takes an acknowledge seen in one clk_cfg cycle
# completes the held write on the acknowledge that clk_core's first edge
# raises from power-up contents, before the registered reset acts. The same
# scenario must fail on it with a write acknowledged and not performed.
CFG_PORT_CORE_RESET_BAD := $(CHECK_CASES)/cfg_port_core_reset_bad.sv
CFG_PORT_CORE_START_BAD := $(CHECK_CASES)/cfg_port_core_start_bad.sv
CFG_PORT_FIRST_EDGE_BAD := $(CHECK_CASES)/cfg_port_first_edge_bad.sv

check-cfg-reset-bad:
	mkdir -p $(CFG_RESET_BAD)
	sed "s/rst_cfg <= !rst_cfg_n;/rst_cfg <= 1'b0;/" rtl/pcl.sv > $(CFG_RESET_BAD)/pcl.sv
	[ $$(grep -c "rst_cfg <= 1'b0;" $(CFG_RESET_BAD)/pcl.sv) -eq 1 ]
	$(call file_list,$(CFG_RESET_BAD)/rtl.f,$(patsubst rtl/pcl.sv,$(CFG_RESET_BAD)/pcl.sv,$(RTL_FILES)) $(CFG_RESET_BENCH))
	if $(call simulate,$(CFG_RESET_BAD)/rtl.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/rtl.log,+period_ns=$(CORE_PERIOD_NS)); then \
	  cat $(CFG_RESET_BAD)/rtl.log; echo "the port reset checks passed a port reset that never asserts"; exit 1; fi
	grep -m1 -E '^FAIL  cfg_reset no_ack: no acknowledge for the read of 0x001 within [0-9]+ cycles' \
	  $(CFG_RESET_BAD)/rtl.log
	grep -m1 -E '^FAIL  cfg_reset held_write: write of 0x[0-9a-f]{8} not acknowledged, ' $(CFG_RESET_BAD)/rtl.log
	grep -E '^FAIL  cfg_reset random_hang: no acknowledge for the (read|write) of 0x0[0-9a-f]{2} in [0-9]+ clk_cfg cycles' \
	  $(CFG_RESET_BAD)/rtl.log
	grep -E '^FAIL  cfg_reset [0-9]+ of [0-9]+ checks in [0-9]+ clk_cfg cycles, clk_core period $(CORE_PERIOD_PATTERN) ns$$' \
	  $(CFG_RESET_BAD)/rtl.log
	if $(call simulate,$(CFG_RESET_BAD)/rtl.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/no_period.log,); then \
	  cat $(CFG_RESET_BAD)/no_period.log; echo "the port reset bench ran without a core period"; exit 1; fi
	grep '^FAIL  cfg_reset no clk_core period given' $(CFG_RESET_BAD)/no_period.log
	if $(call simulate,$(CFG_RESET_BAD)/rtl.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/no_state.log,+period_ns=$(CORE_PERIOD_NS) +power_up=none); then \
	  cat $(CFG_RESET_BAD)/no_state.log; echo "the port reset bench ran from an unknown power-up state"; exit 1; fi
	grep '^FAIL  cfg_reset power-up state none unknown' $(CFG_RESET_BAD)/no_state.log
	if $(call simulate,$(CFG_RESET_BAD)/rtl.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/no_scenarios.log,+period_ns=$(CORE_PERIOD_NS) +scenarios=none); then \
	  cat $(CFG_RESET_BAD)/no_scenarios.log; echo "the port reset bench ran an unknown choice of scenarios"; exit 1; fi
	grep '^FAIL  cfg_reset scenarios none unknown' $(CFG_RESET_BAD)/no_scenarios.log
	$(call file_list,$(CFG_RESET_BAD)/power_up.f,$(patsubst rtl/pcl_cfg_port.sv,$(CFG_PORT_BAD),$(RTL_FILES)) $(CFG_RESET_BENCH))
	for state in commit image; do \
	  log=$(CFG_RESET_BAD)/power_up_$$state.log; \
	  if $(call simulate,$(CFG_RESET_BAD)/power_up.f,pcl_cfg_reset_tb,$$log,+period_ns=$(CORE_PERIOD_NS) +power_up=$$state +scenarios=port); then \
	    cat $$log; echo "the port reset checks passed a write held from power-up state $$state"; exit 1; fi; \
	  grep -E "^FAIL  cfg_reset no access from power-up state $$state: 1 failures$$" $$log || exit 1; \
	  grep -E '^FAIL  cfg_reset 1 of [0-9]+ checks in [0-9]+ clk_cfg cycles, clk_core period $(CORE_PERIOD_PATTERN) ns$$' $$log || exit 1; \
	done
	grep '^FAIL  cfg_reset power_up: read of 0x001 is 0x00000001, expected 0x00000000 ' $(CFG_RESET_BAD)/power_up_commit.log
	grep '^FAIL  cfg_reset power_up: read of 0x010 is 0x01230456, expected 0x00000000 ' $(CFG_RESET_BAD)/power_up_image.log
	$(call file_list,$(CFG_RESET_BAD)/core_reset.f,$(patsubst rtl/pcl_cfg_port.sv,$(CFG_PORT_CORE_RESET_BAD),$(RTL_FILES)) $(CFG_RESET_BENCH))
	if $(call simulate,$(CFG_RESET_BAD)/core_reset.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/core_reset.log,+period_ns=$(CORE_PERIOD_NS)); then \
	  cat $(CFG_RESET_BAD)/core_reset.log; echo "the core reset checks passed a write acknowledged with its own data"; exit 1; fi
	grep -E '^FAIL  cfg_reset held_write_own_data: write of 0x[0-9a-f]{8} acknowledged with its own data, ' $(CFG_RESET_BAD)/core_reset.log
	grep -E '^FAIL  cfg_reset two core resets around a held write: [0-9]+ failures$$' $(CFG_RESET_BAD)/core_reset.log
	grep -E '^FAIL  cfg_reset random_own_data: write of 0x[0-9a-f]{8} to 0x0[0-9a-f]{2} acknowledged with its own data, ' \
	  $(CFG_RESET_BAD)/core_reset.log
	grep -E '^FAIL  cfg_reset random core resets during back-to-back accesses: [0-9]+ failures$$' $(CFG_RESET_BAD)/core_reset.log
	grep -E '^FAIL  cfg_reset [0-9]+ of [0-9]+ checks in [0-9]+ clk_cfg cycles, clk_core period $(CORE_PERIOD_PATTERN) ns$$' \
	  $(CFG_RESET_BAD)/core_reset.log
	$(call file_list,$(CFG_RESET_BAD)/core_start.f,$(patsubst rtl/pcl_cfg_port.sv,$(CFG_PORT_CORE_START_BAD),$(RTL_FILES)) $(CFG_RESET_BENCH))
	if $(call simulate,$(CFG_RESET_BAD)/core_start.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/core_start.log,+period_ns=$(CORE_PERIOD_NS)); then \
	  cat $(CFG_RESET_BAD)/core_start.log; echo "the power-up checks passed a write performed twice after a late clk_core"; exit 1; fi
	grep -m1 -E '^FAIL  cfg_reset core_start_own_data: write of 0x[0-9a-f]{8} to IMAGE acknowledged with its own data, ' \
	  $(CFG_RESET_BAD)/core_start.log
	grep -m1 -E '^FAIL  cfg_reset core_start_twice: write of 0x[0-9a-f]{8} to IMAGE performed [2-9] times, ' \
	  $(CFG_RESET_BAD)/core_start.log
	grep -E '^FAIL  cfg_reset power-up with clk_core started after the port reset: [0-9]+ failures$$' \
	  $(CFG_RESET_BAD)/core_start.log
	grep -E '^FAIL  cfg_reset [0-9]+ of [0-9]+ checks in [0-9]+ clk_cfg cycles, clk_core period $(CORE_PERIOD_PATTERN) ns$$' \
	  $(CFG_RESET_BAD)/core_start.log
	$(call file_list,$(CFG_RESET_BAD)/first_edge.f,$(patsubst rtl/pcl_cfg_port.sv,$(CFG_PORT_FIRST_EDGE_BAD),$(RTL_FILES)) $(CFG_RESET_BENCH))
	if $(call simulate,$(CFG_RESET_BAD)/first_edge.f,pcl_cfg_reset_tb,$(CFG_RESET_BAD)/first_edge.log,+period_ns=$(CORE_PERIOD_NS)); then \
	  cat $(CFG_RESET_BAD)/first_edge.log; echo "the power-up checks passed a write acknowledged by clk_core's first edge"; exit 1; fi
	grep -m1 -E '^FAIL  cfg_reset core_start: write of 0x[0-9a-f]{8} to IMAGE acknowledged and not performed, .*, rst_core 0, ' \
	  $(CFG_RESET_BAD)/first_edge.log
	grep -E '^FAIL  cfg_reset power-up with clk_core started after the port reset: [0-9]+ failures$$' \
	  $(CFG_RESET_BAD)/first_edge.log

# ------------------------------------------------------------------------------
# Binning on dense and receding frames
# ------------------------------------------------------------------------------

FRAMES         := $(CHECKS)/frames
FRAMES_BAD     := $(FRAMES)/bad
FRAME_TESTS    := workload dense receding9 receding8 narrow8
FRAME_HELD     := workload dense receding9 receding8
FRAME_MEASURED := workload dense
FRAME_FILES     = $(RTL_FILES) $(wildcard tb/models/*.sv) $(RTL_CELL_MODELS) \
                  tb/pcl_tb.sv tb/pcl_frame_trace.sv
FRAME_SLOW     := $(CHECK_CASES)/frames_narrow8.log

# Four frames are held to the rate and drain limits, and narrow8 is reported
# with its bank bound and, below the rate, its limiting stage. The bench
# prints its own rate and drain only for the frames that it measures.
check-frames:
	$(call file_list,$(FRAMES)/rtl.f,$(FRAME_FILES))
	@for test in $(FRAME_TESTS); do \
	  $(call simulate,$(FRAMES)/rtl.f,pcl_frame_trace_tb,$(FRAMES)/$$test.log,+test=$$test +period_ns=$(CORE_PERIOD_NS)) \
	    || echo "the simulator stopped with an error in case $$test"; \
	done
	$(PYTHON) scripts/frame_report.py $(addprefix --held ,$(FRAME_HELD)) $(addprefix --bench-figures ,$(FRAME_MEASURED)) \
	  $(foreach test,$(FRAME_TESTS),$(test)=$(FRAMES)/$(test).log) --out $(FRAMES)/report.txt

# The saved narrow8 trace, held to the limits, fails the rate alone. A copy
# with its drain set to 2,601 cycles fails the drain alone, with the rate
# limit lowered below its rate. Without a bank line it fails as incomplete.
frame_fails_once = [ $$(grep -c '^FAIL ' $(1)) -eq 1 ]

check-frames-bad:
	mkdir -p $(FRAMES_BAD)
	if $(PYTHON) scripts/frame_report.py --held narrow8 narrow8=$(FRAME_SLOW) > $(FRAMES_BAD)/slow.log; then \
	  cat $(FRAMES_BAD)/slow.log; echo "frame_report passed a frame at 0.7708 pixels per lane per cycle"; exit 1; fi
	grep -E '^FAIL  narrow8_rate +0\.7708 ' $(FRAMES_BAD)/slow.log
	$(call frame_fails_once,$(FRAMES_BAD)/slow.log)
	sed -E 's/ drain 2322 / drain 2601 /; s/longest drain 2322 cycles$$/longest drain 2601 cycles/' $(FRAME_SLOW) \
	  > $(FRAMES_BAD)/drain.trace
	[ $$(grep -c 'drain 2601 ' $(FRAMES_BAD)/drain.trace) -eq 2 ]
	if $(PYTHON) scripts/frame_report.py --held narrow8 --min-rate 0.7 narrow8=$(FRAMES_BAD)/drain.trace \
	     > $(FRAMES_BAD)/drain.log; then \
	  cat $(FRAMES_BAD)/drain.log; echo "frame_report passed a drain of 2601 cycles"; exit 1; fi
	grep -E '^FAIL  narrow8_drain_cycles +2601 .*at most 2,600$$' $(FRAMES_BAD)/drain.log
	$(call frame_fails_once,$(FRAMES_BAD)/drain.log)
	grep -v ' bank 2 ' $(FRAME_SLOW) > $(FRAMES_BAD)/no_bank.trace
	if $(PYTHON) scripts/frame_report.py --held narrow8 narrow8=$(FRAMES_BAD)/no_bank.trace > $(FRAMES_BAD)/no_bank.log; then \
	  cat $(FRAMES_BAD)/no_bank.log; echo "frame_report passed a trace without its bank 2 line"; exit 1; fi
	grep -E '^FAIL  narrow8_trace .*no trace bank 2 line' $(FRAMES_BAD)/no_bank.log
	$(call frame_fails_once,$(FRAMES_BAD)/no_bank.log)

# ------------------------------------------------------------------------------
# Power ratios
# ------------------------------------------------------------------------------

POWER       := $(CHECKS)/power
POWER_TESTS := workload idle quarter
POWER_SCOPE := pcl_power_tb/bench/dut
POWER_DEF   ?= $(if $(filter $(FINAL_NETLIST),$(CHECK_NETLIST)),$(wildcard $(FINAL_DEF)))
POWER_SPEF  ?= $(if $(POWER_DEF),$(wildcard $(FINAL_SPEF)))

# The ratios are judged at the corner of the targets. Every window must be
# reported at it, and the record names it.
POWER_CORNER := SS 0.63 V 100 C
POWER_ENV     = LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,$(firstword $(POWER_CORNER)))" \
                MACRO_LIBS="$(MACRO_LIBS)" CORNER=$(firstword $(POWER_CORNER)) SDC=$(FLOW_SDC) \
                DEF="$(POWER_DEF)" SPEF="$(POWER_SPEF)" NETLIST=$(CHECK_NETLIST) TOP=pcl \
                RC_TCL=$(PLATFORM)/setRC.tcl SCOPE=$(POWER_SCOPE)

.SECONDARY: $(POWER)/gates.v $(foreach test,$(POWER_TESTS),$(POWER)/timing_$(test).log $(POWER)/$(test).window \
              $(POWER)/$(test).nets.saif $(POWER)/$(test).pins.saif)

POWER_INPUTS = $(POWER)/gates.v tb/pcl_tb.sv tb/pcl_power_tb.sv $(FLAVOUR_MODELS)

# The simulated netlist is the checked one with its open cell outputs tied to
# wires, so that their activity is recorded too.
$(POWER)/gates.v: $(CHECK_NETLIST)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/power_ratios.py expose --netlist $< $(LEF_ARGS) --out $@

# A first run of the netlist gives each window from the bench's FIGURE lines.
# The second records activity from the window's start and stops at its end,
# and must print the same window.
$(POWER)/timing_%.log: $(POWER_INPUTS)
	$(call file_list,$(POWER)/gates.f,$(GATE_MODELS) $(POWER)/gates.v tb/pcl_tb.sv tb/pcl_power_tb.sv)
	$(call simulate,$(POWER)/gates.f,pcl_power_tb,$@.run,+test=$* +period_ns=$(CORE_PERIOD_NS)) || { tail -5 $@.run; exit 1; }
	mv $@.run $@

$(POWER)/%.window: $(POWER)/timing_%.log
	$(PYTHON) scripts/power_ratios.py window --log $< --test $* --period-ns $(CORE_PERIOD_NS) --out $@

$(POWER)/%.nets.saif: $(POWER)/%.window
	set -- $$(cat $<); \
	  $(call simulate_activity,$(POWER)/gates.f,pcl_power_tb,$(POWER)/activity_$*.log,+test=$* +period_ns=$(CORE_PERIOD_NS) +stop_ns=$$2,$@.run,$(subst /,.,$(POWER_SCOPE)),$$1) \
	  || { tail -5 $(POWER)/activity_$*.log; exit 1; }
	$(PYTHON) scripts/power_ratios.py match --test $* --first $(POWER)/timing_$*.log --second $(POWER)/activity_$*.log
	mv $@.run $@

# Unknown pin time is traced back to the registers, memories and inputs where
# it starts. An unknown input fails the run, since the bench drives them all.
$(POWER)/%.pins.saif $(POWER)/%.unknown: $(POWER)/%.nets.saif
	$(PYTHON) scripts/power_ratios.py pins --netlist $(CHECK_NETLIST) $(LEF_ARGS) --saif $< --scope $(POWER_SCOPE) \
	  --out $(POWER)/$*.pins.saif --test $* --unknown $(POWER)/$*.unknown

$(POWER)/%.power: $(POWER)/%.pins.saif $(POWER)/%.unknown scripts/power_report.tcl
	$(POWER_ENV) SAIF=$< RUN=$* OUT=$@ $(OPENROAD_RUN) scripts/power_report.tcl > $(POWER)/power_$*.log 2>&1; \
	  status=$$?; $(call show_report,$(POWER)/power_$*.log); exit $$status

# Share of the root clock's edges that reach each macro clock pin
$(POWER)/%.edges: $(POWER)/%.power $(POWER)/%.pins.saif
	$(PYTHON) scripts/power_ratios.py edges --power $< --saif $(POWER)/$*.pins.saif --scope $(POWER_SCOPE) \
	  --test $* --out $@

POWER_RELEASE        := tests/cases/power_release1.txt
POWER_RELEASE_CORNER := TT 0.7 V 25 C

check-power: $(foreach test,$(POWER_TESTS),$(POWER)/$(test).unknown $(POWER)/$(test).power $(POWER)/$(test).edges)
	$(PYTHON) scripts/power_ratios.py ratios --full $(POWER)/workload.power --idle $(POWER)/idle.power \
	  --quarter $(POWER)/quarter.power --netlist $(CHECK_NETLIST) $(addprefix --layout ,$(POWER_DEF)) \
	  $(addprefix --spef ,$(POWER_SPEF)) $(foreach test,$(POWER_TESTS),--window $(POWER)/$(test).window) \
	  $(foreach test,$(POWER_TESTS),--unknown $(POWER)/$(test).unknown) \
	  $(foreach test,$(POWER_TESTS),--edges $(POWER)/$(test).edges) --corner "$(POWER_CORNER)" \
	  --release $(POWER_RELEASE) --release-corner "$(POWER_RELEASE_CORNER)" --record $(POWER)/record.txt

# Copies of the windows at TT and at no corner must not be taken, and the
# report must stop on a TT Liberty file among those of SS.
check-power-bad:
	mkdir -p $(CHECKS)/bad
	if $(PYTHON) scripts/power_ratios.py ratios --full $(CHECK_CASES)/power_full.txt --idle $(CHECK_CASES)/power_idle.txt \
	     --quarter $(CHECK_CASES)/power_quarter.txt > $(CHECKS)/bad/power.log; then \
	  cat $(CHECKS)/bad/power.log; echo "power_ratios passed an idle run at a fifth of full load"; exit 1; fi
	grep -E '^FAIL  power_idle_pct +20\.0  standard-cell power at SS 0\.63 V 100 C ' $(CHECKS)/bad/power.log
	if $(PYTHON) scripts/power_ratios.py ratios --full $(CHECK_CASES)/power_full.txt \
	     --idle $(CHECK_CASES)/power_idle_macro.txt --quarter $(CHECK_CASES)/power_quarter.txt \
	     > $(CHECKS)/bad/power_idle_macro.log; then \
	  cat $(CHECKS)/bad/power_idle_macro.log; echo "power_ratios passed idle macros above their leakage limit"; exit 1; fi
	grep -E '^FAIL  power_idle_macro_mw +0\.400 .*at most 0\.275 mW' $(CHECKS)/bad/power_idle_macro.log
	if $(PYTHON) scripts/power_ratios.py edges --power $(CHECK_CASES)/power_idle.txt \
	     --saif $(CHECK_CASES)/power_edges_x.saif --scope bench/dut --test idle --out $(CHECKS)/bad/power_edges_x.edges \
	     > $(CHECKS)/bad/power_edges_x.log; then \
	  cat $(CHECKS)/bad/power_edges_x.log; echo "power_ratios counted the edges of an unknown macro clock"; exit 1; fi
	grep -E '^FAIL  power_ratios edges: .*net clknet_record_write on .*/wclk is unknown for 10\.00%' \
	  $(CHECKS)/bad/power_edges_x.log
	$(PYTHON) scripts/power_ratios.py expose --netlist $(CHECK_CASES)/power_open.v $(LEF_ARGS) \
	  --out $(CHECKS)/bad/power_open.v | grep -E '^activity  1 open cell outputs .*adder\[0\]/SN'
	$(PYTHON) scripts/power_ratios.py pins --netlist $(CHECK_CASES)/power_open.v $(LEF_ARGS) \
	  --saif $(CHECK_CASES)/power_open.saif --scope bench/dut --out $(CHECKS)/bad/power_open.saif \
	  | grep -E '^activity  5 of 5 cell pins'
	if $(PYTHON) scripts/power_ratios.py ratios --full $(CHECK_CASES)/power_full.txt --idle $(CHECK_CASES)/power_idle.txt \
	     --quarter $(CHECK_CASES)/power_quarter.txt --record $(CHECKS)/bad/power_record.txt > $(CHECKS)/bad/power_record.log; then \
	  cat $(CHECKS)/bad/power_record.log; echo "power_ratios wrote a record without the unknown share"; exit 1; fi
	grep -E '^FAIL  power_ratios ratios: no unknown share for the workload, idle, quarter runs' $(CHECKS)/bad/power_record.log
	if $(PYTHON) scripts/power_ratios.py pins --netlist $(CHECK_CASES)/power_open.v $(LEF_ARGS) \
	     --saif $(CHECK_CASES)/power_no_tx.saif --scope bench/dut --out $(CHECKS)/bad/power_no_tx.saif \
	     > $(CHECKS)/bad/power_no_tx.log; then \
	  cat $(CHECKS)/bad/power_no_tx.log; echo "power_ratios took a net without unknown time"; exit 1; fi
	grep -E '^FAIL  power_ratios pins: .*net b gives no TX' $(CHECKS)/bad/power_no_tx.log
	if $(PYTHON) scripts/power_ratios.py pins --netlist $(CHECK_CASES)/power_open.v $(LEF_ARGS) \
	     --saif $(CHECK_CASES)/power_input_x.saif --scope bench/dut --out $(CHECKS)/bad/power_input_x.saif \
	     > $(CHECKS)/bad/power_input_x.log; then \
	  cat $(CHECKS)/bad/power_input_x.log; echo "power_ratios passed an unknown input"; exit 1; fi
	grep -E '^FAIL  power_ratios pins: input a is unknown for 10\.00% of the window' $(CHECKS)/bad/power_input_x.log
	$(PYTHON) scripts/power_ratios.py pins --netlist $(CHECK_CASES)/power_register.v $(LEF_ARGS) \
	  --saif $(CHECK_CASES)/power_register.saif --scope bench/dut --out $(CHECKS)/bad/power_register.saif \
	  --test register --unknown $(CHECKS)/bad/power_register.unknown | grep -E '^unknown   by unit u_unit 25\.71$$'
	grep -E '^register  u_unit\.state +1 +60\.0$$' $(CHECKS)/bad/power_register.unknown
	sed 's/^corner .*/corner      TT 0.7 V 25 C/' $(CHECK_CASES)/power_quarter.txt > $(CHECKS)/bad/power_quarter_tt.txt
	grep -v '^corner ' $(CHECK_CASES)/power_full.txt > $(CHECKS)/bad/power_full_no_corner.txt
	if $(PYTHON) scripts/power_ratios.py ratios --full $(CHECK_CASES)/power_full.txt --idle $(CHECK_CASES)/power_idle.txt \
	     --quarter $(CHECKS)/bad/power_quarter_tt.txt --max-idle-pct 25 > $(CHECKS)/bad/power_tt.log; then \
	  cat $(CHECKS)/bad/power_tt.log; echo "power_ratios took a quarter window at TT"; exit 1; fi
	grep -E '^FAIL  power_ratios ratios: .*power_quarter_tt\.txt is at TT 0\.7 V 25 C, not SS 0\.63 V 100 C, so its power is not taken$$' \
	  $(CHECKS)/bad/power_tt.log
	if $(PYTHON) scripts/power_ratios.py ratios --full $(CHECKS)/bad/power_full_no_corner.txt --idle $(CHECK_CASES)/power_idle.txt \
	     --quarter $(CHECK_CASES)/power_quarter.txt --max-idle-pct 25 > $(CHECKS)/bad/power_no_corner.log; then \
	  cat $(CHECKS)/bad/power_no_corner.log; echo "power_ratios took a workload window without a corner"; exit 1; fi
	grep -E '^FAIL  power_ratios ratios: .*power_full_no_corner\.txt names no corner, so its power is not taken$$' \
	  $(CHECKS)/bad/power_no_corner.log
	if LIBS="$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" \
	     MACRO_LIBS= LEFS= CORNER=SS $(OPENROAD_RUN) scripts/power_report.tcl > $(CHECKS)/bad/power_libs.log 2>&1; then \
	  cat $(CHECKS)/bad/power_libs.log; echo "power_report went on with a TT Liberty file at SS"; exit 1; fi
	grep -E 'power_report: .*asap7sc7p5t_SEQ_RVT_TT_nldm_220123\.lib is not a Liberty file of the SS corner' \
	  $(CHECKS)/bad/power_libs.log

# ------------------------------------------------------------------------------
# Setup paths by class
# ------------------------------------------------------------------------------

# The report reads the final layout at SS, at the core period of the grade,
# and is kept out of the checks because it judges no limit. It fails only
# when a class has no path or a path lies outside every class.
PATHS     := $(CHECKS)/paths
PATHS_ENV  = LEFS="$(CHECK_LEFS)" LIBS="$(call corner_libs,SS)" DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF)
show_paths = grep -E '^(layout|class|sum|worst|PASS|FAIL) ' $(1) || tail -20 $(1)

report-paths: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(PATHS)
	$(PATHS_ENV) SDC=$(FLOW_SDC) $(OPENROAD_RUN) scripts/path_classes.tcl > $(PATHS)/slow.log 2>&1; \
	  status=$$?; $(call show_paths,$(PATHS)/slow.log); exit $$status

# The copy of the constraints takes every path into record 2's read gate
# away, so that the class has no path.
report-paths-bad: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(CHECKS)/bad
	{ echo 'source $(abspath $(FLOW_SDC))'; \
	  echo 'set_false_path -to [get_pins {g_record[2].u_record_bank.u_cg_read.u_icg/ENA}]'; } > $(CHECKS)/bad/paths.sdc
	if $(PATHS_ENV) SDC=$(CHECKS)/bad/paths.sdc $(OPENROAD_RUN) scripts/path_classes.tcl > $(CHECKS)/bad/paths.log 2>&1; then \
	  $(call show_paths,$(CHECKS)/bad/paths.log); echo "path_classes passed a class without a path"; exit 1; fi
	grep -E '^FAIL  record_2_read_gate +- +no setup path in the class$$' $(CHECKS)/bad/paths.log
	grep -E '^PASS  paths_covered ' $(CHECKS)/bad/paths.log

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------

# Keeps and fixed places are read from the flow's database, the final one
# once routing has written it.
REVISION_ODB ?= $(firstword $(wildcard $(FLOW_RESULTS)/6_final.odb) $(FLOW_RESULTS)/3_place.odb)

check-revision check-revision-bad: THREADS = 2
check-revision: $(REVISION_ODB)
	mkdir -p $(CHECKS)/revision
	ODB=$(abspath $<) $(PNR_RUN) scripts/revision_report.tcl > $(CHECKS)/revision/report.log 2>&1; \
	  status=$$?; grep -E '^(revision|bit|  [0-7]|note|PASS|FAIL) ' $(CHECKS)/revision/report.log \
	  || tail -20 $(CHECKS)/revision/report.log; exit $$status

# The report must fail on a copy of the layout in which one bit's logic no
# longer reads its tie, one pair is parted, one bit is moved to its other
# tie, and ties are freed, removed or unfixed.
check-revision-bad: $(REVISION_ODB)
	mkdir -p $(CHECKS)/bad
	ODB=$(abspath $<) BAD_ODB=$(abspath $(CHECKS))/bad/revision.odb $(PNR_RUN) $(CHECK_CASES)/revision_bad.tcl \
	  > $(CHECKS)/bad/revision_faults.log 2>&1 || { tail -20 $(CHECKS)/bad/revision_faults.log; exit 1; }
	if ODB=$(abspath $(CHECKS))/bad/revision.odb $(PNR_RUN) scripts/revision_report.tcl > $(CHECKS)/bad/revision.log 2>&1; then \
	  cat $(CHECKS)/bad/revision.log; echo "revision_report passed broken revision ties"; exit 1; fi
	grep -E '^FAIL  revision_open +g_bit\[1\]: 0 ties have a load' $(CHECKS)/bad/revision.log
	grep -E '^FAIL  revision_pair +g_bit\[2\] ties 10\.162 um apart' $(CHECKS)/bad/revision.log
	grep -E '^FAIL  revision_keep +u_regs\.u_revision\.g_bit\[5\]\.u_tie_lo is not dont_touch' $(CHECKS)/bad/revision.log
	grep -E '^FAIL  revision_tie +u_revision\.g_bit\[6\]\.u_tie_hi is missing' $(CHECKS)/bad/revision.log
	grep -E '^FAIL  revision_fixed +u_regs\.u_revision\.g_bit\[7\]\.u_tie_lo is PLACED' $(CHECKS)/bad/revision.log
	grep -E '^FAIL  revision_value +bits 1 not traced to the read data, 0x09 from the others' $(CHECKS)/bad/revision.log

.DEFAULT_GOAL := $(CHECKS_OUTER_GOAL)
