# ------------------------------------------------------------------------------
# port_needs.tcl
# Top wire of each partition pin group, flat
# ------------------------------------------------------------------------------

# One flat session. For each pin group of each partition instance, the
# worst setup path through the group is split where it leaves the source
# level and where it enters the sink level. The wire share is the time
# between the last leaf pin of the one and the first input pin of the
# other, so it holds the top's buffers and wires only. Each group's path
# report is kept.

set check_name "port needs"
source [file join [file dirname [info script]] timing_session.tcl]

proc level_of {pin_name} {
  foreach instance $::partition_names {
    if {[string match "$instance/*" $pin_name]} {
      return $instance
    }
  }
  return top
}

# Points of a report: {pin time} in ps, in path order, data path only
proc path_points {text} {
  set points {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+)\s+\(} $line -> delay time pin]} {
      lappend points [list $pin $time]
    }
  }
  return $points
}

set partition_names {}
foreach block $blocks {
  foreach instance [get_cells -filter "ref_name == $block" *] {
    lappend partition_names [get_full_name $instance]
  }
}
if {[llength $partition_names] == 0} {
  fail_session "no partition instance"
}

# ==============================================================================
# Groups
# ==============================================================================

set channel [open $out_dir/needs.txt w]
set groups 0
foreach instance $partition_names {
  set names {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^(core_clk|scan_en|scan_in|scan_out|rst_n)} $name]} {
      continue
    }
    regsub {\[[0-9]+\]$} $name {} group
    dict lappend names $group $pin
  }
  dict for {group pins} $names {
    set direction [get_property [lindex $pins 0] direction]
    set path_ends [find_timing_paths -path_delay max -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      puts $channel [format "group %s/%s %s unconstrained" $instance $group $direction]
      continue
    }
    # The report frees the path ends, so the slack is taken first
    set slack [expr {[[lindex $path_ends 0] slack] * 1e12}]
    set report $out_dir/path_[regsub -all {[^A-Za-z0-9_]} $instance/$group _].rpt
    report_checks -path_delay max -through $pins -format full -fields {input_pin} -digits 2 > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set points [path_points $text]
    if {[llength $points] < 2} {
      set dump [open $out_dir/unparsed.rpt w]
      puts $dump $text
      close $dump
      fail_session "no points in the path through $instance/$group"
    }

    # The wire runs from the last leaf pin of the source level to the first
    # of the sink level. A top register at either end counts as that end.
    set levels [lmap point $points {level_of [lindex $point 0]}]
    if {$direction eq "output"} {
      set exit [lsearch -exact -all $levels $instance]
      set exit [lindex $exit end]
      set entry [expr {[llength $points] - 1}]
      for {set index [expr {$exit + 1}]} {$index < [llength $points]} {incr index} {
        if {[lindex $levels $index] ni [list top $instance]} {
          set entry $index
          break
        }
      }
    } else {
      set entry [lsearch -exact $levels $instance]
      set exit 1
      for {set index [expr {$entry - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $levels $index] ni [list top $instance]} {
          set exit $index
          break
        }
      }
    }
    if {$exit eq "" || $entry < 0 || $entry <= $exit} {
      fail_session "the path through $instance/$group does not cross the partition's edge"
    }
    lassign [lindex $points $exit] exit_pin exit_time
    lassign [lindex $points $entry] entry_pin entry_time
    puts $channel [format "group %s/%s %s slack %.1f wire %.1f exit %s entry %s" $instance $group $direction \
      $slack [expr {$entry_time - $exit_time}] $exit_pin $entry_pin]
    incr groups
  }
}
puts $channel "done $groups groups"
close $channel
puts "port needs: $groups groups written"
