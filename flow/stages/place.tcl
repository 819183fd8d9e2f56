# ------------------------------------------------------------------------------
# place.tcl
# Global placement, scan stitching, repair and legal placement
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

foreach miss [open_stage $results_dir/2_floorplan.odb] {
  stage_fail "constraint matches nothing: $miss"
}
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# ==============================================================================
# Chain order
# ==============================================================================

# A first placement gives the flops their places, and the chains follow them
global_placement -density $place_density

set chain_failures [stitch_scan_chains $scan_chain_plan $scan_port_edge $sync_first_stage \
  $results_dir/3_place.chains]
foreach failure $chain_failures {
  stage_fail "scan: $failure"
}

# ==============================================================================
# Placement
# ==============================================================================

# Every port meets a buffer before any register or partition pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer
buffer_remaining_ports $port_buffer

global_placement -timing_driven -density $place_density -skip_initial_place

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]

# Setup is repaired with 40 ps in hand at every stage, so that the 1.06 GHz
# revision can take 37 ps off every path within its change budget
set setup_margin 40
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

detailed_placement
improve_placement
detailed_placement
global_connect

# Partial blockages steer global placement only. The legality check reads
# one as a hard blockage, so they go once the cells stand.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# ==============================================================================
# Checks
# ==============================================================================

check_stage 3_place {legality macros supplies taps constraints}

# ==============================================================================
# Reports
# ==============================================================================

# Slow corner, ideal clocks, scan flops and clock gates in, with the SDC's
# derates and uncertainty
estimate_parasitics -placement
set timing_report $results_dir/3_place.timing
tee -file $timing_report -quiet {report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}}
tee -file $timing_report -append {report_worst_slack -max}
tee -file $timing_report -append {report_tns}
tee -file $timing_report -append {report_checks -path_delay min -group_path_count 3}
tee -file $timing_report -append {report_design_area}
tee -file $timing_report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports $scan_enable_port]]]]
puts "place: $scan_enable_port drives $enable_loads pins directly"
report_utilization place

save_stage 3_place
stage_verdict 3_place
