# ------------------------------------------------------------------------------
# eco.tcl
# Bank slice settings of the timing ECOs
# ------------------------------------------------------------------------------

# Setup keeps 10 ps in hand at the new period. Hold keeps the 6 ps of the
# base layout, since flat timing has read hold 4 to 6 ps worse than a
# partition alone.
set eco_setup_margin 10
set eco_hold_margin  6

# Setup moves, which the ECO rules allow
set eco_setup_moves "sizeup,vt_swap,buffer"
