# ------------------------------------------------------------------------------
# port_clocks.tcl
# Insertion delay and skew at partition port registers
# ------------------------------------------------------------------------------

set check_name "port clocks"
set skew_share [expr {$::env(CHECK_SKEW_PCT) / 100.0}]
set skew_floor $::env(CHECK_SKEW_FLOOR_PS)

# Before the clock tree every register hangs on one ideal net, so there is
# no insertion delay to compare
if {$::env(CHECK_STAGE) in {2_floorplan 3_place}} {
  puts "FAIL $check_name: $::env(CHECK_STAGE) has no clock tree, so insertion delay and skew can't be measured"
  exit 1
}

source [file join [file dirname [info script]] timing_session.tcl]

set clock [get_clocks core_clk]
set period [get_property $clock period]

# ==============================================================================
# Clock arrival at every register
# ==============================================================================

# Midway between the early and the late arrival of the rising edge, as the
# port budgets count it; clock gates and SRAMs are no registers here
worst_slack -max
worst_slack -min
set latency [dict create]
foreach pin [all_registers -rise_clock core_clk -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match ICG* $cell] || [string match fakeram* $cell]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    continue
  }
  set time [expr {([sta::time_sta_ui [$late arrival]] + [sta::time_sta_ui [$early arrival]]) / 2.0}]
  dict set latency [get_full_name $pin] $time
}
if {[dict size $latency] == 0} {
  fail_session "$corner: no register clocked by core_clk"
}
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]

# ==============================================================================
# Registers on each side of every partition pin
# ==============================================================================

proc clock_pin_of {pin} {
  set instance [$pin instance]
  foreach candidate [get_pins -quiet -of_objects $instance -filter "direction == input"] {
    set name [get_full_name $candidate]
    if {[dict exists $::latency $name]} {
      return $name
    }
  }
  return ""
}

set block_instances {}
foreach block $blocks {
  foreach instance [get_cells -filter "ref_name == $block" *] {
    lappend block_instances [get_full_name $instance]
  }
}

set owner [dict create]
foreach instance_name $block_instances {
  foreach pin [get_pins -of_objects [get_cells $instance_name]] {
    if {[regexp {^(core_clk|scan_en|scan_in|scan_out)} [get_property $pin lib_pin_name]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set ends [concat [get_fanout -from $pin -endpoints_only -flat] [get_fanin -to $pin -startpoints_only -flat]]
    } else {
      set ends [concat [get_fanin -to $pin -startpoints_only -flat] [get_fanout -from $pin -endpoints_only -flat]]
    }
    foreach end $ends {
      if {[$end is_top_level_port]} {
        continue
      }
      set clock_pin [clock_pin_of $end]
      if {$clock_pin ne "" && ![dict exists $owner $clock_pin]} {
        set level [lindex [split $clock_pin /] 0]
        dict set owner $clock_pin [expr {$level in $block_instances ? $level : $top}]
      }
    }
  }
}
if {[dict size $owner] == 0} {
  fail_session "$corner: no register found behind a partition pin"
}

# ==============================================================================
# Figures
# ==============================================================================

set bar [expr {max($skew_share * $period, $skew_floor)}]
set worst 0.0
set worst_pin ""
set over 0
set groups [dict create]
dict for {pin group} $owner {
  set time [dict get $latency $pin]
  dict lappend groups $group $time
  set off [expr {abs($time - $mean)}]
  if {$off > $worst} {
    set worst $off
    set worst_pin $pin
  }
  if {$off > $bar} {
    incr over
  }
}

set table [open $out_dir/port_clocks.txt w]
puts $table [format "%-12s %9s %9s %9s %9s" group registers min_ps mean_ps max_ps]
dict for {group times} $groups {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $table [format "%-12s %9d %9.1f %9.1f %9.1f" $group [llength $times] $low $average $high]
  puts [format "port clocks: %-4s %-12s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f" \
    $corner $group [llength $times] $low $high $average]
}
close $table

set all_times [dict values [dict map {pin group} $owner {dict get $latency $pin}]]
set spread [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
set result [open $out_dir/result.txt w]
puts $result [format "%s %d %.1f %.1f %.1f %d %.1f %s" $corner [dict size $owner] $mean $spread $worst $over $bar $worst_pin]
close $result
puts [format "port clocks: %-4s %d port registers, mean of all registers %.1f ps, spread %.1f ps, worst %.1f ps from the mean (%s), limit %.1f ps" \
  $corner [dict size $owner] $mean $spread $worst $worst_pin $bar]
