# ------------------------------------------------------------------------------
# hold.tcl
# Hold repair to one margin or by path class
# ------------------------------------------------------------------------------

# The constraints' hold uncertainty of every clock
set clock_hold_uncertainty 8

# The router's call that repairs only the ends under their margin, which
# the repair by class needs
if {[info exists ::env(FLOW_HOLD_REPAIR)]} {
  source $::env(FLOW_HOLD_REPAIR)
}

# ==============================================================================
# Stage repair
# ==============================================================================

# The revision's hold_repair picks the method: "margin" repairs every end
# to hold_margin, "class" repairs by class as below
proc repair_hold {stage} {
  global hold_repair hold_margin setup_margin
  switch -- $hold_repair {
    margin {
      repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    }
    class {
      repair_hold_by_class $stage
    }
    default {
      error "hold: unknown hold_repair $hold_repair"
    }
  }
}

# ==============================================================================
# Repair by class
# ==============================================================================

# Functional paths and ports keep the level's hold margin, and the classes
# in hold_class_margins (source ports or pins, margin) keep more. A class
# gets it as extra hold uncertainty at the clock pins of the registers that
# its sources reach, during its repair only, since it would also reach the
# scan hops into those registers. Scan hops keep hold_margin_shift. Each
# class is repaired only where it misses its own margin, since padding
# every end near the margin put most hop and output buffers into the base
# layout (R19).
proc apply_hold_classes {} {
  global hold_margin hold_class_margins clock_hold_uncertainty
  set class_pins {}
  foreach {sources margin} $hold_class_margins {
    set objects [concat [get_ports -quiet $sources] [get_pins -quiet $sources]]
    if {[llength $objects] == 0} {
      error "hold: class $sources matches nothing"
    }
    set ends [get_fanout -from $objects -endpoints_only]
    set clock_pins [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter "is_clock"]
    if {[llength $clock_pins] == 0} {
      error "hold: class $sources reaches no register"
    }
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $margin - $hold_margin}] $clock_pins
    puts [format "hold: class %s keeps %.1f ps at %d registers" [lindex $sources 0] $margin [llength $clock_pins]]
    set class_pins [concat $class_pins $clock_pins]
  }
  return $class_pins
}

proc repair_hold_by_class {stage} {
  global hold_margin hold_margin_shift setup_margin

  if {[info procs repair_hold_missed] eq ""} {
    error "hold: FLOW_HOLD_REPAIR names no hold repair procedure"
  }

  set hop_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SI"]
  set before [llength [get_cells -quiet hold*]]

  set_false_path -hold -to $hop_pins
  set class_pins [apply_hold_classes]
  repair_hold_missed $hold_margin $setup_margin
  if {[llength $class_pins] > 0} {
    unset_clock_uncertainty -hold $class_pins
  }
  unset_path_exceptions -hold -to $hop_pins
  set functional [llength [get_cells -quiet hold*]]

  # The hop pass leaves the functional ends at their own margin, which can
  # be smaller than the hops' (the top)
  set functional_ends [concat [all_outputs] \
    [get_pins -of_objects [all_registers -cells] -filter "direction == input && is_clock == 0 && name != SI"]]
  set_false_path -hold -to $functional_ends
  repair_hold_missed $hold_margin_shift $setup_margin
  unset_path_exceptions -hold -to $functional_ends
  set after [llength [get_cells -quiet hold*]]

  puts [format "hold: %s functional and port paths at %.1f ps: %d buffers; scan hops at %.1f ps: %d buffers" \
    $stage $hold_margin [expr {$functional - $before}] $hold_margin_shift [expr {$after - $functional}]]
}
