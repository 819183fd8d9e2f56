# ------------------------------------------------------------------------------
# floorplan.tcl
# Netlist to floorplan with taps, grid and scan flops
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ==============================================================================
# Netlist
# ==============================================================================

read_physical_libraries $block_lefs
read_timing_libraries slow $block_views
read_verilog $::env(FLOW_NETLIST)
link_design $design

foreach miss [read_constraints $sdc_file] {
  stage_fail "constraint matches nothing: $miss"
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

puts [format "floorplan: %.1f um2 of standard cells in the netlist" [standard_cell_area]]

# ==============================================================================
# Floorplan
# ==============================================================================

source $flow_dir/$::env(FLOW_LEVEL)/floorplan.tcl

# ==============================================================================
# Scan flops
# ==============================================================================

swap_scan_flops $scan_enable_port
global_connect

# ==============================================================================
# Checks
# ==============================================================================

foreach failure [check_macros] {
  stage_fail $failure
}
foreach failure [check_supplies $supply_nets] {
  stage_fail $failure
}

report_utilization floorplan

save_stage 2_floorplan
stage_verdict 2_floorplan
