# ------------------------------------------------------------------------------
# gate_enables.tcl
# Setup of the batch queue's clock-gate enables
# ------------------------------------------------------------------------------

# One layout session at the slow corner on a placed or clocked database,
# with wires estimated from placement. For each clock gate of the queue it
# prints the clock arrival at CLK, the data arrival at ENA and the setup
# slack, and for the level the port reference's clock arrival.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set database $::env(GATE_DB)
set out_file $::env(GATE_OUT)
set has_tree [expr {[file tail $database] ni {2_floorplan.odb 3_place.odb}}]

set ::clock_tree_built $has_tree
set misses [open_stage $database {slow}]
if {[llength $misses] > 0} {
  error "gates: constraint matches nothing: [lindex $misses 0]"
}
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

proc rise_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

set channel [open $out_file w]
set reference [at_mean_arrival core_clk]
if {[llength $reference] >= 4} {
  set pin [get_full_name [lindex $reference end]]
  puts $channel [format "reference %s %.1f" $pin [rise_arrival $pin]]
} else {
  puts $channel "reference ideal 0.0"
}
set gates [get_cells -filter "ref_name =~ ICG*" u_queue.g_entry*]
if {[llength $gates] == 0} {
  error "gates: no clock gate of the queue"
}
foreach gate $gates {
  set name [get_full_name $gate]
  set path_ends [find_timing_paths -to [get_pins $name/ENA] -path_delay max -group_path_count 1]
  if {[llength $path_ends] == 0} {
    error "gates: no timed path to $name/ENA"
  }
  set slack [expr {[[lindex $path_ends 0] slack] * 1e12}]
  set clock [rise_arrival $name/CLK]
  puts $channel [format "gate %s clock %s slack %.1f" $name [expr {$clock eq "" ? "ideal" : [format %.1f $clock]}] $slack]
}
puts $channel "done [llength $gates] gates"
close $channel
