# ------------------------------------------------------------------------------
# eco_headroom.tcl
# Routed endpoints short of the ECO's 37 ps
# ------------------------------------------------------------------------------

set check_name "ECO headroom"
source [file join [file dirname [info script]] timing_session.tcl]

# ==============================================================================
# Endpoints under the margin
# ==============================================================================

# The 1.06 GHz revision takes 36.99 ps off every core path. An endpoint with
# less setup slack than that needs an ECO change, and a level's changes are
# limited to 3% of its instances.
set margin_ps  $::env(CHECK_MARGIN_PS)
set budget_pct $::env(CHECK_BUDGET_PCT)

set short_by_level [dict create]
foreach level [concat $blocks [list $top]] {
  dict set short_by_level $level 0
}
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin_ps]
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  set owner $top
  foreach block $blocks {
    foreach instance [get_cells -quiet -filter "ref_name == $block" *] {
      if {[string first "[get_full_name $instance]/" $endpoint] == 0} {
        set owner $block
      }
    }
  }
  dict incr short_by_level $owner
}

# Instances of each level, counted once for a partition
set failed 0
set result [open $out_dir/result.txt w]
foreach level [dict keys $short_by_level] {
  if {$level eq $top} {
    set instances [llength [get_cells *]]
  } else {
    set instance [lindex [get_cells -filter "ref_name == $level" *] 0]
    set instances [llength [get_cells [get_full_name $instance]/*]]
  }
  set short  [dict get $short_by_level $level]
  set budget [expr {int($instances * $budget_pct / 100.0)}]
  set verdict [expr {$short <= $budget ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts $result "$level $short $instances $budget $verdict"
  puts [format "eco headroom: %-10s %6d endpoints under %s ps, %7d instances, budget %5d (%s%%)  %s" \
    $level $short $margin_ps $instances $budget $budget_pct $verdict]
}
close $result
puts "$parasitics_note"
if {$failed} {
  exit 1
}
