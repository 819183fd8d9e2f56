# ----------------------------------------------------------------------------
# nbms_top.shift.sdc
# Top-level constraints, scan shift mode
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set core_period   10000
set fabric_period 10000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode is a static strap, high through scan testing
set_case_analysis 1 [get_ports test_mode]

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

# Functional pins keep their functional budgets. The tester drives and
# strobes the scan pins and the core reset 40% of the shift period away from
# the edge, which leaves 6 ns for the top wires to the first and from the
# last register of a chain.
set decoder_budget  440
set detector_budget 345
set bus_budget      2000
set tester_budget   [expr {0.40 * $core_period}]

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

# Scan, by the domain of each chain (chain 23 is the fabric chain)
set fabric_scan_input  [get_ports {scan_in[23]}]
set fabric_scan_output [get_ports {scan_out[23]}]
set core_scan_inputs   [delete_from_list [get_ports {scan_in[*]}]  $fabric_scan_input]
set core_scan_outputs  [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_output]
set_input_delay  {*}$core_edge   -max $tester_budget $core_scan_inputs
set_input_delay  {*}$core_edge   -min 0              $core_scan_inputs
set_output_delay {*}$core_edge   -max $tester_budget $core_scan_outputs
set_output_delay {*}$core_edge   -min 0              $core_scan_outputs
set_input_delay  {*}$fabric_edge -max $tester_budget $fabric_scan_input
set_input_delay  {*}$fabric_edge -min 0              $fabric_scan_input
set_output_delay {*}$fabric_edge -max $tester_budget $fabric_scan_output
set_output_delay {*}$fabric_edge -min 0              $fabric_scan_output

# The scan enable reaches the chains of both domains
set_input_delay {*}$core_edge   -max $tester_budget [get_ports scan_en]
set_input_delay {*}$core_edge   -min 0              [get_ports scan_en]
set_input_delay {*}$fabric_edge -max $tester_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_edge -min 0              -add_delay [get_ports scan_en]

# With test mode high the core reset follows its pin, which the tester drives
set_input_delay {*}$core_edge -max $tester_budget [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0              [get_ports core_rst_n]

# Decoder, core clock
set dec_inputs  [get_ports {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]}]
set dec_outputs [get_ports {dec_wr_ready[*] dec_rd_ready[*] dec_rsp_valid[*] dec_rsp_vec[*]}]
set_input_delay  {*}$core_edge -max $decoder_budget $dec_inputs
set_input_delay  {*}$core_edge -min 0               $dec_inputs
set_output_delay {*}$core_edge -max $decoder_budget $dec_outputs
set_output_delay {*}$core_edge -min 0               $dec_outputs

# Detector, core clock
set det_inputs  [get_ports {det_in_valid det_in_llr[*] det_out_ready}]
set det_outputs [get_ports {det_in_ready det_out_valid det_out_llr[*]}]
set_input_delay  {*}$core_edge -max $detector_budget $det_inputs
set_input_delay  {*}$core_edge -min 0                $det_inputs
set_output_delay {*}$core_edge -max $detector_budget $det_outputs
set_output_delay {*}$core_edge -min 0                $det_outputs

# AHB-Lite register bus and interrupt, fabric clock
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay  {*}$fabric_edge -max $bus_budget $ahb_inputs
set_input_delay  {*}$fabric_edge -min 0           $ahb_inputs
set_output_delay {*}$fabric_edge -max $bus_budget $ahb_outputs
set_output_delay {*}$fabric_edge -min 0           $ahb_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The chains never mix domains, so the functional crossings stay bounded
# to one core period as in functional mode, without a hold check. Besides
# the synchronizers' 30 endpoints, the bounds cover 1,312 scan-enable pins,
# reached by the copy of the scan enable's input delay on the other
# domain's clock. Each of those pins is timed for setup and hold against
# its own domain's copy, so the other copy needs only the bound that every
# path between the clocks must have.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
