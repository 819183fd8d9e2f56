# ------------------------------------------------------------------------------
# recovered.tcl
# Recovered layout settings
# ------------------------------------------------------------------------------

# Hold repair by class, with the scan hops apart, from the base layout's
# placement
set hold_repair class

# Hold margins by class, each at least the largest loss that the class
# showed in the recovered layout (R20): from the last global route to
# sign-off's extraction, ports 2.1 ps, register to register 4.8 ps, scan
# hops 6.6 ps and the decoder inputs 11.1 ps. The slices' E responses into
# the converter lost up to 21.9 ps between the repair's incremental global
# route and the final one, over wires of up to 200 um (R25). The decoder inputs reach no
# register of this level, so their margin holds at the crossbar's clock pin
# for every path into the crossbar.
#
# The detector inputs read 13.2 ps less hold in flat timing than in the
# top's sign-off, since the mean arrival of the core clock over every
# register of the block, their budget's reference in flat timing, comes
# 13 ps before the mean over the top's own registers. With 6 ps here the
# worst of them kept 2.7 ps in flat timing (R20).
set hold_margin_shift  10
set hold_class_margins {
  {u_slice_*/conv_e_rsp_*} 28
  {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]} 12
  {det_in_*} 12
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands (R19: hops between leaf nets see the skew and the derate of the
# branches that they cross)
set scan_reorder 1

# Two more delay cells ahead of the reset synchronizer than the base tree
# puts there. The recovered tree clocks the synchronizer 48 ps after the
# flat reference register, and flat timing in shift mode read -2.3 ps of
# hold from core_rst_n with three cells and 3.7 ps with four (R20). The
# flow never times this path in shift mode.
set reset_delay_count 5
