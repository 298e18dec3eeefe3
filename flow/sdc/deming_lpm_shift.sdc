# ============================================================================
# deming_lpm_shift.sdc : scan shift mode constraints of deming_lpm
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_clk  -period 40.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Shift mode: scan enable asserted and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk: tester ports of the seven core chains and the data ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set core_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] key_valid key_data[*] res_credit}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] key_ready res_valid res_data[*]}]

set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# apb_clk: tester ports of the APB chain and the APB ports
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {scan_in[7] apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {scan_out[7] apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay  {*}$apb_outside -min 0.0  $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is timed from its own clock, so that the bound below applies.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock apb_clk  [get_ports apb_rst_n]

# The tester drives both resets apart from the shift clocks, so only a bound
# on their spread within one core period is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold check on an input that the tester moves between shift edges.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------
# No chain mixes the clocks, and the tester may phase the two clock pins
# freely, so paths between them keep the functional bound of one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The tester's clocks keep no hold relation between them.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
