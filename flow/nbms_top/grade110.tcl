# ------------------------------------------------------------------------------
# grade110.tcl
# Top-level settings of the 1.10 GHz grade
# ------------------------------------------------------------------------------

# Hold margins by class, first set from the recovered layout's losses from
# the last global route to sign-off's extraction (R20): scan hops lost
# 11.2 ps in shift mode against 10 ps, so they keep 12 ps here. The slices' E responses into
# the converter lost 9 ps between the repair's incremental global route and
# the final one, over wires of up to 200 um. The decoder inputs reach no
# register of this level, so their margin holds at the crossbar's clock pin
# for every path into the crossbar.
#
# The detector inputs read 13.2 ps less hold in flat timing than in the
# top's sign-off, since the mean arrival of the core clock over every
# register of the block, their budget's reference in flat timing, comes
# 13 ps before the mean over the top's own registers. With 6 ps here the
# worst of them kept 2.7 ps in flat timing (R20).
set hold_margin_shift  12
set hold_class_margins {
  {u_slice_*/conv_e_rsp_*} 15
  {dec_wr_valid[*] dec_wr_vec[*] dec_wr_addr[*] dec_wr_coef[*] dec_rd_valid[*] dec_rd_addr[*] dec_rd_coef[*]} 12
  {det_in_*} 12
}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands, as in the recovered layout
set scan_reorder 1

# Delay cells ahead of the reset synchronizer beyond the base tree's, set
# from this layout's own tree. Its hold from core_rst_n in shift mode is
# timed flat against the reference register of the whole block.
set grade110_reset_delays 2

proc grade110_after_tree {} {
  global reset_delay_cell grade110_reset_delays
  set pins [get_pins {u_core_rst_sync.stage1_q*/D}]
  if {[llength $pins] != 1} {
    error "grade110: found [llength $pins] data pins of the synchronizer's first stage, not 1"
  }
  for {set count 0} {$count < $grade110_reset_delays} {incr count} {
    set_dont_touch [insert_buffer -buffer_cell $reset_delay_cell -load_pins $pins \
      -buffer_name reset_delay -net_name reset_delay_net]
  }
}
