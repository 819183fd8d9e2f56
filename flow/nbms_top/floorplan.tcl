# ------------------------------------------------------------------------------
# floorplan.tcl
# L-shaped top, partition rows, spine, pins and power mesh
# ------------------------------------------------------------------------------

# ==============================================================================
# Partitions
# ==============================================================================

set block [ord::get_db_block]
array set slice {}
foreach inst [instances_of_master $slice_master] {
  regexp {u_slice_(\d+)} [$inst getName] -> index
  set slice($index) $inst
}
set xbar [lindex [instances_of_master $xbar_master] 0]
if {[array size slice] != 4 || $xbar eq ""} {
  error "floorplan: expected four slices and one crossbar"
}
lassign [master_size $slice(0)] slice_width slice_height
lassign [master_size $xbar] xbar_width xbar_height

# ==============================================================================
# Outline
# ==============================================================================

# The frozen outline and notch of setup.tcl. The north row (u_slice_0,
# u_slice_1) and the channel to the notch fill the two thirds of the width
# left of the notch. The south row (strip, u_xbar, u_slice_2, u_slice_3)
# leaves the top logic region at its east end, under the notch.
lassign $die_box die_x0 die_y0 die_width die_height
lassign $notch_origin notch_x notch_y

proc on_grid {value step} {
  set steps [expr {$value / $step}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}
if {![on_grid $notch_x $notch_step_x] || ![on_grid $notch_y $notch_step_y]} {
  error "floorplan: the notch's corner ($notch_x, $notch_y) is off the site and row grid"
}

# The die is the bounding rectangle, and the notch is blocked on every
# layer so that no wire or strap enters it. The core, and so every row, is
# the L kept two rows off the notch, so that the rails and strap vias of the
# last rows stay clear of that blockage.
set core_guard 0.54
set core_outline [list 0 0 $die_width 0 \
  $die_width [expr {$notch_y - $core_guard}] \
  [expr {$notch_x - $core_guard}] [expr {$notch_y - $core_guard}] \
  [expr {$notch_x - $core_guard}] $die_height 0 $die_height]
initialize_floorplan \
  -die_area  [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
  -core_area $core_outline \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch

# The routing obstruction stands a little inside the notch. The detector
# pins end on its edges, and an obstruction from the edge itself shorted
# every one of them.
set notch_keepout [list [expr {$notch_x + $notch_obstruction_gap}] [expr {$notch_y + $notch_obstruction_gap}] \
                        $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  create_obstruction -region $notch_keepout -layer $layer
}

puts [format "floorplan: die %.3f x %.3f um, notch %.3f x %.3f um from (%.3f, %.3f)" \
  $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] $notch_x $notch_y]

# ==============================================================================
# Partition rows
# ==============================================================================

# Port edges face the spine: the south row as built, the north row mirrored
# about x. Each partition stands at its frozen place.
array set place {}
foreach {name spot} $partition_places {
  lassign $spot x y orientation
  if {![on_grid $x $block_step_x] || ![on_grid $y $block_step_y]} {
    error "floorplan: $name at ($x, $y) is off the partitions' track grid"
  }
  set place($name) [list $x $y]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
foreach inst [concat [list $xbar] [instances_of_master $slice_master]] {
  if {![info exists place([$inst getName])]} {
    error "floorplan: [$inst getName] has no frozen place"
  }
  $inst setPlacementStatus FIRM
}
lassign $place(u_xbar) xbar_x south_y
lassign $place(u_slice_2) slice_2_x
lassign $place(u_slice_3) slice_3_x
lassign $place(u_slice_0) slice_0_x north_y
lassign $place(u_slice_1) slice_1_x

# The frozen places keep the strip, the gaps, the spine, the channel to the
# notch and the die margins that the plan gives them
set south_height [expr {max($slice_height, $xbar_height)}]
set room [list \
  "decoder strip"       [expr {$xbar_x - $die_margin}]                         $west_strip_width \
  "crossbar gap"        [expr {$slice_2_x - $xbar_x - $xbar_width}]            $block_gap \
  "south slice gap"     [expr {$slice_3_x - $slice_2_x - $slice_width}]        $block_gap \
  "north slice gap"     [expr {$slice_1_x - $slice_0_x - $slice_width}]        $block_gap \
  "spine"               [expr {$north_y - $south_y - $south_height}]           $spine_width \
  "notch channel"       [expr {$notch_x - $slice_1_x - $slice_width}]          $notch_channel \
  "north margin"        [expr {$die_height - $north_y - $slice_height}]        $die_margin \
  "south margin"        $south_y                                               $die_margin]
foreach {what width least} $room {
  if {$width < $least - 1e-6} {
    error [format "floorplan: %s of %.3f um is under %.3f um" $what $width $least]
  }
}

set region_x0 [expr {$slice_3_x + $slice_width + $block_gap}]
set spine_y0  [expr {$south_y + $south_height}]
puts [format "floorplan: spine %.3f um high at y %.3f, top logic region %.3f um wide at x %.3f" \
  [expr {$north_y - $spine_y0}] $spine_y0 [expr {$die_width - $region_x0}] $region_x0]
if {[expr {$notch_x - ($slice_1_x + $slice_width)}] < 0} {
  error "floorplan: u_slice_1 reaches into the notch"
}

# ==============================================================================
# Rows and taps
# ==============================================================================

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $block_halo \
  -halo_width_y   $block_halo

# ==============================================================================
# Pins
# ==============================================================================

# Detector pins stand on the notch edges from its inner corner outward:
# inputs along its south edge on the vertical layer, outputs along its west
# edge on the horizontal one. The converter sits at that corner.
proc place_edge_pins {ports layer_name start step along length} {
  global notch_x notch_y
  set position $start
  foreach port $ports {
    if {$along eq "x"} {
      place_pin -pin_name $port -layer $layer_name \
        -location [list $position [expr {$notch_y - $length / 2}]] -pin_size [list 0.024 $length]
    } else {
      place_pin -pin_name $port -layer $layer_name \
        -location [list [expr {$notch_x - $length / 2}] $position] -pin_size [list $length 0.024]
    }
    set position [expr {$position + $step}]
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

set vertical_pitch   [microns [[[ord::get_db_tech] findLayer M5] getPitchX]]
set horizontal_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitchY]]
set first_x [expr {[snap_up [expr {$notch_x + $notch_pin_offset}] $vertical_pitch] + 0.012}]
set first_y [expr {[snap_up [expr {$notch_y + $notch_pin_offset}] $horizontal_pitch] + 0.012}]
place_edge_pins [port_names {det_in_*}] M5 $first_x [expr {$notch_pin_tracks * $vertical_pitch}] x $notch_pin_length
place_edge_pins [port_names {det_out_*}] M4 $first_y [expr {$notch_pin_tracks * $horizontal_pitch}] y $notch_pin_length

# Decoder pins face the strip beside the crossbar. Bus, fabric clock, test
# and scan pins stand under the top logic region.
set_io_pin_constraint -region "left:$south_y-[expr {$south_y + $xbar_height}]" -pin_names [get_ports dec_*]
set_io_pin_constraint -region "bottom:$region_x0-$die_width" -pin_names \
  [get_ports {ahb_* irq fabric_clk test_mode scan_*}]

# The core reset reaches the decoder and detector ready and valid outputs
# within one period less their budgets, so its pin stands at the foot of
# the gap between the crossbar and u_slice_2, between the west edge and the
# notch. The core clock enters at the foot of the gap between u_slice_2 and
# u_slice_3, in the middle of the partitions.
set reset_gap_x [expr {$xbar_x + $xbar_width}]
set clock_gap_x [expr {$slice_2_x + $slice_width}]
set_io_pin_constraint -region "bottom:$reset_gap_x-[expr {$reset_gap_x + $block_gap}]" -pin_names [get_ports core_rst_n]
set_io_pin_constraint -region "bottom:$clock_gap_x-[expr {$clock_gap_x + $block_gap}]" -pin_names [get_ports core_clk]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 1

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $v6_cut_pitch -split_cuts [list M6 $split_cut_pitch M7 $split_cut_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Via stacks from the mesh onto each partition's supply straps
define_pdn_grid -name slices -macro -cells $slice_master -halo $block_grid_halo
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch $v6_cut_pitch -split_cuts [list M6 $split_cut_pitch M7 $split_cut_pitch]
define_pdn_grid -name crossbar -macro -cells $xbar_master -halo $block_grid_halo
add_pdn_connect -grid crossbar -layers {M6 M9} -cut_pitch $v8_cut_pitch -min_width_layers {M7}
add_pdn_connect -grid crossbar -layers {M8 M9} -cut_pitch $v8_cut_pitch

# The pins are placed first, so the grid is kept off the M5 ones by
# obstructions that only last while it is built
set pin_keepouts {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend pin_keepouts [create_obstruction -layer M5 -region [list \
        [expr {[microns [$box xMin]] - $pin_grid_keepout}] [expr {[microns [$box yMin]] - $pin_grid_keepout}] \
        [expr {[microns [$box xMax]] + $pin_grid_keepout}] [expr {[microns [$box yMax]] + $pin_grid_keepout}]]]
    }
  }
}

pdngen

foreach keepout $pin_keepouts {
  odb::dbObstruction_destroy $keepout
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
