# ------------------------------------------------------------------------------
# recovered.tcl
# Recovered layout settings
# ------------------------------------------------------------------------------

# Hold repair by class, with the scan hops apart, from the base layout's
# placement
set hold_repair class

# Hold margins by class, each at least the largest loss that the class
# showed from the last global route to sign-off's extraction in the
# recovered layout (R20): input ports 9.0 ps, output ports 9.4 ps, register
# to register 6.7 ps, scan hops 9.7 ps
set hold_margin        10
set hold_margin_shift  10
set hold_class_margins {}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands (R19: hops between leaf nets see the skew and the derate of the
# branches that they cross)
set scan_reorder 1
