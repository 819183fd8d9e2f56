# ----------------------------------------------------------------------------
# grade110/nbms_xbar.func.sdc
# Crossbar constraints of the 1.10 GHz grade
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

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A register stands on each side of every pin, and the top owns the wire
# between two of them. Outputs keep 25% of the period inside the crossbar
# and inputs 45%, each less the setup uncertainty.
set budget_period  909.09
set input_outside  [expr {0.55 * $budget_period}]
set output_outside [expr {0.75 * $budget_period}]

# The decoder pins face the west edge across the strip of port buffers, so
# their far end is the top's decoder budget of 409 ps plus the strip's
# 59.1 ps (R10)
set decoder_outside 468.1

# The top launches the decoder inputs from its own registers' mean clock
# arrival, and the crossbar pads them for hold itself, so the top needs no
# hold buffers on them
set decoder_early -14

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

# Decoder requests and responses
set dec_inputs  [get_ports {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]}]
set dec_outputs [get_ports {dec_wr_ready[*] dec_rd_ready[*] dec_rsp_valid[*] dec_rsp_vec[*]}]
set_input_delay  {*}$core_edge -max $decoder_outside $dec_inputs
set_input_delay  {*}$core_edge -min $decoder_early   $dec_inputs
set_output_delay {*}$core_edge -max $decoder_outside $dec_outputs
set_output_delay {*}$core_edge -min 0                $dec_outputs

# Slice lanes
set lane_inputs  [get_ports {lane_rsp_valid[*] lane_rsp_vec[*]}]
set lane_outputs [get_ports {lane_valid[*] lane_write[*] lane_addr[*] lane_vec[*]}]
set_input_delay  {*}$core_edge -max $input_outside  $lane_inputs
set_input_delay  {*}$core_edge -min 0               $lane_inputs
set_output_delay {*}$core_edge -max $output_outside $lane_outputs
set_output_delay {*}$core_edge -min 0               $lane_outputs

# Sweep sequencer
set ctl_inputs  [get_ports {ctl_decode ctl_length[*]}]
set sts_outputs [get_ports {sts_idle sts_err_coef sts_err_addr}]
set_input_delay  {*}$core_edge -max $input_outside  $ctl_inputs
set_input_delay  {*}$core_edge -min 0               $ctl_inputs
set_output_delay {*}$core_edge -max $output_outside $sts_outputs
set_output_delay {*}$core_edge -min 0               $sts_outputs
