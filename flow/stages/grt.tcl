# ------------------------------------------------------------------------------
# grt.tcl
# Global route, repair on routed wires, antenna check
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/hold.tcl
source $flow_dir/lib/revision.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl
read_revision_settings

set scratch [expr {[info exists ::env(FLOW_SCRATCH)] && $::env(FLOW_SCRATCH)}]

set ::clock_tree_built 1
foreach miss [open_stage $results_dir/4_cts.odb {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]
if {$report_port_reference} {
  print_port_references
}
free_scan_ports $scan_port_clocks
set_dont_use $dont_use_cells

# ==============================================================================
# Global route
# ==============================================================================

set_routing_layers -signal $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

tee -variable route_messages {global_route -congestion_iterations 100 -allow_congestion -verbose}
puts "grt: first global route overflow [route_overflow $route_messages]"
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.first

# ==============================================================================
# Repair on the global routes
# ==============================================================================

# The same margins as after the tree, and setup again behind the hold cells
set setup_margin 40
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {!$scratch} {
  repair_hold grt
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_hold grt
}
buffer_remaining_ports $port_buffer grt
detailed_placement
global_route -end_incremental
global_connect

# The repaired design is routed once more from scratch, which gives the
# guides for the detailed router and the final congestion table
tee -variable route_messages [list global_route -congestion_report_file $results_dir/5_1_grt.congestion \
  -congestion_iterations 100 -allow_congestion -verbose]
estimate_parasitics -global_routing

# ==============================================================================
# Checks
# ==============================================================================

check_stage 5_1_grt {legality supplies constraints}

# The kit's LEF has no antenna rules, so this stays a check
set antenna_nets [check_antennas -report_file $results_dir/5_1_grt.antenna]
puts "grt: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only
}

set overflow [route_overflow $route_messages]
puts "grt: global route overflow $overflow"
if {$overflow > 0} {
  stage_fail "global route ends with an overflow of $overflow"
}

# ==============================================================================
# Reports
# ==============================================================================

lassign [report_stage_timing 5_1_grt] setup_wns hold_wns
if {!$scratch && ($setup_wns < 0 || $hold_wns < 0)} {
  stage_fail [format "timing is not met on the global routes: setup %.1f ps, hold %.1f ps" $setup_wns $hold_wns]
}
foreach failure [check_sram_clock_lead grt] {
  stage_fail $failure
}
report_cell_mix grt
report_utilization grt
report_wire_length -summary -global_route

save_stage 5_1_grt
write_guides $results_dir/5_1_grt.guide
stage_verdict 5_1_grt
