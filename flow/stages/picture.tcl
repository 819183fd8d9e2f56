# ------------------------------------------------------------------------------
# picture.tcl
# Layout picture of one stage's DEF
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set platform_dir $::env(PLATFORM_DIR)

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
read_def $::env(PICTURE_DEF)

# ==============================================================================
# View
# ==============================================================================

# The viewer starts hidden from here: started from the command line it let
# the first images fail to render
gui::show "" false
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# The M1 and M2 rails would hide the cells, so the picture keeps only the
# straps of the supply nets
gui::set_display_controls "Layers/M1" visible false
gui::set_display_controls "Layers/M2" visible false
gui::set_display_controls "Layers/V1" visible false
gui::set_display_controls "Layers/V2" visible false

save_image -width 1600 $::env(PICTURE_FILE)
