# ------------------------------------------------------------------------------
# flow.tcl
# Procedures common to every layout stage
# ------------------------------------------------------------------------------

# ==============================================================================
# Kit
# ==============================================================================

set platform_dir $::env(PLATFORM_DIR)
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir      $platform_dir/lib/NLDM
set site_name    asap7sc7p5t
set vt_flavors   {R L SL}
set tap_master   TAPCELL_ASAP7_75t_R

# Fillers of every Vt, since a gap takes the implant of its neighbours
set filler_cells {}
foreach flavor $vt_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# Liberty corner names as the kit's file names spell them
array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}

# ==============================================================================
# Reading
# ==============================================================================

proc read_physical_libraries {block_lefs} {
  global platform_dir tech_lef vt_flavors

  read_lef $tech_lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# Cell libraries of one corner, SRAM views last. A partition's timing view
# is named by its stem, to which the corner is added. With a scene, the
# libraries belong to that scene of a session with several corners.
proc read_timing_libraries {corner block_views {scene ""}} {
  global lib_dir vt_flavors corner_tag

  set tag $corner_tag($corner)
  set scene_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$scene_option [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$scene_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$scene_option $lib_dir/fakeram_256x128.lib
  read_liberty {*}$scene_option $lib_dir/fakeram_256x64.lib
  foreach view $block_views {
    read_liberty {*}$scene_option ${view}_${corner}.lib
  }
}

# Several corners in one session. The SRAMs have one view, which serves
# every corner.
proc read_corner_libraries {corners block_views} {
  define_corners {*}$corners
  foreach corner $corners {
    read_timing_libraries $corner $block_views $corner
  }
}

# The SDC is read with its warnings kept, so that a constraint matching
# nothing stops the stage instead of leaving a path unconstrained.
proc read_constraints {sdc_file} {
  tee -quiet -variable sdc_messages [list read_sdc $sdc_file]
  set misses {}
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
      lappend misses $line
    }
  }
  return $misses
}

proc open_stage {stage_db {corners slow}} {
  global design block_lefs block_views sdc_file platform_dir

  read_physical_libraries $block_lefs
  if {[llength $corners] == 1} {
    read_timing_libraries [lindex $corners 0] $block_views
  } else {
    read_corner_libraries $corners $block_views
  }
  read_db $stage_db
  set misses [read_constraints $sdc_file]
  source $platform_dir/setRC.tcl
  return $misses
}

# ==============================================================================
# Saving
# ==============================================================================

# The netlist leaves out the taps and fillers, which have no logic, for the
# equivalence check
proc save_stage {name} {
  global results_dir tap_master filler_cells

  write_db  $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog -remove_cells [concat $tap_master $filler_cells] $results_dir/$name.v
}

# Every layer that the partition routes on is blocked over its whole area,
# so the top crosses it only above its top signal layer. The abstract comes
# without a SYMMETRY statement, and the top places the north row mirrored
# about x.
proc write_block_abstract {lef_file} {
  write_abstract_lef -bloat_occupied_layers $lef_file

  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}

# ==============================================================================
# Stage verdict
# ==============================================================================

# Failures are collected over a stage and end it together, so that one run
# shows every broken rule.
set stage_failures {}

proc stage_fail {message} {
  global stage_failures
  puts "FAIL: $message"
  lappend stage_failures $message
}

proc stage_verdict {stage} {
  global stage_failures results_dir
  set report [open $results_dir/$stage.verdict w]
  if {[llength $stage_failures] == 0} {
    puts $report "PASS"
  } else {
    foreach failure $stage_failures {
      puts $report "FAIL $failure"
    }
  }
  close $report
  if {[llength $stage_failures] > 0} {
    error "$stage: [llength $stage_failures] checks failed"
  }
}

# ==============================================================================
# Geometry
# ==============================================================================

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc microns {dbu_value} {
  return [ord::dbu_to_microns $dbu_value]
}

