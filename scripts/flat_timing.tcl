# ------------------------------------------------------------------------------
# flat_timing.tcl
# Worst setup and hold across the hierarchy
# ------------------------------------------------------------------------------

set check_name "flat timing"
source [file join [file dirname [info script]] timing_session.tcl]

# ==============================================================================
# Slack
# ==============================================================================

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
if {$setup_slack eq "" || $hold_slack eq ""} {
  fail_session "$mode $corner: no constrained path"
}

proc failing_endpoints {side} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}
set setup_failing [failing_endpoints max]
set hold_failing  [failing_endpoints min]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt
report_tns -digits 1 > $out_dir/tns.rpt

set result [open $out_dir/result.txt w]
puts $result [format "%s %s %s %.1f %d %.1f %d %s" $mode $corner $stage $setup_slack $setup_failing \
  $hold_slack $hold_failing [expr {$routed ? "extracted" : $has_tree ? "tree_only" : "none"}]]
close $result

puts [format "flat: %-5s %-4s setup %8.1f ps (%d failing)  hold %8.1f ps (%d failing)  %s" \
  $mode $corner $setup_slack $setup_failing $hold_slack $hold_failing $parasitics_note]
