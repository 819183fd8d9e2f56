# ------------------------------------------------------------------------------
# layout_targets.tcl
# Utilization, channel widths and SLVT share of a level
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
set level        $::env(CHECK_LEVEL)
set stage        $::env(CHECK_STAGE)
set failures     0

proc judge {passed name figure} {
  global failures
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ==============================================================================
# Layout
# ==============================================================================

set def build/$level/$stage.def
if {![file exists $def]} {
  puts "FAIL layout targets: no layout $def"
  exit 1
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
foreach lef $::env(CHECK_BLOCK_LEFS) {
  if {![file exists $lef]} {
    puts "FAIL layout targets: no abstract $lef"
    exit 1
  }
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]

# Logic cells only: taps, fill and decap are physical cells
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {![string match fakeram* [$master getName]]} {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
if {$cells == 0} {
  puts "FAIL layout targets: $def holds no standard cell"
  exit 1
}
set where "$level $stage"

# ==============================================================================
# Utilization
# ==============================================================================

if {$::env(CHECK_UTILIZATION_PCT) ne ""} {
  set target $::env(CHECK_UTILIZATION_PCT)
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  # A routed stage is 6_final of any revision (recovered/6_final too)
  set note [expr {[file tail $stage] eq "6_final" ? "" : ", before the clock tree and routing"}]
  judge [expr {$utilization <= $target}] "utilization" [format \
    "%s %.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of SRAM), target %s%%%s" \
    $where $utilization $cell_area $core_area $macro_area $target $note]
}

# ==============================================================================
# Channels between partitions
# ==============================================================================

# A channel is the gap between two partitions that face each other with no
# third one between them, across either axis
if {$::env(CHECK_CHANNEL_UM) ne ""} {
  set limit $::env(CHECK_CHANNEL_UM)
  if {[llength $partitions] < 2} {
    puts "FAIL channels: $where places [llength $partitions] partitions"
    exit 1
  }
  set widest 0.0
  set widest_pair ""
  set channels 0
  foreach first $partitions {
    set a [$first getBBox]
    foreach second $partitions {
      set b [$second getBBox]
      if {$first eq $second} {
        continue
      }
      set gap ""
      if {[$b yMin] < [$a yMax] && [$b yMax] > [$a yMin] && [$b xMin] >= [$a xMax]} {
        set gap [expr {[$b xMin] - [$a xMax]}]
        set low [expr {max([$a yMin], [$b yMin])}]
        set high [expr {min([$a yMax], [$b yMax])}]
        set between [list [$a xMax] $low [$b xMin] $high]
      } elseif {[$b xMin] < [$a xMax] && [$b xMax] > [$a xMin] && [$b yMin] >= [$a yMax]} {
        set gap [expr {[$b yMin] - [$a yMax]}]
        set low [expr {max([$a xMin], [$b xMin])}]
        set high [expr {min([$a xMax], [$b xMax])}]
        set between [list $low [$a yMax] $high [$b yMin]]
      }
      if {$gap eq ""} {
        continue
      }
      lassign $between x0 y0 x1 y1
      set blocked 0
      foreach third $partitions {
        set c [$third getBBox]
        if {$third ne $first && $third ne $second \
            && [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr channels
      puts [format "channels: %-10s %-10s %7.3f um" [$first getName] [$second getName] [um $gap]]
      if {[um $gap] > $widest} {
        set widest [um $gap]
        set widest_pair "[$first getName] to [$second getName]"
      }
    }
  }
  judge [expr {$channels > 0 && $widest <= $limit + 1e-3}] "channels" [format \
    "%s widest %.3f um (%s) of %d channels, limit %s um" $where $widest $widest_pair $channels $limit]
}

# ==============================================================================
# SLVT share
# ==============================================================================

set limit $::env(CHECK_SLVT_PCT)
set share [expr {100.0 * $slvt_cells / $cells}]
judge [expr {$share <= $limit}] "slvt share" [format "%s %.1f%% (%d of %d cells), limit %s%%" \
  $where $share $slvt_cells $cells $limit]

if {$failures > 0} {
  exit 1
}
