# ------------------------------------------------------------------------------
# route.tcl
# Detailed route on the global routes' guides
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
foreach miss [open_stage $results_dir/5_1_grt.odb {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]
free_scan_ports $scan_port_clocks

# ==============================================================================
# Detailed route
# ==============================================================================

set_routing_layers -signal $min_signal_layer-$max_signal_layer
read_guides $results_dir/5_1_grt.guide

set drc_report $results_dir/5_2_route.drc
set violations [route_in_calls $drc_report route]

# ==============================================================================
# Checks
# ==============================================================================

puts "route: $violations router violations"
if {$violations > 0} {
  stage_fail "the router left $violations violations, see $drc_report"
}

set antenna_nets [check_antennas -report_file $results_dir/5_2_route.antenna]
puts "route: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
  stage_fail "$antenna_nets nets break antenna rules"
}

report_wire_length -summary -detailed_route

save_stage 5_2_route
stage_verdict 5_2_route
