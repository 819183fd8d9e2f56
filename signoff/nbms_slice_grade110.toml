# ----------------------------------------------------------------------
# nbms_slice_grade110.toml
# Sign-off configuration of the 1.10 GHz grade's bank slice
# ----------------------------------------------------------------------

include = "signoff/nbms_slice.limits.toml"
design  = "build/nbms_slice/grade110/design.json"

[files]
synth = "build/nbms_slice/1_synth.v"
def   = "build/nbms_slice/grade110/6_final.def"
gds   = "build/nbms_slice/grade110/6_final.gds"

# Modes, the functional one at the grade's period and budgets
[[mode]]
name = "func"
sdc  = ["constraints/grade110/nbms_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_slice.shift.sdc"]

# SRAM macros, with models whose writes replace the word
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Partition port budgets at 909.09 ps (plan section 11.5): inputs keep
# 45% of the period inside and outputs 25%, each less the uncertainty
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
name   = ["*"]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4.0

# Slice bench at the partition's own ports
[[extra_bench]]
top      = "nbms_slice_tb"
files    = ["model/nbms_model_pkg.sv", "tb/nbms_slice_tb.sv"]
plusargs = [
  "+test=detector +seed=1",
  "+test=decode +seed=2",
  "+test=out_of_order +seed=3",
  "+test=reset +seed=4",
  "+test=decode +seed=5",
  "+test=out_of_order +seed=6",
  "+test=reset +seed=7",
]

# Structure
[[allow]]
what   = "unread_input"
names  = ["lane_addr[0]", "lane_addr[11]"]
reason = "bit 0 of a lane's local address is its memory group, which each lane fixes at two lanes; the port keeps it so that one lane can serve both groups"

# Each SRAM counts at least 3.0 mW in the drop run. At 909.09 ps the SRAMs'
# own power is 3.094 mW for the D SRAMs and 3.128 mW for the least of the E
# SRAMs (R22), above that floor, so the adders take the least figure that
# sign-off accepts.
[power]
macro_mw.fakeram_256x128 = 0.001
macro_mw.fakeram_256x64  = 0.001
