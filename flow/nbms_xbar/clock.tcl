# ------------------------------------------------------------------------------
# clock.tcl
# Crossbar clock tree
# ------------------------------------------------------------------------------

# Tree wires are estimated on M5, whose resistance is well under the kit's
# general clock figure
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew    30

clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -apply_ndr half

# ==============================================================================
# Batch queue clock gates
# ==============================================================================

if {$gate_depth > 0} {
  source $flow_dir/nbms_xbar/gates.tcl
  move_queue_gates $gate_depth
}
