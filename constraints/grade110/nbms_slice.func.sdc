# ----------------------------------------------------------------------------
# grade110/nbms_slice.func.sdc
# Bank slice constraints of the 1.10 GHz grade
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

set core_period 909.09

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The scan enable is held low here, since the shift mode times the chains
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan inputs low outside scan shift
set_case_analysis 0 [get_ports {scan_in[*]}]

# ----------------------------------------------------------------------------
# Boundary cells
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so delays and checks take 10% each way
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
set_timing_derate -early 1.10 -cell_check $srams
set_timing_derate -late  1.10 -cell_check $srams

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A register stands on each side of every pin, and the top owns the wire
# between two of them. Outputs keep 25% of the period inside the slice and
# inputs 45%, each less the setup uncertainty.
set budget_period  909.09
set input_outside  [expr {0.55 * $budget_period}]
set output_outside [expr {0.75 * $budget_period}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Scan outputs leave the last register of a chain, as other outputs do
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -max $output_outside $scan_outputs
set_output_delay {*}$core_edge -min 0               $scan_outputs

# Reset
set reset_input [get_ports {rst_n}]
set_input_delay {*}$core_edge -max $input_outside $reset_input
set_input_delay {*}$core_edge -min 0              $reset_input

# Crossbar lanes
set lane_inputs  [get_ports {lane_valid[*] lane_write[*] lane_addr[*] lane_vec[*]}]
set lane_outputs [get_ports {lane_rsp_valid[*] lane_rsp_vec[*]}]
set_input_delay  {*}$core_edge -max $input_outside  $lane_inputs
set_input_delay  {*}$core_edge -min 0               $lane_inputs
set_output_delay {*}$core_edge -max $output_outside $lane_outputs
set_output_delay {*}$core_edge -min 0               $lane_outputs

# Detector converter
set conv_inputs  [get_ports {conv_d_valid conv_d_addr[*] conv_d_vec[*] conv_e_valid conv_e_addr[*]}]
set conv_outputs [get_ports {conv_e_rsp_valid conv_e_rsp_vec[*]}]
set_input_delay  {*}$core_edge -max $input_outside  $conv_inputs
set_input_delay  {*}$core_edge -min 0               $conv_inputs
set_output_delay {*}$core_edge -max $output_outside $conv_outputs
set_output_delay {*}$core_edge -min 0               $conv_outputs

# Sweep sequencer
set ctl_inputs [get_ports {ctl_clear_valid ctl_clear_word[*] ctl_flush}]
set_input_delay {*}$core_edge -max $input_outside $ctl_inputs
set_input_delay {*}$core_edge -min 0              $ctl_inputs
