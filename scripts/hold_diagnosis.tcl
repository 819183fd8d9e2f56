# ------------------------------------------------------------------------------
# hold_diagnosis.tcl
# Hold paths by class at the fast corner, one mode a session
# ------------------------------------------------------------------------------

# DIAG_TASK paths: a database before hold repair, the classes' counts, a
# sample of each class term by term, and the buffers that repair in this
# mode alone would add. DIAG_TASK slacks: every hold endpoint under 60 ps
# with its class, from a global-routed or an extracted database.

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

set task      $::env(DIAG_TASK)
set mode_sdc  $::env(DIAG_SDC)
set mode_name $::env(DIAG_MODE)
set out_file  $::env(DIAG_OUT)
set database  $::env(DIAG_DB)

# ==============================================================================
# Session
# ==============================================================================

read_physical_libraries $block_lefs
set diag_corner [expr {[info exists ::env(DIAG_CORNER)] ? $::env(DIAG_CORNER) : "fast"}]
read_timing_libraries $diag_corner $block_views
read_db $database
set ::clock_tree_built 1
set misses [read_constraints $mode_sdc]
if {[llength $misses] > 0} {
  error "diagnosis: constraint matches nothing: [lindex $misses 0]"
}
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

if {[info exists ::env(DIAG_SPEF)]} {
  read_spef $::env(DIAG_SPEF)
} elseif {[info exists ::env(DIAG_GLOBAL_ROUTE)]} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ==============================================================================
# Classes
# ==============================================================================

proc port_group {name} {
  regsub {\[.*$} $name {} base
  return $base
}

proc is_block_pin {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$master ne "NULL" && [[$master getMaster] isBlock]}]
}

proc path_class {path_end} {
  set start [$path_end startpoint]
  set end   [$path_end pin]
  set end_name [get_full_name $end]
  if {[$end is_top_level_port]} {
    return "output [port_group $end_name]"
  }
  set end_cell [get_cells -of_objects $end]
  set end_ref  [get_property $end_cell ref_name]
  set end_pin  [get_property $end name]
  if {[$start is_top_level_port]} {
    set start_group [port_group [get_full_name $start]]
    if {$end_pin eq "SI"} {
      return "shift input $start_group"
    }
    return "input $start_group"
  }
  if {$end_pin eq "SI"} {
    return "shift hop"
  }
  if {[string match fakeram* $end_ref]} {
    return "sram input"
  }
  if {[is_block_pin $end]} {
    return "partition input [port_group [get_property $end name]]"
  }
  if {[is_block_pin $start]} {
    return "partition output [port_group [get_property $start name]]"
  }
  if {[string match ICG* $end_ref]} {
    return "register to clock gate"
  }
  return "register to register"
}

# ==============================================================================
# Terms of one path
# ==============================================================================

# Terms from the expanded report of the path. Launch is the clock at the
# launching register, or the reference clock at an input port, whose
# external delay is then its own term. Wires are the steps into an input
# pin. Capture is the clock at the capturing register, or the reference
# clock of an output port.
proc path_terms {end_pin launch_clock_pin} {
  tee -variable text -quiet [list report_checks -path_delay min -through $end_pin -format full_clock_expanded -fields {input_pins}]
  set launch ""
  set external 0.0
  set clock_to_q 0.0
  set wire 0.0
  set cell 0.0
  set capture ""
  set hold 0.0
  set uncertainty 0.0
  set crpr 0.0
  set slack ""
  set section 0
  set previous_time 0.0
  set in_data 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)} $line -> delay time edge pin cell_name]} {
      if {$section == 0 && !$in_data && $pin eq $launch_clock_pin} {
        set launch $time
        set in_data 1
        set first_step 1
        continue
      }
      if {$section == 0 && $in_data} {
        if {[info exists first_step] && $first_step} {
          set clock_to_q $delay
          set first_step 0
        } elseif {[regexp {/(Y|Q|QN|GCLK|CON|SN)$} $pin] || [string match "*clk_out*" $pin] || [regexp {/rd_out} $pin]} {
          set cell [expr {$cell + $delay}]
        } else {
          set wire [expr {$wire + $delay}]
        }
        continue
      }
      if {$section == 1} {
        set capture $time
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)} $line -> delay time edge pin direction]} {
      if {$section == 0 && $in_data} {
        set wire [expr {$wire + $delay}]
      } elseif {$section == 1} {
        set capture $time
      }
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?input external delay} $line -> delay time]} {
      set launch [expr {$time - $delay}]
      set external $delay
      set in_data 1
      set first_step 0
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?output external delay} $line -> delay time]} {
      set capture [expr {$time - $delay}]
      set external $delay
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section 1
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay time]} {
      set uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
      set crpr $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay time]} {
      set hold $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  if {$launch eq "" || $capture eq "" || $slack eq ""} {
    error "diagnosis: cannot read the path to [get_full_name $end_pin]"
  }
  return [list $launch $capture $clock_to_q $cell $wire $hold $uncertainty $crpr $slack $external]
}

