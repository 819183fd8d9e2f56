# ------------------------------------------------------------------------------
# fill.tcl
# Filler cells in every row gap
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

read_physical_libraries $block_lefs
read_db $results_dir/5_2_route.odb

# ==============================================================================
# Fill
# ==============================================================================

# Plain fillers only: decap cells dropped in after routing can break the
# spacing to wires that are already drawn. The taps stay where they are.
filler_placement $filler_cells
global_connect

# ==============================================================================
# Checks
# ==============================================================================

if {[catch {check_placement -verbose -report_file_name $results_dir/5_3_fill.legality} message]} {
  stage_fail "placement: $message"
}
foreach failure [check_supplies $supply_nets] {
  stage_fail $failure
}
foreach failure [check_row_fill] {
  stage_fail $failure
}

save_stage 5_3_fill
stage_verdict 5_3_fill
