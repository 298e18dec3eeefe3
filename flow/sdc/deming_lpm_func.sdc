# ============================================================================
# deming_lpm_func.sdc : functional mode constraints of deming_lpm
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 8.0  [get_ports core_clk]
create_clock -name apb_clk  -period 20.0 [get_ports apb_clk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
# Functional mode holds scan_en and test_mode low. The flow leaves them free
# (scan_controls_free) so that shift paths get hold repair too.
if {![info exists ::scan_controls_free]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# core_clk: key port (west)
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 3.2 [get_ports {key_valid key_data[*]}]
set_input_delay  {*}$core_outside -min 0.0 [get_ports {key_valid key_data[*]}]
set_output_delay {*}$core_outside -max 3.2 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports key_ready]

# ----------------------------------------------------------------------------
# core_clk: result and credit port (east)
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 3.6 [get_ports res_credit]
set_input_delay  {*}$core_outside -min 0.0 [get_ports res_credit]
set_output_delay {*}$core_outside -max 4.0 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# ----------------------------------------------------------------------------
# core_clk: scan ports, seven chains
# ----------------------------------------------------------------------------
set core_scan_inputs  [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_outside -max 2.0 $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# apb_clk: APB (north) and the APB scan chain
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 9.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb_outside -max 9.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 2.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is timed from its own clock, so that the bound below applies.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock apb_clk  [get_ports apb_rst_n]

# Both resets assert asynchronously and are released through two-flop
# synchronizers, so only a bound on their spread within one core period is kept.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# No hold check on an asynchronous input, whose edge may fall anywhere.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------
# The command handshake crosses on levels through two-flop synchronizers, and
# its command and read-back words are held stable while the qualifying level
# crosses. Their skew is bounded by one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
