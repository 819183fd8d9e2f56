# ------------------------------------------------------------------------------
# checks.tcl
# Floorplan and placement checks that fail a stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Macros
# ==============================================================================

# Every hard macro and hardened block is placed and fixed inside the core,
# overlaps no other macro and has an orientation its LEF allows.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set failures {}
  set macros {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is $status, not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {($orient in {MX R180} && ![$master getSymmetryX]) \
        || ($orient in {MY R180} && ![$master getSymmetryY]) \
        || ($orient ni {R0 MX MY R180} && ![$master getSymmetryR90])} {
      lappend failures "macro $name has an orientation $orient that its LEF does not allow"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box_a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set box_b [[lindex $macros $j] getBBox]
      if {[$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax] \
          && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  return $failures
}

# ==============================================================================
# Supplies
# ==============================================================================

# Every supply pin sits on a net, and each supply net forms one grid that
# reaches its pins.
proc check_supplies {supply_nets} {
  set failures {}
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
        if {$unconnected <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
  }
  foreach net $supply_nets {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply grid $net: $message"
    }
  }
  return $failures
}

# ==============================================================================
# Taps
# ==============================================================================

# Each standard cell lies within the kit's distance of a tap in its own row.
proc check_tap_distance {limit} {
  set block [ord::get_db_block]
  array set taps {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [inst_center $inst] x y
    set row [[$inst getBBox] yMin]
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps($row) $x
    } else {
      lappend cells [list [$inst getName] $x $row]
    }
  }
  set reach [dbu $limit]
  set far 0
  set worst {}
  foreach cell $cells {
    lassign $cell name x row
    set nearest 1e12
    if {[info exists taps($row)]} {
      foreach tap_x $taps($row) {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
    if {$nearest > $reach} {
      incr far
      if {[llength $worst] < 5} {
        lappend worst $name
      }
    }
  }
  if {$far > 0} {
    return [list "$far cells lie more than $limit um from a tap in their row, such as $worst"]
  }
  return {}
}

# ==============================================================================
# Constraints
# ==============================================================================

# A hardened block without a timing view is a black box, so the endpoints
# that only it drives are unconstrained until its view is read
proc driven_by_black_boxes {endpoint} {
  set block [ord::get_db_block]
  set objects [get_pins -quiet $endpoint]
  if {[llength $objects] == 0} {
    set objects [get_ports $endpoint]
  }
  set startpoints [get_fanin -to $objects -startpoints_only -flat]
  if {[llength $startpoints] == 0} {
    return 0
  }
  foreach startpoint $startpoints {
    set name [get_full_name $startpoint]
    set slash [string last "/" $name]
    if {$slash < 0} {
      return 0
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock] \
        || [llength [get_lib_cells -quiet */[[$inst getMaster] getName]]] > 0} {
      return 0
    }
  }
  return 1
}

# An input port that reaches nothing, such as an AHB-Lite control that the
# register block ignores. The timer lists it among the unconstrained
# endpoints once its delay names a reference pin.
proc unused_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
}

# Unconstrained endpoints, unclocked registers and loops, as check_setup
# lists them. Endpoints that only another mode times, such as the scan
# outputs under a functional false path, are named by pattern and pass.
proc check_constraints {report_file other_mode_endpoints} {
  tee -quiet -variable setup_report \
    {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}

  set failures {}
  set waiting {}
  set heading ""
  foreach line [split $setup_report "\n"] {
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {![regexp {^\s} $line]} {
      set heading [string trim $line]
      if {![regexp {unconstrained endpoints} $heading]} {
        lappend failures "constraints: $heading"
      }
      continue
    }
    set item [string trim $line]
    if {[regexp {unconstrained endpoints} $heading] && [unused_input $item]} {
      continue
    }
    if {[regexp {unconstrained endpoints} $heading]} {
      set covered 0
      foreach pattern $other_mode_endpoints {
        if {[string match $pattern $item]} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      if {[driven_by_black_boxes $item]} {
        lappend waiting $item
      } else {
        lappend failures "constraints: unconstrained endpoint $item"
      }
    } else {
      lappend failures "constraints: $heading $item"
    }
  }

  set report [open $report_file w]
  puts $report $setup_report
  if {[llength $waiting] > 0} {
    puts $report "Driven only by hardened blocks without a timing view: [llength $waiting]"
    foreach item $waiting {
      puts $report "  $item"
    }
  }
  close $report
  if {[llength $waiting] > 0} {
    puts "check: [llength $waiting] endpoints wait for the timing views of hardened blocks"
  }
  return $failures
}

# ==============================================================================
# SRAM clock tap
# ==============================================================================

# The SRAM clock pins lead the registers' mean arrival by at least 55 ps at
# the fast corner, which covers the SRAMs' hold with the uncertainty
proc check_sram_clock_lead {stage {clock_name core_clk} {least_fast_lead 55.0}} {
  set lead_slow [macro_clock_lead fakeram_* clk $clock_name slow]
  if {$lead_slow eq ""} {
    return {}
  }
  set lead_fast [macro_clock_lead fakeram_* clk $clock_name fast]
  puts [format "%s: SRAM clock leads the registers by %.1f ps slow, %.1f ps fast" $stage $lead_slow $lead_fast]
  if {$lead_fast < $least_fast_lead} {
    return [list [format "SRAM clock leads by %.1f ps at the fast corner, under %.1f ps" $lead_fast $least_fast_lead]]
  }
  return {}
}

# ==============================================================================
# Fill
# ==============================================================================

# Every row is covered end to end by cells, taps and fillers, as the kit's
# rule deck asks
proc check_row_fill {} {
  set block [ord::get_db_block]
  array set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend spans([$box yMin]) [list [$box xMin] [$box xMax]]
  }
  set open_rows 0
  set first {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set reach [$box xMin]
    if {[info exists spans([$box yMin])]} {
      foreach span [lsort -integer -index 0 $spans([$box yMin])] {
        lassign $span x0 x1
        if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
          continue
        }
        if {$x0 > $reach} {
          break
        }
        set reach [expr {max($reach, $x1)}]
      }
    }
    if {$reach < [$box xMax]} {
      incr open_rows
      if {$first eq ""} {
        set first [format "%s at x %.3f um" [$row getName] [microns $reach]]
      }
    }
  }
  if {$open_rows > 0} {
    return [list "$open_rows rows have gaps, the first $first"]
  }
  return {}
}

# ==============================================================================
# Stage checks
# ==============================================================================

# The layout checks that a stage names, in this order, each failure
# recorded against the stage: legality, macros, supplies, taps, fill,
# constraints
proc check_stage {stage checks} {
  global results_dir supply_nets tap_limit other_mode_endpoints
  set failures {}
  if {"legality" in $checks} {
    if {[catch {check_placement -verbose -report_file_name $results_dir/$stage.legality} message]} {
      lappend failures "placement: $message"
    }
  }
  if {"macros" in $checks} {
    set failures [concat $failures [check_macros]]
  }
  if {"supplies" in $checks} {
    set failures [concat $failures [check_supplies $supply_nets]]
  }
  if {"taps" in $checks} {
    set failures [concat $failures [check_tap_distance $tap_limit]]
  }
  if {"fill" in $checks} {
    set failures [concat $failures [check_row_fill]]
  }
  if {"constraints" in $checks} {
    set failures [concat $failures [check_constraints $results_dir/$stage.setup $other_mode_endpoints]]
  }
  foreach failure $failures {
    stage_fail $failure
  }
}
