# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, chain order, timing repair, legal placement
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/chains.tcl
source $flow_dir/lib/hold.tcl
source $flow_dir/lib/revision.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl
read_revision_settings

# The hold diagnosis's scratch run stops before chain order and hold
# repair, so that every path stands as the tree left it
set scratch [expr {[info exists ::env(FLOW_SCRATCH)] && $::env(FLOW_SCRATCH)}]

# Setup is repaired at the slow corner and hold at the fast one, so both
# are loaded
foreach miss [open_stage $results_dir/3_place.odb {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ==============================================================================
# Clock tree
# ==============================================================================

source $flow_dir/$::env(FLOW_LEVEL)/clock.tcl

# The port budgets count from the registers' mean clock arrival, which the
# constraints find only once the tree stands
set ::clock_tree_built 1
foreach miss [read_constraints $sdc_file] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]
if {$report_port_reference} {
  print_port_references
}

# ==============================================================================
# Chain order
# ==============================================================================

if {!$scratch && $scan_reorder} {
  set chain_failures [restitch_scan_chains $results_dir/3_place.chains $sync_first_stage \
    $results_dir/4_cts.chains]
  foreach failure $chain_failures {
    stage_fail "scan: $failure"
  }
}

# ==============================================================================
# Timing repair
# ==============================================================================

free_scan_ports $scan_port_clocks
estimate_parasitics -placement
report_stage_timing 4_cts.tree

# Setup keeps 40 ps in hand for the 1.06 GHz revision, as at placement.
# Hold keeps the level's margin (hold_margin in its setup), since a block's
# hold reads 4 to 6 ps worse in the top's flat timing than alone. Hold
# buffers on port paths cost about three times their fast-corner delay at
# the slow corner, so hold repair keeps the setup margin too, and setup is
# repaired again behind it.
set setup_margin 40
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {!$scratch} {
  repair_hold cts
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_hold cts
}

buffer_remaining_ports $port_buffer cts
detailed_placement
global_connect

# ==============================================================================
# Checks
# ==============================================================================

check_stage 4_cts {legality macros supplies taps constraints}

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
