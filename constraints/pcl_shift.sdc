# ==============================================================================
# pcl_shift.sdc
# Scan shift mode constraints of the point clusterer
# ==============================================================================

# Times in ps and loads in fF, the units of the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# The crossings stay bounded to one core period of the speed grade, as in
# functional mode.
if {![info exists ::env(PCL_CORE_PERIOD_PS)]} {
  error "PCL_CORE_PERIOD_PS is not set: the speed grade gives the core period in ps"
}
set core_period $::env(PCL_CORE_PERIOD_PS)

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan enable is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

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
# Port budgets, half the shift period from the mean clock arrival
# ------------------------------------------------------------------------------

set core [at_mean_arrival clk_core]
set cfg  [at_mean_arrival clk_cfg]

set core_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tid[*] m_axis_tready
                         rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast
                         scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set cfg_in   [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_cfg_n scan_in[8]}]
set cfg_out  [get_ports {cfg_ack cfg_rdata[*] scan_out[8]}]

set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min    0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min    0 $core_out
set_input_delay  {*}$cfg  -max 5000 $cfg_in
set_input_delay  {*}$cfg  -min    0 $cfg_in
set_output_delay {*}$cfg  -max 5000 $cfg_out
set_output_delay {*}$cfg  -min    0 $cfg_out

# ------------------------------------------------------------------------------
# Crossings between clk_cfg and clk_core
# ------------------------------------------------------------------------------

# The two clocks share the tester's 10 ns edge in shift, but the functional
# crossings that start at their registers stay asynchronous paths, bounded as
# in functional mode and without a hold check. They end on registers and on
# the enables of the other clock's gates (held data that a synchronized
# request qualifies), so they are bounded up to that clock. Port paths keep
# their budgets.
set cfg_registers  [all_registers -clock clk_cfg]
set core_registers [all_registers -clock clk_core]
set_max_delay $core_period -ignore_clock_latency -from $cfg_registers  -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from $core_registers -to [get_clocks clk_cfg]
set_false_path -hold -from $cfg_registers  -to [get_clocks clk_core]
set_false_path -hold -from $core_registers -to [get_clocks clk_cfg]
