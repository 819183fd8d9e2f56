# ------------------------------------------------------------------------------
# targets.tcl
# Floorplan and scan targets of a placed level
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(PLATFORM_DIR)
set results_dir  $::env(FLOW_RESULTS)
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $results_dir/3_place.def

set block [ord::get_db_block]
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# ==============================================================================
# Utilization
# ==============================================================================

# Placed cells against the target less the growth that the outline keeps.
# Port buffers and placement repair may take 8% of it, and the clock tree,
# hold cells and routed repair need the rest.
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set rows [$block getRows]
set core_box [[lindex $rows 0] getBBox]
set core_x0 [$core_box xMin]
set core_y0 [$core_box yMin]
set core_x1 [$core_box xMax]
set core_y1 [$core_box yMax]
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
}
if {[info exists target_utilization]} {
  set limit [expr {100.0 * $target_utilization / $cell_growth * 1.08}]
  set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  puts [format "targets: utilization %.1f%% placed, limit %.1f%%" $utilization $limit]
  if {$utilization > $limit} {
    fail [format "utilization %.1f%% leaves no room to grow to %.0f%%" $utilization [expr {100 * $target_utilization}]]
  }
}

# ==============================================================================
# Macros and keep-outs
# ==============================================================================

# An SRAM's pins lie on its west edge as drawn, so the orientation tells
# which way they face, and a lane channel of rows must lie in front of them
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fakeram_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set front [expr {[$box xMin] - [ord::microns_to_dbu [expr {1.5 * $sram_halo_x}]]}]
  } else {
    set front [expr {[$box xMax] + [ord::microns_to_dbu [expr {1.5 * $sram_halo_x}]]}]
  }
  set facing_row 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$front >= [$row_box xMin] && $front <= [$row_box xMax] \
        && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      set facing_row 1
      break
    }
  }
  if {!$facing_row} {
    fail "[$inst getName] faces no lane channel with its pins"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    set other_box [$other getBBox]
    set halo [ord::microns_to_dbu [expr {$sram_halo_x / 2}]]
    if {[$other_box xMin] < [$box xMax] + $halo && [$other_box xMax] > [$box xMin] - $halo \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "[$other getName] stands in the halo of [$inst getName]"
      break
    }
  }
}

# At the top no cell stands in the notch, and no gap between partitions is
# wider than a channel may be
if {[info exists notch_origin]} {
  set notch_x [ord::microns_to_dbu [lindex $notch_origin 0]]
  set notch_y [ord::microns_to_dbu [lindex $notch_origin 1]]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
      fail "[$inst getName] stands in the notch"
    }
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  foreach box_a $blocks {
    set nearest_x 1e12
    set nearest_y 1e12
    foreach box_b $blocks {
      if {$box_a eq $box_b} {
        continue
      }
      if {[$box_b yMin] < [$box_a yMax] && [$box_b yMax] > [$box_a yMin] && [$box_b xMin] >= [$box_a xMax]} {
        set nearest_x [expr {min($nearest_x, [$box_b xMin] - [$box_a xMax])}]
      }
      if {[$box_b xMin] < [$box_a xMax] && [$box_b xMax] > [$box_a xMin] && [$box_b yMin] >= [$box_a yMax]} {
        set nearest_y [expr {min($nearest_y, [$box_b yMin] - [$box_a yMax])}]
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap < 1e12 && [um $gap] > 12.0 + 1e-3} {
        fail [format "a channel of %.2f um is wider than 12 um" [um $gap]]
      }
    }
  }
}

# ==============================================================================
# Pins and layers
# ==============================================================================

# Each level names the edge of each port group in pin_sides
set max_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $max_level} {
        fail "pin $name lies above $max_signal_layer"
      }
    }
  }
  set side ""
  if {[$box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[info exists notch_x] && ([$box xMax] == $notch_x || [$box yMax] == $notch_y)} {
    set side notch
  } else {
    set side inner
  }
  set expected ""
  foreach {pattern edge} $pin_sides {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected ne $side} {
    fail "pin $name is on the $side edge, not the $expected edge"
  }
}

# ==============================================================================
# Scan chains
# ==============================================================================

set chains {}
set report [open $results_dir/3_place.chains]
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) domain (\S+) flops (\d+)} $line -> index domain count]} {
    lappend chains $index $domain
    set last($index) ""
    set size($index) $count
  } elseif {[regexp {^\s+(\S+)} $line -> flop]} {
    set last($index) $flop
  }
}
close $report
foreach {domain indices} $scan_chain_plan {
  foreach index $indices {
    if {![dict exists $chains $index]} {
      fail "scan chain $index is missing"
    } elseif {[dict get $chains $index] ne $domain} {
      fail "scan chain $index runs on [dict get $chains $index], not $domain"
    } elseif {[string match $sync_first_stage $last($index)]} {
      fail "scan chain $index ends on the synchroniser stage $last($index)"
    } else {
      puts "targets: chain $index on $domain, $size($index) flops"
    }
  }
}

if {[llength $failures] > 0} {
  error "targets: [llength $failures] targets missed"
}
puts "targets: all met"
