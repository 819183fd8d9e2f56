# ------------------------------------------------------------------------------
# grade110.tcl
# Top-level settings of the 1.10 GHz grade
# ------------------------------------------------------------------------------

# Hold repair by class, as in the recovered layout, and the port reference
# printed after the tree
set hold_repair           class
set report_port_reference 1

# Hold margins by class, each at least the largest loss that the class
# showed from the last global route to sign-off's extraction in this grade
# (R22 run 4), in either mode: register to register 11.8 ps (the
# converter's D vectors), scan hops 11.0 ps, decoder inputs 7.8 ps, other
# ports 2.3 ps.
#
# Flat timing takes the core clock's port budgets from the mean clock
# arrival over every register of the block, about 12 ps before the mean
# over the top's own registers, so the top's core-clock inputs read about
# 12 ps less hold there than here. With 12 ps here det_in_valid kept 1.7 ps
# and scan_in[22] 0.2 ps in flat timing (R22 run 5), so the detector inputs
# and the scan hops, whose pass also takes the scan inputs, keep 20 ps. The
# slices' E responses kept 5.0 ps in flat timing with 15 ps here and keep
# 18 ps.
set hold_margin        12
set hold_margin_shift  20
set hold_class_margins {
  {u_slice_*/conv_e_rsp_*} 18
  {det_in_* det_out_ready} 20
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands, as in the recovered layout
set scan_reorder 1

# Delay cells ahead of the reset synchronizer: the base tree's three. The
# grade's tree clocks the synchronizer 47 ps after the flat reference
# register, and with two more cells flat timing of shift mode read 50.1 ps
# of hold from core_rst_n at the fast corner, of which each cell gives
# about 11.5 ps (R22 run 4). The base tree's cells leave about 27 ps, more
# than the top's 12 ps margin, so the grade adds none.
set reset_delay_count 3
