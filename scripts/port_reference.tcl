# ------------------------------------------------------------------------------
# port_reference.tcl
# Port budget reference and port slack of a routed level
# ------------------------------------------------------------------------------

# One layout session on a routed database, opened as the final stage opens
# it (slow and fast corners, constraints read behind the tree before any
# parasitics). It prints the reference register that the constraints took
# then, the one that the same procedure takes once the extraction is read, the
# clock arrival of each at the slow corner, and the worst setup slack of
# each port group at the slow corner with the constraints as read.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set database $::env(REFERENCE_DB)
set spef     $::env(REFERENCE_SPEF)
set out_file $::env(REFERENCE_OUT)

set ::clock_tree_built 1
set misses [open_stage $database {slow fast}]
if {[llength $misses] > 0} {
  error "reference: constraint matches nothing: [lindex $misses 0]"
}
set_propagated_clock [all_clocks]

set channel [open $out_file w]
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[llength [get_ports -quiet $name]] == 0} {
    continue
  }
  set read_reference [at_mean_arrival $name]
  if {[llength $read_reference] < 4} {
    error "reference: no reference register of $name"
  }
  lappend clocks $name [get_full_name [lindex $read_reference end]]
}

foreach scene {slow fast} {
  read_spef -corner $scene $spef
}

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
      && ![regexp {\([a-z_]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "reference: no rising arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

foreach {name pin} $clocks {
  set extracted [get_full_name [lindex [at_mean_arrival $name] end]]
  puts $channel [format "reference %s read %s %.1f extracted %s %.1f" $name \
    $pin [slow_arrival $pin] $extracted [slow_arrival $extracted]]
}

# Worst setup slack of each port group at the slow corner
set groups {}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  regsub {\[[0-9]+\]$} $port_name {} group
  dict lappend groups $group $port
}
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $ports -path_delay max -scene slow -group_path_count 1]
  } else {
    set path_ends [find_timing_paths -to $ports -path_delay max -scene slow -group_path_count 1]
  }
  if {[llength $path_ends] == 0} {
    continue
  }
  puts $channel [format "port %s %s %.1f" $group $direction [expr {[[lindex $path_ends 0] slack] * 1e12}]]
}
puts $channel "done"
close $channel