# The term whose removal alone lets the path meet the repair margin
proc path_cause {class launch capture slack margin start_is_port input_min} {
  if {$slack >= $margin} {
    return "none"
  }
  if {$slack >= 0} {
    return "repair margin"
  }
  if {$start_is_port && $input_min < 0 && $slack - $input_min >= $margin} {
    return "input hold budget"
  }
  if {$capture - $launch > 0 && $slack + $capture - $launch >= $margin} {
    return "skew"
  }
  if {$capture - $launch > 0 && $slack + $capture - $launch >= 0} {
    return "skew and margin"
  }
  return "true need"
}

proc capture_leaf {path_end} {
  set end_cell [get_cells -of_objects [$path_end pin]]
  set clock_pins [get_pins -of_objects $end_cell -filter "direction == input && is_clock"]
  if {[llength $clock_pins] == 0} {
    return ""
  }
  set net [get_nets -of_objects [lindex $clock_pins 0]]
  return [get_full_name $net]
}

proc launch_leaf {path_end} {
  set start [$path_end startpoint]
  if {[$start is_top_level_port]} {
    return "port"
  }
  return [get_full_name [get_nets -of_objects $start]]
}

# ==============================================================================
# Endpoints
# ==============================================================================

set margin $hold_margin
set channel [open $out_file w]
puts $channel "# level $design mode $mode_name corner $diag_corner task $task margin $margin"

set path_ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 60]
array set count {}
array set below {}
array set groups {}
foreach path_end $path_ends {
  set class [path_class $path_end]
  set slack [expr {[$path_end slack] * 1e12}]
  if {$task eq "slacks"} {
    puts $channel [format "endpoint %s class {%s} slack %.2f" [get_full_name [$path_end pin]] $class $slack]
    continue
  }
  if {$slack < $margin} {
    incr count($class)
    lappend groups($class) $path_end
  }
  if {$slack < 0} {
    incr below($class)
  }
}

if {$task eq "slacks"} {
  puts $channel "done [llength $path_ends] endpoints"
  close $channel
  exit
}

# ==============================================================================
# Sample
# ==============================================================================

foreach class [lsort [array names count]] {
  puts $channel [format "class {%s} under_margin %d under_zero %d" $class $count($class) \
    [expr {[info exists below($class)] ? $below($class) : 0}]]
}

# Shift hops: one a capture leaf net, spread over as many leaves as there
# are, 24 at most. Other classes: the worst, the median and the best of
# the class below the margin.
proc pick_sample {class ends} {
  set sorted [lsort -real -index 1 [lmap path_end $ends {list $path_end [$path_end slack]}]]
  set sorted [lmap item $sorted {lindex $item 0}]
  if {$class eq "shift hop"} {
    array set seen {}
    set sample {}
    foreach path_end $sorted {
      set leaf [capture_leaf $path_end]
      if {![info exists seen($leaf)]} {
        set seen($leaf) 1
        lappend sample $path_end
      }
    }
    set step [expr {max(1, [llength $sample] / 24.0)}]
    set picked {}
    for {set index 0.0} {int($index) < [llength $sample] && [llength $picked] < 24} {set index [expr {$index + $step}]} {
      lappend picked [lindex $sample [expr {int($index)}]]
    }
    return $picked
  }
  set size [llength $sorted]
  set picks [lsort -unique -integer [list 0 [expr {$size / 2}] [expr {$size - 1}]]]
  return [lmap index $picks {lindex $sorted $index}]
}

puts $channel [format "%-26s %-34s %7s %7s %6s %6s %6s %6s %6s %5s %5s %4s %7s %-18s %s" \
  class endpoint launch capture ext clk_q cells wires hold unc crpr mgn slack cause leaf]
# Path ends do not outlive the next report, so the sample is kept by pin
set samples {}
foreach class [lsort [array names groups]] {
  foreach path_end [pick_sample $class $groups($class)] {
    lappend samples $class [get_full_name [$path_end pin]]
  }
}
foreach {class pin_name} $samples {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    set pin [get_ports $pin_name]
  }
  set path_end [lindex [find_timing_paths -path_delay min -through $pin] 0]
  set start [$path_end startpoint]
  set start_is_port [$start is_top_level_port]
  set launch_clock_pin ""
  if {!$start_is_port} {
    set launch_clock_pin [get_full_name [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"]]
  }
  set leaf [capture_leaf $path_end]
  if {[catch {path_terms $pin $launch_clock_pin} terms]} { puts "DIAG $::errorInfo"; exit 1 }
  lassign $terms launch capture clock_to_q cell wire hold uncertainty crpr slack external
  set cause [path_cause $class $launch $capture $slack $margin $start_is_port $external]
  puts $channel [format "%-26s %-34s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %6.1f %5.1f %5.1f %4.1f %7.1f %-18s %s" \
    $class [string range $pin_name end-33 end] $launch $capture $external $clock_to_q $cell $wire \
    $hold $uncertainty $crpr $margin $slack $cause $leaf]
}
close $channel

# ==============================================================================
# Buffers in this mode alone
# ==============================================================================

# Hold repair as the base layout ran it, at the level's margin with the
# repair's own padding, in this mode and corner alone. The netlist goes to
# the hold buffer census.
if {[info exists ::env(DIAG_REPAIR)]} {
  set_dont_use $dont_use_cells
  set before [llength [get_cells -quiet hold*]]
  repair_timing -hold -hold_margin $margin
  puts "diagnosis: $mode_name alone, [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers"
  write_verilog -remove_cells [concat $tap_master $filler_cells] $out_file.v
}
