# ------------------------------------------------------------------------------
# views.tcl
# Routed partition's abstract or one corner's timing view
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set view      $::env(FLOW_VIEW)
set views_dir $results_dir/views
file mkdir $views_dir

read_physical_libraries $block_lefs

# ==============================================================================
# Abstract, or the timing view of one corner
# ==============================================================================

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top. The
# constraints come without the driving cell, which would otherwise count
# into every arc.
if {$view eq "lef"} {
  read_db $results_dir/6_final.odb
  write_block_abstract $views_dir/$design.lef
} else {
  read_timing_libraries $view $block_views
  read_db $results_dir/6_final.odb
  set ::clock_tree_built 1
  foreach miss [read_constraints $::env(FLOW_VIEW_SDC)] {
    error "views: constraint matches nothing: $miss"
  }
  set_propagated_clock [all_clocks]
  read_spef $results_dir/6_final.spef

  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  puts [format "views: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $design $view \
    [worst_slack -max] [worst_slack -min]]
}
