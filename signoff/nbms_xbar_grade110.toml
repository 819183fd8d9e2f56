# ----------------------------------------------------------------------
# nbms_xbar_grade110.toml
# Sign-off configuration of the 1.10 GHz grade's crossbar
# ----------------------------------------------------------------------

include = "signoff/nbms_xbar.limits.toml"
design  = "build/nbms_xbar/grade110/design.json"

[files]
synth = "build/nbms_xbar/1_synth.v"
def   = "build/nbms_xbar/grade110/6_final.def"
gds   = "build/nbms_xbar/grade110/6_final.gds"

# Modes, the functional one at the grade's period and budgets
[[mode]]
name = "func"
sdc  = ["constraints/grade110/nbms_xbar.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_xbar.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# SRAM macros of the slices around it in the testbench
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Partition port budgets at 909.09 ps (plan section 11.5): decoder pins
# take the top port's 409 ps plus 59.1 ps for the west buffer strip, and
# other inputs keep 45% of the period inside and outputs 25%, each less the
# uncertainty
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.4681]
output_ns = [0.0, 0.4681]

[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5000]
output_ns = [0.0, 0.6818]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# Crossbar bench at the partition's own ports
[[extra_bench]]
top      = "nbms_xbar_tb"
files    = ["model/nbms_model_pkg.sv", "tb/nbms_xbar_tb.sv"]
plusargs = [
  "+test=walk +seed=1",
  "+test=traffic +seed=2",
  "+test=traffic +seed=3",
  "+test=reset +seed=4",
  "+test=reset +seed=5",
  "+test=errors +seed=6",
  "+test=errors +seed=7",
  "+test=traffic +seed=8",
]
