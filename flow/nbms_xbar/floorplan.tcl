# ------------------------------------------------------------------------------
# floorplan.tcl
# Crossbar outline, pins by interface and power grid
# ------------------------------------------------------------------------------

# ==============================================================================
# Outline
# ==============================================================================

# The frozen outline of setup.tcl
lassign $die_box die_x0 die_y0 die_width die_height
initialize_floorplan -die_area $die_box -core_area $core_box -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# ==============================================================================
# Taps
# ==============================================================================

tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance

# ==============================================================================
# Pins
# ==============================================================================

# The 840 decoder pins fill most of the west edge on two layers. The lanes
# take the west part of the north edge and the sequencer, clock, reset and
# scan pins its east end, toward the top's own logic under the notch.
set control_x0 [expr {0.80 * $die_width}]

set_io_pin_constraint -region "$decoder_edge:*" -pin_names [get_ports dec_*]
set_io_pin_constraint -region "$spine_edge:0-$control_x0" -pin_names [get_ports lane_*]
set_io_pin_constraint -region "$spine_edge:$control_x0-$die_width" -pin_names \
  [get_ports {ctl_* sts_* core_clk rst_n scan_en scan_in* scan_out*}]
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver -corner_avoidance 1

# ==============================================================================
# Power grid
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $pin_strap_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer $tie_strap_layer -width $tie_strap_width \
  -spacing $tie_strap_spacing -pitch $tie_strap_pitch -offset [expr {$tie_strap_pitch / 2}]
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width \
  -spacing $pin_strap_spacing -pitch $pin_strap_pitch -offset [expr {$pin_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $tie_strap_layer]
add_pdn_connect -grid core -layers [list $tie_strap_layer $pin_strap_layer]

pdngen

set_routing_layers -signal $min_signal_layer-$max_signal_layer
