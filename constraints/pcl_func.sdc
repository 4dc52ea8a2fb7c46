# ==============================================================================
# pcl_func.sdc
# Functional mode constraints of the point clusterer
# ==============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# The core period comes from the speed grade (1176 ps at 850 MHz, 1000 ps at
# 1 GHz), which the build and the sign-off configuration set. A run without
# it stops here rather than time the block at a guessed period.
if {![info exists ::env(PCL_CORE_PERIOD_PS)]} {
  error "PCL_CORE_PERIOD_PS is not set: the speed grade gives the core period in ps"
}
set core_period $::env(PCL_CORE_PERIOD_PS)

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period 5000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

if {![info exists ::env(SCAN_EN_FREE)]} {
  # Scan enable is low in functional mode. The layout flow sets SCAN_EN_FREE
  # and leaves it free, so that the shift paths also get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

# Matcher input, west edge
set matcher_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tid[*]}]
set matcher_out [get_ports s_axis_tready]
set_input_delay  {*}$core -max 470 $matcher_in
set_input_delay  {*}$core -min   0 $matcher_in
set_output_delay {*}$core -max 470 $matcher_out
set_output_delay {*}$core -min   0 $matcher_out

# Descriptor output, east edge
set fabric_in  [get_ports m_axis_tready]
set fabric_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set_input_delay  {*}$core -max 590 $fabric_in
set_input_delay  {*}$core -min   0 $fabric_in
set_output_delay {*}$core -max 590 $fabric_out
set_output_delay {*}$core -min   0 $fabric_out

# Register port
set register_in  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_out [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$cfg -max 2250 $register_in
set_input_delay  {*}$cfg -min    0 $register_in
set_output_delay {*}$cfg -max 2250 $register_out
set_output_delay {*}$cfg -min    0 $register_out

# Resets and scan, half the period of their clock
set core_half [get_ports {rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set cfg_half  [get_ports {rst_cfg_n scan_in[8]}]
set_input_delay  {*}$core -max [expr {$core_period / 2.0}] $core_half
set_input_delay  {*}$core -min    0 $core_half
set_input_delay  {*}$cfg  -max 2500 $cfg_half
set_input_delay  {*}$cfg  -min    0 $cfg_half

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max [expr {$core_period / 2.0}] $core_scan_out
set_output_delay {*}$core -min    0 $core_scan_out
set_output_delay {*}$cfg  -max 2500 [get_ports {scan_out[8]}]
set_output_delay {*}$cfg  -min    0 [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Crossings between clk_cfg and clk_core
# ------------------------------------------------------------------------------

# Every path between the two clocks ends on the first stage of a pcl_sync or on
# held data that a synchronized request or acknowledge qualifies, so it is
# bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
