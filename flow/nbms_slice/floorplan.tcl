# ------------------------------------------------------------------------------
# floorplan.tcl
# Bank slice outline, SRAM pairs, pins and power grid
# ------------------------------------------------------------------------------

# ==============================================================================
# SRAMs by lane
# ==============================================================================

# Lane g owns u_d_ram_g and the E pair u_e_ram_g_0 and u_e_ram_g_1
array set d_ram {}
array set e_ram {}
foreach inst [instances_of_master $d_ram_master] {
  regexp {u_d_ram_(\d+)} [$inst getName] -> lane
  set d_ram($lane) $inst
}
foreach inst [instances_of_master $e_ram_master] {
  regexp {u_e_ram_(\d+)_(\d+)} [$inst getName] -> lane bank
  set e_ram($lane,$bank) $inst
}
if {[array size d_ram] != 2 || [array size e_ram] != 4} {
  error "floorplan: expected 2 D and 4 E SRAMs, found [array size d_ram] and [array size e_ram]"
}

lassign [master_size $d_ram(0)] d_width d_height
lassign [master_size $e_ram(0,0)] e_width e_height

# ==============================================================================
# Outline
# ==============================================================================

# The SRAMs stand in one row along the south edge, under a port strip.
# The outline is the frozen one of setup.tcl; the lane channels share what
# the four SRAM columns leave of the core's width.
lassign $die_box die_x0 die_y0 die_width die_height
initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set lane_width [expr {($core_x1 - $core_x0 - 2 * $d_width - 2 * $e_width) / 2}]
if {$lane_width < $min_lane_width} {
  error [format "floorplan: lane channel of %.2f um is under %.2f um" $lane_width $min_lane_width]
}

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "floorplan: lane channel %.2f um, port strip %.2f um" \
  $lane_width [expr {$core_y1 - $core_y0 - $d_height}]]

# ==============================================================================
# SRAM pairs
# ==============================================================================

# West to east: D0, lane 0, E0 pair, E1 pair, lane 1, D1. Every SRAM has its
# pins on its west edge, so the west members of a pair are mirrored about y
# and all pins face their lane. The row stands on the south core edge, raised
# to the M4 pitch so that the pins sit on M4 tracks.
set m4_pitch [microns [[[ord::get_db_tech] findLayer M4] getPitchY]]
set sram_y [snap_up $core_y0 $m4_pitch]
set e0_x [expr {$core_x0 + $d_width + $lane_width}]
set e1_x [expr {$e0_x + $e_width}]

place_macro -macro_name [$d_ram(0) getName] -location [list $core_x0 $sram_y] -orientation MY
place_macro -macro_name [$d_ram(1) getName] -location [list [expr {$core_x1 - $d_width}] $sram_y] -orientation R0
foreach bank {0 1} {
  set bank_y [expr {$sram_y + $bank * ($e_height + $e_stack_gap)}]
  place_macro -macro_name [$e_ram(0,$bank) getName] -location [list $e0_x $bank_y] -orientation R0
  place_macro -macro_name [$e_ram(1,$bank) getName] -location [list $e1_x $bank_y] -orientation MY
}
foreach inst [instances_of_master fakeram_*] {
  $inst setPlacementStatus FIRM
}

# ==============================================================================
# Rows and taps
# ==============================================================================

# Taps also close every row end, so the short rows beside an SRAM are tapped
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $sram_halo_x \
  -halo_width_y   $sram_halo_y

# ==============================================================================
# Port strip
# ==============================================================================

# A partial blockage keeps the placer from filling the strip, which every
# wire between the lanes and the pins crosses. Kept off the E pairs alone,
# the placer packed the strip's ends, and global routing overflowed there.
set strip_y0 [expr {$sram_y + 2 * $e_height + $e_stack_gap + $sram_halo_y}]
create_blockage -region [list $core_x0 $strip_y0 $core_x1 $core_y1] \
  -max_density $strip_max_density

# ==============================================================================
# Pins
# ==============================================================================

# Each lane's pins sit above its own channel, the converter, sequencer,
# clock, reset and scan pins between them, above the E pairs.
proc lane_ports {lane} {
  set names {}
  foreach {port width} {lane_valid 1 lane_write 1 lane_addr 11 lane_vec 32 lane_rsp_valid 1 lane_rsp_vec 32} {
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
      lappend names "${port}\[$bit\]"
    }
  }
  return [get_ports $names]
}

set middle_x0 $e0_x
set middle_x1 [expr {$e1_x + $e_width}]

set_io_pin_constraint -region "$port_edge:0-$middle_x0" -pin_names [lane_ports 0]
set_io_pin_constraint -region "$port_edge:$middle_x1-$die_width" -pin_names [lane_ports 1]
set_io_pin_constraint -region "$port_edge:$middle_x0-$middle_x1" -pin_names \
  [get_ports {conv_* ctl_* core_clk rst_n scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 2

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M1 and M2 rails under M5 straps, which are also the block's supply pins.
# The top drops its via stacks onto them, and they cross the SRAMs' M4 pins.
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer]

define_pdn_grid -name sram -macro -cells [list $d_ram_master $e_ram_master] \
  -halo [list $sram_halo_x $sram_halo_y $sram_halo_x $sram_halo_y]

# One column of cuts a via: the VSS strap over u_e_ram_1_* runs 0.03 um
# from their pin edge, and its two-column vias came within 0.036 um of the
# M4 wires that leave the pins, under the deck's 0.040 um
add_pdn_connect -grid sram -layers [list M4 $strap_layer] -max_columns 1

pdngen

set_routing_layers -signal $min_signal_layer-$max_signal_layer
