# ------------------------------------------------------------------------------
# clock.tcl
# Top clock trees for the core and register bus clocks
# ------------------------------------------------------------------------------

# Tree wires are estimated on M7, the top's highest signal layer, which the
# core clock takes over the partitions to their pins on the spine
set_wire_rc -clock -layer M7
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_max_skew    30

# The partitions' clock pins are sinks of the core tree, and the tree
# balances the registers inside them, by the insertion delay that their
# timing views give, with the top's own registers.
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -apply_ndr half

# ==============================================================================
# Reset synchronizer
# ==============================================================================

# Delay cells ahead of the synchronizer's first stage, reset_delay_count in
# the level's setup or the revision's settings
set reset_delay_cell  BUFx2_ASAP7_75t_R
set reset_pins [get_pins {u_core_rst_sync.stage1_q*/D}]
if {[llength $reset_pins] != 1} {
  error "clock: found [llength $reset_pins] data pins of the synchronizer's first stage, not 1"
}

foreach pin $reset_pins {
  for {set count 0} {$count < $reset_delay_count} {incr count} {
    set_dont_touch [insert_buffer -buffer_cell $reset_delay_cell -load_pins $pin \
      -buffer_name reset_delay -net_name reset_delay_net]
  }
}
