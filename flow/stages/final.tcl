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

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 6_final

# ==============================================================================
# Extracted timing
# ==============================================================================

# The kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef -corner slow $results_dir/6_final.spef
read_spef -corner fast $results_dir/6_final.spef

report_stage_timing 6_final
foreach failure [check_sram_clock_lead final] {
  stage_fail $failure
}
report_cell_mix final
report_utilization final

stage_verdict 6_final
