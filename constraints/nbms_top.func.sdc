# ----------------------------------------------------------------------------
# nbms_top.func.sdc
# Top-level constraints, functional mode
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The timing ECOs read this file with revision set to eco (1.06 GHz) or
# eco110 (1.10 GHz). Each shortens the core period and the decoder and
# detector budgets, and leaves the fabric clock as it is.
if {![info exists ::revision]} {
  set ::revision base
}
set revisions {
  base   {core_period 980.39 decoder_budget 440 detector_budget 345}
  eco    {core_period 943.40 decoder_budget 425 detector_budget 330}
  eco110 {core_period 909.09 decoder_budget 409 detector_budget 318}
}
set core_period   [dict get $revisions $::revision core_period]
set fabric_period 4000

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Test mode is a static strap, low in functional operation
set_case_analysis 0 [get_ports test_mode]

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

set decoder_budget  [dict get $revisions $::revision decoder_budget]
set detector_budget [dict get $revisions $::revision detector_budget]
set bus_budget      2000

source /opt/signoff/sdc.tcl
set core_edge   [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]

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
# Core reset
# ----------------------------------------------------------------------------

# The pin is asynchronous, so it has no budget, and its paths must still
# arrive within one core period. The zero input delay only makes them timed
# paths, since the maximum delay below replaces the clock's requirement.
# They reach 186 endpoints: the synchronizer's first stage, and through the
# test-mode bypass 185 synchronous resets, reset-driven outputs and
# partition reset pins. Synthesis merges the bypass multiplexer into one
# OA222 with a consensus term, (rst_pin_n | stage2_q), whose input stays
# timed under the case analysis. With test_mode at 0 the cell gives
# stage2_q exactly, so functional mode never takes that path. The
# equivalence proof of the netlist against the RTL covers it. For those
# endpoints the maximum delay bounds the path as the single-cycle check
# would, and the hold check is false.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Commands cross by a four-phase handshake with held data, and status comes
# back through two-flop synchronizers of held values. Every path between the
# clocks is bounded to one core period, so held data settles before the
# request that goes with it is seen. Hold has no meaning between them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Scan outputs, from the last register of each chain. In functional mode
# they carry no data that the SoC reads, so they get half a period.
set scan_budget_core   [expr {0.5 * $core_period}]
set scan_budget_fabric [expr {0.5 * $fabric_period}]
set fabric_scan_output [get_ports {scan_out[23]}]
set core_scan_outputs  [delete_from_list [get_ports {scan_out[*]}] $fabric_scan_output]
set_output_delay {*}$core_edge   -max $scan_budget_core   $core_scan_outputs
set_output_delay {*}$core_edge   -min 0                   $core_scan_outputs
set_output_delay {*}$fabric_edge -max $scan_budget_fabric $fabric_scan_output
set_output_delay {*}$fabric_edge -min 0                   $fabric_scan_output
