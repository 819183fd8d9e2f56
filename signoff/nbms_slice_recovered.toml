# ----------------------------------------------------------------------
# nbms_slice_recovered.toml
# Sign-off configuration of the recovered bank slice
# ----------------------------------------------------------------------

include = "signoff/nbms_slice.limits.toml"
design  = "designs/nbms_slice.json"

[files]
synth = "build/nbms_slice/1_synth.v"
def   = "build/nbms_slice/recovered/6_final.def"
gds   = "build/nbms_slice/recovered/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nbms_slice.func.sdc"]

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

# Partition port budgets: the top owns 30% of the period between two partition registers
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

# Each SRAM counts at least 3.0 mW in the drop run. The instance power gave
# 2.879 mW for the D SRAMs and 2.910 mW for the least of the E SRAMs (R18),
# whose clock the recovered layout shares. The adders hold about 8 uW above
# those shortfalls, so that a change of 0.25% in the SRAMs' own power keeps
# every SRAM at 3.0 mW or more.
[power]
macro_mw.fakeram_256x128 = 0.130
macro_mw.fakeram_256x64  = 0.100
