# ------------------------------------------------------------------------------
# final.tcl
# Routed database, netlist, parasitics and final timing
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set ::clock_tree_built 1
foreach miss [open_stage $results_dir/5_3_fill.odb {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]
free_scan_ports $scan_port_clocks
global_connect

# ==============================================================================
# Checks
# ==============================================================================

check_stage 6_final {legality macros supplies taps fill constraints}

# ==============================================================================
# Extracted timing
# ==============================================================================

save_and_extract 6_final

report_stage_timing 6_final
foreach failure [check_sram_clock_lead final] {
  stage_fail $failure
}
report_cell_mix final
report_utilization final

stage_verdict 6_final
