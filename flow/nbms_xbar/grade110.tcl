# ------------------------------------------------------------------------------
# grade110.tcl
# Crossbar settings of the 1.10 GHz grade
# ------------------------------------------------------------------------------

# Hold repair by class, as in the recovered layout, and the port reference
# printed after the tree
set hold_repair           class
set report_port_reference 1

# Hold margins by class, each at least the largest loss that the class
# showed from the last global route to sign-off's extraction in this grade
# (R22 run 4), in either mode: decoder inputs 17.1 ps, scan hops 9.6 ps,
# output ports 5.2 ps, register to register 4.8 ps, other inputs 1.7 ps
set hold_margin_shift  10
set hold_class_margins {
  {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]} 18
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands, as in the recovered layout
set scan_reorder 1

# The batch queue's clock gates move two buffers down their branches after
# the tree (gates.tcl). At the root, their enables from the decoder pins
# kept 21.6 ps of setup slack after the tree in this grade's first run,
# under the flow's 40 ps margin.
set gate_depth 2
