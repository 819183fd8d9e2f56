# ------------------------------------------------------------------------------
# clock.tcl
# Bank slice clock tree and early SRAM clock tap
# ------------------------------------------------------------------------------

# ==============================================================================
# Tree
# ==============================================================================

# Tree wires are estimated on M5, whose resistance is well under the kit's
# general clock figure
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew    30

# ==============================================================================
# SRAM clock pins
# ==============================================================================

# The SRAMs take their clock from a tap ahead of the register tree, at least
# 55 ps early at the fast corner and about 100 ps at the slow one. Their
# inputs come straight from registers and need 50 ps of hold, and the read
# path gets the same time back. The pins leave the clock net before the
# tree is built, so the tree does not balance them with the registers.
set clock_net [get_nets -of_objects [get_ports core_clk]]
set sram_clock_pins [get_pins -of_objects [get_cells -filter {ref_name =~ fakeram_*}] -filter {name == clk}]
foreach pin $sram_clock_pins {
  disconnect_pin [get_name $clock_net] $pin
}

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -apply_ndr half

# One buffer on the clock root drives all six pins, from the middle of the
# SRAM row's top edge, where the clock pins of both lane pairs end
set sram_tap_net [make_net sram_clock_tap]
set sram_tap [make_instance sram_clock_tap_buffer BUFx12f_ASAP7_75t_R]
connect_pin [get_name $clock_net] sram_clock_tap_buffer/A
connect_pin sram_clock_tap sram_clock_tap_buffer/Y
foreach pin $sram_clock_pins {
  connect_pin sram_clock_tap $pin
}
set tap_x 0
set tap_y 0
foreach pin $sram_clock_pins {
  set sram [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set tap_x [expr {$tap_x + $pin_x / [llength $sram_clock_pins]}]
  set tap_y [expr {max($tap_y, $pin_y)}]
}
set tap_inst [[ord::get_db_block] findInst sram_clock_tap_buffer]
$tap_inst setLocation $tap_x $tap_y
$tap_inst setPlacementStatus PLACED
