# ------------------------------------------------------------------------------
# cts.tcl
# 1.10 GHz grade: clock tree, chain order, hold repair by class
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/recovered/hold.tcl
source $flow_dir/recovered/chains.tcl
source $flow_dir/grade110/chains.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl
source $flow_dir/$::env(FLOW_LEVEL)/grade110.tcl

foreach miss [open_stage $::env(FLOW_START) {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ==============================================================================
# Clock tree
# ==============================================================================

source $flow_dir/$::env(FLOW_LEVEL)/clock.tcl
if {[info procs grade110_after_tree] ne ""} {
  grade110_after_tree
}

set ::clock_tree_built 1
foreach miss [read_constraints $sdc_file] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]

# The port budgets' reference register, once the tree stands
foreach clock [all_clocks] {
  set reference [at_mean_arrival [get_name $clock]]
  if {[llength $reference] < 4} {
    stage_fail "clock: no reference register of [get_name $clock] behind the tree"
  }
  puts "clock: [get_name $clock] port reference [get_full_name [lindex $reference end]]"
}

# ==============================================================================
# Chain order
# ==============================================================================

# Once the tree stands, each chain takes its flops leaf clock net by leaf
# clock net, so that a hop shares its clock path where it can
if {$scan_reorder} {
  set chain_failures [restitch_scan_chains [file rootname $::env(FLOW_START)].chains $sync_first_stage \
    $results_dir/4_cts.chains]
  foreach failure $chain_failures {
    stage_fail "scan: $failure"
  }
}

# ==============================================================================
# Timing repair
# ==============================================================================

# Setup first, with the scan ports timed as in shift, as in the base layout
free_scan_ports $scan_port_clocks
estimate_parasitics -placement
report_stage_timing 4_cts.tree

set setup_margin 40
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

repair_hold_by_class cts
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold_by_class cts

buffer_remaining_ports $port_buffer cts
detailed_placement
global_connect

# ==============================================================================
# Checks
# ==============================================================================

if {[catch {check_placement -verbose -report_file_name $results_dir/4_cts.legality} message]} {
  stage_fail "placement: $message"
}
foreach failure [check_macros] {
  stage_fail $failure
}
foreach failure [check_supplies $supply_nets] {
  stage_fail $failure
}
foreach failure [check_tap_distance $tap_limit] {
  stage_fail $failure
}
foreach failure [check_constraints $results_dir/4_cts.setup $other_mode_endpoints] {
  stage_fail $failure
}

# ==============================================================================
# Reports
# ==============================================================================

estimate_parasitics -placement
report_stage_timing 4_cts
foreach failure [check_sram_clock_lead cts] {
  stage_fail $failure
}
report_cell_mix cts
report_utilization cts

save_stage 4_cts
stage_verdict 4_cts
