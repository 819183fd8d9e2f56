# ----------------------------------------------------------------------------
# nbms_top.tight.sdc
# Functional constraints with uncertainty no layout can meet
# ----------------------------------------------------------------------------

source constraints/nbms_top.func.sdc

# Setup and hold uncertainty
set_clock_uncertainty -setup 900 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  300 [get_clocks {core_clk fabric_clk}]
