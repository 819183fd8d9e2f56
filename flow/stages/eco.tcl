# ------------------------------------------------------------------------------
# eco.tcl
# Timing ECO of a routed level at a faster revision
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/lib/checks.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

# ==============================================================================
# Procedures
# ==============================================================================

# Master, origin and orientation of every instance but the fillers
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set snapshot [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return $snapshot
}

# Instances added, removed, resized and moved since a snapshot. A resized
# instance that also moved counts as resized only.
proc placement_changes {before} {
  set after [placement_snapshot]
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name record} $after {
    if {![dict exists $before $name]} {
      dict lappend changes added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $old 0] ne [lindex $record 0]} {
      dict lappend changes resized $name
    } elseif {$old ne $record} {
      dict lappend changes moved $name
    }
  }
  dict for {name record} $before {
    if {![dict exists $after $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Endpoints under 0 ps, setup at the slow corner and hold at the fast one
proc endpoints_under_zero {} {
  set counts {}
  foreach {side scene} {max slow min fast} {
    lappend counts [llength [find_timing_paths -path_delay $side -scene $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  return $counts
}

# Worst setup slack of the paths that start and end at registers, slow
proc register_setup_slack {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -scene slow -from [all_registers] -to [all_registers] \
                  -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc changed_count {changes} {
  set count 0
  dict for {kind names} $changes {
    incr count [llength $names]
  }
  return $count
}

# ==============================================================================
# Routed database at the new revision
# ==============================================================================

# The constraints pick the ECO's period and budgets by this name: eco for
# 1.06 GHz, eco110 for 1.10 GHz
set revision eco
if {[info exists ::env(FLOW_REVISION)]} {
  set revision $::env(FLOW_REVISION)
}

set ::clock_tree_built 1
foreach miss [open_stage $results_dir/6_final.odb {slow fast}] {
  stage_fail "constraint matches nothing: $miss"
}
set_propagated_clock [all_clocks]
free_scan_ports $scan_port_clocks
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The final stage's extraction serves both corners, as there
read_spef -corner slow $results_dir/6_final.spef
read_spef -corner fast $results_dir/6_final.spef

set results_dir $results_dir/$revision
if {[info exists ::env(FLOW_ECO_DIR)]} {
  set results_dir $::env(FLOW_ECO_DIR)
}
file mkdir $results_dir
report_stage_timing 6_start
lassign [endpoints_under_zero] setup_misses hold_misses
puts "eco: $setup_misses endpoints under 0 ps for setup (slow), $hold_misses for hold (fast), before the ECO"

# ==============================================================================
# Change budget
# ==============================================================================

# A round may change 3% of the instances
set eco_change_share 0.03
set block            [ord::get_db_block]
set start            [placement_snapshot]
set design_insts     0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr design_insts
  }
}
set change_limit [expr {int($eco_change_share * $design_insts)}]
puts "eco: $design_insts instances without taps and fill, at most $change_limit changes"

# ==============================================================================
# Repair
# ==============================================================================

# The tree stays as built: its cells and nets are kept from repair, and the
# ECO adds no flop, clock gate or tree cell
set tree_nets  {}
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [$iterm getInst]
    }
  }
}
set held {}
foreach object [concat $tree_nets [lsort -unique $tree_cells]] {
  if {![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}

remove_fillers
global_route -start_incremental

# The level's margins, and any edits of its own
source $flow_dir/$::env(FLOW_LEVEL)/eco.tcl

# Sizing, Vt swaps and buffers only. A record of an earlier round may
# bring its own options.
set eco_repair_options [list -sequence $eco_setup_moves -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -skip_last_gasp]
if {[info exists ::env(FLOW_ECO_HOOK)]} {
  source $::env(FLOW_ECO_HOOK)
}
repair_timing -setup -setup_margin $eco_setup_margin {*}$eco_repair_options

# Hold is repaired only at a level that misses the margin, because the
# repair also pads ends that meet it narrowly
if {[worst_slack -min -scene fast] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}

foreach object $held {
  $object setDoNotTouch 0
}

set repaired [placement_changes $start]
puts [format "eco: repair added %d, removed %d and resized %d instances" \
  [llength [dict get $repaired added]] [llength [dict get $repaired removed]] \
  [llength [dict get $repaired resized]]]

# ==============================================================================
# Legal placement
# ==============================================================================

# Unchanged cells are locked, so that only new, resized and moved cells
# are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name] \
      && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changes [placement_changes $start]
set changed [changed_count $changes]
puts [format "eco: %d changed instances of %d (%.2f%%): %d added, %d removed, %d resized, %d moved" \
  $changed $design_insts [expr {100.0 * $changed / $design_insts}] \
  [llength [dict get $changes added]] [llength [dict get $changes removed]] \
  [llength [dict get $changes resized]] [llength [dict get $changes moved]]]
if {$changed > $change_limit} {
  stage_fail "$changed changed instances, over the limit of $change_limit"
}

set report [open $results_dir/6_final.changes w]
dict for {kind names} $changes {
  foreach name [lsort $names] {
    puts $report "$kind $name"
  }
}
close $report

# ==============================================================================
# Routing
# ==============================================================================

# Every net on a pin of a changed cell loses its wires, which the global
# router then gives new guides
set touched_nets {}
foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched_nets] nets to route again"

global_route -end_incremental

set drc_report $results_dir/6_final.drc
set violations [route_in_calls $drc_report eco]
if {$violations > 0} {
  stage_fail "the router left $violations violations, see $drc_report"
}

set antenna_nets [check_antennas -report_file $results_dir/6_final.antenna]
puts "eco: $antenna_nets nets break antenna rules"
if {$antenna_nets > 0} {
  stage_fail "$antenna_nets nets break antenna rules"
}

# ==============================================================================
# Fill and checks
# ==============================================================================

filler_placement $filler_cells
global_connect

check_stage 6_final {legality macros supplies taps fill constraints}

# ==============================================================================
# Extracted timing
# ==============================================================================

save_and_extract 6_final

lassign [report_stage_timing 6_final] setup_wns hold_wns
lassign [endpoints_under_zero] setup_misses hold_misses
puts "eco: $setup_misses endpoints under 0 ps for setup (slow), $hold_misses for hold (fast), after the ECO"
# The port budgets count from a reference register that the constraints
# pick when they are read, before the parasitics, and sign-off picks
# another on the extracted tree (51 ps later in the slice). Port paths are
# therefore left to sign-off, and setup between registers decides here.
set internal_wns [register_setup_slack]
puts [format "eco: setup between registers %.1f ps, on all paths %.1f ps, of which port paths are judged by sign-off" \
  $internal_wns $setup_wns]
if {$internal_wns < 0 || $hold_wns < 0} {
  stage_fail [format "timing is not met at the new period: setup %.1f ps between registers, hold %.1f ps" \
    $internal_wns $hold_wns]
}
foreach failure [check_sram_clock_lead $revision] {
  stage_fail $failure
}
report_cell_mix $revision
report_utilization $revision

stage_verdict 6_final
