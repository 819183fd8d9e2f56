# ----------------------------------------------------------------------
# nbms_xbar.limits.toml
# Sign-off limits of the permutation crossbar
# ----------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.98039            # 1.02 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 1.0              # this level's share of the 3% static drop

[routing]
top_layer = "M6"

# Frozen outline of the crossbar
[[goal]]
figure = "die_area_um2"
min = 6858.3
max = 6858.5
