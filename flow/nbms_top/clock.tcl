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

# The partitions' clock pins are sinks of the core tree. Their own insertion
# delay comes with their timing views, and until then the tree balances
# their pins with the top's registers.
clock_tree_synthesis \
  -root_buf  $clock_root_buffer \
  -buf_list  $clock_buffers \
  -max_skew  $clock_max_skew \
  -apply_ndr half