# Round up to a whole number of steps
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Standard-cell area in um2, without taps, fill and macros
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Core area in um2. A hard placement blockage, such as the top's notch,
# counts as outside the core, and a soft or partial one does not.
proc core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0 || [$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    set area [expr {$area - [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  return $area
}

proc report_utilization {stage} {
  set cells [standard_cell_area]
  set free [expr {[core_area] - [macro_area]}]
  puts [format "%s: standard cells %.1f um2, core less macros %.1f um2, utilization %.1f%%" \
    $stage $cells $free [expr {100.0 * $cells / $free}]]
  return [expr {$cells / $free}]
}

# ==============================================================================
# Clock arrival
# ==============================================================================

# Clock pins of the registers that a tree balances, without macros and
# clock gates
proc tree_sink_pins {clock_name} {
  set sinks {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# Mean rising clock arrival at a set of pins, midway between early and
# late, at one corner
proc mean_pin_arrival {pins scene clock_name} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock_name at [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# How far the clock pins of the macros of one master lead the registers'
# mean arrival at one corner
proc macro_clock_lead {master_pattern pin_name clock_name scene} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ $master_pattern"] -filter "name == $pin_name"]
  if {[llength $pins] == 0} {
    return ""
  }
  return [expr {[mean_pin_arrival [tree_sink_pins $clock_name] $scene $clock_name] \
                - [mean_pin_arrival $pins $scene $clock_name]}]
}

# ==============================================================================
# Stage reports
# ==============================================================================

# Standard cells by threshold voltage, without taps and fill
proc report_cell_mix {stage} {
  array set count {R 0 L 0 SL 0 other 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      incr count($flavor)
    } else {
      incr count(other)
    }
    incr total
  }
  puts [format "%s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $stage $total \
    [expr {100.0 * $count(SL) / $total}] [expr {100.0 * $count(L) / $total}] [expr {100.0 * $count(R) / $total}]]
  return [expr {double($count(SL)) / $total}]
}

# Setup at the slow corner and hold at the fast one, with the worst paths,
# skew and limits in the stage's timing report
proc report_stage_timing {stage} {
  global results_dir
  set report $results_dir/$stage.timing
  tee -file $report -quiet {report_checks -path_delay max -scene slow -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout}}
  tee -file $report -append -quiet {report_checks -path_delay min -scene fast -group_path_count 10 -sort_by_slack -format full_clock_expanded}
  tee -file $report -append -quiet {report_clock_latency}
  tee -file $report -append -quiet {report_clock_skew}
  tee -file $report -append -quiet {report_clock_skew -hold}
  tee -file $report -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  tee -file $report -append -quiet {report_design_area}

  set setup_wns [worst_slack -max -scene slow]
  set setup_tns [total_negative_slack -max -scene slow]
  set hold_wns  [worst_slack -min -scene fast]
  set hold_tns  [total_negative_slack -min -scene fast]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
  return [list $setup_wns $hold_wns]
}

# ==============================================================================
# Routing
# ==============================================================================

# Tracks over capacity in the last congestion table of a global route
proc route_overflow {messages} {
  set overflow ""
  foreach line [split $messages "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[-0-9.]+%\s+\d+ / +\d+ / +(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "no congestion table in the global route's messages"
  }
  return $overflow
}

# Violations that the detailed router left, by its report file
proc router_violations {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  set channel [open $report_file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Detailed routing in up to three calls, each of which goes on from the
# wires that the last one left; returns the last call's violations
proc route_in_calls {drc_report tag} {
  global min_signal_layer max_signal_layer
  for {set call 1} {$call <= 3} {incr call} {
    detailed_route \
      -output_drc           $drc_report \
      -bottom_routing_layer $min_signal_layer \
      -top_routing_layer    $max_signal_layer \
      -verbose 1
    set violations [router_violations $drc_report]
    puts "$tag: call $call of the router leaves $violations violations"
    if {$violations == 0} {
      break
    }
  }
  return $violations
}

# The stage's database and DEF are written ahead of extraction, which drops
# the router's patches. The kit has one set of extraction rules, which
# serves both corners.
proc save_and_extract {stage} {
  global platform_dir results_dir
  save_stage $stage
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $results_dir/$stage.spef
  read_spef -corner slow $results_dir/$stage.spef
  read_spef -corner fast $results_dir/$stage.spef
}

# ==============================================================================
# Ports
# ==============================================================================

# buffer_ports passes over ports under case analysis, such as the scan
# inputs and the scan enable, and outputs that a partition drives straight.
# Setup repair can also take a port's buffer out and drive logic from the
# pin. Each port that still reaches anything but one buffer gets one here.
proc buffer_remaining_ports {buffer_cell {stage place}} {
  set added 0
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] == 1 && [string match BUF* [get_property [get_cells -of_objects $pins] ref_name]]} {
      continue
    }
    if {[llength $pins] == 0} {
      continue
    }
    # Repair takes out buffers on nets that case analysis holds constant,
    # such as the scan inputs, so these stay as they are
    set_dont_touch [insert_buffer -net [get_name $net] -buffer_cell $buffer_cell]
    incr added
  }
  puts "$stage: $added more port buffers"
}

# ==============================================================================
# Scan ports
# ==============================================================================

# The functional constraints hold the scan enable and inputs by case
# analysis, so their shift paths would get no hold repair. Behind the tree
# the flow frees them and gives them the shift mode's least delay, at the
# registers' mean clock arrival. Shift runs at a tenth of the functional
# clock, so their late paths are bounded to ten functional periods, which
# also stands over the crossings' one-period bound at the top.
proc free_scan_ports {port_clocks {shift_cycles 10}} {
  set freed {}
  foreach {clock_name names} $port_clocks {
    set ports [get_ports $names]
    foreach port $ports {
      unset_case_analysis $port
    }
    set edge [at_mean_arrival $clock_name]
    set_input_delay {*}$edge -min 0 -add_delay $ports
    set_input_delay {*}$edge -max 0 -add_delay $ports
    set freed [concat $freed $ports]
  }
  set period [get_property [get_clocks [lindex $port_clocks 0]] period]
  set_max_delay -ignore_clock_latency [expr {$shift_cycles * $period}] -from $freed
}

# ==============================================================================
# Stage context
# ==============================================================================

# Cells that the kit keeps out of repair: the thin x1p and xp drives, the
# flop without a scan twin, and clock gates other than the RTL's own
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
set port_buffer    BUFx4f_ASAP7_75t_R

set results_dir $::env(FLOW_RESULTS)
set sdc_file    $::env(FLOW_SDC)
set block_lefs  [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : {}}]
set block_views [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : {}}]
set_thread_count $::env(FLOW_THREADS)
