# ------------------------------------------------------------------------------
# reset_hold.tcl
# Flat hold from the core reset pin
# ------------------------------------------------------------------------------

# One flat session. The shift constraints time core_rst_n into the reset
# synchronizer for hold, which the layout's own sessions read against the
# top's reference register only. This prints the least hold slack from the
# pin and the clock arrival at the synchronizer's first stage.

set check_name "reset hold"
source [file join [file dirname [info script]] timing_session.tcl]

set pin [get_ports core_rst_n]
set path_ends [find_timing_paths -from $pin -path_delay min -group_path_count 1]
if {[llength $path_ends] == 0} {
  fail_session "$mode $corner: no hold path from core_rst_n"
}
set slack [expr {[[lindex $path_ends 0] slack] * 1e12}]
set end [get_full_name [[lindex $path_ends 0] pin]]

set first_stage [get_pins -quiet {u_core_rst_sync.stage1_q*/D}]
if {[llength $first_stage] != 1} {
  fail_session "found [llength $first_stage] data pins of the synchronizer's first stage, not 1"
}
set sync_ends [find_timing_paths -from $pin -to $first_stage -path_delay min -group_path_count 1]
if {[llength $sync_ends] == 0} {
  fail_session "$mode $corner: no hold path from core_rst_n to the synchronizer"
}
set sync_slack [expr {[[lindex $sync_ends 0] slack] * 1e12}]
report_checks -from $pin -to $first_stage -path_delay min -format full_clock_expanded -digits 1 > $out_dir/reset.rpt
puts [format "reset hold: %-5s %-4s %.1f ps into the synchronizer, %.1f ps at worst (%s)" $mode $corner \
  $sync_slack $slack $end]
