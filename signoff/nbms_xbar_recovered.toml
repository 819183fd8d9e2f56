# ----------------------------------------------------------------------
# nbms_xbar_recovered.toml
# Sign-off configuration of the recovered permutation crossbar
# ----------------------------------------------------------------------

include = "signoff/nbms_xbar.limits.toml"
design  = "designs/nbms_xbar.json"

[files]
synth = "build/nbms_xbar/1_synth.v"
def   = "build/nbms_xbar/recovered/6_final.def"
gds   = "build/nbms_xbar/recovered/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/recovered/nbms_xbar.func.sdc"]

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

# Partition port budgets: the top owns 30% of the period between two partition registers;
# decoder pins take the top port's 440 ps plus 60 ps for the west buffer strip
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5392]
output_ns = [0.0, 0.7353]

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
