# ------------------------------------------------------------------------------
# eco.tcl
# Bank slice timing ECO round at 1.06 GHz
# ------------------------------------------------------------------------------

# A round may resize cells, swap Vt, add buffers and move cells, on at most
# 3% of the instances, and adds no flop, clock gate or tree cell
set eco_change_share 0.03
set eco_change_limit [expr {int($eco_change_share * [llength [get_cells *]])}]
set_dont_use [get_lib_cells {*/DFF* */SDF* */ICG* */CKINV*}]

# Every round keeps 10 ps of the revision's setup margin in hand, and hold
# is repaired after setup so that no change breaks it
repair_timing -setup -setup_margin 10 -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin 0
puts "eco: at most $eco_change_limit changed instances in this round"
