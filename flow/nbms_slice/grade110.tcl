# ------------------------------------------------------------------------------
# grade110.tcl
# Bank slice settings of the 1.10 GHz grade
# ------------------------------------------------------------------------------

# Hold margins by class. The recovered layout's losses from the last global
# route to sign-off's extraction (R20) set the first values: input ports
# lost 11.2 ps in shift mode against 10 ps, so they keep 12 ps here.
set hold_margin        10
set hold_margin_shift  10
set hold_class_margins {
  {lane_valid[*] lane_write[*] lane_addr[*] lane_vec[*] conv_d_* conv_e_valid conv_e_addr[*] ctl_*} 12
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands, as in the recovered layout
set scan_reorder 1
