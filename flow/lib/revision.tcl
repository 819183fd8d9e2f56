# ------------------------------------------------------------------------------
# revision.tcl
# Revision settings and their base values
# ------------------------------------------------------------------------------

# A revision's settings for a level stand in flow/LEVEL/REVISION.tcl, which
# the clock-tree and global-route stages read after the level's setup. The
# base layout has none and keeps the values below. Level settings that a
# revision can change (reset_delay_count at the top, gate_depth in the
# crossbar) stand in the level's setup.
set layout_revision [expr {[info exists ::env(FLOW_REVISION)] ? $::env(FLOW_REVISION) : "base"}]

# Hold repair: "margin" or "class" (hold.tcl)
set hold_repair           margin
set hold_class_margins    {}

# Chains taken again leaf clock net by leaf clock net after the tree, and
# whether the walk from the scan output stops below a net with another load
# (chains.tcl)
set scan_reorder               0
set chain_walk_stops_at_shared 1

# Each clock's port reference register printed, and checked, once the tree
# stands
set report_port_reference 0

proc read_revision_settings {} {
  global flow_dir layout_revision
  if {$layout_revision eq "base"} {
    return
  }
  set settings $flow_dir/$::env(FLOW_LEVEL)/$layout_revision.tcl
  if {![file exists $settings]} {
    error "revision: $layout_revision has no settings for $::env(FLOW_LEVEL) ($settings)"
  }
  uplevel #0 [list source $settings]
}

proc print_port_references {} {
  foreach clock [all_clocks] {
    set reference [at_mean_arrival [get_name $clock]]
    if {[llength $reference] < 4} {
      stage_fail "clock: no reference register of [get_name $clock] behind the tree"
    }
    puts "clock: [get_name $clock] port reference [get_full_name [lindex $reference end]]"
  }
}
