# ----------------------------------------------------------------------
# nbms_top.toml
# Sign-off configuration of the top level
# ----------------------------------------------------------------------

include  = "signoff/nbms_top.limits.toml"
design   = "designs/nbms_top.json"
patience = 3

[files]
synth = "build/nbms_top/1_synth.v"
def   = "build/nbms_top/6_final.def"
gds   = "build/nbms_top/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/nbms_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nbms_top.shift.sdc"]

# Port budgets of this revision, tighter than the locked shares
[[timing.port]]
name       = ["det_*"]
modes      = ["func"]
input_ns   = [0.0, 0.345]
output_ns  = [0.0, 0.345]

[[timing.port]]
name       = ["dec_*"]
modes      = ["func"]
input_ns   = [0.0, 0.440]
output_ns  = [0.0, 0.440]

# Hardened partitions
[[macro]]
name = "nbms_slice"
lef  = "build/nbms_slice/views/nbms_slice.lef"
gds  = "build/nbms_slice/6_final.gds"
lib  = { slow = "build/nbms_slice/views/nbms_slice_slow.lib", fast = "build/nbms_slice/views/nbms_slice_fast.lib", typical = "build/nbms_slice/views/nbms_slice_typical.lib" }

[[macro]]
name = "nbms_xbar"
lef  = "build/nbms_xbar/views/nbms_xbar.lef"
gds  = "build/nbms_xbar/6_final.gds"
lib  = { slow = "build/nbms_xbar/views/nbms_xbar_slow.lib", fast = "build/nbms_xbar/views/nbms_xbar_fast.lib", typical = "build/nbms_xbar/views/nbms_xbar_typical.lib" }

# SRAM macros inside the slices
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

# Shift-mode port budgets
[[timing.port]]
name      = ["dec_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["det_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.345]
output_ns = [0.0, 0.345]

[[timing.port]]
name      = ["ahb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*", "core_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
