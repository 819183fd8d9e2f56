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

# Liberty corner names as the kit's file names spell them
array set corner_tag {
  slow SS
  fast FF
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

# Cell libraries of one corner, SRAM views last
proc read_timing_libraries {corner block_libs} {
  global lib_dir vt_flavors corner_tag

  set tag $corner_tag($corner)
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  foreach lib $block_libs {
    read_liberty $lib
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

proc open_stage {stage_db} {
  global design block_lefs block_libs sdc_file platform_dir

  read_physical_libraries $block_lefs
  read_timing_libraries slow $block_libs
  read_db $stage_db
  set misses [read_constraints $sdc_file]
  source $platform_dir/setRC.tcl
  return $misses
}

# ==============================================================================
# Saving
# ==============================================================================

# The netlist leaves out the taps, which have no logic, for the equivalence
# check
proc save_stage {name} {
  global results_dir tap_master

  write_db  $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog -remove_cells $tap_master $results_dir/$name.v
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
# counts as outside the core.
proc core_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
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
# Ports
# ==============================================================================

# buffer_ports passes over ports under case analysis, such as the scan
# inputs and the scan enable, and outputs that a partition drives straight.
# Each port that still reaches anything but one buffer gets one here.
proc buffer_remaining_ports {buffer_cell} {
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
    insert_buffer -net [get_name $net] -buffer_cell $buffer_cell
    incr added
  }
  puts "place: $added more port buffers"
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
set block_libs  [expr {[info exists ::env(FLOW_BLOCK_LIBS)] ? $::env(FLOW_BLOCK_LIBS) : {}}]
set_thread_count $::env(FLOW_THREADS)
