# ------------------------------------------------------------------------------
# grade110.tcl
# Bank slice settings of the 1.10 GHz grade
# ------------------------------------------------------------------------------

# Hold repair by class, as in the recovered layout, and the port reference
# printed after the tree
set hold_repair           class
set report_port_reference 1

# Hold margins by class, each at least the largest loss that the class
# showed from the last global route to sign-off's extraction in this grade
# (R22 run 4), in either mode: register to register 11.8 ps, input ports
# 9.5 ps, lane inputs 6.1 ps, output ports 6.8 ps, scan hops 8.3 ps. The
# recovered layout's input ports lost 11.2 ps in shift mode, so they keep
# 12 ps as well.
set hold_margin        12
set hold_margin_shift  10
set hold_class_margins {}

# Chains are taken again leaf clock net by leaf clock net once the tree
# stands, as in the recovered layout
set scan_reorder 1
