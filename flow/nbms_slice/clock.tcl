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

# Trunks up to 40 um between buffers, which takes about 30 ps off the
# insertion delay of the stock spacing in a block this size
set clock_buffer_distance 40

# The SRAMs take their clock from a tap of their own, ahead of the register
# tree. Their pins leave the clock net before the tree is built, so that the
# tree does not balance them with the registers.
set clock_port      core_clk
set clock_net       [get_name [get_nets -of_objects [get_ports $clock_port]]]
set sram_clock_pins [get_pins -of_objects [get_cells -filter {ref_name =~ fakeram_*}] -filter {name == clk}]
foreach pin $sram_clock_pins {
  disconnect_pin $clock_net $pin
}

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr half

# ==============================================================================
# SRAM clock tap
# ==============================================================================

# The tap must lead the registers' mean clock arrival by at least 55 ps at
# the fast corner and by about 100 ps at the slow one. The SRAM inputs come
# straight from registers and need 50 ps of hold, and the read path gets the
# same time back. A tap straight from the port leads by far more, so a chain
# of buffers ahead of the tap's root takes up the difference. Buffers of the
# tree's own kind keep the lead in step across corners.
set tap_lead_slow     100.0
set tap_lead_fast_min 55.0
set tap_lead_guard    5.0
set tap_leaf_buffer   BUFx8_ASAP7_75t_R
set tap_root_buffer   BUFx12f_ASAP7_75t_R
set tap_max_delays    12

# Delay cells for the chain, longest step first. The last link of the
# chain takes the longest step that keeps the fast lead.
set tap_delay_cells {
  BUFx4_ASAP7_75t_R
  BUFx8_ASAP7_75t_R
  BUFx2_ASAP7_75t_R
  BUFx10_ASAP7_75t_R
  BUFx3_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R
}

set block [ord::get_db_block]

# One leaf buffer stands beside each SRAM's clock pin, in the lane channel
# that the pin faces
set leaf_x_sum 0.0
set leaf_y_sum 0.0
set leaf_count 0
make_net sram_clock_tap
foreach pin $sram_clock_pins {
  set sram_name [get_name [get_cells -of_objects $pin]]
  set sram [$block findInst $sram_name]
  lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set leaf_x [expr {[$box xMin] - [dbu 2.0]}]
  } else {
    set leaf_x [expr {[$box xMax] + [dbu 1.0]}]
  }

  set leaf_name sram_clock_leaf_$leaf_count
  set leaf_net  sram_clock_leaf_${leaf_count}_net
  make_instance $leaf_name $tap_leaf_buffer
  make_net $leaf_net
  connect_pin sram_clock_tap $leaf_name/A
  connect_pin $leaf_net $leaf_name/Y
  connect_pin $leaf_net [get_full_name $pin]
  set leaf [$block findInst $leaf_name]
  $leaf setLocation $leaf_x $pin_y
  $leaf setPlacementStatus PLACED

  set leaf_x_sum [expr {$leaf_x_sum + $leaf_x}]
  set leaf_y_sum [expr {$leaf_y_sum + $pin_y}]
  incr leaf_count
}

# The root drives the leaves from their centre and hangs on the clock port
set tap_x [expr {round($leaf_x_sum / $leaf_count)}]
set tap_y [expr {round($leaf_y_sum / $leaf_count)}]
make_instance sram_clock_root $tap_root_buffer
connect_pin $clock_net sram_clock_root/A
connect_pin sram_clock_tap sram_clock_root/Y
set tap_root [$block findInst sram_clock_root]
$tap_root setLocation $tap_x $tap_y
$tap_root setPlacementStatus PLACED

proc sram_tap_lead {scene} {
  global clock_port
  return [macro_clock_lead fakeram_* clk $clock_port $scene]
}

proc measure_tap_lead {} {
  global lead_slow lead_fast
  detailed_placement
  estimate_parasitics -placement
  set lead_slow [sram_tap_lead slow]
  set lead_fast [sram_tap_lead fast]
}

set_propagated_clock [all_clocks]
measure_tap_lead
puts [format "clock: SRAM tap leads by %.1f ps slow, %.1f ps fast, straight from the port" $lead_slow $lead_fast]

set location [list [microns $tap_x] [microns $tap_y]]
set fast_floor [expr {$tap_lead_fast_min + $tap_lead_guard}]
set delays 0
while {$lead_slow > $tap_lead_slow && $delays < $tap_max_delays} {
  set delay [insert_buffer -buffer_cell [lindex $tap_delay_cells 0] -load_pins [get_pins sram_clock_root/A] \
    -buffer_name sram_clock_delay -net_name sram_clock_delay_net -location $location]
  measure_tap_lead
  foreach cell [lrange $tap_delay_cells 1 end] {
    if {$lead_fast >= $fast_floor} {
      break
    }
    replace_cell $delay $cell
    measure_tap_lead
  }
  # remove_buffers with no instance strips every buffer, the tree too, so
  # the link is named exactly
  if {$lead_fast < $fast_floor} {
    set link [get_cells [get_name $delay]]
    if {[llength $link] != 1} {
      error "clock: lost the delay buffer [get_name $delay]"
    }
    remove_buffers $link
    measure_tap_lead
    break
  }
  incr delays
}

set_dont_touch [get_cells {sram_clock_root sram_clock_leaf_* sram_clock_delay*}]
set_dont_touch [get_nets {sram_clock_tap sram_clock_leaf_*_net sram_clock_delay_net*}]
puts [format "clock: SRAM tap leads by %.1f ps slow, %.1f ps fast, behind %d delay buffers" \
  $lead_slow $lead_fast $delays]
