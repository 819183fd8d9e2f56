# ------------------------------------------------------------------------------
# recovered.tcl
# Recovered layout settings
# ------------------------------------------------------------------------------

# Hold repair by class, with the scan hops apart, from the base layout's
# placement
set hold_repair class

# Hold margins by class, each at least the largest loss that the class
# showed from the last global route to sign-off's extraction in the
# recovered layout (R20): ports other than the decoder's 5.3 ps, register
# to register 8.9 ps, scan hops 8.9 ps (one hop of 3,674 lost 14.1 ps in
# shift mode), decoder inputs 16.1 ps. The decoder inputs lose most at the
# batch queue's gated registers, whose clock the global routes read early.
set hold_margin_shift  10
set hold_class_margins {
  {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]} 17
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands (R19: hops between leaf nets see the skew and the derate of the
# branches that they cross)
set scan_reorder 1
