# ------------------------------------------------------------------------------
# decoder_allowance.tcl
# Flat hold slack of the crossbar's decoder-input registers
# ------------------------------------------------------------------------------

# One flat session at the fast corner. Every hold endpoint inside the
# crossbar that a top decoder port reaches is written with its slack, for
# comparison with the crossbar's own timing of the same endpoint.

set check_name "decoder allowance"
source [file join [file dirname [info script]] timing_session.tcl]

set crossbar [get_full_name [lindex [get_cells -filter "ref_name == nbms_xbar" *] 0]]
set inputs [get_ports {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]}]
set channel [open $out_dir/endpoints.txt w]
set count 0
foreach path_end [find_timing_paths -path_delay min -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -slack_max 200] {
  set pin [get_full_name [$path_end pin]]
  if {![string match "$crossbar/*" $pin]} {
    continue
  }
  puts $channel [format "endpoint %s slack %.2f" [string range $pin [string length $crossbar/] end] [expr {[$path_end slack] * 1e12}]]
  incr count
}
puts $channel "done $count endpoints"
close $channel
if {$count == 0} {
  fail_session "no decoder-input endpoint inside $crossbar"
}
puts "decoder allowance: $count endpoints written"
